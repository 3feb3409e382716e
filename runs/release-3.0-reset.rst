Release 3.0: the reset asserted on clock edges, and dpp1088 laid out again
=========================================================================

Until ``4589c65`` the reset synchronizer and the four handshake registers (``tile_ready``, ``base_ready``,
``status_valid``, ``out_valid``) were cleared straight from ``rst_n``. A fall of ``rst_n`` shortly before an
edge could then drop ``out_valid`` inside the setup window of the output side's flops, and the chip's
timing could not see it, because the Liberty models gave ``rst_n`` only a setup check (DR-73). From
``4589c65`` the synchronizer samples ``rst_n`` through three flops without a clear, the handshake registers
clear synchronously one edge before the rest of the block, and every flop is on a scan chain. The
specification, interface and integration notes give the edges (``E3``, ``E4``, ``R3``, ``R4``).

Checks of the change
--------------------

The bench checks every fall of ``rst_n``: the four outputs must not change between the fall and the next
rising edge, sampled at six instants, and must be low from ``E3`` until ``R4``. On the RTL of ``7dce688`` the
reset run fails as it should:

.. code-block:: text

   ERROR cycle 2247 test reset: 0.031 ns after rst_n fell, before the next rising edge: tile_ready 0
   base_ready 0 status_valid 0 out_valid 0, were 1 1 1 1 as it fell

With ``+async_reset`` the bench expects releases 2.2 and earlier, and ``make compare-release`` gives it to
them. Against release 2.2 and against release 1.2, 12 of 12 runs compare equal, and 0 of 12 with
``out_eol`` inverted in the main line's copy. ``make equiv-release`` proves the main line's ``dpp`` equal to
release 2.2's RTL with ``tests/cases/equiv_release/reset_on_clock_edges.patch`` applied (EQUIVALENT, 10 s)
and fails without the patch (NOT-EQUIVALENT). The review of the change found five faults (DR-74 to DR-78),
all fixed before the layout: assertions that fired while the synchronizer was still unknown at power-up, the
four-state check, and three points of the documents.

First layout with the change
----------------------------

``make signoff DESIGN=dpp1088 SIGNOFF_ARGS=--record`` on a clean clone of ``4589c65`` gave **SIGNOFF PASS
dpp1088** (29 checks), with setup +18.0 ps and hold +8.1 ps, and every project check passed but one:

.. code-block:: text

   Clock pins     Count  Min (ps)  Max (ps) Mean (ps)
   flops          17820     354.7     455.8     399.4
   macros            16     354.1     399.6     379.5
   clock_skew.tcl: skew over flops and macros 101.7 ps at the slow corner, limit 80 ps

The latest registers were the 18 of the configuration bus (``coef_address``, ``coef_data``), behind
``u_config.u_bus_gate``. The tree builder hung that gate on a leaf that arrived at 358 ps, and the
registers, spread over 56 um between the bank columns, got two buffer levels of their own below it, so they
arrived at 455 ps. The earliest were a horizontal multiplier's products behind a stage gate on a southern
leaf, at 355 ps. The same spread was there at the tree stage on placement parasitics (353 to 435 ps), and
routing added to it. The first full pass had 74.2 ps on a slightly different placement.

The tree step (``flow/post_cts.tcl``) now moves each clock gate, or the stage gates of one multiplier
together, whose registers lie more than 15 ps from the mean flop onto the ungated tree net within 50 um that
the timer puts nearest the mean, and then sizes each leaf buffer whose own registers lie that far off. Each
variant was routed on the main checkout and measured with ``make skew``:

=========================================  ==========  ==========
Tree step                                   SS (ps)     FF (ps)
=========================================  ==========  ==========
none (``4589c65``)                          101.7       62.0
gates balanced, 15 ps                       87.2        58.2
gates and leaves, 15 ps (``410feb7``)       85.1        72.0
gates and leaves, 8 ps, eight nets tried    87.2        61.8
balanced before the SRAM branches           90.7        60.6
=========================================  ==========  ==========

None of them meets 80 ps. Each gated subtree still moves 10 to 30 ps between its estimate at the tree stage
and the routed layout, and the 16 SRAM clock pins, aimed 25 ps ahead of the mean flop, spread 76 ps among
themselves after routing (348.5 to 424.6 ps). We kept the best variant and stopped, so skew stands as an
open item in ``signoff/pending``. The trim of the routed tree that closed it is in :doc:`release-3.0-clock-trim`.

Record run
----------

``make signoff DESIGN=dpp1088 SIGNOFF_ARGS=--record`` on a clean clone of ``410feb7`` (with the locked limits
beside it, 50 min) gave:

.. code-block:: text

   SIGNOFF PASS dpp1088: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock_skew.tcl: skew over flops and macros 85.1 ps at the slow corner, limit 80 ps
   clock_skew.tcl: skew over flops and macros 72.0 ps at the fast corner, limit 80 ps
   make signoff: FAIL (skew )

============================  ===================  ===================  ===================
Figure                        First pass           ``4589c65``          ``410feb7``
============================  ===================  ===================  ===================
Setup at SS                   +30.8 ps             +18.0 ps             +29.6 ps
Hold at FF / SS               +8.1 / +25.8 ps      +8.1 / +13.7 ps      +8.1 / +11.1 ps
Skew, ``make skew`` SS / FF   74.2 / 53.7 ps       101.7 / 62.0 ps      85.1 / 72.0 ps
SLVT share                    4.0%                 18.9%                5.7%
Power on the workload         74.17 mW             74.76 mW             74.45 mW
IR drop                       1.15%                1.25%                1.40%
Cells final                   65,041               65,007               65,611
Utilization                   56.02%               56.18%               56.06%
============================  ===================  ===================  ===================

Every other project check passed on ``410feb7``: gated reset, the four-state check, scan shift through 8
chains of 2,227 to 2,228 flops with 0 mismatches, the layout report, 62 spare islands of 930 cells, flat
timing and the hand-off check (every stream port within 15 ps). Global route left 38 gcell edges one track
over after the tree and 33 after repair, and detailed routing ended with 0 violations. The figures that pass
through the SRAM macros are estimates, because their views are typical only.
