Holsworthy-PIC integration notes
================================

``pic`` is a flat hard block on ASAP7, placed six times in the modem. Each instance takes its tones and
channel estimates from the front end on the west edge, soft symbols from the decoder on the north edge,
and gives results to the demapper on the east edge. APB, clocks, resets and scan enter on the south edge.
These notes give what the modem's top level must provide and may assume. They are release 1.3.2's:
the base, which is release 1.2's block with spare cells and an ID revision field in the base layers,
and its first metal revision. Ports, registers, outline, pins, feed points and port budgets are those of
release 1.2, and the revision changes only the tone link's back-to-back bound and the ID. Figures come
from run AK, the base of 1.3.2 (``runs/r41``), and from release 1.2's run V (``runs/r33``) where the base
did not change them; the revision's are in ``runs/r36`` and ``runs/r41``. Both are signed off.

Outline and placement
---------------------

- The die is 220.752 x 157.68 um (1.4:1), fixed at the RTL freeze of release 1.2 (1.1: 226.8 x
  162.0 um). The rows span the full width and stop 0.27 um short of the north and south edges (core
  220.752 x 157.14 um).
- The block was built, timed and analysed for drop in R0 only. Another orientation moves the link edges
  away from their neighbours and the M9 straps under the bump lattice, and was not checked.
- The abstract obstructs M1 to M9 and the threshold layers over the whole outline, so the top routes
  nothing across the block and reaches it at its pins only. Inside, signals use M1 to M7 (the router
  M2 to M7), and M8 and M9 carry power alone.
- The port budgets assume a ``BUFx2_ASAP7_75t_L`` driver and 4 fF of load at every pin, so the top's
  drivers and loads must stand close to the pins. We set no halo for the instance, and its abutment with
  the top's cells was not checked by DRC.

Every signal pin stands on the outline, 0.024 um wide and 0.084 um deep:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span along the edge (um)
   * - ``tone_valid``, ``tone_ready``, ``tone_data[127:0]``
     - west
     - M4
     - y 74.7 to 87.1
   * - ``chan_valid``, ``chan_ready``, ``chan_data[127:0]``
     - west
     - M4
     - y 33.4 to 45.8
   * - ``soft_valid``, ``soft_ready``, ``soft_data[111:0]``
     - north
     - M5
     - x 188.1 to 199.0
   * - ``res_valid``, ``res_ready``, ``res_data[47:0]``
     - east
     - M4
     - y 67.9 to 72.6
   * - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - south
     - M5
     - x 113.5 to 124.8

Clocks
------

