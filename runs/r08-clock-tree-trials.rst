R08: clock tree trials on run D's placement
===========================================

Runs: the clock tree stage on run D's placed database (commit ``004c497``), stopped after the tree was
built and before any repair, one setting changed per trial. Commits ``d099fd3`` and ``2d06b9b`` hold the
outcome. Figures are at SS with estimated parasitics (clock wires on M5), from the stage's own
``report_tree`` line.

Where the insertion went
------------------------

The latest sink of the r07 tree reads 440 ps before the SLVT swap. Its path shows two causes::

     2   18.2  118.7   59.9   59.9 ^ clk (in)
     2   14.5   23.6   33.4   93.3 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
    ...
     2   10.7   22.0   27.5  244.4 ^ lane_gate.gate_3/GCLK (ICGx8DC_ASAP7_75t_L)
     1    2.6    9.5   20.7  265.1 ^ delaybuf_57_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.7    8.8   17.1  282.3 ^ delaybuf_58_clk/Y (BUFx16f_ASAP7_75t_SL)

- The clock port's outside driver (``BUFx2``, the specification's) drives 18 fF of wire to the two root
  buffers that the tree builder places inside the block: 60 ps and a 119 ps slew before the first buffer.
- The tree builder pads every branch to the latency of the deepest one, a branch gate followed by a
  synthesis clock gate and its own tree. Grouped by the gates above them, the sinks span 366 to 440 ps,
  and every group carries delay buffers, 2 to 11 of them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion (ps)
     - skew (ps)
   * - r07
     - stock settings, clusters of 10 within 50 um
     - 411.8
     - 70.1
   * - B
     - clusters of 30 within 40 um
     - 445.3
     - 106.9
   * - C
     - as B, no delay buffers for balancing (``-delay_buffer_derate 0``)
     - 445.3
     - 106.9
   * - D
     - clusters of 40 within 50 um, half the delay buffers
     - 453.5
     - 109.3
   * - E
     - two levels of sink clustering
     - 411.8
     - 70.1
   * - F
     - ``-balance_levels``
     - 411.8
     - 70.1
   * - G
     - each branch gate cloned until no copy drives more than 600 loads (lane gate 8 copies, the
       others 2)
     - 410.4
     - 61.4
   * - H
     - as G, with a ``BUFx12f`` at the clock pin
     - 384.3
     - 61.4

Larger clusters cost a level of load on every leaf and gained no level above it. The delay-buffer derate
and the two other builder options changed nothing on this design. Cloning the gates cut the skew by 9 ps
and the port buffer cut the insertion by 26 ps, so the flow keeps both. The tree stays 34 ps over the
350 ps cap at SS. What is left is the builder's balancing of each branch against the deepest one (two
gates and two trees deep); a tree with the synthesis clock gates kept out of the branch-gate subtrees,
or one balanced by our own script, is the next step and was not tried.

Scan enable
-----------

The r07 repair left setup misses of -70 to -110 ps in every unit. The worst were on ``scan_en``:

- ``scan_en`` carries an input delay on ``clk`` and one on ``pclk``. The ``clk`` copy, which counts from
  the registers' mean arrival (400.5 ps), reached the APB synchronizers through the ``clk`` to ``pclk``
  bound of 889 ps, which left 73 ps for the whole ``scan_en`` tree (-110.9 ps). That copy describes no
  launch towards ``pclk``, so the constraints now cut each copy towards the other clock.
- The branch gates are clocked at 146.7 ps and need 88 ps of setup on their test enable, so ``scan_en``
  had 164 ps from the pin to them and arrived through eight buffers (-88.0 ps). They now take a path
  of their own, a ``BUFx16f`` at the pin and one at the gates' centre.

Chains by clock leaf
--------------------

In r07 most of the 12,990 hold cells sat on shift paths between neighbours that the location-stitched
chains joined across clock leaves. The tree stage now restitches the chains after the tree, leaf by leaf,
strip by strip from the west, with a chain ending between two synchronizer segments once it holds its
share::

    unhooked the chains, 34 buffers on shift paths taken out
    restitched 16 chains by clock leaf: 787, 787, 787, 787, 787, 787, 787, 786, 787, 787, 787, 787, 787, 787, 786, 182 flops

``repair_design`` stopped with ``ORD-2018`` (a pin that is not an instance or block terminal) when it ran
in the same session after the delay-buffer trim and the restitch. On the saved tree database in a new
session it ran clean, so the tree and its repair are now two stages (``tree.odb``, ``cts.odb``).
