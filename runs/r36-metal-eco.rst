R36: the metal revision of release 1.3
======================================

Release 1.3's revision (tone full flag on the window's last tone beat, ID revision 0x02) is made on M2
to M7 and their vias alone, from the base's final database. Every cell, fill cell and placement of the
base stays. ``make metal-eco`` (``eco/metal.mk``) builds it in ``build/metal``.

The stage
---------

- ``build/metal/src``: ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json`` with every patch in
  ``eco/`` applied (a rejected hunk stops it), and ``build/metal/design.json`` (``eco/design.py``);
- ``build/metal/synth/synth.v``: the patched RTL through ``flow/synth.tcl`` unchanged;
- ``eco/cones.py`` compares the base's netlist with the patched one register by register, as release
  1.1's ECO did, with each ID revision tie as a boundary leaf. A revision bit that changes value is then
  one pin moved from the base's tie to the partner tie beside it, and no read-data cone changes. Each
  net of a changed cone whose structure the base also has is taken from the base database at the output
  of the same gate, so only what the change needs is written out (``patch.blif``);
- ``eco/spares.py`` maps that network again with ABC, every kit cell barred but the ten combinational
  spare masters, gives each gate the nearest free spare of its master (Manhattan distance from the
  spare's centre to the centre of the gate's other pins), a new register the nearest spare flop and a
  constant a spare tie, and fails on a gate with no free spare within 48 um (twice the cluster pitch).
  A leaf that the back end buffered counts at the buffer of its tree nearest to the spare;
- ``eco/metal_apply.tcl`` rewires a copy of the base database: spare inputs leave their cluster's tie
  nets, the changed endpoints and the ID loads move, each changed endpoint under 10 ps of hold at the
  fast corner gets the nearest free spare hold buffer, and every touched net loses its wires. No cell is
  added, removed, moved or resized (the session stops otherwise);
- ``eco/metal_route.tcl`` routes the touched nets (incremental global route, detailed route on M2 to M7)
  in sessions of its own, with the base flow's retry on DRT-1231, and fails on a marker, an antenna
  violation, an unrouted net or a wire on M1. There is no diode repair, since a diode is a new cell;
- ``flow/finish.tcl`` writes ``final.odb``, ``.def``, ``.v`` and ``.gds``, and ``eco/metal_timing.tcl``
  times the base and the revision on extracted wires in func and shift at SS, TT and FF, one session a
  mode and corner.

Dry runs
--------

``make metal-dry-runs``, against the base's spare list (1,474 spares in 65 clusters), first on the
base's global placement and again on its final database with the late-input split below. The table is
the second run. Release 1.1's window-start change is taken from the base with
``tests/late_window/release_1_0_rtl.patch`` applied (old netlist) to the base (new netlist), so its
cones are the base's own and their leaves are the base's nets.

.. list-table::
   :header-rows: 1

   * - master
     - tone flag
     - window start
     - ID only
   * - AOI21x1
     - 2
     - 7
     - 0
   * - AOI22x1
     - 1
     - 5
     - 0
   * - INVx1
     - 6
     - 14
     - 0
   * - NAND2x1
     - 6
     - 12
     - 0
   * - NOR2x1
     - 8
     - 20
     - 0
   * - OAI21x1
     - 3
     - 5
     - 0
   * - OAI22x1
     - 3
     - 2
     - 0
   * - XOR2x1 / XNOR2x1
     - 0 / 1
     - 1 / 0
     - 0
   * - changed registers
     - 3
     - 7
     - 0
   * - spares used
     - 30
     - 66
     - 0
   * - ID pins moved
     - 0
     - 0
     - 2
   * - largest distance (um)
     - 31.4
     - 42.7
     -
   * - unmapped gates
     - 0
     - 0
     - 0

On the global placement, before the split, the tone flag change took 14 gates (27.6 um at most) and
the window-start change 63 (29.6 um). Both runs of the ID change moved the two ID pins and nothing
else.

Rehearsal on the base's routed database
---------------------------------------

