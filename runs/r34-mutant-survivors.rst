R34: the surviving mutants of release 1.2 and the blend unit bench
==================================================================

Release 1.2 left three survivors of the sign-off's mutant draw without a proof or a case (92, 96 and
102), and finding R40 of the design review without a test. This record takes them up on the RTL of 1.2
with the ID revision field of ``dcf97cd`` (``rtl/pic_apb.sv``, ``rtl/pic_id_bit.sv``). Nothing in
``rtl/`` or ``tb/`` changed. The checks ran with ``YOSYS_MAX_THREADS=4``, ``TMPDIR=/tmp`` and at most
four jobs.

Checks
------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/mut``
       at ``dcf97cd``
     - mutants 93.3% (28 of 30, 3 proved equivalent by the command), control 85.0% (17 of 20, 1 set
       aside), survivors 0, 28, 92, 96 and 102, 100 set aside; the numbers of runs S and V
   * - the same at ``28e59cb``, the tree of this record (the commit after it changes only the blend
       unit's generator)
     - the same figures and survivors, mutants in 272 s
   * - ``make mutant-proofs-noise``
     - survivor 92 PROVED, basecase and induction at depth 2 (150 s)
   * - ``make mutant-proofs-noise-fault``
     - DIFFERENT at step 1 on ``denominator_valid_q``, as it must be (5 s)
   * - ``make mutant-proofs-reest``
     - ``reest_quiet.sv`` PROVED by PDR on the original (388 s), then survivor 102 PROVED, basecase and
       induction at depth 2 (456 s; 847 s for both steps)
   * - ``make mutant-proofs-reest-fault``
     - DIFFERENT at step 1 on ``blend_start_q``, as it must be (5 s)
   * - ``make mutant-proofs``, ``mutant-proofs-fault``
     - survivor 28 PROVED, the fault DIFFERENT at step 11 on ``z_load`` (4 s for both)
   * - ``make mutant-proofs-hold``
     - survivor 0 PROVED (108 s)
   * - ``make blend-unit``
     - PASS, 419 RBs, 6,704 entries, 3,716 of them changed by the blend (5 s)
   * - ``make blend-unit-fault``
     - the copy with a truncating clip fails on 337 entries, the first of them the correction of
       2^20 + 9 (5 s)
   * - ``make norm-unit``, ``norm-unit-fault``
     - unchanged by the shared script: PASS, and each fault fails (dropped carry: 12,611 reciprocal and
       79 beat errors; beat half: 154; SINR half: 3)

Survivors
---------

The draw on 1.2 keeps the numbers of the release, so the ID revision field moved none of them.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 0
     - ``seq.loaded_hold_q`` resets to 1
     - proved again here (``make mutant-proofs-hold``, r15)
   * - 28
     - ``seq.passes_q`` taken at frame cycle 10 in place of 2
     - proved again here (``make mutant-proofs``, r15)
   * - 92
     - ``rtl/pic_norm.sv:466``, the condition of ``noise_q <= noise`` inverted, so the noise is taken
       in every normalization step but step 3
     - proved on ``config_sync``, ``seq``, ``norm_gate`` and ``norm`` of 1.2 by k-induction at depth 2
       (``norm_noise_capture.sv``)
   * - 96
     - ``rtl/pic_seq.sv:258``, ``seq.next_q[28]`` (``compute_tone.blend``) inverted
     - the re-estimation gate's part proved, the prefetch's part not proved but caught by the bench check
       of the prefetch edge in a sweep of its own; stays a survivor of the sign-off's draw (below)
   * - 102
     - ``rtl/pic_seq.sv:258``, ``seq.next_q[13]`` (``load_blend``) inverted
     - proved on ``config_sync``, ``seq``, ``reest_gate`` and ``reest`` of 1.2 in two steps
       (``reest_quiet.sv`` by PDR, then ``seq_next_bit13.sv`` by k-induction at depth 2)

A register mutant inverts the flop's output for every reader, its own hold path included, so in the
mutant's view bit b of ``next_q`` alternates in frame cycles 0 to 10, is inverted in cycle 11 and right
again in cycle 12, where ``current_q`` takes it. The patches in ``tests/mutants`` model it that way, as
the command's mutated netlist does (``build/ci/mut/mutants/mutated.v``).

Mutant 92. The active noise changes only at an apply, which falls in cycle 0 of a window's first frame
or while the core is idle. A tone is in normalization steps 1 to 11 in frame cycles 2 to 12 and in step
12 in cycle 0 of the next frame, so no apply meets steps 1 to 12, and the denominators read the noise in
steps 5 to 12. The original holds the configuration's value from step 4, the mutant from step 1. The
denominator and the reciprocal load in every cycle, so the miter compares them where their valid bits
mark them, and the SINR products where they take the estimate multiplier. 1.1's invariants carried over
with the names of 1.2's reciprocal and its one-step-later interference count.

Mutant 102. Only the re-estimation clock enable reads ``next_q.load_blend``, and ``current_q`` takes the
right value, so the mutant's clock opens in extra cycles and never closes where the original's is open
(when ``next_q.load_blend`` is set, the pending tone is a blend tone, which keeps the enable up). PDR
first proves on the original alone that re-estimation is idle, with nothing arriving, whenever its gate
is shut. The miter assumes that, and holds every register equal except those that load in every
cycle, which it compares only where their valid bits or reciprocal steps read them. 1.1's proof of the
same bit (its survivor 100) carried over with the registers of 1.2's unit: the guard, index and entry
pipelines of 1.1 are gone and the factors sit in a ring, which is compared in every cycle.

Mutant 96
---------

``next_q.compute_tone.blend`` is read only together with ``next_q.compute``, which is low in frame cycles
0 to 10, so the mutant differs from the original in cycle 11 alone, in two places:

- the re-estimation clock enable, which the mutant raises for one cycle before a tone of another pass,
  and lowers for one cycle before a blend tone that follows a stall with nothing else of a blend pass in
  flight. In both cases re-estimation is idle with nothing arriving, which we read from the RTL (the
  proof of 102 covers only extra cycles).
- the prefetch hold ``blend_coming`` for the last tone of an RB. In a blend pass the next RB's word is
  prefetched a few frames after the RB's first tone and held until the next boundary, so no prefetch
  waits at the last tone (read from the RTL). Before the last tone of a window's last pass, the prefetch
  of the next window's RB 0 can be waiting for that word, and if the loader writes it in cycle 10, the
  original prefetches in cycle 11 and the mutant in cycle 12.

The second case changes no port. The next window's tone 0 loads only once all its channel beats are
in. The original then takes the path of the specification (section Window start), where RB 0's prefetch
and channel powers end at least 32 cycles before the window's last channel beat, and the mutant's path
is one cycle longer. The loader's next write comes at least five cycles after RB 0's, so neither
prefetch meets it, and STATUS shows the core busy while the loader holds a part of a window. We found no
port at which a testbench case could catch the mutant.

A proof would have to carry the one-cycle lag through the staging register, the channel SRAM and the
channel powers of normalization, and bound the loader's progress against the powers' latency. The
sign-off's cut (``seq`` and ``reest``, with the loader's flags as free inputs) finds the early and late
prefetch at ``chan_access``, which ``pic`` never shows at a port. We did not write that proof, and no
bounded check was run, because a search from reset reaches the last tone of a window only after about
2,500 cycles. 96 stays a survivor. The bars of the sign-off (26 of 30, 14 of 20) are met with it.

