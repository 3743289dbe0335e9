R32: run S, the first sign-off of release 1.2
=============================================

Run S was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at the RTL freeze ``26b0974``. The
flow ran from synthesis to the ECO stage, whose detailed route stopped::

   [ERROR DRT-1231] Pin loader.chan_write_word\[66\]/SE does not have access point

The ECO had added 233 hold buffers and 10 other cells beside the loader's channel word, and the pin's
own net (a ``scan_en`` leaf) was not among the 486 nets that it routed again. ``93c4a7e`` lets the stage
remove that net's wire and route again, and ``make signoff`` was started again in the same clone at
``93c4a7e``. It reused every database up to ``route.odb`` and ran the ECO stage, finishing and the
sign-off. The second attempt of the detailed route worked through every net of the block, not only the
changed ones, and ended with 0 violations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run S (1.2)
     - run R (1.1)
   * - synthesized cells (sign-off ``size``)
     - 67,258
     - 75,158
   * - placed cells
     - 73,716
     - 87,362
   * - hold cells in the final database (``scripts/hold_cells.tcl``)
     - 1,736 (SRAM 794, ports 475, scan 295, registers 172)
     - 7,321 (SRAM 3,965, ports 1,703, scan 1,182, registers 471)
   * - die
     - 220.752 x 157.68 um, 34,808 um2
     - 226.8 x 162.0 um, 36,742 um2
   * - utilization at the start, routed
     - 52.4%, 57.9%
     - 52.3%, 59.0%
   * - setup WNS at SS
     - -0.7 ps (1 endpoint)
     - +6.0 ps
   * - hold WNS
     - -2.4 ps at FF (1 endpoint), +25.7 ps at SS
     - +4.8 ps at FF
   * - ``clk`` insertion and skew at SS
     - 320.1 ps, 67.0 ps
     - 338.1 ps, 71.3 ps
   * - ``clk`` insertion and skew at FF
     - 228.7 ps, 62.8 ps
     - 240.5 ps, 59.9 ps
   * - mean register arrival at SS
     - 271.2 ps
     - 294.8 ps
   * - port registers from the mean, SS and FF
     - 48.9 ps and 50.5 ps
     - 43.2 ps
   * - clock pin slew at TT
     - 34.9 ps
     - 51.2 ps
   * - static IR drop, worst rail
     - 1.88% (13.1 mV)
     - 2.31% (16.2 mV)
   * - power on the workload, TT
     - 77.4 mW, 42.9 mW of it the SRAMs
     - 79.9 mW, 42.9 mW
   * - wire length
     - 510,493 um
     - 548,024 um
   * - SLVT share
     - 4.0% of 78,919 cells
     - 6.1% of 92,716
   * - scan chains
     - 726 to 730 flops and 182
     - 783 to 787 and 182

Sign-off ended ``SIGNOFF FAIL pic (not signed off): 25 passed; failed: slack, clocks``::

   fail setup/func/SS: -0.000691 ns (at least 0), staging.word[252]/QN to reest.blend_entry[21]/D; 1 of 34596 endpoints miss
   fail hold/func/FF: -0.002423 ns (at least 0), soft_writer.soft_write_data[3]/QN to soft0.macro/wd_in[3]; 1 of 34334 endpoints miss
   fail port_skew/func/SS/clk: 0.048943 ns (at most 0.04445), staging.word[61]/CLK at 0.3201, mean 0.2712; 8 of 10920 port registers over

The project's checks passed but one: the clock and register-file port report, the scan shift
simulation through all 16 chains, the four-state reset simulation and the feed points, each with its
faulty input. The floorplan check failed on ``scan.chains``, because its tracer followed only ``BUF`` and
``INV`` cells between two scan flops and the hold repair now uses the kit's ``HB`` cells. ``d0247cd``
follows them too, and the check then passes on run S's final database (16 chains of 726 to 730 flops and
182, SLVT 4.0%, start 52.4%). The hand-off views were written and read back (``make views`` and its
faulty input passed).

The hold cells are 1,502 ``HB4xp67`` from the tree and route stages' repair and 233 ``BUFx2`` from the
ECO's own hold loop, against run R's 7,321 ``BUFx2``. ``scripts/hold_cells.tcl`` reads the clock on the
placement estimate of the wires, and there the soft pair's clocks end 24 and 30 ps after the mean
register arrival, not before it as the tree stage set them (``runs/r28``); the one hold miss is on
``soft0``'s write data.

Causes
------

- Setup and hold. The ECO's repair ran on the extracted wires of the routed database, then the route that
  had to start again moved every wire, so the repair's figures no longer held: the stage's own extraction
  after it read setup -0.7 ps and hold -2.4 ps, as the sign-off did. ``3f006c7`` adds a second ECO round
  on the first round's database. In a trial from run S's ``eco.odb`` (``ECO_ROUND=2``, folder ``runS2``)
  it swapped 16 cells to SLVT and added 22 hold buffers for setup +15.8 ps and hold +10.0 ps on the
  extracted wires before its route; its route stopped on the same pin and started again, and its result
  was not signed off in this session.
- Port skew. The mean register arrival sits 49 ps under the latest sink, where run R's sat 43 ps under
  it: most registers end early, and the staging register's leaves end last, as in run F (``runs/r10``).
  The ECO's late-leaf swap found no LVT leaf whose sinks all end 35 ps after the mean, and its padding
  works on the skew to the latest sink (70 ps target), not on the distance from the mean. ``457ef2a``
  moves a register that ends more than 38 ps after the mean to an earlier sibling leaf, and a leaf whose
  registers all end late up one level. In trial S3 (the second round from run S's ``eco.odb``) no
  sibling leaf was earlier, five staging leaves moved up, and the estimated skew fell from 67.0 to
  41.1 ps; the round then swapped 16 cells to SLVT and added 21 hold buffers (setup +8.2 ps, hold
  +10.0 ps before its route). Its route stopped on the same pin and started again over every wire, and
  the stage's extraction after it read setup -19.6 ps (TNS -262.7 ps) and hold +3.2 ps. The repair had
  timed the moved leaves on estimated wires, and the route that started again moved every wire after
  it. The moves came out of the flow again; the port skew is not mended.

The retry of ``93c4a7e`` handed the report's path to the router unsubstituted, so both ECO rounds wrote
their marker report to a file named ``$drc_report`` in the working folder and read its count from
there (0 markers); the sign-off's own ``routing`` and ``drc`` checks passed. ``tee`` now gets the command
as a list.

Not run: ``--release`` and a second rebuild of ``93c4a7e`` for
``scripts/compare_builds.py`` (a trial build of the frozen RTL and flow gave databases equal to run S's
from synthesis through ``cts.odb``).