The stage ran first on the base's ``route.odb`` (before its ECO rounds), while the final database was
still being built. The route stopped once on DRT-1231, on a pin that the revision did not touch::

    [ERROR DRT-1231] Pin result_fifo.entry_q\[14\]\[25\]/D does not have access point

after 16 minutes, and the second session routed clean. The base's own ECO route had stopped on the same
pin, so the stage now names the pins of the base's last blocked list (``eco2_blocked.txt``) from the
start.

Setup at SS fell from -31.9 ps (the base before its repair) to -110.1 ps, on ``tone_ready``::

    356.0  692.1 v input external delay
     69.5  767.7 ^ hold15767/Y (HB4xp67_ASAP7_75t_L)
     84.2 1028.2 v _083144_/Y (OR5x1_ASAP7_75t_L)
     83.0 1111.2 ^ spare_57_NOR2_0/Y (NOR2x1_ASAP7_75t_L)
     44.3 1226.8 ^ spare_30_AOI21_0/Y (AOI21x1_ASAP7_75t_L)
                 -110.1   slack (VIOLATED)

The cone had reused the base's ``tone_valid`` logic (two OR5 after the port's hold buffers) and put four
spare gates behind it. The fix is in the mapping: a net that an input port reaches is no longer reused,
each endpoint that a port reaches is split into its two cofactors, which are mapped without the port,
and an OAI22 of their complements joins them with the port and its inverse on the select. The port is
tapped behind its own buffers, where the base's logic takes it. The tone flag change then takes 30
gates instead of 14, and the apply session estimated +239 ps of setup at the three endpoints, against
+37 ps before. A random simulation of the split network against the cone (3,000 vectors) found no
difference; the sign-off ``equiv`` check is the proof.

Trial of a spare flop
---------------------

``make metal-trial`` adds one register on the idle status path
(``eco/trial/idle_pipeline.patch``: ``config_sync.idle_delayed_q`` in front of ``idle_q``, so the
synchronizer's source stays ``idle_q`` and its crossing entry holds). It ran on the base's
``route.odb`` with the stage's code before the late-input split, which the trial does not use::

    new        config_sync.idle_delayed_q (DFFHQNx1_ASAP7_75t_L)
    changed    cell config_sync.idle_q D
    spares used 2 (1 gates, 1 flops, 0 ties), unmapped gates 0, largest distance 6.6 um (reach 48 um)
    2 spares used (0 hold buffers), 4 pins moved (0 of them ID pins, 1 endpoints), 6 nets to route again

The new register is ``spare_15_SDFH_0``: its data input leaves the tie for the base's ``rst | idle``
net (the old ``idle_q`` input, reused), and ``idle_q`` takes a spare NAND2 of its output and the
inverted reset. Its clock leaf, scan enable and chain place stay as the base made them, so the chain
lengths do not change. The route was clean (7 nets, no marker, no antenna violation), and the timing
after it equals the base's to 0.5 ps in every mode and corner (func SS -31.9 ps setup, FF +2.5 ps
hold, from the base's route stage).

``signoff run signoff/pic_metal.toml -D revision=metal_trial --only frozen`` against ``route.odb``
(with its nets named apart, as the finish stage does) passed pins, outline, ports, clock tree and the
supply layers, with 0 cells added, removed, resized or moved, and failed ``base_layers`` on 467,077
fill cells. Those are exactly the fillers that the finish stage placed, because ``route.odb`` has no
fill; from the final database the finish stage places none. ``nets_rerouted`` read 777 for the 7 nets
that the stage routed: the detailed route's repair passes moved neighbouring wires.

The base gave the trial all it needed, since the register has no asynchronous reset and is clocked by
``clk``. Every spare flop hangs on a ``clk_regs`` leaf, so a register on ``pclk`` or one with an
asynchronous reset (the reset synchronizers) has no spare.

The first revision on run AA
----------------------------

``make metal-eco`` on run AA's final database (base timing func SS setup +6.1 ps in the stage's own
timing, hold +25.9 ps): the cone comparison found three changed registers, ``loader.tone_full[0]``,
``loader.tone_full[1]`` and ``loader.tone_ready``, and the two ID bits. The mapper used 14 spares (largest
distance 27.6 um), the apply moved 33 pins (2 of them ID pins) and the route took 38 nets::

    14 spares used (0 hold buffers), 33 pins moved (2 of them ID pins, 3 endpoints), 37 nets to route again
    metal route: 0 violations, 0 antenna violations, 0 changed nets unrouted, 0 with M1 wires
    timing func  SS: setup WNS  -103.1 ps, TNS   -223.5 ps, hold WNS    25.9 ps, TNS      0.0 ps
    timing func  TT: setup WNS    85.3 ps, TNS      0.0 ps, hold WNS    14.2 ps, TNS      0.0 ps
    timing func  FF: setup WNS   140.0 ps, TNS      0.0 ps, hold WNS     6.9 ps, TNS      0.0 ps

