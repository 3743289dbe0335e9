R10: run F, the clock tree rebuilt for insertion and skew
=========================================================

Run: ``make place`` and then ``make route``, ``make finish`` and ``make signoff`` in a clean clone with an
empty ``build/``. Synthesis to placement ran at commit ``30d6a43``; the tree and everything after it at
``b76b701``, whose synthesis and placement inputs are the same. The synthesis change of ``7c27162``
(``runs/r12``) came after the run's synthesis and is not in it. Timing is at SS with 5% derates,
estimated before the route, extracted after it.

The tree
--------

Run E's tree read 382.4 ps of insertion at SS before routing, and 356.0 ps extracted, 6 ps over the cap.
The tree stage was changed in two steps, each tried on a placed database before the run used it. The
tree stage takes about 9 minutes, so each trial was judged on its own report of insertion and skew.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - change
     - insertion (ps)
     - skew (ps)
   * - run E
     - run E
     - as built
     - 382.4
     - 71.2
   * - 1
     - run E
     - one gating level, SLVT target 330 ps, ``scan_en`` path for ``pclk``
     - 336.0
     - 78.6
   * - 2
     - run E
     - as 1, SLVT target 300 ps
     - 336.0
     - 78.6
   * - 3
     - run E
     - as 1, leaf buffers at their registers, SLVT on gates, strong SRAM buffers
     - 328.1
     - 74.0
   * - 4
     - run F
     - as 3 (commit ``e0f5b82``)
     - 341.9
     - 97.4
   * - 5
     - run F
     - as 4, skew-aware trim and SLVT
     - 341.9
     - 92.1
   * - 6
     - run F
     - as 5, buffers of the tree moved to their loads
     - 344.1
     - 78.9
   * - 7
     - run F
     - as 6, ``-balance_levels``
     - identical to 6 up to the trim, stopped
     -
   * - 8
     - run F
     - as 6, padding of early branches
     - 344.1
     - 78.9
   * - 9
     - run F
     - as 8, padding of registers hung on upper levels (commit ``b76b701``)
     - 344.1
     - 64.5

What the latencies showed:

- In run E every register under a synthesis clock gate sat two gates deep, under its branch gate too,
  and the tree builder padded every other branch to that depth. With each such gate moved above its
  branch gate (96 gates, the AND of both enables), the tree before SLVT fell from 447.9 to 393.6 ps.
- Choosing SLVT more widely (trial 2) moved 1,890 buffers instead of 1,196 and gained nothing: the
  latest paths were already SLVT, and what remained was in gates, delay buffers and wires.
- On run F's placement the tree builder left a buffer of its fourth level beside one register of its
  cluster, 114 um from the leaf buffers it drives, which made a 100 ps leaf in normalization. The
  earliest sinks were registers that the builder hung on an upper level beside buffers::

      EARLY norm.power_adder.b[11]   265.1 driver clkbuf_3_3_0_norm.clk BUFx12_ASAP7_75t_SL bufs 7 regs 2
      EARLY seq.soft_read_q          274.1 driver clkbuf_3_7_0_clk_regs BUFx12_ASAP7_75t_SL bufs 7 regs 1

  Moving the tree's buffers to their loads and delaying such registers and the early branches with
  ``BUFx4`` cells (184 of them) took the skew from 97.4 to 64.5 ps.
- The free register tree still starts with six delay buffers (about 120 ps) that balance it against
  the gated branches, and the latest sinks (the channel SRAM, 344.1 ps) hang there. The trim, which
  runs before SLVT and padding, found no buffer to take out.
- The loader's channel-word leaf of run E, four registers 57 um from their buffer, fell from 37 to 16 ps
  of estimated slew once leaf buffers moved to their registers.

After the tree
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - cells added
     - cell area (um2)
   * - placement
     - -16.0
     - -0.05
     -
     -
     - 11,650
   * - clock tree and repair
     - -49.9
     - -1.61
     - 9.9
     - 7,820 hold cells
     - 12,870

