R27: where the area of 1.2 goes
===============================

Run: ``make synth BUILD_DIR=build/pic`` on commit ``b06e8e8`` (``YOSYS_MAX_THREADS=4``, ``TMPDIR=/tmp``),
report ``reports/synth_units.txt``. The resource split comes from ``scripts/synth_resources.tcl`` on the
same commit, which repeats the flow's synthesis with every multiplier, adder, carry-save sum, square and
reciprocal kept as a boundary of its own, and ``scripts/unit_resources.py build/pic/resources.json
$FLOW_HOME/platforms/asap7/lib/NLDM``, which gives each of a unit's own cells to the register group or
output whose input cone holds it. The extra boundaries cost about 370 cells a lane (6,621 against 6,254),
so the split is read as shares and the unit table below keeps the flow's figures.

.. code-block:: text

   unit                                            cells    flops   area_um2
   g_lane[0].lane_datapath                          6254      870      895.8
   regfile                                          2375     1146      474.4
   staging                                          2898      520      336.4
   result_fifo                                      1985      782      347.0
   total after flattening                          75168    11965    18962.4

Units
-----

Area is Yosys' Liberty area at SS. The total row is the flat netlist less the six macros' 8,538 um2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - lane, each of 4
     - 6,252 to 6,262
     - 870
     - 896
   * - register file
     - 2,375
     - 1,146
     - 474
   * - cross-lane sum
     - 1,419
     - 200
     - 201
   * - normalization
     - 15,212
     - 1,877
     - 2,014
   * - re-estimation
     - 20,656
     - 2,345
     - 2,669
   * - staging register
     - 2,898
     - 520
     - 336
   * - result FIFO
     - 1,985
     - 782
     - 347
   * - load path
     - 1,696
     - 240
     - 213
   * - loader
     - 1,436
     - 673
     - 235
   * - soft writer
     - 384
     - 131
     - 56
   * - sequencer
     - 996
     - 249
     - 141
   * - APB slave
     - 740
     - 182
     - 100
   * - configuration crossing
     - 336
     - 156
     - 55
   * - total after flattening
     - 75,168
     - 11,965
     - 10,424

Resources
---------

