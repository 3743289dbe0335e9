R28: hold cells cut at their causes
===================================

Release 1.1 added 7,312 hold cells, all ``BUFx2``: 6,841 in the repair after the tree, 291 in the route
stage and 180 in the ECO (run R's logs). R14 traced them to four causes: the SRAMs' 50 ps hold with their
clocks about 15 ps after the launch registers, the port inputs' zero minimum delay against the mean
arrival, scan hops between clock leaves that part near the root, and a few register paths. We tried one
fix for each cause on run R's own ``placed.odb`` and ``tree.odb`` (commit ``83610e1``'s netlist), each
trial run as the stages run in make:

.. code-block:: sh

   BUILD_DIR=$trial openroad -no_init -exit -threads 4 flow/cts.tcl
   BUILD_DIR=$trial openroad -no_init -exit -threads 4 flow/cts_repair.tcl
   REPORT_DB=$trial/cts.odb openroad -no_init -exit -threads 4 scripts/hold_cells.tcl
   REPORT_DB=$trial/cts.odb openroad -no_init -exit -threads 4 scripts/report_clock_and_ports.tcl

``scripts/hold_cells.tcl`` counts the ``hold*`` cells of a stage database by the first class that
they serve: an SRAM input, then a path from an input port (links, APB, ``scan_in``), then a scan input,
then any other register. Its clock and SRAM figures are at SS on estimated parasitics (clock wires on
M5), as the tree stage reckons them, so they are estimates and run about 13 ps above the routed ones.
The SRAM figures also rest on the typical-only SRAM model.

Hold buffers
------------

The flow bars every ``*xp*`` master, which takes the kit's hold buffers with it. ``report_buffers``
shows that with ``HB1xp67`` to ``HB4xp67`` freed the resizer picks ``HB4xp67`` for hold, about its delay
per area. We free those masters for the hold repair alone, at the tree and the route stage, and bar
them again afterwards. On run R's ``tree.odb`` unchanged (trial 1) the repair met the same 10 ps margin
with 3,174 cells where it had used 6,841. Setup WNS stayed at -10.1 ps. The cost is setup at SS on
the repaired paths, because an ``HB4xp67`` is slow there: the worst SRAM write data fell from 123.9 to
36.5 ps.

Scan hops
---------

The chains were stitched leaf by leaf in strips from the west, so a hop from one leaf to the next often
joined leaves that part at the root buffer. The chains now take the leaves in the order of the tree:
every cell's subtrees are visited whole, nearest first from where the chain stands, and the chains are
cut into equal shares of that order (785 or 786 flops, 182 on ``pclk``, as before). Hold cells on shift
paths fell from 760 to 319 (trial 5). The longer hops between subtrees cost 41 more buffers in the
electrical repair (68 against 27).

SRAM clocks
-----------

The SRAM clock pins hung beside the register leaf nearest to them, about 5 to 10 ps after the mean at SS
for the tone and channel pairs. Removing most SRAM cells by clock alone would need the macros about
56 ps ahead of their launch registers at SS, and the window of 60 ps that the tree keeps for skew does
not hold that. We put each SRAM at the start of that window instead, 6 ps inside it.

The first attempt (trial 2) moved the SRAM's buffer up its branch directly. The long wire from the upper
net to the SRAM then slowed every register below that net, the padding of early branches chased the
later registers for four rounds, and the skew grew to 122 ps, so the trial was stopped in the tree stage.
A buffer beside the tap now takes the wire (trial 4), but one estimate of the tap from the arrivals
missed by up to 20 ps, and ``chan1.macro`` ended 19.5 ps after the mean. The tap is now measured, not
estimated: each round moves a late tap one level up and puts one delay buffer in front of an early one
(trial 6). All six SRAMs then landed 17 to 27 ps before the mean register arrival at SS, and the SRAM hold
cells fell from 1,585 to 755.

