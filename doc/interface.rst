Holsworthy-PIC interface
========================

This document gives what is seen at the ports and registers of ``pic``: every port, the APB register
map, the timing of each link, and the outcome wherever two requests meet on one address or resource.
The arithmetic behind the data is in the specification (``doc/spec.rst``).

Ports
-----

Every port is registered inside the block. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``tone_valid``, ``tone_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - tone link handshake
   * - ``tone_data``
     - in
     - 128
     - ``clk``
     - west
     - y of one tone, antenna a in bits 32a+31:32a, I in the low half
   * - ``chan_valid``, ``chan_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - channel link handshake
   * - ``chan_data``
     - in
     - 128
     - ``clk``
     - west
     - row a of H of one RB, h[a][l] in bits 32l+31:32l
   * - ``soft_valid``, ``soft_ready``
     - in, out
     - 1, 1
     - ``clk``
     - north
     - soft link handshake
   * - ``soft_data``
     - in
     - 112
     - ``clk``
     - north
     - one tone: layer l in bits 28l+27:28l, I mean 9:0, Q mean 19:10, variance 27:20
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - result link handshake
   * - ``res_data``
     - out
     - 48
     - ``clk``
     - east
     - one layer of one tone: I 15:0, Q 31:16, SINR 47:32
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - ``pclk``
     - south
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - ``pclk``
     - south
     - APB response
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk`` (chain 15 ``pclk``)
     - south
     - scan chains, ``scan_out`` low until the chains are stitched

Port budgets in functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ns)
     - output delay (ns)
   * - ``tone_``, ``chan_``, ``res_``, ``scan_``
     - 0.356
     - 0.356
   * - ``soft_``
     - 0.445
     - 0.445
   * - ``apb_``
     - 2.25
     - 2.25
   * - ``rst_n``, ``presetn``
     - ``set_max_delay`` 0.889
     -

In scan shift every port gets 1.6 ns (40% of 4 ns). Drivers are ``BUFx2_ASAP7_75t_L`` and loads 4 fF.

Links
-----

All four data links are valid/ready links on ``clk``: a beat moves in a cycle where valid and ready are
both high at the rising edge. A sender keeps valid and data until the beat moves. The block's ready may
fall while valid is high. Beats follow a fixed order and carry no markers.

.. list-table::
   :header-rows: 1

   * - link
     - beats per window
     - order
   * - tone
     - 192
     - tone 0 to 191
   * - channel
     - 64
     - RB 0 to 15, rows 0 to 3 within an RB (beat 4r + a)
   * - soft
     - 192 for each of passes 1 to P-1
     - per pass, tone 0 to 191
   * - result
     - 768 for each of passes 0 to P-1
     - per pass, tone 0 to 191, layer 0 to 3 within a tone

The tone and channel links are independent of each other. ``tone_ready`` and ``chan_ready`` are high
while the link's buffer for its next window is free and the core holds a configuration. The decoder
may send each soft set, in the order of the table, as soon as ``soft_ready`` takes its words, before or
after the results of the pass before. ``res_valid`` stays high until the beat moves, with the data
unchanged.

Throughput
~~~~~~~~~~

With every input offered as soon as it can be taken and ``res_ready`` high, the block computes one tone
of one pass every 13 cycles, and the result link carries four beats in each 13-cycle frame. Windows run
back to back when the next window is loaded while the current one runs.

Back to back means that the first result beat of the next window (pass 0, tone 0, layer 0) moves exactly
13 cycles after the first result beat of the current window's last tone (tone 191 of pass P-1, beat
768P - 4 of the window), as tone follows tone within a window. The rule below counts rising edges of
``clk``, each beat at the edge where it moves. It holds for every pass count (1 to 4) with the other
inputs offered as soon as they can be taken, ``res_ready`` high, no core reset and the same pass count for
both windows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - R
     - first result beat of the current window's last tone
   * - C
     - last channel beat of the next window (beat 63, row 3 of RB 15)
   * - T
     - last tone beat of the next window (tone 191)
   * - N
     - first result beat of the next window

- The next window runs back to back (N = R + 13) when C <= R - 27 and T <= R - 28.
- Otherwise N = R + 13 (1 + k), where k is the larger of ceil((C - R + 27) / 13) and
  ceil((T - R + 28) / 13). A late channel beat alone gives N = C + 40 + ((R - 27 - C) mod 13), which is
  40 to 52 cycles after C, and a late tone beat alone gives N = T + 41 + ((R - 28 - T) mod 13), which is
  41 to 53 cycles after T (mod gives 0 to 12).

Frames keep a fixed 13-cycle grid from the core reset, so N stays on the grid that R shows even when the
block has drained in between. The derivation is in the specification (section Window start).

The first metal revision (ID 0x50494302) sets the tone buffer's full flag when the last tone beat
moves, as the channel flag has been set since release 1.1, so both links have the same bound:

- The next window runs back to back when C <= R - 27 and T <= R - 27.
- Otherwise k is the larger of ceil((C - R + 27) / 13) and ceil((T - R + 27) / 13), and a late tone beat
  alone gives N = T + 40 + ((R - 27 - T) mod 13), which is 40 to 52 cycles after T.

APB
---

