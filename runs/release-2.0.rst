Release 2.0
===========

Release 2.0's RTL was frozen at ``b2fa7ef``, and its third full pass signed off with +5.8 ps of setup at
SS and +7.9 ps of hold at FF (:doc:`release-2.0-first-pass`). Before the release we read what was left of
the margins at its cause. The RTL did not change. The tree now balances each multiplier's stage gates as a
group, which took setup at SS to +20.1 ps, and the ECO round keeps a setup margin and pads the two hold
ends it used to leave short on the side of their launch. The outline goal of RTL freeze (die at most 58,422 um2) is in the limits.

Setup at SS
-----------

We rebuilt the layout of ``b2fa7ef`` from the flow of ``4e631f2`` and listed its 50 worst setup endpoints
at SS with ``make worst-paths`` (final netlist, the flow's extraction, which is the one the sign-off run
makes; the sign-off run of ``b2fa7ef`` read +5.8 ps). The worst class was a path between two stages of one vertical multiplier. The launch flop hangs on
the multiplier's stage 0 gate and the capture flop on its stage 1 gate, and the two gates sat on different
leaves of the tree, whose paths part at ``clkbuf_1_0``:

.. code-block:: text

   Worst (ps)  Ends Depth Clock (ps)  Start -> end
          5.5     2    22      -50.2  u_vfilter...u_mul.g_slices.middle_product -> ...lower_product
         14.6     6    14      -42.1  u_hfilter.coef -> u_hfilter...u_mul.g_slices.low_product
         15.7     1    17      -43.2  u_hfilter.g_quad.quad -> u_hfilter.total
         17.0     3    13      -42.7  u_vfilter.coef -> u_vfilter...u_mul.g_slices.middle_product
         17.4     1    11      -41.1  u_vfilter.tap -> u_vfilter...u_mul.g_slices.middle_product
         17.5     2    16      -41.8  u_vfilter.tap -> u_vfilter...u_mul.g_slices.low_product
         18.1     4    21      -41.0  u_vfilter...u_mul.product -> u_vfilter.pair
         18.4     1    21      -58.2  u_hfilter...u_mul.g_slices.low_product -> ...lower_product
   50 endpoints in 22 classes

The clock column is the capture's early arrival less the launch's late one. At the worst end the launch
gate's flops saw the edge at 373.2 ps and the capture gate's at 323.0 ps, so 50 ps of the period went to
two sibling gates. Only 1 of the 44 multipliers had all its stage gates on one leaf. The data path is a
ripple of eight full adders and did not change, so we fixed the tree and not the cells:

- ``flow/post_cts.tcl`` finds each multiplier's stage gates by name after the tree is built and moves the
  gates of a multiplier onto the leaf whose driver is nearest their centroid. It moved 71 gates of 44
  multipliers, and the spread of a multiplier's gate clocks fell from 29.7 ps to 0.8 ps at most.
- ``flow/eco.tcl`` repairs setup in each round until 15 ps are in hand (before, until the slack was
  positive), on the routed database with the sign-off extraction. The routed design of the new tree
  already met setup by 20.1 ps, so the margin called for no repair in this layout.
- The same round pads an end that the hold repair leaves under its 8 ps margin with a buffer at the first
  cell input on its launch side, where the setup slack through that pin is at least 40 ps. It padded
  ``u_vfilter.pair[0][0][19]`` (6.2 ps) and ``u_vfilter.pair[0][1][14]`` (7.4 ps), and converged in one
  round with setup at +20.1 ps and hold at +8.1 ps.

At global route, before its repair, the worst setup slack went from -97.1 ps on 434 endpoints (TNS
-10,760 ps) to -57.3 ps on 32 (TNS -536 ps), and the repair there needed 75 hold buffers instead of 263.
The 50 worst endpoints of the new layout, on the sign-off run's parasitics:

