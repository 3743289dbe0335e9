Holsworthy-PIC specification
============================

Holsworthy-PIC is a soft parallel interference cancellation (PIC) detector for a four-antenna,
four-layer grant, with channel re-estimation. It is one flat block (``pic``) on ASAP7, clocked at
1.125 GHz (889 ps), with about 50,000 placed cells and six SRAM macros. It works on windows of 16
resource blocks (RB) of 12 tones, 192 tones a window, and runs each window for a pass count of 1 to 4
that software sets over APB. The ports, registers and link timing are in the interface specification
(``doc/interface.rst``). This document gives the arithmetic, the schedule, the memories, the clocks and
resets, and the floorplan.

Sizing
------

The modem carries six instances for two 100 MHz carriers at 30 kHz spacing and two passes.

- One carrier is 273 RB x 12 tones x 28 symbols per ms, so 91.7 M tones/s. Two carriers at two passes
  make 367 M tone-passes/s, or 61 M per instance.
- A tone-pass costs 52 complex products (16 regeneration, 16 matched filter, 4 own-term, 16 correlation).
  With ``LANES`` = 4 lanes a frame of 13 cycles handles one tone, which at 889 ps is 86.5 M tone-passes/s.
  An instance is therefore loaded to 71%. The rest covers the decoder's turnaround between passes, about
  2,000 cycles a window.
- With another lane count the frame is ceil(52 / ``LANES``) cycles. ``LANES`` = 4 is the planned value,
  and 3 to 6 are allowed.

Number formats
--------------

Every arithmetic value is an integer. The names below are used in the model, the RTL and this document.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - received sample y, channel entry h, residual e, channel power p, noise N, result x
     - Q5.11, 16-bit two's complement (value n / 2048)
     - -16 to +16
   * - complex word
     - 32 bits, I in bits 15:0, Q in bits 31:16
     -
   * - soft mean s (link)
     - Q2.8, 10-bit two's complement
     - -2 to +2
   * - soft mean s (register file and lanes)
     - Q5.11, the 10-bit mean sign-extended and shifted left by 3
     -
   * - soft variance v
     - Q0.8, 8-bit unsigned
     - 0 to 255/256
   * - blend weight w
     - Q0.8, 8-bit unsigned
     - 0 to 255/256
   * - SINR
     - Q8.8, 16-bit unsigned
     - 0 to 256

Two operators are used at every narrowing step.

- ``rnd(a, n)`` rounds half up: floor((a + 2^(n-1)) / 2^n), for n >= 1, on two's complement values.
- ``sat16(a)`` clamps to -32768 .. 32767, and ``satu16(a)`` clamps to 0 .. 65535.

Every write to the register file or the channel SRAM rounds half up and saturates to 16 bits. Products
and sums before that are kept at full width, so the order of accumulation never changes a result.
Complex products use four real products (a + jb)(c + jd): ac, bd, ad and bc. Conjugates are formed by the
signs in the combine, never by negating an operand, so -32768 needs no special case.

Arithmetic
----------

For each window we hold the received vector y (4 antennas) of each tone, and per RB the 4 x 4 channel
matrix H, entry h[a][l] for antenna a and layer l. For each pass and tone the soft means s_l and
variances v_l come from the decoder. Pass 0 has no priors, and uses s_l = 0 and v_l = 255.

Channel power, once per RB and pass, from the stored word:

- p_l = sat16(rnd(sum over a of (hI[a][l]^2 + hQ[a][l]^2), 11))

Per tone and pass, for c, a and l from 0 to 3:

- Regeneration: e_c = sat16(rnd((y_c << 11) - sum over l of h[c][l] s_l, 11)), on I and Q apart.
- Matched filter: z_l = p_l s_l + sum over a of conj(h[a][l]) e_a, at full width, then
  z16_l = sat16(rnd(z_l, 11)).
- Residual interference: I_l = rnd(sum over m != l of v_m p_m, 10). This takes the other layers'
  columns as uncorrelated, with the 1/4 of four receive antennas folded into the shift.
- Denominators: d_l = p_l + N_l + I_l and n_l = N_l + I_l, unsigned, at full width. A value of 0 is
  replaced by 1.
