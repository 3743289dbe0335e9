R23: the late-window case
=========================

The interface specification (section Throughput) now gives the start of the next window in port terms.
With R the edge of the first result beat of the current window's last tone, C and T the edges of the
next window's last channel and last tone beats, and N the edge of the next window's first result beat:

- rule (a): N = R + 13 (back to back) when C <= R - 27 and T <= R - 28;
- rule (b): otherwise N = R + 13 (1 + k), with k the larger of ceil((C - R + 27) / 13) and
  ceil((T - R + 28) / 13). A late channel beat alone gives N 40 to 52 cycles after C.

We wrote a testbench case from that text and swept it on the RTL of release 1.0. It fails there, as the
record of the surviving mutants (section Mutant 95 at the ports) led us to expect, and passes at every
edge with the RTL change in ``eco/late_window_start.patch``.

How the case works
------------------

``eco/late_window_bench.patch`` adds ``+test=late_window`` to the top-level testbench. Every input is
offered as soon as it can be taken and ``res_ready`` stays high, except window 1's last channel beat
(beat 63, row 3 of RB 15), which waits for the edge that ``+beat=N`` gives, counted from R. Because R
comes after that edge in most runs, the beat is timed from the first result beat of an earlier tone of
the same pass, at 13 cycles a tone. The bench then measures R, C, T and N at the ports and fails when the
beat moved at another edge than the one asked for, when ``chan_ready`` was low as the beat was offered,
or when N is not the edge of the rule. Every result beat is compared bit-exact with the case, as in the
other runs.

A run prints its figures and, on a miss, one ``BENCH FAIL`` line that names the rule::

    late window: beat -27, gap 39, latency 66, rule (a) gap 13 latency 40, tone beat -7324 (edges C 8066, T 769, R 8093, N 8132)
    BENCH FAIL at 14261000 ps, core cycle 16042: late window rule (a) broken: last channel beat at R - 27, last tone beat at R - 7324, first result beat of window 1 at R + 39 (66 cycles after the channel beat), the rule gives R + 13 (40 after)

The gap is N - R and the latency N - C.

The cases ``late_window_pass1``, ``late_window_pass2`` and ``late_window_pass3`` hold two windows each
with one configuration, made by ``python3 model/gen_cases.py`` from realistic channels with a 0.1
estimate error. The three-pass case blends in pass 1 at weight 128, and the generator stops if the blend
leaves pass 2 unchanged. The other cases come out byte-identical.

``tests/late_window/sweep.py`` copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` into a build
folder, applies the bench patch and any patch in ``ECO_PATCHES``, and builds the testbench once with
Verilator (``--binary --timing -j 4``, the clock gate taken from the four-state reset test's model). It
then runs C at every edge from R - 150 to R + 52 for each case, four runs side by side. That covers
more than seven frames before 1.0's own limit of R - 53, every edge up to R, and four frames after R,
by which time window 0 has drained and only the frame grid sets N. A run that fails to build, crashes,
times out or prints no figures counts as a failure.

The patch leaves the twelve runs of the sign-off's bench as they were. We ran each of them by hand on
both builds below (1.0 and patched RTL), and all twelve printed ``BENCH PASS`` on each.

Release 1.0
-----------

``make -f eco/late_window.mk late-window`` at ``555c8d3`` (release 1.0's RTL, bench patch only) took
30 s to build and 29 s for the 609 runs on 4 cores. Output and logs are in ``build/late_window``.

.. list-table::
   :header-rows: 1

   * - pass count
     - R (edge)
     - rule (a), R - 150 to R - 27
     - rule (b), R - 26 to R + 52
   * - 1
     - 3,101
     - 26 of 124 broken (R - 52 to R - 27), gap 26 or 39 against 13
     - 79 of 79 broken, latency 66 to 78 against 40 to 52
   * - 2
     - 5,597
     - the same
     - the same
   * - 3
     - 8,093
     - the same
     - the same

The sweep ends::

    late_window_pass3: rule (a) at 124 beats (-150 to -27), broken at 26 (-52 to -27); gap 13 to 39 against 13, 26 cycles after the rule at worst
    late_window_pass3: rule (b) at 79 beats (-26 to 52), broken at 79 (-26 to 52); latency 66 to 78 against 40 to 52, 26 cycles after the rule at worst
    late_window: FAIL (315 of 609 runs break the rule)

Release 1.0 runs back to back only up to C = R - 53. Beyond that, every start comes exactly two frames
(26 cycles) after the edge of the rule, at every pass count, which fits the specification's derivation
(section Window start) of a prefetch that waited for the whole channel. The worst gap is 39 against 13
under rule (a) (C = R - 39 to R - 27), and the worst latency 78 against 52 under rule (b). Results were
bit-exact in all 609 runs. The figures agree edge by edge with the earlier sweep in the record of the
surviving mutants, whose ``pass1`` also had R at edge 3,101.

Patched RTL
-----------

We ran the same sweep with the RTL change of ``eco/late_window_start.patch`` as committed at ``820ab98``
(sha256 ``c282f040528a``), copied into the build folder, on this checkout at ``a16c211``::

    git show 820ab98:eco/late_window_start.patch > build/late_window_start.patch
    make -f eco/late_window.mk late-window ECO_PATCHES=build/late_window_start.patch

It took 28 s to build and 27 s for the 609 runs. Output and logs are in ``build/late_window_eco``.

.. list-table::
   :header-rows: 1

   * - pass count
     - rule (a), R - 150 to R - 27
     - rule (b), R - 26 to R + 52
   * - 1, 2 and 3
     - 124 of 124 kept, gap 13
     - 79 of 79 kept, latency 40 to 52

::

    late_window_pass3: rule (a) at 124 beats (-150 to -27), broken at 0; gap 13 against 13, 0 cycles after the rule at worst
    late_window_pass3: rule (b) at 79 beats (-26 to 52), broken at 0; latency 40 to 52 against 40 to 52, 0 cycles after the rule at worst
    late_window: PASS

Every edge now gives the start of the rule, and results stay bit-exact. Back to back holds up to
C = R - 27, and C = R - 26 gives N = R + 26.

.. list-table::
   :header-rows: 1

   * - C - R
     - gap, 1.0
     - gap, patched
     - gap, rule
   * - -53
     - 13
     - 13
     - 13
   * - -40
     - 26
     - 13
     - 13
   * - -27
     - 39
     - 13
     - 13
   * - -26
     - 52
     - 26
     - 26
   * - -1
     - 65
     - 39
     - 39
   * - 0
     - 78
     - 52
     - 52

What was not checked
--------------------

- T is not swept. The tone link is offered at once, so T lies thousands of edges before R in every run
  (R - 2,332 at one pass) and the tone term of both rules is only met at its early end.
- Pass count 4, a late beat combined with a configuration change at the window start, and windows after
  the second were not run. The rule asks for the same pass count in both windows, and every case keeps
  it.
- The channel beat is timed from an earlier result beat at 13 cycles a tone. The bench checks where it
  landed, so a slower current window fails the run and never shifts the sweep unseen.
- Stalls on the other links and ``res_ready`` low lie outside the rule's conditions and were not run.
- Beats later than R + 52 were not run. Frames keep their grid, so later beats should repeat the last
  four frames' pattern.
- The case is not one of the sign-off's bench runs, which already number twelve, and the frozen
  ``Makefile`` does not yet include ``eco/late_window.mk``, so CI does not run it.
- The sweep builds with the project's behavioural clock gate (the four-state reset test's model), not
  with a model of the kit's cell.
- The rule gives N to the edge, so a design that started a window earlier than the rule would fail this
  case as well.
