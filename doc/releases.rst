Releases
========

Each release is a tagged commit that ``make signoff`` rebuilds from a clean checkout. The README gives the
current status and its figures; this page keeps what each release changed, its verdicts, and the state of
the work at each release, with what stayed open.

Release 1.3.2
~~~~~~~~~~~~~

Release 1.3.2 keeps 1.3.1's RTL, spare mix, outline and metal revision scripts. Its constraints give the
SRAM macros' setup and hold checks the 10% margin that their typical-only views carry
(``-cell_check``, 55 ps in place of 50 ps), and the base is laid out again under them (``runs/r41``):

- the global stage decides the spare flops' clocks on legal sites, holds channel cells to 60 um of a
  free-running spare flop as the floorplan check does, and keeps a moved flop at its site where the move
  would leave a cell beyond 25 um of every spare flop;
- a third ECO round speeds up clock branches that end more than 41 ps after the mean arrival, with a
  stronger gate or smaller delay buffers on the same wires.

The verdicts, run AK, built at ``79bd1ce`` and finished at ``9f627c0``:

- base: ``make signoff SIGNOFF_FLAGS=--record`` passed the 17 project steps that it ran, and its sign-off
  run gave ``SIGNOFF PASS pic: 28 passed``, setup +6.4 ps at SS and hold +4.8 ps at FF at an SRAM input
  (an estimate). Before the third round it gave ``SIGNOFF FAIL`` on port skew (46.4 ps against 44.45 ps);
- metal revision: ``make metal-eco`` on run AK mapped the same change onto 30 spare gates and routed 69
  nets with 0 violations; its sign-off rerouted 81 nets (goal 100) and, once run AE's pending row had
  gone, gave ``SIGNOFF PASS pic-metal: 29 passed``.

State at release 1.3.2
~~~~~~~~~~~~~~~~~~~~~~

Closed: the macro check margin in the constraints and on the base layout and the revision, and the
revision's rerouted nets goal. Open: a plain and ``--release`` sign-off of both databases, the
insertion aim (324.5 ps), the channel reach of the spare flops, mutant 96 in the sign-off's list and 1.2's
open items.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 keeps 1.3's RTL, constraints, spare mix, outline and metal revision, and changes only the
spare flops' clocks and what follows from them. It is tagged ``v1.3.1``:

- each spare flop takes the free-running clock of its domain or a branch gate's, decided at global
  placement, so that the equivalence check decides every register (in 1.3 it left 27 spare flops
  behind synthesis gates undecided). Flops with no register near get leaves of their own, tuned towards
  the mean arrival, so no builder leaf holds spare flops alone (``runs/r39``);
- the floorplan check judges each kind of spare flop's reach and fails a flop on any other clock, and
  the clock report fails a spare flop outside the other flops' spread;
- the mapper takes only flops on decided clocks: a branch leaf only for a register below that branch
  gate, and a free-running flop for any register, a gated one through a recirculating choice (AOI22 and
  inverters) on its whole enable as the base database has it, with the enable net tapped once by a spare
  buffer and its other loads timed. The clock pin move stays a fallback (specification, section New
  registers).

The verdicts, run AE with the stage inputs of ``12bc11e``:

- base: ``make signoff SIGNOFF_FLAGS=--record`` passed all 18 project steps and its sign-off run gave
  ``SIGNOFF PASS pic: 28 passed`` with ``signoff/pending`` empty; ``--release`` at ``2c799e0`` gave
  ``SIGNOFF PASS pic: 29 passed``;
- metal revision: ``make metal-eco`` used the same 30 spare gates and routed with 0 violations;
  ``signoff run signoff/pic_metal.toml --record`` gave ``SIGNOFF FAIL pic-metal (not signed off): 28
  passed; failed: goals`` on 827 nets rerouted (goal 100), with ``equiv`` decided, ``frozen`` 7 of 7
  and no cell added; its scan shift, floorplan check, clock report and views passed, and its plain and
  ``--release`` runs were not made;
