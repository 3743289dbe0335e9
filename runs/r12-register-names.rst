R12: register names of unpacked arrays
======================================

Runs: ``make synth`` and ``make place`` on commit ``5f1cc8d``, and the sign-off ``rtl`` check on the
floorplan database through a local copy of ``signoff/pic.toml`` whose ``odb`` entry names
``build/pic/floorplan.odb``. The RTL and every other script are those of run E (r09), so run E's
synthesis is the reference. Its floorplan database, taken through the power grid, global placement
and placement again alongside this run, gave exactly run E's figures.

Run E's ``rtl`` check failed on the final netlist, while ``equiv`` proved every register of the final
netlist equal to the synthesized one::

    1290 of 12778 registers' next states differ from the RTL: regfile.write_address_q[0], ...
    108 registers of the RTL have no partner: seq.write_address_q[2][0], regfile.write_address_q[2][3], ...
    55 registers of the final netlist have no partner: _103499_, _103500_, _103501_, _103502_, ...

Cause
-----

``read_slang`` reads every unpacked array as a memory. The ``rtl`` check maps those memories to flops at
once, so bit 3 of element 2 of ``write_address_q`` is ``regfile.write_address_q[2][3]``. Our synthesis
left them to the memory pass inside ``synth``, which did two things that the check does not do:

- It joined elements written at constant addresses into wider words (``opt_mem_widen``) in five arrays:
  ``regfile.write_address_q``, ``regfile.write_data_q``, ``cross_sum.y_delay_q``,
  ``reest.recip_exponent_q`` and ``reest.seed_q``. The netlist then carried the old word index and a
  bit offset.
- It merged address flops into read ports (``memory_dff``) of ``result_fifo.entry_q``,
  ``reest.energy_q``, the five ``norm`` arrays indexed by slot or layer, the four lanes' ``hold_q`` and
  ``soft_writer.count_q``. Mapping the ports afterwards brought these flops back without a name, and
  24 of them were copies of registers that stayed in place for their other loads.

.. list-table::
   :header-rows: 1

   * - RTL register
     - run E synthesized name
   * - ``regfile.write_address_q[2][0]``
     - ``regfile.write_address_q[0][10]``
   * - ``cross_sum.y_delay_q[1][0]``
     - ``cross_sum.y_delay_q[0][32]``
   * - ``reest.recip_exponent_q[1][0]``
     - ``reest.recip_exponent_q[0][5]``
   * - ``reest.seed_q[3][0]``
     - ``reest.seed_q[1][16]``
   * - ``reest.seed_q[4][0]``
     - ``reest.seed_q[2][0]``

The last row is the harmful one. ``reest.seed_q[2][0]`` also names an RTL register, so the check paired
two different flops, and the reciprocal seed and everything that it feeds read as different.

Fix
---

``flow/synth.tcl`` now runs ``proc``, ``memory_collect`` and ``memory_map`` right after reading, as the
check does, so every element becomes its own flops under its own name before generic synthesis. A
comparison of flop names with the RTL as the check reads it gives every register of the 26 flop arrays
its RTL name, apart from those that synthesis merges or names after a port, as it did before. No flop
in the netlist is unnamed.

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - this run
   * - cells after flattening
     - 74,569
     - 74,607
   * - flops
     - 11,989
     - 11,965
   * - cell area (um2)
     - 18,878.1
     - 18,891.2
   * - floorplan setup WNS (ps) / TNS (ns)
     - -83.2 / -12.70
     - -93.9 / -17.14
   * - global placement setup WNS (ps) / TNS (ns)
     - -204.8 / -31.53
     - -187.7 / -80.97
   * - placement setup WNS (ps) / TNS (ns)
     - -14.3 / -0.03
     - -12.0 / -1.72
   * - ``rtl`` registers
     - 1290 differ
     - 12849 of 12898 proved, 49 by random runs
   * - ``rtl`` outputs and macro inputs
     - 4 and 22 differ
     - all proved
   * - registers without a partner (RTL / netlist)
     - 108 / 55
     - 16 / 0
   * - ``rtl`` verdict
     - fail
     - pass

The 24 flops that went are the unnamed copies. The 16 RTL registers still without a partner are
``reest.sum_q_q[15:0]``, which synthesis removes in both netlists. The check's own lines::

    PASS  rtl          7 of 7 items passed, 652 s
            note: not a full proof: 49 of 38196 compare points rest on 20000 random cycles (cross_sum.sum[15], ...)

Not checked
-----------

- The check ran on the floorplan database, without scan chains, clock tree or ECO. The final netlist
  waits for the next full run.
- ``gatesim`` and ``equiv`` were not run on the new netlist.
- The new structure moves timing. After placement the worst path is 2.3 ps better, but 363 endpoints
  fail against 2, spread over ten units. Some of them are in the loader, whose cells and area did not
  change, so part of this is placement moving around the changed logic. The effect after the clock
  tree and the route was not measured.
