R33: the port skew at its cause, the ECO route, and run V
=========================================================

Run S (r32) missed three sign-off items: 8 port registers up to 48.9 ps from the mean clock arrival
at SS (50.5 ps at FF) against 44.45 ps, one setup endpoint at -0.7 ps and one hold endpoint at -2.4 ps
(FF, an SRAM input). This record finds their causes on run S's databases, gives the trials that tested
the changes, and the run that followed them.

Port skew: the staging word's clock gates
-----------------------------------------

Read on run S's first-round ECO database with its extracted parasitics, the registers that ended late
were all of the staging word, under three of its 16 clock gates (``_114132_``, ``_114130_``,
``_114125_``), whose registers ended between 260 and 320 ps while the mean of all registers was 271.2 ps.
Each staging gate clocks 32 registers in two clumps about 40 um apart (x about 10 um and about 50 um,
near the south edge). The tree builder hung both clumps on one buffer beside the gate, and its leaves
on that buffer served registers in both clumps: ``clkbuf_2_1__f__058029_`` stood at x 10.5 um and
clocked ``staging.word[56]`` and ``[61]`` at x 49 um. The path through that leaf took 79.9 ps at SS,
against about 30 ps for a leaf of the same size elsewhere. The tree's placement estimate did not see it:
at the clock tree stage the same registers read 280 to 294 ps against an estimated mean of 291.3 ps.

Trial T split every clock leaf whose registers spanned more than 30 um into groups within 20 um, each
with a copy of the leaf buffer at its centre (``a3e93f7``), from run S's placed database. 24 leaves took
53 copies. The route stage's incremental global route after the repair then stopped on 5 overflowed M2
gcells of 466,051, so ``a3e93f7`` also lets up to 20 overflowed gcells pass on to the detailed route,
which still must end with no marker. Once routed and extracted, trial T was worse: ten staging registers
under another gate ended up to 52.2 ps after the mean (273.1 ps), 26 registers were more than 40 ps
from it, and setup read -12.4 ps. The copies had moved the far clump's leaves onto the gate's one buffer,
``clkbuf_0__058028_``, whose net then ran 40 um from x 51.9 um to five leaf inputs at x 11 um and
read 177.9 ps of slew and 58.7 ps of wire delay at the far leaf.

``70a977c`` takes the split one level up: a clock gate whose loads span more than 30 um is copied once
for each further group within 25 um, each copy at its group's centre on the gate's clock, enable and
test enable, so that the tree brings the clock to each clump. The leaf split came out again. On run S's
placement 66 gates took 283 copies. Trial T3 ran that tree from run S's placed database: the tree
stage read 324.7 ps of insertion and 50.6 ps of skew on the estimate (run S: 309.8 ps and 65.6 ps), with
2,395 clock cells on SLVT (run S: 1,189).

ECO: the route in sessions of its own
-------------------------------------

In run S both ECO rounds' detailed routes stopped on ``loader.chan_write_word[66]/SE`` (DRT-1231), and
the retry in the same session routed every net again. ``a3e93f7`` saves the repaired database before
the route and routes it in sessions of its own (``flow/eco_route.tcl``): a session that stops on
DRT-1231 names the pin and fails, and make starts the next session, which removes only that pin's net
wire from the saved database. Trial E ran the first round from run S's routed database: the first
route session stopped on the same pin after about 4 minutes, and the second routed clean in about 13,
so that the round took about 22 minutes against 25 to 40 before. The round ended at setup +0.1 ps and
hold -2.7 ps (``soft0.macro/wd_in[3]`` at FF), against -0.7 ps and -2.4 ps in run S: the drift after
the repair did not come from the route starting again. The second round's route from trial E's first
round did not stop on any pin.

The hold miss stayed at -2.7 ps through trial E's second round, whose repair had read it at +10.5 ps.
The resizer had inserted a buffer on the other branch of the register's output net, and timed that net
on its Steiner estimate: 17.1 fF and 103 ps of slew at the register against 10.8 fF and 68 ps routed.
The routed round gave the register's output back its old load, and the SRAM input its old slack.
``70a977c`` reads the extracted parasitics again after the hold repair and repairs once more where hold
fails on them; in the same session on trial E's first-round database the second pass inserted 4 buffers
and read the SRAM input at +16.5 ps. The ECO also repairs setup to 5 ps now, since the route after a
repair moved slack by up to 8 ps in run S.