Busy cycles count the cycles of a frame that computes, corrects and loads in which the resource does
work that a result needs. Counters and comparators in the sequencer, loader, soft writer, FIFO and APB
are left out (the widest is the loader's 8-bit tone index).

.. list-table::
   :header-rows: 1

   * - unit
     - resource
     - cells
     - flops
     - area (um2)
     - busy cycles of 13
   * - lane
     - four 16 x 16 Booth multipliers (9 rows of 17 bits)
     - 4,240
     - 608
     - 598
     - 13
   * - lane
     - complex combine, two 32-bit 4:2 rows and two 32-bit adders
     - 1,112
     - 
     - 147
     - 13
   * - lane
     - accumulator, two 36-bit adders with load
     - 670
     - 72
     - 88
     - 4 adds, 1 load
   * - lane
     - operand, hold and product registers
     - 201
     - 194
     - 57
     - 
   * - lane
     - control flops, overflow corner flag
     - 38
     - 12
     - 6
     - 
   * - lane
     - output buffers and shared logic
     - 360
     - 
     - 25
     - 
   * - register file
     - 32 entries with write decode and W0 round and saturate
     - 1,410
     - 1,024
     - 339
     - 4 (round)
   * - register file
     - four own read muxes (6 to 1)
     - 477
     - 
     - 63
     - 
   * - register file
     - B0 and B1 read muxes (4 to 1)
     - 362
     - 
     - 37
     - 
   * - register file
     - write port and read address flops
     - 126
     - 122
     - 36
     - 
   * - cross-lane sum
     - two five-operand 36-bit sums
     - 1,123
     - 72
     - 157
     - 4
   * - cross-lane sum
     - y operand flops and three-cycle delay
     - 224
     - 128
     - 42
     - 
   * - cross-lane sum
     - output buffers
     - 72
     - 
     - 3
     - 
   * - staging register
     - 512-bit word with capture or blend entry mux
     - 1,193
     - 512
     - 210
     - 
   * - staging register
     - channel SRAM write data and address mux
     - 1,146
     - 
     - 99
     - 
   * - staging register
     - clock gates, decode and buffers
     - 532
     - 
     - 24
     - 
   * - staging register
     - tag
     - 27
     - 8
     - 4
     - 
   * - result FIFO
     - 15 entries of 48 bits
     - 751
     - 720
     - 215
     - 
   * - result FIFO
     - head register with its 15 to 1 read mux
     - 1,108
     - 48
     - 118
     - 
   * - result FIFO
     - pointers, count and control
     - 126
     - 14
     - 14
     - 
   * - load path
     - W0 to W2 write data muxes
     - 794
     - 
     - 88
     - 
   * - load path
     - tone word with buffer select
     - 414
     - 128
     - 62
     - 
   * - load path
     - soft word with prior and buffer select
     - 482
     - 112
     - 62
     - 
   * - loader
     - channel word and its output inverters
     - 1,034
     - 512
     - 173
     - 
   * - loader
     - tone write register and its output inverters
     - 256
     - 128
     - 43
     - 
   * - loader
     - counters and link control
     - 146
     - 33
     - 19
     - 
   * - soft writer
     - word register and its output inverters
     - 226
     - 112
     - 38
     - 
   * - soft writer
     - word counts and control
     - 158
     - 19
     - 18
     - 

The lanes are busy in every cycle of the frame (A, C, O and B slots), so their multipliers and combine
are not a place to save. The lane accumulators add in cycles 0 to 3 and load in 12, and the cross-lane
sums add in cycles 4 to 7. They cannot share adders, because stage t+4 must close with no enable mux in
the cross-lane sum (specification, section Lane pipeline).

Normalization
~~~~~~~~~~~~~

The unit was synthesized alone with the flow's settings, once flat (15,160 cells, 0.4% under the block's
figure) and once with every multiplier, square, adder, carry-save sum and the reciprocal kept as
boundaries and the unit's own cells grouped by the register they feed (17,301 cells, the extra being
boundary inverters and buffers, so the split is scaled by 0.876). The commands, the script and the full
table are in ``runs/r27-norm-analysis.txt``. The largest shares, in scaled cells:

.. code-block:: text

   resource                                   operands        scaled  flops  busy of 13
   squares hI^2, hQ^2, their rows and adder   2 x 16x16         1768      0  16 a RB
   power entry select                         16:1 x 32          768     42  16 a RB
   refine multiplier, correction rows, adder  23x17 to 48       1678      0  8
   result multipliers, rows, adders           2 x 17x16 to 33   2064      0  4
   beat shift, saturate, SINR read            2 x 33 to 16       968     49  4
   three tone slots, r, k and SINR            3 x 4 x 37        1098    446
   estimate multiplier and adder              17x17 to 31       1030      0  12
   weight multiplier, operands, registers     16x9 to 23         821     95  4
   total                                                       15160   1913

The result multipliers work in 4 cycles of 13 and the squares in 16 cycles of an RB's 156, so the channel
powers and the weight products can move onto the result multipliers. The plan, its schedule and the
review's corrections are in the specification, section Normalization: about 12,200 cells.

Re-estimation
~~~~~~~~~~~~~

The unit was synthesized alone the same way (20,618 cells flat, 0.6% under the block's figure; 20,093
with its children kept). The commands, scripts and full table are in ``runs/r27-reest-analysis.txt``.
The largest shares:

.. code-block:: text

   resource                                  cells  flops  work of 13
   multipliers 2 x 37 x 25                    6084      0  2.0 / 1.67
   correlation adders 8 x 37                  2136      0  4
   blend read mux C 16:1 x 74                 2028     79  1.33
   correlation storage                        1184   1184
   soft energy                                1329    222  4
   correlation row select and first-tone zero 1054      0  4
   clip shift and compare                     1042     36  1.33
   stage entry mux 16:1 x 32 and delay         958     72  1.33
   carry-select adders 2 x 62                  918      0  2.0 / 1.67
   total                                     20093   2356

