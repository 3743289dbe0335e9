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
- The RTL is built for ``LANES`` = 4 alone, with one frame table, and the parameter takes no other value.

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

Normalization
~~~~~~~~~~~~~

The normalization unit forms the channel powers of each RB, the eight reciprocals and four SINR values
of each tone, and the four result beats. In release 1.1 it takes 15,227 synthesized cells and 1,877
flops. We split it by resource with the synthesis settings of the flow (run record
``r27-norm-analysis``, commit ``b06e8e8``). Every arithmetic instance keeps its boundary there, which
adds 13.6% of inverters and buffers, so the cell column below is scaled by 0.876 to the flat unit
(15,160 cells and 1,877 flops, 0.4% under the flow's report). Busy cycles count the 13 cycles of one
tone.

.. list-table::
   :header-rows: 1

   * - resource
     - operands
     - cells
     - flops
     - area (um2)
     - busy of 13
   * - stage word entry select
     - 16:1 x 32
     - 768
     - 42
     - 95
     - 16 a RB
   * - two squares, their sum rows and adder, power adder
     - 16 x 16, 34
     - 1,768
     - 0
     - 228
     - 16 a RB
   * - power registers, rounding, ``power_next``
     -
     - 532
     - 266
     - 98
     -
   * - tone registers and the p_l copy for SINR
     -
     - 292
     - 156
     - 55
     -
   * - weight multiplier v_m p_m and its registers
     - 16 x 9
     - 821
     - 95
     - 117
     - 4
   * - interference sum and denominators
     - 5 x 25, 17
     - 903
     - 105
     - 131
     - 8
   * - normalize and seed table
     - 256 x 16
     - 667
     - 35
     - 77
     - 8
   * - estimate multiplier, adder and operand select
     - 17 x 17
     - 1,093
     - 0
     - 149
     - 12
   * - refine multiplier, correction rows and adder
     - 23 x 17
     - 1,678
     - 0
     - 230
     - 8
   * - reciprocal pipeline registers
     -
     - 631
     - 297
     - 106
     -
   * - three tone slots (r, k, SINR) and SINR rounding
     - 3 x 4 x 37
     - 1,142
     - 465
     - 199
     -
   * - z capture, rounding and saturation
     - 8 x 36
     - 687
     - 135
     - 102
     - 1
   * - beat operand select
     -
     - 618
     - 56
     - 75
     -
   * - two result multipliers, sum rows and adders
     - 17 x 16
     - 2,064
     - 0
     - 295
     - 4
   * - product and full registers, beat shift and saturation
     - 33
     - 1,386
     - 261
     - 190
     - 4
   * - other
     -
     - 110
     - 0
     - 12
     -
   * - total (flat run 1,877 flops, 2,008 um2)
     -
     - 15,160
     - 1,913
     - 2,157
     -

The four multipliers that the function needs (estimate, refine and the two result multipliers) take
4,800 cells with their rows and adders. The rest is work that no frame needs at that size: two squares and a
weight multiplier that are idle 9 to 12 cycles of 13, and three copies of tone state.

Rework
^^^^^^

Each item keeps every value bit for bit, because the operands, products and rounding steps are those
of section Arithmetic and only the multiplier that forms them or the register that holds them changes.
Estimates are in scaled cells.

.. list-table::
   :header-rows: 1

   * - item
     - change
     - why the ports do not move
     - cells
   * - 1
     - channel powers on the result multipliers, hI^2 on one and hQ^2 on the other, through their sum
       rows with a zero rounding half, into one three-input power accumulator
     - the squares take every cycle that the result and weight products leave free. With no z due and
       no tone loading they run one entry a cycle as in 1.1 (``power_ready`` 21 cycles after
       ``stage_valid``). With both, the multipliers are free in 7 cycles of 13, so the 16 entries take up
       to 32 cycles and p_3 of RB 0 lands by b + 42 against b + 26, inside the margin of section Window
       start
     - -1,420
   * - 2
     - v_m p_m on the result multipliers, issued in frame cycles 1 and 2, two on each
     - the result products are issued in frame cycles 5 to 8 only, and the interference sum starts one
       step later than in 1.1
     - -480
   * - 3
     - refine step takes -(t - 2^31) by negated Booth digits and T 2^31 + 2^30 as one more row, so the
       correction rows, the negation and the third copy of T go. Only bits 47:31 get a full adder, and
       columns 30:0 keep their full carry chain into column 31, which X = 2^k needs
     - same sum, rounded at the same bit
     - -280
   * - 4
     - two tone slots instead of three
     - tone k+2's first slot write comes three cycles after tone k's last read of the same entry (below)
     - -370
   * - 5
     - beat saturation from the bits above the kept field under a mask, one exponent decode for the
       half bit and both shifts. The half joins the product first, so the range is decided on the
       rounded value and a kept field of all ones with its half set saturates
     - same sat16 and rnd
     - -220
   * - 6
     - SINR rounding from the product shifted by 7 + k', which overflows at 2^17 - 1 or more, so the
       carry of the half is included
     - same satu16 and rnd
     - -90
   * - 7
     - the exponent k leaves the reciprocal at its normalize stage and goes straight to the tone slot
       (d_l) or to a register per layer (n_l), instead of riding every stage
     - same value at the beat
     - -90
   * - 8
     - one seed table for both units, kept here, with re-estimation's index through a port
     - not taken in release 1.2 (section Re-estimation, Seed table)
     - 0
   * -
     - unit estimate
     -
     - 12,200

The estimate is 12,200 cells, not the 9,000 we aimed for. The gap is in flops and selects: after these
items the unit still holds about 1,500 flops (tone slots, z capture, the pipeline registers that
carry carry-save pairs) and the stage word entry select, which a price per partial-product bit does not
count. We know of one more item of size. The blend reads the same staging word entry by entry, so one
16:1 select could serve both units (-770 here), but it needs an arbitration rule for a blend that
claims the staging register while its channel powers are being formed, which the present schedule
does not give.

The first synthesis of the reworked unit (``make synth`` on commit ``ec08c78``, report
``synth_units.txt``) gives 12,787 cells, 1,532 flops and 1,670 um2, against 15,227 cells and 1,877
flops in release 1.1. It is about 600 cells over the estimate. The operand registers of the result
multipliers hold both multiplicands (34 flops), because squares and weight products give each multiplier
its own.

Schedule
^^^^^^^^

Steps count from ``tone_load``, which is asserted in frame cycle 1, so step s is frame cycle s + 1
modulo 13. Tone k's z arrives in cycle 4 of the frame after its compute frame, which is step 29 or
later, and its beats move as in release 1.1. E is the estimate multiplier, R the refine multiplier,
MI and MQ the result multipliers. A step below is the cycle in which the work is done, and its
result is registered at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - steps
     - frame cycles
     - work
   * - 0 to 1
     - 1 to 2
     - v_m p_m operands into MI (m = 0, 1) and MQ (m = 2, 3), products in steps 2 and 3
   * - 3
     - 4
     - noise sampled, as in 1.1
   * - 4 to 11
     - 5 to 12
     - I_l for d_0 to d_3, then n_0 to n_3, and the denominators one step later
   * - 6 to 13
     - 7 to 1
     - normalize, and k of d_0 to d_3 into the tone slot in steps 7 to 10
   * - 8 to 15
     - 9 to 3
     - estimates m16 T on E
   * - 10 to 17
     - 11 to 5
     - refinements on R
   * - 12 to 15
     - 0 to 3
     - r of d_0 to d_3 into the tone slot
   * - 16 to 19
     - 4 to 7
     - SINR products p_l r'_l on E
   * - 18 to 21
     - 6 to 9
     - SINR_0 to SINR_3 into the tone slot
   * - z + 1 to z + 4
     - 5 to 8
     - the eight result operands into MI and MQ, beats as in release 1.1
   * - any
     - any other
     - squares of the staged word on MI and MQ, one entry a cycle

Each multiplier's uses for one tone fall within 13 consecutive steps (E 8 to 19, R 10 to 17), and tone
loads are at least 13 cycles apart, so two tones never meet on one multiplier. MI and MQ are shared by
frame cycle, not by step, because both ``tone_load`` and z sit on the frame grid. Results have priority,
then the weight products, so a square waits for the next free cycle and the power count stops with it.
A new ``stage_valid`` still restarts the count and drops the squares in flight.

Two slots are enough for the following reason. Tone k+2 is loaded no earlier than cycle 1 of the frame
in which tone k's z arrives. Tone k reads k and r of layer l for its result operands in cycle 5 + l of
that frame and its SINR_l for the beat in cycle 8 + l. Tone k+2 writes k of layer l in step 7 + l
(cycle 8 + l), r in step 12 + l (cycle 0 + l of the next frame) and SINR_l in step 18 + l (cycle 6 + l of
the next frame), so every write comes at least three cycles after the read of the same entry. The k
writes take the tone's slot directly, and the r and SINR writes a copy of it made in step 11, because
the next tone may load in step 13. The exponents of n_l are read a cycle before the SINR rounding, in
steps 17 to 20, and rewritten by the next tone from step 24.

The seed table stays in this unit (section Re-estimation, Seed table).

Risks and checks:

- The power path of item 1 takes up to 16 cycles more with traffic and none without. The late-window
  bench runs and the late-window sweep (``make late-window``) must show the same start edges.
- Item 4 has a margin of three cycles. The frame-table check does not model the unit's slots, so the
  margin rests on the argument above and on the bench and unit runs with back-to-back tones.
- Items 3, 5 and 6 are checked by ``make norm-unit``. It compares the reciprocal with the model on all
  32,768 values of m16 and on both ends of every exponent, and the unit's beats and powers with the
  model on random tones and on the edge cases of the rounding (z16 = 16384 with d = 1024, 16 x 65535
  with k = 0, and a SINR with n = 7 and p = 1792). On ``ec08c78`` it passes 36,850 reciprocals and
  1,764 beats of 441 tones, with the powers in 21 cycles alone and at most 35 with traffic.
  ``make norm-unit-fault`` shows it failing on a dropped carry into column 31 and on beat and SINR
  saturation without the carry of the half.
- The operand select of MI and MQ sits before their operand registers, so the multiplier stage keeps
  its depth. The 550 ps goal is judged in the block's placement run.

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

Re-estimation
~~~~~~~~~~~~~

The unit (``pic_reest``) holds C and E, forms the four factors f_l and blends the staged word. Release 1.1
synthesized it to 20,748 cells and 2,345 flops. We ran the flow's synthesis settings on the unit alone
with its child instances kept as boundaries, which gives 20,093 cells and 2,356 flops (3.2% fewer cells
than in the block, because no buffering crosses the kept boundaries). The same run flattened gives 20,618
cells and 2,345 flops. The top level's own cells were given to the register or instance input whose
fan-in cone they lie in. The work column counts the cycles of a 13-cycle frame in which the resource
works during a blend pass, averaged over the 12 frames of an RB.

.. list-table::
   :header-rows: 1

   * - resource
     - widths
     - cells
     - flops
     - area (um2)
     - work (of 13)
   * - correlation storage, C[j][l]
     - 16 x 2 x 37
     - 1,184
     - 1,184
     - 345.3
     -
   * - correlation row select and first-tone zero
     - 4 x 74, 4:1
     - 1,054
     -
     - 132.9
     - 4
   * - correlation adders
     - 8 x 37
     - 2,136
     -
     - 249.8
     - 4
   * - blend read of C and its register
     - 74, 16:1
     - 2,028
     - 79
     - 196.4
     - 1.33
   * - factor store and read
     - 4 x (24 + 5 + 1)
     - 368
     - 152
     - 63.7
     - 1.33
   * - multiplier operand selects
     - 37 and 25
     - 259
     -
     - 23.0
     -
   * - multipliers, in-phase and quadrature
     - 37 x 25 to 62
     - 6,084
     -
     - 765.8
     - 2.0 and 1.67
   * - carry-save product registers
     - 4 x 62
     - 248
     - 248
     - 72.4
     -
   * - rounding half decode and addends
     - 62
     - 390
     - 1
     - 38.3
     - 2.0 and 1.67
   * - three-row carry-save
     - 2 x 62
     - 374
     -
     - 56.0
     - 2.0 and 1.67
   * - carry-select adders
     - 2 x 62
     - 918
     -
     - 106.9
     - 2.0 and 1.67
   * - sum registers
     - 62 and 46
     - 108
     - 108
     - 31.6
     -
   * - clip, variable shift and compare
     - 2 x 62 by 19 + k
     - 1,042
     - 36
     - 103.3
     - 1.33
   * - staged entry select and its delay registers
     - 32, 16:1
     - 958
     - 72
     - 100.6
     - 1.33
   * - blend add, saturate and guard
     - 2 x 19
     - 369
     - 39
     - 45.5
     - 1.33
   * - normalization, lead and shift
     - 23 to 15
     - 286
     - 38
     - 35.5
     - 0.33
   * - seed table and the T delay
     - 256 x 16
     - 686
     - 75
     - 76.6
     - 0.33
   * - refinement glue and exponent delay
     - 16, 8, 9 x 5
     - 151
     - 78
     - 27.2
     - 0.33
   * - soft energy, squares and E_l
     - 2 x 10 squared, 4 x 23
     - 1,329
     - 222
     - 187.7
     - 4
   * - control, valid bits and clock gates
     -
     - 121
     - 24
     - 16.6
     -
   * - total
     -
     - 20,093
     - 2,356
     - 2,675.2
     -

The multipliers take 30% of the unit and the three 16:1 or 4:1 selects over C and the staged word take
20%. Every datapath is sized for operands wider than any frame produces, and two register stages carry
values that the last stage could read where they are held.

Operand ranges
^^^^^^^^^^^^^^

The plan rests on these bounds, which follow from the number formats.

- The lanes' C products are e (16 bits) times s, and s is a 10-bit mean shifted left by 3. Bits 2:0 of
  every product are zero, and a product over 8 lies within +-2^25 on I and on Q.
- Over 12 tones C over 8 (called C') lies within +-12 x 2^25, so it fits 30 signed bits. The 1.1 register
  keeps 37.
- rnd(C f, 19 + k) equals rnd(C' f, 16 + k), because the dropped bits are zero.
- f = w r is below 2^24. C' f fits 54 signed bits, against 62 in 1.1.
- A blended layer has E_l >= 1024, so k >= 10, and E_l <= 24 x 512^2 < 2^23 gives k <= 22. The guard
  is therefore exactly k < 10, and the shift 16 + k runs over 13 values, 26 to 38.
- rnd(x, n) = (x >> (n - 1) + 1) >> 1, and h + ((y + 1) >> 1) equals h + (y >> 1) + y[0]. The rounding
  half can be taken as the carry into the blend add, after the shift, and the clip bounds become
  compares on y.

Rework
^^^^^^

Every item keeps each blended entry bit for bit and writes it into the staging register in the cycle
that 1.1 uses, so the frame table, the boundary loads of the next RB and the write-back cycle stay as
they are. The ports toward ``pic`` keep their timing. Estimates are synthesized cells at the flow's
settings, scaled from the table above (6.2 cells per partial-product bit for the multipliers as measured
here).

.. list-table::
   :header-rows: 1

   * - item
     - change
     - 1.1
     - estimate
   * - correlation storage
     - C' at 30 bits on I and Q
     - 1,184
     - 960
   * - correlation adders
     - eight 30-bit adds, each closing in one cycle as the accumulator risk note of the requirements asks
     - 2,136
     - 1,730
   * - row select and first-tone zero
     - one-hot AND-OR select at 60 bits a layer, then the first-tone zero as a gate on the adder's row
       input
     - 1,054
     - 1,000
   * - blend read
     - through each layer's row select, except the row 0 reads of layers 0 to 2 (cycles 9 to 11), which
       take row 0 directly, so the read register has a 7-input select at 60 bits
     - 2,028
     - 420
   * - factor and exponent store
     - two four-entry rings read at their heads, so the read select, the read registers, the guard bits
       and the 9-stage exponent delay go
     - 519
     - 290
   * - multipliers
     - 30 x 25 to 54 bits, 13 Booth rows of 31 bits (403 partial-product bits against 494)
     - 6,343
     - 5,180
   * - product registers
     - carry-save pairs at 54 bits
     - 248
     - 216
   * - rounding and final add
     - no rounding half and no in-phase carry-save level, the quadrature level kept for the step 5
       addend, 54-bit carry-select adders
     - 1,682
     - 900
   * - sum registers
     - in-phase bits 53:25 and 23:0, quadrature bits 53:25
     - 108
     - 82
   * - clip
     - y = sum >> (15 + k) over 13 shift values on bits 53:25, saturated to 20 bits
     - 1,042
     - 340
   * - staged entry
     - selected in the blend stage from the staging register, so the two delay registers go
     - 958
     - 430
   * - blend add
     - y[0] as carry-in, saturate, guard as k < 10
     - 369
     - 330
   * - normalization, seed table
     - unchanged
     - 972
     - 972
   * - soft energy
     - unchanged but the guard compare
     - 1,329
     - 1,310
   * - control and clock gates
     -
     - 121
     - 130
   * - total
     -
     - 20,093
     - 14,290

``make synth`` at commit 2b41f8b gives the unit 15,402 cells, 1,894 flops and 2,058.8 um2 (1.1: 20,748
cells and 2,345 flops), 26% fewer cells than 1.1. On the scale of the estimate, the unit alone with its
children kept, it comes to 15,440 cells, 8% above the estimate. The overrun is in the staged entry select
with the blend add (about 500 cells, a 16:1 select on a binary count), the final adds (340) and the clip
(220), as split in run record ``r28-reest-rtl``. The unit stays well short of the 9,000 of the release
plan. That figure counted the storage, the accumulators and two 37 x 25 multipliers only. The reciprocal,
the soft energy, the clip, the blend add and the selects come to about 4,600 cells, and no frame leaves
them idle enough to drop.

Two steps remain open:

- sharing the seed table with normalization (below) would save about 520 cells;
- squaring the soft means on the blend multipliers in their free cycles would save about 600 cells, but
  the blend holds both multipliers for 16 cycles, so the soft means of one tone wait up to 16 cycles in
  a second 80-bit register, and the energy, reciprocal and blend steps then need one joint schedule.

A rotating staging register would remove the staged entry select, but the load path and normalization
read the staged word in place, so we leave it.

Blend schedule
^^^^^^^^^^^^^^

For RB r ending at tone k, entry i = 4 j + l goes through the stages below in frame k+1. C[j] is final at
8 + j, and the next RB writes row j with its first product at 21 + j or later.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 9 + i
     - C'[j][l] into the read register: row 0 of layers 0 to 2 directly, every other entry through layer
       l's row select
   * - 10 + i
     - C'I f_l and C'Q f_l on the two multipliers with f_l from the factor ring's head, carry-save pairs
       into the product registers, k into the exponent pipeline, both rings turn
   * - 11 + i
     - 54-bit adds into the sum registers
   * - 12 + i
     - y = sum >> (15 + k) on I and Q, saturated to 20 bits, guard k < 10
   * - 13 + i
     - staged entry i, h + (y >> 1) + y[0], saturate, guard, into the entry register
   * - 14 + i
     - entry i loads into the staging register

The last tone writes rows 1 to 3 in cycles 9 to 11, so the row 0 reads of layers 0 to 2 cannot use the
selects. Row 3 is read at 21 to 24 while the next RB's first products land. The first-tone zero sits
after each layer's select, on the adder's row input, so layer l's select can hold row 3 for the read
while every adder takes the first product alone. C'[3][3] is read at 24 in the cycle in which it is
written, which returns the old value. The multipliers are busy in cycles 10 to 25.

Entry i is taken from the staging register at 13 + i. Between the capture of the stored word in cycle 2
and the write-back, the only writes to the staging register are the blend's own entries, and entry i is
written at 14 + i.

Factor schedule
^^^^^^^^^^^^^^^

Layer l enters the reciprocal 3 + l cycles after ``energy_last``, and step s falls at 3 + l + s. The steps
are those of 1.1.

.. list-table::
   :header-rows: 1

   * - step
     - work
     - resource
   * - 0
     - E_l, 0 replaced by 1
     - value register
   * - 1
     - lead and shift, k into the exponent ring
     - normalization
   * - 2
     - T[i] read, m16 T
     - seed table, in-phase multiplier
   * - 3
     - t
     - in-phase adder
   * - 4
     - T (t - 2^31)
     - quadrature multiplier
   * - 5
     - T 2^31 + 2^30 - T (t - 2^31)
     - quadrature adder with the addend
   * - 6
     - r clamped to 16 bits, w sampled
     - mantissa register
   * - 7
     - w r
     - in-phase multiplier
   * - 8
     - f_l
     - in-phase adder
   * - 9
     - f_l into the factor ring
     - factor ring

The four layers never meet on one resource, and the last factor is in the ring 15 cycles after
``energy_last``, so an RB's blend must start at least 15 cycles after its ``energy_last``, where 1.1's
indexed store needed 13. The frame schedule gives at least 15. The rule of 1.1 holds unchanged: an
``energy_last`` comes neither from 13 cycles before nor up to 12 cycles after a blend start.

Both rings shift a new value in at the tail and otherwise turn only in the 16 multiplier cycles of a
blend (10 to 25), in which the blend reads their heads. A stall between frames holds both, so no stall
moves their phase. Four fills leave layer 0 at the head, and the 16 turns of a blend bring it back. A
fill wins over a turn. The two meet only in the exponent ring's last turn, for an ``energy_last`` 13
cycles after a blend start, and the ring still holds the last four values after the next three fills.

Seed table
^^^^^^^^^^

Normalization looks up eight reciprocals a tone, so its table is free in five cycles of each frame, and
re-estimation needs four lookups an RB, each in step 2 of its layer. A shared table would save about 520
cells, the unit's own copy less an 8-bit index select and a registered 16-bit return path between the two
units. The lookups of one RB need not fall in one frame. ``energy_last`` comes in the frame that loads the
RB's last tone, at least one frame before the blend frame, and the reciprocal takes 15 cycles, so the four
layers can start in free table cycles of about one frame, as long as the factor ring then takes them in
order and their multiplier steps still keep clear of a blend. The step-by-step schedule of both units
would go into the frame table.

Release 1.2 keeps a table in each unit. The shared table would move re-estimation's steps after the seed
by the return register's cycle and tie the two units' schedules together for about 1% of the block, and
the frame-table check does not yet model either unit's steps.

Checks
^^^^^^

- The bench's 12 runs pass with every result bit for bit, and coverage reaches every line and branch of
  the unit, the two saturation branches of the clip and of the blend add among them.
- With the first-tone zero moved back in front of the select, 5 of the 12 runs fail (``stalls`` seed 1,
  ``late_decoder``, ``res_end``, ``apb`` and the late-window run at three passes).
- The blend is checked by ``make blend-unit``, a unit testbench of ``pic_reest`` on the frame grid
  against the model's blend. It drives the soft means and the lane products of each RB's 12 tones, so
  that E_l, C' and h cover their ranges: every k of 10 to 22 at both ends of its octave, E = 0, 1023,
  1024 and 24 x 512^2, C' at +-12 x 2^25, weights 0, 1 and 255, corrections on a rounding half, sums at
  both ends of sat16, and corrections of 2^20 + 9 and -(2^20 + 9) that a clip truncating to 20 bits
  would turn into 9 and -9 (R40). Most RBs follow the last one back to back. On ``912ccf1`` it passes
  6,704 entries of 419 RBs, and ``make blend-unit-fault`` shows it failing on 337 entries of a copy whose
  clip truncates. The bench also passes on 1.1's unit.
- The comparison with 1.1's datapath by a SAT miter is not done. A miter of both units over one RB's
  last tone and its blend, with the multipliers cut out, did not decide within 1,200 s, neither on the
  unit nor on the broken copy above, so it gives no result and is not part of the project. The unit
  bench compares the two units only on its own vectors.
- Bits 2:0 of the C products are not checked in the unit. The bench's simulator runs without
  assertions, so an assertion there would never fire. The lane formats give the bound.
- Timing of the 30-bit accumulate adds, with the row select, the first-tone gate and the wire from the
  lanes, is judged in the block's placement run.

Register file
-------------

The register file holds 32 entries of 32 bits in flops. Entries 28 to 31 keep only bits 15:0. Only powers
are written there, with bits 31:16 zero, and the own ports return zero in those bits.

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
up. The slots are:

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
  has loaded its last tone, in the frame that loads that tone, and the first beat into them can move at
  the edge that ends cycle 3 of that frame.
- Soft set n needs buffer n mod 2. The writer fills it when set n-2 has been read to its end. The first
  word of set n can wait in the writer's register, and its second word can move at the edge that ends
  cycle 3 of the frame that loads set n-2's last tone.
- Pass 0 of a window starts when all 192 tones and 64 channel beats of the window are in.

Results leave in order: window by window, every pass of a window, tones in order, layers in order. The
output FIFO holds 16 beats on the free-running clock, and the sequencer computes a tone only with credit
for its four beats.

Window start
~~~~~~~~~~~~

A window's first frame is the load frame of tone 0 of pass 0. Like every frame it is decided in cycle 10
of the slot before, and the decision needs the window's tone buffer full, all its channel beats in, and
the staging register holding RB 0 of the window with its channel powers formed (section Load and drain
frames). Below we count rising edges of ``clk``. A beat is counted at the edge where it moves, and a
cycle is named by the edge that ends it.

RB 0 takes the following path from the edge b at which its fourth row moves:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the loader writes the word into the channel SRAM
     - b + 1
   * - the loader's word count shows it, and the sequencer decides the prefetch if the staging register
       is free (below)
     - b + 2
   * - prefetch read of the channel SRAM
     - b + 3
   * - read data into the staging register
     - b + 4
   * - ``stage_valid`` starts the channel powers
     - b + 5
   * - p_3 written and ``power_ready`` set, after 16 entries at one a cycle and five pipeline stages,
       or up to 16 cycles later while result and weight products take the multipliers (section
       Normalization, Rework)
     - b + 26 to b + 42
   * - the sequencer's pending flag clears, and a boundary load may be decided
     - b + 27 to b + 43

The prefetch also needs the staging register. The current window's last boundary load (tone 180 of its
last pass) frees it, but that load frame writes H and p from the staging word and its powers up to cycle
17 (section Frame table). The prefetch of the next window's RB 0 is therefore decided in cycle 4 of the
frame after that load frame at the earliest, and it reads at the edge that ends cycle 5. Nothing else
holds it back, because the last pass never blends and no boundary load can come before tone 0 of the next
window, which waits for this word. With the word in the SRAM by then, the powers are ready at least seven
frames before the decision that a back-to-back start needs.

The read of the next window's RB 0 (chip enable with read at address {0, slot, RB 0}) is the first read of
that address after the loader's write, and it comes exactly at the later of the edges W + 2 and F:

- W is the edge at which the loader writes the word, b + 1 in the table above, or later if a sequencer
  access held the port;
- F is the edge that ends cycle 5 of the frame after the current window's last boundary load frame. When
  no window runs, F has passed and the read comes at W + 2.

For example, a word written at the edge that ends cycle 10 of the frame that loads the current window's
tone 191 is read at the edge that ends cycle 12 of that frame.

The later words follow RB 0 on the link at least five cycles apart (four rows and the cycle in which the
loader's word register is written), so the window's last channel beat comes at least 75 cycles after b.
The RB 0 path is then done at least 32 cycles before the last beat, and the last beat (row 3 of RB 15, at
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

Metal revision
^^^^^^^^^^^^^^

The first metal revision (ID 0x50494302) sets the tone buffer's full flag when the loader takes the
window's last tone beat (edge T), a cycle before tone 191 is written at T + 1, as the channel flag is set
on the last channel beat. The decision then needs D >= T + 1 for the tone link as for the channel link,
and the next window follows back to back when B <= R - 27 and T <= R - 27. A late tone beat alone gives
N = T + 40 + ((R - 27 - T) mod 13).

No read meets the unwritten tone:

- The decision at D >= T + 1 is the first read of the flag. The load frame of tone 0 reads tone 0 from
  D + 3 on, and tone 191 is first read in its own load frame of pass 0, at least 191 frames after D.
  Later passes read it again in their own frame 191. This holds for every pass count from 1 to 4,
  because the buffer holds the window for all its passes and the decision reads the flag once.
- A core reset (``rst_n``) during a load clears the flags, the tone count and the write register at
  the same edge, so no flag can stand for a tone that is never written. The sequencer is reset with
  them and starts no window until a buffer fills again.
- An APB reset alone (``presetn``) reaches the loader only through the configuration, which the core
  keeps (section Reset of one domain alone), so a load in progress and its flag go on unchanged.
- The flag gates only ``tone_ready``. The write register takes the beat, its address and its buffer at
  the accept, as in the base, so tone 191 is written at T + 1 into the buffer that it was taken for,
  whatever the flag reads.
- The flag's synchronous reset has priority over the new set term, so a core reset at edge T, with
  ``tone_valid`` held high through it, leaves the flag clear.
- A buffer release clears the flag of the window that is done. The loader takes beats into a buffer only
  while its flag is clear, and ``tone_ready`` is registered, so the first beat into a released buffer
  moves at least one edge after the release and its last beat 192 beats after that. A set and a clear of
  the same flag never meet.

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
more than 600 loads, each copy at the centre of its own loads. The clock gates' test enables take a ``scan_en`` path of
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
all four links. The modem may assert ``rst_n`` at any time, and restarts the front end, the decoder and
the demapper with it. After the reset the front end starts with a new window, the decoder with that
window's first soft set, and the demapper expects that window's first result.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Pass count, blend weight and four noise values are written into programming registers on ``pclk``. A
write to COMMIT copies them into the held copy, sets its valid flag and raises a four-phase request with
the data held. The core captures the copy into its shadow on the request, acknowledges, and applies the
shadow at once while it is idle (as STATUS IDLE defines it in the interface specification, section APB),
and otherwise at its next window start. With the core out of reset, a transfer closes within ten ``pclk``
cycles of the commit. While a request or its acknowledge is open, a commit gets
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

The outline is 1.4:1, wider than tall, at 52% starting utilization (synthesized cells and macros over
the core). The six macros take 8,730 um2. The outline is derived from the synthesized netlist at the RTL
freeze (section Outline below) and set in ``flow/setup.tcl``, where it stays while later netlists move the
area a little. The floorplan stops when the cells and the macros need more than 52% of that core, to the
percent. The floorplan table (x east, y north, um) is kept with the flow in ``flow/floorplan.tcl``, which
places every macro by query, and the measured outline stands in the README.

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

Outline
~~~~~~~

The die is W x H um and the core W x (H - 0.54) um. We round as follows:

- The core spans the full width and stops one row (0.27 um) short of the north and south edges, because
  pdngen drops the vias of a rail that lies on the die edge.
- H is a multiple of 2.16 um, where the rows (0.27 um) and the M4 tracks (0.048 um) meet, so the pairs
  that stand flush north keep their pins on track.
- W is 1.4 H. A step of 2.16 um in H is 3.024 um in W, which is 56 sites, so W stays on the site grid.
- H is the smallest such height at which (cell area + 8,730 um2) / (W (H - 0.54)) rounds to 52% or less.
  This is the floorplan's own stop, so the outline is the smallest that the flow accepts.

Near 150 um one step of H changes the core by 2.9%, more than the rounding band of one percent. The start
therefore lands between about 51% and 52.5%, depending on where the area falls between two steps.
``make outline`` prints the outline for the synthesized netlist of the build folder, and
``make outline CELL_AREA=A`` for a cell area of A um2. Its last line is the setting for ``flow/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2, frozen
     - example
   * - synthesized cell area (um2)
     - 10,437.7
     - 9,432.3
     - 8,000
   * - die (um)
     - 226.8 x 162.0
     - 220.752 x 157.68
     - 211.68 x 151.2
   * - core (um)
     - 226.8 x 161.46
     - 220.752 x 157.14
     - 211.68 x 150.66
   * - starting utilization
     - 52.34%
     - 52.36%
     - 52.46%
   * - one step smaller
     - 223.776 x 159.84, 53.77%
     - 217.728 x 155.52, 53.82%
     - 208.656 x 149.04, 53.99%
   * - strip between the tone and channel pairs (um)
     - 31.2
     - 26.88
     - 20.4

The rule gives 1.1's frozen outline again from 1.1's netlist. Release 1.2's first synthesis (67,264 cells)
gives 220.752 x 157.68 um, which ``flow/setup.tcl`` holds from its RTL freeze on. The aim of about 57,000
cells would have taken about 7,900 um2, close to the example.

The outline shrinks only in the strip between the tone pair (84.0 um tall, flush north) and the channel pair
(46.8 um, flush south), which is H - 130.8 um. Rows in a strip under 14 um get no taps, so the
floorplan stops there, and so does ``make outline``. H must therefore be 146.88 um or more, which the rule
gives down to 6,607 um2 of cells. A smaller netlist would need another arrangement of the west band. The other spans do not depend on the
outline, or have room to spare at the example:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span at 211.68 x 151.2 um
     - needed at two tracks
   * - west, beside the tone pair
     - 130 on M4
     - 82.0 um
     - 12.5 um
   * - west, beside the channel pair
     - 130 on M4
     - 44.8 um
     - 12.5 um
   * - north, at the soft channel
     - 114 on M5
     - 16.0 um
     - 10.9 um
   * - east, below the soft pair
     - 50 on M4
     - 65.2 um
     - 4.8 um
   * - south, east of the channel pair
     - 118 on M5
     - 97.2 um
     - 11.3 um

The tone and soft pairs stand 98.8 um apart at the example, against 14 um needed.

Spare cells
-----------

The base layers carry spare cells, so that a change after tape-out can be made in metal alone. A metal
revision keeps every cell, fill cell and placement of the base and changes M2 to M7, V1 to V6, and M1 only
in the via pads of the pins that it moves (section Limits). The spares are placed in clusters, and an ECO
connects a function from the nearest cluster that has it.

Mix
~~~

The mix follows what an ECO of this design has needed or can be expected to need:

- the window-start change of release 1.1, which rewrote the next-state logic of seven loader and
  sequencer registers with 73 cells, mostly two-input gates, AND-OR and OR-AND terms and inverters;
- the tone flag of the metal revision (section Window start), which moves the set term of two flag
  registers from the write register to the link's accept, a compare and an AND-OR;
- a register added on a datapath or a control signal, which takes a scan flop, a mux built from AOI22
  and an inverter (the kit has no 2:1 mux cell), and hold buffers on its short paths;
- setup and hold repair of the changed paths, which can use only spare buffers and hold buffers, since no
  base cell may be sized.

.. list-table::
   :header-rows: 1

   * - master (``_ASAP7_75t_L``)
     - cluster
     - control group
     - channel cluster
     - reason
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
     - 1 each
     - general logic, compares and enables
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
     -
     - set and clear terms of a flag
   * - ``AOI22x1``
     - 2
     - 2
     -
     - a 2:1 mux with an inverter, AND-OR terms
   * - ``OAI22x1``
     - 1
     -
     -
     - OR-AND terms
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 ``XOR2x1``
     -
     - compares and counter bits
   * - ``INVx1``
     - 3
     - 2
     - 2
     - polarity, mux select
   * - ``BUFx2``
     - 2
     -
     - 2
     - setup repair of a long ECO wire
   * - ``HB1xp67`` to ``HB4xp67``
     - 1 each
     -
     - 1 each
     - hold repair, which needs about 50 ps at SRAM inputs
   * - ``SDFHx1``
     - 1
     - 1
     -
     - a register added in an ECO
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
     -
     - a constant leaf of a changed cone
   * - total
     - 23
     - 12
     - 10
     -

Each cluster also holds the ``TIELOx1`` cells that tie its spares' inputs, one for every 24 inputs. These
are not spares.

Placement
~~~~~~~~~

``flow/spares.tcl`` inserts the clusters after global placement, before the chains are stitched, and
the legalizer then places them with the logic. The placement is found by query:

- Nodes stand on a grid of about 24 um over the core (10 columns of 22.08 um and 7 rows of 22.45 um). A
  node inside a macro's keep-out (the halo and 2 um) moves to the nearest edge of it, and is dropped if a
  node stands within 12 um.
- Nodes inside a pair's channel are dropped, because the channels carry the SRAM input registers and
  their hold buffers under a 50% density limit.
- A node is added at the standard cell farthest from every node, until every cell outside the channels
  lies within 23 um of one. This leaves 2 um for the spread of a cluster's cells around its node.
- A cluster whose nearest cells include at least 100 of the loader, sequencer, staging, APB and
  configuration transfer gets the control group as well.
- Each channel gets channel clusters on its axis, the first 4 um from its closed end and then one every
  24 um towards its mouth, until every cell of the channel lies within 23 um of one.

Distances are Manhattan, from a cell's centre to the spare's centre, with cell centres on a 1 um grid.
Every standard cell lies within 25 um of a spare of each channel function (INV, BUF, HB1 to HB4, NAND2
and NOR2). Every standard cell outside the channels lies within 25 um of a spare of each other function
as well, and every cell in a channel within 60 um, because those spares stand at the channel's mouth.
Run AA measured 49.9 um at global placement and 56.0 um on its final database, where repair had added
hold buffers deep in the channels. The floorplan check measures the figures on the final database and
fails above them. ``reports/spare_reach.txt`` gives the largest distance for each function.

Connection
~~~~~~~~~~

- Combinational spares have every input on a tie cell of their cluster and their output open. They and
  their ties and tie nets are dont_touch, so that no repair sizes, buffers or uses them.
- Spare flops take ``scan_en`` on SE and a tied D. The scan input is left to the stitcher, so they are
  chained, restitched with the tree and shifted like any other scan flop. A spare flop with a tied clock
  would stop its chain, one with SE tied low would load its tied D in every shift cycle, and the floorplan
  check fails an unchained scan flop.
- A spare flop takes a clock that the equivalence check decides: the free-running clock of its domain,
  or a branch gate's (``lane_gate``, ``norm_gate``, ``reest_gate`` and their copies). It never joins the
  leaf of a gate that synthesis made. Behind such gates the check left the next state of 27 unused spare
  flops undecided in run AC, and such a flop could serve only a register under that one enable.
- Global placement decides each flop before the chains are stitched, in this order:

  - a flop with a free-running register of its domain within 9.4 um stays on the free-running clock, and
    one with such a register within 15 um moves beside it. In run AA, 99% of the registers stood within
    9.4 um of their leaf buffer (``runs/r36``), so the tree builder puts the flop on that register's leaf;
  - while a cell lies more than 48 um (the mapper's reach) from every free-running flop of its domain,
    the flop nearest that cell stays free-running at its site;
  - every other flop joins the branch gate of a register within 9.4 um, or moves beside one within
    15 um, and a flop with neither stays free-running at its site.

  The free-running ``clk`` tree has only 454 registers, most of them in the loader and sequencer in the
  north-west and the centre, and cells in the south lie up to 88 um from the nearest one. Free-running
  flops that joined those registers alone would leave such cells out of the mapper's reach, which is why
  the second rule keeps flops of their own there.
- A free-running flop with no register of its clock within 9.4 um leaves the clock while the tree is
  built, so that the builder makes no leaf of spare flops alone, which in run AA gave the four latest
  leaves (``runs/r38``). Afterwards the flops of each such cluster get a leaf buffer of their own, fed
  like the SRAMs from the net above the nearest register leaf, and a tap that is moved up the tree or
  delayed by a buffer towards the registers' mean arrival at SS.
- Every clock gate has ``scan_en`` on its test enable, so a spare flop under a branch gate still shifts.
  A flop on a branch gate's leaf is clocked only while that branch is enabled, so it can take only a
  register under the same branch gate. A free-running flop can take any register of its domain, a gated
  one through a recirculating choice on the register's enable.
- Reach is judged by kind. Every cell outside the channels lies within 48 um of a free-running spare flop
  of its domain (for ``pclk``, every ``pclk`` register), and every register under a branch gate within
  48 um of a spare flop of that branch or a free-running one. No spare flop stands in a channel, so a
  channel cell has the 60 um of the other functions. Hold repair adds buffers deep in the channels, and
  run AE's free-running ``clk`` flops reach 46.8 um outside the channels at global placement and on the
  final database, and 54.5 um inside them on the final database, where the nearest spare flop of any kind
  also lies. A new register deep in a channel is therefore beyond the mapper's reach. The floorplan check fails a spare flop on any other clock and a
  reach above 48 um, at global placement and on the final database, and ``reports/spare_reach.txt`` lists
  the flops of each kind with their reach. The clock report fails a spare flop that arrives outside the
  spread of the other flops of its clock.
- The cluster nearest the APB registers holds two spare flops on ``pclk`` (``spare_<cluster>_SDFH_<k>``
  like the others), stitched into the ``pclk`` chain. Every other spare flop is on ``clk``.
- The tree builder stops on a dont_touch flop, and the resizer cannot buffer a scan hop whose load is a
  dont_touch flop, so spare flops are never dont_touch. Their scan hops take hold buffers like any other,
  and the floorplan check fails a spare flop that a repair has sized. They are sinks of the leaf they join
  and count in the insertion delay, the skew and the chain lengths.
- The hand-off views carry the spare list (instance, master, function, cluster and centre).

Each bit of the ID register's revision field comes from its own tie cell, which synthesis keeps on a net
with one load, the read logic's pin. The flow places a tie of the other value beside each
(``revision_partner_<bit>``, dont_touch), so a metal change flips a bit by moving that one pin to the
partner.

Every spare tie (``spare_<cluster>_TIEHI_<k>``, ``spare_<cluster>_TIELO_<k>``) drives a net of its own
with no load, named ``<instance>_h`` or ``<instance>_l``, and every revision partner drives
``revision_partner_net_<bit>`` with no load. A revision that uses such a tie only adds a load to a net
that the base already has. The sign-off frozen check takes a cell with no signal connection for an
absent one, so a tie whose output was left open in the base counted as a cell added once a revision gave
it a load. Run AA's revision counted its two partners so (``runs/r36``).

Area
~~~~

The starting utilization is counted from the synthesized cells, without the spares, as the floorplan
stops on it (section Outline). The figures below are those of run AC's global placement, with 65 clusters
(56 on the grid, 8 of them with the control group, and 9 in the channels).

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
     - starting utilization
   * - synthesized cells and macros
     - 67,299 and 6
     - 9,432.7 and 8,730.1
     - 52.36%
   * - spares
     - 1,476
     - 154.8
     -
   * - ties of the spare inputs, and the revision partners
     - 129 and 8
     - 5.6 and 0.4
     -
   * - with spares, ties and partners
     - 68,912 and 6
     - 18,323.6
     - 52.82%

The 1,476 spares are 2.1% of the cells and 0.45% of the core. The spare flops, one a grid cluster, one a
control group and two on ``pclk``, add 64 sinks to the ``clk`` tree's 10,927 registers (0.6%), four or five
to each ``clk`` chain, and two to the ``pclk`` chain's 182.

Limits
~~~~~~

A metal revision can do only what these spares allow:

- Signals of the base route on M2 to M7 alone (the floorplan check holds the routing layers), so every
  pin is reached through a VIA12, whose M1 landing pad is drawn with it. A moved pin takes a new VIA12, so
  a metal revision changes M1 as well, in the via pads of the moved pins only. Its masks are M1, V1 to V6
  and M2 to M7. The base layers, V7, V8, M8 and M9 stay as they are. Run AC's revision (30 spare gates
  and a port buffer, ``runs/r36``) changed 13 of 49 GDS layers against run AC's ``final.gds``
  (``scripts/compare_masks.py``), M1 by 0.0214 um2 of via pads in 113 polygons.
- A new register takes a spare flop under the rules of section New registers below. Where no flop that
  it may take is within reach, the revision moves the clock pin of a spare flop of the same domain, which
  changes the base's clock tree.
- Two spare flops stand on ``pclk``, both in the cluster nearest the APB registers. A new synchronizer
  needs two flops of the receiving domain near each other.
- ASAP7 scan flops have no reset. A register with an enable and a synchronous reset takes an AOI22, three
  inverters and two NAND2, most of a grid cluster's simple gates.
- Every spare is LVT and no base cell may be sized, so a changed path that would need SLVT or a larger
  drive cannot be closed in metal. Repair in a revision has only the spare buffers and hold buffers.
- The reach above is to the nearest spare of a function. A change of release 1.1's size (73 cells) needs
  the spares of several clusters, so its gates stand farther apart. The mapper's dry run of that change
  gives the distances that such an ECO meets (``runs/r36``).
- A spare flop is balanced with the registers of the leaf it joined, or on a leaf of its own towards the
  registers' mean arrival, and the clock report holds it inside the spread of the other flops. A spare
  flop whose clock pin a revision moves is balanced with nothing, so its new leaf's arrival must be read
  again before it drives an SRAM input or a port.
- Spare flops under a branch gate (27 in run AE) are clocked only while that branch is enabled, and serve
  only registers under the same branch gate.

New registers
~~~~~~~~~~~~~

A new register takes a free spare flop of its own domain, ``clk`` or ``pclk``, within 48 um of the placed
pins of its cone and of the changed endpoints that read it. It may take only a flop whose clock net the
equivalence check decides:

- a flop on the register's own clock (its innermost gate or a copy of that gate, or the free-running
  tree for an ungated register), which is used as it stands;
- a flop on the free-running tree of its domain, for any register;
- a flop on a leaf of a branch gate (``lane_gate.gate``, ``norm_gate.gate``, ``reest_gate.gate`` or a
  copy ``<gate>_<n>``), only for a register that sits below that branch gate in the patched netlist.

A flop on another branch's leaf would load only while that branch is enabled, and a flop behind a gate
that synthesis made is never taken. A ``clk`` register never takes a ``pclk`` flop, nor the reverse. A
flop on the register's own clock is preferred, and otherwise the nearest flop that the register may take.

A gated register on a free-running flop, or on a leaf of a branch gate above its own gate, keeps its value
through its data input instead of its clock. This recirculating choice loads D = EN ? D_new : Q, where EN
is the register's whole enable and D_new its next state when enabled. The kit has no 2:1 mux and AO22 is
no spare, so the choice is one ``AOI22x1`` with EN and the complement of D_new on one pair, and the
complement of EN and the flop's QN on the other. ``SDFHx1`` has only QN, the complement of Q, so the
AOI22's output is the choice itself. The complement of EN takes an ``INVx1``, and the complement of D_new
comes from the spare-only mapping of the cone. The equivalence check proves a clock gate as an enable, so
it proves this choice the same way.

EN is the register's whole enable: the AND of every clock gate's enable between the register and its clock
port in the patched netlist. A lane, normalization or re-estimation register sits two gates deep there,
below a gate of its own and the branch gate. The select is taken from the nets that the base database has.
The mapper takes the copy of the register's innermost gate nearest to the flop, with every gate above it
in the database, and selects on their enable nets. The tree stage hangs each gate below a branch gate on
the branch's own clock and drives its enable with the AND of both enables (``clock_enable_merge_<k>`` on
``clock_enable_merged_<k>``), so such a register selects on that one net. Each gate of the patched
netlist's path must be one of the database's gates or drive an input of that AND, and the mapper fails
otherwise. On a database before the tree stage the path holds both gates, and the select becomes a
``NAND2x1`` of both enables and an inverter.

Each enable net is tapped once, by the free spare ``BUFx2`` nearest to the gate, and a changed cone that
reads the same net takes it from that buffer too, so the net gains exactly one pin. The gates are clocked
150 to 250 ps ahead of their registers, and the base meets setup at SS by only a few ps. The apply stage
therefore times every other load of a tapped net (the enable pins of the gate and its copies, and the
logic that the net feeds) before and after the tap, and stops on a setup miss at SS. The routed timing
reads these pins again, with every changed endpoint, in both modes at SS, TT and FF, and the stage fails
on a miss among them. A miss can be repaired with spares alone. The same holds for the loads of a port's
net that gains a spare buffer, and a port whose net fans out at once (``scan_en``) is taken at the net of
its buffer tree nearest to the new logic.

Only where no flop that the register may take stands within reach does the revision take the nearest free
spare flop of its domain within 48 um and move its clock pin onto the nearest leaf net of the register's
own clock whose leaf buffer lies within 15 um of the spare. In run AA 99% of the registers lie within 9.4
um of their leaf buffer, and the tree stage keeps every leaf buffer within 20 um of its registers' centre.
The leaf so used is touched and routed again, and the spare flop becomes one of its sinks, so a revision
that moves a clock pin changes the base's clock tree. The sign-off frozen check's ``clock_tree`` item
reports each moved spare flop as a changed sink, and such a revision lists exactly those spare flops under
the check's ``except``, with the reason. The revision fails where no leaf is within the bound.

The hold repair of the apply stage covers the data input of every spare flop that a revision uses, its
scan input, and the scan inputs that its output reaches through buffers, since a moved clock pin shifts
both scan hops.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps that carry no signals,
with macro grids on M5 over the SRAMs' M4 pins. Static drop is within 3% per rail with 4 mW per SRAM.

The modem's bumps feed the block from above. They stand on a lattice whose columns lie over the block's
M9 strap pairs, 21.6 um apart, and whose rows are 43.2 um apart, the first 10.8 um above the core's
lower edge. VDD and VSS alternate along every row and every column, so each rail has a bump every 43.2 um
along a row and every 86.4 um along a column. Each bump's 16 um pad lands on its own rail's M9 strap, and
the drop analysis feeds each pad at three points 7 um apart along that strap. The points are generated
from the power grid by ``scripts/feed_points.tcl`` (``make feed-points``) and stand under ``[power]`` in
the sign-off configuration.

The M9 pairs are counted from the east edge. The east-most pair's VSS strap is centred 6.8 um from it, and
the lowest bump of that column is VDD. The soft pair also stands a fixed distance from the east edge, so
its channel holds the same strap pair and the same VDD bump in the top row on any outline. The north end
of that channel had the worst drop of release 1.1 on both rails. Each row inside the core gives a rail
one bump for every two columns:

.. list-table::
   :header-rows: 1

   * - die (um)
     - strap pairs
     - rows
     - bumps a rail
   * - 226.8 x 162.0
     - 11
     - 4
     - 22
   * - 211.68 x 151.2
     - 10
     - 4
     - 20

Release 1.1 read 2.31% on VDD and 2.06% on VSS at 79.9 mW, of which 42.9 mW was in the SRAMs. We estimate
the drop at the smaller outline as follows:

- The SRAMs see the same accesses, since the function is the same cycle for cycle, so their 42.9 mW stays.
- The other 37.0 mW is scaled by the synthesized cell count (57,000 over 75,162) to 28.1 mW, so the block
  takes 71.0 mW.
- Each bump then carries 3.55 mW against 3.63 mW, and the mean density over the core rises from 2.18 to
  2.23 uW/um2. Near the worst point the strap pair, the bump and the soft pair stand as in release 1.1.

The drop should therefore stay near 2.3% on VDD and 2.1% on VSS, about 0.7 points under the limit. This
is an estimate by scaling. The drop is measured only by the sign-off on a routed 1.2 database with the
workload's power.
