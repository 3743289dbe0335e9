R38: the clock tree with spare flops, run AA read against run V, and run AC
==========================================================================

Run AA, release 1.3's first base, missed the clock aims and one port skew bar (``runs/r37``): insertion
348.7 ps and skew 71.0 ps at SS against run V's 313.9 and 60.9 ps, and ``spare_48_SDFH_1`` 47.4 ps
after the mean arrival against the bar of 44.45 ps. We read both routed trees sink by sink with
``scripts/clock_sinks.tcl`` (each clk register's mean arrival at SS on the clock report's extracted
parasitics, the gate above it and its leaf) before changing the tree stage.

Reading
-------

.. list-table::
   :header-rows: 1

   * - figure at SS, routed
     - run V
     - run AA
   * - clk registers
     - 10,927
     - 10,991 (64 spare flops)
   * - latest, earliest and mean arrival
     - 313.9, 253.0 and 279.3 ps
     - 348.7, 277.6 and 301.2 ps
   * - latest register that is no spare
     - 313.9 ps (+34.6 from the mean)
     - 332.7 ps (+31.5 from the mean)
   * - latest spare flop
     -
     - 348.7 ps (+47.5 from the mean)
   * - clock gates on the tree builder's macro net, clusters, H-tree levels
     - 419, 105, 3
     - 451, 113, 4
   * - gates copied by span, copies
     - 66, 283
     - 74, 315

Two causes add up to the 34.8 ps of insertion:

- The whole tree came about 22 ps later (mean +21.9 ps, earliest +24.6 ps). The tree builder treats the
  clock gates as macro sinks, clusters them in groups of up to four and adds H-tree levels until no leaf
  region holds more than 15 clusters. The spares, placed after global placement and legalized, spread
  some register groups over the 30 um span at which the tree stage copies a gate, so 32 more gate copies
  gave 113 clusters, one more level and one more buffer above every register::

      run V   [INFO CTS-0019]  Total number of sinks after clustering: 105.    Max level of the clock tree: 3.
      run AA  [INFO CTS-0019]  Total number of sinks after clustering: 113.    Max level of the clock tree: 4.

- The 64 spare flops hung on the free-running tree, far from its 460 registers (19.2 um median and
  54.4 um at most from the centre of the nearest free leaf), while a gated register group stood 3.0 um
  away in the median (32.3 um at most). The builder gave 18 leaves to spare flops alone, two or three
  each, and the four latest leaves of the tree (333.5 to 348.7 ps) held only spare flops. They added
  16.0 ps above the latest ordinary register.

The ordinary registers' spread from the mean did not grow (31.5 against 34.6 ps). The sign-off's port
skew, which counts from the mean over the port registers, read 39.3 ps for them in run AA.

Fix
---

Both in the tree stage (``flow/cts.tcl``), at ``dae8a36``:

- each spare flop joins the clock net of the nearest register of its own domain before the tree is
  built, gated or free, so the builder balances it among its neighbours. Every clock gate's test enable
  is ``scan_en``, so a spare flop behind a gate still shifts. In run AC 58 spare flops joined a gated
  group and 6 a free register on ``clk``, and of the two new ``pclk`` spare flops one joined a gated
  and one a free ``pclk`` register;
- the macro net clusters up to five gates (``-macro_clustering_size 5``), which gave 91 clusters and
  three levels with run AC's 451 gates.

Run AC
------

Run AC is ``make finish`` and ``make signoff SIGNOFF_FLAGS=--record`` in ``/work/main``'s build folder at
``dae8a36`` (synthesis to finish; the later merges changed no stage input). Synthesis and global
placement ran again because the settings file changed::

    spares: 1476 cells in 65 clusters (8 with the control group, 9 in channels), 2 flops on pclk in cluster 00
    spare flops on the clock net of their nearest register: 58 {gated clk}, 6 {free clk}, 1 {gated pclk}, 1 {free pclk}
    [INFO CTS-0019]  Total number of sinks after clustering: 91.
    tree built: slow corner insertion 336.2 ps, skew 55.7 ps over 10991 sinks

A first try of run AC with the spare flops joined but the stock clustering built the macro net with
113 clusters and four levels again (estimated insertion 355.2 ps); we stopped it in routing.