- Result: (r, k) = recip(d_l) and x_l = sat16(rnd(z16_l r, 5 + k)) on I and Q.
- SINR: (r', k') = recip(n_l) and SINR_l = satu16(rnd(p_l r', 8 + k')).

The shifts follow from the formats. With 1/X approximately r 2^-(16 + k), a Q5.11 denominator d gives
1/d = r 2^(-5 - k) in real units, so x = z16 r 2^(-5 - k) in Q5.11. SINR p/n in Q8.8 is p r' 2^(-8 - k').

Reciprocal
~~~~~~~~~~

``recip(X)`` takes an unsigned X of 1 to 2^26 - 1 and returns a 16-bit mantissa r and an exponent k,
with 1/X approximately r 2^-(16 + k).

1. k is the position of the leading one of X (0 to 25), and m = X << (25 - k), a 26-bit value with bit 25
   set.
2. The table index is i = m[24:17]. The table has 256 entries of 16 bits,
   T[i] = (2^26 + b) div (2 b) with b = 513 + 2 i, which is 2^25 / (513 + 2 i) rounded half up.
   T[0] = 65408 and T[255] = 32800.
3. One Newton-Raphson step: m16 = m >> 10, t = m16 T[i] (32 bits), u = 2^32 - t,
   r = min(65535, rnd(T[i] u, 31)).

Correlation and blend
~~~~~~~~~~~~~~~~~~~~~

Re-estimation acts only in passes 1 to P-2, so it changes results from three passes on. Pass 0 has
s = 0, and the blend of the last pass would be read by no later pass. For RB r of such a pass, over its
12 tones:

- C[a][l] = sum of e_a conj(s_l), at full width, with e and s as held in the register file (Q5.11).
- E_l = sum of (sI_l^2 + sQ_l^2), with the 10-bit means (Q7.16, 23 bits over 12 tones).

At the end of the RB the stored word of RB r is read from the channel SRAM and blended, then written back:

- If E_l < 1024 the layer's column is written back unchanged. This guards against a layer with near-zero
  soft energy, where C / E would be noise.
- Otherwise (r, k) = recip(E_l), f_l = w r (24 bits), and for each antenna
  h'[a][l] = sat16(h[a][l] + rnd(C[a][l] f_l, 19 + k)) on I and Q.

The shift is 19 + k because h' = h + w C / E in real units, with C in Q.22, E in Q.16, w in Q0.8 and
h in Q5.11. Later passes of the window read the blended word, and p_l is formed again from it.

Register file
-------------

The register file holds 32 entries of 32 bits in flops.

.. list-table::
   :header-rows: 1

   * - entries
     - contents
   * - 0 to 15
     - h[a][l] of the current RB at entry 4a + l
   * - 16 to 19
     - y_c of the tone being loaded or computed
   * - 20 to 23
     - s_l (Q5.11, Q part in bits 31:16)
   * - 24 to 27
     - e_c
   * - 28 to 31
     - p_l in bits 15:0, bits 31:16 zero

It has one read port per lane (the own port), two broadcast read ports (B0 for y, B1 for e) and three
write ports (W0 from the cross-lane sum and the staging register, W1 and W2 from the tone, soft and
staging registers). A port reaches only the entries that the frame table reads or writes through it:
lane l's own port reaches h[0][l] to h[3][l], s_l and p_l, B0 the four y entries and B1 the four e
entries. Each entry has one write port, so no entry needs a data mux. A read in cycle t captures the entry's value into the reader's operand flop at the
end of cycle t. A write is counted in the cycle in which the entry loads, and the new value is readable in
the next cycle. A read and a load of one entry in the same cycle therefore return the old value.

Lane pipeline
-------------

Lane l serves layer l. It has a complex multiplier of four 16 x 16 signed radix-4 Booth multipliers, a
full-width accumulator for z_l and two soft-mean hold registers. Each multiplier recodes one operand into
eight radix-4 digits and adds a single precomputed sign-compensation row, so the sign extension of every
partial product costs no extra bits (``Design of a 16x16 Array Multiplier with a Hybrid Compression
Ratio Structure``, sections 1 and 2). The nine rows are reduced by a mixed tree of 3:2 and 4:2
compressors to a carry-save pair (same document, section 3, and ``An Improved Wallace Tree Multiplier``).

