Sign-off run at a9eef5f: hidden-frame fix, outline at 56%, hold repair by class
===============================================================================

This is the first full run after the RTL change for hidden layer frames (:doc:`hidden-frames`), the outline
sized for 56% (:doc:`outline`) and the hold repair changes (:doc:`hold-buffers`). ``make signoff
SIGNOFF_ARGS=--record`` ran on a clean clone of a9eef5f: every stage from synthesis to the GDS, the ECO
round and the hand-off views at 8 threads, then the sign-off command at 8 cores, then the project's checks on
the same final files. It took 50 min 43 s in all.

The ECO round repaired hold in two rounds, each judged on a new extraction:

.. code-block:: text

   eco.tcl: routed design: setup 6.7 ps, hold -6.3 ps, 0 slew and 0 capacitance violations, 0 unbuffered inputs
   eco.tcl: round 1: 504 nets to route again
   eco.tcl: after round 1, extracted: setup 6.7 ps, hold 5.7 ps, 0 slew and 0 capacitance violations
   eco.tcl: round 2: 2 nets to route again
   eco.tcl: after round 2, extracted: setup 6.7 ps, hold 8.1 ps, 0 slew and 0 capacitance violations

The sign-off command passed every check that had something to judge, and the views it rebuilt equal the
committed ones:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 521 s
   PASS  bench        15 of 15 items passed, 930 s
   PASS  clocks       10 of 10 items passed, 1780 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  mutants      2 of 2 items passed, 2508 s
   PASS  drc          3 of 3 items passed, 2577 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst ends:

.. code-block:: text

   setup/func/SS 0.012303 ns, u_blend.head[13]$_DFF_P_/QN to u_blend.g_channel[1].u_mul.low_product[13]$_DFF_P_/D
   hold/func/FF  0.003405 ns, u_rotbuf.g_bank[0].data[137]$_DFF_P_/QN to u_rotbuf.u_bank0_ram[0].u_macro/wd_in[137]
   hold/func/SS  0.019522 ns, u_hfilter.pair[2][1][1]$_DFF_P_/QN to u_hfilter.g_quad.quad[2][0][1]$_DFF_P_/D
   setup/shift/SS 2.5537 ns, status_ready to u_config.status_data[9]$_DFFE_PP_/D
   hold/shift/FF 0.003405 ns (the same SRAM input)

Figures against the last recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 41da94c
     - a9eef5f
   * - Setup at SS, func (ps)
     - +20.5
     - +12.3
   * - Hold at FF, func and shift (ps)
     - +5.0
     - +3.4
   * - Hold at SS (ps)
     - +18.4
     - +19.5
   * - TNS, setup and hold
     - 0
     - 0
   * - Skew at the registers, sign-off (ps)
     - 43.4
     - 36.8
   * - Die (um2)
     - 57,784
     - 56,599
   * - Utilization (``make layout-report``)
     - 55.54%
     - 56.03%
   * - Cells after synthesis / placed
     - 47,818 / 60,457
     - 47,662 / 55,291
   * - Hold buffers
     - 6,501
     - 1,668
   * - SLVT share
     - 6.7%
     - 5.7%
   * - Static drop, worst rail (estimate)
     - 1.37%
     - 1.27%
   * - Power on the workload (estimate)
     - 79.9 mW
     - 79.9 mW
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.8%, 99.0%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The hold at FF now binds on an SRAM write-data input of bank 0. The ECO round aims at 8 ps on the flow's own
extraction, which read 8.1 ps, and the sign-off extraction reads 3.4 ps there. On these inputs the flow's
estimate and extraction clock the SRAM later against the register that writes it than the sign-off
parasitics do (:doc:`hold-buffers`), so the margin of the ECO round is not enough for this class. It is met,
and left as it is. Setup lost 8.2 ps on the blend's first multiplier stage, whose clock edges moved with the
new tree and routes (:doc:`outline`).

The surviving control mutant is the one of earlier runs: ``state == BANKS`` stuck at 1 as the load
condition of ``pass_taps`` in the sequencer. With it the register also loads in the other states, but the
value it loads changes only between passes, where no column is injected, so no port can tell; the
sign-off command could not prove that and counts it as a survivor.

The project's checks on the same files:

.. code-block:: text

   PASS: no control output unknown after reset
   8 chains of 1870 to 1871 flops, 3742 bits shifted through each, 0 mismatches
   PASS utilization: 56.03% of the 55548 um2 core (cells, taps, buffers, tree and macros; target 56%, 55 to 57%)
   PASS SLVT share: 3171 of 55291 logic cells, 5.7% (at most 28%; taps, fill and decap not counted)
   PASS outline: 188.51 x 300.24 um, height over width 1.593 (target 1.6 within 1%)
   clock_skew.tcl: skew over flops and macros 41.4 ps at the slow corner, limit 80 ps
   clock_skew.tcl: skew over flops and macros 29.9 ps at the fast corner, limit 80 ps
   Endpoints              Corner  Count  Setup (ps)  Hold (ps)
   pipe enable            SS       1069       140.8      113.5
   coefficient broadcast  SS       1203        17.4       63.8
   pipe enable            FF       1069       462.6       52.3
   coefficient broadcast  FF       1203       288.4       27.5
   handoff_compare.py: PASS, every stream port within 15 ps at SS, TT, FF
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

The run was recorded, so ``runs/signoff.csv`` holds its figures.
