Sign-off runs at 2f8b90d, b08f64c, 4c8c5b8 and 41da94c: input buffers, hold margin, SIGNOFF PASS
===================================================================================================

Up to the fourth full run (:doc:`clock-skew`) one check failed: ``electrical`` found the input
``status_ready`` meeting an AND2 and an OR2 with no buffer between. The flow's port buffering, at global
placement, had put 298 input buffers in and left this input out; the later repair steps may also take a port
buffer out or fold it into the logic behind it. ``flow/port_buffers.tcl`` now finds every input but ``clk``
whose net reaches anything other than one buffer or inverter, and puts a buffer beside its pin. It runs
after global placement, after the tree's repair and in the ECO round, which repairs on it and stops with an
error if an input is still unbuffered after the round. Run on the final layout of the fourth run it found
``status_ready`` alone, buffered it, and then found none.

Fifth run: make signoff at 2f8b90d
----------------------------------

``make signoff`` on a clean clone of 2f8b90d rebuilt every stage (about 6 minutes from synthesis to the GDS
and the hand-off views at 8 threads), then ran the sign-off command and the project's
checks. After global placement the new step buffered ``status_ready`` and the seven ``scan_in`` inputs,
which had no load until the chains were stitched (the stitcher then uses those buffers as the chain heads).
After the tree and in the ECO round it found nothing to buffer. The ECO round repaired hold on the extracted
wires:

.. code-block:: text

   eco.tcl: routed design: setup 16.2 ps, hold -12.7 ps, 4 slew and 0 capacitance violations
   eco.tcl: 0 unbuffered inputs
   [INFO RSZ-0046] Found 93 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   eco.tcl: 182 nets to route again