Every C product has its three low bits zero (s is a 10-bit mean shifted left by 3), so C/8 fits 30 bits
and the blend products fit 54 bits, not 62. With the reads sharing the row selects and a clip over the
13 exponents that a blended layer can have, the plan comes to about 14,300 cells after the review's
fixes (specification, section Re-estimation).

Candidates
----------

- Cross-lane sum, y delay (96 flops, about 190 cells with their inverters, 32 um2). B0 could read y_c in
  cycle c + 3 instead of c, so that the read flop feeds stage t+4 directly. y_c(k) is then still read
  a cycle before y_c(k+1) loads in cycle 4 + c, and e_c(k) loads in the same cycle as before. This is a
  change to the B0 rows of the frame table and the sequencer's y address, with the frame-table check to
  prove it. Nothing at the ports moves. It was not done for release 1.2, whose RTL froze first.
- Register file, upper halves of p_0 to p_3 (64 flops, about 100 cells). These bits are always written
  as zero (specification, section Register file), and the own port could return a constant there. Only
  powers are written to entries 28 to 31, so results do not change. Taken in ``88164a8``, which saves
  126 cells and 64 flops (section Upper halves of the power entries).
- Result FIFO, 16 beats (782 flops, 1,985 cells). The sequencer gives out 16 credits, four per decided
  tone, and the normalization output cannot be stopped. With ``res_ready`` low, four tones are decided
  and all 16 beats reach the FIFO. With ``res_ready`` high, a credit is out for about 30 cycles, so 12
  would keep the throughput. Fewer entries would need fewer credits, which stalls a tone earlier under
  back-pressure and moves result beats (specification, section Memories, and the interface
  specification, section Throughput). It stays at 16.
- Staging register (520 flops, 2,898 cells). The blend writes back one 512-bit word because the macros
  have no write mask, the boundary's H writes take six cycles from it, and read data is valid for one
  cycle only (specification, sections Blend timing and Memories). Its capture mux serves both the SRAM
  read and the blended entries, and the SRAM write mux serves the loader and the blend on the one port.
  It stays.
- Load path, tone word (128 flops, about 410 cells). The four y words could be read from the tone SRAM
  in the cycles in which W1 takes them. The sequencer is the only reader and the loader writes only a
  buffer that no window owns, so no port sees the extra reads. It costs three more SRAM reads per tone
  and puts the macro's access time on the W1 data path. Open until timing is checked.
- Load path, soft word (112 flops). More soft SRAM reads would meet the soft writer, which then holds
  its word and lowers ``soft_ready`` (specification, section Memories). It stays.
- Loader word registers (640 flops). The tone word register sets the cycle in which the window's last
  tone is written, and the window start rule counts from it (interface specification, section
  Throughput). The channel word is the only copy while the link waits for its grant. Both stay.
- Duplicated registers: each lane has its own B1 operand flops and frame controls (about 96 + 30 flops,
  130 cells). One copy would drive eight operand muxes across the lane array, where the register file's
  broadcast wiring is densest. We keep them until placement shows that the fanout closes.
- Configuration copies (programming, held, shadow and active, 75 flops each). Each is needed by the
  transfer of the specification's section Configuration transfer. They stay.
- Inverters at unit boundaries. The flops have QN only, so 6,594 inverters remain in the netlist. The
  same run with no boundary kept (``RESOURCES_FLAT=1``) gives 72,748 cells and 11,835 flops against the
  flow's 75,168 and 11,961 (5,301 inverters against 6,594). Synthesizing flat and counting units by
  name would save about 2,400 cells, but the merged flops lose their names, which the sign-off RTL
  comparison pairs on. A second mapping of the logic alone keeps every flop and saves 2,492 synthesized
  cells, but placement takes the saving back and timing is no better. It is left out (section Second
  mapping across the units).

Trials
------

