Release 3.0: dpp1088's first full pass and RTL freeze
=====================================================

``dpp1088`` is the pipe's RTL at ``BAND_MAX`` 1088 with sixteen SRAMs, laid out at 1.152 GHz on an
outline of its own. This record covers its first placement with the detailed-route trial of the tail
faces, the choice of the aspect, the first full pass from synthesis to GDS with the whole sign-off run and
our own checks, and the RTL freeze that followed. The RTL is that of ``715d581`` throughout.

Synthesis and placement
-----------------------

Synthesis gave 53,960 cells with the 16 macros (53,900 without them and the ties, as the sign-off ``size``
check counts), 17,757 flops and HTAPS 6. The plan's estimate was about 52,000. Placement on the designed
floorplan, with the scan flops swapped in, the chains stitched and the clock gates in place, gave 60,981
cells besides 10,573 taps, on a core of 217.674 x 348.30 um at 1.6:1 (55.42% placed).

Placed timing at SS in ``func`` was -13.4 ps, TNS -43.8 ps over 7 endpoints, inside the 5% of the period
(-43 ps) that a placement may miss by. Every failing path lies inside a multiplier, 20 to 21 cells deep
(``make path-classes``):

========  ====  ========================================================
Worst     Ends  Class
========  ====  ========================================================
-13.4     2     horizontal filter multiplier, middle product to lower product
-10.9     2     horizontal filter multiplier, low product to lower product
-3.5      2     vertical filter multiplier, middle product to lower product
-2.6      1     vertical filter multiplier, lower product to product
========  ====  ========================================================

On global-route parasitics the same paths read -4.9 ps, and the repair after the tree closes them.

Global route left 28 gcell edges one track over capacity at placement (25 of them on M6) and 55 after the
tree. All of them lie just inside the bank pin faces between y = 135 and 188 um, where each bank's read
data runs to its spread read-word registers beside its write data, and where the tails' buses fan in at the
middle of the column. Six settings of the face gaps and the line column and a second arrangement of the
registers gave between 24 and 65 edges with no trend, so the gaps are not the cause. We did not change
the global router's layer settings to hide it. Detailed routing clears every one of them.

Detailed-route trial of the tail faces
--------------------------------------

A tail's pin face holds 523 pins on 46.8 um, the densest of the kit's macros, and global route has
capacity to spare across its data bands, so the first placement was routed in detail
(``make route-trial``) and its violations were counted by place (``scripts/route_violations.py``):

=========  ===========  ===========  ============  ==========  =========
Pass       Tail 0 face  Tail 1 face  Bank faces    Line face   Elsewhere
=========  ===========  ===========  ============  ==========  =========
1          160          159          403 + 215     129         735
2          73           83
3          25           39
4          0            0            0             0           6
5, final   0            0            0             0           0
=========  ===========  ===========  ============  ==========  =========

The tail faces are clean from the fourth pass, so each bank keeps its tail and the fallback of a fifth
256x256 in a second column is not taken.

Aspect
------

We keep 1.6:1. At 1.6 the bank columns leave 5.4 um above and below, and neither the trial nor the global
route showed congestion there. What the floorplan needs is width, because the tails and their face gaps
stand in the strips beside the banks. One comparison placement at 1.7:1 (core 211.2 x 359.1 um) also
routed clean, but tail 0 came within 4.7 um of the west edge and the tile port's control path from
``in_frame`` to ``cfg_pending`` around it missed by 48.6 ps at placement and 108.5 ps on global-route
parasitics, against -13.4 and -4.9 ps for the worst path at 1.6. That is one placement at each aspect.

First full pass
---------------