The repair after the tree moved 2,288 cells to SLVT by itself (``RSZ-0051 Resized 2633 instances: 345
up, 0 up match, 0 down, 2288 VT``). ``scan_en`` now reaches the ``pclk`` domain across the 889 ps bound
with 13.1 ps to spare, through one ``BUFx16f`` at the APB flops' centre.

The lane stage
--------------

The worst path is the same as run E's: lane 3, from the complex combine register to the product
register. Every combinational cell on it is SLVT, and the data path from the launch clock pin to the
capture D pin takes 847.8 ps, 95.4% of the period::

    333.7  clock network delay (propagated)
    ...
   1181.5  g_lane[3].lane_datapath.product[65]/D (SDFHx1_ASAP7_75t_L)
    279.1  clock network delay (propagated), capture
    -49.9  slack (VIOLATED)

At zero skew it would pass by 4.8 ps. The capture register is clocked 54.6 ps before the launch
register: the combine registers sit under a synthesis clock gate, now at the top of the tree, and the
product registers under the lane's branch gate, whose sinks end earliest. No useful skew is left in the
next stage: the product registers' own paths into the cross-lane sum and the accumulators fail too
(-10.8 ps into ``cross_sum.sum[68]``, -7.1 ps into lane 0's accumulator). A stage
that needs more than 95% of the period with SLVT on every cell is the reason, named in the plan, to move
the combine and product boundary inside the lane; that change was not made in this run.

Route and ECO
-------------

Global routing ended without overflow. The repair on global-route parasitics took the worst slack from
-70.7 to -66.2 ps (118 buffers, 589 cells to SLVT) and added 142 hold cells. The detailed route took
77 minutes on 8 threads and converged in eight iterations (17,924, 2,017, 1,149, 57, 11, 7, 7, 0
markers). The ECO stage of this run is still the threshold-swap stage of run E; the stage of
``runs/r11``, which also sizes, buffers and repairs hold, came after the run's route and took about
100 minutes on run E's database, so it was not used here.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - note
   * - route, global-route parasitics, after repair
     - -66.2
     - -2.39
     - met
     - 142 hold cells
   * - route, extracted
     - -57.7
     - -2.28
     - -2.1
     -
   * - ECO, extracted
     - -37.0
     - -1.04
     - -2.1
     - 85 cells to SLVT

The ECO's own extracted timing also gave the figures that set the pending rows of the sign-off run:
lane 3's product register still worst (-37.0 ps), then normalization's weighted product (-34.2 ps);
24 ``scan_en`` pins of the loader's channel word over the 320 ps transition limit (337.2 ps at worst);
clock pins at most 58.2 ps at SS; and the tree at 335.7 ps of insertion with 87.8 ps of skew. The skew
comes from its two ends: ``norm.power_ready``, a register that the tree builder hung on an upper level,
ends at 248.0 ps, because the estimate before the route had put it inside the window and it was not
padded, and the staging register's leaves end at 335.7 ps. Between the 1st and 99th percentiles the
sinks span 52.6 ps (259.9 to 312.5 ps).

The slew margin of 20% on the placement estimate did not reach the ``scan_en`` leaves: they read about
twice their estimate once extracted (158 ps estimated, 274 ps on global-route parasitics and 335 ps
extracted for run E's worst pin). Repair on the extracted parasitics, which the ECO stage of ``runs/r11``
can do, is the remaining fix, as is a tree rebalanced after the route for the skew.

Net names
---------

The first start of ``make signoff`` on run F stopped in the project's scan shift simulation, which could
not build the final netlist::

    final.v:297238: error: 'clock_pad_90' has already been declared in this scope.
    final.v:14939:      : It was declared here as a net.

The tree named each padding buffer and its output net alike, and each merged clock enable too, 280 nets
in all. Verilog keeps instances and nets in one name space. The finishing stage now gives a net that
shares an instance's name a suffix (commit ``7a7ad6a`` on the run's branch, ``94a33c4`` in the main
line, which also names the tree's nets apart), and the sign-off run was started again from the
finishing stage. That first start was stopped before its sign-off run had judged anything.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``7a7ad6a`` with the pending rows of ``2c34aad``::

    FAIL  slack        41 of 43 items passed, 832 s
            fail pending/hold/*: nothing fails under the pending row pic:slack:hold/*: remove the row
            fail setup/func/SS: -0.037008 ns (at least 0), g_lane[3].lane_datapath.g_combine[0].imag_compressor.d/QN
                 to g_lane[3].lane_datapath.product[65]/D; 68 of 37263 endpoints miss, by 1.158 ns in all [open: ...]
    FAIL  clocks       14 of 16 items passed, 1880 s
            fail port_skew/func/SS/clk: 0.051176 ns (at most 0.04445), staging.word[36]/CLK at 0.3357, mean 0.2845;
                 7 of 11804 port registers over
    OPEN  electrical   7 of 13 items passed, 826 s
    OPEN  rtl          3 of 6 items passed, 2082 s
    SIGNOFF FAIL pic (not signed off): 23 passed; failed: slack, clocks; open: rtl, electrical

The hold row came from the ECO's own session, which loads both corners and read -2.1 ps; the sign-off
times one corner at a time and found hold met everywhere (0.9 ps at FF at least). Port skew had no row:
the latest sinks, the staging register's leaves at 335.7 ps, stand 51.2 ps after the mean arrival of
284.5 ps. Both rows were mended (``8e86041``) and the two checks run again with ``signoff run --only
slack,clocks``::

    OPEN  slack        41 of 42 items passed, 591 s
            fail setup/func/SS: -0.037008 ns (at least 0), ... [open: -37.0 ps, 68 of 37263 endpoints, ...]
    OPEN  clocks       14 of 16 items passed, 1778 s
            fail port_skew/func/SS/clk: 0.051176 ns (at most 0.04445), staging.word[36]/CLK at 0.3357, ... [open: ...]
            fail port_skew/func/TT/clk: 0.047337 ns (at most 0.04445), staging.word[36]/CLK at 0.2693, ... [open: ...]

With the rows of ``8e86041`` every check of run F passes or is open on its pending row: ``slack``,
``clocks``, ``electrical`` and ``rtl`` are open, the other checks passed in the full run.

The project's checks: the floorplan and scan check, the scan shift simulation (16 of 16 chains), the
four-state reset simulation and the feed points passed, each fault failing as it must; the clock and
port report failed on the skew of 87.8 ps at SS against 80 ps, with every register-file port met.

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - run F
   * - setup WNS at SS (ps)
     - -49.5 (52 endpoints)
     - -37.0 (68 endpoints)
   * - TNS at SS (ns)
     - -0.77
     - -1.16
   * - hold WNS (ps)
     - 0.7
     - 0.9
   * - insertion at SS, FF (ps)
     - 356.0, 241.2
     - 335.7, 232.6
   * - skew at SS, FF (ps)
     - 71.4, 50.4
     - 87.8, 65.0
   * - clock pin slew at TT (ps)
     - 63.6
     - 54.6
   * - ``scan_en`` pins over 320 ps at SS
     - 26 (335.4 ps)
     - 21 (328.2 ps)
   * - exceptions, excepted endpoints
     - 9, 36,754
     - 7, 714
   * - SLVT share
     - 5.7%
     - 6.1%
   * - static IR drop, worse rail
     - 1.92%
     - 2.30%
   * - workload power at TT (mW)
     - 80.0
     - 78.6

What went unchecked: the views of run F were written by the same ``make signoff`` after this record's
figures were taken (all were written and read back, and the read-back refused both faulty views); the ECO stage of ``runs/r11`` did not run on run F; run G, with the synthesis
of ``7c27162``, stopped after its tree and repair (-46.5 ps, TNS -0.99 ns, 6,369 hold cells, 326.8 ps
insertion and 62.3 ps skew estimated), because no time was left to route it before this landing.
