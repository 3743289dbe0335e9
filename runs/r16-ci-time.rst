R16: CI time
============

CI runs over the 20-minute aim. We timed every step of
``make ci`` alone, from an empty ``build/`` at commit ``30d6a43``, on the shared build machine with
other jobs running, and with at most 4 threads in any step: the front end and the early run with
``-j 4``, OpenROAD with ``-threads 4``. Until now CI ran the front end with ``-j 6``.

Where the time goes
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - lane
   * - synthesis
     - 227.5
     - layout
   * - floorplan
     - 41.3
     - layout
   * - power grid
     - 132.2
     - layout
   * - global placement
     - 565.8
     - layout
   * - early sign-off (``--early`` on the global database)
     - 190.3
     - layout
   * - floorplan and scan check
     - 74.2
     - layout
   * - its fault
     - 74.4
     - layout
   * - front end (``--only lock,design,bench,coverage,mutants``)
     - 565.9
     - function
   * - model, frame table and its fault
     - 17.0
     - function
   * - four-state reset simulation and its faults
     - 54.7
     - function
   * - mutant proofs and their fault (new, see R15)
     - 234.4
     - function

The flow through global placement takes 967 s, and nothing that CI checks on the layout can start
before it ends. The old ``ci`` ran two lanes, each in order, so the early run and both floorplan checks
followed one another after global placement: 1306 s in the layout lane against 638 s in the function
lane. The CI log of commit ``f321b8a`` agrees, with 1368 s from the first step to the last.

Change
------

The three checks of the placed design read ``global.odb`` and write nothing that the others read, so
``make ci`` now starts them together when global placement ends. The short function checks follow the
front end in the function lane. Each step is a ``ci-step-NAME`` target with its log in ``build/ci`` and
a line with its result and time in ``build/ci/ci.result``. A step still runs when another failed, and
``ci`` fails unless every step passed. The new mutant proofs (R15) join the short checks, which leaves
the function lane almost five minutes shorter than the layout lane. The front end now takes 4 cores
(``CI_FRONT_JOBS``), because it is no longer near the critical path, and the early run is given 4
(``CI_EARLY_JOBS``), one for each of its STA runs. At the peak, while global placement and the front end
overlap, CI uses 9 threads.

.. list-table::
   :header-rows: 1

   * - schedule
     - layout lane (s)
     - function lane (s)
     - CI (min)
   * - before: two lanes, each in order
     - 1306
     - 638
     - 21.8
   * - after: placed-design checks side by side, mutant proofs added
     - 1157
     - 872
     - 19.3

Both rows are computed from the step times above. ``.ci/run`` adds about 8 s of package checks.

What was and was not run
------------------------

- Every step above was run and timed alone. The complete ``make ci`` at its own concurrency was not run
  here, because it needs more than the 4 threads that this machine could give it. The new targets were
  run on a built database, with OpenROAD on one thread and the sign-off command replaced by ``true``:
  all 12 steps ran in the intended order and lanes and passed (291 s, most of it the mutant proofs).
- The early run failed on the pending row ``early/pic:constrained:crossings/func``. Nothing fails
  under it since the scan enable constraint changed, and the command asks for the row to be removed.
  Commit ``4b5c2a3`` removes it.
- The margin is about half a minute, and the layout lane is all flow, so on a busier machine CI will pass
  20 minutes again. The next savings are inside the flow steps, which this change leaves alone.
  Synthesis spends about half of its time in ``opt_expr`` and ``opt_clean`` (72 s and 67 s of 294 s in
  the log of ``f321b8a``). Global placement ends with ``report_stage``, whose unit table lists every
  failing endpoint of a placement that is still 2.25 ns short before the tree. Neither split was timed
  here.

Clean-clone run
---------------

``.ci/run`` with an empty ``HOME`` in a clean clone at ``09d27dc``, beside a detailed route and the
sign-off work of run F on the same machine, took 1,115 s. Eleven of twelve steps passed; the front end
failed once in the sign-off ``mutants`` check::

    ERROR mutants      0 of 1 items passed, 179 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy

``make front`` alone in the same clone then passed, the mutants in 462 s. The failure lies in how the
command starts a run script that it has just written, and was not seen again; it stays listed in the
README.

Clean-clone run at ``991cd14``
------------------------------

``.ci/run`` with an empty ``HOME`` in a clean clone at ``991cd14``, beside the synthesis, placement
and clock tree of run H (``runs/r20``) on the same 15-core machine, took 951 s and passed every step::

    passed front 485 s
    passed model-test 1 s
    passed frame-table 8 s
    passed frame-table-fault 7 s
    passed reset-x 49 s
    passed reset-x-fault 9 s
    passed mutant-proofs 205 s
    passed mutant-proofs-fault 5 s
    passed global 778 s
    passed check-floorplan-fault 69 s
    passed check-floorplan 73 s
    passed early 173 s
    12 passed, 0 failed, 951 s

The front end's ``mutants`` check started every bench run this time (482 s). The "Text file busy" failure
of the run at ``09d27dc`` was not seen again in this run, which shows only that it is rare, not that it
is gone.