``make signoff DESIGN=dpp1088 SIGNOFF_ARGS=--record`` on a clean clone of ``abdbd7f`` built the layout from
synthesis to GDS and its views, ran the sign-off command and our checks, and wrote dpp1088's rows of
``runs/signoff.csv``. Its final DEF is byte for byte that of the main checkout's build (md5 ``3116f3c4``),
on which the same sign-off run had been made before the four faults existed (28 checks passed there, and
``faults`` failed for the missing patches)::

    PASS  slack        45 of 45 items passed, 329 s
    PASS  power        3 of 3 items passed, 781 s
    PASS  gatesim      24 of 24 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1359 s
            note: survivor 101 (control): rtl/dpp_rotbuf.sv:191: 'slot_read_bank == 1'(b)' stuck at 1, in the logic of u_dpp.u_rotbuf.read_ce
    PASS  drc          3 of 3 items passed, 1423 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       4 of 4 items passed, 210 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpp1088: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 29 checks that passed are lock, placement, size, structure, grid, design, equiv, lvs, crossings,
parasitics, electrical, slack, corners, rtl, coverage, bench, power, exceptions, constrained, clocks, sdc,
macros, routing, ir, gatesim, mutants, drc, goals and faults. Every check of ours passed too (``make
gated-reset``, ``xcheck``, ``scan-sim``, ``layout-report``, ``spare-report``, ``skew``, ``flat-timing``,
``handoff-check``), and the whole target took 33 minutes. The run had no release bars, and dpp1088's limits
hold no outline goal yet, so this is not the release run.

=======================================  ==========================================
Figure                                   First full pass
=======================================  ==========================================
Setup at SS, ``func``                    +30.8 ps, TNS 0 (TT +167.0, FF +236.6)
Hold, ``func`` and ``shift``             +8.1 ps at FF, +25.8 at SS, +16.0 at TT
Setup, ``shift``                         +2,552.8 ps at SS
Cells                                    53,960 synthesized, 60,981 placed, 65,041 final; 17,757 flops
Utilization, outline                     56.02%; core 217.674 x 348.30 um, die 219.834 x 350.46 um
SLVT share                               4.0% (2,624 of 65,041)
Power on the workload, TT (estimate)     74.17 mW: macros 50.09, flops 10.84, logic 6.96, clock 6.28;
                                         internal 18.76, switching 10.30 and leakage 2.11 of the cells'
Static IR drop (estimate)                1.145% on VDD (8.02 mV), 1.149% on VSS (8.04 mV)
Skew                                     71.0 ps (sign-off); 74.2 ps at SS and 53.7 ps at FF over flops
                                         and SRAM clock pins (``make skew``); port registers within 28.9 ps
Global route, detailed route             55 gcell edges over after the tree; 0 router and 0 DRC violations
Coverage, mutants, faults                99.84% lines, 99.10% branches; 30 of 30, control 19 of 20;
                                         4 of 4 faults caught
Scan chains                              8 of 2,227 to 2,228 flops, 0 mismatches (``make scan-sim``)
Spares                                   64 islands, 960 cells (1.48% of the cells, 0.91% of their area)
Throughput, base latency                 1.8517 source pixels a clock on the workload; base latency 5
                                         cycles at worst over 8,704 pixels (panel run)
=======================================  ==========================================

The worst setup path at SS is the port path from ``out_ready`` into the blend's ``on_the_way`` register,
and the worst hold at FF the port path from ``tile_data[195]`` into the tile port's skid register. Of
the register-to-register paths, the worst at SS (on the sign-off parasitics, ``make worst-paths``) by
class are:

=========  ====  =====  ======================================================================
Slack      Ends  Depth  Class
=========  ====  =====  ======================================================================
+39.5      4     22     horizontal filter pair to quad
+41.2      10    22     vertical filter products to pair
+43.7      2     14     sequencer position to credits
+44.4      8     22     horizontal filter quad to total
+45.2      2     20     vertical filter pair to total
+47.0      1     16     layer FIFO base scale to blend multiplier
+48.6      9     17     horizontal coefficients to multiplier
=========  ====  =====  ======================================================================