``clk`` (889 ps) drives the core and ``pclk`` (5 ns) the APB slave. The two are asynchronous. Inside
the block every crossing is a two-flop synchronizer, or data held still behind a synchronized request.
``clk`` enters one ``BUFx12f`` beside its pin. Measured on run AK's final database with extracted
parasitics (``make clock-report``, and the sign-off's mean register arrival):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ps)
     - skew (ps)
     - mean register arrival (ps)
     - sinks
   * - ``clk``, SS
     - 324.5
     - 64.6 (limit 80)
     - 283.8
     - 10,990
   * - ``clk``, FF
     - 224.6
     - 51.7
     - 190.0
     - 10,990
   * - ``pclk``, SS
     - 149.5
     - 16.9
     - 141.8
     - 186
   * - ``pclk``, FF
     - 88.5
     - 11.6
     - 83.5
     - 186

The front end and the demapper are balanced to the same insertion, so these are the figures to balance
to. The mean register arrival is the sign-off's, and every port budget below counts from it. Every
register on a port path stands within 40.8 ps of that mean at SS (36.7 ps at TT, 34.6 ps at FF), inside
the sign-off's 44.45 ps, and no register clock pin reads over 21.4 ps of slew at TT, inside 60 ps.
Release 1.1 (run R) read 338.1 ps and 71.3 ps at SS, a mean of 294.8 ps and 43.2 ps from it: a top
balanced to 1.1 must move its insertion target by the difference.

Port budgets
------------

Every port is registered inside the block. The budgets are those of the interface specification
(section Ports), and the top must honour them. Input and output delays count from the block's mean
register arrival on the named clock, with a minimum of 0 in both directions. At the top this means that an
input may change at the block's mean clock arrival but not before, and must be settled at the pin the
budget later.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, in and out (ps)
     - shift (ps)
     - register at the port
   * - ``tone_data``, ``tone_valid``, ``tone_ready``
     - ``clk``
     - 356
     - 1,600
     - ``loader.tone_write_data`` and the loader's control and ready flops
   * - ``chan_data``, ``chan_valid``, ``chan_ready``
     - ``clk``
     - 356
     - 1,600
     - ``loader.chan_write_word`` and the loader's control and ready flops
   * - ``soft_data``, ``soft_valid``, ``soft_ready``
     - ``clk``
     - 445
     - 1,600
     - ``soft_writer.soft_write_data`` and the writer's ready flop
   * - ``res_data``, ``res_valid``, ``res_ready``
     - ``clk``
     - 356
     - 1,600
     - ``result_fifo.res_data_q``, ``result_fifo.res_valid_q``, the FIFO pointers
   * - ``apb_*``
     - ``pclk``
     - 2,250
     - 1,600
     - ``apb.apb_rdata``, ``apb.apb_slverr`` and the programming registers, with ``apb_ready`` from
       ``apb_reset_sync``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``
     - ``clk``
     - 356
     - 1,600
     - the first and last flop of each chain, and for ``scan_en`` every scan flop and clock gate
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 356
     - 1,600
     - the first and last flop of chain 15
   * - ``rst_n``, ``presetn``
     - none
     - ``set_max_delay`` 889 to the synchronizer
     - the same
     - ``core_reset_sync``, ``apb_reset_sync``

The ready and valid outputs are ANDed with the inverse of the core's synchronized reset after their
registers, so they fall with ``rst_n``. The block closes these budgets with its own hold cells: 497 of
the 1,605 in run V's final database sit on port inputs, because of the zero minimum (``runs/r28``).

Window start
------------

Release 1.1, and 1.2 with it, starts the next window back to back when its inputs are in while the current one runs, by
the rule of the interface specification (section Throughput). With R the edge of the first result beat
of the current window's last tone:

- the front end must move the next window's last channel beat by R - 27 and its last tone beat by
  R - 28, so that its first result beat follows at R + 13;
- a later channel beat costs whole 13-cycle frames, and the next window's first result beat comes 40 to
  52 cycles after it.

Release 1.0 (the RTL in ``rtl/`` without the ECO) needs the last channel beat by R - 53, and loses one to
four frames between R - 52 and R (``runs/r15``). A front end that sends the next window's channel early
in the previous window, as the workload does, sees no difference.

Resets and programming
----------------------

Each reset asserts asynchronously and releases through a two-flop synchronizer on its own clock. A reset
pin reaches only its synchronizer's two flops, bounded at 889 ps with 867 ps to spare at SS, and has no
hold check. The top needs no timing relation between a reset's release and either clock. What each
reset alone does, and the first cycles after it, are given in the specification (section Clocks and
resets, with Reset of one domain alone and Link restart rule) and in the interface specification
(section Where requests meet). In short:

- From ``rst_n`` low until two ``clk`` edges after it rises, no link takes or offers a beat. The tone and
  channel links then stay closed until the core holds a configuration.
- From ``presetn`` low until two ``pclk`` edges after it rises, ``apb_ready`` is low.
- ``rst_n`` may be asserted at any time, and the front end, the decoder and the demapper are restarted
  with it, because the links carry no markers.

Software follows the configuration transfer of the specification (section Configuration transfer) and
the register map of the interface specification (section APB):

- Write PASSES, BLEND and NOISE0 to NOISE3, then COMMIT. A commit answered with ``apb_slverr`` while
  STATUS shows BUSY changed nothing and is repeated.
- Noise and blend weight may be committed at any time and apply from the next window start.
- A new pass count needs the drain: stop the front end, wait for STATUS IDLE, commit, wait for STATUS
  APPLIED, and then let the front end send the next window.

Power
-----

The block is fed from the modem's bumps straight onto its M9 straps, which the abstract gives as the
VDD and VSS pins: 10 straps a rail, 1.6 um wide, running the full height, counted from the east edge. We assumed the lattice of the specification
(section Power): bump columns over the block's M9 strap pairs, 21.6 um apart, rows 43.2 um apart at
y 11.07, 54.27, 97.47 and 140.67 um, VDD and VSS alternating along rows and columns, 20 bumps a rail. Each 16 um pad is modelled as three feed points 7 um apart along its strap. The points are
generated from the grid by ``scripts/feed_points.tcl`` and stand under ``[power]`` in the sign-off
configuration. An instance must therefore sit where the modem's lattice falls on its strap pairs.

The drop analysis (sign-off ``ir``, run V's final database) takes the workload's power at
TT and adds 4 mW for each SRAM, the specification's figure. The block's own static drop against the
specification's 3% per rail, and what that leaves to the modem's grid between the bumps and the straps,
since the two levels' drops add:

.. list-table::
   :header-rows: 1

   * - rail
     - block (run V)
     - left to the modem's grid
   * - VDD
     - 1.90% (13.3 mV)
     - 1.10%
   * - VSS
     - 1.42% (9.9 mV)
     - 1.58%

Workload power at TT is 79.8 mW an instance, 42.9 mW of it in the SRAMs (sign-off ``power``, run V's
final netlist; 1.1: 79.9 mW on the larger outline, so the same power falls on 5% less area). The SRAM share and the 4 mW per SRAM rest on the typical-only
SRAM model and the specification's assumption, so the power and the drop are estimates.

Scan
----

Every flop but the reset synchronizers' is an ``SDFHx1`` scan flop with QN only, so each chain inverts.
The chains were stitched again leaf by leaf after the clock tree (``build/pic/reports/scan_chains.txt``,
run V; the ECO rounds added no flop):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 13
     - ``clk``
     - 728
   * - 14
     - ``clk``
     - 727
   * - 15
     - ``pclk``
     - 182

Shift runs both clocks at 250 MHz (4 ns) with ``scan_en`` high, and ``scan_en`` also opens every clock
gate. The top drives it as a ``clk`` input of the block: it changes no earlier than the block's mean
register arrival and is settled at the pin 356 ps after it. It stays high through every shift and low
in mission mode.

In func ``scan_en`` is timed on ``clk`` alone. Its paths into the APB domain (the SE pins of chain 15
and of the APB clock gates, 187 pins) are ``clk`` to ``pclk`` crossings under the 889 ps crossing
bound, and the shift mode holds it at 1. Inside the block they take a path of their own, one strong
buffer at the APB flops' centre, which passed the sign-off's ``slack`` and ``crossings`` checks in runs V and
Z. No capture mode is constrained, so the edge of ``scan_en`` between shift
and capture is covered only by these func figures.

A flat shift analysis at the top must read ``pic_shift.sdc`` with SEQ Liberty files whose clock gate
arcs carry no ``(ENA) + (!ENA * SE)`` condition, as the sign-off's copies do. With the kit's own files
the case analysis on ``scan_en`` stops the clock at every gate and only 1,859 of 25,220 endpoints are
timed (r13). The block's Liberty models are written in func mode only.

Spare cells and metal revisions
-------------------------------

The base layers carry 1,454 spare cells in 64 clusters (specification, section Spare cells). The hand-off
views list them in ``spare_cells.csv`` (instance, master, function, cluster and centre in um), which
the finish stage writes from the final database. A spare whose inputs are on its cluster's
``spare_<cluster>_tie_net_<k>`` and whose output is open is free; the floorplan check counts used ones.
Spare flops are chained and clocked like every other flop, so a metal revision keeps the chains. Each
spare flop is clocked by the free-running tree of its domain or under a branch gate, never behind a gate
that synthesis made. ``reports/spare_reach.txt`` lists the flops of each kind with their reach; in run AK
33 ``clk`` flops and both ``pclk`` flops are free-running, and 30 stand under the lane, normalization and
re-estimation gates. The cluster nearest the APB registers holds the two ``pclk`` flops, in the ``pclk``
chain. Every spare
tie drives a net of its own without load (``<instance>_h`` or ``<instance>_l``), and so does every
revision partner (``revision_partner_net_<bit>``), so that a revision adds loads to nets and no cell
appears in the frozen check's netlist that the base lacked.

The ID register reads 0x504943 in bits 31:8 and the revision in bits 7:0:

.. list-table::
   :header-rows: 1

   * - database
     - ID
     - behaviour
   * - base layers
     - 0x50494301
     - release 1.2's, tone link bound T <= R - 28
   * - first metal revision
     - 0x50494302
     - tone full flag on the last tone beat, T <= R - 27 (interface specification, section Throughput)

Each revision bit is ``apb.revision_bit[<bit>].tie.revision_tie`` on net ``apb.revision[<bit>]``,
with ``revision_partner_<bit>`` of the other value beside it. A later revision flips a bit by moving the
one load pin of that net to the partner.

A later revision that adds a register takes a spare flop of its own domain on the register's own clock,
on the free-running tree, or on a leaf of a branch gate that the register sits below (specification,
section New registers). A gated register on a free-running or branch flop gets a recirculating choice
on its data input: the flop loads D = EN ? D_new : Q through one spare AOI22, where EN is the register's
whole enable as the base database has it (for a lane, normalization or re-estimation register the
merged enable of its gate) and is tapped by one spare buffer beside the gate. No clock pin moves, so the
clock tree, its insertion delay and its skew are those of the base. The revision's timing reads every
load of a tapped enable net and every changed endpoint, scan inputs of the used spare flops included, in
both modes at SS, TT and FF.

Only where no such flop is in reach does the clock pin of a spare flop of the same domain move onto an
existing leaf net of the register's clock whose leaf buffer lies within 15 um. Such a revision changes
the base's clock tree: that leaf is routed again and gains a sink, so its skew is to be checked in the
revision's timing, and the frozen check lists the flop as a changed sink.

The first revision keeps every cell, fill cell and placement of the base. On run AC it uses 30 spare
gates (NOR2x1 8, INVx1 6, NAND2x1 6, OAI21x1 3, OAI22x1 3, AOI21x1 2, AOI22x1 1, XNOR2x1 1) for the next
state of ``loader.tone_full[1:0]`` and ``loader.tone_ready``, and a spare buffer that takes the new loads
of the ``tone_valid`` port, and moves the load pins of ``apb.revision[0]`` and ``apb.revision[1]``.

A metal revision changes these masks: M1 (only the VIA12 landing pads of the pins that it moves), V1
to V6 and M2 to M7. The front-end layers, V7, V8, M8 and M9 stay as the base drew them. The per-layer
comparison of the two GDS files (``scripts/compare_masks.py``, run AC's ``final.gds`` against its
revision, the layout of 30 spare gates and a port buffer in ``runs/r36``) finds 13 of 49 layers changed,
and every other layer the same:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - mask
     - XOR area (um2)
     - polygons
   * - 19/0
     - M1
     - 0.0214
     - 113
   * - 20/0
     - M2
     - 4.0411
     - 2473
   * - 21/0
     - V1
     - 0.1147
     - 354
   * - 25/0
     - V2
     - 0.2819
     - 870
   * - 30/0
     - M3
     - 12.7717
     - 1576
   * - 35/0
     - V3
     - 0.0873
     - 202
   * - 40/0
     - M4
     - 5.8788
     - 470
   * - 45/0
     - V4
     - 0.0564
     - 98
   * - 50/0
     - M5
     - 5.9892
     - 297
   * - 55/0
     - V5
     - 0.0699
     - 91
   * - 60/0
     - M6
     - 23.3075
     - 145
   * - 65/0
     - V6
     - 0.0082
     - 8
   * - 70/0
     - M7
     - 0.2035
     - 12

M1 changes by 0.0214 um2 in 113 polygons, although no wire was routed on M1. The via cells of V1 carry
their M1 landing pads, which move with the redrawn vias, so the M1 mask of a revision differs from the
base's in those pads alone. The frozen check therefore holds M8 and M9 and not M1, and the metal route
fails on any M1 wire of a rerouted net.

A revision that adds a register through the recirculating choice changes the same masks, since the
choice, its select and the enable tap are spares wired in M2 to M7 and the flop keeps its clock pin. The
metal trial on run AE (two new registers, one through the choice, a spare tie and the ID bits) changed
11 of 49 layers against run AE's ``final.gds``: M1 by 0.0144 um2 of via pads in 76 polygons, M2 to M6
and V1 to V5. Its wires needed no M7. A
revision that moves a clock pin changes the same layers too, but among its wires are those of a clock
leaf.

Hand-off views
--------------

``make views`` writes the views of ``build/pic/final.odb`` under ``build/pic/views``. Each is written in
an OpenROAD session of its own and read back in a fresh one on top of the netlist, and ``make views-fault``
shows that the read-back refuses an SDC that names a missing port and a LEF that lacks a pin. The two
reports are copied only when they were made from the same ``final.odb``, so ``make clock-report`` and
the sign-off run come first (``make signoff`` runs them in that order).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - netlist
     - ``pic.v``
     - ``write_verilog``, with fillers, decaps and taps left out
   * - abstract
     - ``pic.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models, SS and FF
     - ``pic_ss.lib``, ``pic_ff.lib``
     - ``write_timing_model`` in func mode on extracted parasitics, without the input driving cells,
       which the top adds again
   * - constraints, func and shift
     - ``pic_func.sdc``, ``pic_shift.sdc``
     - ``write_sdc`` of the committed constraints, read on the final database with its parasitics, so
       the reference registers of the budgets are resolved
   * - parasitics
     - ``pic.spef``
     - OpenRCX, one rule set for every corner
   * - layout
     - ``pic.gds``
     - a copy of ``final.gds`` from ``make finish``
   * - reports
     - ``clock_and_ports.txt``, ``signoff_report.json``
     - ``make clock-report`` and ``signoff run signoff/pic.toml`` (for 1.1, from its tag, ``make
       eco-clock-report`` and ``signoff run signoff/pic_eco.toml``)

Run H's views were written by its ``make signoff`` and read back, but for ``pic.spef``, which the
read-back refused because two clock nets of that database were open; the faulty SDC and LEF were
refused (``make views``, ``make views-fault``). Run H4's views were all written by its ``make signoff`` and
read back, and the faulty SDC and LEF were refused. Run X's, run Y's and run Z's views were all written by their
``make signoff`` and read back, and the faulty SDC and LEF were refused. Run R wrote the views of both
its databases: release 1.0's rebuilt one (``make views``, with the faulty SDC and LEF refused) and
release 1.1's, the ECO database (``make eco-views``, under ``build/eco/pic/views``, with the ECO's
sign-off report), each read back. Run V's views were all written by its ``make signoff`` at ``83fbdf5``
and read back, and the faulty SDC and LEF were refused. Run AC's ``make signoff`` at ``a5a899e`` wrote
and read back the base's views (``make views``, with the faulty SDC and LEF refused) and the metal
revision's (``make metal-views``, under ``build/metal/pic/views``), each with the spare list. Run AK's
``make signoff`` at ``9f627c0`` wrote and read back the base's views, and the faulty SDC and LEF were
refused, and ``make metal-views`` wrote and read back the revision's. The views to integrate are
1.3.2's, run AK's, the revision's for a die built with it.

Open items
----------

The base and the metal revision of run AK are signed off, and ``signoff/pending`` is empty. Hold at FF,
+4.8 ps, falls on an SRAM input and rests on the typical-only macro view, so it is an estimate. These items stand in the README and in the runs with their
figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - size
     - 76,320 placed cells (run AK), 67,293 synthesized
     - about 50,000 placed
   * - clock insertion at SS
     - 324.5 ps (run AK)
     - aim 320 ps, cap 350 ps
