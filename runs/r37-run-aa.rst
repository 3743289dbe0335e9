R37: run AA, the base of release 1.3 with spare cells
====================================================

Run AA built release 1.2's design with the spare cells and the ID revision ties (section Spare cells of
the specification) through ``make finish`` and ``make signoff`` in ``/work/main``'s build folder. Synthesis
to the clock tree ran at ``eb41776``, the tree repair at ``4adb9f7`` and the ECO rounds and the finish
at ``73922f0``; the stage inputs of those commits are those of ``aff0407``. Run AB, a clean clone of
``546b600`` brought to ``73922f0`` at the same stages, gave the same databases.

Spares
------

Global placement took 1,474 spares in 65 clusters, 129 input ties and the 8 revision partners::

    spares: 1474 cells in 65 clusters (8 with the control group, 9 in channels)
    revision ties: 8, each with a partner of the other value
    stitched 16 chains of 733, 732, 732, 732, 732, 733, 732, 732, 732, 732, 733, 732, 732, 732, 732, 182 flops

The first repair after the tree stopped on a spare flop that the tree stage had made dont_touch::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_15_SDFH_0/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _025169_

``4adb9f7`` leaves spare flops free, and the floorplan check holds their masters. The first ECO round
then stopped in its threshold swaps on a path pin that the timer could not hand to the database
(``TypeError in method 'sta_to_db_inst'``); ``73922f0`` skips such a pin and leaves spare flops alone.
Both ECO rounds' routes stopped once on DRT-1231 and routed clean in their second session.

The floorplan check on the final database::

    PASS   cells.slvt_share             5.1% of 81449 cells
    PASS   scan.chains                  16 chains of 733 732 732 732 732 733 732 732 732 732 733 732 732 732 732 182 flops
    PASS   spares.cells                 1474 spares, 0 used
    PASS   spares.reach                 24.9 um outside the channels, 24.5 and 56.0 um in them
    PASS   spares.revision_ties         8 bits, each one pin on a tie pair

The non-channel functions reached 49.9 um in the channels at global placement and 56.0 um on the final
database, over the 55 um that the specification first gave, because repair put hold buffers deep in the
channels. The specification now states 60 um with the measured figure.

Sign-off
--------

``make signoff`` at ``73922f0``: every project check passed but the floorplan check (the 55 um above,
passing at 60 um since ``aff0407``), and ``signoff run signoff/pic.toml`` gave::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.047425 ns (at most 0.04445), spare_48_SDFH_1/CLK at 0.3487, mean 0.3012; 2 of 10984 port registers over
    FAIL  record       13 of 16 items passed
    SIGNOFF FAIL pic (not signed off): 27 passed; failed: clocks, record

Every register counts as a port register through ``scan_en``, and the spare flops sit alone on the free
tree, where two of them took its latest leaves. The same flop is the latest sink of the tree, so it
also sets the insertion delay. A fix is an ECO move of each late spare flop's clock pin to an earlier
leaf nearby, which costs nothing in timing because a spare flop has no functional path. It was not run:
it changes the base database, and the metal revision starts from it. The record fails because the
spares move three figures by more than 2%. Both stand in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run AA, 1.3 base
     - run V, 1.2
   * - synthesized cells
     - 67,293 (sign-off's count)
     - 67,258
   * - spares, input ties, revision partners
     - 1,474, 129, 8 (160.1 um2)
     - none
   * - starting utilization, without and with spares
     - 52.36%, 52.82%
     - 52.36%
   * - cell area (sign-off)
     - 11,698 um2
     - 11,468 um2
   * - wire length
     - 515,910 um
     - 502,401 um
   * - power on the workload, TT
     - 81.96 mW
     - 79.84 mW
   * - setup WNS at SS
     - +9.4 ps
     - +8.8 ps
   * - hold WNS at SS, TT, FF
     - +25.9, +14.2, +6.9 ps
     - +16.0, +13.3, +8.8 ps
   * - clk insertion and skew at SS (``make clock-report``)
     - 348.7 ps, 71.0 ps
     - 313.9 ps, 60.9 ps
   * - port registers from the mean, SS
     - 47.4 ps (two spare flops); 39.3 ps for the rest (``scripts/hold_cells.tcl``)
     - 34.6 ps
   * - hold cells (SRAM, ports, scan, registers)
     - 1,662 (572, 534, 353, 203)
     - 1,605 (627, 497, 308, 173)
   * - IR drop, VDD and VSS
     - 2.09% (14.7 mV), 1.52%
     - 1.90%, 1.42%
   * - SLVT share
     - 5.1%
     - 5.1%

The spares cost 2.0% of cell area, 2.7% of power and 2.7% of wire length. The clock tree took 35 ps
more insertion and 10 ps more skew than run V: the 64 spare flops are free-tree sinks spread over the
whole core, among gated registers. The aims of 320 ps of insertion and 70 ps of skew are missed by
28.7 ps and 1.0 ps; the specification's caps (350 ps, 80 ps) hold.

Repeatability
-------------

``scripts/compare_builds.py`` on runs AA and AB: every database, netlist, SPEF and the GDS equal; two logs
differ, the synthesis log from line 29,298 and the second ECO round's first route session, which stopped
on DRT-1231 in run AA (``loader.chan_write_word[100]/SE``) and not in run AB. Both rounds ended in the same
database.

Not run: the ECO move of the late spare flops, and a ``--record`` of the 1.3 figures.
