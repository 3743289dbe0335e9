R41: the SRAM check margin, runs AG to AK
=========================================

The functional constraints gave the two SRAM masters twice the on-chip variation because their views are
typical only, but with ``-cell_delay`` alone. In OpenSTA that option scales a cell's delay arcs, so the
macros' clock-to-output took the margin while their setup and hold checks (a flat 50 ps on every input
pin of both views) were used bare at SS and at FF. Run AE's worst hold at FF is one of those checks:
+0.4 ps from ``loader.tone_write_data[123]`` to ``tone1.macro``, about -4.6 ps with the margin.

Reading
-------

One kit flop driving ``fakeram_256x128`` pin ``wd_in[0]``, with ``clk`` at 889 ps, the SEQ LVT FF library
and the macro's Liberty, read in ``sta`` (``report_checks -to m/wd_in[0]``):

.. list-table::
   :header-rows: 1

   * - derates on ``*/fakeram*``
     - library hold time
     - library setup time
   * - none
     - 50.00 ps
     - 50.00 ps
   * - ``-early -cell_delay 0.90``, ``-late -cell_delay 1.10``
     - 50.00 ps
     - 50.00 ps
   * - ``-early -cell_check 1.10``, ``-late -cell_check 1.10``
     - 55.00 ps
     - 55.00 ps
   * - ``-early -cell_check 0.90``, ``-late -cell_check 1.10``
     - 45.00 ps
     - 55.00 ps

The early check derate scales hold and the late one setup, so both take 1.10.

Fix
---

``constraints/environment.sdc`` at ``97967cf`` keeps the two delay lines and adds
``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10`` on ``*/fakeram*``, so every
macro input needs 55 ps of setup and of hold at every corner. No other constraint, RTL or flow setting
changed for the margin itself.

The constraints are an input of every stage from the floorplan on, and timing-driven global placement
reads the macro checks, so the placement moved and the spare flop rules of the global stage met cases
that run AE had not:

- Run AG (``97967cf``) stopped in the global stage::

      Error: global.tcl, 27 a clk cell at 36.5 156.5 lies 49.5 um from every free-running spare flop

  The cell lies in the tone pair's channel, where no spare flop stands and the floorplan check takes
  the other functions' 60 um. The stage held channel cells to 48 um. At ``2ff2cd1`` it holds them to
  60 um (``spare_flop_channel_reach``), as the check does.
- Run AH (``2ff2cd1``), in the clone that CI builds, passed the stage and failed the floorplan check on
  ``spares.reach`` (``SDFH 27.6 um``, limit 25 um). The flops that had moved beside a register (up to
  15 um) had left a cell beyond reach of every spare flop. At ``88c2a07`` the moved flop nearest such a
  cell keeps its site, and the clocks are decided again.
- Run AI (``88c2a07``, the same clone) and run AJ (``d9b82b7``, the stage alone) read ``SDFH 25.0 um``.
  Each reach was by then met at global placement with 2 um to spare (``spare_flop_margin``), but the far
  cell at (24.5, 71.5) um was 15.5 um from cluster 51's flop before legalization and 25.0 um after it.
  The cluster overlapped tone0's keep-out, and legalization moved the flop 10 um west. At ``79bd1ce``
  the placement is legalized before the clocks are decided::

      spare flops: reach 23.5 um, 49.5 um in the channels, 6 kept at their sites for it
      spare flops on clk: free-running reach 45.2 um, 53.0 um in the channels
      spare flop clocks: 11 {alone clk}, 30 {branch clk}, 22 {free clk}, 2 {free pclk}, largest move 13.7 um

  The floorplan check then passed on the global database (``spares.reach`` 24.8 um outside the channels,
  ``spares.flop_clocks`` free ``clk`` 45.2 um and 53.0 um in the channels), and CI passed 27 of 27 steps
  on a clone of ``79bd1ce`` with an empty ``HOME``.

Run AK
------

Run AK is ``make finish`` in ``/work/main``'s build folder at ``79bd1ce`` (synthesis to the second ECO
round; synthesis, floorplan and grid equal to run AE's inputs apart from the settings file). The tree
stage read ``slow corner insertion 336.8 ps, skew 59.5 ps over 10990 sinks``, routing ended with 0
violations, and the ECO rounds gave::

    routed: setup WNS -5.3 ps, TNS -57.7 ps, hold WNS 4.9 ps
    repaired: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 6.5 ps      (59 cells to SLVT, 40 hold buffers)
    routed: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 0.4 ps
    repaired: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 4.7 ps      (91 hold buffers)

``make signoff SIGNOFF_FLAGS=--record`` (its last steps limited to the views) then passed all 17 project
steps it ran, and its sign-off run gave::

    FAIL  clocks       15 of 16 items passed, 897 s
            fail port_skew/func/SS/clk: 0.046404 ns (at most 0.04445), loader.chan_write_word[202]/CLK at
            0.3302, mean 0.2838; 23 of 10983 port registers over
    SIGNOFF FAIL pic (not signed off): 27 passed; failed: clocks

