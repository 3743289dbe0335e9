R31: the reworked normalization unit
====================================

The rework of the specification's section Normalization (items 1 to 7, with the fixes of R35, R37, R38
and R41) is in ``rtl/pic_norm.sv`` and ``rtl/pic_recip.sv`` at commit ``ec08c78``, which the RTL freeze
of 1.2 takes unchanged. The checks below ran on that commit with ``YOSYS_MAX_THREADS=4`` and
``TMPDIR=/tmp``.

Checks
------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/pic.toml --only lock,design,bench,coverage -j 4 --out build/ci/unit``
     - bench 12 of 12 runs, lines 100% (1,063 of 1,063), branches 100% (412 of 412)
   * - ``make model-test``, ``make frame-table``
     - 47 passed, frame table PASS
   * - ``make late-window LATE_WINDOW_JOBS=4``
     - PASS, 609 of 609 runs keep the rule (also on ``4083036``)
   * - ``make norm-unit``
     - the reciprocal on all 32,768 values of m16, both ends of every exponent and random values (36,850
       in all), and the unit on 441 tones (1,764 beats) and 61 channel words with both saturation cases
       of R35, against the model: PASS
   * - ``make norm-unit-fault``
     - each of the three faulty copies in ``tests/faults/`` fails (12,611 reciprocal errors, 154 beat
       errors, 3 SINR errors)
   * - ``signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants -j 4``
     - mutants 93.3% (28 of 30, 3 proved equivalent), control 85.0% (17 of 20, 1 set aside)
   * - ``make synth BUILD_DIR=build/pic``
     - normalization 12,787 cells, 1,532 flops, 1,670 um2 (first synthesis on ``bce1a9c``: 12,802 and
       1,527)

The unit bench passes on release 1.1's unit as well, which checks the bench against a second design.

Area and timing
---------------

The unit has 12,787 cells against 15,227 at 1.1 and about 12,200 planned. About 100 of the 600 over the
plan are the second multiplicand register of each result multiplier (34 flops), which the squares need
beside the result operands. A timing estimate on the synthesized netlist (SS, ideal clock, no wires) gave
692 ps on the SINR write and 694 ps on the z capture, whose logic is 1.1's. An earlier version had
711 ps on the SINR write, so ``ec08c78`` selects the SINR exponent a cycle before the rounding. The
block's placement at the freeze then met setup (WNS +1.4 ps before the clock tree).

Powers
------

With nothing else in flight the channel powers take 21 cycles from ``stage_valid`` to ``power_ready``,
as at 1.1. With traffic the unit bench saw at most 35, and the bound of the schedule is 37, so p_3 of RB 0
lands by b + 42 and the window-start margin keeps at least 32 cycles (specification, section Window
start).

Open
----

- Survivor 92 (``rtl/pic_norm.sv``, the noise capture in tone step 3 inverted) survives, as at 1.1. The
  noise changes only at an apply in cycle 0 of a window's first frame or while idle, so both copies hold
  the same value when the denominators read it. The proof of 1.1 cut 1.1's registers and was not
  redone, so the survivor is not proved equivalent on 1.2.
- The frame-table check does not model the unit's two tone slots; their three-cycle margin rests on the
  specification's argument and on the bench and unit runs.