The revision missed setup at SS by 103.1 ps: the new set term ran from the tone link's input through a
chain of x1 spares spread over three clusters (the rehearsal above shows the same path). The sign-off on this database (``signoff run signoff/pic_metal.toml
--out build/signoff/pic-metal``)::

    FAIL  frozen       7 of 8 items passed
            fail layer/M1: 36 changes: _025014_ (VIA12 new at 41.013 123.543), _025694_ (VIA12 gone from 43.425 123.039), ...
    FAIL  goals        5 of 6 items passed
            fail cells_added: 2 (at most 0)
    SIGNOFF FAIL pic-metal (not signed off): 25 passed; failed: frozen, slack, clocks, goals, record

Base layers, pins, outline, ports and the clock tree passed the frozen check; M1 did not, because the
VIA12 cells that land on the moved pins carry M1 shapes. The frozen layers are now the supply layers
alone, for that reason.

Run AA with the late-input split
-------------------------------

``make metal-eco`` on run AA's ``final.odb`` again, with the split. The cone comparison is the same::

    11108 registers and macros compare equal, 3 of 6 inputs that differ in structure are proved equal in function
    changed    cell loader.tone_full[0] D
    changed    cell loader.tone_full[1] D
    changed    cell loader.tone_ready D
    ID bit 0   apb.revision_bit[0].tie.revision_tie TIEHIx1_ASAP7_75t_L to TIELOx1_ASAP7_75t_L: _058614_/A1 to revision_partner_0
    ID bit 1   apb.revision_bit[1].tie.revision_tie TIELOx1_ASAP7_75t_L to TIEHIx1_ASAP7_75t_L: _058598_/A1 to revision_partner_1

The first layout (30 spare gates, 72 pins moved, 69 nets routed again, one blocked pin named from the
start, no marker, no antenna violation, no M1 wire) met hold everywhere but read setup -5.4 ps at SS
in func, on a path of the base that the revision did not change::

     7   19.1  125.0   68.8  862.8 ^ input404/Y (BUFx2_ASAP7_75t_L)
     6    4.8   59.6   81.3  978.3 v _083143_/Y (OR5x1_ASAP7_75t_L)
                            1137.3 ^ loader.tone_buffer_q/D
                              -5.4   slack (VIOLATED)

The port buffer of ``tone_valid`` had taken the split's inverter and three OAI22, spread over 30 um,
and its slew rose to 125 ps. The new loads of a port now hang on the nearest free spare buffer behind
the port's buffers, so the base's loads see one buffer input more.

The second layout (the figures of the revision)::

    spares used 30 (30 gates, 0 flops, 0 ties), unmapped gates 0, largest distance 31.4 um (reach 48 um)
    31 spares used (0 hold buffers), 73 pins moved (2 of them ID pins, 3 endpoints), 70 nets to route again
    nets routed again 71, detailed route violations 0, antenna violations 0, blocked pins 1

