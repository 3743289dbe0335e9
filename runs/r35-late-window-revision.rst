R34: the tone link in the late-window sweep, and the metal revision's bench
============================================================================

The metal revision of release 1.3 sets the tone full flag when the loader takes the window's last tone
beat, a cycle before that tone is written, as the channel flag does. Its back-to-back rule is therefore
C <= R - 27 and T <= R - 27, and a late tone beat alone gives N = T + 40 + ((R - 27 - T) mod 13). The
base keeps T <= R - 28 and N = T + 41 + ((R - 28 - T) mod 13). ID reads 0x50494302 on the revision and
0x50494301 on the base.

Until now the sweep moved only the channel link. The tone beat went as soon as it could be taken, some
thousands of edges before R (r23, section What was not checked), so the tone term of the rule was never
met at its edge. This record covers the bench patches that let the sweep hold the tone link and the
sweeps of the base and of the revision.

Bench patches
-------------

- ``tests/late_window/tone_link_bench.patch`` adds ``+link=tone`` to the late-window run. The front end
  then holds window 1's last tone beat (tone 191) to the edge that ``+beat=N`` gives, timed from an
  earlier result beat in the same way as the channel beat, and the channel link moves as soon as it can
  be taken. The run fails when the held beat moves at another edge, when ``tone_ready`` was low as it was
  offered, or when N is not the rule's. A case of one window is loaded twice, so ``pass4`` gives pass
  count 4 with the window following itself. The figures line now names the held link.
- ``eco/revision_bench.patch`` sets ``ID_VALUE`` to 0x50494302 and ``TONE_LEAD`` to 27, the two places
  where the bench checks the revision's changes. It is written over ``tb/`` alone, so the revision's
  copy in the metal ECO stage takes it as it is. The tone link patch leaves those lines and their
  context alone, and the sweep applies the tone link patch first and every other patch after it. A patch
  that applies with fuzz, or is already in, stops the sweep.

``tests/late_window/sweep.py`` now sweeps both links over seven cases: ``pass1`` and
``late_window_pass1`` (one pass), ``workload`` and ``late_window_pass2`` (two), ``pass3`` and
``late_window_pass3`` (three, pass 1 blends) and ``pass4`` (four). It works N out again from the edges
that the bench prints and the leads that it is given (``--tone-lead 27`` for the revision), so a bench
built with another rule fails every point. For each case and link it prints the edge, the latest beat
up to which every run went back to back.

The twelve sign-off bench runs were run by hand on three copies of ``355262f``, built with Verilator as
the sweep builds. All twelve printed ``BENCH PASS`` with the tone link patch on the base, and with the revision's
bench and RTL patches. The revision's bench on the base's RTL failed the two runs that read ID, as it
must::

    +test=apb_reset: BENCH FAIL at 5866000 ps, core cycle 6599: first access after the APB reset read 50494301, apb_slverr 0
    +test=apb: BENCH FAIL at 101000 ps, core cycle 114: ID: read 50494301 from 028, expected 50494302

Sweeps
------

We ran the three sweeps at ``f63da9e``, one after another, on a machine shared with a place-and-route
run. Each runs the beat at every edge from R - 150 to R + 52, which is 203 points per case and link,
with four runs side by side (``LATE_WINDOW_JOBS=4``). Output and logs are in ``build/late_window``,
``build/late_window_revision`` and ``build/late_window_revision_fault``. R is the same on the base and the revision: edge
3,101 at one pass, 5,597 at two, 8,093 at three and 10,589 at four. With the tone held, the channel
link's last beat moves at edge 544, and with the channel held, the tone link's at edge 769.

.. list-table::
   :header-rows: 1

   * - command
     - build
     - runs
     - points (per pass count)
     - result
   * - ``make late-window`` (base)
     - 33 s
     - 2,842 in 213 s
     - 812 at 1, 2 and 3 passes, 406 at 4
     - PASS, every point on the rule
   * - ``make late-window-revision``
     - 33 s
     - 2,842 in 225 s
     - the same
     - PASS, every point on the rule
   * - ``make late-window-revision-fault``
     - 33 s
     - 1,421 in 81 s
     - 203 per case, tone link alone
     - FAIL, 49 points off the rule, as it must

The edges that the sweeps found are the same in every case, so the table gives one row per link.

.. list-table::
   :header-rows: 1

   * - link
     - base, edge found
     - base, late latency N - T or N - C
     - revision, edge found
     - revision, late latency
   * - channel
     - C = R - 27
     - 40 to 52
     - C = R - 27
     - 40 to 52
   * - tone
     - T = R - 28
     - 41 to 53
     - T = R - 27
     - 40 to 52

The revision's sweep ends::

    pass count  case               link     points  kept  edge     rule edge
             4  pass4              channel     203   203  R - 27   R - 27
             4  pass4              tone        203   203  R - 27   R - 27
    late_window: PASS

Results were bit-exact at every point of both sweeps, at every pass count.

The base's RTL under the revision's bench and rule goes back to back only up to T = R - 28 and then
starts a frame later than the rule at T = R - 27 + 13m (m = 0 to 6), seven points in each case::

    pass4 tone: rule (a) at 124 beats (-150 to -27), broken at 1 (-27); gap 13 to 26 against 13, 13 cycles after the rule at worst
    pass4 tone: rule (b) at 79 beats (-26 to 52), broken at 6 (-14, -1, 12, 25, 38, 51); latency 41 to 53 against 40 to 52, 13 cycles after the rule at worst
    edge: pass4 tone back to back up to T = R - 28, the rule's edge T = R - 27
    late_window: FAIL (49 of 1421 runs break the rule)

``make late-window-revision-fault`` passes only on that outcome: a failing sweep, the edge R - 28 against
R - 27 and rule (a) broken at T = R - 27 in all seven cases, and no point that failed without a rule
verdict. A trial with the revision's RTL and the base's bench under ``--tone-lead 27`` failed at
T = R - 27 alone, on the sweep's own check of the bench's rule (the bench's rule gives gap 26, the
sweep's 13).

The full sweeps take about 4 minutes each, so CI keeps its step of about a minute (the channel link of
the three late-window cases on the base, 609 runs, 72 s) and ``make signoff`` runs the base, 1.0, the
revision and its fault in one group.

What was not checked
--------------------

- Both links late in one run, and a late beat with a configuration change at the window start.
- Beats later than R + 52, stalls on the other links and ``res_ready`` low, as in r23.
- The revision is simulated as its patched RTL. The metal ECO's netlist and database are not in these
  sweeps.
- The sweeps build with the project's behavioural clock gate, as in r23.