Route stage: setup repair without buffer removal
------------------------------------------------

Trial T3 went on from its tree to the route stage, where the resizer's setup repair on the global
route's parasitics stopped the stage with::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (142, 36) usage=65535 limit=3300

after about 300 moves: the router's usage count had gone below zero. The same session with the
repair's last phase left out (``-skip_last_gasp``), and another with the trunk rule taken off every net
before the repair, stopped at the same move and gcell. Run S's repair had ended after 425 moves without
it.

``b0f3f4c`` first left setup to the ECO stage. Run V (below) ran that route: once routed and extracted
its setup read -66.6 ps (TNS -4,884.4 ps) on the APB domain's test enables, paths from ``scan_en``,
and -28.5 ps on ``reest.blend_entry``, whose drivers the route stage's repair had sized and buffered in
run S. The ECO's first round read -3.8 ps after its repair, and -44.3 ps once routed: its resizer had
removed ``wire15773``, a buffer of the ``scan_en`` tree, which left ``load_slew15774`` with 138 test
enables (161.8 fF), and those pins read 231.6 ps of slew. The ``clk`` group was at +7.1 ps.

Two sessions from run V's ``cts.odb`` then repeated the route stage's repair: with buffer removal
barred (``-skip_buffer_removal``) it ended at +0.0 ps on the global route's estimate with no fault;
with pin swaps and gate cloning barred as well it ended at -16.4 ps. A removal is the one move that
destroys nets, whose routes the incremental global route then rips up. ``887699a`` puts the setup repair
back with buffer removal barred, and bars removal in the ECO's repair too.

Run V
-----

Run V is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at ``70a977c``. Its route stage was
stopped by hand during the first global route, once trial T3 had shown the fault above, and ``make
signoff`` was started again in the same clone at ``b0f3f4c``, which reused every database up to
``cts.odb``, whose inputs had not changed. After the first ECO round (figures above) it was stopped
again and started again at ``887699a``, from ``cts.odb`` as before.

On the route of ``b0f3f4c``, extracted, the port registers were within 35.3 ps of the mean register
arrival at SS (279.5 ps; latest 314.8 ps, earliest 258.2 ps), with no register more than 40 ps from it:
the latest were again staging registers, ``staging.word[42]`` to ``[61]``, now under copies of their
gates.