.. list-table::
   :header-rows: 1

   * - figure at SS, routed
     - run V
     - run AA
     - run AC
   * - clock insertion (aim 320 ps, cap 350 ps)
     - 313.9 ps
     - 348.7 ps
     - 322.3 ps
   * - clock skew (aim 70 ps, cap 80 ps)
     - 60.9 ps
     - 71.0 ps
     - 65.5 ps
   * - mean arrival
     - 279.3 ps
     - 301.2 ps
     - 284.2 ps
   * - latest register from the mean, spare flops, others
     - (none), +34.6 ps
     - +47.5, +31.5 ps
     - +36.6, +38.1 ps
   * - sign-off port skew (bar 44.45 ps, aim 40 ps)
     - 34.6 ps
     - 47.4 ps
     - 38.1 ps
   * - setup and hold at SS, hold at FF
     - +8.8, +16.0, +8.8 ps
     - +9.4, +25.9, +6.9 ps
     - +4.9, +25.9, +10.0 ps

The clock figures come from ``make clock-report`` and ``scripts/clock_sinks.tcl`` on the report's
extracted parasitics, and the slacks and port skew from ``signoff run signoff/pic.toml``. The spare
flops now end inside the spread of the ordinary registers, and the port skew passes. The insertion
stays 2.3 ps over the aim of 320 ps, with the latest registers on the staging word's gate copy, 8.4 ps
over run V: the macro net's clusters of five gates hang more wire on each cluster buffer than run V's
clusters of four. Setup at SS is 3.9 ps below run V's.

Sign-off of run AC
------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``a5a899e`` passed every project check (floorplan and scan
check, scan shift with both faults, four-state reset, clock report, feed points, the late-window sweeps
of base and revision with 2,842 of 2,842 points each, the prefetch-edge check, and the views) and
renewed ``runs/signoff.csv``. Its sign-off run failed three checks::

    ERROR equiv        5 of 6 items passed, 256 s
            error registers: 27 of 11168 registers' next states are undecided: spare_00_SDFH_0, spare_09_SDFH_0, spare_11_SDFH_1, spare_12_SDFH_0, spare_12_SDFH_1 and 22 more
    FAIL  clocks       16 of 17 items passed, 934 s
            fail pending/port_skew/*: nothing fails under the pending row pic:clocks:port_skew/*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pic:record: remove the row

Both rows left ``signoff/pending``. The 27 undecided registers are unused spare flops, every one behind
a clock gate that synthesis made, where the next state is the gate's enable choosing between the tie and
the flop's own output. The check decides the other 39 spare flops: those on the free tree, under the
three branch gates, and four behind synthesis gates. Run AA, with every spare flop on the free tree, had
none undecided. A run with ``patience = 4`` gave the same 27 in 42 s, so the limit is not a time-out
(the check's ABC script runs ``&sat`` with a conflict limit). We take it for a limit of the check, since
the flops have no counterpart in the RTL and no path to a compared point. The row in
``signoff/pending`` starts with ``tool:``, and the floorplan check stands in for it on the final
database: an unused spare flop's output must reach, through buffers, only scan inputs and ``scan_out``
ports (``spares.cells``). It passes on run AC and fails on a copy with a spare flop driving a spare
inverter's input (``make check-floorplan-flop-fault``). Moving the spare flops off synthesis gates
would rebuild the tree and was not tried.

``signoff run signoff/pic.toml`` then gave ``SIGNOFF OPEN pic (not signed off): 28 passed; open:
equiv``, and ``--release`` gave ``SIGNOFF FAIL pic (not signed off): 28 passed; failed: equiv``,
because the release bars count a pending row as failed.

What was not done: the insertion aim of 320 ps (322.3 ps), and a tree stage that keeps the spare
flops off synthesis clock gates.

Run AD, a clean clone of ``dc29f84`` (the stage inputs of ``dae8a36``) built with ``make finish`` in a
build folder of its own, equals run AC by ``scripts/compare_builds.py``: every stage database, the final
netlist, DEF and GDS, and the SPEF files (time stamps aside) compare equal, and of the logs only
``synth.log`` differs, where ABC prints the path of its constraint file. Its routing was stopped once
by the kernel's out-of-memory killer while four other jobs ran, and restarted from that stage.