.. code-block:: text

   Worst (ps)  Ends Depth Clock (ps)  Start -> end
         20.1    12    22      -23.7  u_vfilter...u_mul.product -> u_vfilter.pair
         27.9    11    19      -40.9  u_hfilter.pair -> u_hfilter.g_quad.quad
         28.9     1    16      -34.2  u_vfilter.coef -> u_vfilter...u_mul.g_slices.high_product
         29.5     5    16      -34.0  u_hfilter.coef -> u_hfilter...u_mul.g_slices.low_product
         30.8     6    16      -40.7  u_vfilter.coef -> u_vfilter...u_mul.g_slices.low_product
         32.5     3    17      -40.7  u_vfilter.tap -> u_vfilter...u_mul.g_slices.low_product
         33.0     1    14      -61.5  u_layer_fifo.fifo_base_scale -> u_blend...u_mul.g_slices.middle_product
         35.1     1    16      -56.5  u_blend.head -> u_blend...u_mul.g_slices.middle_product
   50 endpoints in 13 classes

The vertical multipliers' middle-to-lower class left the worst 50. Filtered to that class alone (``WORST_FROM``, ``WORST_TO``)
its worst end has +93.7 ps. The new worst path runs from a vertical multiplier's last stage to the filter's
pair register, whose gate is the unit's own and not the multiplier's, and it ends in two hold buffers that
the hold repair put on its D pin. Every class has at least 20 ps at SS.

Hold
----

Hold at FF is +8.1 ps in both modes (it was +7.9 ps), at the scan input of a horizontal filter register, and +14.2 ps
at SS (+17.6). ``make hold-buffers`` counts the buffers of each repair in the final netlist:

=====================  ===============  ============  ======  ==================
Repair                 After the tree   Global route  ECO     Total
=====================  ===============  ============  ======  ==================
``b2fa7ef``            982              263           223     1,468
Release 2.0            940              75            280     1,295
=====================  ===============  ============  ======  ==================

Global route
------------

Global route of the new layout ends with 3 gcell edges over capacity, each by one track on M3. The gcell
table after the repair's incremental route (``global_route_gcells.tsv``):

======  ==============  ======  ========
Layer   Gcell (um)      Usage   Capacity
======  ==============  ======  ========
M3      37.05, 136.23   17      16
M3      38.76, 119.70   17      16
M3      39.33, 114.57   17      16
======  ==============  ======  ========

``b2fa7ef`` had 4 (M3 at 38.19, 119.70 and 117.42, 161.31, M5 at 32.49, 164.73 and 165.30). The three
edges of the new layout lie in the vertical channel along bank 0's west pin face (x 31 to 39.7 um), where
M3, M5 and M7 run at capacity.
The congestion map shows why. The read data of the three stacked bank 0 macros leaves from that face and
runs north and south to the 3:1 read select near the middle of the column, the write data nets of the
three macros are shared and link them vertically, and the D nets of the rotation buffer's word registers
run along the same channel. It is not cell density. The standard cells between x 31 um and the face
(39.7 um), from y 110 to 170 um, cover 23% of that area, against 24% over the whole west side. Nor is it
the pin access of the 256-bit write rows, because the overflow sits on the vertical layers between the
pins and not on M2 or M4 at them. Moving the read select or splitting the shared write nets would change
the netlist, so the overflow is listed. Detailed routing cleared it with 0 violations, and sign-off found 0 DRC errors.

Fill-side ready
---------------

The fill side's ready (``u_tile_in.in_frame`` to ``u_transpose.cell_ready`` and ``pixel_ready``) missed
by 74.1 ps at the third pass's placement, before the tree's repair. On the sign-off parasitics it has
+127.0 ps at SS with a depth of 9 cells (``b2fa7ef``: +108.9 ps, 10 cells), so the look-ahead form of the
two ready flops was not needed and the tile port's ready stays as specified.

Sign-off
--------

``make signoff`` on the build of ``6d91410`` passed every check but ``rebuilt``, whose committed timing
models were those of ``b2fa7ef``. ``make views`` copied the new models (the abstract did not change) and
``a102701`` committed them with the new pictures. ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of ``a102701``, with ``make release-1.2`` inside it, took 64 min 16 s beside other runs and gave the same
figures as the build of ``6d91410``. ``0b5c54f`` commits them:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        45 of 45 items passed, 419 s
   PASS  frozen       2 of 2 items passed, 459 s
   PASS  power        3 of 3 items passed, 1793 s
   PASS  mutants      2 of 2 items passed, 2564 s
   PASS  drc          3 of 3 items passed, 2577 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpp-2.0: 30 passed; not applicable: antenna, levels, faults, record
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

