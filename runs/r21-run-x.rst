R21: run X, the closing run at one commit, and run Y
====================================================

Run X: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty ``build/`` at ``8c05a42``,
on the 15-core machine, every stage at that one commit. Timing is at SS with 5% derates and 27 ps of
uncertainty, estimated before the route and extracted after it; hold is the worse of SS and FF. Every
figure below comes from the logs and reports of runs X and Y.

Stage times of run X: synthesis 5 minutes, the floorplan to placement 15, the tree 10, its repair 21,
the route 81 (its detailed route in seven iterations: 18,160, 2,144, 1,318, 34, 5, 5 and 0 markers), the
ECO 51 (3 for the extraction before it), the finishing stage 2, the sign-off run beside the project's
checks 35 and the views 15: 3 hours 57 minutes in all. CI ran beside the first two hours (below).

Same inputs, another route
--------------------------

Run X's synthesized netlist is not byte-equal to run H's, made from the same inputs at ``991cd14``:
Yosys wrote three buffers of ``norm.others_adder`` and ``norm.power_adder`` in another order under other
instance names (16 lines of ``diff`` in 10 MB, the same 75,158 cells). The logs of the floorplan, the
global and detailed placement, the tree and the tree repair are equal to run H's line by line but for
their times, and so are the route stage's global route (no overflow) and its repair (473 hold buffers,
setup -8.0 ps on the global-route parasitics). The detailed route then differs from its first iteration
on (18,160 markers against run H's 18,301) and ends with 0 markers and 552,482 um of wire (run H:
552,508 um). Whether the buffer order or the router's 12 threads caused that was not separated.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - note
   * - synthesis to tree repair
     - as run H
     - 
     - 
     - logs equal to run H's but for times (``runs/r20``)
   * - route, global-route parasitics
     - -8.0
     - -0.42
     - 
     - no overflow; 473 hold cells, as run H
   * - route, extracted
     - +6.5
     - 0
     - -22.1
     - run H: +4.4 and -23.8
   * - ECO, extracted
     - +6.5
     - 0
     - +3.3
     - 5 clock pins to a sibling leaf, 3 branches padded (skew 85.2 to 67.1 ps at SS on the estimate),
       154 hold buffers, 351 nets routed again to 0 markers (542, 42, 30, 2, 2, 0)

Sign-off of run X
-----------------

``signoff run signoff/pic.toml -j 8 --record`` ended::

    FAIL  electrical   11 of 13 items passed, 936 s
            fail slew/func/FF: 33 pins over; worst _112146_/A1 0.3282 ns (at most 0.32), _112315_/A1 0.3282 ns (at most 0.32)
            fail slew/shift/FF: 33 pins over; worst _112146_/A1 0.3282 ns (at most 0.32), _112315_/A1 0.3282 ns (at most 0.32)
    SIGNOFF FAIL pic (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +6.5 ps (func, SS), hold +3.3 ps (FF, ``loader.tone_write_data[118]``
to the tone SRAM), port skew 41.9 ps against 44.45 ps, the worst clock pin 32.4 ps of slew at TT, IR drop
2.35% (16.4 mV) on VDD and 2.08% on VSS, workload power 78.8 mW at TT, 0 DRC markers, LVS and routing
clean, 7 exceptions over 714 of 62,458 timed endpoints, mutants 93.3% and 85.0%, coverage 100% and 100%.
The ``lock`` check reads N/A in a clone outside the project's own folder, as in run H4. The project's
checks all passed: the floorplan and scan check (16 chains of 784 to 786 flops and 182; SLVT on 3.9% of
92,413 cells; utilization 58.8%), the scan shift simulation, the four-state reset simulation, the feed
points and the clock report (insertion 319.1 ps and skew 65.3 ps at SS, 218.2 ps and 49.5 ps at FF; every
register-file port met, least 19.5 ps setup at write port 0, SS, and 10.3 ps hold at write port 2, FF),
each with its faulty input.

Cause of the miss
-----------------

All 33 pins are loads of one net, ``net13796``: the placement repair's ``BUFx10`` (``place13800``) after
the inverter of ``reest.partial_index_q[2]``, 89 loads over the staging word, 79.5 fF. A probe on run X's
final database with its extracted SPEF read::

    89   79.49   18.55   71.85  128.51 v place13800/Y (BUFx10_ASAP7_75t_L)
     1    0.75   12.91  154.32  282.83 v _112535_/Y (AO21x1_ASAP7_75t_L)

so the driver's own edge is 18.6 ps and the far loads see 311.7 ps at SS and 328.2 ps at FF through the
wire. The same net was the worst in run H4 too, at 311.6 ps at FF: 8.4 ps under the limit there, 8.2 ps
over it on run X's route. A stronger driver does not mend it (the probe swapped ``place13800`` and read
324.9 ps with a ``BUFx12``, 321.0 ps with a ``BUFx16f``, 318.8 ps with a ``BUFx24``). The resizer's
design repair on the same parasitics, ``repair_design -slew_margin 10 -cap_margin 10``, reported
"Found 1 slew violations" and "Inserted 1 buffers in 1 nets", and left 0 slew and capacitance violations
at every corner. The flow repairs slew at the route stage on the global route's estimate only, and
nothing looked at slew again on the extracted wires, so the margin of this net was left to chance.