The 31st spare is the port buffer. The detailed route took three repair iterations (196, then 0
markers after the third) and about 40 minutes on 4 threads, most of it in the first pass over the
whole block; the finish stage placed no filler. Timing on the extracted wires
(``eco/metal_timing.tcl``, one session a mode and corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, base (ps)
     - setup WNS, revision (ps)
     - hold WNS, base (ps)
     - hold WNS, revision (ps)
   * - func SS
     - +6.1
     - +6.0
     - +25.9
     - +25.9
   * - func TT
     - +94.5
     - +94.5
     - +14.2
     - +14.2
   * - func FF
     - +139.5
     - +139.5
     - +6.9
     - +6.9
   * - shift SS
     - +644.6
     - +644.6
     - +20.6
     - +20.6
   * - shift TT
     - +726.1
     - +726.1
     - +14.7
     - +14.7
   * - shift FF
     - +768.7
     - +768.7
     - +8.9
     - +8.8

TNS is 0 in every row. ``signoff run signoff/pic_metal.toml --only frozen`` passed all seven items
(base layers with fill, pins, outline, ports, clock tree, M8, M9) with 0 cells removed, resized or
moved and 75 nets rerouted, but counted 2 cells added. The instance lists of the start and the final
database are equal (547,569 each, the same names, masters and places), the trial without an ID move
read 0 added, and the revision moves two ID pins onto the two partner ties, which drove nothing in the
base. The count is taken to be those ties, but the check gives no list. The goal ``cells_added`` stays at 0
and is open.

The other sign-off groups on the same database, each with ``--only`` and its own ``--out``:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - equiv (against ``build/metal/synth/synth.v``)
     - PASS, 6 of 6 (compared with ``scan_en`` = 0)
   * - slack, corners, parasitics, electrical, sdc, constrained, exceptions
     - PASS; setup +9.4 ps, hold +6.9 ps
   * - clocks
     - FAIL, 15 of 16: port skew at SS 47.4 ps on ``spare_48_SDFH_1``, the base's own open item
   * - routing, placement, structure
     - PASS; antenna N/A (the kit has no antenna rules)

The ``equiv`` pass is the proof that the late-input split keeps the function.

Not run here: the bench on the patched RTL (the revision's bench patch is not in ``eco/`` yet), gate
simulation, coverage and mutants on the revision, ``rtl``, crossings, power, IR, DRC and LVS, and the
scan shift simulation on ``build/metal/pic/final.v``. The trial was laid out on the base's
``route.odb``, not on its final database.

Spare flops by clock, a spare tie and the frozen count
-------------------------------------------------------

The base of 1.3 is being changed so that each spare flop hangs on the clock leaf of the nearest register
of its own domain, and so that spare ties and revision partners drive loadless nets of their own. The
stage was changed to match, and tried on run AA's final database (``METAL_BASE`` set to run AA's copy),
which still has every spare flop on a free-running ``clk`` leaf and every spare tie unconnected.

The mapper's rule for a new register:

- ``eco/cones.py`` reads the register's clock from the patched synthesis, as its port and its clock gate
  (by the base netlist's name of that gate), and fails on an inverted clock or one from logic;
- ``eco/metal_cells.tcl`` writes every clock leaf of the base database (``base_clocks.csv``: the driver
  and its centre, the port behind it, the clock gate above it) and every register's clock net. A gate
  copy of the tree stage (``<gate>_copy_<n>``, ``<gate>_<n>``) counts as its gate, and a name that reads as
  two gates of the base netlist or as none stops the mapper;
- the register takes the free spare flop on its own clock nearest to its pins, within 48 um. If there
  is none, it takes the nearest free spare flop of its domain within 48 um that has a leaf of the
  register's clock within 15 um, and ``eco/metal_apply.tcl`` moves that flop's clock pin onto the leaf,
  which is then routed again with the other touched nets. A ``clk`` register never takes a ``pclk``
  spare flop, nor the reverse.

The 15 um bound comes from run AA's leaves. 10,985 registers on ``clk`` leaves lie a median 2.6 um from
their leaf buffer, 99% within 9.4 um and the farthest 34.9 um, and the tree stage moves a leaf buffer
that stands 20 um from its registers' centre. Of 1,500 registers drawn at random, a spare flop within
48 um with a leaf of the register's own clock within 10 um was found for 92%, within 15 um for 98.8% and
within 20 um for 99.3%. The 88 free-running leaves stand a median 5.7 um apart (90% within 26.9 um).

``make metal-clock-fault`` (in CI, about 3 s, no database) gives the mapper a register below a gate with
a free ``pclk`` spare flop beside the gate's leaf and the only free ``clk`` spare flop 38 um or more from
every leaf of that gate. It fails as it must::

    no free spare flop for apb.status_delayed_q on clk below gate _070001_: none on that clock within 48 um, and none of clk within 48 um has a leaf of that clock within 15 um

The spare-only mapping itself failed at first, on every change (``ERROR: ABC failed with status B``).
ABC refuses a Liberty file that keeps fewer than three cell classes once the others are barred, so of
the four kit files only the simple gates' was read, without the inverter, and the mapper crashed. The
mapper now writes one library of the ten spare masters (``work/spares.lib``). ``make metal-plan`` on run
AA then gave the revision's plan as before, cell for cell (30 spare gates, the same assignment file, 31.4
um at most, 2 ID bits). The port buffer is chosen by the apply session, which was not run for it.

A dry run of a register under a clock gate (``eco/trial/weight_gated.patch``, a second register for the
weight's low bit under the configuration's enable) moved clock pins on run AA::

    flop config_sync.weight_low_q on clk below gate _058898_: spare_01_SDFH_0, clock pin moved to clknet_2_2__leaf__000805__copy_0 (10.2 um)
    flop config_sync.weight_q[0] on clk below gate _058898_: spare_00_SDFH_1, clock pin moved to clknet_2_0__leaf__000805__copy_0 (9.6 um)

The second flop is the base's ``config_sync.weight[0]``, which synthesis named ``weight_q[0]`` in the
patched netlist, so the cone comparison read it as one register removed and one added. The apply session
moved both clock pins. Its unrouted database, checked with ``--only frozen``, failed ``clock_tree`` on
exactly those two::

    fail clock_tree: 2 changes: spare_00_SDFH_1 (was on clkbuf_leaf_78_clk_regs.Y, is on clkbuf_2_0__f__000805__copy_0.Y), spare_01_SDFH_0 (was on clkbuf_leaf_77_clk_regs.Y, is on clkbuf_2_2__f__000805__copy_0.Y)

With ``except = ["spare_*_SDFH_*"]`` and its reason in ``signoff/pic_metal.toml`` the same database
passed (``note: clock_tree: frozen.except allows 2 changes``), but the trial below, which moves no clock
pin, then failed the check's ``listed`` item (``fail listed: 1 frozen.except names that match no
change: spare_*_SDFH_*``). An except entry must match a change, so it is not in the shared configuration:
the tone revision and the trial move no clock pin and need none. A revision that moves clock pins must
list exactly the moved spare flops, as its plan table and the failure name them, with the reason above.