- the clean clone (run AF) equals run AE from synthesis to the clock stage, and its route was stopped
  twice by the out-of-memory killer; the trial routed clean and gave ``SIGNOFF FAIL pic-metal_trial:
  28 passed; failed: goals`` (802 nets rerouted), with ``equiv`` decided and no cell added.

State at release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~

Closed: spare flops on decided clocks with every register decided by ``equiv`` (R75 to R77), the
mapper's branch and domain rule, the whole enable and the enable tap (R80 to R83), and the base's
sign-off. Open: the revision's rerouted nets goal, the revision's plain and ``--release`` runs, the
trial's rerouted nets, the clean clone past the clock stage, hold at FF of +0.4 ps at the SRAM
inputs, the insertion aim (322.8 ps), the channel reach of the spare flops, mutant 96 in the sign-off's
list and 1.2's open items (``runs/r39``, ``runs/r40``).

Release 1.3
~~~~~~~~~~~

Release 1.3 adds spare cells in the base layers and a first metal revision, built by one ``make
signoff``. It is tagged ``v1.3`` and not signed off. Against 1.2 the base keeps the ports, the registers
and the behaviour cycle for cycle, and changes:

- 1,476 spare cells in 65 clusters with 129 input ties, placed after global placement on a 24 um grid,
  with control groups beside the loader, sequencer, staging and APB logic and small clusters in the pair
  channels (specification, section Spare cells; ``flow/spares.tcl``). Each spare flop joins the clock net
  of its nearest register in the tree stage, and two of them are on ``pclk`` by the APB registers. Spare
  ties and revision partners drive loadless nets of their own;
- an ID revision field in bits 7:0, each bit from a kept tie cell with a partner tie of the other value
  beside it, so that a metal change flips a bit by moving one pin;
- the clock gates' net of the tree builder clusters up to five gates, which keeps run V's three H-tree
  levels with the gate copies that the spares cause (``runs/r38``);
- the floorplan check holds the spares' masters, connection, clocks and reach, and fails without four
  clusters, with ties that drive no net and with a spare flop on a functional pin; the scan shift fails
  with one spare flop's scan enable tied low; the spare list is in the hand-off views.

The metal revision (``make metal-eco``, ``eco/``) raises the tone full flag on the last tone beat, so
that both links meet the same back-to-back bound (C <= R - 27 and T <= R - 27), and reads ID
0x50494302. On run AC it maps the three changed registers' cones onto 30 spare gates, takes a spare
buffer at the ``tone_valid`` port, moves the two ID pins and routes 70 nets, adding, removing, moving
or sizing no cell. Its masks are M1 (via pads only), V1 to V6 and M2 to M7 (``runs/r36``). The mapper
takes a spare flop on the new register's own clock, or moves a spare flop's clock pin onto a leaf of that
clock within 15 um. The specification states the edge of the next window's RB 0 prefetch, which the
prefetch-edge check holds and on which mutant 96 fails (``runs/r34``).

The verdicts of the release procedure, run AC at ``a5a899e`` with the stage inputs of ``dae8a36``:

- base: ``make signoff SIGNOFF_FLAGS=--record`` renewed the record, with every project check passing
  and the views written and read back; the plain run then gave ``SIGNOFF OPEN pic (not signed off): 28
  passed; open: equiv``, and ``--release`` fails on that open row;
- metal revision: ``make metal-eco`` met setup and hold in both modes at every corner, ``signoff run
  signoff/pic_metal.toml --record`` failed only ``equiv`` on the same spare flops, with ``frozen`` 7 of 7
  and no cell added; with its row pending the plain run gave ``SIGNOFF OPEN pic-metal (not signed off):
  29 passed; open: equiv``, and ``--release`` ``SIGNOFF FAIL pic-metal (not signed off): 29 passed;
  failed: equiv``; its scan shift, floorplan check, clock report and views passed;
- the trial of a spare flop: ``SIGNOFF FAIL pic-metal_trial``, with the moved clock pin in ``frozen``,
  hold on the moved flop's scan input and the bench's ID check (``runs/r36``);
