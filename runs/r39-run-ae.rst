R39: spare flops on decided clocks, run AE and its clean clone AF
=================================================================

In run AC the equivalence check left the next state of 27 unused spare flops undecided, every one of
them behind a clock gate that synthesis made (``runs/r38``). Runs AA and AC had decided every spare flop
on the free-running tree and under the three branch gates, so the cause lay in the connection and not
in the check. Release 1.3.1 gives each spare flop a free-running or branch gate clock and rebuilds the
base from synthesis (the build folder of this machine started empty).

Reading
-------

We classed every register of run AE's global placement by its clock net before choosing a rule:

.. list-table::
   :header-rows: 1

   * - clock of the register
     - ``clk``
     - ``pclk``
   * - free-running
     - 454
     - 45
   * - lane, normalization and re-estimation gates
     - 3,238, 757 and 726
     -
   * - a synthesis gate below a branch gate
     - 3,687
     -
   * - a synthesis gate on the free-running clock (result FIFO, loader, staging, configuration transfer,
       soft writer)
     - 2,059
     - 139

The free-running ``clk`` registers are the loader's and sequencer's control flops, mostly in the
north-west and the centre. Half of all cells lie within 21.3 um of one, but 10% lie beyond 46.9 um and
the farthest 87.5 um away, in the south (the staging word and the re-estimation and lane arrays). A rule
that only joins spare flops to free-running registers therefore leaves the south beyond the mapper's
48 um, and a rule that joins the nearest branch gate register puts most flops under a branch.

Fix
---

At ``12bc11e`` and ``b4060e5``:

- Global placement decides each spare flop before the chains are stitched (``assign_spare_flop_clocks``
  in ``flow/spares.tcl``): a free-running register of its domain within 9.4 um keeps it on the
  free-running clock, one within 15 um moves it beside that register, and while a cell lies beyond 48 um
  of every free-running flop the flop nearest that cell stays free-running at its site. The rest join
  a branch gate register within 9.4 um (or move beside one within 15 um), and a flop with neither stays
  free-running::

      spare flops on clk: free-running reach 46.8 um
      spare flops on pclk: free-running reach 20.5 um
      spare flop clocks: 13 {alone clk}, 27 {branch clk}, 24 {free clk}, 2 {free pclk}, largest move 13.7 um

- The tree stage stops on a spare flop behind any other gate. A flop with no register of its net within
  9.4 um leaves the net while the tree is built, so the builder makes no leaf of spare flops alone, and
  afterwards each cluster's such flops get a BUFx8 leaf of their own, fed like the SRAMs from the net
  above the nearest register leaf through a tap that is moved up the tree or delayed by a buffer towards
  the registers' mean arrival::

      10 spare flop groups with no register near, 13 flops
      [INFO CTS-0019]  Total number of sinks after clustering: 91.
      spare_48_SDFH_0 clock at 321.7 ps, target 302.4 ps, 1 delay buffers
      tree built: slow corner insertion 337.1 ps, skew 57.0 ps over 10991 sinks

- The floorplan check fails a spare flop on any other clock and a reach above 48 um for each kind
  (``spares.flop_clocks``, with ``make check-floorplan-flop-clock-fault`` in CI), and the clock report
  fails a spare flop outside the other flops' spread (``spare_inside_ps``, with ``make
  clock-report-fault``).

Before routing, ``signoff run`` with a configuration that points ``files.odb`` at the tree stage's
database (nets renamed apart from instances as the finish stage does, since the tree stage's netlist
reuses ``scan_enable_branch_0`` for a cell and a net) passed ``equiv`` 6 of 6 in 66 s with an empty
``points.txt``. The final database passed the same way in 84 s.

Hold repair in the channels moves the farthest cell: on the final database the free-running ``clk``
flops reach 46.8 um outside the channels and 54.5 um inside them, where no spare flop of any kind stands
nearer (the SDFH reach in the channels is 54.5 um as well). The check takes the channels at the 60 um of
the other functions, and a new register deep in a channel stays beyond the mapper's reach.

Run AE
------

Run AE is ``make finish`` in ``/work/main``'s build folder at ``12bc11e`` (synthesis to finish; later
commits change no stage input). Routing ended with 0 violations, and both ECO rounds found nothing to
repair (``routed: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 0.4 ps``).

