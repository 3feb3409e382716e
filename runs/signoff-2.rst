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