- ``signoff lock``: LOCK PASS;
- CI: 24 of 24 steps with an empty ``HOME`` at ``e32f2e0`` (875 s);
- run AD, a clean clone of ``dc29f84``, equal to run AC at every stage but for the synthesis log.

State at release 1.3
~~~~~~~~~~~~~~~~~~~~

Closed: the spare plan with its design review (R45 to R74 in ``doc/design_review.rst``), the spare flops
as ordinary clock sinks (port skew 38.1 ps against 47.4 ps in run AA), the macro tree level (insertion
322.3 ps against 348.7 ps), the loadless ties (``cells_added`` 0 on the revision and the trial), the
record, the revision's timing on the base, the masks of a revision with their M1 via pads, the mapper's
clock rule with its fault, the pclk spare flops, and mutant 96's prefetch edge by a check.

Open, each with its record in ``runs/``:

- ``equiv`` on both databases: 27 unused spare flops behind synthesis clock gates are undecided, a
  ``tool:`` row in ``signoff/pending`` with the floorplan check standing in (``runs/r38``);
- the insertion aim: 322.3 ps against 320 ps at SS (``runs/r38``);
- the trial: the stage repairs hold only at changed data endpoints, so a moved spare flop's scan input
  misses hold by 21.6 ps at FF, and the trial's patches leave out the bench's ID (``runs/r36``);
- mutant 96 stays in the sign-off's survivor list, caught only by the prefetch-edge check, and its
  proof's prefetch step is undecided (``runs/r34``);
- the spares' limits: LVT only, no base cell sized in metal, two ``pclk`` spare flops;
- 1.2's open items stand: the cell-count aim, the SAT miter, the 300-load gate copies, the margins of
  one database and the worked-round OpenROAD faults.

Release 1.2
~~~~~~~~~~~

Released at the commit tagged ``v1.2``. The design is that of the RTL freeze ``26b0974`` and the flow
that of ``887699a``; the commits after it change ``signoff/pending`` (emptied at ``83fbdf5``),
``scripts/compare_builds.py`` and the records. Against 1.1 it keeps the ports, the registers and the
behaviour cycle for cycle, with 1.1's window-start change folded into ``rtl/`` and ``tb/``, and changes:

- normalization and re-estimation reworked after an area analysis and a design review (15,227 to 12,787
  and 20,748 to 15,315 synthesized cells; ``runs/r27``, ``runs/r30``, ``runs/r31``, R27 to R44 in
  ``doc/design_review.rst``), and the register file's power entries (126 cells fewer);
- the outline re-derived at 52% starting utilization: 220.752 x 157.68 um (1.1: 226.8 x 162.0 um), with
  the M9 straps and the bump feed points counted from the east edge (``runs/r29``);
- hold repair with the kit's hold buffers, scan chains in clock-tree order and earlier SRAM clock taps:
  1,605 hold cells in the final database against 7,321 (``runs/r28``, ``runs/r33``);
- clock gates whose registers spread over more than 30 um are copied for each group, so that no
  register ends more than 34.6 ps from the mean clock arrival (1.1: 43.2 ps);
- the ECO stage is two rounds of clock, threshold, setup and hold repair on the routed database, each
  routed in sessions of its own; 1.1's functional ECO stage stays with ``v1.1``.

The verdicts of the release procedure, on run V (``runs/r33``):

- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, built to the clock tree at ``70a977c`` and
  from the route at ``887699a``, whose stage inputs differ only in the route and ECO scripts, and
  signed off at ``83fbdf5``: ``SIGNOFF PASS pic: 27 passed``, every project check passed, the hand-off
  views written and read back, and ``signoff lock`` beside the locked limits LOCK PASS; again at
  ``25c701e``, with all eleven steps of ``make signoff`` passed;
- ``signoff run signoff/pic.toml --release`` on its databases at ``ff1e15f``: ``SIGNOFF PASS pic: 28
  passed`` (the ``record`` check compared 16 figures with ``runs/signoff.csv``);
