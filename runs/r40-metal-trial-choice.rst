R40: the metal trial with the recirculating choice
==================================================

The base of 1.3 left 27 unused spare flops behind clock gates that synthesis made, and the sign-off
``equiv`` check could not decide their next state (``runs/r38``). Run AE rebuilt the base so that every
spare flop's clock pin sits on a net that the check decides: the free-running tree of its domain, or a
leaf of one of the three branch gates (``runs/r39``). This record gives the
revision stage that goes with it (specification, section New registers) and the trial that exercises it.

The stage
---------

- ``eco/cones.py`` follows every clock gate between a new register and its clock port, so a lane,
  normalization or re-estimation register lists its own gate and the branch gate.
- ``eco/metal_cells.tcl`` writes every clock gate of the base database (``base_gates.csv``) with the gate
  above it, the net on its enable pin and that net's driver, and the terms of the enable: the inputs of
  the tree stage's ``clock_enable_merge_<k>`` where the gate has one, each at the root of its buffer tree.
  The clock leaves gain the whole gate path above them.
- ``eco/spares.py`` gives a new register a free spare flop of its domain on its own clock, on the
  free-running tree, or on a leaf of a branch gate above it, the first kind first, and refuses every
  other flop. A gated register on the second or third kind gets the recirculating choice on its whole
  enable, read from the gate table, with one spare buffer beside the gate on each enable net. Only where
  no flop that it may take is within 48 um does a clock pin move, as before.
- ``eco/metal_apply.tcl`` times every load of a tapped enable net before and after the tap at SS and
  stops on a setup miss, does the same for the loads of a port's net that gains a spare buffer, takes a
  fanned-out port (``scan_en``) at its buffer tree's nearest net, and repairs hold at each used spare
  flop's data and scan inputs and at the scan inputs that its output reaches.
- ``eco/metal_timing.tcl`` reads every changed endpoint in both modes at SS, TT and FF after the route,
  with the worst of them in the report, and fails on a miss among them.

Cases and dry runs
------------------

The three cases read tables of their own in ``tests/cases`` and run in CI in about 3 s each:

.. list-table::
   :header-rows: 1

   * - target
     - case
     - result
   * - ``make metal-clock-fault``
     - register below ``_070001_``, a ``pclk`` flop beside it, the only ``clk`` flop 79 um away
     - refused, as it must (``spare_01_SDFH_0 is on pclk, another domain``)
   * - ``make metal-clock-choice``
     - the same register with a free-running ``clk`` flop 35 um away
     - passes through the choice on ``_001210_``, tapped by ``spare_01_BUF_0``, no clock pin moved
   * - ``make metal-branch-fault``
     - an ungated configuration register beside a flop on a normalization leaf
     - refused, as it must (``on a leaf of branch gate norm_gate.gate, which the register is not below``)

Dry runs
--------

``make metal-dry-runs METAL_BASE=/work/main/build/pic`` at ``29c5903`` on the new base's final database
(sha256 ``d0807b7a``, spare list ``36e88cff``) passed in 2.4 minutes::

    flop config_sync.weight_inverse_q on clk below gate _058898_: spare_00_SDFH_1 on clknet_leaf_62_clk_regs (clk, free-running), choice on config_sync.apply (tap spare_00_BUF_0 beside _058898__copy_0)
    flop g_lane[0].lane_datapath.z_inverse_q on clk below gate _065413_ inside lane_gate.gate: spare_27_SDFH_0 on clknet_leaf_41_clk_regs (clk, free-running), choice on clock_enable_merged_43 (tap spare_27_BUF_1 beside _065413_)
    flop g_lane[1].lane_datapath.z_inverse_q on clk below gate _070776_ inside lane_gate.gate: spare_32_SDFH_0 on clknet_leaf_28_cross_sum.clk_6 (clk below gate lane_gate.gate), choice on clock_enable_merged_40 (tap spare_32_BUF_1 beside _070776__copy_0)
    dry runs: PASS (the ID change moves two pins and copies no cone, the gated and lane registers take their whole enable)

.. list-table::
   :header-rows: 1

   * - dry run
     - patch
     - new, changed registers
     - spares (gates, flops)
     - largest distance
     - choices, taps
   * - tone flag
     - ``eco/tone_full_on_last_beat.patch``
     - 0, 3
     - 30, 0
     - 31.5 um
     - 0, 0
   * - window start
     - release 1.1's change
     - 0, 7
     - 66, 0
     - 42.7 um
     - 0, 0
   * - ID
     - ``eco/id_revision.patch``
     - 0, 0 (2 ID pins)
     - 0, 0
     -
     - 0, 0
   * - gated
     - ``eco/trial/weight_inverse_gated.patch``
     - 1, 1
     - 12, 1
     - 14.3 um
     - 1, 1
   * - lane
     - ``eco/trial/lane_accumulator_copy.patch``
     - 4, 4
     - 25, 4
     - 22.0 um
     - 4, 4