The sign-off command passed every check but one, and that one failed only on the pending row that no
longer had anything under it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 470 s
           fail pending/port_buffers: nothing fails under the pending row dpp:electrical:port_buffers: remove the row
   SIGNOFF FAIL dpp (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The row was removed (16ed147), and ``make signoff`` got the options to pin the command's cores and to pass
``--record`` (b08f64c).

Sixth run: make signoff SIGNOFF_ARGS=--record at b08f64c
--------------------------------------------------------

In the same clone, pulled to b08f64c, ``make signoff SIGNOFF_ARGS=--record`` found every stage up to date
(no input of the flow changed after 2f8b90d), so the layout is that of the fifth run. The sign-off command
took 41 minutes at 8 cores and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 379 s
   PASS  slack        45 of 45 items passed, 395 s
   PASS  clocks       10 of 10 items passed, 1539 s
   PASS  ir           2 of 2 items passed, 1881 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2484 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths of the ``slack`` check:

.. code-block:: text

   setup/func/SS  0.020463 ns, u_hfilter.pair[1][1][0]$_DFF_P_/QN to u_hfilter.g_quad.quad[1][0][20]$_DFF_P_/D
   hold/func/SS   0.011707 ns, u_sequencer.last_pixel[11]$_SDFFE_PP0P_/QN to u_rotbuf.g_bank[1].word[179]$_DFF_P_/SI
   setup/func/FF  0.24362 ns, base_valid to u_blend.u_head_gate.u_cell/ENA
   hold/func/FF   0.00111 ns, tile_data[157] to u_tile_in.skid_data[157]$_DFF_P_/D
   setup/shift/SS 2.5658 ns, tile_valid to u_tile_in.u_head_gate.u_cell/ENA
   hold/shift/FF  0.00111 ns, tile_data[157] to u_tile_in.skid_data[157]$_DFF_P_/D

The project's checks that ``make signoff`` runs after the command, on the same final files:

.. code-block:: text

   PASS: no control output unknown after reset
   PASS: 8 chains of 1870 1870 1870 1870 1870 1870 1870 1869 flops, written to build/scan/scan_chains.svh
   PASS: every chain shifts its pattern through
   PASS utilization: 55.53% of the 56722 um2 core (cells, taps, buffers, tree and macros; target 56%, 55 to 57%)
   PASS SLVT share: 4032 of 60343 logic cells, 6.7% (at most 28%; taps, fill and decap not counted)
   PASS outline: 190.40 x 303.48 um, height over width 1.594 (target 1.6 within 1%)
   clock_skew.tcl: skew over flops and macros 50.2 ps at the slow corner, limit 80 ps
   clock_skew.tcl: skew over flops and macros 30.7 ps at the fast corner, limit 80 ps
   Endpoints              Corner     Count  Setup (ps)  Hold (ps)  Worst setup endpoint
   pipe enable            slow        1064       142.4       70.0  u_sequencer.second[7]$_SDFFE_PP0P_/D
   coefficient broadcast  slow        1200        19.5       58.3  u_hfilter.g_channel[0].g_product[3].u_mul.low_product[14]$_DFF_P_/D
   pipe enable            fast        1064       474.2       28.3  u_vfilter.u_line_ram[2].u_macro/addr_in[6]
   coefficient broadcast  fast        1200       382.2       25.5  u_hfilter.g_channel[2].g_product[5].u_mul.low_product[14]$_DFF_P_/D
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

The flat timing reads the final netlist with the sign-off run's own parasitics
(``build/signoff/dpp/parasitics/SS.spef`` and ``FF.spef``).

.. list-table::
   :header-rows: 1

   * - Figure
     - b08f64c (layout of 2f8b90d)
   * - Setup slack, func: SS, TT, FF
     - +20.5 ps, +188.7 ps, +243.6 ps; TNS 0
   * - Hold slack, func: SS, TT, FF
     - +11.7 ps, +9.9 ps, +1.1 ps; TNS 0
   * - Setup slack, shift: SS, FF
     - +2,565.8 ps, +2,749.3 ps; TNS 0
   * - Hold slack, shift: SS, FF
     - +11.7 ps, +1.1 ps; TNS 0
   * - Clock skew at the registers (sign-off), latency, slew
     - 43.4 ps, 338.9 ps at SS, 29.0 ps
   * - Skew over flops and macro clock pins (``make skew``)
     - 50.2 ps at SS, 30.7 ps at FF; macros 17.7 ps ahead of the mean flop at SS
   * - Cells
     - 47,818 after synthesis, 60,343 placed; 14,961 registers
   * - Hold buffers
     - 6,387 (2,427 after the tree, 3,892 at global route, 68 in the ECO round)
   * - Utilization
     - 55.53% (die 190.404 x 303.48 um, core 188.244 x 301.32 um)
   * - SLVT share
     - 6.7%
   * - Static IR drop (estimate, typical-only SRAM power)
     - 1.37% (9.6 mV)
   * - Power on the workload (estimate)
     - 79.9 mW, of which 56.4 mW in the SRAM macros
   * - DRC, router violations
     - 0 beyond the stock rules' markers, 0
   * - Coverage, mutants
     - 99.6% lines, 98.6% branches; 30 of 30, 19 of 20 control
   * - Workload rate
     - 1.8805 source pixels per clock

The tightest margin was hold at FF, 1.1 ps, on input ports of the tile interface (``tile_data`` into the
skid register), with transposer-to-bank paths next at 3.5 ps. The ECO round had repaired hold to 5.1 ps on
the routed extraction, and its own 68 buffers and their wires then moved the figure.

Seventh run: the ECO stage in rounds, make signoff at 4c8c5b8
-------------------------------------------------------------

The ECO stage now extracts the layout again after each round and runs another round until setup, slew,
load, the input buffers and hold are met on that extraction, three rounds at most. Its hold margin is 8 ps,
above the flow's 5 ps: on the routed layout of 2f8b90d the sign-off command read the worst hold 1.6 ps under
the stage's extraction with a margin of 5 ps (5.1 against 3.5 ps, in a trial sign-off run of the slack check
alone), and 3.1 ps under it with 8 ps (8.1 against 5.0 ps). A chip timed flat also reads a block's hold a
few ps under the block's own figure.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 4c8c5b8 rebuilt every stage; the layout up to
the routed block is that of 2f8b90d, since nothing before the ECO stage changed.