The trial on run AA
~~~~~~~~~~~~~~~~~~~

``make metal-trial`` now applies ``eco/trial/idle_pipeline.patch``, ``eco/trial/acknowledge_scan_clear.patch``
and ``eco/id_revision.patch``. None of the dry runs takes a spare tie, so the second patch clears the
configuration acknowledge while ``scan_en`` is high. That changes nothing in operation or test, because
``scan_en`` is low in operation and in every capture cycle, and while it is high the flop loads its
scan input. Its cofactor for ``scan_en`` high is a constant, which the late-input split puts on an OAI22
input. The plan::

    new        config_sync.idle_delayed_q (DFFHQNx1_ASAP7_75t_L)
    changed    cell config_sync.config_acknowledge D
    changed    cell config_sync.idle_q D
    spares used 7 (5 gates, 1 flops, 1 ties), unmapped gates 0, largest distance 8.5 um (reach 48 um)
    flop config_sync.idle_delayed_q on clk, free-running: spare_05_SDFH_0 on clknet_leaf_80_clk_regs
    clock pins moved 0 (clock reach 15 um)
    9 spares used (2 hold buffers), 20 pins moved (2 of them ID pins, 0 clock pins, 2 endpoints), 24 nets to route again
    nets routed again 25, detailed route violations 0, antenna violations 0, blocked pins 1

