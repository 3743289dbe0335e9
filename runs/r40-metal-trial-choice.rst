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

``make metal-dry-runs METAL_BASE=/work/main/build/pic`` at ``29c5903`` on run AE's final database (sha256
``d0807b7a``, spare list ``36e88cff``) passed in 2.4 minutes::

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

The first route session was killed by the kernel's out-of-memory killer at 60% of its second pass (51
markers left), after 70 minutes, while other jobs on the machine held about 30 GB. ``make metal-trial``
then took the route again from the apply's database, and the apply's plan and database were not made
again. That session routed the 48 touched nets clean in 79 minutes on 4 threads (101, 2, then 0
markers, 13.7 GB at the peak)::

    metal route: 0 violations, 0 antenna violations, 0 changed nets unrouted, 0 with M1 wires
    nets routed again 48, detailed route violations 0, antenna violations 0, blocked pins 0

Timing on the extracted wires (``eco/metal_timing.tcl``, one session a mode and corner), with the base
from the same script on the start database:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, base (ps)
     - setup WNS, trial (ps)
     - hold WNS, base (ps)
     - hold WNS, trial (ps)
   * - func SS
     - +3.4
     - +3.4
     - +7.0
     - +7.0
   * - func TT
     - +120.2
     - +120.2
     - +9.3
     - +9.3
   * - func FF
     - +178.1
     - +178.2
     - -6.5
     - -6.5
   * - shift SS
     - +647.6
     - +644.6
     - +26.4
     - +26.5
   * - shift TT
     - +727.7
     - +725.3
     - +15.9
     - +15.9
   * - shift FF
     - +769.3
     - +767.4
     - +0.4
     - +0.4

The hold miss at FF in function (-6.5 ps, TNS -15.2 ps) is the base's, the same before and after the
trial. Each of the 34 changed pins (the three changed registers' data inputs, both spare flops' data and
scan inputs, the two chain successors, the enable net's loads and the loads of the ``scan_en`` leaf net
that took the port's spare buffer) met setup and hold in every mode and corner::

    endpoints func  SS: 34 changed, 0 untimed, setup   120.2 ps at config_sync.config_acknowledge$_SDFF_PP0_/D, hold    40.1 ps at spare_00_SDFH_1/SI
    endpoints func  FF: 34 changed, 0 untimed, setup   277.9 ps at config_sync.config_acknowledge$_SDFF_PP0_/D, hold    14.5 ps at spare_00_SDFH_1/SI
    endpoints shift SS: 34 changed, 22 untimed, setup  3232.2 ps at spare_00_SDFH_1/D, hold    40.1 ps at spare_00_SDFH_1/SI

The enable pins of the configuration gate and its copy read +145.6 and +151.6 ps of setup at SS in
function and +3256.6 and +3262.6 ps in shift. The routed figure is 32.5 ps under the apply stage's,
because the whole net was routed again with the tap. In shift, 22 of the 34 pins have no path, since
``scan_en`` is held at 1. The trial's report was written before the script counted untimed pins, so the
lines above come from its endpoint file through the same code (``c15d0d3``).


Sign-off of the trial
---------------------

``signoff run signoff/pic_metal.toml -D revision=metal_trial --record --out build/signoff/trial`` at
``c15d0d3``, with ``build/pic/final.odb`` a copy of run AE's final database (the same sha256), took 39
minutes on 6 jobs::

    PASS  equiv        6 of 6 items passed, 296 s
    PASS  frozen       7 of 7 items passed, 438 s
    PASS  slack        42 of 42 items passed, 564 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 802 (at most 100)
    SIGNOFF FAIL pic-metal_trial (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result on the trial
   * - ``equiv`` against ``build/metal_trial/synth/synth.v``
     - PASS: 11,159 of 11,159 next states, the recirculating choice of ``spare_00_SDFH_1`` and every
       unused spare flop among them
   * - ``frozen``
     - PASS, 7 of 7 (clock tree with no change, M8, M9); ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` 0
   * - ``crossings``, ``clocks``
     - PASS; port skew 38.8 ps at SS on ``clk``
   * - ``slack``, ``corners``
     - PASS; setup +3.4 ps at SS, hold +0.4 ps at FF
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - PASS; bench 16 of 16 with the trial's own ID patch, mutants 28 of 30 and 17 of 20
   * - ``drc``, ``lvs``, ``routing``, ``ir``, ``power`` and the rest
     - PASS
   * - ``goals``
     - FAIL on ``nets_rerouted``: 802 against at most 100

The trial fails the rerouted nets goal alone, as the revision on run AE does (827 nets, a pending row of
``pic-metal``). Its route touched 48 nets, and the detailed route's repair of 101 markers after its first
pass moved the wires of the nets around them. The trial is not released, and the row in
``signoff/pending`` covers the revision only, so the trial's verdict is FAIL. The run wrote the
trial's figures to ``runs/signoff.csv`` under ``pic-metal_trial``.

Against release 1.3's trial on run AC, the three findings of that run are gone: no clock pin moved, so
``frozen`` passes its clock tree item with no ``except``; the scan hops of the used spare flops meet hold
(+14.5 ps at FF on ``spare_00_SDFH_1/SI``, where run AC's trial read -21.6 ps on its moved flop); and
the bench, coverage, mutants and gate simulation pass with the bench's ID change.

``scripts/compare_masks.py`` of run AE's ``final.gds`` against the trial's (9 minutes) found 11 of 49
layers changed: M1 (0.0144 um2 of via pads in 76 polygons), V1 to V5 and M2 to M6. V6, M7 and the
other layers compare equal.

Not run: the trial's scan shift simulation and floorplan check, and a layout of the lane dry run, so
``equiv`` was not run on a register two gates deep.
