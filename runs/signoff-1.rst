First full sign-off run
=======================

The sign-off command ran in full on the first routed layout (flow at commit 4066bff, RTL at 7216637,
``HTAPS`` 6), in 23 minutes. It passed 24 checks and failed five:

.. code-block:: text

   FAIL  gatesim      10 of 20 items passed, 475 s
           fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 8
                test workload: scan_out 4d in functional operation, expected tied low
   FAIL  crossings    1 of 2 items passed, 255 s
           fail unlisted/func: 899 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_vfilter.total_side[9] (clk)
   ERROR power        0 of 1 items passed, 290 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   ERROR ir           0 of 1 items passed, 290 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpp: run once with --record, and commit it
   PASS  slack        48 of 48 items passed, 439 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  lvs          7 of 7 items passed, 557 s
   figures: setup_slack_ns=0.019418 hold_slack_ns=0.004846 utilisation_pct=55.70 clock_skew_ns=0.0527

Causes and fixes
----------------

- **gatesim.** The bench checked that ``scan_out`` stays low in functional operation. That holds for the RTL,
  which ties the scan outputs low, but not for the final netlist, where each one is the last flop of a
  stitched chain. The check was wrong and was removed; the scan outputs are not specified in functional
  operation.
- **crossings.** ``rst_n`` reached 899 registers. The reset synchronizer's scan bypass,
  ``scan_mode ? rst_n : second_stage``, was mapped to a cell with a consensus term, so with ``scan_mode`` held
  at 0 the raw reset still had a structural path into the whole synchronously reset tree. Scan mode now
  holds the synchronized reset inactive through an OR, so ``rst_n`` reaches only the synchronizer's clear
  pins, and the reset is listed as a synchronizer crossing in ``func``.
- **power, ir.** The configuration named the workload ``test=workload``, while the run is called
  ``test=workload,seed=1``. Neither check ran, so the static drop is not known from this run.
- **record.** ``runs/signoff.csv`` is written by a run with ``--record``, once the other checks pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +19.4 ps
   * - Hold slack, FF, func
     - +4.8 ps
   * - Hold slack, SS, func
     - +21.7 ps
   * - Clock skew at the registers (sign-off's figure)
     - 52.7 ps
   * - Utilization
     - 55.7%
   * - Cells after synthesis
     - 47,761
   * - DRC violations, router violations
     - 0, 0 (63,563 markers in the 15 rules that stock blocks also break)
   * - Coverage, lines and branches
     - 99.6%, 98.4%
   * - Mutants, all and control
     - 100%, 95%
   * - Workload figure
     - 1.88 source pixels per clock

The project's own skew check, which also counts the nine macro clock pins, read 95.9 ps at SS on this layout
(flops 341 to 389 ps, macros 293 to 350 ps) and 55.4 ps at FF, so the macros stand too far ahead of the
flops at SS.