The loop through the register file takes six cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - t
     - read ports into the operand flops
   * - t+1
     - Booth recoding and first compression level
   * - t+2
     - rest of the tree to a carry-save pair
   * - t+3
     - complex combine and carry-propagate add
   * - t+4
     - lane accumulate, or the cross-lane sum of y and four products into the W0 data flops
   * - t+5
     - round, saturate and load the entry

An entry read at t is readable again as a dependent result at t+6. Stage t+4 has no enable mux in the
cross-lane sum, and the accumulator's add and enable close in one cycle.

The complex combine has three sign modes on the products P1 = ac, P2 = bd, P3 = ad, P4 = bc of X = a + jb
and Y = c + jd.

.. list-table::
   :header-rows: 1

   * - mode
     - real
     - imaginary
     - used by
   * - X Y
     - P1 - P2
     - P3 + P4
     - A, O
   * - conj(X) Y
     - P1 + P2
     - P3 - P4
     - B
   * - X conj(Y)
     - P1 + P2
     - P4 - P3
     - C

Frame table
-----------

A frame is 13 cycles and starts tone k. Frame cycles 13 and up belong to the next frame's cycles 0 and
up. With four lanes the slots are:

.. list-table::
   :header-rows: 1

   * - cycles
     - slot
     - lane l, operand X
     - operand Y
     - destination
   * - 0 to 3
     - A(k), row c = cycle
     - own port h[c][l]
     - hold s_l(k)
     - cross-lane sum with B0 y_c, into e_c
   * - 4 to 7
     - C(k-1), antenna j = cycle - 4
     - B1 e_j(k-1)
     - hold s_l(k-1)
     - correlation accumulator C[j][l]
   * - 7
     - hold load
     - own port s_l(k+1) into the free hold
     -
     -
   * - 8
     - O(k)
     - own port p_l
     - hold s_l(k)
     - lane accumulator, loaded
   * - 9 to 12
     - B(k), antenna a = cycle - 9
     - own port h[a][l]
     - B1 e_a(k)
     - lane accumulator, added

Register file writes in every frame that loads the next tone:

.. list-table::
   :header-rows: 1

   * - port
     - cycles
     - entries
   * - W0
     - 5 to 8
     - e_0(k) to e_3(k), from the A slots at t+5
   * - W1
     - 4 to 7
     - y_0(k+1) to y_3(k+1)
   * - W2
     - 2 to 5
     - s_0(k+1) to s_3(k+1)

At an RB boundary (tone k+1 starts an RB, including tone 0 of every pass) the frame also writes the new
channel matrix and channel powers from the staging register:

.. list-table::
   :header-rows: 1

   * - cycle
     - W0
     - W1
     - W2
   * - 9
     - h[0][0]
     - h[0][1]
     - h[0][2]
   * - 10
     - h[0][3]
     - h[1][0]
     - h[1][1]
   * - 11
     - h[1][2]
     - h[1][3]
     - h[2][0]
   * - 12
     - h[2][1]
     - h[2][2]
     - h[2][3]
   * - 13
     - h[3][0]
     - h[3][1]
     - h[3][2]
   * - 14
     - h[3][3]
     - p_0
     -
   * - 15 to 17
     - p_1 to p_3
     -
     -

Row a of the old H is last read at cycle 9 + a (B) and row a of the new H is first read at 13 + a (A of
the next frame), so each row loads within cycles 9 + a to 12 + a. The old p_l is last read at 8 and the
new one first at 21. The schedule keeps every rule below, which the frame-table check
(``scripts/check_frame_table.py`` on ``doc/frame_table.csv``) proves for normal, boundary, load and drain
frames and any sequence of them:

- no port is used twice in a cycle, and no entry loads twice in a cycle;
- every read of a value finds the value of the intended tone: loaded before the read, and not yet
  overwritten;
- every dependent read comes at least six cycles after the read of its operand;
- C(k-1) reads e_j one cycle before e_j(k) loads (cycle 4 + j against 5 + j);
- the correlation accumulator C[j][l] is final at cycle 8 + j of the frame after the RB's last tone,
  and the next RB's first product lands there at 21 + j;
- the staging register holds the word that each use expects.

