R13: timing exceptions and what they cover
==========================================

Run: the constraints of commit ``30d6a43`` (``scan_en`` timed on ``clk`` alone) on run E's final
database with its extracted parasitics at SS (``final.odb`` and ``clock_and_ports_SS.spef`` of r09), one
OpenROAD session per mode. For each exception we listed the endpoints of ``find_timing_paths`` with the
exception's own ``-from`` and ``-to``, one path per endpoint. A hold false path was counted on the min
paths that appear once ``unset_path_exceptions`` takes it away, and the case analysis by the endpoints
that are timed with and without it. Figures are from run E's layout under the new constraints, so they
are neither run E's sign-off nor run F's.

Exceptions
----------

Each mode sources the same clock, port, reset and crossing files, so six exceptions stand in both modes
and the shift mode adds its case analysis.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints, func
     - endpoints, shift
     - what it covers
   * - ``set_max_delay 889 -ignore_clock_latency -from clk -to pclk`` (core to APB)
     - both
     - 192
     - 5
     - the five first stages of the status and acknowledge synchronizers on ``pclk``
       (``apb.core_synchronizer.sync_first_q[0..3]/D``, ``apb.acknowledge_synchronizer.sync_first_q/D``),
       and in func also 187 ``scan_en`` endpoints in the APB domain, the SE pins of the 182 chain 15 flops
       and of the domain's 5 clock gates
   * - ``set_false_path -hold -from clk -to pclk``
     - both
     - 192
     - 5
     - the hold checks of the same endpoints
   * - ``set_max_delay 889 -ignore_clock_latency -from pclk -to clk`` (APB to core)
     - both
     - 76
     - 76
     - ``config_sync.shadow_q[*]/D`` from ``apb.config_data[*]`` (75) and
       ``config_sync.request_synchronizer.sync_first_q/D`` (1)
   * - ``set_false_path -hold -from pclk -to clk``
     - both
     - 76
     - 76
     - the hold checks of the same endpoints
   * - ``set_max_delay 889 -ignore_clock_latency -from {rst_n presetn}``
     - both
     - 4
     - 4
     - the SETN pins of the two flops of each reset synchronizer
   * - ``set_false_path -hold -from {rst_n presetn}``
     - both
     - 0
     - 0
     - no check: the reset ports carry no input delay, so no min path starts there
   * - ``set_case_analysis 1 scan_en``
     - shift
     -
     - 12,138
     - every SE pin taken out of timing: 11,803 scan flops and 148 clock gates on ``clk``, 182 scan flops
       and 5 clock gates on ``pclk``

The written reasons, in short:

- Core to APB: the status bits and the acknowledge enter two-flop synchronizers on ``pclk``, and the
  bound keeps their skew within one core period. The scan constraints add that ``scan_en``'s paths to
  the APB domain's scan flops and clock gates are crossings of this kind and keep this bound.
- APB to core: the request enters a two-flop synchronizer on ``clk`` and the held copy stays still while
  it is raised. The bound keeps the copy settled before the synchronized request can be seen.
- Resets: both assert asynchronously and release through the reset synchronizers, so their paths get
  one core period.
- Each hold cut: the two clocks are asynchronous, or the reset inputs have no clock, so no hold
  relation exists.
- Case analysis: every scan flop is held on its scan input and every clock gate is open, which is what
  shift means.

The timed endpoints are 37,358 in func and 25,220 in shift (37,358 without the case analysis), the same
as run E's sign-off counted.

The slack under each bound, at SS (``report_checks -format end``, worst endpoint of each group)::

    apb.core_synchronizer.sync_first_q[0]/D (SDFHx1_ASAP7_75t_L)  864.05  154.81  709.24 (MET)
    apb.apb_rdata[11]/SE (SDFHx1_ASAP7_75t_L)  826.20 1077.43 -251.23 (VIOLATED)
    config_sync.request_synchronizer.sync_first_q/D (SDFHx1_ASAP7_75t_L)  865.42  129.45  735.97 (MET)
    core_reset_sync.reset_first_q/SETN (DFFASRHQNx1_ASAP7_75t_L)  901.48   34.27  867.22 (MET)

Why run E counted 36,754
------------------------

