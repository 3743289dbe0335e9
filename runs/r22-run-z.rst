R22: run Z, the closing run, and the release run
================================================

Run Z: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty ``build/`` at ``efba04e``,
on the 15-core machine, every stage at that one commit. The design and flow of ``efba04e`` are those of
``ef7ab0a``, the slew repair on the extracted wires of ``runs/r21``; the commits between change the
records only. Timing is at SS with 5% derates and 27 ps of uncertainty, estimated before the route and
extracted after it; hold is the worse of SS and FF. Every figure below comes from run Z's logs and
reports.

Stage times: synthesis 4 minutes, the floorplan to placement 12, the tree 9, its repair 17, the route 76
(its detailed route in seven iterations: 18,126, 2,104, 1,307, 32, 1, 1 and 0 markers), the extraction
before the ECO 3, the ECO 42, the finishing stage 2, the project's checks and the sign-off run 34, and
the views 16: 3 hours 36 minutes in all. CI ran beside the first 20 minutes (below).

Synthesis again wrote a netlist that is not byte-equal to run X's from the same inputs (28 lines of
``diff``: buffers of ``norm.reciprocal`` and ``norm.others_adder`` under other names), and the detailed
route differs from run X's from its first iteration on (18,126 markers against 18,160).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - note
   * - route, global-route parasitics
     - -8.0
     - -0.42
     - 
     - no overflow; 473 hold cells, as runs H and X
   * - route, extracted
     - +4.9
     - 0
     - -22.4
     - run X: +6.5 and -22.1
   * - ECO, extracted
     - +4.9
     - 0
     - +3.3
     - 5 clock pins to a sibling leaf, 3 branches padded (skew 85.1 to 67.0 ps at SS on the estimate),
       1 slew buffer, hold repaired at its 10 ps margin, 181 cells added, 367 nets routed again to 0
       markers (598, 32, 18, 0)

The ECO's slew step found the one violation that it found in run Y, on the extracted wires of a route
that run Z made itself::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    electrical: 0 max slew and 0 max capacitance violations left on the extracted parasitics

The hold repair's own line reads ``Inserted 3 hold buffers`` (223 endpoints at -22.4 ps to +10.0 ps),
while the stage counted 181 cells added; in run Y the same lines read 154 and 174. The tree repair
(6,600) and the route's repair (473) printed the same counts as in runs X and Y, and run Z's final
netlist holds 7,249 cells named ``hold*`` against run Y's 7,242, so the ECO inserted about 161 hold
buffers and its printed count is low. Why the resizer prints 3 was not looked into; the sign-off
figures below judge the result.

Sign-off
--------

``signoff run signoff/pic.toml -j 8 --record`` inside ``make signoff`` ended::

    PASS  electrical   13 of 13 items passed, 800 s
    PASS  slack        42 of 42 items passed, 807 s
    PASS  clocks       16 of 16 items passed, 1995 s
    PASS  mutants      2 of 2 items passed, 2018 s
    SIGNOFF PASS pic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. The figures:

- setup +4.9 ps (func, SS, ``reest.recip_step_q[7]`` to ``reest.partial_i_sum_q[36]``), TNS 0; hold
  +3.3 ps (FF, ``loader.tone_write_data[118]`` to the tone SRAM), +9.9 ps at SS and +10.6 ps at TT;
- the worst slew 269.2 ps at SS and 268.0 ps at FF, against 320 ps; the worst load 14.5 fF against
  23.04 fF;
- port skew 41.4 ps at SS against 44.45 ps, the worst clock pin 31.9 ps of slew at TT against 60 ps;
- IR drop 2.35% (16.5 mV) on VDD and 2.09% on VSS, against 3%;
- workload power 78.8 mW at TT, 42.9 mW of it the SRAMs' estimate;
- 87,067 placed cells, 12,665 um2 of cell area, utilization 58.9%; 0 DRC markers, LVS and routing clean;
- 7 exceptions over 714 of 62,458 timed endpoints; mutants 93.3% and 85.0% with the five survivors of
  ``runs/r15``; coverage 100% and 100%; throughput 13.0 cycles a tone.

The ``lock`` check reads N/A, as in every clone outside the project's own folder: the limits there are
the committed ``signoff/pic.limits.toml`` of ``efba04e``.

The project's checks all passed, each with its faulty input: the floorplan and scan check (16 chains of
784 to 786 flops and 182, SLVT on 3.9% of 92,421 cells, utilization 58.9%), the scan shift simulation,
the four-state reset simulation, the feed points, and the clock and register-file port report::

    SS clk insertion_ps                 318.9  limit   350  PASS  (11787 sinks, earliest 254.1)
    SS clk skew_ps                       64.8  limit    80  PASS
    FF clk insertion_ps                 218.3  limit   350  PASS  (11787 sinks, earliest 169.1)
    FF clk skew_ps                       49.3  limit    80  PASS

Every register-file port met, the least being 22.1 ps of setup at write port 0 (SS) and 10.4 ps of hold
at write port 1 (FF). The hand-off views were written and read back (``passed views``, ``passed
views-fault``), and the ``make`` ended without an error, 3 hours 36 minutes after it began.

``runs/signoff.csv`` is run Z's record. ``doc/layout.png`` is run Z's final database, drawn by
``flow/image.tcl`` as ``make image-final`` does.

Release run
-----------

In the same clone, on run Z's databases and with run Z's record in ``runs/signoff.csv`` (the file that
``--record`` had rewritten in the clone, committed with this record), ``signoff run
signoff/pic.toml --release -j 8 --out build/signoff/release`` took 35 minutes and ended::

    PASS  slack        42 of 42 items passed, 1122 s
    PASS  clocks       16 of 16 items passed, 2163 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_cycles=13 synth_cells=75158 die_area_um2=36742 core_area_um2=36619 cell_area_um2=12665 wire_length_um=5.5078e+05 power_mw=78.809 period_ns=0.889 setup_slack_ns=0.004891 hold_slack_ns=0.003313 timed_endpoints=62458 exceptions=7 excepted_endpoints=714 max_delays_ns=0.889
    SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``). The figures equal those of the run inside
``make signoff``. The ``lock`` check is not applicable in the clone; in the project's own folder
``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files missing or changed) on the same day.

``efba04e`` is therefore the release commit of 1.0: one ``make signoff`` in a clean checkout with an
empty ``build/`` and then ``--release``, both ``SIGNOFF PASS``, with ``signoff/pending`` empty.

CI beside run Z
---------------

``.ci/run`` in a clean clone at ``efba04e`` with an empty ``HOME`` (``env -i``), while run Z synthesized
and placed on four threads: 12 of 12 steps passed in 957 s (``front`` 491 s, ``global`` 774 s, ``early``
183 s, the mutant proofs 173 s). Again at ``03d0185``, with these records committed and nothing else
running: 12 of 12 in 926 s.

What was not run
----------------

- The flow was run once at ``efba04e``. Whether a second clean run lands on the same side of the
  4.9 ps setup and 3.3 ps hold margins was not tried; runs H, X and Z gave setup +4.4, +6.5 and +4.9 ps
  after the route from the same inputs.
- The cause of the low count in the hold repair's line was not looked into; the figure of about 161
  buffers comes from the instance names in the two final netlists.