The route of ``887699a`` read setup +8.8 ps and hold +5.5 ps once extracted (eco stage's extraction),
and the port registers within 34.6 ps of the mean at SS. The first ECO round padded two early clock
branches (skew 75.6 to 63.4 ps at SS over every sink, SRAMs included), found hold at +9.8 ps on the
extracted parasitics read again after its repair, added 78 cells and routed 156 nets in one session
(no DRT-1231): setup +8.8 ps, hold +9.6 ps. The second round found nothing to repair and saved its
database unchanged.

The sign-off at ``887699a`` (``make signoff SIGNOFF_FLAGS=--record``) then failed only on the three
rows of ``signoff/pending``, because nothing failed under them::

   fail pending/setup/func/SS: nothing fails under the pending row pic:slack:setup/func/SS: remove the row
   fail pending/hold/*/FF: nothing fails under the pending row pic:slack:hold/*/FF: remove the row
   fail pending/port_skew/*: nothing fails under the pending row pic:clocks:port_skew/*: remove the row

``83fbdf5`` empties ``signoff/pending``. ``make signoff SIGNOFF_FLAGS=--record`` at ``83fbdf5`` in the
same clone reused every database, whose stage inputs had not changed, and gave::

   SIGNOFF PASS pic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the clock and register-file port report, the scan shift simulation through all 16 chains, the
four-state reset simulation, the floorplan and scan check on the final database, the feed points and
the hand-off views (written and read back), each with its faulty input where it has one, all passing.
That make's own summary also listed one ``failed views`` line: the views step of the attempt at
``887699a`` was still running when the run at ``83fbdf5`` emptied the result file, and wrote its line
into it. The views of ``83fbdf5`` ran after its sign-off and passed, with ``views-fault``. ``make signoff
SIGNOFF_FLAGS=--record`` once more at ``25c701e``, with nothing else running in the clone, reused every
database and listed all eleven steps passed with ``SIGNOFF PASS pic: 27 passed``; ``runs/signoff.csv``
came out unchanged.
``signoff lock`` beside the locked limits gave LOCK PASS at ``83fbdf5``.

``signoff run signoff/pic.toml -j 8 --release --out build/release`` on the same databases at ``ff1e15f``
(``runs/signoff.csv`` renewed by the run above) gave::

   SIGNOFF PASS pic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with its ``record`` check comparing 16 figures with ``runs/signoff.csv``.

Repeatability: run W was ``make finish`` in another clean clone at ``887699a``. ``scripts/compare_builds.py``
found every database, netlist, DEF, SPEF and GDS of runs V and W equal, and every stage log equal in its
stable lines, from synthesis to finishing; the second round's ``eco2_after.spef`` is absent from both,
because that round repaired nothing, which the script now allows for that file alone.

Figures
-------

Run V's final database against release 1.1 (run R, ``runs/r26``; its column as in ``runs/r32``):

.. list-table::
   :header-rows: 1

   * - figure
     - run V (1.2)
     - run R (1.1)
   * - synthesized cells (sign-off ``size``)
     - 67,258
     - 75,158
   * - normalization, re-estimation (``reports/synth_units.txt``)
     - 12,787 and 15,315
     - 15,227 and 20,748
   * - lanes, register file, staging, result FIFO
     - 6,224 to 6,262 each, 2,284, 2,898, 1,985
     - 6,226 to 6,240 each, 2,369, 2,898, 1,985
   * - placed cells
     - 74,245
     - 87,362
   * - hold cells in the final database (``scripts/hold_cells.tcl``)
     - 1,605 (SRAM 627, ports 497, scan 308, registers 173; 1,529 ``HB4xp67``, 76 ``BUFx2``)
     - 7,321 (SRAM 3,965, ports 1,703, scan 1,182, registers 471)
   * - die
     - 220.752 x 157.68 um, 34,808 um2
     - 226.8 x 162.0 um, 36,742 um2
   * - utilization at the start, routed
     - 52.4%, 58.7%
     - 52.3%, 59.0%
   * - setup WNS at SS
     - +8.8 ps
     - +6.0 ps
   * - hold WNS at SS, TT, FF
     - +16.0, +13.3, +8.8 ps
     - +4.8 ps at FF
   * - ``clk`` insertion and skew at SS (``make clock-report``)
     - 313.9 ps, 60.9 ps
     - 338.1 ps, 71.3 ps
   * - ``clk`` insertion and skew at FF
     - 220.0 ps, 49.1 ps
     - 240.5 ps, 59.9 ps
   * - mean register arrival at SS and FF (sign-off)
     - 279.3 ps, 185.8 ps
     - 294.8 ps, 199.3 ps
   * - port registers from the mean, SS, TT, FF
     - 34.6, 33.7, 34.1 ps (``staging.word[47]`` and ``[50]``)
     - 43.2 ps
   * - clock pin slew at TT
     - 21.2 ps
     - 51.2 ps
   * - register-file ports, least hold
     - 10.5 ps (write port 0, FF)
     - every port met
   * - static IR drop, worst rail
     - 1.90% (13.3 mV)
     - 2.31% (16.2 mV)
   * - power on the workload, TT
     - 79.8 mW, 42.9 mW of it the SRAMs
     - 79.9 mW, 42.9 mW
   * - wire length
     - 502,401 um
     - 548,024 um
   * - SLVT share
     - 5.1% of 74,245 cells (the ECO's count)
     - 6.1% of 92,716
   * - scan chains
     - 727 to 728 flops and 182
     - 783 to 787 and 182

The tree's gate copies (283 on 66 gates) and the leaf buffers under them made the tree earlier where
it was late: the latest register moved from 320.1 ps (run S) to 313.9 ps, and the mean from 271.2 ps to
279.3 ps, so the staging registers ended 34.6 ps after it. The SRAM share of the hold cells fell from
794 (run S) to 627.

Not run
-------

- No trial repeated run V's flow with another seed or outline; the port skew margin (9.9 ps) and the
  setup margin (8.8 ps) are those of one database.
- The SAT miter, the proofs of survivors 92, 96 and 102, and the 300-load gate copies were not taken up.
