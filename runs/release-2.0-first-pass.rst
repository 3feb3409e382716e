Release 2.0: first full pass and RTL freeze
===========================================

The first full pass took release 2.0's RTL, after the changes that the trial called for
(:doc:`trial-0.723`), from synthesis to GDS on an outline sized from its own area, and through the whole
sign-off run and our own checks. It met every check but the record of figures, so the RTL had no timing
cause left on the sign-off parasitics. Its own placement, however, missed by far more than the trial's in
the multipliers, so the multipliers and the horizontal pairs were cut once more, and a second full pass
followed on the cut RTL, which is the frozen one.

First full pass
---------------

``make eco handoff views signoff`` at ``4a187a5``: six full-flag copies, the read select and the
transposer's ready copied, ``DRAIN`` and ``ANNOUNCE`` derived, two product stages. The outline came from a
sizing layout of the same RTL on release 1.2's core (10,052.5 um2 of cells besides the taps), so the die
was 188.89 x 301.05 um. Everything took 35 min::

    PASS  frozen       2 of 2 items passed, 273 s
    PASS  slack        45 of 45 items passed, 304 s
    PASS  power        3 of 3 items passed, 1174 s
    PASS  mutants      2 of 2 items passed, 1679 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpp-2.0: run once with --record, and commit it
    SIGNOFF FAIL dpp-2.0 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The 30 checks that passed are lock, rebuilt, placement, size, structure, design, grid, crossings, equiv,
frozen, parasitics, electrical, slack, corners, macros, lvs, bench, exceptions, constrained, clocks, sdc,
coverage, routing, power, rtl, gatesim, ir, drc, mutants and goals. Every check of ours passed too
(``make gated-reset``, ``xcheck``, ``scan-sim``, ``layout-report``, ``skew``, ``flat-timing``,
``handoff-check``).

=======================================  ==========================================
Figure                                   First full pass (``4a187a5``)
=======================================  ==========================================
Setup at SS, ``func``                    +16.6 ps, TNS 0 (TT +131.1, FF +180.1)
Hold, ``func`` and ``shift``             +8.1 ps at FF, +15.3 at SS, +12.6 at TT
Setup, ``shift``                         +2,573.5 ps at SS
Cells                                    50,128 synthesized, 58,136 placed, 15,019 flops
Utilization, die                         55.99%, 188.89 x 301.05 um (56,866 um2)
SLVT share                               11.5% (6,709 of 58,136)
Power on the workload, TT                63.87 mW: macros 38.90 (IR estimate 32.4), flops 11.30,
                                         clock 6.46, logic 7.21; leakage 1.26 of these
Static IR drop                           1.005% (7.04 mV)
Skew                                     48.0 ps (sign-off), 55.0 ps at SS and 40.4 ps at FF over flops
                                         and SRAM clock pins (``make skew``)
Global route, detailed route             3 gcell edges over capacity; 0 router and 0 DRC violations
Coverage, mutants                        99.8% lines, 99.0% branches; 30 of 30, control 20 of 20
Scan chains                              8 of 1,877 to 1,878 flops, 0 mismatches
=======================================  ==========================================

``make flat-timing`` on the sign-off parasitics, in ps::

    Endpoints                Corner  Count  Setup (ps)  Hold (ps)
    pipe enable              SS        734       109.2      116.6
    coefficient broadcast    SS       1200        18.2       54.1
    clock gate enables       SS        363        24.1      146.9
    SRAM clock gate enables  SS          9       233.5      193.0
    SRAM inputs              SS       2010        87.1       73.1
    pipe enable              FF        734       382.9       46.9
    coefficient broadcast    FF       1200       315.4       30.1
    clock gate enables       FF        363       173.7       76.5
    SRAM clock gate enables  FF          9       472.3       92.3
    SRAM inputs              FF       2010       334.2        8.3

The worst setup path at SS is in a horizontal multiplier's second stage
(``u_hfilter.g_channel[1].g_product[5].u_mul.low_product[5]`` to ``product[19]``), and the worst hold at FF
at a vertical coefficient register (``u_vfilter.coef[1][2][5]`` to ``active[15][0][3]``).

``make flat-timing`` could not run at first: its walk from the enable registers stopped at an adder cell
whose unused carry has no net (STA-2200). The walk now follows only outputs that drive a net (DR-36).

Why the multipliers were cut after all
--------------------------------------

``make path-classes`` on the first pass's own placement read far worse than on the trial's:

