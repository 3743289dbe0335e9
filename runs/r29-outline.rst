R29: the outline for release 1.2
================================

Release 1.2 aims at about 57,000 synthesized cells against 1.1's 75,162. At 1.1's outline (226.8 x 162.0
um) such a netlist would start near 45%, far under the specification's 52%. The outline is fixed from
the synthesized netlist at the RTL freeze, which is not there yet. So we wrote down the rule, gave it a
make target, and tried the flow on 1.1's netlist at the outline that the rule gives for 8,000 um2 of cells.

Rule
----

The derivation stands in the specification (section Floorplan, Outline). In short, the die height is the
smallest multiple of 2.16 um at which the synthesized cells and the six macros (8,730.1 um2) round to 52%
or less of a core one row short of the north and south edges, and the width is 1.4 times the height.
``make outline`` (commit ``01ee0c7``) prints it:

.. code-block:: text

   $ make outline BUILD_DIR=<folder with 1.1's synth.v>
   cells         10437.7 um2, macros 8730.1 um2
   die           226.800 x 162.000 um (75 steps of 2.160 um), core 226.800 x 161.460 um
   start         52.34%, one step smaller 223.776 x 159.840 um at 53.77%
   set die_size {226.8 162.0}

   $ make outline CELL_AREA=8000
   die           211.680 x 151.200 um (70 steps of 2.160 um), core 211.680 x 150.660 um
   start         52.46%, one step smaller 208.656 x 149.040 um at 53.99%
   strip         20.40 um between the tone and channel pairs, 14.0 um needed
   set die_size {211.68 151.2}

The rule gives 1.1's frozen outline again. Near 150 um a step moves the start by 2.9% of itself, so the
start lands between about 51% and 52.5% (50.97% at 6,607 um2, the lowest we saw). The target stops
with an error where the strip between the tone and channel pairs falls under 14 um (``CELL_AREA=6606``,
13.92 um), which no outline reaches above 6,607 um2.

Trial
-----

Netlist: 1.1's synthesized netlist (run R, ``synth.v``, sha256 ``15929344...``), copied into
``build/trial``. Scripts: commit ``18c4f1e`` exported into a scratch folder beside the build folder, with
two edits that were never committed:

- ``flow/setup.tcl`` sets ``die_size {211.68 151.2}``;
- ``flow/floorplan.tcl`` prints the utilization stop instead of raising it, because 1.1's netlist needs
  60.1% of that core.

Each stage ran alone as ``BUILD_DIR=build/trial openroad -no_init -exit -threads 4 flow/STAGE.tcl`` for
floorplan, pdn and global, then ``scripts/check_floorplan.tcl`` (with the edited settings) and
``signoff run signoff/pic.toml --early build/trial/global.odb -j 4 --out build/early_trial``.

.. list-table::
   :header-rows: 1

   * - figure
     - run R, 226.8 x 162.0
     - trial, 211.68 x 151.2
   * - core (um2)
     - 36,619
     - 31,892
   * - start
     - 52.3%
     - 60.1% (refused without the edit)
   * - taps and endcaps
     - 1,566 and 3,788
     - 1,105 and 3,708
   * - after global placement
     - 20,314 um2, 55%
     - 20,283 um2, 64%
   * - setup WNS at global placement, SS, ideal clocks (ps)
     - -111.7
     - -136.7
   * - bumps a rail
     - 22
     - 20

Macros, pins and grid:

- The six macros were placed by query, flush in the west band and north and south as planned (tone pair
  at y 67.2, soft pair at x 162.24 and 194.96), and ``check_macros`` passed at each stage.
- Pins were placed in every region the floorplan derives: ``chan_`` at y 1.0 to 45.8 and ``tone_`` at
  68.2 to 150.2 on the west edge, ``soft_`` at x 178.96 to 194.96 on the north edge, ``res_`` at y 1.0 to
  66.2 on the east edge and the south group at x 113.5 to 210.68. The regions needed no change.
- The grid passed ``check_power_grid`` on both rails with every macro grid inserted.

The floorplan check passed every item but the start (FAIL ``utilization.start 60.1%``), which is 1.1's
netlist at 1.2's outline and expected. On run R's global placement with the committed settings the
check of ``a0b6701`` passed every item, with the faulty settings it failed on the aspect ratio and the
routing layers alone, as ``check-floorplan-fault`` wants, and with the committed settings on the trial
database it failed on ``outline.die``. A copy of the trial database with one ``tone_`` pin moved 40 um
south and one ``res_`` pin 80 um north failed ``pins.sides`` on both. The early sign-off gave SIGNOFF PARTIAL with placement (taps on
75,666 of 75,666 cells), exceptions, constrained and sdc passed. The setup figure at global placement
reflects 1.1's netlist packed to 64% and says nothing about 1.2.

Power grid
----------

The first trial kept the M9 straps at 4.0 um from the west edge. At 211.68 um the soft channel
(x 178.96 to 194.96) then held only a VDD strap, whose nearest bump stood in the third row, about 50 um
south of the channel's north end. That end had 1.1's worst drop on both rails (2.31% and 2.06%, run R,
at x 195.8 um on the top row), where the channel held a full strap pair and a VDD bump in the top row.
The soft pair stands at a fixed distance from the east edge, so ``flow/pdn.tcl`` now counts the M9 pairs
from that edge, and ``scripts/feed_points.tcl`` counts the bump columns from there too (``18c4f1e``).

.. list-table::
   :header-rows: 1

   * - outline
     - M9 VSS strap centres (um)
     - strap pair in the soft channel
     - top-row bump there
   * - 226.8 x 162.0, either rule
     - 4.0 to 220.0
     - 198.4 and 201.6
     - VDD at 201.6
   * - 211.68 x 151.2, from the west
     - 4.0 to 198.4
     - VDD at 180.0 alone
     - none (VSS at 176.8 over soft0)
   * - 211.68 x 151.2, from the east
     - 10.48 to 204.88
     - 183.28 and 186.48
     - VDD at 186.48

At 226.8 x 162.0 the new rule gives the same grid. ``flow/pdn.tcl`` of ``18c4f1e`` on run R's floorplan
database gave feed points equal to those under ``[power]`` in ``signoff/pic.common.toml``, line for line.
The trial's feed points (``scripts/feed_points.tcl`` on ``build/trial/pdn.odb``) are 20 bumps a rail, in four
rows at y 11.07, 54.27, 97.47 and 140.67. They go into the configuration with the die size at the RTL
freeze, since ``feed-points-check`` holds them to the committed outline.

The drop is estimated in the specification (section Power): 1.1's 79.9 mW with the SRAMs' 42.9 mW kept and
the other 37.0 mW scaled by 57,000 over 75,162 gives 71.0 mW, 3.55 mW a bump against 3.63. We expect
about 2.3% on VDD and 2.1% on VSS. Scaling all of 79.9 mW by the cell count (60.6 mW) would be lower, but
the SRAMs' accesses do not shrink with the logic.

Not run
-------

- No 1.2 netlist exists yet, so the outline is an example and ``flow/setup.tcl`` keeps 226.8 x 162.0.
- Detailed placement past global, the clock tree, routing and the sign-off's ``ir`` were not run at the
  smaller outline. The drop figures are estimates by scaling, and rest on the typical-only SRAM model.
- A first ``make feed-points BUILD_DIR=build/trial`` found no stage stamps in that folder and rebuilt
  synthesis, floorplan and power grid at the committed outline over the trial's files. We copied the
  netlist again and ran the three stages anew. Global placement gave the same figures all three times,
on either grid.
