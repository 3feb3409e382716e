Release 3.0: clock trim after routing, and dpp1088 signed off
=============================================================

The record run of ``410feb7`` (:doc:`release-3.0-reset`) passed the sign-off command, but ``make skew`` read
85.1 ps at SS against 80 ps. The tree step balances on placement parasitics, and every variant of it that we
routed still moved the gated subtrees by 10 to 30 ps after routing. So we measured the routed layout itself.

Cause
-----

On the final DEF and its extraction the 17,836 sinks lay between 348.5 and 433.6 ps at SS. The upper end
was dense, with 350 sinks above 425 ps, and every sink above 429 ps hung below one branch buffer
(``clkbuf_4_7_0_clk``), among them the leaves 206 to 214, whose inputs the clock reached at about 433 ps. The
lower end was sparse, led by one SRAM clock pin:

.. code-block:: text

   u_dpp.u_vfilter.g_slot[1]...u_tail.u_clock_gate.u_cell/GCLK  1 sink   348.5 ps  ICGx4_ASAP7_75t_R
   clkbuf_0__021135_/Y                                          20 sinks  356.2 ps  BUFx6f_ASAP7_75t_L
   u_dpp.u_rotbuf.u_bank0_ram[2].u_clock_gate.u_cell/GCLK       1 sink   356.3 ps  ICGx4_ASAP7_75t_R

The second line-store tail's gate is already the slowest size and Vt that its pin's transition allows, and
its column buffer also drives the latest SRAM pin (``u_line_ram[0]``, 424.6 ps).

Fix
---

The ECO stage now runs ``flow/clock_trim.tcl`` on the sign-off extraction before its repair rounds
(``d2a5226``). It walks up from the earliest and the latest sink and tries each clock cell above one but not
the other at the next slower or faster Vt of the same footprint, keeping the best swap at SS while the skew
at FF stays within 76 ps. Wires and pins stay as routed, so the extraction holds for the swapped cells, and
the repair rounds that follow time the trimmed tree. The stage stopped at 76.2 ps after four swaps, with the
slowest line-store tail pin as the earliest sink:

.. code-block:: text

   clock_trim.tcl: skew 85.1 ps at SS and 72.0 ps at FF before the trim
   clock_trim.tcl: clkbuf_4_7_0_clk BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, skew 80.5 ps at SS and 72.0 ps at FF
   clock_trim.tcl: clkbuf_leaf_95_clk BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, skew 78.0 ps at SS and 72.0 ps at FF
   clock_trim.tcl: clkbuf_leaf_23_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 76.5 ps at SS and 72.0 ps at FF
   clock_trim.tcl: clkbuf_2_1__f__021271_ BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 76.2 ps at SS and 72.0 ps at FF

The trim reads the extraction of the routed design before the repair round, and takes each sink midway
between its early and late arrival, as ``make skew`` does. Its last figures equal those of ``make skew`` on
the final layout, so the round's new cells and wires did not move the clock.

Record run
----------

``make signoff DESIGN=dpp1088 SIGNOFF_ARGS=--record`` on a clean clone of ``d2a5226`` (with the locked
limits beside it, 55 min) gave:

.. code-block:: text

   SIGNOFF PASS dpp1088: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock_skew.tcl: skew over flops and macros 76.2 ps at the slow corner, limit 80 ps
   clock_skew.tcl: skew over flops and macros 72.0 ps at the fast corner, limit 80 ps
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

============================  ===================  ===================
Figure                        ``410feb7``          ``d2a5226``
============================  ===================  ===================
Skew, ``make skew`` SS / FF   85.1 / 72.0 ps       76.2 / 72.0 ps
Skew, sign-off figure         77.3 ps              68.3 ps
Setup at SS                   +29.6 ps             +27.5 ps
Hold at FF / SS               +8.1 / +11.1 ps      +7.9 / +14.8 ps
SLVT share                    5.7% (3,755)         5.7% (3,759)
Power on the workload         74.45 mW             74.46 mW
IR drop                       1.40%                1.40%
Cells final                   65,611               65,618
============================  ===================  ===================

Every project check passed: gated reset, the four-state check, scan shift through 8 chains of 2,227 to
2,228 flops with 0 mismatches, the layout report, the spare report (62 islands of 930 cells), skew, flat
timing and the hand-off check. The stages before the ECO are those of ``410feb7``, so global route still
leaves 38 gcell edges one track over after the tree, and detailed routing ended with 0 violations. The
figures that pass through the SRAM macros are estimates, because their views are typical only.

The layout of this record was replaced when the pacing of the base stream changed the RTL
(:doc:`release-3.0-pacing`), and the trim ran again on the new layout.