.. code-block:: text

   Worst (ps)  Ends Depth  Start -> end
       -100.0    29    17  u_hfilter.coef -> u_hfilter.g_channel.g_product.u_mul.high_product
        -58.0     6    13  u_layer_fifo.fifo_base_scale -> u_blend.g_channel.u_mul.low_product
        -44.9     8    16  u_blend.head -> u_blend.g_channel.u_mul.high_product
        -42.6    23    22  u_hfilter.g_channel.g_product.u_mul.product -> u_hfilter.pair
        -40.0    24    18  u_hfilter.coef -> u_hfilter.g_channel.g_product.u_mul.low_product
   214 failing endpoints in 20 classes

Ten of the fifteen worst classes end in a multiplier's first stage, and the pair adder is a carry chain of
18 cells. The trial's netlist had the same classes at -8 and -24 ps. The RTL had changed only in the copies
and in one reset, but synthesis draws its cells anew with any change of the text, and a multiplier or a
21-bit sum comes out as a fast tree in one draw and as a ripple carry in the next, where the synthesis
estimate, which has no wires, sees slack. The repair after the tree closed all of them in the first pass,
but by whatever the draw leaves, so the two classes that come back in every draw were cut in the RTL
(``dac2360``):

- ``dpp_mul`` takes three stages: ``a`` times three slices of ``b``, the two lower products added, then the
  upper one. ``DRAIN`` and ``ANNOUNCE`` follow ``PRODUCT_STAGES`` (19 and 22), the blend's base path takes
  five cycles, and the pacing window after a held frame start takes five clocks to match it. With four, the
  hidden run failed on a base latency of 7 cycles.
- Each 21-bit pair of the horizontal filter adds its low 11 bits and their carry, then the rest.

``make compare-release`` then gave 12 of 12 runs equal to release 1.2, with a worst base latency of 5
cycles, frame starts after a hidden frame 4 to 5 clocks later than release 1.2's (``W + 52``, limit
``W + 64``) and the same 8 refused clocks. The placed design in ``func``:

.. code-block:: text

   Worst (ps)  Ends Depth  Start -> end
        -32.5     8    19  u_vfilter.g_channel.g_product.u_mul.product -> u_vfilter.pair
        -22.5     2    21  u_hfilter.g_channel.g_product.u_mul.g_slices.upper_product -> u_hfilter.g_channel.g_product.u_mul.product
        -17.2     6    16  u_hfilter.coef -> u_hfilter.g_channel.g_product.u_mul.g_slices.low_product
   26 failing endpoints in 10 classes

A synthesis at high effort, tried on the cut multipliers before the pairs were split, moved the misses to
other classes (-59 ps at the tile port, -54 ps at the coefficient select) rather than removing them, so the
synthesis script stays at its default effort.

Synthesis gives 52,915 cells and 17,268 flops. A sizing layout on the first pass's core had 10,929.6 um2 of
standard cells besides the taps and met +20.9 ps of setup after the ECO round, and that figure set the
outline of the second pass.

Second full pass, the frozen RTL
--------------------------------

``make eco handoff views`` and ``make signoff SIGNOFF_ARGS=--record`` at ``d2569a4`` (the RTL of
``dac2360``, the outline from its sizing layout) took 25 min and signed off with the figures recorded::

    PASS  frozen       2 of 2 items passed, 147 s
    PASS  slack        45 of 45 items passed, 212 s
    PASS  power        3 of 3 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpp-2.0: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: no check failed; the sign-off verdict above says whether the block is signed off

``frozen`` found 0 changes to the ports and the pin order against release 1.2's final layout, which ``make
release-1.2`` rebuilt from ``2f00342`` in 6 min 28 s. The goals are the source rate (1.8803 of at least 1)
and the power (69.08 mW of at most 70). The ``rtl`` check proved all 17,581 registers' next states against
the RTL, the multipliers' products included.

=======================================  ==========================================  ==========================
Figure                                   Second pass (``d2569a4``)                   First pass (``4a187a5``)
=======================================  ==========================================  ==========================
Setup at SS, ``func``                    +26.4 ps, TNS 0 (TT +121.0, FF +171.8)      +16.6 ps
Hold at FF, ``func`` and ``shift``       +8.1 ps (+11.6 at SS, +11.7 at TT)          +8.1 ps
Setup at SS, ``shift``                   +2,603.2 ps                                 +2,573.5 ps
Cells                                    52,906 synthesized, 61,030 placed           50,128, 58,136
Flops                                    17,268                                      15,019
Standard cells besides the taps          10,920.5 um2                                10,056.1 um2
Utilization, die                         55.99%, 191.48 x 305.10 um (58,422 um2)     55.99%, 56,866 um2
SLVT share                               12.8% (7,810 of 61,030)                     11.5%
Power on the workload, TT                69.08 mW                                    63.87 mW
  macros (IR estimate 32.4 mW)           38.98                                       38.90
  flops                                  15.29                                       11.30
  clock tree and gates                   8.15                                        6.46
  logic                                  6.67                                        7.21
  leakage, part of the above             1.29                                        1.26
