R25: the window-start ECO on the release database
==================================================

Release 1.1 changes when a window starts (``runs/r23``, the interface specification, section
Throughput). The frozen design of 1.0 stays as it is and ``make`` rebuilds its database; the change is
the RTL patch ``eco/late_window_start.patch`` and the bench patch ``eco/late_window_bench.patch``, which
``make`` applies to a copy of the checkout, and a scripted ECO on the rebuilt database (``eco/eco.mk``).

The stage
---------

``make eco-final`` runs, each step again only when its inputs' content changes:

- ``build/eco/src``: a copy of ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json`` with every
  patch in ``eco/`` applied (a rejected hunk stops it), and ``build/eco/design.json``, the patched
  copy's design file for the ECO's sign-off;
- ``build/eco/synth/synth.v``: the patched RTL through the release's ``flow/synth.tcl`` unchanged;
- ``eco/cones.py`` compares the release's synthesized netlist with the new one register by register.
  Flops keep their RTL names, gate and net names do not, so each register's fan-in cone is compared by
  structure with its boundary named (register outputs, ports, macro outputs, constants), swapping the
  pins of a cell that are interchangeable. Where the structure differs, ABC proves the two functions
  equal or not, because ABC maps a whole unit at once and a change in ``seq`` restructures cones that
  keep their function. It writes the edit as Tcl (``build/eco/patch.tcl``);
- ``eco/extract.tcl`` extracts the release's ``final.odb`` for the timing before the change, and
  ``eco/apply.tcl`` makes the edit on a copy of it: the fillers come out, each changed register takes
  its new cone (new gates and nets, leaves wired to the nets on the release's register pins, port
  buffers and tie cells), the gates left without a load are removed back through their inputs, new
  cells are placed at the mean of their neighbours with every other cell locked and legalized, the
  resizer's design and setup repair see only the changed nets (every other cell and net is marked
  do-not-touch), hold is mended by the stage's own loop at the changed endpoints (up to four buffers a
  pin, 10 ps margin), because the resizer's hold repair stopped on the held loads (RSZ-3009), the wires
  of every changed
  net are removed and routed again with an incremental global route and the detailed route, and the
  database is extracted again;
- the release's ``flow/finish.tcl`` fills it and writes ``final.odb``, ``final.def``, ``final.v`` and
  ``final.gds`` under ``build/eco/pic``.

A new register would become the flow's scan flop, on the clock leaf and scan enable of the nearest
register of its clock group, and join that register's chain, with ``reports/scan_chains.txt``
rewritten for the scan shift simulation. This change adds no register, so that path ran only in trials
with a test patch (below).

The change in the database
--------------------------

On run A's release database (``runs/r24``), with the patches of ``84f7677``::

    7 changed, 0 new and 0 removed registers or macros, 0 changed output ports, 0 changed clock gate inputs
    eco: 73 cone cells and 0 registers added, 16 dead cells removed
    repair: 0 cells added, 0 of them hold buffers, setup WNS 6.0 ps, hold WNS 3.4 ps with the changed nets estimated
    134 nets to route again

The changed registers are ``loader.chan_full[0]`` and ``[1]``, ``seq.chan_access``, ``seq.channel_q[0]``,
``seq.fetch_pass_access_q[0]`` and ``[1]`` and ``seq.fetch_q``, the seven that the patch names. The other
11,964 registers and macros compared equal, 5,746 of them by ABC's proof. The detailed route took four
iterations (245, 17, 10 and 0 markers).

.. list-table::
   :header-rows: 1

   * - figure
     - release (run A)
     - after the ECO
   * - setup WNS at SS, extracted (ps)
     - +6.0
     - +5.9
   * - hold WNS (ps)
     - +3.4
     - +3.2
   * - cells added, removed, resized, moved
     -
     - 73, 16, 0, 0
   * - nets rerouted
     -
     - 134 (the stage), 163 (sign-off ``frozen``, which also counts nets whose wires the router moved)

Sign-off on run A
-----------------

``signoff run signoff/pic_eco.toml -j 8`` on run A's databases, before the release run, ended::

    FAIL  frozen       4 of 6 items passed, 218 s
            fail placement: 16 changes: _090740_ (removed), _090741_ (removed), _090743_ (removed), _090744_ (removed), _125362_ (removed) and 11 more
            fail listed: 1 frozen.except names that match no change: FILLER_*
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pic-eco: run once with --record, and commit it
    SIGNOFF FAIL pic-eco (not signed off): 27 passed; failed: frozen, record; not applicable: lock, antenna, rebuilt, levels, faults

The sign-off does not count fillers, so the ``FILLER_*`` exception matched nothing, and the 16 removed
gates were not listed. ``signoff/pic_eco.toml`` now names them, with the reason. The record had no row
for the new configuration, which the release run writes with ``--record``. Every other check passed:
setup +5.9 ps and hold +4.6 ps in the sign-off's own timing, the goals (73 cells added against 100, 16
removed against 25, 163 nets rerouted against 180), ``equiv`` of the final netlist with the patched
synthesis, ``rtl``, ``gatesim``, ``bench``, ``coverage`` (100% and 100%) and ``mutants`` (93.3% and
85.0%, the same five survivors).

Trials
------

Two trials on run A's databases used a test patch of our own, never committed, that changes 24
registers, adds one (``seq.late_start_q``) and changes a clock gate's enable: on ``route.odb`` it
added 256 cells and removed 82, placed the new flop in the chain after ``seq.next_q[31]``, and routed
370 nets to 0 markers. A second trial of that patch was stopped to free memory for the release run and
was not repeated.

What was not checked
--------------------

- The new-register path (scan flop, clock leaf, chain) was run only on the test patch, not signed off.
  A removed register was tried only as a netlist edit on ``tree.odb`` (its chain one flop shorter, scan
  shift passing).
- Never run: a moved clock pin, a changed output port or macro pin, a constant leaf (tie cell), and a
  removed register after routing. A new clock gate, or a new register with an asynchronous reset,
  stops the stage with an error.
- The repair is held to the changed nets. Had the change needed repair elsewhere, the stage would not
  have made it. No repair move was needed in the routed runs, so buffer insertion after the route is
  untested, and ``DRT-1231`` has no retry in this stage.
- A cone whose function ABC cannot decide counts as changed, so an undecided proof gives a larger ECO,
  never a missed change.
