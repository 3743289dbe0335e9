R30: the reworked re-estimation unit
====================================

The rework of the specification's section Re-estimation is in ``rtl/pic_reest.sv`` at commit
``2b41f8b``. The checks below ran on that commit, with ``YOSYS_MAX_THREADS=4`` and ``TMPDIR=/tmp``, but
the first, which ran on ``697b21f`` (the same logic with one declaration later in the file, which the
synthesis reader refuses). The mutant run repeats its bench and coverage on ``2b41f8b`` with the same
figures.

Checks
------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/pic.toml --only lock,design,bench,coverage -j 4 --out build/ci/unit``
     - bench 12 of 12 runs, lines 100% (1,050 of 1,050), branches 100% (401 of 401)
   * - ``make model-test``, ``make frame-table``
     - 47 passed, frame table PASS
   * - ``make late-window LATE_WINDOW_JOBS=4``
     - PASS, 609 of 609 runs keep the rule (203 at each pass count)
   * - ``signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/mut``
     - mutants 93.3% (28 of 30, 3 proved equivalent), control 85.0% (17 of 20)
   * - ``make synth BUILD_DIR=build/pic``
     - re-estimation 15,402 cells, 1,894 flops, 2,058.8 um2; block 69,970 cells at the unit boundaries
   * - ``signoff run signoff/pic.toml --only bench -j 2 --out build/ci/r34_fault`` with the first-tone
       zero moved in front of the row select (reverted afterwards)
     - 5 of 12 runs fail (``stalls`` seed 1, ``late_decoder``, ``res_end``, ``apb``, late window at three
       passes), so the bench sees the fault

The mutant run drew three mutants in ``pic_reest`` and caught all three. Its five survivors are in the
sequencer (0, 28, 95, 100) and normalization (92). It ran at 3 jobs in place of 6, because the machine's
cores were shared with the miter.

Area
----

``make synth`` gives the unit 15,402 cells and 1,894 flops against 20,748 and 2,345 at 1.1, 26% fewer
cells. The estimate of the specification was 14,290 cells on the scale of the unit alone with its
children kept. The same split as r27 (``build/r27/reest_area.tcl`` with ``KEEP_PARTS=1``,
``attribute.py``, and ``table.py`` with the rules below) gives 15,440 cells and 1,905 flops.

.. code-block:: text

   resource                                  cells  flops  area um2  estimate
   correlation storage                         960    960    279.9       960
   row select and first-tone zero              373      0     33.5  } 1,420
   blend read and register                     876     60    121.1  }
   correlation adders 8 x 30                  1720      0    202.5     1,730
   factor and exponent rings                   341    116     48.0       290
   multiplier operand selects                  243      0     21.2  } 5,180
   multipliers 2 x 30 x 25                    5036      0    629.8  }
   product registers                           216    216     62.8       216
   step 5 addend and inversion                 243      0     24.2  }
   three-row CSA 54                            215      0     30.5  }   900
   carry-select adders 2 x 54                  784      0     92.5  }
   sum registers, exponent pipe                 56     51     15.2        82
   clip and guard                              562     41     58.7       340
   staged entry select, blend add             1262     40    132.7       760
   normalize (lead, shift)                     233     38     29.1  }   972
   seed table and T delay                      691     75     76.3  }
   refinement glue                              68     33     12.5  }
   soft energy                                1429    222    194.7     1,310
   control, valids, clock gates                132     53     23.4       130
   total                                     15440   1905   2088.6    14,290

The row select serves both the adders and the read register, so its cells fall to whichever group
the attribution meets first, and the two rows are read together. The overrun is in three places: the
staged entry select with the blend add (500 cells over, a 16:1 select on a binary count where the
estimate assumed a one-hot AND-OR), the final adds (340 over) and the clip (220 over).

Rules of ``table.py`` (the r27 script with this list in place of its own):

.. code-block:: text

   correlation storage              flop correlation_q$
   row select and first-tone zero   into (in_phase|quadrature)_adder
   correlation adders 8 x 30        sub g_correlation
   blend read and register          flop read_correlation_q
   factor and exponent rings        flop (factor_q|factor_exponent_q)
   multiplier operand selects       into product_
   multipliers 2 x 30 x 25          sub product_
   product registers                flop partial_(i|q)_(sum|carry)_q
   step 5 addend and inversion      into total_(in_phase|quadrature)_rows|into total_(in_phase|quadrature)$
   three-row CSA 54                 sub total_.*_rows
   carry-select adders 2 x 54       sub total_(in_phase|quadrature)$
   sum registers, exponent pipe     flop (sum_i_q|sum_q_q|sum_exponent_q|partial_exponent_q)
   clip and guard                   flop clip_(i|q|guard)_q
   staged entry select, blend add   flop blend_entry$|port blend_entry$|flop blend_entry_index|port blend_entry_index|flop entry_count_q
   normalize (lead, shift)          flop (normal_fraction_q|recip_value_q)
   seed table and T delay           flop (seed_q|seed_fraction_q)
   refinement glue                  flop (recip_mantissa_q|recip_weight_q|recip_step_q|recip_request_q)
   soft energy                      flop (mean_|square_|energy_q|energy_count|energy_active)|sub (square_|energy_)|into (square_|energy_)
   control, valids, clock gates     .

Miter
-----

We tried a SAT miter of 1.1's unit against the new one in Yosys (``sat -seq 38``): one RB's last tone
and its blend, C' and the soft energies free after reset with C = 8 C', products with bits 2:0 zero,
the multipliers cut out and tied only by equal operands giving equal products. It did not decide. With
the word-level design the solver timed out after 1,200 s (about 13.6 million variables); mapped to
simple gates first (32,348 cells a cycle, 6.8 million variables) it timed out again after 1,200 s, and
so did the same miter on the copy with the first-tone zero in front of the select, which must fail. The
miter is therefore not in the project, and the comparison is not done.

Not run
-------

- The SAT comparison with 1.1's datapath (above).
- Timing: no timing estimate of the unit was made. The 30-bit accumulate adds behind the row select and
  the first-tone gate are judged in the block's placement run.
- ``make mutant-proofs-reest`` no longer runs. Its ``REEST_DIFFER`` list names registers of 1.1 that the
  rework removed (``recip_exponent_q``, ``read_factor_q``, ``read_exponent_q``, ``read_guard_q``,
  ``read_index_q``, ``partial_guard_q``, ``partial_index_q``, ``sum_entry_q``, ``sum_guard_q``,
  ``sum_index_q``, ``clip_entry_q``, ``clip_index_q``) and ``REEST_SHARED`` names
  ``total_in_phase_rows``. The mutant it proved (100, ``seq.next_q[13]``) survives here as at 1.1.
