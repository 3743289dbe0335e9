R19: carry-select adders in the lane's complex combine and the interference weight
==================================================================================

Run: synthesis and the floorplan stage of commit ``a3c231e`` with the change below, in a scratch clone,
and a Yosys equivalence check of the old ``pic_lane`` against the new one.

Cause
-----

Run F's worst setup path (lane 3, ``g_combine`` carry-save register to ``product[65]``, -37.0 ps at SS)
spends about 480 ps of its 847.8 ps in the 32-bit carry-propagate add after the 4:2 compression::

    _084934_/Y (AO32x1_ASAP7_75t_SL)   0.7407
    _084966_/Y (AO32x1_ASAP7_75t_SL)   0.7754
    ...                                  (six AO32 in a row, then AO21, AND5, OA31, OA211, OA33)
    _085548_/Y (XNOR2x1_ASAP7_75t_SL)  1.0889

The flow maps wide adds to a Kogge-Stone carry tree before ABC, but ABC's restructuring folds it back
into carry chains. The other wide adds of the block already use ``pic_adder``, whose section sums are kept
as cut points so that only the section carries ripple, through one multiplexer each. The lane's two adds
did not.

Fix
---

``real_wrapped`` and ``imag_wrapped`` in ``rtl/pic_lane.sv`` come from two ``pic_adder`` instances (32
bits, sections of 8). The operands are unchanged, so the stage boundary and the six-cycle loop stay as
they were.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``a3c231e``)
     - after
   * - ABC's delay of each lane unit (LVT at SS, no wires)
     - 721.7 to 777.4 ps
     - 605.9 to 609.0 ps
   * - synthesized area
     - 18,891.2 um2
     - 18,967.4 um2
   * - floorplan starting utilization
     - 52.1%
     - 52.3% (the specification's 52% to the percent)

The lane units' worst ABC path now ends in the accumulator, and the worst unit of the block is ``norm``
(817.6 ps, unchanged).

Equivalence
-----------

The old and new modules were read with their submodules, flattened, paired by ``equiv_make`` and proved
by ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``; ``equiv_status -assert`` passed with 11,815 of
11,815 cells proven. The same script fails (32 unproven cells on ``real_wrapped``) when the new module's
carry word takes a constant 0 in place of ``real_constant``. The script was run once for this record and
is not part of CI::

    read_slang --ignore-assertions old.sv pic_adder.sv pic_booth_mult.sv pic_compress_4to2.sv pic_compress_3to2.sv --top pic_lane_old
    proc; flatten; opt_clean; memory -nomap; memory_map; opt_clean
    design -stash gold
    read_slang --ignore-assertions new.sv pic_adder.sv pic_booth_mult.sv pic_compress_4to2.sv pic_compress_3to2.sv --top pic_lane_new
    proc; flatten; opt_clean; memory -nomap; memory_map; opt_clean
    design -stash gate
    design -copy-from gold -as pic_lane_old pic_lane_old
    design -copy-from gate -as pic_lane_new pic_lane_new
    equiv_make pic_lane_old pic_lane_new equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert

Interference weight
-------------------

Run F's second group of setup misses, 36 registers ``norm.weighted_q`` (-33.4 ps), ends in the same
kind of adder: the weight product's 23-bit carry-propagate add (``weight_adder``), whose 8-bit sections
ripple after the multiplier tree. With 4-bit sections ABC times ``norm`` at 773.3 ps in place of 817.6
ps (worst path still ending at ``weight_adder.sum[21]``) for 9.5 um2 more. The 23-bit adder with
sections of 4 was proved equal to the one with sections of 8 by a Yosys miter and ``sat -verify
-prove-asserts`` (SUCCESS); the same miter finds a difference (FAIL) when the sections' carry-in sums
lose their +1.

The sign-off front end on the new RTL ran in CI at ``991cd14`` (``runs/r16``): ``design`` 14 of 14,
``bench`` 16 of 16, ``coverage`` 3 of 3 and ``mutants`` 2 of 2 items passed. ``make mutant-proofs`` and
``make mutant-proofs-hold`` prove their mutants again on it (``runs/r15``). Run H (``runs/r20``) gives
the routed figures.