Load and drain frames
~~~~~~~~~~~~~~~~~~~~~

The next tone's loads (W1, W2, the hold load, and at an RB boundary H and p) happen in a frame only when
that tone's inputs are present at the frame's start:

- its window's tones are all written and its channel beats are all in;
- in passes 1 and up, its soft word has been written;
- at an RB boundary, the staging register holds that RB's word for that window and pass, and its p_l
  are formed.

A frame starts only if it has work. If a tone is loaded, the frame starts once the output FIFO has room
for that tone's four beats, and it computes the tone. If no tone is loaded, the frame starts when C of
the last computed tone is still due or the next tone's inputs are present. A started frame runs C(k-1)
and, where due, the blend, if tone k-1 was computed in the frame before, and it loads the next tone if
that tone's inputs are present. A loaded tone is therefore never overwritten before it is computed. A
frame that computes nothing but loads is a load frame, and one that only finishes C and the blend is a
drain frame. Stalls are taken only between
frames, so a started frame always runs all 13 cycles. With inputs on time every frame computes, corrects
and loads, and the block runs one tone every 13 cycles.

Blend timing
~~~~~~~~~~~~

For RB r ending at tone k, C(k) runs in frame k+1 and C[j][l] is final at cycle 8 + j of that frame. The
blend takes entry (j, l) at cycle 9 + 4 j + l of frame k+1, one complex entry a cycle from 9 to 24. The
factors f_l are formed before cycle 9 from E_l. The stored word of RB r is read into the staging register
after the new H has been written (cycle 14 of frame k), blended entry by entry, and written back as one
512-bit word. The staging register is then free for the next prefetch.

A drain frame at a pass end can blend while the staging register already holds the next pass's first
word. The blend therefore always takes the staging register, and clears its tag. The frame that computes
an RB's last tone in a blend pass makes its own boundary loads from the staging register as usual, and
the claim covers every later frame that starts before the write-back. Such a frame does no RB-boundary
loads. The prefetcher reads the next needed word again once the write-back is done, and the next load
frame waits for it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - address
   * - tone0, tone1
     - ``fakeram_256x128``
     - received tones, ping-pong by window (window w in buffer w mod 2)
     - tone 0 to 191
   * - soft0, soft1
     - ``fakeram_256x128``
     - soft words, ping-pong by delivered set (set n in buffer n mod 2), bits 111:0 used
     - tone 0 to 191
   * - chan0, chan1
     - ``fakeram7_64x256``
     - side by side as one 512-bit word per RB, chan0 holds bits 255:0 (rows 0 and 1)
     - {0, window slot, RB}

Entry h[a][l] lies at bits 32(4a + l) + 31 to 32(4a + l) of the channel word. Every macro is single-port
without a write mask, behind a wrapper. Read data is valid in the one cycle after the read and is
captured then. The project's own models of both macros give read data for that one cycle, X on the read
port after a cycle in which the chip enable was low or a write happened, and overwrite on write.

The channel SRAM is shared by the loader (one write per RB, after four beats are assembled) and the
sequencer (prefetch, blend read, blend write). The sequencer wins and the loader waits. The soft SRAMs are
written by the soft link and read by the sequencer. A pass streams behind the decoder: it reads a tone's
soft word only after it has been written. On a clash in one cycle the sequencer's read wins, and the soft
writer keeps its word and writes it in a later cycle, lowering ``soft_ready`` while its register is full.

Buffer ownership:

- Window w needs tone buffer w mod 2 and channel slot w mod 2. The loader fills them while window w-1
  runs, and waits while window w-2 still owns them. A window's buffers are released when its last pass
  has loaded its last tone.
- Soft set n needs buffer n mod 2. The writer fills it when set n-2 has been read to its end.
- Pass 0 of a window starts when all 192 tones and 64 channel beats of the window are in.

Results leave in order: window by window, every pass of a window, tones in order, layers in order. The
output FIFO holds 16 beats on the free-running clock, and the sequencer computes a tone only with credit
for its four beats.

Window start
~~~~~~~~~~~~

