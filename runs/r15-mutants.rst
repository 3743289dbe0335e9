R15: the surviving mutants
==========================

Run: ``signoff run signoff/pic.toml --only mutants -j 4`` on commit ``30d6a43``.

::

    PASS  mutants      2 of 2 items passed, 508 s
            note: survivor 0 (all): rtl/pic_seq.sv:272: bit 0 of a constant inverted in 'if (rst) begin', in the logic of seq.loaded_hold_q
            note: survivor 28 (all): rtl/pic_seq.sv:325: seq.cycle_q[3] inverted in 'cycle_q == 4'd2', in the logic of seq.passes_q
            note: survivor 92 (control): rtl/pic_norm.sv:311: 'tone_step_q == 4'd3' inverted as the condition of 'noise_q <= noise;', in the logic of norm.noise_q
            note: survivor 95 (control): rtl/pic_seq.sv:256: seq.next_q[28] inverted
            note: survivor 100 (control): rtl/pic_seq.sv:256: seq.next_q[13] inverted

The five survivors of R05 survive under the same numbers. R05 argued that each is equivalent in
``pic``. None is equivalent in its own module, because each depends on what the rest of the block feeds
it, so the sign-off command's per-module proof cannot replace them. We proved three of them equivalent on
the part of ``pic`` that they need (28, 92, 100 and 0). Mutant 95 is not equivalent: it can start a window
one frame later, which no rule of the specification fixes, so no bench test written from it can catch
the change.

Proof method
------------

``tests/mutants/prove_mutant.py`` cuts the named instances out of ``rtl/pic.sv`` as ``pic`` wires
them. A signal that they read and do not drive becomes a free input, and one that they drive and the
rest of ``pic`` reads becomes an output. The original and a copy with the mutant's patch (in
``tests/mutants``) are built side by side on the same inputs, and SymbiYosys proves by k-induction
(Yices, depth 16 unless stated) that every output matches in every cycle. The first cycle is in
reset, ``scan_en`` is held low, registers without a reset start at zero on both sides, and behind a
clock gate the registers run on a free clock. Because the cut leaves the outside inputs free, a proof covers every
behaviour of the rest of ``pic`` and more. For the induction, every register outside a named list is
held equal on the two sides, and the mutant's own invariants (a short file per mutant) say how the
listed ones may differ. An output that ``pic`` reads only under a valid bit can be compared under it
(``--qualify``). A large combinational block can be shared (``--share``): the mutant's copy then gives
the original's output whenever its inputs match, and any value otherwise, which every real block
does, so the solver never compares two multipliers gate by gate. A block with register stages is shared
as ``PATH:STAGES``: the mutant's copy gives the original's output only when its inputs matched at each of
the last STAGES edges of its clock. A valid given to ``--qualify`` can be an expression of outputs.