The spare tie is ``spare_00_TIEHI_0`` on the OAI22's A2, and ``scan_en`` is taken at its pin by a spare
buffer, since its port net fans out at once (the apply session stopped on that case before it was
handled). The route took 41 minutes on 4 threads (84, 6, then 0 violations), and the whole trial 51
minutes. Timing on the extracted wires:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, base (ps)
     - setup WNS, trial (ps)
     - hold WNS, base (ps)
     - hold WNS, trial (ps)
   * - func SS
     - +6.1
     - -2.7
     - +25.9
     - +25.9
   * - func TT
     - +94.5
     - +88.7
     - +14.2
     - +14.2
   * - func FF
     - +139.5
     - +135.1
     - +6.9
     - +6.9
   * - shift SS
     - +644.6
     - +641.6
     - +20.6
     - +20.6
   * - shift TT
     - +726.1
     - +723.5
     - +14.7
     - +14.7
   * - shift FF
     - +768.7
     - +766.3
     - +8.9
     - +8.9

The trial misses setup at SS by 2.7 ps (TNS -4.5 ps), on the base's path from ``scan_en`` to the test
enable of a branch clock gate::

     3   16.1   16.8   27.2  730.1 v scan_enable_port_buffer/Y (BUFx16f_ASAP7_75t_SL)
     2    3.0   16.8   49.4  779.5 v scan_enable_gates_buffer/Y (BUFx24_ASAP7_75t_SL)
     4    6.4   26.4   94.6  986.0 v wire14098/Y (BUFx24_ASAP7_75t_SL)
                            987.8 v reest_gate.gate_1/SE (ICGx8DC_ASAP7_75t_SL)
                             -2.7   slack (VIOLATED)

The spare buffer that the trial hung on the port net is a third load there, and the net was routed
again. A revision that needs ``scan_en`` should take it behind one of its buffers with slack. This was
not laid out again.