``make flat-timing`` on the sign-off parasitics, in ps::

    Endpoints                Corner  Count  Setup (ps)  Hold (ps)
    pipe enable              SS        947       181.4       82.6
    coefficient broadcast    SS       1600        48.6       47.8
    clock gate enables       SS        466        50.5      148.9
    SRAM clock gate enables  SS         16       315.5      212.3
    SRAM inputs              SS       3289        79.2       81.2
    pipe enable              FF        947       484.2       28.7
    coefficient broadcast    FF       1600       412.3       15.3
    clock gate enables       FF        466       249.5       61.6
    SRAM clock gate enables  FF         16       591.7       75.0
    SRAM inputs              FF       3289       407.7        8.3

The SRAM inputs include the tails' (the worst hold is at a line-store tail's ``addr_in[4]`` at SS and a
bank macro's ``wd_in[254]`` at FF). The bank tails' clock pins arrive 15.6 and 9.3 ps before the mean
flop and the line-store tails' between 22.0 ps before and 17.0 ps after it.

The earlier run on the main checkout left two mutants of the draw alive. Mutant 19 (``u_blend.pacing``
stuck at 1) is now caught by a part of the hidden run that counts the base pixels held in the block at
panel pace. Mutant 101 (``slot_read_bank == 1'(b)`` stuck at 1 in the rotation buffer's read enable) stays a
survivor. It adds reads of the filling bank, whose data no output uses, and the writes take the macro's
address and write enable first, so no test can see it at the ports.

The twelve bench runs on dpp1088 take 13.7 s in the simulator together (``rtl_simulation_s``), against
sign-off's 40 s, and 12.8 s measured run by run (the longest, ``hidden``, 3.8 s).

dpp from the same scripts
-------------------------

The phone part is not laid out again in this release, but it places from the same scripts, with its own
column description. Release 2.1's netlist placed through them (``DESIGN=dpp``, in a scratch folder) gives
release 2.1's floorplan DEF, placed DEF and placed timing line for line, its 67 spare islands of 1,005
cells, and the floorplan and scan check 20 of 20. The main line's ``dpp`` at the frozen RTL of ``715d581`` (``make
ci-flow DESIGN=dpp``, then ``make path-classes DESIGN=dpp``) synthesizes to 53,406 cells, passes the same
check 20 of 20 with chains of 2,166 to 2,167 flops, and misses by -35.5 ps at SS on placement parasitics
over 46 endpoints in 11 classes, all inside the filters' and the blend's multiplier stages (release 2.1 at
the same stage: -71.6 ps over 61 endpoints).

RTL freeze
----------

The first full pass met every timing, power and physical bar on its first layout, and its misses are
layout matters (global route overflow, the spare reach aim), so no RTL cause is left and dpp1088's RTL is
frozen at ``715d581``. Its final standard cells besides the taps take 11,412.6 um2, with the tree, the
hold and repair buffers and the spares, and the 10,573 taps 308.3 um2 (fill and decap excluded), so cells
and macros take 11,720.9 + 30,753.1 = 42,474.0 um2. At 56% that is a core of 75,846 um2, which at 1.6:1 on
the site and row grid is 217.674 x 348.30 um (75,815.9 um2, 56.02%), and with the 1.08 um pin ring a die
of 219.834 x 350.46 um, **77,043 um2**. That is the outline goal for dpp1088's limits.

Open
----

- Global route overflow: 28 gcell edges one track over at placement and 55 after the tree, at the bank pin
  faces beside the tails. Detailed routing clears them.
- Spare reach: 2,069 cells (3.2%) lie 30 um or more from an island, the largest 56.3 um, in the gaps between
  the tails and the banks and beyond the line column. The 95th percentile is 27.8 um.
- Skew at SS is 74.2 ps, inside 80 ps with less margin than dpp's 68.5.
- The outline goal joins dpp1088's limits before the release run.
- Mutant 101 survives, for the reason above.
- The formal proof of each SRAM access inside its clock enable (``make prove-enables``) covers dpp's units
  only. In dpp1088 the tails' wrappers check it by assertion in every bench run.
