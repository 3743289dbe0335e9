R26: run R, the release run of 1.1
===================================

Run R: ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in a clean clone with an
empty ``build/`` at ``83610e1``, on the 15-core machine, started at 15:09. It rebuilt the release
database from 1.0's frozen RTL and scripts, signed it off with ``signoff/pic.toml``, ran the
window-start ECO on it (``runs/r25``) beside the release's checks, signed the ECO database off with
``signoff/pic_eco.toml``, ran the release's project checks on both databases and wrote the hand-off
views of both. CI ran beside it at the lowest priority for its first 20 minutes, and a trial of the
ECO stage in another folder was stopped twice to keep the machine's memory for run R.

Stage times: synthesis 2 minutes, the floorplan to placement 8, the tree 5, its repair 9, the route 39,
the extraction before the ECO 2, the ECO 20, the finishing stage 1; then side by side the release's
sign-off run (22 minutes) and checks, and the ECO lane: the patched copy and its synthesis 5 minutes,
the cone comparison and the extraction 2, the edit, placement and route 25, the finishing stage 1, and
the ECO's sign-off run 19 minutes after the release's. The views came last: the release's views and their faults (17:22 to 17:31) and the ECO database's
(to 17:39). ``make signoff`` ended after 9,019 s (2 hours 30 minutes) with every step passed and its
last two lines::

    release: SIGNOFF PASS pic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    ECO: SIGNOFF PASS pic-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ECO's views are written by a second ``make`` with ``BUILD_DIR`` on the ECO folder, where the
release's stage rules and the ECO's own name the same files, so that ``make`` printed warnings
(``overriding recipe for target 'build/eco/pic/final.odb'``) and used the ECO's rules, as meant. Every
view was written and read back.

The release database
--------------------

``scripts/compare_builds.py`` finds run R's release build equal to run A's at every stage database,
``final.v`` and ``final.def`` (``runs/r24``), so its figures are run A's: setup +6.0 ps and hold
+4.8 ps in the sign-off, the route's seven iterations at 17,774, 2,084, 1,218, 37, 14, 2 and 0 markers.
``signoff run signoff/pic.toml -j 8 --record`` ended::

    SIGNOFF PASS pic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and renewed the release's rows of ``runs/signoff.csv`` (setup 0.004891 to 0.005976 ns, hold 0.003313 to
0.004836 ns, power 78.8 to 79.9 mW, cell area 12,665 to 12,703 um2 against run Z). The release's project
checks all passed: ``check-final``, ``scan-shift`` and ``scan-shift-fault``, ``reset-x`` and
``reset-x-fault``, ``clock-report`` and ``clock-report-fault``, ``feed-points-check``.

The ECO database
----------------

The ECO stage printed the same lines and figures as on run A (``runs/r25``), and its ``final.odb`` is
equal byte for byte to that trial's::

    7 changed, 0 new and 0 removed registers or macros, 0 changed output ports, 0 changed clock gate inputs
    patch: 73 cells to copy, 7 endpoints to reconnect, 0 registers to add, 0 to remove, 0 clock pins to move
    cells added 73, removed 16, resized 0, moved 0
    nets rerouted 134
    setup WNS 6.0 ps before, 5.9 ps after
    hold WNS 3.4 ps before, 3.2 ps after

``signoff run signoff/pic_eco.toml -j 8 --record`` ended::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS pic-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote the first rows for ``pic-eco`` in ``runs/signoff.csv``. Its figures: setup +5.9 ps (SS), hold
+4.6 ps (FF), 73 cells added, 16 removed, none resized or moved, 163 nets rerouted, bench 13.000 cycles a
tone, coverage 100% of lines and branches, mutants 93.3% and 85.0%, IR drop 2.31% (VDD) and 2.06% (VSS),
79.9 mW, port skew 43.2 ps, clock pin slew 51.7 ps at TT. The release's project checks on the ECO
database all passed: ``eco-check-final`` (SLVT 6.1% of 92,773 cells, utilization 59.0%),
``eco-scan-shift`` (16 chains, 783 to 787 flops and 182), ``eco-reset-x`` on the patched RTL,
``eco-clock-report`` (clk 338.1 / 71.3 ps at SS, 240.5 / 59.9 ps at FF, every register-file port met)
and ``eco-feed-points-check``.

Release procedure
-----------------

``signoff run signoff/pic_eco.toml --release -j 8 --out build/signoff/release-eco`` on run R's
databases, started when the ECO's sign-off run had written its rows of ``runs/signoff.csv``, took 1,176 s
and ended::

    PASS  frozen       6 of 6 items passed, 307 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pic-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable inside the clone, which has no locked copy beside it. ``signoff lock`` in the
working checkout gave ``LOCK PASS`` (31 locked files, RTL and bench of 1.0 among them, unchanged).

CI
--

``.ci/run`` in a clean clone with an empty ``HOME`` at ``a6dfcac``, at the lowest priority beside run R's
first hour: 15 of 15 steps passed in 1,188 s (``front`` 744 s, ``global`` 941 s, ``late-window`` 125 s,
``late-window-fault`` 89 s, ``eco-front`` 31 s). The three new steps follow the mutant proofs in the
function lane, which now ends last, about a minute after the layout lane.

What was not run
----------------

- The ECO's sign-off is the only judge of its timing. The stage's own figures (setup +5.9 ps, hold
  +3.2 ps) come from its extraction of the changed database.
- ``make image-final`` draws the release database. The picture of 1.1 in ``doc/layout.png`` was drawn
  from the ECO database with ``flow/image.tcl`` directly (``BUILD_DIR=build/eco/pic IMAGE_STAGE=final``).