APB (AMBA 3 protocol, 32-bit data, 12-bit address) on ``pclk``. ``apb_ready`` is driven from a register
and is high in the access phase of every transfer, so transfers take no wait states while the APB side is
out of reset. ``apb_slverr`` is valid with ``apb_ready``. Reads of unmapped addresses and of COMMIT return
0 without error, and writes to unmapped or read-only addresses return ``apb_slverr`` and change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - PASSES
     - read/write
     - 2
     - 2:0 pass count P
   * - 0x004
     - BLEND
     - read/write
     - 0
     - 7:0 blend weight w (Q0.8)
   * - 0x008
     - NOISE0
     - read/write
     - 0
     - 15:0 noise of layer 0 (Q5.11, unsigned)
   * - 0x00C
     - NOISE1
     - read/write
     - 0
     - 15:0 noise of layer 1
   * - 0x010
     - NOISE2
     - read/write
     - 0
     - 15:0 noise of layer 2
   * - 0x014
     - NOISE3
     - read/write
     - 0
     - 15:0 noise of layer 3
   * - 0x020
     - COMMIT
     - write
     -
     - any value: copy the programming registers to the held copy and send it
   * - 0x024
     - STATUS
     - read
     -
     - see below
   * - 0x028
     - ID
     - read
     - 0x50494301
     - 31:8 block identifier 0x504943, 7:0 revision
   * - 0x040 to 0x054
     - HELD_PASSES, HELD_BLEND, HELD_NOISE0 to HELD_NOISE3
     - read
     - not reset
     - the held copy, in the layout of the programming registers

Bits of a register above its fields read 0 and are ignored on write. The core's status bits (CONFIGURED,
IDLE, APPLIED) pass through two-flop synchronizers that ``presetn`` clears, so an access whose setup
phase ends at or before the fourth ``pclk`` edge after ``presetn`` rises reads them as 0. HELD_* read an
unknown value before the first commit, because the held copy has no reset.

The revision field of ID is set in metal. Each of its bits comes from a tie cell in the base layers, and
a metal revision flips a bit by moving one pin to a tie of the other value beside it. The base layers
read revision 0x01, and the metal revisions read:

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - change
   * - base layers
     - 0x50494301
     - release 1.2's behaviour with spare cells
   * - first metal revision
     - 0x50494302
     - tone full flag on the last tone beat (section Throughput)

STATUS:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - CORE_RESET
     - the core domain is in reset
   * - 1
     - BUSY
     - a configuration transfer is open (request or acknowledge high, or a send waits for the core's reset
       to end)
   * - 2
     - HELD_VALID
     - the held copy was written by a commit since the last APB reset
   * - 3
     - CONFIGURED
     - the core holds a configuration
   * - 4
     - IDLE
     - the core has no window loaded, loading (from its first tone or channel beat) or running, and every
       result beat has moved. Soft words do not count.
   * - 5
     - APPLIED
     - the configuration last committed since the last APB reset is the one that the core applies (no
       transfer open, and the core holds no shadow waiting for a window start)

A commit with a pass count outside 1 to 4 returns ``apb_slverr`` and changes nothing. A commit while a
transfer is open (request or acknowledge high) returns ``apb_slverr`` and changes nothing. A commit while
the core is in reset is taken: the copy is held and sent when the core's reset ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - loader write and sequencer prefetch, blend read or blend write on the channel SRAM, same cycle
     - the sequencer's access wins. The loader keeps its assembled word and writes it in the next cycle
       without a sequencer access. The loader has one word register, so ``chan_ready`` is low for one
       cycle after an RB's fourth row, or for up to three when sequencer accesses hold the port.
   * - soft word read and soft word write on one soft SRAM, same cycle
     - the sequencer's read wins. The writer keeps its word and writes it later. ``soft_ready`` is low
       for one cycle after each beat, two when a read holds the buffer, and longer only while the buffer
       of the word's set is not yet free, so the soft link takes at most one word every two cycles.
   * - soft word read of tone t and its write
     - the read happens only in a frame that starts after the word has been written. A frame whose
       next tone's soft word is missing runs without the next tone's loads. A word that moves at edge S
       is written at S + 1 (S + 2 when a read holds its buffer). The first decision that sees it is the
       first cycle 10 at or after the edge after the write, and the tone's first result beat moves 39
       cycles after that decision.
   * - commit and window start
     - a configuration captured by the core before the frame that loads tone 0 of pass 0 of a window
       applies to that window. One captured in that frame's first cycle or later applies to the next
       window. The order is otherwise free. Software that changes the pass count follows the drain
       protocol of the specification.
   * - commit during an open transfer
     - ``apb_slverr``, held copy unchanged, BUSY set. Software repeats the commit.
   * - APB reset during an open transfer
     - the core keeps the configuration that it holds, which is the new copy if it captured the request
       before the reset and the old one otherwise. Software commits again after an APB reset.
   * - RB-boundary rewrite of H and the reads of the old H
     - row a of the old H is last read at frame cycle 9 + a, and the new row a loads in cycles 9 + a to
       12 + a. Both orders hold by the frame table and no arbitration is needed.
   * - blend and a prefetch held in the staging register
     - the blend takes the staging register. The prefetch is read again after the write-back, and the
       next load frame waits for it.
   * - access in the first cycle after ``rst_n`` ends
     - ``tone_ready``, ``chan_ready`` and ``soft_ready`` stay low for two ``clk`` edges after ``rst_n``
       rises, and then until the core holds a configuration (tone and channel). ``res_valid`` is low. No
       beat moves in that first cycle.
   * - access in the first cycle after ``presetn`` ends
     - ``apb_ready`` stays low for two ``pclk`` edges after ``presetn`` rises, so that access waits and
       then completes normally.
   * - any transfer while a domain is in reset
     - no link accepts or offers a beat and ``apb_ready`` is low.
