R09: first full pass, run E
===========================

Run: ``make finish`` and then ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty
``build/``. The clone followed the fixes of this pass as they landed, so the stages ran at commits
``d099fd3`` (synthesis to power grid), ``2d06b9b`` (global placement and placement), ``6ea94b0`` (the
tree), ``e0e947a`` (its repair and the route), ``13aad07`` (the ECO and the finishing) and
``7818569`` (sign-off). Every stage's inputs are the same at the last of them, so a ``make signoff``
there reuses each stage as it stands. Timing is at SS with 5% derates, hold at the worse of SS and FF;
the route and ECO figures use extracted parasitics, the earlier ones estimated.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - cells added
     - cell area (um2)
   * - placement
     - -14.3
     - -0.03
     - -12.2 (before hold repair)
     -
     - 11,663
   * - clock tree and repair
     - -58.6
     - -1.71
     - 7.5
     - 7,561 hold cells
     - 12,861
   * - route (global-route parasitics, after repair)
     - -73.1
     - -2.17
     - met
     - 271 hold cells
     - 12,904
   * - route, extracted
     - -71.7
     - -1.81
     - 0.7
     -
     -
   * - ECO, extracted
     - -49.5
     - -0.75
     - 0.7
     -
     -

The tree read 382.4 ps of insertion and 71.2 ps of skew at SS (estimated), 32 ps over the cap; r08
gives the cause. The chains restitched by leaf came to 787 flops each (785 to 789) and 182 on ``pclk``,
and hold repair added 7,561 cells against 12,990 in r07. Global routing ended without overflow, and the
detailed route reached 0 violations in four iterations (17,841 after the first, 2,081, 21, 1), about
70 minutes on 8 threads. The trunk at double spacing and normal width left no rectangle-only markers.

Worst path
----------

The worst setup path runs inside lane 3, from the combine register to a product register::

    386.3  386.3   clock network delay (propagated)
     76.7  463.0 v g_lane[3].lane_datapath.g_combine[0].imag_compressor.d/QN (SDFHx1_ASAP7_75t_L)
    ...
     31.3 1240.3 v g_lane[3].lane_datapath.product[65]/D (SDFHx1_ASAP7_75t_L)
    325.2 1214.2   clock network delay (propagated)
    -60.6   slack (VIOLATED)

The data path takes 854 ps, inside the period, but the capture register is clocked 61 ps before the
launch register. Both hang on the lane gate's tree; the two registers sit under different copies of
the gate and different synthesis clock gates. Balancing the capture side of this stage, or useful skew
on the product registers, is the fix; neither was tried. The ECO then moved 81 cells on the worst paths to
SLVT, most of them launch registers, which took the worst slack from -71.7 to -49.5 ps.

ECO
---

The ECO stage went through three forms in this run, each stopped by the tool:

- ``repair_timing`` on the routed database with incremental global routing stopped with RSZ-0074 (no
  tree from the global routes for a net it rebuffered).
- Restricted to sizing and threshold swaps, it changed 182 cells and gained nothing, and the incremental
  detailed route of their nets reported a million markers in its first iteration (about 980,000 at
  half way), on run E and on a trial alike. The run was stopped.
- ``repair_timing -sequence vt_swap`` crashed in ``repairSetup_Legacy``.

The stage now swaps LVT cells on the 500 worst failing paths to their SLVT twins itself, in rounds, in a
session that has the extracted parasitics, and makes the swaps on the routed database in a fresh
session, since the extraction drops the router's patches. Twins share footprint and pins, so no wire
changes::

    routed: setup WNS -71.7 ps, TNS -1806.0 ps, hold WNS 0.7 ps
    eco round 0: 79 cells to SLVT, setup WNS -49.5 ps
    eco round 1: 2 cells to SLVT, setup WNS -49.5 ps
    81 threshold swaps made on the routed database

Sign-off
--------