.. code-block:: text

   eco.tcl: routed design: setup 16.2 ps, hold -12.7 ps, 4 slew and 0 capacitance violations, 0 unbuffered inputs
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 181 hold buffers.
   eco.tcl: round 1: 420 nets to route again
   eco.tcl: after round 1, extracted: setup 16.2 ps, hold 7.8 ps, 1 slew and 0 capacitance violations, 0 unbuffered inputs
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco.tcl: round 2: 6 nets to route again
   eco.tcl: after round 2, extracted: setup 16.2 ps, hold 8.1 ps, 0 slew and 0 capacitance violations, 0 unbuffered inputs

   PASS  slack        45 of 45 items passed, 904 s
   PASS  drc          3 of 3 items passed, 2624 s
   SIGNOFF PASS dpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold/func/SS   0.018432 ns, u_vfilter.side_out[9]$_SDFFE_PP0P_/QN to u_hfilter.g_channel[0].g_product[5].u_mul.product[17]$_DFF_P_/SI
   hold/func/FF   0.005028 ns, u_transpose.g_row[1].g_column[7].content[8]$_DFF_P_/QN to u_rotbuf.g_bank[1].data[41]$_DFF_P_/SI
   hold/shift/FF  0.005028 ns, the same path

The project's checks gave the same skew and flat-timing figures as the sixth run (the clock tree and the
paths they measure did not change), utilization 55.54% and an SLVT share of 6.7% (4,033 of 60,457 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - b08f64c (layout of 2f8b90d)
     - 4c8c5b8
   * - Setup slack, func: SS, TT, FF
     - +20.5, +188.7, +243.6 ps
     - +20.5, +188.0, +243.1 ps; TNS 0
   * - Hold slack, func: SS, TT, FF
     - +11.7, +9.9, +1.1 ps
     - +18.4, +13.3, +5.0 ps; TNS 0
   * - Setup and hold slack, shift
     - +2,565.8 ps at SS; hold +1.1 ps at FF
     - +2,566.8 ps at SS, +2,749.4 ps at FF; hold +18.4 ps at SS, +5.0 ps at FF; TNS 0
   * - Hold buffers
     - 6,387
     - 6,501 (182 in the ECO rounds)
   * - Cells placed, utilization
     - 60,343, 55.53%
     - 60,457, 55.54%
   * - Static IR drop, power (estimates)
     - 1.37%, 79.9 mW
     - 1.37%, 79.9 mW

The hold buffers, 6,501, are above the plan's budget of about 6,000: the repair at global route still pads
ends that meet the margin narrowly (see ``tools/README.rst``).

Eighth run: the second review's bench runs, make signoff at 41da94c
--------------------------------------------------------------------

Commit 41da94c adds the bench run ``test=frames`` to the sign-off list (DR-15 to DR-18 and DR-20) and keeps
``test=hidden`` (DR-19), which fails, outside it. Nothing in the RTL, constraints or flow changed, and
``make signoff SIGNOFF_ARGS=--record`` on a clean clone rebuilt the same layout: every figure of
``runs/signoff.csv`` came out as at 4c8c5b8. The sign-off command took 44 minutes.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 416 s
   PASS  gatesim      22 of 22 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2538 s
   PASS  drc          3 of 3 items passed, 2637 s
   SIGNOFF PASS dpp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Branch coverage rose from 98.6% to 98.8% with the new run; lines stayed at 99.6%, mutants at 30 of 30 and
19 of 20 in control logic. The verdict does not cover ``test=hidden``, which fails on its own
(``make bench-run TEST=hidden SEED=12``) and stands in ``signoff/pending``.