=======================================  ===========================  ===========================
Figure                                   Release 2.0                  ``b2fa7ef``
=======================================  ===========================  ===========================
Setup at SS, ``func``                    +20.1 ps, TNS 0              +5.8 ps, TNS 0
Setup at TT and FF, ``func``             +124.8 ps, +176.1 ps         +132.4 ps, +181.1 ps
Hold at FF, both modes                   +8.1 ps                      +7.9 ps
Hold at SS and TT, both modes            +14.2 ps, +11.6 ps           +17.6 ps at SS
Setup at SS, ``shift``                   +2,615.7 ps                  +2,616.3 ps
Cells                                    53,252 synthesized,          53,252, 61,715
                                         61,707 placed
Standard cells besides the taps          10,955.6 um2                 10,924.5 um2
Utilization, core, die                   56.05%, 189.32 x 302.94 um,  56.00%, the same outline
                                         191.48 x 305.10 um
                                         (58,421.8 um2)
SLVT share                               13.8% (8,494 of 61,707)      7.6% (4,670 of 61,715)
Static IR drop                           1.03% (7.21 mV)              1.02% (7.11 mV)
Skew, sign-off (registers)               62.1 ps                      51.1 ps
Skew over flops and SRAM clock pins      62.1 ps at SS, 43.2 at FF    63.1 ps, 38.5 ps
SRAM clock transition                    79.6 ps at SS, 35.7 at FF    not listed
Power on the workload, TT                66.40 mW                     66.27 mW
  flops                                  12.86                        12.85
  clock tree and gates                   7.83                         7.84
  logic                                  6.72                         6.60
  macros (IR estimate 32.4)              38.98                        38.98
  leakage, of these                      1.29                         1.23
Global route                             3 gcell edges over           4 (2 at the end of the
                                         capacity (M3)                main route)
Detailed route, DRC                      0 router violations, 0 DRC   the same
Coverage, mutants                        99.8% and 99.0%; 30 of 30,   99.8% and 99.0%; 30 of 30,
                                         control 19 of 20             control 20 of 20
=======================================  ===========================  ===========================

The SLVT share went from 7.6% to 13.8% in the setup repair after the tree, whose last pass resized 9,802
cells on the new tree (4,361 SLVT cells after the tree at ``b2fa7ef``, 8,985 now). It stays well inside
its 28%, and leakage rose by 0.06 mW. The sign-off skew at the registers rose by 11 ps on the new tree
and stays inside its 80 ps.

``make flat-timing`` on the sign-off parasitics:

.. code-block:: text

   Endpoints                Corner  Count  Setup (ps)  Hold (ps)
   pipe enable              SS        845        95.7       90.2
   coefficient broadcast    SS       1600        28.9       28.5
   clock gate enables       SS        453        42.7       96.9
   SRAM clock gate enables  SS          9       250.1      198.0
   SRAM inputs              SS       2010       103.2       73.4
   pipe enable              FF        845       377.7       25.8
   coefficient broadcast    FF       1600       316.0       12.1
   clock gate enables       FF        453       173.4       50.0
   SRAM clock gate enables  FF          9       464.6       89.4
   SRAM inputs              FF       2010       360.3        8.1

Mutant 108 (``state == BANKS`` stuck at 1 as the condition of ``pass_taps`` in the sequencer) survived this
run in the control set, where the third pass had set it aside. It changes the register only between
passes, where no column is injected, so no port can tell, as in release 1.2. Mutants 7 and 15 were set
aside by the sign-off command's rule and redrawn. Each changes only a RAM's idle pins, unused reads, order
of words or scan mode.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of ``0b5c54f``, with the locked limits beside
it, rebuilt release 1.2's layout and release 2.0 from synthesis to GDS and its views, and ran the sign-off
command with the release bars and every project check. It took 68 min 32 s, beside another run for the
first 16 min:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  frozen       2 of 2 items passed, 347 s
   PASS  slack        45 of 45 items passed, 433 s
   PASS  power        3 of 3 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 2639 s
   PASS  drc          3 of 3 items passed, 2694 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dpp-2.0: 31 passed; not applicable: antenna, levels, faults
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