Second mapping across the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``caa165b`` adds a step to ``flow/synth.tcl`` after the flattening. The logic cells are read back
as their Liberty functions (``read_liberty -wb``, then ``flatten -wb``) and ``abc`` maps them again with
the same delay goal, Liberty, dont-use list and constraint file. Ties and join buffers are then placed
again. Flops, clock gates and macros are not touched, so the flop names are the same as before, and so
are the 2,176 kept section sums of ``pic_adder``. Two runs (``build/remap`` and ``build/remap2``) gave
byte-equal ``synth.v``.

We ran ``make synth`` and ``make place`` with ``TMPDIR=/tmp`` (Yosys and OpenROAD at 4 threads, one
placement at a time), with ``BUILD_DIR=build/pic`` on ``240a00e`` and ``BUILD_DIR=build/remap`` on
``caa165b``. Placed cells and area are the ``Total cells`` and ``Design area`` lines of
``logs/place.log``, taps included. Timing is ``reports/placed_timing.txt`` at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``240a00e``
     - ``caa165b``
   * - synthesized cells
     - 75,168
     - 72,676
   * - flops
     - 11,965
     - 11,965
   * - inverters, buffers
     - 6,594, 4,329
     - 5,155, 4,560
   * - synthesized area (um2)
     - 18,962.4
     - 18,765.9
   * - placed cells
     - 75,994
     - 76,111
   * - placed area (um2)
     - 20,317
     - 20,324
   * - placed WNS, TNS (ps)
     - -1.8, -7.0
     - -1.9, -7.9
   * - failing endpoints
     - 4
     - 6

The global stage removes the synthesis buffers and buffers again during timing-driven placement. The
remapped netlist took more buffers there:

.. code-block:: text

   240a00e   final |     -1.2% |    8173 |     4815 |         0
   caa165b   final |     -0.8% |    9487 |     7407 |         0

We did not look into which nets took the extra buffers. Both runs fail on four ``reest.correlation_q``
bits, and the second mapping adds ``reest.partial_q_sum_q[26]`` and ``g_lane[0].lane_datapath.z[70]``.
The step is taken out again in the commit after ``caa165b``.

Upper halves of the power entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``88164a8`` keeps bits 15:0 of entries 28 to 31 in flops, and the own ports return zero in bits
31:16 for them. The sequencer addresses entries 29 to 31 only in frame cycles 0 to 2, with ``w0_power``
set and ``write_sum`` clear, and entry 28 only with ``w1_source`` at 2. The load path's data is then
``{16'd0, power}`` in both cases, so every load of these entries writes zero in bits 31:16. Before its
first load an entry has no reset value, and zero is one of the values that 1.1 could hold there. Nothing
at the ports changes.

We ran ``make synth`` with ``BUILD_DIR=build/pic`` on ``240a00e`` and ``BUILD_DIR=build/regfile_main``
on ``88164a8``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``240a00e``
     - ``88164a8``
   * - register file cells, flops
     - 2,375, 1,146
     - 2,284, 1,082
   * - register file area (um2)
     - 474.4
     - 452.6
   * - cells after flattening
     - 75,168
     - 75,042
   * - flops after flattening
     - 11,965
     - 11,901
   * - area after flattening (um2)
     - 18,962.4
     - 18,942.0

Of the 126 cells, 91 are in the register file. Lanes 0 and 1 map 2 and 21 cells smaller behind their
kept boundaries with unchanged RTL, a difference that we did not trace. The same change on the flow of
``caa165b`` gives 72,676 to 72,474 cells.

``signoff run signoff/pic.toml --only lock,design,bench,coverage -j 4 --out build/ci/regfile`` on the
same RTL gives design and bench PASS (16 of 16 runs), coverage PASS with 1,042 of 1,042 lines and 399 of
399 branches, and lock N/A (no lock folder beside this checkout). ``make frame-table`` passes. Mutants,
gate simulation, equivalence and placement were not run on this change.

Not run: the bench, the frame-table check and timing on the other candidates above.