Static IR drop                           1.09% (7.66 mV)                             1.01%
Skew, sign-off (registers)               48.8 ps                                     48.0 ps
Skew over flops and SRAM clock pins      68.2 ps at SS, 44.8 ps at FF                55.0, 40.4 ps
SRAM clock pin transition                at most 79.1 ps at SS (table ends at 227)   80.4 ps
Global route                             12 gcell edges over capacity, one track     3
                                         each, beside bank 0's pin face
Detailed route, DRC, LVS                 0 violations, 0 DRC, LVS clean             the same
Coverage                                 99.8% lines, 99.0% branches                 the same
Mutants                                  30 of 30, control 20 of 20                  the same
Scan chains                              8 of 2,158 to 2,159 flops, 0 mismatches     1,877 to 1,878
=======================================  ==========================================  ==========================

``make flat-timing`` on the sign-off parasitics::

    Endpoints                Corner  Count  Setup (ps)  Hold (ps)
    pipe enable              SS        757       106.8       93.7
    coefficient broadcast    SS       1600        38.7       30.6
    clock gate enables       SS        365        33.4      138.2
    SRAM clock gate enables  SS          9       217.5      185.5
    SRAM inputs              SS       2010        97.8       78.4
    pipe enable              FF        757       384.3       45.6
    coefficient broadcast    FF       1600       325.3       18.6
    clock gate enables       FF        365       171.9       74.3
    SRAM clock gate enables  FF          9       468.0       87.5
    SRAM inputs              FF       2010       349.0        8.3

The worst setup path at SS is now the vertical pair adder (``u_vfilter...u_mul.product[0]`` to
``u_vfilter.pair[3][0][19]``, +26.4 ps), the class that was worst at placement too. The coefficient
broadcast rose from +18.2 to +38.7 ps with the cut. Every other project check passed on the same files:
``make gated-reset`` (38 registers, 0 errors), ``xcheck``, ``scan-sim``, ``layout-report``, ``skew``,
``flat-timing`` and ``handoff-check`` (every stream port of the models within 0.6 ps of the netlist).

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``227cd2c``, which holds these records and the
views of the second pass, rebuilt release 1.2's layout, release 2.0 from synthesis to GDS and its views,
and ended with the same verdict in 29 min 24 s: SIGNOFF PASS dpp-2.0, 30 checks, ``rebuilt`` passing on the
committed views, ``runs/signoff.csv`` written again byte for byte, and every project check passing with the
same figures.

Third full pass, multiplier stages gated
----------------------------------------

The second pass drew 69.08 mW against the 70 mW budget, with the flops at 15.29 mW and the clock at 8.15 mW,
up 4.0 and 1.7 mW on the first pass. The multiplier stages loaded on every enabled edge, though the
horizontal window shifts in every cycle at 2:1 and emits in every second one, and the vertical filter and
the layer FIFO see a pixel in fewer than every cycle. So at ``b2fa7ef`` each stage of the filters' and the
layer FIFO's multipliers sits behind a gate of its own, enabled by ``pipe_en`` and the valid bit beside the
stage (88 more gates). The blend's multiplier keeps one gate, because it starts on the waiting head pixel
before the edge that pops it. ``make compare-release`` gave 12 of 12 runs equal again.

``make eco handoff views`` and ``make signoff SIGNOFF_ARGS=--record`` at ``b2fa7ef`` took 25 min 34 s::

    PASS  slack        45 of 45 items passed, 191 s
    PASS  power        3 of 3 items passed, 806 s
    SIGNOFF PASS dpp-2.0: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: no check failed; the sign-off verdict above says whether the block is signed off

=======================================  ===========================  ===========================
Figure                                   Third pass (``b2fa7ef``)     Second pass (``d2569a4``)
=======================================  ===========================  ===========================
Power on the workload, TT                66.27 mW                     69.08 mW
  flops                                  12.85                        15.29
  clock tree and gates                   7.84                         8.15
  logic                                  6.60                         6.67
  macros (IR estimate 32.4)              38.98                        38.98
Setup at SS, ``func``                    +5.8 ps (TT +132.4,          +26.4 ps
                                         FF +181.1)
Hold at FF, both modes                   +7.9 ps (+17.6 at SS)        +8.1 ps
Setup at SS, ``shift``                   +2,616.3 ps                  +2,603.2 ps
Cells                                    53,252 synthesized,          52,906, 61,030
                                         61,715 placed