A window's first frame is the load frame of tone 0 of pass 0. Like every frame it is decided in cycle 10
of the slot before, and the decision needs the window's tone buffer full, all its channel beats in, and
the staging register holding RB 0 of the window with its channel powers formed (section Load and drain
frames). The edges below are those of the 13-cycle frame at four lanes. Below we count rising edges of
``clk``. A beat is counted at the edge where it moves, and a cycle is named by the edge that ends it.

RB 0 takes the following path from the edge b at which its fourth row moves:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the loader writes the word into the channel SRAM
     - b + 1
   * - the loader's word count shows it, and the sequencer decides the prefetch
     - b + 2
   * - prefetch read of the channel SRAM
     - b + 3
   * - read data into the staging register
     - b + 4
   * - ``stage_valid`` starts the channel powers
     - b + 5
   * - p_3 written and ``power_ready`` set, after 16 entries at one a cycle and five pipeline stages
     - b + 26
   * - the sequencer's pending flag clears, and a boundary load may be decided
     - b + 27

The prefetch also needs the staging register. The current window's last boundary load (tone 180 of its
last pass) frees it, and the prefetch may start in cycle 4 of the frame after that load frame, so
the powers are ready eight frames before the decision that a back-to-back start needs.

The later words follow RB 0 on the link at least five cycles apart (four rows and the cycle in which the
loader's word register is written), so the window's last channel beat comes at least 75 cycles after b.
The RB 0 path is then done at least 48 cycles before the last beat, and the last beat (row 3 of RB 15, at
edge B) sets the start alone:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the loader takes the beat and sets the window's full flag
     - B
   * - RB 15 is written into the channel SRAM (a cycle later if a sequencer access holds the port)
     - B + 1
   * - decision, which reads the full flag
     - D, the first cycle 10 at or after B + 1
   * - load frame of tone 0
     - D + 3 to D + 15
   * - compute frame of tone 0
     - D + 16 to D + 28
   * - z of tone 0 to the normalization
     - D + 33
   * - first result beat moves at the ``res_`` port
     - D + 39

One cycle from the beat to the decision is the least that the load path allows, because every port is
registered before the sequencer reads it. The word of RB 15 itself is first read by the prefetch after
the RB 14 boundary, at least 168 frames later. The tone link has its own flag, set in the cycle after
the last tone's write, so its last beat (edge T) needs D >= T + 2.

Back to back, the frame that computes the current window's last tone (tone 191 of its last pass) also
loads tone 0 of the next window. Its decision comes 26 cycles before the first result beat of that last
tone (edge R), so the next window follows at R + 13 when B <= R - 27 and T <= R - 28. Later beats move
the decision to the next cycle 10 of the free-running frame grid, which gives the rule in port terms
that the interface specification states (section Throughput).

Release 1.0 fetched RB 0 only once its window's channel was complete, and the loader set the full flag
in the cycle after the write of RB 15. The whole RB 0 path then followed the last beat, with the decision
at B + 27 or later, which gave B <= R - 53 for back to back and one to four frames lost beyond it. Even
with the read in the cycle after the write and the powers started on the capture, a path in that order
would need 20 cycles to the decision, because p_3 would be written at B + 24 and the load frame reads the
powers in its cycle 1. The ECO in ``eco/late_window_start.patch`` takes the path off the last beat with
two changes:

- the prefetch of a word waits only until its window's last beat is taken (RB 15 is first read after the
  RB 14 boundary) or the loader's word count for that slot is past the word, so RB 0 of the next window
  is fetched as soon as the staging register is free;
- the loader sets the full flag when it takes the window's last beat, one cycle before the write. The
  word is first read by the prefetch after the RB 14 boundary, so the early flag is safe.

We checked the edges above and the rule with a sweep of the top-level testbench (Verilator, scratch
copy, not kept) on the RTL of ``3609677`` with the patch applied. It held the next window's last channel
beat, and separately its last tone beat, one edge at a time from R - 90 to R + 70, for pass counts 1
(``pass1``), 2 (``workload``), 3 (``pass3``, pass 1 blends) and 4 (``pass4`` run twice). A second sweep
held all 64 channel beats of the next window from R - 500 to R + 40, so that RB 0 arrived late as well,
on ``pass1``, ``workload`` and ``pass3``. Every point gave the edge of the rule and bit-exact results,
and 432 points with both links late on ``pass1`` gave the later of the two starts. The last pass of a
window never blends, so the rule is the same for every pass count. Release 1.0 gave B <= R - 53, with
the first result 66 to 78 cycles after a later beat, on the same channel sweeps, and the tone rule above
unchanged. The sweeps did not cover stalls
on the other links or on ``res_ready``.

