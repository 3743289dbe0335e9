Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the
requirements and the plan alone. A second reading of the plan later added five cases (R17 to R21). The
window-start ECO of release 1.1 (R24) was reviewed from the specification, the interface specification
and the patch alone, at reset of one domain, a configuration applied between windows, a drain at a pass
end and a blend pass. The review showed no functional fault and two wording faults (R25, R26). Each
finding below gives the failing case, its severity, the fix and the test or run that covers it. The last
column names a test only once it exists; its status is in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At two passes, frame 191 of pass 0 loads the first soft word of pass 1, which the decoder can send
       only after frame 191's own results. Draining instead lets A(191) overwrite e(190) before C(190)
       reads it. The block deadlocks at every pass end when the decoder waits for the whole pass.
     - serious
     - Next-tone loads happen only when the tone's inputs are present. Stalls fall between frames, and
       load and drain frames finish the work.
     - bench ``+test=late_decoder``; frame-table check (load and drain frames)
   * - R2
     - At two passes the re-estimate changes nothing, and the last pass's blend of RB 15 lands in the
       channel slot that the loader already fills for window W+2.
     - serious
     - Blend only in passes 1 to P-2. Re-estimation acts from three passes on.
     - bench ``+test=late_decoder`` (P=3), ``+test=pass4``, ``+test=res_end``
   * - R3
     - Clock gates keep registers behind them out of reset, and the output FIFO stops between windows,
       so the head beat repeats while ``res_ready`` is low.
     - serious
     - Every gate is forced open in reset. The output FIFO and ``res_valid`` run on the free-running
       clock.
     - bench ``+test=res_end``; four-state reset simulation ``scripts/run_reset_x.sh`` (gate-shut fault)
   * - R4
     - A core reset alone after 100 of 192 tone beats restarts the loader at tone 0 while the front end
       goes on at beat 100, so every later window is rotated.
     - serious
     - A core reset is a window-level restart of the block and all its link partners, stated in the
       specification and followed by the bench.
     - bench ``+test=core_reset``
   * - R5
     - Configuration writes 10 ns apart split across a window start, and ``presetn`` changes the held
       data under a raised request, so the core takes a mixture.
     - serious
     - Programming registers, a commit into a held copy, and a held copy that ``presetn`` leaves alone.
     - bench ``+test=config``, ``+test=apb_reset``
   * - R6
     - After ``rst_n`` alone the core runs on reset values while APB still shows the old pass count.
     - serious
     - Core reset seen on ``pclk`` (STATUS CORE_RESET), held copy sent again when it ends, no window
       before a configuration.
     - bench ``+test=core_reset``
   * - R7
     - The first macro sketch needs 199 to 207 um along a 196 um north edge and leaves a 9.2 um strip for
       re-estimation.
     - serious
     - Floorplan drawn to scale from the LEF sizes, with the pairs in three corners and a 14 um west band.
     - floorplan and placement runs; ``scripts/check_floorplan.py``
   * - R8
     - The channel pair's 16 um channel holds 562 um2 of rows against 500 to 580 um2 of registers and
       hold buffers, with about 1,030 nets through its mouth.
     - serious
     - A 32 um channel.
     - placement density and global-route congestion at the channel
   * - R9
     - The blend was given 156 cycles, but C[j][l] is final at 8 + j and overwritten at 21 + j.
     - minor
     - Blend one complex entry a cycle from cycle 9 to 24, with f_l formed beforehand.
     - frame-table check; bench ``+test=pass4``
   * - R10
     - The layer energy |s_l|^2 had no multiplier, and on the lanes it would make a 14-cycle frame.
     - minor
     - Two small squarers in the re-estimation unit.
     - bench ``+test=pass4``
   * - R11
     - With a write-port flop after rounding, an entry is readable a cycle late and p_l or H row 3 is
       read stale at an RB boundary.
     - minor
     - The port flop holds the t+4 sum and the entry loads at t+5.
     - frame-table check
   * - R12
     - ``tone_ready`` as a register cleared synchronously stays high at the first edge of a core reset,
       so a beat is taken by logic in reset.
     - minor
     - The four handshake outputs are gated by the synchronized reset after their registers.
     - bench monitors in every run; four-state reset simulation
   * - R13
     - The kit's ``fakeram7_64x256`` model is an empty black box, and the ``fakeram_256x128`` model ORs
       writes.
     - minor
     - Own models of both macros.
     - every bench run; the loader and soft-writer clashes in ``+test=late_decoder``
   * - R14
     - Stage t+4 is a five-operand sum, about 746 to 777 ps derated at LVT against 738 ps.
     - minor
     - No enable mux in that stage, SLVT allowed there.
     - placed timing at SS
   * - R15
     - An LVT tree measured about 300 ps at this size, and a gate adds 31 to 50 ps, against a 350 ps cap.
     - minor
     - Gates high in the tree, SLVT clock buffers where needed.
     - clock report at both corners (not built yet)
   * - R16
     - The flop and cell counts were low: about 9,000 flops and 2,500 to 5,400 hold buffers.
     - minor
     - 9,000 sinks and a 204 x 146 um outline, replaced by the first synthesis.
     - first synthesis, ``runs/``
   * - R17
     - A pass-count commit is not tied to a known window. If the block applies three passes to window
       w+1 while the decoder expects them from w+2, both wait forever or every later window is shifted.
     - serious
     - The specification fixes a drain protocol for pass-count changes (IDLE, commit, APPLIED) and the
       core applies a configuration only at a window start.
     - bench ``+test=apb`` (pass count 1 to 4 by the drain protocol), ``+test=config`` (noise and weight)
   * - R18
     - A drain frame's blend reads RB 15's old word into the staging register that already holds RB 0's
       prefetch for the next pass, so RB 0 is detected with RB 15's matrix.
     - serious
     - The staging register carries a tag. The blend takes it and clears the tag, the word is prefetched
       again, and the next load frame waits for it.
     - frame-table check (staging ownership); bench ``+test=late_decoder``
   * - R19
     - The soft SRAM is read by a pass while the decoder still writes it, and a single-port macro has no
       rule for the clash.
     - serious
     - The sequencer's read wins. The writer keeps its word, writes it later and lowers ``soft_ready``
       while its register is full.
     - bench ``+test=late_decoder`` (soft words at every frame phase), ``+test=stalls``
   * - R20
     - After power-up the held copy holds random bits, and the core takes it as a configuration when
       ``rst_n`` ends.
     - serious
     - A valid flag for the held copy, cleared by ``presetn`` and set by a commit. The copy is sent after
       a core reset only when it is valid.
     - bench ``+test=config`` (power-up without a commit), ``+test=apb_reset``
   * - R21
     - A second commit during an open handshake is lost or changes data under a raised request.
     - serious
     - A commit during an open transfer gets ``apb_slverr`` and changes nothing, and STATUS shows BUSY.
     - bench ``+test=apb``
   * - R22
     - The lane stage from the complex combine to the product register takes 847.8 ps at SS with SLVT on
       every cell (95.4% of the period) in run F. Synthesis rebuilt its two 32-bit carry-propagate adds as
       long carry chains.
     - timing
     - Both adds use the carry-select adder whose section sums are kept as cut points, as the other wide
       adds of the block do. The stage boundary and the six-cycle loop are unchanged, and the new lane is
       proved equivalent to the old one.
     - R19 in ``runs/``; bench, coverage and mutants in the sign-off run of run H
   * - R23
     - The interference weight's 23-bit add ends 36 setup misses of run F (``norm.weighted_q``, -33.4 ps at
       SS), after a multiplier tree in the same cycle.
     - timing
     - The add takes carry-select sections of 4 bits in place of 8, 44 ps faster in synthesis. The adder
       with either section size is proved equal.
     - R19 in ``runs/``; run H
   * - R24
     - The next window's last channel beat arrives 52 to 1 cycles before the first result beat of the
       current window's last tone. Release 1.0 fetches RB 0 and forms its channel powers only after that
       beat, so the next window starts one to four frames late (gap of 26 to 65 cycles against 13).
     - throughput
     - ECO ``eco/late_window_start.patch``. RB 0 is prefetched once the loader has written it, and the
       channel full flag rises with the window's last beat. Back to back now holds up to 27 cycles before
       that result beat (interface specification, section Throughput).
     - ``make late-window`` (must pass) and ``make late-window-fault`` (1.0 must fail), R23 in ``runs/``
   * - R25
     - Review of the ECO at mode changes and limits. The full flag now rises a cycle before RB 15 is
       written, while the specification and the RTL comment still said that a word is fetched only once
       written.
     - low
     - Wording only: a word is fetched once its window's last beat is taken or the loader's count is past
       it. RB 15 is first read after the RB 14 boundary, at least 168 frames later.
     - none needed; the wording is in the specification (section Window start) and the patch
   * - R26
     - Review of the ECO. The rule's offsets (27, 28, 39, 40 and the 13-cycle grid) hold only for the
       13-cycle frame, while the specification allows three to six lanes.
     - low
     - The rule and its derivation are stated for four lanes. Other lane counts would need their own
       derivation and sweep.
     - none; the sweep runs at four lanes only

The review of the ECO worked these cases through and found them safe:

- Only the prefetch and the blend read the channel SRAM, and neither reads RB 15 of the next window
  before it is written, so the early full flag exposes no unwritten word.
- The load frame takes H and the channel powers from the staging register, so a start at the cycle after
  the last beat reads nothing unwritten.
- The full flag rises before the loader's slot flips, so the two prefetch guards overlap without a gap,
  and a word count equal to the prefetch's word is refused while that word is still assembled.
- A slot that the loader refills for the window after next is reached by the prefetch only after the
  running window leaves its last boundary, and a release pulse never meets a slot that is being loaded.
- A core reset clears the loader and the sequencer on the same edge, during a load or right after the
  last beat. An APB reset leaves the core and its configuration alone.
- A pass-count change, a noise or a blend weight applied between windows is written only after the
  drain, and the early prefetch and the channel powers use only the channel.
- Blend passes and the drain at a pass end stay inside the running window's slot, and the last pass
  never blends.