Fix (``ef7ab0a``): the ECO stage runs that design repair on the extracted parasitics after its threshold
swaps and before the timing repair, prints the violations left, and no longer skips its work when setup
and hold are met but a slew or capacitance limit is not. On run X's routed database the session counts 33
slew violations before the ECO, so the fix acts on the routed database as well as on the final one.

Run Y
-----

At ``ef7ab0a``, in a clone of its own on a copy of run X's databases (``make signoff
SIGNOFF_FLAGS=--record``): the stage stamps up to the route matched, so the ECO, the finishing stage,
the sign-off run, the project's checks and the views ran at ``ef7ab0a``.

The clock step did as in run X (five pins moved, three branches padded, skew 85.2 to 67.1 ps at SS on
the estimate). The new step then printed::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    electrical: 0 max slew and 0 max capacitance violations left on the extracted parasitics

The hold repair inserted 154 buffers at its 10 ps margin; 353 nets were routed again, to 0 markers in
four iterations (540, 42, 25, 0), and every changed net has wires. Extracted after the ECO: setup
+6.5 ps, TNS 0, hold +3.3 ps; SLVT on 4.1% of 87,060 cells. The ECO took 51 minutes. Its sign-off run
(36 minutes) ended::

    SIGNOFF PASS pic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical check's worst slew is now 269.6 ps at SS (``norm.power_entry_q[28]/D``), 247.9 ps at
TT and 256.5 ps at FF, against 320 ps. The other figures equal run X's: setup +6.5 ps (func, SS), hold
+3.3 ps (FF), port skew 41.9 ps, the worst clock pin 32.4 ps at TT, IR drop 2.35% (16.4 mV) on VDD and
2.08% on VSS, workload power 78.8 mW at TT (42.9 mW of it the SRAMs' estimate), 7 exceptions over 714 of
62,458 endpoints. The project's checks all passed: the floorplan and scan check (SLVT on 3.9% of 92,414
cells, utilization 58.9%, the same 16 chains), the scan shift simulation, the four-state reset
simulation, the feed points and the clock report (319.1 ps and 65.3 ps at SS, 218.2 ps and 49.5 ps at
FF; every register-file port met, least 19.5 ps setup at write port 0, SS, and 10.3 ps hold at write
port 2, FF), each with its faulty input. ``runs/signoff.csv`` is run Y's record. ``doc/layout.png`` is
run Y's final database, drawn by ``flow/image.tcl`` as ``make image-final`` does.

Run Y's ``make signoff`` then wrote the hand-off views, and every one read back (``passed views``,
``passed views-fault``); its ``make`` ended with exit 0, 1 hour 36 minutes after it began.

``signoff run --release`` was not run on run Y's databases: it would judge the same databases again, and
the release procedure asks for one clean run at the release commit first.

CI beside run X
---------------

``.ci/run`` in a clean clone at ``8c05a42`` with an empty ``HOME`` (``env -i``), while run X placed and
built its tree on four threads: 12 of 12 steps passed in 1,174 s (``front`` 587 s, ``global`` 1,001 s,
``early`` 173 s, the mutant proofs 232 s). Run alone at ``991cd14`` it took 951 s (``runs/r16``). The
commits after ``8c05a42`` change ``flow/eco_apply.tcl`` and the records, which no CI step reads.

What was not run
----------------

One ``make signoff`` in a clean checkout at ``ef7ab0a`` or later: run Y's verdict rests on run X's routed
database from ``8c05a42``, reused because the stage stamps of every stage up to the route match. A clean
run takes about four hours on this machine and did not fit the time left.