The lane patch gives each of the four lanes an inverted copy of the accumulator's low bit under the
accumulator's enable, which sits below the lane gate in the patched netlist. Each lane register selects
on the merged enable of its own gate. Lanes 0 and 3 took free-running flops, and lanes 1 and 2 flops on
leaves of the lane gate's copies, which the rule allows because the registers sit below that gate. On
the base's tree-stage database the plan was the same. On its global placement, before the tree stage
merged the enables, the select was the NAND2 of both gates' enables with one tap beside each gate, so the
dry run's check, which asks for the merged net, holds only after the tree stage.

The tone revision's plan is unchanged: the mapper of ``5ea039a`` and this one, run on the same final
database, spare list and patched netlist, give the same assignment file (30 spare gates, the same
spares and cells), and the plans differ only in the empty list of enable taps.

Not run: ``equiv`` on the lane dry run's patched synthesis, which needs a layout of that plan (about 50
minutes of route) and was left out for the trial's sake.

The trial
---------

``make metal-trial METAL_BASE=/work/main/build/pic`` at ``29c5903`` applies
``eco/trial/idle_pipeline.patch``, ``eco/trial/acknowledge_scan_clear.patch``,
``eco/trial/weight_inverse_gated.patch``, ``eco/id_revision.patch`` and ``eco/trial/id_bench.patch``.
The third adds ``config_sync.weight_inverse_q``, an inverted copy of the weight's low bit under the
configuration's clock gate (``_058898_``), which feeds the pass count through a term that is 0 once
configured. The last carries the bench's ID change alone, since ``eco/revision_bench.patch`` also moves
the tone link's bound. ``signoff run signoff/pic_metal.toml -D revision=metal_trial --only design,bench``
passed on the patched sources (16 of 16 bench runs). The plan::

    new        config_sync.idle_delayed_q (DFFHQNx1_ASAP7_75t_L)
    new        config_sync.weight_inverse_q (DFFHQNx1_ASAP7_75t_L)
    changed    cell config_sync.config_acknowledge D
    changed    cell config_sync.idle_q D
    changed    cell config_sync.passes[0] D
    spares used 20 (17 gates, 2 flops, 1 ties), unmapped gates 0, largest distance 27.9 um (reach 48 um)
    flop config_sync.idle_delayed_q on clk, free-running: spare_15_SDFH_0 on clknet_leaf_65_clk_regs (clk, free-running)
    flop config_sync.weight_inverse_q on clk below gate _058898_: spare_00_SDFH_1 on clknet_leaf_62_clk_regs (clk, free-running), choice on config_sync.apply (tap spare_00_BUF_0 beside _058898__copy_0)
    clock pins moved 0 (clock reach 15 um)
    21 spares used (1 hold buffers), 43 pins moved (2 of them ID pins, 0 clock pins, 3 endpoints), 48 nets to route again

The four parts of the trial are the ID bits, the gated register through the recirculating choice, the
ungated register on its own free-running leaf, and the spare tie of the acknowledge clear. The passes
cone reads ``config_sync.apply`` from the tap as well, so the enable net gained the tap's pin alone.
The apply stage's timing of that net, on the base's extracted wires and estimates for the new ones:

.. list-table::
   :header-rows: 1

   * - load of ``config_sync.apply``
     - setup at SS, base (ps)
     - setup at SS, trial (ps)
   * - ``_058898_/ENA``
     - +181.1
     - +178.1
   * - ``_058898__copy_0/ENA``
     - +187.5
     - +184.5
   * - ``_058889_/A2``, ``_058809_/A2``
     - +225.2
     - +222.2

``_058813_``, the old next state of ``passes[0]``, drives nothing after the change and is not timed. The
only hold buffer went to ``spare_00_SDFH_1/D``, where the flop's own QN returns through the AOI22 (6.7
ps before, 16.9 ps after, at FF). The scan inputs of both spare flops and of their chain successors
(``seq.corr_antenna[0]``, ``seq.current_q[12]``) met the 10 ps margin without one.

The trial's layout was not finished. Its first detailed route on run AE's final database was stopped
by the kernel's out-of-memory killer while the base's sign-off, the revision and the clean clone ran
beside it, and the second had not ended when release 1.3.1 was tagged. So the trial has no routed
timing, no verdict of ``signoff run signoff/pic_metal.toml -D revision=metal_trial --record`` and no
``frozen`` count yet; what stands is its plan, the apply stage's timing above and its bench on the
patched sources.
