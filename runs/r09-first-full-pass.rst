R09: first full pass, run E
===========================

Run: ``make finish`` and then ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty
``build/``. The clone followed the fixes of this pass as they landed, so the stages ran at commits
``d099fd3`` (synthesis to power grid), ``2d06b9b`` (global placement and placement), ``6ea94b0`` (the
tree), ``e0e947a`` (its repair and the route), ``13aad07`` (the ECO and the finishing) and
``7818569`` (sign-off). Every stage's inputs are the same at the last of them, so a ``make signoff``
there reuses each stage as it stands. Timing is at SS with 5% derates, hold at the worse of SS and FF;
the route and ECO figures use extracted parasitics, the earlier ones estimated.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - cells added
     - cell area (um2)
   * - placement
     - -14.3
     - -0.03
     - -12.2 (before hold repair)
     -
     - 11,663
   * - clock tree and repair
     - -58.6
     - -1.71
     - 7.5
     - 7,561 hold cells
     - 12,861
   * - route (global-route parasitics, after repair)
     - -73.1
     - -2.17
     - met
     - 271 hold cells
     - 12,904
   * - route, extracted
     - -71.7
     - -1.81
     - 0.7
     -
     -
   * - ECO, extracted
     - @ECO_SETUP@
     - @ECO_TNS@
     - @ECO_HOLD@
     -
     -

The tree read 382.4 ps of insertion and 71.2 ps of skew at SS (estimated), 32 ps over the cap; r08
gives the cause. The chains restitched by leaf came to 787 flops each (785 to 789) and 182 on ``pclk``,
and hold repair added 7,561 cells against 12,990 in r07. Global routing ended without overflow, and the
detailed route reached 0 violations in four iterations (17,841 after the first, 2,081, 21, 1), about
70 minutes on 8 threads. The trunk at double spacing and normal width left no rectangle-only markers.

Worst path
----------

The worst setup path runs inside lane 3, from the combine register to a product register::

    386.3  386.3   clock network delay (propagated)
     76.7  463.0 v g_lane[3].lane_datapath.g_combine[0].imag_compressor.d/QN (SDFHx1_ASAP7_75t_L)
    ...
     31.3 1240.3 v g_lane[3].lane_datapath.product[65]/D (SDFHx1_ASAP7_75t_L)
    325.2 1214.2   clock network delay (propagated)
    -60.6   slack (VIOLATED)

The data path takes 854 ps, inside the period, but the capture register is clocked 61 ps before the
launch register. Both hang on the lane gate's tree; the two registers sit under different copies of
the gate and different synthesis clock gates. Balancing the capture side of this stage, or useful skew
on the product registers, is the fix; neither was tried. The ECO sized and swapped threshold only, since
rebuffering on the routed database stopped on RSZ-0074, and moved the worst path by less than 1 ps.

Sign-off
--------

@SIGNOFF@