- run W, a second clean build of ``887699a``, equal to run V in every database and stage log
  (``scripts/compare_builds.py``).

``signoff/pending`` is empty and no limit of the sign-off is missed.

State at release 1.2
~~~~~~~~~~~~~~~~~~~~

Closed: the area analysis and the reworked units with their design review, the outline and grid at
52%, the hold cells cut at their causes (aim 3,600, 1,605 in the final database), the clock tree at
313.9 ps and 60.9 ps at SS with the port registers within 34.6 ps of the mean (aims 320, 70 and
40 ps), ``SIGNOFF PASS`` at ``83fbdf5`` and ``25c701e``, a repeatable rebuild from synthesis to GDS, and CI:
16 of 16 steps with an empty ``HOME`` at ``887699a`` (684 s) and ``25c701e`` (633 s), each beside a
flow at low priority.

Open, each with its record in ``runs/``:

- size: 67,258 synthesized cells against the aim of about 57,000, after three attempts (the two units'
  rework, the other units' candidates, a second mapping across unit boundaries that placement took
  back); the plan's floors left out the flops, selects, reciprocals, soft energy and the clip
  (``runs/r27``). The shared seed table (about 520 cells) and the cross-lane y delay (about 190) were not
  done. Placed, the block is 74,245 cells against the planned 50,000.
- mutants: on 1.2 the sign-off draws survivors 0, 28, 92, 96 and 102 and sets 100 aside by its rule.
  0 and 28 are in the unchanged sequencer and stay proved; 92, 96 and 102 have neither a proof nor a case
  that catches them. The proofs of 1.1's survivors 92 and 100 cut 1.1's units and are not run.
- the SAT miter of the reworked blend datapath against 1.1's did not finish in 1,200 s (``runs/r30``).
- the 300-load gate copies (``runs/r28``, trial 7) are not in the flow.
- the margins of one database: setup +8.8 ps, hold +8.8 ps at FF, port skew 9.9 ps under its limit;
  no second outline or seed was tried.
- OpenROAD faults that the flow works round: the detailed router's DRT-1231 on
  ``loader.chan_write_word[66]/SE`` in every ECO session on run S's routed database (a session of its
  own now removes that net's wire and routes again; run V's ECO routes did not stop), and the global
  router's GRT-0228 when the resizer removes a buffer at global route (buffer removal is barred in the
  route and ECO stages; ``runs/r33``).
- 1.1's open items below that 1.2 did not touch: the hold repair's printed count, the split of the
  ``clk`` to ``pclk`` bound, the window-start sweep at four lanes, the "Text file busy" of one CI run and
  a run's memory.

Release 1.1
~~~~~~~~~~~

Released at the commit tagged ``v1.1``. The design and flow are those of ``83610e1``, and the
commits after it change the records and ``scripts/compare_builds.py`` only. Against 1.0 it changes:

- when a window starts: back to back up to 27 cycles before the first result beat of the current
  window's last tone (1.0: 53), by the ECO ``eco/late_window_start.patch`` (seven registers of the
  loader and the sequencer, 73 cells added and 16 removed on the routed database);
