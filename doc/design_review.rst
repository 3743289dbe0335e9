Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the
requirements and the plan alone. A second reading of the plan later added five cases (R17 to R21). The
window-start ECO of release 1.1 (R24) was reviewed from the specification, the interface specification
and the patch alone, at reset of one domain, a configuration applied between windows, a drain at a pass
end and a blend pass. The review showed no functional fault and two wording faults (R25, R26). Each
finding below gives the failing case, its severity, the fix and the test or run that covers it. The area
plan of release 1.2 had five findings before it was filed (R27 to R31, with R32 and R33 on wording), and
its reworked normalization and re-estimation were then reviewed from the requirements and the changed
sections of the specification alone, once for ordinary operation, once at limits, errors and mode changes
and once against the budgets (R34 to R44). The spare cells and the metal revision of release 1.3 had
seven findings before the base's flow run (R45 to R51), and the changed sections of the specification
and the interface specification were then reviewed from the requirements alone, once at limits, errors
and mode changes and once against the budgets (R52 to R63). R64 came from the mutant check of release
1.2, not from a review of the plan. R65 to R69 came from runs AA and AC, and R70 to R74 were worked
through against the plan that closed release 1.3 before its runs. R75 to R77 came from run AC's
equivalence check and the measurements that set the spare flops' clocks for release 1.3.1, and R80 to
R83 from the mapper's rework for a base whose spare flops hang only on clock nets that the equivalence
check decides. The last column names a test only once it exists; its status is in
the README and in ``runs/``.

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
     - The rule and its derivation are stated for four lanes, the only lane count that the RTL builds
       (specification, section Sizing).
     - none; the sweep runs at four lanes only
   * - R27
     - Area plan of release 1.2. Re-estimation was to reach 6,000 cells, but the blend's 32 real products
       of 37 x 25 bits fall in cycles 9 to 24 while the lanes are full, so it needs two multipliers of its
       own (about 6,500 cells) before 1,184 accumulator flops and eight adders.
     - serious
     - The aim became about 9,000 cells, itemized by the area analysis, which puts the reworked unit at
       about 14,300 with the fixes of R34 and R39 (specification, section Re-estimation).
     - analysis R27 in ``runs/``; first synthesis of the reworked unit
   * - R28
     - Area plan. Normalization was to reach 7,000 cells, but the eight result products fall between z and
       the first result beat, so they need two multipliers, and the eight reciprocals two more.
     - serious
     - Aim about 9,000 cells; the analysis puts the reworked unit at about 12,200 (section Normalization).
       Any later channel powers stay inside the margin of section Window start.
     - analysis R27; first synthesis; late-window bench runs and ``make late-window``
   * - R29
     - Area plan. One reciprocal shared by both units would need 16 of 13 estimate slots in the blend
       frame, and blend layers 2 and 3 would be late.
     - serious
     - No shared reciprocal. Sharing the seed table alone is not taken in release 1.2 (section Re-
       estimation, Seed table).
     - none needed while each unit keeps its table
   * - R30
     - Hold plan. Removing the SRAM hold cells by clock alone needs the macro clocks about 38 ps early at
       FF and 56 ps at SS, beyond the 80 ps skew over every sink. Later taps for the launch registers break
       the port skew and the insertion cap.
     - serious
     - An earlier macro tap only as far as the skew allows, with its setup cost stated, the rest by repair
       cells of more delay each, launch registers at the mean clock.
     - hold-cell table and clock report of release 1.2
   * - R31
     - Area plan. Goals on cell count and die area fixed before the figures exist would fail the sign-off.
     - serious
     - The goals on ``synth_cells`` and ``die_area_um2`` are set at the RTL freeze of 1.2 from its first
       synthesis.
     - ``signoff/pic.toml`` at the freeze
   * - R32
     - Area plan. The outline was to be sized from placed area, which would start near 46%, outside the
       floorplan check.
     - low
     - The outline is sized from synthesized cells plus macros, as the check counts.
     - floorplan check
   * - R33
     - Area plan. Two hold-cell counts of different runs were mixed.
     - low
     - Each count names its run (7,249 in run Z, 3,934 of run E's 7,561 on SRAM inputs).
     - none needed
   * - R34
     - Re-estimation rework. Back to back, the next RB's first products land at 21 + j, where the zero was
       to come from all row selects low, while the blend reads row 3 of layer l through the same select at
       21 + l. Either RB r+1's C[0][l] starts from RB r's C[3][l], or h[3][l] is written back unblended.
       Every RB of a blend pass.
     - serious
     - A first-tone gate after the select on each adder's row input.
     - bench runs at pass counts 3 and 4 (stalls, late_decoder, res_end) against the model
   * - R35
     - Normalization rework. Saturation taken from the product's upper bits misses the carry of the
       rounding half: a result of exactly 32767 plus the half wraps to 0x8000, and a SINR of 65535 plus the
       half wraps to 0.
     - serious
     - Saturation is decided on the rounded value, with the carry of the half included.
     - ``make norm-unit`` (beats at 32767.5 and a SINR at 65535.5 against the model) and
       ``make norm-unit-fault`` (beat and SINR saturation without the carry of the half must fail)
   * - R36
     - Re-estimation rework. A factor ring that turns every cycle has a phase that depends on stalls: one
       skipped frame slot (13 = 1 mod 4) blends layer l with f and k of layer l+1.
     - serious
     - The factors and exponents are read in a way that no stall moves (the ring turns only on its fills
       and in the blend cycles, or they are read by index).
     - bench runs with stalls at pass count 3
   * - R37
     - Normalization rework. With the channel-power squares barred from cycles 6 to 9, a pass end after a
       blend with a fast decoder clears the powers one cycle after the load decision, and the whole next
       pass slips 13 cycles.
     - serious
     - The squares take every cycle in which the result and weight products leave the multipliers free, so
       with no z due the powers take 16 cycles as in 1.1.
     - bench runs at pass counts 3 and 4; ``make late-window``
   * - R38
     - Normalization rework. Back to back, the last tone's n_3 could read the noise after the next window's
       configuration is applied, giving it the new N_3.
     - serious
     - Noise is sampled for each tone in the step that 1.1 uses.
     - bench ``+test=config`` (commits between windows)
   * - R39
     - Re-estimation rework. The correlation add split into two 15-bit halves with a stored carry does not
       give the full-width value in one cycle, as the requirements' risk note asks, and C is final only
       after the read.
     - low
     - Full 30-bit adds in one cycle are kept.
     - placement timing of release 1.2
   * - R40
     - Re-estimation rework. A clip that keeps 20 bits by truncation turns a correction of 2^20 + 9 into 9
       and loses the saturation.
     - serious
     - The clip saturates to 20 bits.
     - ``make blend-unit`` (the blend against the model over its operand ranges, corrections of
       2^20 + 9 among them) and ``make blend-unit-fault`` (a clip that truncates to 20 bits must fail).
       The comparison with 1.1's datapath by a SAT miter is still not done.
   * - R41
     - Normalization rework. The folded refine tree could drop the carry of bits 30:0 into bit 31, which
       the table edge X = 2^k needs.
     - low
     - The full carry chain below bit 31 is kept.
     - ``make norm-unit`` (all 32,768 values of m16 and both ends of every exponent against the model)
       and ``make norm-unit-fault`` (a carry into column 31 dropped must fail)
   * - R42
     - Normalization rework. The channel powers take up to 32 cycles, not 29, and p_3 of RB 0 lands at b +
       42, not b + 39.
     - low
     - Figures corrected. The window-start margin holds (pending clears at b + 43 against a last beat at b
       + 75 or later).
     - late-window bench runs and ``make late-window``
   * - R43
     - Normalization rework. Moving the powers onto the result multipliers saves at most about 1,420 cells,
       not 1,590, and the unit comes to about 12,200.
     - low
     - Estimate corrected; the first synthesis prices it.
     - first synthesis
   * - R44
     - Re-estimation rework. The seed-table paragraph gave the lookup step as 1 (it is 2), two savings
       figures, and E_l < 24 x 512^2 where it can be equal.
     - low
     - Wording corrected.
     - none needed
   * - R45
     - Spares. A spare scan flop with its clock tied stops its chain, one with its scan enable tied low
       loads its tied D in every shift cycle, and a dont_touch flop stops the tree builder. The floorplan
       check fails an unchained scan flop.
     - serious
     - Spare flops take ``clk``, ``scan_en`` and a tied D, the stitcher gives them their scan input, and
       they are never dont_touch.
     - floorplan and scan check on the final database; ``make scan-shift``; ``make scan-shift-spare-fault``
       (one spare's scan enable tied low fails its chain)
   * - R46
     - Spares. The kit has no 2:1 mux, and synthesis maps to gates that no spare holds, so a changed cone
       can be left with gates that have no spare.
     - serious
     - Changed cones are mapped a second time onto the spare masters alone, a mux from AOI22 and an
       inverter.
     - ``make metal-dry-runs`` (the tone flag and 1.1's window-start change map with no unmapped gate)
   * - R47
     - ID revision. A changed ID constant would be folded into the read logic, so the revision would copy
       whole read-data cones and add tie cells, failing the frozen base layers.
     - serious
     - Each revision bit is a kept tie cell on a net with one load, with a partner tie of the other value
       beside it, and the cone comparison treats the tie nets as leaves.
     - floorplan check (``spares.revision_ties``); the ID-only dry run moves two pins and adds no cell
   * - R48
     - Spares. A 25 um reach cannot hold inside the channel pair's channel, where the density limit leaves
       no room for a full cluster.
     - moderate
     - Small channel clusters of buffers, hold buffers, inverters, NAND2 and NOR2, and a stated reach for
       the other functions in the channels.
     - floorplan check (``spares.reach``, 25 and 60 um); ``make check-floorplan-spare-fault``
   * - R49
     - Spares. Counting the spares into the starting utilization would move the floorplan's stop and the
       outline.
     - low
     - The start is counted from the synthesized cells, and the specification gives it with and without the
       spares.
     - specification, section Spare cells, Area
   * - R50
     - Metal revision. Every reconnected pin is on M1, so V1 changes with M2 to M7, and a mask list of M2
       to M7 alone is wrong.
     - low
     - The integration notes list the changed masks from a per-layer comparison of the two GDS files.
     - integration notes, section Metal revision
   * - R51
     - ID and sign-off. A revision field above bit 15 would break the allowed constant outputs, and the
       revision's sign-off record would compare against the base's figures.
     - low
     - The field is bits 7:0, and the revision's first sign-off run writes its own record with
       ``--record``.
     - sign-off of ``signoff/pic_metal.toml``
   * - R52
     - Base layers. A signal routed on M1 between a tie and its pin could not be moved in metal, and the
       revision would short the two ties.
     - serious
     - Signals route on M2 to M7 only, which the flow sets and the floorplan check holds; the revision's
       frozen check keeps M1.
     - floorplan check (``routing.database_layers``); ``[frozen]`` of the revision's sign-off
   * - R53
     - Metal revision. With the flag set at T, tone 191 is written at T + 1 under a set flag. If the flag
       gated the write or chose the buffer, tone 191 would be lost or written into the other buffer.
     - serious
     - The flag gates only ``tone_ready``; the write register takes beat, address and buffer at the accept
       and is unchanged.
     - specification, section Metal revision; ``make late-window-revision``
   * - R54
     - Metal revision. A core reset at edge T with ``tone_valid`` held meets the new set term; without
       reset priority the flag would survive for a buffer that was cleared.
     - serious
     - The synchronous reset has priority over the set term, as in the RTL patch.
     - bench ``+test=core_reset`` on the revision; equivalence with the patched RTL
   * - R55
     - Metal revision. The base and the revision differ only when (R - 27 - T) mod 13 = 0, so the workload
       run cannot tell them apart.
     - moderate
     - The late-window sweep moves the tone link edge by edge on both, and its fault run shows the base
       failing the revision's rule.
     - ``make late-window-revision`` and its fault run
   * - R56
     - Spares. Spare flops on the free tree part from their gated neighbours high in the tree, so their
       scan hops need more hold buffers in shift mode.
     - moderate
     - Stated, and the hold cells are counted on the final database.
     - hold cell count of run AA (``runs/r37``)
   * - R57
     - Spares. A register with an enable and a reset takes most of a grid cluster, no register can be added
       on ``pclk``, and no base cell can be sized in metal.
     - moderate
     - Stated in the specification, section Spare cells, Limits.
     - none needed
   * - R58
     - Spares. The reach is to the nearest spare of each function, while an ECO of 1.1's size needs several
       clusters, and a wide datapath register needs many spare flops far apart.
     - moderate
     - Stated with the distances of the mapper's dry runs.
     - ``make metal-dry-runs``
   * - R59
     - Spares. Spare flops count in the skew window that places the SRAM clocks, and a spare flop at an
       edge of the window moves the SRAMs.
     - moderate
     - Stated; the clock report gives insertion, skew and the SRAM margins on the final database with the
       spare flops.
     - ``make clock-report``
   * - R60
     - Spares. A cluster spreads beyond 2 um where the density is high, so the reach measured at the node
       may not hold.
     - low
     - The reach is measured on the legalized spares, at global placement and on the final database.
     - floorplan check on ``global.odb`` and ``final.odb``
   * - R61
     - Spares. Figures of section Area were wrong (share of the cells, flops per chain).
     - low
     - Corrected.
     - none needed
   * - R62
     - Spares. The SLVT share counted over all cells rises with 1,611 LVT spare and tie cells.
     - low
     - Stated; the share is small (about 5%) against the 25% limit.
     - floorplan check (``cells.slvt_share``)
   * - R63
     - Spares. Spare flops are on ``clk`` only, so an APB-side change cannot add a register.
     - low
     - Stated under Limits.
     - none needed
   * - R64
     - Mutant 96 inverts the compute tone's blend bit in cycle 11. When the loader writes the next window's
       RB 0 in cycle 10 of the frame that loads the current window's tone 191 (fourth row at R - 27), the
       mutant reads it one edge later than the original. No port shows it, and the prefetch step of its
       proof did not decide, so the delay had neither a proof nor a test.
     - low
     - The specification (section Window start) gives the read's edge exactly, at the later of two edges
       after the loader's write and cycle 5 of the frame after the last boundary load, and a bench check
       holds the read to it. The sign-off's mutant count is unchanged, because its bench has no such case.
     - ``make late-window-prefetch`` (the original keeps the edge) and ``make late-window-prefetch-fault``
       (mutant 96 must fail the check at R - 27 alone), R34 in ``runs/``
   * - R65
     - Spares. Spare flops on the free-running tree stand far from its registers, so the tree builder gives
       them leaves of their own. In run AA the four latest leaves held only spare flops, and
       ``spare_48_SDFH_1`` ended 47.4 ps after the mean arrival (bar 44.45 ps).
     - serious
     - Each spare flop joins the clock net of the nearest register of its own domain in the tree stage,
       gated or free (specification, section Spare cells, Connection).
     - ``signoff run signoff/pic.toml`` on run AC (port skew 38.1 ps), ``make clock-report``, ``runs/r38``
   * - R66
     - Clock tree. The spares spread register groups, the tree stage copies 32 more clock gates, and the
       tree builder's net of gates takes a fourth H-tree level, which makes every register about 22 ps
       later (run AA, 348.7 ps of insertion against 313.9 ps in run V).
     - moderate
     - The gates' net clusters up to five gates, which keeps three levels.
     - tree stage log and ``make clock-report`` of run AC (322.3 ps, 2.3 ps over the aim), ``runs/r38``
   * - R67
     - Spares. A revision partner or spare tie with its output on no net drops out of the frozen check's
       cell list, so the first revision that gives it a load counts it as a cell added (2 in run AA's
       revision, 3 in the trial with a spare tie).
     - moderate
     - Every spare tie and partner drives a net of its own with no load.
     - frozen check of the revision and the trial on run AC (``cells_added``), ``runs/r36``
   * - R68
     - Metal revision. A moved pin takes a new VIA12 whose M1 landing pad is drawn with it, so a revision
       is no change of M2 to M7 and their vias alone, as the plan said.
     - moderate
     - The specification and the integration notes give the masks as M1 (via pads only), V1 to V6 and M2
       to M7. The frozen layers are M8 and M9, and the stage fails on any M1 wire of a rerouted net.
     - ``scripts/compare_masks.py`` on run AC's two GDS files, ``runs/r36``
   * - R69
     - Spares. Behind a synthesis clock gate, an unused spare flop's next state is the gate's enable
       choosing between its tie and its own output. The sign-off's equivalence check leaves 27 such flops
       undecided in run AC.
     - moderate
     - None in the design. The floorplan check holds that an unused spare flop's output reaches scan
       inputs and ``scan_out`` alone, and the item stands in ``signoff/pending`` as a tool row.
     - ``make check-final``, ``make check-floorplan-flop-fault``, ``runs/r38``
   * - R70
     - Metal revision. A mapper that takes the nearest spare flop by distance alone can give a ``clk``
       register a flop whose gate is shut in reset, or one on ``pclk``, which makes two crossings that no
       constraint lists.
     - serious
     - A new register takes a spare flop on its own clock and gate, or one of its domain whose clock pin
       moves onto a leaf of that clock within 15 um, and the mapper fails otherwise.
     - ``make metal-clock-fault``, ``make metal-trial``, ``runs/r36``
   * - R71
     - Metal revision. A clock pin moved in metal makes the stage strip and reroute a whole base leaf,
       and no clock figure of the revision was measured.
     - moderate
     - The clock report runs on the revision's final database in ``make signoff``, the sign-off's clock
       check runs on the revision and the trial, and a revision that moves clock pins lists exactly those
       flops under the frozen check's ``except``.
     - ``make metal-clock-report``, trial sign-off, ``runs/r36``
   * - R72
     - Spares. A fix of the loadless ties through a spare's own inputs gives a tie pair two loads, which
       the floorplan check fails, and makes the mapper take that spare as used. A fix of the partners
       alone leaves the spare ties.
     - moderate
     - Both kinds drive a net of their own, and the floorplan check fails a tie or partner that drives no
       net.
     - ``make check-floorplan-tie-fault``
   * - R73
     - Release. The revision can size no base cell, and in run AA its new loads on a port buffer turned a
       base path from +6.1 to -5.4 ps at SS, so a base released first could leave the revision no way to
       close.
     - serious
     - The base is taken only once ``make metal-eco`` on its final database meets setup and hold, in the
       same ``make signoff``.
     - ``make signoff`` of run AC, ``runs/r38``
   * - R74
     - Release. A close sequence in which the base's run with ``--record`` carries stale pending rows, or
       ``--release`` runs with a row pending, cannot end in a pass.
     - low
     - The record is renewed first, a row leaves ``signoff/pending`` as soon as its item passes, and a
       row that must stay gives SIGNOFF OPEN with the release going ahead unsigned.
     - run AC's sign-off runs, ``runs/r38``
   * - R75
     - Spares. A spare flop behind a clock gate that synthesis made has an unused next state that the
       equivalence check cannot decide, and it can serve only a register under that one enable. In run AC
       27 of the 66 spare flops stood so, and ``equiv`` failed on both databases.
     - serious
     - Each spare flop takes the free-running clock of its domain or a branch gate's, decided at global
       placement, and the tree stage stops on any other.
     - ``spares.flop_clocks`` in the floorplan check with ``make check-floorplan-flop-clock-fault``, and
       ``equiv`` on the tree stage's netlist of run AE (``runs/r39``)
   * - R76
     - Spares. The free-running ``clk`` tree has 454 registers, most in the north-west and the centre, and
       cells in the south lie up to 88 um from the nearest. Free-running flops that only join those
       registers leave such cells beyond the mapper's 48 um.
     - moderate
     - While a cell lies beyond 48 um, the flop nearest it stays free-running at its site. Such flops,
       and flops with no register near, get leaves of their own after the tree is built, fed from the
       net above the nearest register leaf and tuned towards the mean arrival.
     - the reach of each kind of flop in ``spares.flop_clocks``, at global placement in CI and on the
       final database, and ``spare_inside_ps`` in the clock report
   * - R77
     - Spares. A spare flop moved to a register far from its cluster breaks the 25 um reach of the flops,
       and a join across a long distance brings back leaves of spare flops alone, run AA's late leaves.
     - moderate
     - A flop moves only next to a register within 15 um, and a flop with no register within 9.4 um gets
       its own leaf at the leaf level rather than a join.
     - ``spares.reach`` (flops within 25 um) and ``spares.flop_clocks`` on the global placement in CI and
       on the final database, and ``spare_inside_ps`` in the clock report, which fails a spare flop
       outside the other flops' spread (``make clock-report-fault``)
   * - R80
     - Metal revision. A spare flop on a leaf of a branch gate, given to a register outside that branch
       (a configuration register beside a flop on a normalization leaf), loads only while the branch is
       enabled, so the register misses every update made while normalization is idle.
     - serious
     - A flop on a branch leaf goes only to a register below that branch gate in the patched netlist.
       Any other register takes a free-running flop of its domain, or a flop on its own clock, and the
       mapper fails where none is in reach.
     - the mapper's domain and branch rule, ``make metal-branch-fault`` (must refuse)
   * - R81
     - Metal revision. A lane, normalization or re-estimation register sits two gates deep in the
       synthesized netlist. A mapper that follows one gate takes only the inner enable, so a new lane
       register on a free-running flop loads while the lane gate is shut.
     - serious
     - The mapper follows every gate up to the clock port and selects on the enable nets that the base
       database has, the merged enable of the tree stage for such a register, and fails where one gate's
       enable is missing from them.
     - ``make metal-dry-runs`` (the dry run of a new lane register must select on
       ``clock_enable_merged_<k>``)
   * - R82
     - Metal revision. The recirculating choice puts a new load on a clock gate's enable net. Timed only
       at the new flop, which is clocked 150 to 250 ps after the gate, it hides a setup miss at the gate's
       own enable pin, where the base had a few ps at SS.
     - serious
     - The net is tapped once by a spare buffer beside the gate. The apply stage times every other load
       of the net before and after the tap and stops on a setup miss at SS, and the routed timing reads
       them with the changed endpoints in both modes and every corner.
     - ``make metal-trial`` (its timing of the gate's enable pins at SS)
   * - R83
     - Metal revision. Under the rule of R80 the free-running ``clk`` flop of the clock fault case (about
       37 um from the register) becomes a legal choice, so the case passes and tests nothing.
     - moderate
     - The case has no ``clk`` flop within 48 um, gives the gate's enable and keeps the ``pclk`` flop
       beside the register, so the domain rule refuses. A second case must pass with a free-running flop
       through the recirculating choice.
     - ``make metal-clock-fault`` (must refuse), ``make metal-clock-choice`` (must pass)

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