Setup at SS on every path into the macros, worst over the six, after repair (estimated):

.. list-table::
   :header-rows: 1

   * - path
     - trial 5, SRAMs on their leaf (ps)
     - trial 6, SRAMs at the window (ps)
     - trial 7, with the gate copies (ps)
   * - write data, 1,024 pins
     - 45.8
     - 17.8
     - 9.1
   * - address, 44 pins
     - 369.5
     - 342.0
     - 308.5
   * - write and chip enables, 12 pins
     - 197.4
     - 201.1
     - 208.6
   * - read data, 752 endpoints
     - 163.9
     - 168.5
     - 177.7

The write data's margin is set by the ``HB4xp67`` chains that still stand on it, so it shrinks with
the clock advance only as far as the repair lets it. It stays positive because the repair does not insert
a hold buffer where setup would fail.

Gate copies and insertion delay
-------------------------------

The latest sinks of run R's tree (350.3 ps estimated at SS) were the normalization gate's first copy.
Its 450 registers spread over half the block, so inside its own tree a 104 um wire fed one level and a
58 um wire the leaf, each with about 65 ps of slew. The lane branch just behind it (348 ps) ended late
only because the tree builder had put three delay buffers in front of its gate to match. Trial 7
cloned the branch gates down to 300 loads a copy (lane 16, normalization 4, re-estimation 4) and aimed
the SLVT step at 325 ps. The tree came out at 334.8 ps with 60.4 ps of skew, needed 3 padding buffers
where it had needed 191, and the setup repair after it closed (WNS +0.3 ps against -10.1 ps). The route
stage's global-route repair on trial 7 then added 445 hold cells, 371 of them on register paths between
re-estimation's gate copies, and left hold at -11.4 ps, so the flow keeps 600 loads a copy and the
330 ps target of trial 6 until a routed trial settles it.

A second trim of delay buffers aimed at the insertion target was tried in trial 7 and took nothing out,
so it was left out of the flow. The clock port buffer's 72 um wire to the root costs about 26 ps on every
sink and is untouched.

Results
-------

Hold cells after the tree's repair by the class they serve. Trial 0 is run R's own ``cts.odb``.

.. list-table::
   :header-rows: 1

   * - class
     - 0, run R
     - 1, hold buffers
     - 5, chain order
     - 6, SRAM taps
     - 7, gate copies
   * - SRAM inputs
     - 3,807
     - 1,585
     - 1,585
     - 755
     - 926
   * - port inputs (links, APB, ``scan_in``)
     - 1,607
     - 526
     - 516
     - 547
     - 434
   * - scan hops
     - 1,051
     - 760
     - 319
     - 320
     - 288
   * - other registers
     - 376
     - 303
     - 303
     - 303
     - 179
   * - total
     - 6,841
     - 3,174
     - 2,723
     - 1,925
     - 1,827
   * - setup WNS after repair (ps)
     - -10.1
     - -10.1
     - -10.1
     - -10.1
     - +0.3
   * - tree insertion, skew at SS (ps, estimated)
     - 350.3, 62.3
     - 350.3, 62.3
     - 350.3, 62.3
     - 350.3, 60.1
     - 334.8, 60.4
   * - registers from the mean at SS (ps, estimated)
     - 32.9
     - 32.9
     - 32.9
     - 32.9
     - 30.8

Each trial keeps the fixes to its left. Trial 4 (1,411 on SRAM inputs, 2,563 in all) is the first SRAM
tap above. The commits are ``eb9a35c`` (hold buffers), ``f7d2569`` (chain order), ``57d80a4`` (SRAM
taps, hold buffers at the route stage, the counting script) and ``3aaac07`` (gate copies).