- synthesis names ``insbuf``'s buffers after their wires, and Yosys is pinned to four threads, so the
  release database is rebuilt equal from run to run (not equal to run Z's, which cannot be made again);
- ``make signoff`` runs the ECO and its sign-off after the release's, and prints both verdicts.

The verdicts of the release procedure, on run R (``runs/r26``):

- ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in a clean checkout with an empty
  ``build/`` at ``83610e1``: release ``SIGNOFF PASS pic: 27 passed``, ECO ``SIGNOFF PASS pic-eco: 28
  passed``, every project check passed on both databases, the hand-off views of both written and read
  back;
- ``signoff run signoff/pic_eco.toml --release`` on its databases: ``SIGNOFF PASS pic-eco: 29 passed``.

``signoff/pending`` is empty and no limit of the sign-off is missed. What stays open is listed above.

Release 1.0
~~~~~~~~~~~

Released at ``efba04e``, tagged ``v1.0``. The design and flow are those of ``ef7ab0a``, and every commit
after ``ef7ab0a`` changes the records only. The verdicts of the release procedure, both on run Z (``runs/r22``):

- ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout with an empty ``build/`` at ``efba04e``:
  ``SIGNOFF PASS pic: 27 passed``, every project check passed, the hand-off views written and read
  back;
- ``signoff run signoff/pic.toml --release`` on its databases: ``SIGNOFF PASS pic: 28 passed``.

Release 1.0 missed the back-to-back sentence of the interface specification when the next window's
channel came late (``runs/r15``), which 1.1 mends. The earlier runs (X, failed on ``electrical``; Y,
passed on run X's route) are in ``runs/r21``.

State at release 1.1
~~~~~~~~~~~~~~~~~~~~

Closed:

- the specification, the interface specification and the review table with all findings, and the
  review of the window-start ECO (R24 to R26 in ``doc/design_review.rst``);
- the bit-exact reference model and its cases, and the frame-table check;
- the RTL of every unit at four lanes and the self-checking testbench with twelve runs, and the
  window-start ECO with its late-window case: ``make late-window`` sweeps the next window's last
  channel beat cycle by cycle at pass counts 1 to 3 and checks both rules of the interface
  specification in every run, and ``make late-window-fault`` shows that release 1.0's RTL breaks them
  (``runs/r23``);
- ``SIGNOFF PASS`` for the release database with 1.0's configuration and for the ECO database with its
  own in run R, one clean ``make signoff`` at ``83610e1``, and ``--release`` on the ECO's configuration,
  with ``signoff/pending`` empty (``runs/r26``), and every project check passing on both databases;
- a repeatable rebuild: synthesis names ``insbuf``'s buffers after their wires, every tool's thread
  count is pinned, and two clean rebuilds of one commit give equal databases at every stage
  (``scripts/compare_builds.py``, ``runs/r24``);
- the functional ECO stage (``eco/eco.mk``): the patched copy, its synthesis with the release's script,
  the register-by-register comparison of cones, the edit of the routed database with every unchanged
  cell locked, repair held to the change, an incremental route and the release's finishing stage
  (``runs/r25``);
- the constraints for the functional and scan-shift modes, with ``scan_en`` timed on ``clk`` and no
  false path between the clocks (the sign-off ``constrained`` check passes, ``runs/r13``);
- the flow from synthesis to GDS: a floorplan on the fixed outline, scan chains restitched by clock leaf
  after the tree, a clock tree with one gating level, an ECO stage that moves slow clock pins to a
  nearer leaf, pads early branches, swaps thresholds, repairs slew and capacitance on the extracted
  wires, sizes, buffers and repairs hold with an incremental route, and the hand-off views as make
  targets; a Tcl error in an SDC stops every stage (``runs/r17``);
- the four-state reset simulation, the scan shift simulation, the floorplan check and the clock and
  register-file port report, each seen to fail on its faulty input, and each passing on the ECO
  database too;
- the modem's bump lattice in the specification and its feed points under ``[power]``;
- the integration notes for the modem's top level (``doc/integration.rst``), and the hand-off views of
  release 1.1 (``make eco-views``: netlist, LEF, Liberty at SS and FF, SDC by mode, SPEF, GDS and the
  two reports), each read back;
- four of the five surviving mutants of 1.0 proved equivalent in 1.0's ``pic`` (``make mutant-proofs``,
  ``mutant-proofs-reest``, ``mutant-proofs-hold``, ``runs/r15``);
- CI: 15 of 15 steps in 1,188 s in a clean clone with an empty ``HOME`` at ``a6dfcac``, at the lowest
  priority beside run R (the late-window sweep, its fault and the ECO copy's bench are the new steps);
  earlier, 12 of 12 in 926 s at ``03d0185``, the records of 1.0.

Open, each with its record in ``runs/``:

- the hold repair's printed count: run Z's ECO printed ``Inserted 3 hold buffers`` where about 161 went
  in (``runs/r22``); run A's printed 180 where its database gained 189 cells named ``hold*`` and 49
  clock padding buffers (238 cells added). Why the counts differ was not looked into.
- the ECO stage's detailed route can stop on ``DRT-1231`` after a large hold repair (run H2, 1,032
  buffers); the stage keeps its margin at 10 ps and has no way round the fault.
- exceptions: the seven exceptions cover 714 endpoints; the split of the ``clk`` to ``pclk`` bound by
  endpoint class (``runs/r13``) was not applied.
- the window-start rule is stated and swept at four lanes only, and the sweep moves only the channel
  link: the tone terms of the rule are checked only where the tone link is early (``runs/r23``). The
  tone link's own flag keeps its bound one cycle behind the channel's (R - 28 against R - 27).
- the functional ECO's path for new registers (scan flop, clock leaf, chain) ran only in trials with a
  test patch, since this change adds none; moved clock pins, changed output ports or macro pins, tie
  cells and removed registers after routing never ran, and a new clock gate or a register with an
  asynchronous reset stops the stage. Its repair is held to the changed nets, and its hold repair is
  its own buffer loop, since the resizer's stopped on the held loads (``runs/r25``).
- the thin margins of the rebuilt database: the port skew is 43.2 ps against 44.45 ps, and setup
  +5.9 ps.
- mutants: the five survivors of 1.0 survive on the patched RTL too. The proofs of ``runs/r15`` cut 1.0's
  RTL in ``rtl/`` and were not run on the patched copy, whose sequencer changed. Survivor 95 was not
  equivalent in 1.0 (``runs/r15``). A copy of it made by hand for the late-window sweep (the register's
  output inverted) also broke the results of ``late_window_pass3``, which the sign-off's mutant does not,
  so it was not the same change, and whether the late-window case catches survivor 95 on 1.1 stays open.
  All five stay survivors for the sign-off command, which cannot see the proofs. The proofs run at depth
  2, so their basecase finds differences only within two steps of reset; ``mutant-proofs-reest``,
  ``mutant-proofs-hold`` and ``mutant-proofs-hold-fault`` stay out of CI for time.
- size: the block is about 1.5 times the planned 50,000 placed cells (``runs/r02``).
- CI: the sign-off ``mutants`` check once failed to start a bench run ("Text file busy") at ``09d27dc``,
  and was not seen again at ``991cd14``; the cause is not understood.
- a run's memory: two flows side by side with a routing trial went over the machine's 48 GB, and the
  kernel stopped one route (``runs/r24``). ``make signoff`` keeps its two sign-off runs in one lane for
  that reason.

Tool notes:

- Yosys's SystemVerilog reader drops bits of a part-select write with a variable base. The RTL decodes
  such writes per entry (``runs/r01``).
- OpenROAD's ``extract_parasitics`` rewrites the wires of every routed net in its session's database and
  drops the router's patches, so a session that extracts must neither route nor save (``runs/r11``).
  Run E's incremental detailed route of 182 resized cells gave about a million markers for that reason.
- OpenROAD's detailed router, run again on a routed database after 1,032 hold buffers, stopped with
  ``DRT-1231`` ("Pin norm.matched_q[3][28]/SE does not have access point"), a scan enable pin (run H2,
  ``runs/r20``); whether the ECO had changed that pin's net was not looked at. The ECO keeps its hold repair small (a 10 ps margin) and
  has no way round the fault yet.
- Yosys's ``insbuf`` visits the joined wires of a module in no fixed order, with one thread or four,
  so the same buffer number drives another wire from run to run. Synthesis renames its buffers after
  the wires that they drive (``runs/r24``).
- The sign-off's per-module proof of a mutant cannot see what the rest of ``pic`` feeds a module, so the
  three survivors proved equivalent on the part of ``pic`` they need still count as survivors there.
- The throughput figure is taken from the first beat of the first tone to the first beat of the last
  tone. Measured from the last beat it reads 13.002, because the last tone's four beats add three
  cycles over 1,535 intervals; both are printed.