The 23 registers sit below five ``ICGx1`` copies of the loader's channel word gates, each of which drives
two ``BUFx16f`` levels, behind a branch that the tree stage had delayed by three buffers. A lane register
alone on an ``ICGx1`` behind three single-load delay buffers ended at 328.8 ps. The ECO rounds only delay
early branches, and every clock buffer was already SLVT. In the same session, ``ICGx2`` on the five gates
took the chain registers to 41.2 ps after the mean, and ``BUFx12f`` on the three delay buffers took the
lane register off the list (``ICGx3`` and ``ICGx4`` were slower, because the gate drives a ``BUFx16f``).

``flow/eco_skew.tcl`` at ``9f627c0`` is a third ECO round on the second's database and parasitics that
makes those two swaps wherever a register ends more than 41 ps after the mean::

    port skew: mean 283.8 ps, latest 46.4 ps after it, 45 registers over 41.0 ps
    port skew after the swaps: latest 41.2 ps after the mean, 5 registers over 41.0 ps
    eco: 8 cells swapped, 14 nets saved for the detailed route
    eco: setup WNS 6.4 ps (6.4 before), TNS 0.0 ps (0.0 before), hold WNS 4.8 ps (4.8 before)

The route of the 14 nets ended with 0 violations after four passes over the block (20 minutes).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``9f627c0`` (its last steps limited to the views) passed all 17
project steps it ran: the floorplan and scan check on the final database, the scan shift with both faults,
the four-state reset with its fault, the clock report and its fault, the feed points, the late-window
sweeps of base and revision with their faults, the prefetch-edge check with its fault, and the views
with their fault. Its sign-off run gave::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS pic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run AE
     - run AK
   * - macro setup and hold time
     - 50 ps
     - 55 ps
   * - setup at SS
     - +3.4 ps
     - +6.4 ps (lane 2's product register); +155.5 ps at the SRAM inputs
   * - hold at SS, TT, FF
     - +8.4, +5.0, +0.4 ps
     - +15.7, +12.0, +4.8 ps
   * - hold at FF at the SRAM inputs
     - +0.4 ps (``tone1.macro/wd_in[123]``)
     - +4.8 ps (``soft1.macro/addr_in[0]``)
   * - clock insertion and skew at SS
     - 322.8 ps, 63.9 ps
     - 324.5 ps, 64.6 ps
   * - sign-off port skew at SS (bar 44.45 ps)
     - 38.8 ps
     - 40.8 ps (46.4 ps before the third round)
   * - spares; reach, in the channels
     - 1,476; 24.9 um, 56.0 um
     - 1,454; 24.9 um, 55.7 um
   * - spare flops free-running, under branch gates
     - 39, 27
     - 35, 30
   * - free-running ``clk`` spare flop reach, in the channels
     - 46.8 um, 54.5 um
     - 45.2 um, 54.5 um
   * - power, IR drop VDD
     - 80.78 mW, 1.94%
     - 80.95 mW, 2.06%
   * - wire length, cell area
     - 510,078 um, 11,679 um2
     - 514,512 um, 11,704 um2

The figures at the SRAM inputs, power and IR drop rest on the typical-only macro views and are
estimates. The SRAM setup figure is ``report_checks`` on the final database with the sign-off's
parasitics, which gives the sign-off's hold figure to the 0.01 ps. The clock figures come from ``make
clock-report``, the others from the sign-off run.

Metal revision
--------------

``make metal-eco`` on run AK mapped the tone flag change onto 30 spare gates (largest distance 37.4 um,
no clock pin moved), moved the two ID pins and routed 69 nets with 0 violations. Its own timing equals
the base's in both modes at SS, TT and FF (func: setup +6.4 ps, hold +4.8 ps at FF). The masks
(``scripts/compare_masks.py``) change on 13 of 49 layers, M1 by 0.0239 um2 in 125 via pads.
``signoff run signoff/pic_metal.toml --record`` gave::

    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row pic-metal:goals:nets_rerouted: remove the row
    SIGNOFF FAIL pic-metal (not signed off): 28 passed; failed: goals

with 81 nets rerouted against the goal of 100 (run AE's revision: 827), ``equiv`` 6 of 6 and ``frozen``
7 of 7 with no cell added, removed, moved or resized. The row was removed, ``signoff/pending`` is empty,
and the same command then gave ``SIGNOFF PASS pic-metal: 29 passed``. Its scan shift, floorplan check and
clock report passed, and ``make metal-views`` wrote and read back its views after the second run (the
first attempt ran beside the sign-off and stopped on the missing sign-off report). Why this route moved
81 nets where run AE's moved 827 was not looked into.

Not run
-------

- A plain ``signoff run`` and ``--release`` on run AK and its revision were not made.
- CI passed 27 of 27 steps on clones of ``79bd1ce`` and ``fa9f487``. It runs the flow to global
  placement only, so it does not reach the third ECO round.
- The trial on run AE (``runs/r40``) was not built again on run AK.