Nothing was pending. ``frozen`` found 0 changes of the ports and of the pin order against release 1.2's
rebuilt layout, ``record`` found every figure equal to ``runs/signoff.csv`` within its tolerance, and
``goals`` read the die at 58,422 um2 (at most 58,422), the power at 66.40 mW (at most 70) and the source
rate at 1.8803 (at least 1). Every figure of the run equals that of the build of ``6d91410``. Release 2.0
is commit ``0b5c54f``, and its hand-off views are those of ``views/`` and of ``make handoff`` at that
commit.

Power at other runs and at 1.152 GHz
------------------------------------

``make power-runs`` simulates other bench runs on the final netlist at the clock of ``design.json`` and
gives the layout tool's power of each, with the IR estimate of the limits added. ``make power-runs
POWER_PERIOD=0.868 POWER_LIMITS=build/r12/signoff/dpp.limits.toml`` does the same at 1.152 GHz with release
1.2's SRAM estimate (3.5 and 2 mW), for a chip that drives a 120 Hz panel with this part. Release 1.2's
figures are from its own final layout at 0.868 ns.

==========================  ==============  ==============  ==============
Bench run                   Release 2.0,    Release 2.0,    Release 1.2,
                            0.723 ns        0.868 ns        0.868 ns
==========================  ==============  ==============  ==============
``test=workload``           66.32 mW        55.50 mW        53.0 mW
``test=panel``              53.70           44.97           45.5
``test=rotation``           57.43           48.09           45.6
``test=steps``              49.15           41.18           41.3
==========================  ==============  ==============  ==============

On the workload at 0.723 ns the flops take 12.82 mW, the logic 6.71, the tree and gates 7.84 and the
SRAMs' Liberty 6.55, with 32.4 mW of IR estimate. At 0.868 ns they take 10.69, 5.62, 6.54 and 5.66 mW with
27.0 mW of estimate. So at 1.152 GHz release 2.0 costs 2.5 mW more than release 1.2's 53.0 mW (53.1 mW in
its sign-off run), which the extra multiplier stages and the gates of the third pass leave. The layout
tool's figure at 0.723 ns is within 0.1 mW of the sign-off run's 66.40 mW.

``make power-duty`` on the workload at 0.723 ns counted 49,863 cycles, each bank SRAM enabled in 8.2% or
6.7% of them and each line buffer in 30.3 to 31.0%, the same counts as release 1.2 (the pipe takes the
same cycles for each pixel).

Abstract against release 1.2
----------------------------

``make lef-compare``:

.. code-block:: text

   Size: 188.514 x 300.240 um (56,599.4 um2) in build/r12/views/dpp.lef
         191.484 x 305.100 um (58,421.8 um2) in views/dpp.lef
   Edge    Pins  Order       Layers     Span earlier (um)     Span now (um)  Moved (um)
   west     294  equal           M4        2.988..297.228    2.988..302.124  +0.000..+4.896
   east      68  equal           M4       80.124..220.140   82.572..222.540  +2.400..+2.448
   south     20  equal           M5       10.764..177.756   10.956..180.540  +0.192..+2.784
   north      0  equal            -                     -                 -  -
   pins on another layer: 0
   lef-compare: names and order equal on every edge

The macro is 2.97 um wider and 4.86 um taller. Every pin keeps its name, edge, layer and place in the order
along its edge. The west pins spread over the longer edge by up to 4.9 um, the east pins move up by 2.4 um
and the south pins right by up to 2.8 um.

What was not done
-----------------

- Global route leaves 3 gcell edges over capacity on M3 beside bank 0's pin face, which detailed routing
  clears.
- Mutant 108 survived in the control set (19 of 20, 95% against at least 70%), with no test for it, because
  no port can tell it apart.
- The power and the SRAM timing rest on the SRAM macros' typical-only views and on the IR estimate, so they
  are estimates. Glitch power is not counted.
- No chip-level run has used the views.