Mutant 96 by its two readers
----------------------------

We took 96 up again and split it at its two readers. The intermediate design G
(``tests/mutants/seq_blend_gate_cycle11.patch``) inverts the compute tone's blend bit in cycle 11 for the
re-estimation clock enable only. The mutant itself is ``tests/mutants/seq_next_bit28.patch``, modelled
as the patch of 102 with bit 28 in place of 13. Equivalence at the ports of ``pic`` is transitive, so 96
is proved once G is shown equal to the original (the gate step) and the mutant equal to G (the prefetch
step). Only the gate step is proved.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make mutant-proofs-seq96-gate``
     - ``reest_quiet_cycle11.sv`` PROVED by PDR on the original, then G PROVED, basecase and
       induction at depth 2 (PDR 1,210 s, miter 225 s, 1,438 s for the target)
   * - ``make mutant-proofs-seq96-gate-fault``
     - DIFFERENT at step 1 on ``blend_start_q``, as it must be (5 s)
   * - ``prove_mutant.py --blocks config_sync,loader,seq,staging,reest_gate,reest --pdr --invariants
       tests/mutants/prefetch_cycle11.sv``, by hand
     - undecided, time-out after 3,000 s (``--limit 3000``)
   * - ``make mutant-proofs-reest``, ``mutant-proofs-reest-fault``, again after the shared includes
     - ``reest_quiet.sv`` and survivor 102 PROVED again (621 s for both steps), the fault DIFFERENT at
       step 1 on ``blend_start_q`` (4 s)