Standard cells besides the taps          10,924.5 um2                 10,920.5 um2
Utilization, die                         56.00%, 58,422 um2           55.99%, 58,422 um2
SLVT share                               7.6% (4,670 of 61,715)       12.8%
Static IR drop                           1.02% (7.11 mV)              1.09%
Skew, sign-off (registers)               51.1 ps                      48.8 ps
Skew over flops and SRAM clock pins      63.1 ps at SS, 38.5 at FF    68.2, 44.8 ps
Global route                             2 gcell edges over           12
                                         capacity (M3 and M5)
Coverage, mutants                        99.8% and 99.0%; 30 of 30,   the same
                                         control 20 of 20
=======================================  ===========================  ===========================

``make flat-timing`` on the sign-off parasitics::

    Endpoints                Corner  Count  Setup (ps)  Hold (ps)
    pipe enable              SS        845        82.9       92.4
    coefficient broadcast    SS       1600        14.6       38.1
    clock gate enables       SS        453        41.1      122.8
    SRAM clock gate enables  SS          9       257.9      197.5
    SRAM inputs              SS       2010        72.5       70.0
    pipe enable              FF        845       371.9       27.1
    coefficient broadcast    FF       1600       307.0       16.2
    clock gate enables       FF        453       181.5       58.1
    SRAM clock gate enables  FF          9       476.6       92.4
    SRAM inputs              FF       2010       326.8        8.2

The gates saved 2.8 mW and cost setup margin: the worst path at SS is now between two stages of a vertical
multiplier (``middle_product[0]`` to ``lower_product[15]``, +5.8 ps), whose registers now hang on two
gates with their own insertion delays. The worst hold at FF is a tile input (``tile_data[130]`` to
``u_tile_in.head_data[130]``, +7.9 ps). Every project check passed on the same files, ``make
handoff-check`` within 7.2 ps at every stream port.

The placement of this netlist read worse than that of ``dac2360`` in one class:

.. code-block:: text

   Worst (ps)  Ends Depth  Start -> end
        -74.1     1    11  u_tile_in.in_frame -> u_transpose.cell_ready
        -74.1     1    11  u_tile_in.in_frame -> u_transpose.pixel_ready
        -40.7     4    16  u_vfilter.pair -> u_vfilter.total
        -35.4     1    10  u_tile_in.head_data -> u_config.status_flags
   60 failing endpoints in 20 classes, TNS -692 ps

The first two are the fill side's handshake, from the tile port's frame flag through the transposer's
write count to its two ready flops, in units that did not change. That class was met in the placements of
``699cfad`` and ``dac2360`` and at -22.8 ps in the trial, so it moves with the synthesis draw like the
others above, and the tree's repair closed it. It is listed as open rather than cut, because a register
on that path would change when the tile port is ready, which the interface states cycle by cycle.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``0bacf26``, which holds this record and the
views of the third pass, rebuilt everything and ended with the same verdict in 31 min 43 s: SIGNOFF PASS
dpp-2.0, 30 checks, ``rebuilt`` passing on the committed views, ``runs/signoff.csv`` written again byte for
byte, and every project check passing.

RTL freeze
----------

The third pass leaves no RTL cause: every endpoint meets setup and hold on the sign-off parasitics, the
power is 3.7 mW inside its budget, and every class of ``make flat-timing`` has setup to spare at SS. The RTL
of ``b2fa7ef`` is frozen. Its placed standard cells, taps, buffers and tree included, take 11,146.5 um2
(10,924.5 um2 besides the 222.1 um2 of taps), and with the 20,971.4 um2 of macros 32,118.0 um2. At 56% that
needs a core of 57,354 um2, which at 1.6:1 in whole sites and rows is 189.32 x 302.94 um, and with the
1.08 um ring the die is 191.48 x 305.10 um, 58,422 um2. That die area is the outline goal for the limits.

What is left for closure
------------------------

- Setup at SS is +5.8 ps, in the vertical multipliers between stages on two gates. The ECO round can
  take the margin back with sizing, or the tree can balance each multiplier's gates.
- Power is 66.27 mW against 70.
- Skew over flops and SRAM clock pins is 63.1 ps at SS, against a limit of 80 ps.
- Global route left 2 gcell edges over capacity on M3 and M5 (12 in the second pass, beside bank 0's pin
  face), which detailed routing cleared. Release 1.2's layout, rebuilt from its commit, has 7.
- The placements of this RTL miss by 32.5 to 74.1 ps before repair, in whichever class the synthesis draw
  leaves slow (the fill side's ready in the third pass).
- Hold at FF is +7.9 ps, above the 6 ps of the limits, at a tile input.