Clocks and resets
-----------------

``clk`` (889 ps) drives everything but the APB slave, which runs on ``pclk`` (5 ns), asynchronous to
``clk``. Clock gates (``ICGx*`` behind ``pic_clock_gate``, test enable on ``scan_en``) stop idle lanes,
the re-estimation accumulators and the normalization datapath between windows. Every gate is forced open
while its domain's reset is asserted, so gated registers take their synchronous reset. The output FIFO
and ``res_valid`` stay on the free-running clock. Clock insertion delay is at most 350 ps and skew at
most 80 ps at both corners.

In the layout the clock pin drives one buffer beside it, which carries the long wire to the tree's
root. No register sits under more than one clock gate: a synthesis gate below a branch gate takes the
clock above it, with the AND of both enables. The three branch gates are cloned until no copy drives
more than 300 loads, each copy at the centre of its own loads, so that no copy's own tree spans half the
block. The clock gates' test enables take a ``scan_en`` path of
their own, because the gates are clocked 150 to 250 ps ahead of the registers whose mean arrival the
``scan_en`` budget counts from. The ``pclk`` domain's scan flops and gates take a third path, because
``scan_en`` is timed on ``clk`` alone and reaches them across the 889 ps crossing bound.

The SRAM clock pins hang on the register tree, each behind a buffer of its own. An SRAM input needs
50 ps of hold at every corner, and its address and write data come from port registers, which stay at
the mean clock arrival. Each SRAM is therefore clocked at the start of the skew window, 6 ps inside it,
about 20 to 25 ps before the mean register arrival at SS. Its buffer is fed from a tap higher on its
own branch, through a second buffer beside that tap, so that the long wire to the SRAM does not load the
upper tree. The flow moves the tap up or adds delay buffers in front of it until the SRAM lands there.
This costs the SRAM inputs that much setup margin at SS and gives it to the read data.

Hold is repaired with the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which are freed for that
repair alone and barred everywhere else.

