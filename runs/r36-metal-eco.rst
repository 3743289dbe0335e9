R36: the metal revision of release 1.3
======================================

Release 1.3's revision (tone full flag on the window's last tone beat, ID revision 0x02) is made on M2
to M7 and their vias alone, from the base's final database. Every cell, fill cell and placement of the
base stays. ``make metal-eco`` (``eco/metal.mk``) builds it in ``build/metal``.

The stage
---------

- ``build/metal/src``: ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json`` with every patch in
  ``eco/`` applied (a rejected hunk stops it), and ``build/metal/design.json`` (``eco/design.py``);
- ``build/metal/synth/synth.v``: the patched RTL through ``flow/synth.tcl`` unchanged;
- ``eco/cones.py`` compares the base's netlist with the patched one register by register, as release
  1.1's ECO did, with each ID revision tie as a boundary leaf. A revision bit that changes value is then
  one pin moved from the base's tie to the partner tie beside it, and no read-data cone changes. Each
  net of a changed cone whose structure the base also has is taken from the base database at the output
  of the same gate, so only what the change needs is written out (``patch.blif``);
- ``eco/spares.py`` maps that network again with ABC, every kit cell barred but the ten combinational
  spare masters, gives each gate the nearest free spare of its master (Manhattan distance from the
  spare's centre to the centre of the gate's other pins), a new register the nearest spare flop and a
  constant a spare tie, and fails on a gate with no free spare within 48 um (twice the cluster pitch).
  A leaf that the back end buffered counts at the buffer of its tree nearest to the spare;
- ``eco/metal_apply.tcl`` rewires a copy of the base database: spare inputs leave their cluster's tie
  nets, the changed endpoints and the ID loads move, each changed endpoint under 10 ps of hold at the
  fast corner gets the nearest free spare hold buffer, and every touched net loses its wires. No cell is
  added, removed, moved or resized (the session stops otherwise);
- ``eco/metal_route.tcl`` routes the touched nets (incremental global route, detailed route on M2 to M7)
  in sessions of its own, with the base flow's retry on DRT-1231, and fails on a marker, an antenna
  violation, an unrouted net or a wire on M1. There is no diode repair, since a diode is a new cell;
- ``flow/finish.tcl`` writes ``final.odb``, ``.def``, ``.v`` and ``.gds``, and ``eco/metal_timing.tcl``
  times the base and the revision on extracted wires in func and shift at SS, TT and FF, one session a
  mode and corner.

Dry runs
--------

``make metal-dry-runs METAL_DRY_DB=<base global.odb>``, against the base's spare list (1,474 spares in
65 clusters). Release 1.1's window-start change is taken from the base with
``tests/late_window/release_1_0_rtl.patch`` applied (old netlist) to the base (new netlist), so its
cones are the base's own and their leaves are the base's nets.

.. list-table::
   :header-rows: 1

   * - master
     - tone flag
     - window start
     - ID only
   * - AOI21x1
     - 3
     - 7
     - 0
   * - AOI22x1
     - 0
     - 2
     - 0
   * - INVx1
     - 4
     - 14
     - 0
   * - NAND2x1
     - 2
     - 15
     - 0
   * - NOR2x1
     - 3
     - 17
     - 0
   * - OAI21x1
     - 1
     - 5
     - 0
   * - OAI22x1
     - 0
     - 2
     - 0
   * - XOR2x1 / XNOR2x1
     - 0 / 1
     - 1 / 0
     - 0
   * - changed registers
     - 3
     - 7
     - 0
   * - spares used
     - 14
     - 63
     - 0
   * - ID pins moved
     - 0
     - 0
     - 2
   * - largest distance (um)
     - 27.6
     - 29.6
     -
   * - unmapped gates
     - 0
     - 0
     - 0

On run AA
---------

``make metal-eco`` on run AA's final database (base timing func SS setup +6.1 ps in the stage's own
timing, hold +25.9 ps): the cone comparison found three changed registers, ``loader.tone_full[0]``,
``loader.tone_full[1]`` and ``loader.tone_ready``, and the two ID bits. The mapper used 14 spares (largest
distance 27.6 um), the apply moved 33 pins (2 of them ID pins) and the route took 38 nets::

    14 spares used (0 hold buffers), 33 pins moved (2 of them ID pins, 3 endpoints), 37 nets to route again
    metal route: 0 violations, 0 antenna violations, 0 changed nets unrouted, 0 with M1 wires
    timing func  SS: setup WNS  -103.1 ps, TNS   -223.5 ps, hold WNS    25.9 ps, TNS      0.0 ps
    timing func  TT: setup WNS    85.3 ps, TNS      0.0 ps, hold WNS    14.2 ps, TNS      0.0 ps
    timing func  FF: setup WNS   140.0 ps, TNS      0.0 ps, hold WNS     6.9 ps, TNS      0.0 ps

The revision misses setup at SS by 103.1 ps: the new set term runs from the tone link's input through a
chain of x1 spares spread over three clusters, and no base cell may be sized. Not tried: spare buffers on
the longest hops, mapping with fewer levels, or taking the compare from a base net. The sign-off on this database (``signoff run signoff/pic_metal.toml
--out build/signoff/pic-metal``)::

    FAIL  frozen       7 of 8 items passed
            fail layer/M1: 36 changes: _025014_ (VIA12 new at 41.013 123.543), _025694_ (VIA12 gone from 43.425 123.039), ...
    FAIL  goals        5 of 6 items passed
            fail cells_added: 2 (at most 0)
    SIGNOFF FAIL pic-metal (not signed off): 25 passed; failed: frozen, slack, clocks, goals, record

Base layers, pins, outline, ports and the clock tree passed the frozen check; M1 did not, because the
VIA12 cells that land on the moved pins carry M1 shapes. The two added cells were not identified. The trial of a spare flop ran on a stand-in base (a pre-ECO database), where it used one
spare flop and one NAND2, routed 7 nets with no violation and left timing as the stand-in's.