``signoff run signoff/pic_metal.toml -D revision=metal_trial --only frozen`` (with ``build/pic/final.odb``
linked to run AA's) passed all seven items, with 0 cells removed, resized or moved, 29 nets rerouted and
3 cells added. The check's netlists (``frozen/start.v``, ``layout/final.v``), read into Yosys JSON with the
commands of ``netlist/start.log.cmd`` and ``final.log.cmd``, hold the same cells but for the 466,114
fillers and 5,203 tap cells that ``final.v`` leaves out, none of them connected. No cell changes master,
and exactly three change from no connection to one::

    revision_partner_0   TIELOx1_ASAP7_75t_L   ()  to  (.L(metal_id_net_0))
    revision_partner_1   TIEHIx1_ASAP7_75t_L   ()  to  (.H(metal_id_net_1))
    spare_00_TIEHI_0     TIEHIx1_ASAP7_75t_L   ()  to  (.H(spare_00_TIEHI_0_H))

These are the two ID partners and the spare tie, each without a net in run AA. On a base whose ties
drive nets of their own the count is to read 0, which the new base's run is to show.

Not run here: the trial on the new base, the bench, equiv and the other sign-off groups on the trial,
a routed layout with a clock pin moved, ``make metal-eco`` (the revision's plan was checked with ``make
metal-plan``), ``make metal-dry-runs`` in full, and the mask comparison of the trial's GDS.

The revision and the trial on run AC
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``a5a899e`` (stage inputs of ``dae8a36`` for the base, the
stage as merged at ``a5a899e``) built the revision on run AC's final database, whose spare flops hang on
their nearest register's leaf and whose ties drive loadless nets (``runs/r38``)::

    spares used 30 (30 gates, 0 flops, 0 ties), unmapped gates 0, largest distance 37.5 um (reach 48 um)
    31 spares used (0 hold buffers), 73 pins moved (2 of them ID pins, 0 clock pins, 3 endpoints), 70 nets to route again
    nets routed again 70, detailed route violations 0, antenna violations 0, blocked pins 0

The 31st spare is the buffer at the ``tone_valid`` port. The stage's timing on the extracted wires met
both modes at every corner: setup at SS +6.6 ps in function and +644.0 ps in shift, hold +25.9, +13.5
and +10.0 ps at SS, TT and FF. ``signoff run signoff/pic_metal.toml --record`` gave::

    PASS  frozen       7 of 7 items passed, 262 s
    PASS  slack        42 of 42 items passed, 274 s
    PASS  clocks       16 of 16 items passed, 874 s
    ERROR equiv        5 of 6 items passed, 181 s
            error registers: 27 of 11168 registers' next states are undecided: spare_00_SDFH_0, spare_09_SDFH_0, spare_11_SDFH_1, spare_12_SDFH_0, spare_12_SDFH_1 and 22 more
    SIGNOFF FAIL pic-metal (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures were ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0
and ``nets_rerouted`` 71, so the two partners that the ID change uses count as present now. Sign-off's
setup slack at SS is +5.0 ps and hold at FF +10.0 ps. The undecided registers are the base's spare
flops behind synthesis clock gates (``runs/r38``), none of which the revision uses; the item stands in
``signoff/pending`` for both configurations. The revision's scan shift and floorplan check passed.

``scripts/compare_masks.py build/pic/final.gds build/metal/pic/final.gds`` (2 minutes)::

    layer 19/0: changed, xor 0.0214 um2, 113 polygons
    layer 20/0: changed, xor 4.0411 um2, 2473 polygons
    ...
    layer 70/0: changed, xor 0.2035 um2, 12 polygons
    13 of 49 layers changed

M1 (19) changes only in the VIA12 landing pads of moved pins, besides M2 to M7 and V1 to V6. V7, M8, M9
and every base layer compare equal.

The trial (``make metal-trial``, 51 minutes on 4 threads beside the revision) took ``spare_05_SDFH_0``,
which sits on a leaf of ``norm.clk``'s gate, and moved its clock pin onto a free-running leaf::

    flop config_sync.idle_delayed_q on clk, free-running: spare_05_SDFH_0, clock pin moved to clknet_leaf_59_clk_regs (8.2 um)
    10 spares used (3 hold buffers), 23 pins moved (2 of them ID pins, 1 clock pins, 2 endpoints), 27 nets to route again
    metal route: 0 violations, 0 antenna violations, 0 changed nets unrouted, 0 with M1 wires

``signoff run signoff/pic_metal.toml -D revision=metal_trial --out build/signoff_trial`` (recorded here,
not with ``--record``) failed these, each a finding of the trial:

- ``frozen``: ``clock_tree: 1 changes: spare_05_SDFH_0 (was on clkbuf_leaf_51_norm.clk.Y, is on
  clkbuf_leaf_59_clk_regs.Y)``, as the specification says a clock pin move does. The shared
  configuration lists no ``except`` for it, because an entry that matches no change fails the tone
  revision. ``cells_added`` read 0 with the spare tie and both ID partners in use;
- ``slack``: hold -11.9, -17.2 and -21.6 ps at SS, TT and FF in both modes on the scan hop
  ``norm.reciprocal.refine_sum_q[12]/QN`` to ``spare_05_SDFH_0/SI``. The moved clock pin makes the flop
  later than its chain predecessor by more than the hop's hold buffers allow, and the stage repairs hold
  only at changed data endpoints. A moved spare flop's scan input and its successor's must join the
  stage's hold repair; that was not done;
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: ``+test=apb`` and ``+test=apb_reset`` read ID
  0x50494302 against the locked bench's 0x50494301, because the trial's patches leave out the revision's
  bench patch;
- ``equiv``: the 27 undecided spare flops, as in the base;
- ``record``: the trial has no row in ``runs/signoff.csv``, since it is not recorded there.

The verdict was ``SIGNOFF FAIL pic-metal_trial (not signed off): 22 passed; failed: bench, coverage,
mutants, gatesim, equiv, frozen, slack, record``. Setup met at every corner (+3.1 ps at SS in the
stage's timing), and ``clocks`` passed with the moved leaf.
