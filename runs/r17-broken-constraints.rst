R17: a broken SDC stops the flow
================================

Run: the floorplan stage on run F's synthesized netlist, in a scratch build folder, with a copy of the
constraints in which one variable name of ``constraints/scan.sdc`` is misspelt::

    set_input_delay {*}$core_outside -max $scan_budgt [get_ports scan_en]

The stage was run twice with ``SDC_FILE`` pointing at the broken copy: once with the session procedures
of commit ``c8e74a8``, once with those of commit ``548a2c9``.

Cause
-----

``read_constraints`` and ``check_constraints`` captured the tool's messages through OpenROAD's
``with_output_to_variable``, which runs its script under ``catch`` and returns the error as a value. A Tcl
error in the SDC therefore ended ``read_sdc`` at the bad line, silently, and every constraint after it was
lost. At ``c8e74a8`` the stage still failed, but only by chance: the lines left unread left three
endpoints without a constraint, which ``check_setup`` reported::

    Warning: There are 3 unconstrained endpoints.
    Error: floorplan.tcl, 13 the constraints leave paths unconstrained

A bad line at the end of the file, such as a misspelt exception, would have passed.

Fix
---

``capture_output`` in ``flow/session.tcl`` opens and closes the message capture itself and raises the
error again; the views' strict read uses it too. At ``548a2c9`` the stage stops on the line itself::

    Error: pic_func.sdc, 14 can't read "scan_budgt": no such variable

.. list-table::
   :header-rows: 1

   * - session procedures
     - exit
     - first error
   * - ``c8e74a8``
     - 1
     - unconstrained endpoints, after the SDC was read only in part
   * - ``548a2c9``
     - 1
     - the misspelt variable, in the SDC