``make mutant-proofs`` (28 and 92, about 4 minutes) and ``make mutant-proofs-reest`` (100, 20 to 25
minutes) run the proofs, and ``make mutant-proofs-fault`` checks that a mutant moving the accumulator load
from frame cycle 10 to 9 is found different (cycle 11, on ``z_load``). CI runs the first and the fault
in its function lane, which still ends well before the layout lane. The second is run by hand, and so
is ``make mutant-proofs-hold`` (mutant 0, about 4 minutes), because it would nearly double the CI step.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 28
     - ``seq.passes_q`` taken at frame cycle 10 in place of 2
     - proved equivalent on ``config_sync`` and ``seq`` (4 s). The two copies differ only in cycles 3
       to 10 of a window's first frame. The configuration cannot change then, because it applies only
       at a window start or when the core is idle, and the load pointer stands at tone 1 of pass 0,
       where the pass count is not read.
   * - 100
     - ``seq.next_q`` bit 13 (``load_blend``) inverted
     - proved equivalent on ``config_sync``, ``seq``, ``reest_gate`` and ``reest``, in two steps
       (``make mutant-proofs-reest``, 20 to 25 minutes). The mutant's view of the bit alternates in
       frame cycles 0 to 10 and is inverted in cycle 11, so its re-estimation clock opens in extra
       cycles, never fewer. First, PDR proves on the original alone that re-estimation is idle, with
       nothing arriving, whenever its gate is shut (``reest_quiet.sv``, 3 minutes). Second, the miter
       assumes that and proves, at depth 2, that every register outside the pipeline matches and that each
       pipeline register matches whenever its stage is valid (``seq_next_bit13.sv``, 16 to 20 minutes). The
       entry and its index are compared only with ``blend_entry_valid``, because the staging register
       takes them only then.
   * - 95
     - ``seq.next_q`` bit 28 (``compute_tone.blend``) inverted
     - not equivalent, and left a survivor. Outside frame cycle 11 the bit is read only with
       ``next_q.compute``, which is low then. In cycle 11 the mutant opens the re-estimation clock when
       the computed tone is not a blend tone, as mutant 100 does, and it reverses the next-frame term of
       the prefetch hold for the last tone of an RB. When the next window's channel completes in cycle
       11 of the frame that decides the last tone of a window, the original prefetches its RB 0 in that
       cycle and the mutant one cycle later. A co-simulation of the two copies of ``config_sync``,
       ``seq``, ``staging``, ``norm_gate`` and ``norm``, with the channel held back to that cycle, showed
       the mutant's prefetch a cycle late and its first tone load of window 1 at least a frame late
       (cycle 8,750, seed 1). The window starts later, with the same results. At that input the original
       itself already misses back to back, so no rule of the documents fixes which start is right (see
       below).
   * - 92
     - capture condition of ``norm.noise_q`` inverted
     - proved equivalent on ``config_sync``, ``seq``, ``norm_gate`` and ``norm`` at depth 2 (4 minutes,
       ``norm_noise_capture.sv``). The noise changes only at an apply: in cycle 0 of a window's first
       frame, seen from cycle 1, where that window's tone 0 loads (step 0), or while the core is idle
       and no tone is in normalization. The original takes it in step 3 and the mutant in every other
       step, and both hold the configuration's value in steps 4 to 11, the only steps that read it. The
       denominator and the reciprocal pipeline load in every cycle, so they are compared only where a
       valid bit marks them, and the beat data only with ``beat_valid``, as the result FIFO takes it.
   * - 0
     - ``seq.loaded_hold_q`` resets to 1
     - proved equivalent on ``seq``, ``lane_gate`` and the four lanes at depth 2 (``make
       mutant-proofs-hold``, 3 minutes 24 s, ``seq_loaded_hold_reset.sv``). The mutant keeps
       ``loaded_hold_q`` inverted, so every decided slot names the other hold and each lane holds
       ``hold_q[0]`` and ``hold_q[1]`` swapped. A slot that no decision wrote is zero on both sides, and a
       hold select taken from it (the first frames after a reset) feeds only products that nothing
       takes. The products are compared where the register file takes the cross-lane sum (``write_enable[0]``
       with ``write_sum``) or the correlation takes them (``corr_valid``), and z with ``z_valid``. The
       16 multipliers are shared with two register stages, and flags on the lane clock carry the match
       through the complex combine and the accumulator.

Mutant 95 at the ports
----------------------

At ``efba04e`` (the RTL of ``3609677``) we repeated the comparison with the whole block, in a scratch
copy of the top-level testbench built with Verilator, on ``pass1`` and on window 1 of ``workload``. Every input is offered as soon as it can be taken, except
the last channel beat of window 1, which waits for a set cycle, and ``res_ready`` stays high. We moved
that beat cycle by cycle around the end of window 0 (190 cycles for ``pass1``, 90 for ``workload``) and
measured the gap between the first result beat of window 0's last tone and the first result beat of
window 1 (13 is back to back). Cycles are those of the ``pass1`` run, where the first beat of window 0's
last tone comes at cycle 3,101. ``workload`` gives the same rows, shifted to its own cycle 5,597.