The route stage was run only up to its global route and incremental repair, on a copy of
``flow/route.tcl`` that stops before the detailed route. On trial 4's ``cts.odb`` it added 43 hold cells
(run R's route stage: 291) and left hold met (setup WNS -27.5 ps). On trial 7's it did not close::

    worst slack max -90.9
    worst slack min -66.9
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    hold repair added 447 cells
    global route stage: setup WNS -19.2 ps, hold WNS -11.4 ps

The worst hold path on the global-route parasitics starts inside re-estimation
(``reest.read_correlation_q[64]/D``), which trial 7 split over four gate copies. The resizer's
summary counts 19 buffers, but ``scripts/hold_cells.tcl`` on the saved database counts 2,272 hold cells,
445 more than after the tree: 371 on other register paths (179 to 550), 17 on SRAM inputs, 14 on port
inputs and 43 on scan hops. Trial 7's flow therefore stands at 2,272 hold cells after global route with
hold still open, against the aim of 3,600, and the gate copies need a routed trial before they can be
taken.

From the log of trial 6::

    chan0.macro clock at 293.2 ps, target 296.3 ps, 0 delay buffers
    chan1.macro clock at 290.9 ps, target 296.3 ps, 0 delay buffers
    [INFO RSZ-0032] Inserted 1925 hold buffers.

and of trial 7::

    lane_gate.gate: 16 copies of ICGx8DC_ASAP7_75t_L over 3238 loads
    chan1.macro clock at 296.5 ps, target 280.9 ps, 2 delay buffers
    tree built: slow corner insertion 334.8 ps, skew 60.4 ps over 11787 sinks
    cts: setup WNS 0.3 ps, TNS 0.0 ps

What is left
------------

- Port inputs keep their constraints. Their registers' clocks arrive after the mean (R14: +17.9 ps at
  FF), and those registers also launch the SRAM write data, so clocking them earlier would move SRAM
  cells back. The 434 cells stay.
- Trial 7's route stage leaves -11.4 ps of hold at global route (above). Whether the 300-load copies
  cause it, through the skew between re-estimation copies on routed clock wires, is not yet known.
  Trial 6's tree (600 loads) is the fallback, at 1,925 hold cells after the tree and -10.1 ps of setup.
- In trial 7 two SRAMs ended late of their target (``chan1.macro`` by 15.6 ps, ``soft1.macro`` by
  18.6 ps), because one delay buffer (about 20 to 25 ps at SS) is coarser than the 6 ps tolerance and
  the loop never takes one out. That is why trial 7 has more SRAM cells than trial 6. A finer step in
  front of the tap is the next fix.
- Lock-up latches for hops that still part near the root were not tried.
- The aims of 320 ps insertion, 70 ps skew and 40 ps from the mean are routed figures at sign-off. None
  of the trials was routed in detail, so they are unchecked. From run R's tree (350.3 ps estimated) to
  its routed figures (337.3 ps, 71.3 ps, 43.1 ps) trial 7 would land near 322 ps insertion, but the
  skew and the port-register spread both grew by about 9 to 10 ps in routing there, and trial 7's tree
  figures (60.4 ps, 30.8 ps) leave no more room than run R's did.
- The clock report on trial 6's ``cts.odb`` fails the 350 ps cap (350.3 ps estimated), as run R's tree
  would, because the placement estimate of the clock wires is pessimistic. On trial 7's it passes::

      SS clk insertion_ps                 334.8  limit   350  PASS  (11787 sinks, earliest 274.3)
      SS clk skew_ps                       60.4  limit    80  PASS
      FF clk insertion_ps                 231.0  limit   350  PASS  (11787 sinks, earliest 184.6)
      FF clk skew_ps                       46.4  limit    80  PASS
      CLOCK AND PORT REPORT PASS

  The worst register-file port there is ``write_1`` at 14.2 ps of hold at FF.
- The scan shift simulation, the sign-off run and the routed hold counts were not run on any trial.
- Release 1.2's netlist is smaller. Every change finds its objects by query, but the load limit of
  300 and the tap's 6 ps were chosen on 1.1's tree.