.. list-table::
   :header-rows: 1

   * - figure
     - run AC
     - run AE
   * - clock insertion at SS (aim 320 ps, cap 350 ps)
     - 322.3 ps
     - 322.8 ps
   * - clock skew at SS (aim 70 ps, cap 80 ps)
     - 65.5 ps
     - 63.9 ps
   * - spare flops from the other flops' spread at SS
     - 36.6 ps after the mean, inside
     - 262.5 to 301.2 ps against 258.9 to 322.8 ps, 3.6 ps inside
   * - sign-off port skew (bar 44.45 ps, aim 40 ps)
     - 38.1 ps
     - 38.8 ps
   * - setup at SS, hold at SS, hold at FF
     - +4.9, +25.9, +10.0 ps
     - +3.4, +8.4, +0.4 ps
   * - power
     - 80.51 mW
     - 80.78 mW
   * - wire length
     - 509,239 um
     - 510,078 um
   * - cell area
     - 11,687 um2
     - 11,679 um2
   * - spare flops: free-running, under branch gates, behind synthesis gates
     - 7, 28, 31
     - 39, 27, 0
   * - free-running spare flop reach, ``clk``
     - not measured
     - 46.8 um, 54.5 um in the channels
   * - undecided points in ``equiv``
     - 27
     - 0

The clock figures come from ``make clock-report`` and the others from ``make signoff``'s sign-off run.

Sign-off of run AE
------------------

``make signoff SIGNOFF_FLAGS=--record`` (its last steps limited to the views, the revision's steps run
after ``make metal-eco``, below) passed all 18 project steps: the floorplan and scan check on the final
database, the scan shift with both faults, the four-state reset with its faults, the clock report and its
fault, the feed points, the late-window sweeps of base and revision (2,842 of 2,842 points each) with
their faults, the prefetch-edge check with its fault, and the views with their fault. Its sign-off run
gave::

    PASS  equiv        6 of 6 items passed, 344 s
    PASS  slack        42 of 42 items passed, 1515 s
    PASS  clocks       16 of 16 items passed, 3391 s
    SIGNOFF PASS pic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both ``tool:`` rows left ``signoff/pending`` before the run, which is now empty. ``signoff run
signoff/pic.toml --release`` at ``2c799e0`` then gave ``SIGNOFF PASS pic: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the record compared. A plain run without either flag was
not made separately, for time.

Hold at FF is +0.4 ps, against run AC's +10.0 ps, on the data input of the tone pair's SRAM
(``loader.tone_write_data[123]`` to ``tone1.macro``). The SRAM clock taps share the tree stage's rounds
with the spare flops' own leaves, and five of the six SRAMs ended 11 to 18 ps after their target with one
delay buffer each, because a tap that was delayed is not moved up again. Hold passes at every corner in
sign-off, but the SRAM inputs keep no margin at FF. ``eco/metal_timing.tcl``, which reads the clock
latency of an input's reference pin 9 ps earlier than sign-off, reports -6.5 ps at FF in ``func`` on
``scan_in[2]`` to a lane flop's scan input, where sign-off reads +2.4 ps.

Metal revision and clean clone
------------------------------

``make metal-eco`` on run AE's final database mapped the tone flag change onto the same 30 spare gates
as on run AC, moved the two ID pins and routed 73 nets with 0 violations after three repair passes. Its
own timing read setup +3.4 ps at SS and, at FF in ``func``, the base's -6.5 ps above. ``signoff run
signoff/pic_metal.toml --record`` gave::

    PASS  equiv        6 of 6 items passed, 552 s
    PASS  frozen       7 of 7 items passed, 710 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 827 (at most 100)
    SIGNOFF FAIL pic-metal (not signed off): 28 passed; failed: goals

with no cell added, removed, moved or resized, setup +3.4 ps and hold +0.4 ps. The router's repair passes
moved the wires of nets beside the ones it routed again (run AC's revision: 71 rerouted). The miss stands
in ``signoff/pending``, and the plain and ``--release`` runs of the revision were not made. Its scan
shift, floorplan check, clock report and views passed. The masks (``scripts/compare_masks.py``) change on
13 of 49 layers, M1 by 0.0237 um2 in 125 via pads.

Run AF, a clone of ``12bc11e`` built with ``make finish`` in a build folder of its own, equals run AE in
every database from synthesis to the clock stage and in their logs (the synthesis log aside, which prints
the path of ABC's constraint file). Its detailed route was stopped twice by the kernel's out-of-memory
killer while the sign-off runs and the trial routed beside it, the second time at 80% of its second pass
with the same marker counts as run AE's. Its route, ECO and finish stages were not compared.