``make signoff`` ran the sign-off command beside the project's checks. A first start lost three steps to
a race between the parallel makes on the stage sums; with the sums written under each shell's process
number it ran through. Its results, with the checks that were run again after a fix:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - size, design, bench, coverage, mutants
     - pass
     - 74,569 synthesized cells
   * - equiv, placement, macros, grid, routing, antenna, drc, lvs, parasitics, corners
     - pass
     - failed only on the old rows of ``signoff/pending``, which are removed
   * - gatesim
     - pass after a bench fix
     - every final-netlist run failed at core cycle 49 on the bench's check that ``scan_out`` stays low,
       which holds only before the chains are stitched; with the check moved to a known value, all 24
       runs passed (``--only bench,gatesim,power,ir``, commit ``c86da25``)
   * - power, ir
     - pass after the bench fix
     - 80.0 mW on the workload at TT; drop VDD 1.92% (13.4 mV), VSS 1.70%, against 3%
   * - structure, crossings
     - pass after new entries
     - 11 constant ``apb_rdata`` bits, 18 unread APB inputs and 85 crossings had no entry; with them both
       passed (``--only structure,crossings``, commit ``957dc8c``)
   * - slack
     - open
     - setup -49.5 ps at SS in ``func``, 52 endpoints; hold met everywhere
   * - electrical
     - open
     - 26 ``scan_en`` leaf pins over 320 ps at SS, worst 335.4 ps
   * - rtl
     - open
     - 108 registers of two-dimensional arrays unpaired, 1290 registers read as different
   * - constrained
     - open
     - ``scan_en``'s cut crossing
   * - clocks
     - open
     - 4 of 11,989 clock pins over the 60 ps slew limit at TT, worst 63.6 ps; registers at ports within
       their window of the mean arrival
   * - sdc, exceptions, goals
     - pass
     - ``bench_tone_cycles`` 13; goals failed only on an old pending row
   * - record
     - written
     - 13 figures written to ``runs/signoff.csv`` by ``--record``

The verdict line of the run::

    SIGNOFF FAIL pic (not signed off): 7 passed; failed: equiv, placement, macros, grid, routing, antenna,
    drc, lvs, corners, parasitics, goals, record; open: gatesim, rtl, structure, crossings, power, ir,
    slack, clocks, electrical, constrained; not applicable: lock, frozen, rebuilt, levels, faults

Every check listed as failed there failed only because ``signoff/pending`` still held a row for it from
before the layout existed. With those rows gone and the fixes above, the open checks are slack,
electrical, clocks, rtl and constrained, each with its row. A whole run on the current commit was not
made again.

From the clock report on the final database (extracted, each corner in a session of its own)::

    SS clk insertion_ps                 356.0  limit   350  FAIL  (11811 sinks, earliest 284.6)
    SS clk skew_ps                       71.4  limit    80  PASS
    SS write_0 setup_slack_ps            17.8  limit     0  PASS  (501 endpoints)
    FF clk insertion_ps                 241.2  limit   350  PASS  (11811 sinks, earliest 190.8)
    FF clk skew_ps                       50.4  limit    80  PASS
    FF broadcast_e hold_slack_ps          4.8  limit     0  PASS  (128 endpoints)

The project's checks: the scan shift simulation passed all 16 chains of the final netlist (7 minutes)
and its fault failed on chain 5 alone; the four-state reset simulation and its two faults, the feed-point
check and the clock report's fault behaved as they must. The floorplan check failed on the chain walk,
which stopped after 8 buffers where hold repair strings more; mended (``957dc8c``), it passed every item
on the final database. The clock report failed on the insertion at SS, 356.0 ps against 350 ps, with
every register-file port inside its slack at both corners. The hand-off views were all written and read
back (netlist, LEF, Liberty at SS and FF, SDC for both modes, SPEF, GDS and the two reports), and their
faulty SDC and LEF were refused (``make views``, ``views-fault``). CI on commit ``f321b8a``, with the
bench fix, passed all ten steps, mutants included.

RTL freeze
----------

The RTL is frozen at commit ``0dd2607``, the RTL of run E. The outline measured on run E's final
database is a 226.8 x 162.0 um die and a 226.8 x 161.46 um core, 1.400, at 52.1% starting
utilization and 59.1% after routing.