The sign-off's ``excepted_endpoints`` adds up, over the exceptions and the modes, the endpoints that
each exception's filter reaches, max and min paths together. An endpoint under a bound and its hold cut
therefore counts twice in each mode. In run E ``scan_en`` also carried an input delay on ``pclk``, so
the APB to core bound and its hold cut each matched every ``scan_en`` endpoint on ``clk``, and the cut
of ``scan_en`` towards ``clk`` matched them a third time. Run E's counts, from the sign-off's own record
(``covers`` rows of its timing audit):

.. list-table::
   :header-rows: 1

   * - exception in run E
     - func
     - shift
   * - ``set_false_path -from clk -through scan_en -to pclk``
     - 187
     - 0
   * - ``set_false_path -from pclk -through scan_en -to clk``
     - 11,951
     - 0
   * - core to APB bound and its hold cut
     - 192 each
     - 5 each
   * - APB to core bound and its hold cut
     - 12,027 each
     - 76 each
   * - reset bound and its hold cut
     - 4 each
     - 4 each

``scan_en`` made 36,414 of the 36,754. The crossings and resets made the other 340, which are 85
endpoints (5, 76 and 4) counted four times each. Summed the same way, the constraints of ``30d6a43``
give 544 in func and 170 in shift, 714 over 7 exceptions. The sign-off's exceptions check was not run on
them.

Coverage against the reasons
----------------------------

- The core to APB bound covers more than its reason. Its comment names the status bits and the
  acknowledge into the ``pclk`` synchronizers, which are 5 endpoints, but in func it also takes the 187
  ``scan_en`` endpoints of the APB domain, whose reason stands in the scan constraints. Those paths fail
  the bound by up to 251.2 ps, 33.5 ns in all. The input delay counts from the reference register's
  clock arrival (346.3 ps late at SS), and only the capture side drops its latency, so the data is at the
  pin at 702.3 ps and must reach the SE pins by 826.2 ps. The ``scan_en`` tree takes 375.2 ps to
  ``apb.apb_rdata[11]/SE``. This is the failure that r08 recorded at -110.9 ps before the cut between the
  clocks was added::

                 16.79    0.65  346.26 ^ soft_writer.soft_write_data[49]/CLK (SDFHx1_ASAP7_75t_L)
                        356.00  702.26 v input external delay
    ...
    35   41.52   95.73  214.93 1061.21 v place17816/Y (BUFx5_ASAP7_75t_L)
                104.63   16.22 1077.43 v apb.apb_rdata[11]/SE (SDFHx1_ASAP7_75t_L)
    ...
                        889.00  889.00   max_delay
                        -62.80  826.20   library setup time

- The narrower form we propose gives each group its own line and reason: the crossing bound and its hold
  cut ``-to [get_pins {apb.core_synchronizer.sync_first_q*/D apb.acknowledge_synchronizer.sync_first_q/D}]``,
  and a second bound and hold cut ``-from [get_ports scan_en] -to [get_clocks pclk]`` under the scan
  comment. The split does not move the slack. The limits allow no bound over 889 ps, so the ``scan_en``
  endpoints still need a faster path, for instance a branch of their own as the clock gates have, or
  another budget. Neither was tried.
- The APB to core bound covers exactly the shadow register and the request synchronizer that its reason
  names. The reset bound covers the four synchronizer flops. Its hold cut removes no check today. It
  stays because the sign-off's ``constrained`` check asks for the pair on an asynchronous input.
- The case analysis covers every scan enable and clock gate test enable, which is what shift is.

Not checked
-----------

- The sign-off command was not run on ``30d6a43``, so its ``exceptions``, ``constrained`` and ``slack``
  verdicts on the new ``scan_en`` constraint are not known. The -251.2 ps above is our own session's.
- Only SS was read. The endpoint sets do not depend on the corner, but the slack does.
- The shift session read the sign-off's copies of the SEQ Liberty files. With the kit's own files, the
  case analysis stops the clock at every clock gate and only 1,859 endpoints are timed in shift. The two
  differ only in the condition ``(ENA) + (!ENA * SE)`` on the gates' clock arc, which the sign-off's
  copies leave out. The flow times func alone, so no stage is affected.
