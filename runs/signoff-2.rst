Second full sign-off run
========================

After the reset and power fixes of the first run (commit 1982fc9), the flow was rebuilt from synthesis to
the ECO stage in 8 minutes and the sign-off command ran in full with ``--record`` in 34 minutes. It passed 27
checks and failed one:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 638 s
           fail slew/func/SS: 17 pins over; worst _054325_/A 0.6186 ns (at most 0.32), _054083_/A 0.6186 ns (at most 0.32)
   PASS  crossings    3 of 3 items passed, 385 s
   PASS  power        3 of 3 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1990 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  gatesim      20 of 20 items passed, 1080 s
   figures: setup_slack_ns=0.018368 hold_slack_ns=0.004537 power_mw=80.191

The 17 pins are the loads of one ``INVx1`` on ``scan_mode``, which fans out to the SRAM chip enables and the
reset OR. The layout flow held ``scan_mode`` at 0 by case analysis, and repair leaves a net alone when it is
held constant, so nothing buffered it; the sign-off command judges slew in every mode whatever the case
analysis. The flow now leaves ``scan_mode`` free and times it at half the period, like the other scan inputs,
and the ``func`` and ``shift`` modes keep their case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
   * - Setup slack, SS, func
     - +18.4 ps
   * - Hold slack, FF and SS, func
     - +4.5 ps, +21.9 ps
   * - Setup slack, SS, shift
     - +2,561 ps
   * - Static IR drop (estimate, typical-only SRAM power)
     - 1.23% (8.6 mV)
   * - Power on the workload (estimate)
     - 80.2 mW, of which 56.4 mW in the SRAM macros
   * - Clock skew at the registers, latency
     - 39.6 ps, 345 ps
   * - Utilization
     - 55.6%

Third run
---------

On the layout with ``scan_mode`` free in the flow (commit 859e6e9), the slew misses are gone and 27 checks
pass again. ``electrical`` now fails on another item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 812 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: status_ready
   SIGNOFF FAIL dpp (not signed off): 27 passed; failed: electrical
   figures: setup_slack_ns=0.006758 hold_slack_ns=0.003777 power_mw=79.738

The flow's port buffering put 298 input buffers in during placement and left ``status_ready`` out, so it
drives an OR2 and an AND2 straight from the pin. The cause was not found in this run, and the miss stands in
``signoff/pending``. Setup slack at SS fell from +18.4 to +6.8 ps, since ``scan_mode`` is now timed at half
the period in the flow; hold is +3.8 ps at FF, static IR drop 1.33% (estimate), utilization 55.8%, and the
project's skew check reads 62.6 ps at SS and 42.0 ps at FF over flops and macro clock pins.
