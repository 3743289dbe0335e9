R18: a shorter logic goal for the lanes and the normalization unit
===================================================================

Run: synthesis and the floorplan stage of commit ``aceb177`` in three scratch clones, each with a change to
``flow/synth.tcl`` that runs ABC twice, once on the units named below with a shorter delay goal (``abc -D``)
and once on every other unit with the general goal of 550 ps. Not committed, since it changed nothing.

Why
---

Run F (R10) misses setup at SS on five lane product registers (lane 3 combine to product, -37.0 ps) and on
36 normalization registers ``norm.weighted_q`` (-33.4 ps), and its floorplan stage, without wires, already
reads -83.2 ps in ``norm``. The idea was that ABC maps these units to the 550 ps goal and recovers area
where it meets it, and that a shorter goal would give faster logic there.

Result
------

.. list-table::
   :header-rows: 1

   * - units with the shorter goal
     - goal (ps)
     - synthesized area (um2)
     - lane / norm area (um2)
   * - none (run G, ``7c27162``)
     - 550
     - 18,891.2
     - 877.7 / 2,005.6
   * - ``norm``, ``g_lane*``
     - 450
     - 18,891.2
     - 877.7 / 2,005.6
   * - ``norm``, ``g_lane*``
     - 400
     - 18,891.2
     - 877.7 / 2,005.6
   * - ``norm``
     - 400
     - 18,891.2
     - 877.7 / 2,005.6

Cell counts and areas of every unit are equal in all four, and the netlists differ in 16 to 18 lines of
ordering. ABC's own timing of its mapped logic (``stime -p``, LVT at SS, no wires) explains it:

.. code-block:: text

   norm        Delay = 817.64 ps   (worst path ends at weight_adder.sum[21])
   lane 0..3   Delay = 744.33, 744.33, 777.38, 721.74 ps

Every goal from 400 to 550 ps is already out of reach in these units, so ABC maps them for least delay in
each case and recovers no area. The goal is not the lever; the logic depth of the two stages is. These
figures are LVT without wires; the flow's repair then moves the worst paths to SLVT, and run F's routed
lane 3 stage took 847.8 ps with SLVT on every cell.

What stands
-----------

The general goal stays as it is. The setup misses are left to the ECO stage on extracted parasitics
(R11), and the RTL change that the lane stage would justify (it needs more than 95% of the period) is
not made in this record.