The tree is balanced to a 60 ps skew target at the slow corner before routing, and SLVT buffers and
gates go first where every sink below them ends late. Early branches get delay buffers in front of their
clock input. The insertion delay is budgeted as follows at SS (run F's tree, estimated before routing):

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
   * - clock pin to the clock gates' inputs, or to the free register tree's root
     - 190
   * - clock gate
     - 25
   * - gated branch to the register clock pins
     - 115
   * - routed clock wires and the ECO
     - 20
   * - total, the specification's cap
     - 350

SLVT may take at most 25% of the cells, which the floorplan check holds on the final database. Every
repair of the flow may use it on failing paths up to that limit and no further share is reserved,
because the lane stage from the complex combine to the product needed SLVT on almost every cell of its
worst paths in run F (runs/r10). Its two carry-propagate adds have been carry-select adders since then,
which synthesis times about 140 ps faster (runs/r19).

Each domain has its own reset synchronizer (``pic_reset_sync``: asynchronous assertion, two-flop
release). All other registers take the synchronized reset synchronously, because ASAP7 scan flops have no
reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` alone clears the core: loader, sequencer, buffers (all empty), soft set counts, output FIFO,
  configuration shadow (unconfigured). ``tone_ready``, ``chan_ready``, ``soft_ready`` and ``res_valid``
  are gated by the synchronized reset after their registers, so they are low from the first edge of the
  reset, and no transfer completes on those links until two ``clk`` edges after ``rst_n`` rises. The APB
  side shows the core reset (status CORE_RESET). Whenever the core reports that it holds no
  configuration while the held copy is valid, the APB side sends the copy again, so a core reset shorter
  than a ``pclk`` cycle is covered too. The core starts no window and accepts no tone or channel beat
  until it holds a configuration.
- ``presetn`` alone clears the programming registers, the request and the held copy's valid flag, but
  not the held copy itself, so a core that is capturing it never sees a mixture. The core keeps its
  configuration and goes on. ``apb_ready`` is low while the APB side is in reset and for two ``pclk``
  edges after ``presetn`` rises.

Link restart rule
~~~~~~~~~~~~~~~~~

The links carry no markers. Windows, passes and tones move in a fixed order, so a core reset restarts
all four links. The modem asserts ``rst_n`` only together with restarting the front end, the decoder and
the demapper at a window boundary. After the reset the front end starts with a new window, the decoder
with that window's first soft set, and the demapper expects that window's first result.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Pass count, blend weight and four noise values are written into programming registers on ``pclk``. A
write to COMMIT copies them into the held copy, sets its valid flag and raises a four-phase request with
the data held. The core captures the copy into its shadow on the request, acknowledges, and applies the
shadow at once while it is idle (no window loaded, loading or running), and otherwise at its next window
start. While a request or its acknowledge is open, a commit gets
``apb_slverr`` and changes nothing, and STATUS shows BUSY, so software repeats the commit. After a core
reset the copy is sent again only if its valid flag is set, so a core never runs on a copy that nobody
committed. The configuration and the status bits from the core cross through two-flop synchronizers, and
every crossing is bounded by ``set_max_delay`` 889 ps with ``set_false_path -hold``.

A new pass count is safe only at a window boundary that both the block and the decoder know. Software
changes it with the block drained: it stops the front end, waits for STATUS IDLE, commits, waits for
STATUS APPLIED, and then lets the front end send the next window. Noise and blend weight can be
committed at any time. They take effect at the next window start.

Test
----

Scan replaces every flop but the reset synchronizers' with ``SDFHx1`` (QN only, so chains invert) and
stitches 16 chains by location after placement, 15 on ``clk`` of nearly equal length and one on
``pclk``. After the clock tree the chains are stitched again leaf by leaf, so neighbours in a chain
share a clock leaf where they can. The leaves follow the tree (each subtree whole, nearest first), so
that a hop between two leaves parts from its neighbour's clock path as low in the tree as it can and
the derates on unshared clock cells stay small. No chain crosses a clock and no chain ends on a synchronizer's first
stage. Shift runs at
250 MHz with ``scan_en`` high. The scan ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The outline is 1.4:1, wider than tall, at 52% starting utilization (cells and macros over the core).
The six macros take 8,730 um2. The outline was fixed at the RTL freeze at 226.8 x 162.0 um (die), with
the core one row short of the north and south edges, and the floorplan stops when the synthesized cells
and the macros need more than 52% of the core, to the percent. The floorplan table (x east, y north, um) is kept with the
flow in ``flow/floorplan.tcl``, which places every macro by query, and the measured outline stands in the
README.

- The tone pair stands in the north-west corner, the channel pair in the south-west corner with a 32 um
  channel, and the soft pair in the north-east corner with its channel at the ``soft_`` pins. A west band
  of 14 um holds the link input registers.
- Each pair stands face to face around its channel: the left macro mirrored so that its pins face right,
  the right one unmirrored so that its pins face left.
- The register file sits in the centre with the lanes around it, re-estimation above the channel pair's
  mouth, normalization and the output FIFO by the ``res_`` pins on the east edge, and the sequencer and
  APB slave by the south edge.
- Pins: ``tone_`` and ``chan_`` west, ``soft_`` north, ``res_`` east, ``apb_``, clocks, resets and scan
  south.
- Signals route on M2 to M7. M8 and M9 carry power only.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps that carry no signals,
with macro grids on M5 over the SRAMs' M4 pins. Static drop is within 3% per rail with 4 mW per SRAM.

The modem's bumps feed the block from above. They stand on a lattice whose columns lie over the block's
M9 strap pairs, 21.6 um apart, and whose rows are 43.2 um apart, the first 10.8 um above the core's
lower edge. VDD and VSS alternate along every row and every column, so each rail has a bump every 43.2 um
along a row and every 86.4 um along a column. Each bump's 16 um pad lands on its own rail's M9 strap, and
the drop analysis feeds each pad at three points 7 um apart along that strap. The points are generated
from the power grid by ``scripts/feed_points.tcl`` and stand under ``[power]`` in the sign-off
configuration, 22 bumps a rail on the current outline.