Gate step. G's enable differs from the original's only for the clock edge that ends cycle 12. The PDR
step proves on the original alone that re-estimation is idle, with nothing arriving, whenever either
enable is low. The miter assumes that, allows the two enables and gate latches to differ in cycle 12
(and the latch in cycle 0 while the clock is high), and compares the re-estimation registers under their
valid bits as the proof of 102 does. That comparison and the idle condition now sit in
``reest_data_same.svh`` and ``reest_idle.svh``, which 102's files include as well.

Prefetch step. The mutant and G differ only in ``blend_coming`` in cycle 11, before the compute frame of
an RB's last tone. ``prefetch_cycle11.sv`` states on the original what the analysis above read from the
RTL: before a blend pass's last tone the prefetch is held for another reason, so the mutant never
prefetches early, and outside a blend pass the original prefetches there only RB 0 of the next window,
written by the loader in cycle 10, with the loader's next write no earlier than cycle 15. A first run on
``config_sync``, ``loader``, ``seq`` and ``staging`` was stopped after 25 minutes without a verdict. It
took ``blend_done`` free, which keeps the channel state in its blend until any cycle, so the first claim
does not hold on that cut. The run in the table adds re-estimation and its gate and did not decide
either, so both claims still rest on reading the RTL.

The miter of G against the mutant was not written. It needs, beyond the tools of the other proofs:

- the cut ``config_sync``, ``loader``, ``seq``, ``staging``, the channel SRAM pair, ``norm_gate`` and
  ``norm``, with G as the base, which ``prove_mutant.py`` cannot take yet (it compares against the
  repository's RTL);
- the SRAM pair as an uninterpreted memory. The original's read data is free. The mutant's is the
  original's when both read the same address in the same cycle, the original's last read of that
  address when no write has come to it since, and free otherwise. This is sound because the miter holds
  the two copies' writes equal, and a read returns the last word written to its address;
- the lag of the channel power count. The mutant's count starts a cycle late, so it runs none or one
  square behind the original's, one when the cycle after the original's ``stage_valid`` is free of beats
  and weight products. Its last square can then come up to five cycles after the original's. The squares
  of one entry meet in the two copies in different cycles, so the shared multipliers and adders need a
  memory of the original's last square operands and results;
- a cycle count in the invariants that bounds the lag against the loader. The mutant's powers must be
  ready before the next window's last channel beat, at least 14 words of four beats after cycle 15,
  while the count needs 16 free cycles and at most two tones' beats remain.

96 stays a survivor. No bounded check was run, for the reason above.

Mutant 96 against the prefetch edge
-----------------------------------

Instead of the prefetch step's proof, the specification now gives the edge of the read that the mutant
moves (section Window start). The next window's RB 0 is read (chip enable with read at {0, slot, RB 0})
as the first read of that address after the loader's write, exactly at the later of W + 2 and F. W is the
loader's write and F the edge that ends cycle 5 of the frame after the current window's last boundary load
frame. Both terms come from the steps that the specification already had: the RB 0 path from b + 1 to
b + 3, and the H and p writes of a boundary frame up to cycle 17. The RTL in ``rtl/`` keeps the rule in
every run below.

``tests/late_window/prefetch_check.sv`` is bound into ``pic`` beside the bench. It watches the channel
SRAM's chip enable, write enable and address, and finds the load frame of tone 180 by the tone SRAM's read
together with ``tone_load``, which the specification puts in frame cycle 1. The active pass count tells it
which tone 180 is the window's last boundary load. It fails when the next window's RB 0 is read before
the staging register is free or before the loader wrote it, at any edge other than the rule's, or not at
the rule's edge. It prints every read that it checked with the term that set its edge. Blend write-backs
go to the running window's slot, so a write to the next window's RB 0 address is always the loader's.

The stimulus had to be new. The late-window bench holds only window 1's last channel beat, so RB 0 is
written during window 0's first frames and F sets the read. Of the sign-off bench's runs only
``late_decoder`` holds window 1's words, and only until RBs of window 0's blend pass, long before the last
pass. ``tests/late_window/rb0_link_bench.patch`` adds ``+link=rb0`` to the sweep's
copy of the bench, which holds the fourth row of window 1's RB 0 to the edge b = R + N, with R the first
result beat of window 0's last tone, while the later rows follow as soon as they can be taken. At
b = R - 27 the loader writes the word in cycle 10 of the frame that loads tone 191, which is the case of
the mutant. ``make late-window-prefetch`` sweeps b from R - 40 to R - 14 at pass counts 1 to 3, which puts
the write in every frame cycle at least twice, and then runs the sign-off bench's 12 runs on the same
build with the check. ``make late-window-prefetch-fault`` runs the sweep on a copy with
``tests/mutants/seq_next_bit28.patch`` and must fail on the check at b = R - 27 alone in each case. Both
are in CI's short steps, after ``blend-unit-fault``.

.. list-table::
   :header-rows: 1

   * - command (at ``e8416d9``, ``LATE_WINDOW_JOBS=2 LATE_WINDOW_BUILD_JOBS=2``)
     - result
   * - ``make late-window-prefetch``
     - PASS. 81 of 81 sweep runs keep the edge and the late-window rule, every read set by the write, in
       frame cycles 0 to 12 (two runs each, three in cycle 10). The 12 sign-off bench runs pass with 2 to
       5 reads checked each, 37 in all, 22 of them set by the last boundary load. 68 s (build 53 s, sweep 11 s)
   * - ``make late-window-prefetch-fault``
     - the mutant fails at b = R - 27 in each of the three cases and nowhere else (78 of 81 runs pass),
       as it must. 67 s (build 55 s)
   * - the same sweep from b = R - 180 to R + 20, by hand, on the RTL and on the mutant
     - RTL: 603 of 603 runs pass. F sets the read up to b = R - 165 and the write from R - 164 on, and
       window 1 goes back to back up to b = R - 102 (134 s). Mutant: fails at b = R - 27 alone in each
       case (118 s)
   * - the sign-off bench's 12 runs on the mutant's build, by hand
     - all pass with the check, because none reaches the case
   * - ``make late-window``, ``late-window-fault`` with CI's cases, after the sweep's changes
     - PASS (134 s), and release 1.0's RTL fails 351 of 609 runs, as it must (125 s)
   * - ``signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/front``
       at ``e8416d9``
     - the same mutant figures as above, 93.3% and 85.0%, survivors 0, 28, 92, 96 and 102 (mutants in
       282 s)

The mutant's lines in the fault run, one for each case:

.. code-block:: text

   late_window_pass1 rb0: beat -27 failed without a rule verdict: FAIL at edge 3077: slot 1 RB 0 not read at edge 3077, the rule's edge (write at 3075 in frame cycle 10, staging register free from 2940)
   late_window_pass2 rb0: beat -27 failed without a rule verdict: FAIL at edge 5573: slot 1 RB 0 not read at edge 5573, the rule's edge (write at 5571 in frame cycle 10, staging register free from 5436)
   late_window_pass3 rb0: beat -27 failed without a rule verdict: FAIL at edge 8069: slot 1 RB 0 not read at edge 8069, the rule's edge (write at 8067 in frame cycle 10, staging register free from 7932)
   mutant 96 fails the prefetch check at b = R - 27 alone, as it must

96 is now caught, but only by this check. The sign-off's bench is the locked bench alone, which never
reaches the case, so the command's draw still lists 96 as a survivor and its figures do not change. The
check stops the run at the rule's edge, so the mutant's own read one edge later was not seen in these
runs. It was read from the RTL above.

Blend unit bench
----------------

``tests/blend_unit/pic_blend_unit_tb.sv`` drives ``pic_reest`` as the sequencer does in a blend pass:
tone t's soft means with ``energy_valid`` in cycle 1 of its load frame, its four antenna rows of lane
products in cycles 8 to 11 of the frame after its compute frame, and ``blend_start`` in cycle 9 of the
last tone's correlate frame. Loads wait for the compute of the tone before, stalls add whole frames, and
an RB's first tone never loads in the blend frame, so 380 of the 418 RB changes are back to back and the
next RB's first products meet the reads of row 3. The bench holds the staging register: it holds a
random word until the capture in cycle 3 of the blend frame, and the blend's own entries after it. Each
entry is checked against the model's ``blend_rb`` and must come in cycle 14 + i of the blend frame, and
``blend_done`` in cycle 30. The data buses carry random values while their valid is low.

``tests/blend_unit/gen_vectors.py`` writes the vectors from the model. Each RB is given E_l, C'[a][l]
and h[a][l], and the generator finds 24 means of 10 bits whose squares add up to E_l and splits C' into
12 products within +-2^25. Nineteen edge RBs come first:

- corrections of 2^20 + 9 and -(2^20 + 9) at h = 0 and at both ends of h, and of 2^18 and 2^18 + 1 (y at
  and past its 20-bit limit), at k = 10, 10, 12 and 13;
- sums h + correction of 32766 to 32769 and -32767 to -32770 at four exponents up to the largest E;
- C' f exactly on a rounding half (it rounds up) and one C' below it;
- the guard at E = 0, 1023, 1024 and 1025 with C' at +-12 x 2^25;
- every k of 10 to 22 at 2^k and 2^(k+1) - 1, and E = 24 x 512^2, at weights 1 and 255;
- weight 0 with C' at its limits.

400 random RBs follow, with E drawn by octave (one layer in ten under the guard), C' by bit length up to
12 x 2^25, h at its ends or random, and one entry in seven placed at a 16-bit edge or a rounding half.
Near the top of the range not every E is a sum of 24 squares of 10-bit means, and a drawn E steps down
to the next one that is.

The fault ``tests/faults/blend_unit_truncated_clip.patch`` removes the clip's saturation, so that it keeps
bits 19:0 of y. The bench then reports entry 0 of RB 0 as I 9 and Q -9 against 32767 and -32768, the
case of R40, and 337 entries in all. Two more faulty copies were run by hand and not kept: without the
rounding half as the carry in, 2,622 entries fail, and with the guard at k < 9, 95.

With ``rtl/pic_reest.sv`` taken from ``v1.1`` by a scratch patch, the bench passes as well, so 1.1's
unit and 1.2's agree on these vectors. That is not the exhaustive comparison that the SAT miter of r30
was to give, which stays undone.

The two unit benches now share ``scripts/run_unit_bench.sh`` (``norm`` or ``blend``), which replaces
``scripts/run_norm_unit.sh``. CI runs ``blend-unit`` and ``blend-unit-fault`` after
``norm-unit-fault`` in the function lane, about 11 s together.

Not checked
-----------

- Mutant 96's prefetch step, as above. The bench check catches the mutant but proves nothing for other
  stimulus.
- The check covers the read of the next window's RB 0 only, not the prefetches within a window or the
  blend's read and write-back. None of the 81 sweep runs had a loader write held by a sequencer access.
  The bench's ``late_decoder`` run has such waits, but nothing shows whether one of them was the write
  of a next window's RB 0, so W later than b + 1 is not known to be exercised.
- The proofs start from zero in the registers without a reset and take the other inputs of their units
  free, as in r15. The proofs of 92 and 102 and their faults stay out of CI for time; CI still runs the
  proof of 28 and its fault.
- The two new faults change a register at reset, so they show that the miters compare the units, not
  that the invariants are tight.
- ``make ci`` was not run as a whole. The new steps were timed alone, not beside global placement.
