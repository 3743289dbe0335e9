R11: an ECO stage on the routed database
========================================

Run: the ECO stage alone, ``flow/eco.tcl`` and then ``flow/eco_apply.tcl`` with ``BUILD_DIR`` set, on
a copy of run E's ``route.odb`` (r09), followed by ``flow/finish.tcl`` on the new ``eco.odb``. The
detailed route ran on 5 threads (``ROUTE_THREADS=5``) in place of the 8 that the flow pins, and the
session itself on 4. Timing is at SS with 5% derates and hold at the worse of SS and FF, on extracted
parasitics before and after.

The stage now repairs the routed database itself. It sizes cells, swaps thresholds, swaps pins, inserts
buffers and repairs hold, routes the changed nets again incrementally, and saves ``eco.odb`` only when
the detailed route ends without markers.

Cause of the million markers
----------------------------

``extract_parasitics`` rewrites the wires of every routed net in the session's database. The router's
patches are dropped and each net is written again as one ordered path. We wrote the DEF of run E's
routed database in one session before and after the extraction::

    - _000002_ ( _065138_ B ) ( _065137_ Y ) + USE SIGNAL
      + ROUTED M2 ( 153819 155709 ) ( 153837 * )
      ...
      NEW M2 ( 153261 155745 ) RECT ( -23 -9 0 9 )  ;

    - _000002_ ( _065138_ B ) ( _065137_ Y ) + USE SIGNAL
      + ROUTED M1 ( 153261 155745 ) VIA12 VIA23 ( * 155724 ) VIA34 ( 153837 * ) VIA34
     ( * 155709 ) VIA23 ( 153819 * ) VIA12 ;

The nets held 144,814 ``RECT`` patches before the extraction and none after it, with the same 858,040
vias. Run E's first ECO (commit ``13aad07``) extracted first and then ran its detailed route in the
same session, so the router started from a database without its patches. The set-up of the session itself is sound. We ran the first
iteration of a detailed route (``-droute_end_iter 0``) on the untouched ``route.odb`` in two new
sessions, one without and one with the extraction before it. Without it the iteration ended with no
marker::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:18:07, elapsed time = 00:35:53, memory = 13267.48 (MB)

With it the same iteration reproduced the symptom of r09::

    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: net17717
        bbox = ( 34.074, 75.906 ) - ( 34.11, 75.924 ) on Layer M2
        Completing 30% with 984171 violations.
        ...
        Completing 100% with 2447443 violations.
    Error: net26465 2 pin not visited #guides = 7
    Error: checkConnectivity break, net _000005_

The router's connectivity check then reported 6,379 broken nets, and the session ended without its
summary. The two runs took 4 and 5 threads.

The fix keeps the extraction out of every session that routes or saves. ``flow/eco.tcl`` extracts,
writes ``eco_before.spef`` and reports, and never saves. ``flow/eco_apply.tcl`` reads the routed
database and that SPEF, repairs and routes, saves ``eco.odb``, and only then extracts for the figures
after the change.

Reproducer, in the repository's root with run E's ``route.odb`` in ``build/pic``::

    source flow/setup.tcl
    source flow/session.tcl
    open_stage route
    write_def before.def
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_def after.def

``grep -c RECT`` gives 145,364 lines on ``before.def`` and 550 on ``after.def``. The 550 lines are the
via definitions, which both files share.

Cause of RSZ-0074
-----------------

``repair_timing`` on a routed database sets the detailed-routing source of parasitics, and the resizer
then builds a net's buffer tree from the global router's routes. In a new session the router holds
routes only for the nets that it has routed again since ``global_route -start_incremental``. With the
resizer's ``repair_net`` debug messages on, the failing net shows its pins and no route segment at all::

    [DEBUG RSZ-repair_net] pin place13854/A grid (87495 56715) layer 1
    [DEBUG RSZ-repair_net] pin place13853/A grid (87495 56145) layer 1
    [DEBUG RSZ-repair_net] pin _084792_/A grid (88065 56145) layer 1
    [DEBUG RSZ-repair_net] pin _084707_/Y drvr grid (87495 56715) layer 1
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_084707_/Y' and net '_020608_'
    at grid (87495, 56715): found route to 1 pins, expected 3

The database holds seven guides for ``_020608_``, covering all four pins. Of the 87 trees asked for
before the error, only the few nets that pin swaps had just changed had route segments. An empty route
gives a warning (RSZ-0075) and the move is skipped, unless a load shares the driver's gcell, as
``place13854/A`` does here. The tree then holds one load where three are expected, and the repair stops.
A fresh ``global_route`` in that session routes no net at all (``Routed nets: 0``), because every net
already has wires. With ``-skip_buffering`` the repair stopped the same way on ``_062306_``, so moves
other than rebuffering also ask for these trees.

Reproducer (stops after about 35 s)::

    source flow/setup.tcl
    source flow/session.tcl
    set ::clock_tree_built 1
    open_stage route
    read_spef -corner slow build/pic/eco_before.spef
    read_spef -corner fast build/pic/eco_before.spef
    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -verbose

