R24: a repeatable rebuild
=========================

The functional ECO of release 1.1 starts from a rebuilt release database, so the rebuild must give the
same database every time. It did not. The synthesis of runs X and Z wrote a few buffers in another order
than run H's from the same inputs (``runs/r21``, ``runs/r22``), and a clean ``make signoff`` at
``b853497`` on an idle machine gave ``SIGNOFF PASS pic: 29 passed`` with setup +5.1 ps and hold +3.1 ps
against run Z's +4.9 and +3.3, the route's first iteration at 18,260 markers against 18,126, and the
clock at 319.9 / 65.6 ps (SS) against 318.9 / 64.8, from the same synthesized count (75,158).

Cause
-----

We ran ``flow/synth.tcl`` four times on the RTL of ``b853497``, two of them with ``YOSYS_MAX_THREADS=1``.
No two netlists were equal (22 to 26 lines of ``diff``), and every difference lay in the 45 buffers that
``insbuf`` puts on joined wires. Its log shows the order::

    Add pic_norm$pic.norm/$auto$insbuf.cc:97:execute$551173: $auto$hilomap.cc:47:hilomap_worker$551135 -> \power_adder.g_section[4].sum_zero[2]
    Add pic_norm$pic.norm/$auto$insbuf.cc:97:execute$551173: $auto$hilomap.cc:39:hilomap_worker$551137 -> \reciprocal.correction_adder.g_section[5].sum_zero[8]

``insbuf`` visits the five joined wires of ``norm`` in no fixed order, with one thread or four, so the
same buffer number drives another wire from run to run. The netlists are equal as circuits, but the
instance names and their order in the file differ, and OpenROAD reads the cells in file order, so
placement and everything after it can differ.

Fix
---

``flow/synth.tcl`` (``0fc53b8``) names each buffer that ``insbuf`` inserts after the wire bit that it
drives (``power_adder.g_section[4].sum_zero[2]_join_buffer``), renamed in name order, so that their
place in the file is fixed too. Yosys (``YOSYS_MAX_THREADS``) and its SystemVerilog reader
(``--threads``) are pinned to four threads, as OpenROAD already was (4, and 12 for the detailed route).
The change needs no other script: two synthesis runs of ``0fc53b8`` wrote byte-equal netlists with the
same cell counts as before (75,164 cells after flattening, 11,965 flops).

Two rebuilds
------------

Runs A and B were two clean clones of ``0fc53b8``, each ``make signoff`` with an empty ``build/``,
side by side on the 15-core machine (B at a lower priority). ``scripts/compare_builds.py`` compares the
netlists, the final DEF and every stage's log with the lines that carry times, memory or folders left
out.

Run A took 1 hour 31 minutes (``make signoff`` ended 5,468 s after it began). Run B's detailed route
was stopped by the kernel's out-of-memory killer 70 minutes in, while run A's ECO and a trial of the
functional ECO held 35 GB beside it (``Out of memory: Killed process 18677 (openroad.bin)``). We started
the same ``make signoff`` again in its folder, which redid the route and everything after it and took
the earlier stages as built.

``scripts/compare_builds.py runA/build/pic runB/build/pic`` ended ``compare_builds: EQUAL``:

- ``synth.v`` and every stage database (``floorplan.odb`` to ``final.odb``) are equal byte for byte,
  and so are ``final.v`` and ``final.def``;
- the SPEFs before and after the ECO and ``final.gds`` are equal but for their time stamps (the SPEF's
  ``*DATE`` line, and the dates in the GDS's library and structure headers, 1,104 bytes);
- every stage log is equal once run times, memory and folders are left out, and ``insbuf``'s own lines
  in the synthesis log, which still list its buffers in another order before the rename.

The detailed route of both took seven iterations with the same markers (17,774, 2,084, 1,218, 37, 14, 2
and 0), against run Z's 18,126 in the first. The figures of the rebuild:

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run B
     - run Z (1.0)
   * - setup WNS, sign-off (ps)
     - +6.0
     - +6.0
     - +4.9
   * - hold WNS, sign-off (ps)
     - +4.8
     - +4.8
     - +3.3
   * - clock insertion and skew at SS (ps)
     - 337.3 and 71.3
     - 337.3 and 71.3
     - 318.9 and 64.8
   * - route, first iteration (markers)
     - 17,774
     - 17,774
     - 18,126
   * - cell area (um2)
     - 12,703
     - 12,703
     - 12,665
   * - sign-off
     - ``SIGNOFF PASS pic: 28 passed``
     - ``SIGNOFF PASS pic: 28 passed``
     - ``SIGNOFF PASS pic: 27 passed``

Both sign-off runs ended ``SIGNOFF PASS pic: 28 passed`` and printed the same figures::

    figures: bench_tone_cycles=13 synth_cells=75158 die_area_um2=36742 core_area_um2=36619 cell_area_um2=12703 wire_length_um=5.4802e+05 power_mw=79.94 period_ns=0.889 setup_slack_ns=0.005976 hold_slack_ns=0.004836 timed_endpoints=62458 exceptions=7 excepted_endpoints=714 max_delays_ns=0.889

The two clock and register-file port reports are equal, as are the project checks' verdicts.

The rebuilt database is not run Z's, since run Z's own netlist cannot be made again, but any clean
rebuild of the same commit now gives run A's database. Its route stage read -32.1 ps of setup on the
global route's estimate (run Z: -8.0 ps), and the ECO stage's threshold swaps and repair closed it to
+6.0 ps on the extracted wires.

What was not checked
--------------------

- The two runs shared one machine and one build of each tool. A rebuild on another machine, or with
  another thread count, was not tried, and OpenROAD's detailed route is known to depend on its thread
  count (pinned at 12).
- The sign-off command's own runs were not compared, only their verdicts and figures.
