Runs
====

One row per run of the flow. Timing is at SS with 5% derates and ideal clocks before the clock tree, hold
the worst over the slow and fast corners. Overflow is global-route overflow, DRC the detailed router's
violation count, and area the standard-cell area after the stage, taps included (OpenROAD design area
less the six macros' 8,730 um2; at synthesis, Yosys' Liberty area less their 8,538 um2). A dash means the
stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - ``afa661c``
     - synthesis
     - -722.6 (no wires)
     -
     -
     -
     -
     - 11,341
     - r02
   * - A
     - ``afa661c``
     - placement
     - -496.0
     - -306.5
     - -10.7
     -
     -
     - 13,394
     - r04
   * - B
     - ``34db051``
     - placement
     - -89.6
     - -0.55
     - -11.5
     -
     -
     - 11,705
     - r04
   * - C
     - ``557eaa6``
     - placement
     - -49.7
     - -0.30
     - -10.5
     -
     -
     - 11,677
     - r04
   * - D
     - ``004c497``
     - placement
     - -39.2
     - -0.14
     - -11.9
     -
     -
     - 11,660
     - r04
   * - D, clock tree
     - ``004c497``
     - clock tree
     - -110.9
     - -336.2
     -
     -
     -
     - 13,225
     - r07
   * - D, tree trials G and H
     - ``004c497``
     - clock tree (not repaired)
     - insertion 410.4 and 384.3 ps
     -
     -
     -
     -
     -
     - r08
   * - E
     - ``2d06b9b``
     - placement
     - -14.3
     - -0.03
     - -12.2
     -
     -
     - 11,663
     - r09
   * - E
     - ``e0e947a``
     - clock tree
     - -58.6
     - -1.71
     - 7.5
     -
     -
     - 12,861
     - r09
   * - E
     - ``e0e947a``
     - detailed route (extracted)
     - -71.7
     - -1.81
     - 0.7
     - 0
     - 0
     - 12,904
     - r09
   * - E
     - ``5ddd7da``
     - ECO (extracted)
     - -49.5
     - -0.75
     - 0.7
     - 0
     - 0
     - 12,904
     - r09
   * - E, ECO of r11
     - ``a613b90``
     - ECO with incremental route (extracted)
     - -40.2
     - -0.67
     - 3.7
     - 0
     - 0
     -
     - r11
   * - F
     - ``30d6a43``
     - placement
     - -16.0
     - -0.05
     -
     -
     -
     - 11,650
     - r10
   * - F
     - ``b76b701``
     - clock tree
     - -49.9
     - -1.61
     - 9.9
     -
     -
     - 12,870
     - r10
   * - F
     - ``b76b701``
     - detailed route (extracted)
     - -57.7
     - -2.28
     - -2.1
     - 0
     - 0
     - 12,900
     - r10
   * - F
     - ``b76b701``
     - ECO (extracted)
     - -37.0
     - -1.04
     - -2.1
     - 0
     - 0
     - 12,900
     - r10
   * - G, synthesis per array element
     - ``7c27162``
     - placement
     - -21.8
     - -0.85
     -
     -
     -
     - 11,632
     - r10
   * - G, synthesis per array element
     - ``7c27162``
     - clock tree
     - -46.5
     - -0.99
     - 9.5
     -
     -
     - 12,752
     - r10

   * - H, carry-select adders
     - ``991cd14``
     - clock tree
     - +11.2
     - 0
     - 7.1
     -
     -
     - 12,753
     - r20
   * - H
     - ``991cd14``
     - route (extracted)
     - +4.4
     - 0
     - -23.8
     - 0
     - 0
     - 12,808
     - r20
   * - H
     - ``97f1836``
     - ECO (extracted), sign-off
     - +4.5
     - 0
     - -3.7 (sign-off +0.6)
     - 0
     - 0
     - 12,654 (sign-off's figure)
     - r20
   * - H2, hold margin 15 ps
     - ``91a1c13``
     - ECO detailed route, stopped (DRT-1231)
     -
     -
     -
     - 0
     -
     -
     - r20
   * - H3, clock pins split onto new buffers
     - ``e05d64a``
     - ECO (extracted)
     - +4.3
     - 0
     - -60.4
     - 0
     - 0
     -
     - r20
   * - H4, clock pins to a sibling leaf
     - ``53d44a6``
     - ECO (extracted), sign-off PASS
     - +4.5
     - 0
     - +3.1
     - 0
     - 0
     - 12,665 (sign-off's figure)
     - r20
   * - X, one clean run at one commit
     - ``8c05a42``
     - sign-off FAIL (``electrical``: 33 pins at 328.2 ps, FF)
     - +6.5
     - 0
     - +3.3
     - 0
     - 0
     - 12,664 (sign-off's figure)
     - r21
   * - Y, ECO on run X's route, slew repaired
     - ``ef7ab0a``
     - ECO (extracted), sign-off PASS
     - +6.5
     - 0
     - +3.3
     - 0
     - 0
     - 12,665 (sign-off's figure)
     - r21
   * - Z, the closing run at one commit
     - ``efba04e``
     - sign-off PASS (27 passed), then ``--release`` PASS (28 passed)
     - +4.9
     - 0
     - +3.3
     - 0
     - 0
     - 12,665 (sign-off's figure)
     - r22
   * - A, a clean rebuild with repeatable synthesis
     - ``0fc53b8``
     - sign-off PASS (28 passed)
     - +6.0
     - 0
     - +4.8
     - 0
     - 0
     - 12,703 (sign-off's figure)
     - r24
   * - B, the same rebuild again
     - ``0fc53b8``
     - sign-off PASS (28 passed), every stage database equal to run A's
     - +6.0
     - 0
     - +4.8
     - 0
     - 0
     - 12,703 (sign-off's figure)
     - r24
   * - A-ECO, the window-start ECO on run A's database
     - ``84f7677`` (patches), ``994b0af`` (stage)
     - ECO sign-off FAIL (``frozen``: removed gates not listed; ``record``: no row yet)
     - +5.9
     - 0
     - +4.6
     - 0
     - 0
     - 12,708 (sign-off's figure)
     - r25
   * - R, the release run of 1.1: release database
     - ``83610e1``
     - sign-off PASS (27 passed), every stage database equal to run A's
     - +6.0
     - 0
     - +4.8
     - 0
     - 0
     - 12,703 (sign-off's figure)
     - r26
   * - R, the release run of 1.1: ECO database
     - ``83610e1``
     - ECO sign-off PASS (28 passed), then ``--release`` PASS (29 passed)
     - +5.9
     - 0
     - +4.6
     - 0
     - 0
     - 12,708 (sign-off's figure)
     - r26
   * - area analysis of 1.2
     - ``b06e8e8``
     - synthesis
     -
     -
     -
     -
     -
     - 10,424
     - r27
   * - freeze of 1.2, placement trial
     - ``26b0974``
     - placement
     - +1.4
     - 0
     - -10.4
     -
     -
     - 9,432 (synthesis)
     - r32
   * - S, first sign-off of 1.2
     - ``26b0974``, then ``93c4a7e``
     - sign-off FAIL (25 passed; slack, clocks)
     - -0.7
     - -0.001
     - -2.4
     - 0
     - 0
     - 11,211 (sign-off's figure)
     - r32
   * - V, the release run of 1.2
     - ``70a977c``, ``887699a``, then ``83fbdf5``
     - sign-off PASS (27 passed)
     - +8.8
     - 0
     - +8.8
     - 0
     - 0
     - 11,468 (sign-off's figure)
     - r33
   * - W, rebuild of ``887699a``
     - ``887699a``
     - finish, equal to run V
     -
     -
     -
     -
     -
     -
     - r33
   * - AA, the base of 1.3 with spare cells
     - ``eb41776``, ``4adb9f7``, ``73922f0``
     - sign-off FAIL (27 passed; clocks, record)
     - +9.4
     - 0
     - +6.9
     - 0
     - 0
     - 11,698 (sign-off's figure)
     - r37
   * - AB, rebuild of ``546b600`` brought to ``73922f0``
     - ``73922f0``
     - finish, equal to run AA
     -
     -
     -
     -
     -
     -
     - r37
   * - AC, first try, spare flops on their nearest register's leaf
     - ``dae8a36`` without the macro clustering
     - routing, stopped (estimated insertion 355.2 ps)
     -
     -
     -
     -
     -
     -
     - r38
   * - AC, the base of 1.3 with its clocks fixed, and its metal revision
     - ``dae8a36`` (stages), ``a5a899e`` (sign-off and revision)
     - sign-off OPEN (28 passed; equiv open, a tool row), revision FAIL on equiv alone before its row
     - +4.9
     - 0
     - +10.0
     - 0
     - 0
     - 11,687 (sign-off's figure)
     - r38, r36
   * - AD, clean clone of ``dc29f84``
     - ``dc29f84``
     - finish, equal to run AC
     -
     -
     -
     -
     -
     -
     - r38
   * - AE, the base of 1.3.1 with spare flops on decided clocks, and its metal revision
     - ``12bc11e`` (stages), ``2c799e0`` (sign-off)
     - sign-off PASS (28 passed; 29 with ``--release``)
     - +3.4
     - 0
     - +0.4
     - 0
     - 0
     - 11,679 (sign-off's figure)
     - r39
   * - AF, clean clone of ``12bc11e``
     - ``12bc11e``
     - clock stage equal to run AE; route stopped twice by the out-of-memory killer
     -
     -
     -
     -
     -
     -
     - r39
   * - metal trial on run AE (two new registers, one through the recirculating choice)
     - ``29c5903`` (stage), ``c15d0d3`` (sign-off)
     - sign-off FAIL on the rerouted nets goal alone (802 against 100); first route stopped by the
       out-of-memory killer
     - +3.4
     - 0
     - +0.4
     - 0
     - 0
     - 11,679 (sign-off's figure)
     - r40
   * - AG (the SRAM check margin)
     - ``97967cf``
     - global placement, stopped on a channel cell 49.5 um from every free-running spare flop
     -
     -
     -
     -
     -
     -
     - r41
   * - AH and AI (CI's clone)
     - ``2ff2cd1``, ``88c2a07``
     - global placement; floorplan check failed on the spare flops' reach (27.6 and 25.0 um)
     -
     -
     -
     -
     -
     -
     - r41
   * - AJ
     - ``d9b82b7``
     - global placement; floorplan check failed on the spare flops' reach (25.0 um)
     -
     -
     -
     -
     -
     -
     - r41
   * - AK
     - ``79bd1ce`` (to eco2), ``9f627c0`` (eco3, sign-off)
     - sign-off PASS after the third ECO round (FAIL on port skew, 46.4 ps, before it)
     - +6.4
     - 0
     - +4.8
     - 0
     - 0
     - 11,704 (sign-off's figure)
     - r41
   * - metal revision on run AK
     - ``9f627c0``
     - sign-off PASS (29 passed) after the pending row of run AE's miss was removed; 81 nets rerouted
     - +6.4
     - 0
     - +4.8
     - 0
     - 0
     - 11,704 (sign-off's figure)
     - r41

The RTL was frozen at ``0dd2607`` (r09) and changed once after it, at ``39bed57`` and ``3609677``
(carry-select adders, r19). The RTL of release 1.2 was frozen at ``26b0974``.

Function runs: r01 (the RTL as Yosys reads it, and the part-select fix), r03 (gate simulation of the
first synthesized netlist), r23 (the late-window case), r35 (the tone link in the late-window sweep, and
the metal revision's bench).

Other records: r11 (the ECO stage on run E's routed database), r12 (register names of unpacked arrays
and the ``rtl`` check on a floorplan database), r13 (what each timing exception covers), r14 (where run
E's hold cells went), r15 (proofs of the surviving mutants), r16 (CI step times), r17 (a broken SDC
stops the flow), r18 (a shorter logic goal for ABC), r19 (carry-select adders), r20 (run H), r21 (run X at one commit, and run Y), r22 (run Z, the closing run, and the release run), r24 (a repeatable rebuild), r25 (the window-start ECO on the
release database), r26 (run R, the release run of 1.1), r27 (where the area of 1.2 goes, by unit and resource),
r28 (hold cells cut at their causes, trials on run R's placement), r29 (the outline rule of 1.2), r30 and r31 (the reworked
re-estimation and normalization), r32 (run S), r33 (the port skew at its cause, the ECO route in sessions of its own, runs V and W), r37 (runs AA and AB, the base of 1.3), r38 (the clock tree with spare flops, run AA read against run V, and run AC), r39 (spare flops on decided clocks, runs AE and AF), r40 (the revision
stage for those spare flops: the recirculating choice on the whole enable, the enable tap, the dry runs
of a gated and a lane register, and the trial on run AE), r41 (the SRAM check margin, the spare flop rules that its placement needed, the third ECO
round on port skew, and runs AG to AK),
r34 (the surviving mutants of 1.2, the blend unit bench and the bench check of the prefetch edge that catches mutant 96), r36 (the metal revision of 1.3: dry runs, a spare flop trial and the revision on runs AA and AC).