.. list-table::
   :header-rows: 1

   * - last channel beat (cycle)
     - before the last tone's first beat
     - gap, original
     - gap, mutant
   * - up to 3,048
     - 53 cycles or more
     - 13
     - 13
   * - 3,049 to 3,061
     - 52 to 40
     - 26
     - 26
   * - 3,062 to 3,073
     - 39 to 28
     - 39
     - 39
   * - 3,074
     - 27
     - 39
     - 52
   * - 3,075 to 3,087
     - 26 to 14
     - 52
     - 52
   * - 3,088 to 3,100
     - 13 to 1
     - 65
     - 65

Results were bit-exact in every run on both copies. The mutant differs in one cycle of the 13, where
the beat moves in frame cycle 9 and the loader's write completes the window in cycle 11. There the
original prefetches RB 0 of window 1 in cycle 11, its channel powers are ready in time for the
decision 25 cycles later, and window 1's first result comes at 3,140. The mutant prefetches in cycle
12, misses that decision by one cycle, and gives its first result at 3,153.

The interface specification (section Throughput) says that windows run back to back when the next
window is loaded while the current one runs. Read plainly, the original breaks this from a last beat
at cycle 3,049. Window 1 is then complete at the ports while window 0 still has tones 189 to 191 to
compute, and the gap is 26. With the beat 13 to 1 cycles before the last tone's first result, four
frames are lost. At cycle 3,074 both copies miss the rule. The specification (section Memories) says
only that pass 0 starts when all tones and channel beats of the window are in, and the load-frame rules
(section Load and drain frames) wait for the staging word and its channel powers, for which no latency
is given. A testbench case written from the documents therefore cannot tell the two copies apart, and
we added none.

The ports can show the difference. When the original misses back to back, its first result of the
next window comes 66 to 78 cycles after the last channel beat, depending on the frame phase, and the
mutant's comes 79 cycles after it in its one cycle. A stated rule in port terms would decide the case,
but that is a change to the specification or the design, not a test. The miss of the back-to-back
rule is listed as open in the README.

``signoff run signoff/pic.toml --only mutants -j 2`` at ``efba04e`` passed (2 of 2 items, 824 s) with
the same five survivors; survivor 92 is now reported at ``rtl/pic_norm.sv:312``.

What was not checked
--------------------

- The proofs start from zero in the registers that have no reset, as the sign-off command's own proofs
  do. A start with any equal values was not covered.
- The cut units take their other inputs free. That covers ``pic``, but a mutant that is equivalent
  only because of a partner's timing is then reported as undecided, never as proved.
- The proof of mutant 0 leaves the register file, the cross-lane sum, normalization and
  re-estimation outside the unit and reads the lane outputs through the valid bits listed above. That
  those blocks take the products and z only then was read from their RTL, not proved.
- ``make mutant-proofs-hold-fault`` runs mutant 0 with one more change (``tone_load`` set by reset)
  through the same unit, sharing, valids and invariants, and must find it different. It does, at step 1
  on ``tone_load`` (34 s). A first fault with the accumulator load's bit 0 inverted was left
  undecided (basecase passed at depth 2, induction failed on the z invariant), because the z load
  comes more than two steps after reset. Undecided is a failure of the proof, never a pass, but it shows
  that at depth 2 the basecase only finds differences within two steps of reset, and the induction
  catches the rest without a trace.
- The older fault check (``make mutant-proofs-fault``) still reports its mutant different.
- With the carry-select adders of R19 in the lane and the weight product, ``make mutant-proofs`` (2
  minutes 42 s) and ``make mutant-proofs-hold`` (3 minutes 28 s) prove their mutants again at
  ``3802b97``, and ``make mutant-proofs-reest`` (about 15 minutes on this machine) proves mutant 100
  and its invariant file again at ``991cd14``.
- A bounded search with the same unit (``--search``, 41 steps of the free clock from reset, about
  20 cycles, 25 minutes) found no difference before the proof was written.
- The co-simulation of mutant 95 ran scratch testbenches that are not kept. The record above gives the
  cycle and the steering that show the difference. The sweep at the ports covered pass counts 1 and 2
  and only the channel link. A late tone link and blend passes were not swept. That the mutant changes
  no prefetch in a blend pass was read from the RTL.
- All five stay survivors for the sign-off command, which cannot see these proofs. The bars (26 of 30
  over all modules, 14 of 20 in control logic) are met with them, so no pending row is needed.