The fault stays. The stage estimates the design for placement first, so that the resizer keeps Steiner
trees as its source, then reads the SPEF over every net, and calls the resizer's setup repair
(``rsz::repair_setup``) directly, because ``repair_timing`` switches the source back to detailed routing
on a routed design. Unchanged nets keep their extracted parasitics and changed nets are estimated on
Steiner trees until the final extraction. No move is skipped.

The crash of ``repair_timing -sequence vt_swap`` in ``repairSetup_Legacy`` seen in r09 was not tried
again. The resizer's own threshold swaps ran in the default sequence without fault.

What the stage does
-------------------

#. Threshold swaps along the 500 worst failing paths, launch registers included, as before. The
   resizer leaves scan flops alone because they are in the flow's dont-use list.
#. The SPEF is read again, because swaps made through the database leave the resizer with nets marked
   for estimation and its repair refuses to start (EST-0104).
#. ``global_route -start_incremental``, the resizer's setup repair (300 iterations at most) and
   ``repair_timing -hold -hold_margin 5``.
#. The SLVT share is counted. Above 25% the stage stops.
#. Every cell that the repair did not add or resize is locked while ``detailed_placement`` runs.
#. The wires of every net whose pins changed, moved or changed footprint are destroyed. Threshold
   twins share footprint and pins, so a pure swap keeps its wires.
#. ``global_route -end_incremental`` and the flow's detailed route with antenna repair.

Results
-------

The stage ran on run E's ``route.odb`` with the scripts of commit ``e642ac7``, but for the branch
noted at the end. The figures before and after are the stage's own extractions, and the middle column
is the threshold-only ECO of run E from r09::

    swap round 0: 79 cells to SLVT, setup WNS -49.5 ps
    swap round 1: 2 cells to SLVT, setup WNS -49.5 ps
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 139 instances: 0 up, 0 up match, 0 down, 139 VT
    [INFO RSZ-0043] Swapped pins on 27 instances.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    SLVT on 5507 of 88814 cells, 6.2%
    118 nets to route again, 33 cells added, 0 resized
    [INFO GRT-0009] rerouting 76 nets.
    detailed route: 0 violations
    eco: setup WNS -40.2 ps (-71.7 before), TNS -671.7 ps (-1806.0 before), hold WNS 3.7 ps (0.7 before)

.. list-table::
   :header-rows: 1

   * - figure
     - routed (run E)
     - ECO of r09
     - this ECO
   * - setup WNS (ps)
     - -71.7
     - -49.5
     - -40.2
   * - setup TNS (ns)
     - -1.81
     - -0.75
     - -0.67
   * - hold WNS (ps)
     - 0.7
     - 0.7
     - 3.7
   * - cells added
     -
     - 0
     - 33 (32 hold buffers, 1 setup buffer)
   * - cells moved to SLVT
     -
     - 81
     - 220 (81 by the swap rounds, 139 by the resizer)
   * - pin swaps
     -
     - 0
     - 27
   * - SLVT share of cells
     - 6.0%
     - 6.0%
     - 6.2%
   * - detailed-route markers
     - 0
     - none rerouted
     - 0 (382, 34, 14, 0 by iteration)

The added and swapped cells were counted by comparing the instance lists of ``route.odb`` and
``eco.odb``. Hold repair reported 14 buffers, while the database holds 32 new hold cells; the
difference was not traced. No cell changed drive strength. The swap rounds moved the same 81 cells as
in r09, 73 of them scan flops, and the resizer's 139 swaps held no scan flop. Of the 118 nets whose
wires were removed, the global router routed 76 again. The others kept their stored guides, and the
detailed route ended without a marker.

The wall time was 236 s for ``flow/eco.tcl`` and 5,810 s for ``flow/eco_apply.tcl``, of which the
detailed route took 65 minutes on 5 threads: 18 minutes of pin access and two passes of about 30
minutes each over the whole die, because the router treats the first iterations of a routed database
as incremental and checks every tile, however small the change. ``flow/finish.tcl`` then ran on the new
``eco.odb`` in 155 s. It placed 497,728 fillers and wrote ``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` (140,101,454 bytes) without an error.

The SLVT limit was seen to fail once. In a scratch session on ``route.odb`` with every third cell
swapped to SLVT where it had an LVT master, the stage's own lines, read from ``flow/eco_apply.tcl``,
stopped with ``SLVT share 37.3% is over the specification's 25%`` (33,133 of 88,781 cells).

What failed or was not checked
------------------------------

- ``flow/eco_apply.tcl`` was edited while this run was in its detailed route: the branch for a route
  that ends with markers now saves ``eco_drc.odb`` and stops instead of saving ``eco.odb``. OpenROAD
  reads its script as it goes, so the run printed its last figures and then stopped with
  ``invalid command name "tns_before"`` and exit status 1. Every step had run and ``eco.odb`` had been
  saved, but the committed script has not run from end to end, and ``make eco`` was not run.
- ``signoff`` was not run on the new database. The figures above are the stage's own extraction.
- The detailed route ran on 5 threads, not the flow's pinned 8, so its run time and its exact wires
  will differ in ``make eco``.
- Before the route the worst endpoint was still the lane 3 product register that r09 traced to the
  capture clock arriving 61 ps before the launch clock. The worst path after the extraction was not
  examined. The ECO changes no clock net, so it cannot close such a path.
- The stage does not bound the number of cells that it may add or the area, beyond the resizer's own
  defaults.
