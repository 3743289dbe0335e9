R14: where run E's hold cells went
==================================

Hold repair after the clock tree added 7,561 ``BUFx2`` cells in run E, the ``hold*`` instances of
``cts.odb`` that ``tree.odb`` lacks (the stage's log reads ``Inserted 7561 hold buffers``). To see what
each one serves we rebuilt the state that the repair saw. In an OpenROAD session on ``cts.odb`` with run
E's constraints, every hold buffer was taken out and its loads joined to its input net, and the
parasitics were estimated as the stage does (clock wires on M5). The endpoints under the repair's 10 ps
margin were then listed with both corners read, as in the stage, and again at FF and at SS alone for the
clock arrivals. This gives 2,988 endpoints against the repair's own ``Found 3012 endpoints with hold
violations``. The difference is most likely the legal placement after the repair, which moved cells
since.

Each buffer was given the endpoints in its fanout that lie under the margin, and counted for the worst
of them. 243 buffers reach endpoints of two classes. 43 reach none, because their endpoints stand at 10.0
to 17.2 ps in the rebuilt state.

.. list-table::
   :header-rows: 1

   * - endpoints served
     - hold cells
     - endpoints under 10 ps
     - cells per endpoint
     - capture less launch clock, FF (ps)
     - library hold (ps)
     - worst slack FF, SS (ps)
   * - SRAM inputs
     - 3,934
     - 1,007
     - 3.9
     - +14.7
     - 50.0
     - -51.8, -22.7
   * - link and APB inputs into their port registers
     - 1,744
     - 786
     - 2.2
     - +17.9 against the mean
     - 1.8
     - -49.8, -61.1
   * - scan shift into SI
     - 1,469
     - 861
     - 1.7
     - +1.1
     - 4.7
     - -50.2, -76.0
   * - other D inputs, register to register
     - 234
     - 262
     - 0.9
     - +9.3
     - 4.3
     - -10.3, met
   * - register-file port registers (operand flops, entries and port address registers)
     - 137
     - 72
     - 1.9
     - +18.2
     - 4.0
     - -6.8, met
   * - resets and synchronizers
     - 0
     - 0
     -
     -
     -
     - met
   * - no endpoint under the margin
     - 43
     -
     -
     -
     -
     -

The clock difference is the median, over the endpoints under the margin at FF, of the capture clock pin's
mean arrival (early and late averaged, so the derates cancel) less the launch's. For port inputs it is
taken against the mean register arrival at FF (212.9 ps), where the input budgets start. At SS 1,210
endpoints lie under the margin, and every one of them also lies under it at FF.

SRAM inputs
-----------

The SRAM model's hold time of 50 ps does most of it, and the macros' clocks arrive about 15 ps after
their launch registers, through the buffer beside each macro. The channel pair takes 2,815 cells for its
513 write-data and address pins. Its write data comes from two registers, and cells sit on both paths:
664 hang on the loader's word, 288 on the staging register, and the rest behind the gates between them
and the macros. The figures rest on the typical-only SRAM model, so they are estimates::

     0.51  210.99 ^ soft_writer.soft_write_data[73]/CLK (SDFHx1_ASAP7_75t_L)
    ...
     1.72  269.83 v soft1.macro/wd_in[73] (fakeram_256x128)
    ...
     1.82  266.05 ^ soft1.macro/clk (fakeram_256x128)
    ...
    -2.38  271.67   clock reconvergence pessimism
    50.00  321.67   library hold time
    ...
           -51.83   slack (VIOLATED)

Port inputs
-----------

Every input has a minimum delay of 0 from the register nearest the mean clock arrival. The hold check
takes that register's early arrival and the port register's late one, and no clock reconvergence
pessimism comes back between the two. In the example below the check asks for 49.5 ps after the
reference register's clock, and the input buffer and wire give 26.3 ps. Of the 786 endpoints, 503 are
channel bits, 128 tone bits, 112 soft bits and 33 APB write data bits::

     0.15  208.00 ^ norm.operand_mantissa_q[12]/CLK (SDFHx1_ASAP7_75t_L)
    ...
    19.32  229.08 v input78/Y (BUFx2_ASAP7_75t_L)
     5.21  234.29 v loader.chan_write_word[156]/D (SDFHx1_ASAP7_75t_L)
    ...
     5.84  245.95 ^ loader.chan_write_word[156]/CLK (SDFHx1_ASAP7_75t_L)
    ...
     0.00  253.95   clock reconvergence pessimism
     3.59  257.53   library hold time
    ...
           -23.24   slack (VIOLATED)

Scan shift paths
----------------

The chains are stitched leaf by leaf after the tree. Of 11,968 hops between two flops, 9,882 join
flops on one leaf and none of them needs a hold cell. The other 2,086 cross from one leaf to another, and
846 of those need cells. 15 chain heads fed from their ``scan_in`` port take 57 cells as port inputs do.

.. list-table::
   :header-rows: 1

   * - hop
     - hops
     - under 10 ps
     - under 10 ps, captured later
     - under 10 ps, captured earlier
     - median clock difference of those under 10 ps (ps)
   * - same leaf
     - 9,882
     - 0
     - 0
     - 0
     -
   * - across leaves
     - 2,086
     - 846
     - 506
     - 340
     - +1.0

Chain order is the cause, but not through the skew between launch and capture. The hops that need cells
have a median mean-arrival difference of 1.0 ps, and 340 of them are captured earlier than launched.
What sets them apart is where the two clock paths part. The hold check takes the launch's early and the
capture's late arrival (5% each way) on every clock cell below the parting point, and the clock
reconvergence pessimism gives back only the shared part. Counted in buffers and gates from the clock
pin:

.. list-table::
   :header-rows: 1

   * - hops across leaves
     - hops
     - shared cells, median
     - unshared cells on each side, median
     - most common parting cells
   * - under 10 ps
     - 846
     - 4
     - 9
     - ``clkbuf_0_clk`` (228), ``clkbuf_1_1__f_reest.clk`` (140), ``clkbuf_port`` (83)
   * - 10 ps or more
     - 1,240
     - 12
     - 2
     - spread over the lower tree

Against the 8 ps uncertainty, a hold time of about 5 ps and the 10 ps margin, the 30 ps from the clock to
QN and a few microns of wire then fall short. In the example below the two mean arrivals differ by
0.5 ps::

     0.60  214.01 ^ loader.chan_write_word[494]/CLK (SDFHx1_ASAP7_75t_L)
    ...
     0.21  244.69 v staging.word[488]/SI (SDFHx1_ASAP7_75t_L)
    ...
     0.28  248.90 ^ staging.word[488]/CLK (SDFHx1_ASAP7_75t_L)
    ...
    -8.51  248.39   clock reconvergence pessimism
     4.29  252.68   library hold time
    ...
            -7.99   slack (VIOLATED)

The launch runs through ``clkbuf_leaf_9_clk`` and a synthesis gate, the capture through
``clkbuf_leaf_1_clk`` and another gate. They share the clock only down to ``clkbuf_1_0_0_clk``.

The 1,507 clock leaves put a floor of about 1,500 on the hops across leaves, so the number of such hops
can fall little. What can change is which leaves meet. An order that joins leaves under the same gate
and trunk buffer would move the parting point down the tree, where the hops that need no cells already
part. That order, or a lock-up latch on the hops that part near the root, was not tried.

Not checked
-----------

- The rebuilt state is not exactly the one that the repair saw (2,988 endpoints against 3,012), and the
  class of a buffer with endpoints of two classes follows its worst endpoint.
- The 271 hold cells that the route stage added were not traced.
- Clock differences were taken at FF only. The SS column gives only the worst slack.
- No script of this analysis was committed. It ran in OpenROAD sessions outside the repository on
  copies of run E's ``tree.odb`` and ``cts.odb``.
- The worst SS figure of the scan paths (-76.0 ps) is a chain head, ``config_sync.shadow_q[74]/SI`` fed
  from ``scan_in[9]``, and so a port input. The hops between flops were not examined at SS.
