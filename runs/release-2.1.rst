Release 2.1
===========

Release 2.1 is release 2.0 laid out again with 67 spare islands in its base layers, so that a later change
of function can be made in the metal and via layers alone. The RTL is still ``b2fa7ef``'s and the synthesized
netlist is byte for byte release 2.0's. The abstract is byte for byte release 2.0's too, so the chip takes
release 2.1 in its place with new timing models only.

Spare islands
-------------

The spare stage (``flow/spares.tcl``) runs in the hook after global placement, before the scan chains are
stitched. It counts each unit's registers in 2 um bins, lays a grid over the core and gives each grid point
to the unit with the most registers around it. Points over or beside a macro column, in the channels above
and below the columns and within 12 um of a pin face are dropped. Every point of a control unit or of the
rotation buffer's registers takes an island, and every second point of the two filters. At a pitch of
17.0 um that gave 67 islands, the count nearest the aim of 64. Each island has 15 RVT cells (1.62 um2):
a scan flop, two NAND2, two NOR2, AOI22, OAI22, XOR2, two inverters, a BUFx3, AND2, OR2 and its own ties.
``make spare-report`` on the final layout:

.. code-block:: text

   unit        islands  flop  nand2  nor2  aoi22  oai22  xor2  inv  buf  and2  or2  tiehi  tielo  spare_cells  spare_area_um2  registers
   tile_in           1     1      2     2      1      1     1    2    1     1    1      1      1           15            1.62        559
   config            3     3      6     6      3      3     3    6    3     3    3      3      3           45            4.86        348
   transpose        26    26     52    52     26     26    26   52   26    26   26     26     26          390           42.08       2102
   rotbuf            4     4      8     8      4      4     4    8    4     4    4      4      4           60            6.47       1691
   sequencer         3     3      6     6      3      3     3    6    3     3    3      3      3           45            4.86        460
   vfilter           7     7     14    14      7      7     7   14    7     7    7      7      7          105           11.33       4291
   hfilter          11    11     22    22     11     11    11   22   11    11   11     11     11          165           17.80       5514
   layer_fifo        8     8     16    16      8      8     8   16    8     8    8      8      8          120           12.95       1695
   blend             3     3      6     6      3      3     3    6    3     3    3      3      3           45            4.86        534
   out               1     1      2     2      1      1     1    2    1     1    1      1      1           15            1.62         72
   total            67    67    134   134     67     67    67  134   67    67   67     67     67         1005          108.43      17266

   67 islands, 1005 spare cells: 1.60% of 62734 standard cells (taps, fill and decap not counted)
   spare area 108.43 um2: 0.98% of 11026.97 um2 of standard cells
   utilization 56.18% with the spares, 55.99% without (cells, taps, buffers, tree and macros over the 57354 um2 core)
     largest 49.00 um, _061765_ (INVx1_ASAP7_75t_R) at (73.58, 281.20) from spare_config_2; 95th percentile 17.41 um; aim under 30 um, not met
     31 cells (0.05%) at 30 um or more

The transposer holds most of the strip west of bank 0, so it takes 26 of the 45 islands of the control
units. The filters take 18. The 30 um aim is missed by 31 cells of 61,729. All of them stand in the channels
above and below the bank columns (the worst at y = 281 um) or are the scan port buffers on the south edge.
The channel over the two bank columns is 74 um wide with the keep-out, so its middle is 37 um from the
nearest place an island may take. The picture is ``doc/images/dpp_spares.png``.

The spare flops take ``clk`` before the tree and become ungated sinks. Their ``SE`` is joined in the hook
after the placement's repair, to the scan enable's leaf of the nearest scan flop. In the first run they were
put on the one ``scan_en`` net of global placement, and that repair then strung their 67 enables on a
chain of buffers across the die, which reached them 350 ps late (-349.9 ps at ``spare_rotbuf_0_flop/SE``
after the tree). The stitcher takes the spare flops like every other scan flop. ``make scan-sim`` on the
final netlist: ``8 chains of 2166 to 2167 flops, 4334 bits shifted through each, 0 mismatches``.

``flow/spare_check.tcl`` runs after global placement, the placement's repair, detailed placement, the tree,
global route, detailed route with fill, the final report and the ECO round, and each time printed
``67 islands, 1005 spare cells present, tied, clocked from clk and on the scan chains``. ``make
spare-check-test`` runs it on the placed layout and again with ``spare_config_0_nand2_1`` removed:

.. code-block:: text

   spare_check.tcl: as built: 67 islands, 1005 spare cells present, tied, clocked from clk and on the scan chains
   spare_check.tcl: spare_config_0_nand2_1 removed: spare_config_0_nand2_1 is missing
   spare_check.tcl: spare_config_0_nand2_1 removed: spare_config_0_nand2_1/A is not on spare_config_0_hi
   spare_check.tcl: spare_config_0_nand2_1 removed: spare_config_0_nand2_1/B is not on spare_config_0_hi
   spare_check_test.tcl: the check fails as it must: spare_check.tcl: spare_config_0_nand2_1 removed: 3 problems with the spares of 67 islands

``make spare-report-broken`` shows the report failing on a layout without spares, on an island short of a
cell, on a spare of another master and on a unit without an island. The placed netlist with the spares is
equal to the RTL (``make equiv``, 28 s).

Closure at 0.723 ns
-------------------

The flow is release 2.0's with the spare stage added. The outline, pins, macros, grid, tree and repair
scripts are the same, and the layout met the bars in its first full pass. The table sets the release 2.1
layout against release 2.0's, both from their runs on clean clones (``b44cb9f`` recorded, ``0b5c54f``
released).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.1
     - Release 2.0
   * - Setup WNS at SS, ``func`` (TNS)
     - +19.6 ps (0)
     - +20.1 ps (0)
   * - Setup WNS at TT and FF, ``func``
     - +131.9 ps, +180.7 ps
     - +124.8 ps, +176.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - +7.8 ps, +7.8 ps
     - +8.1 ps, +8.1 ps
   * - Hold at SS and TT, both modes
     - +13.2 ps, +10.7 ps
     - +14.2 ps, +11.6 ps
   * - Shift setup at SS
     - +2,611.2 ps
     - +2,615.7 ps
   * - Scan chains
     - 8 of 2,166 to 2,167 flops, 0 mismatches
     - 8 of 2,158 to 2,159 flops
   * - Skew (sign-off), port registers
     - 68.6 ps, 25.2 of 36.15 ps
     - 62.1 ps, 29.5 ps
   * - Skew over flops and SRAM clock pins (``make skew``)
     - 68.5 ps at SS, 46.1 ps at FF
     - 62.1 ps, 43.2 ps
   * - SRAM clock transition at SS, FF
     - 78.7 ps, 35.5 ps
     - 79.6 ps, 35.7 ps
   * - Hold buffers (tree, global route, ECO)
     - 1,421 (1,190, 49, 182)
     - 1,295 (940, 75, 280)
   * - SLVT share
     - 8.1% (5,070 of 62,734)
     - 13.8% (8,494 of 61,707)
   * - Utilization, standard cells besides taps
     - 56.18% (55.99% without spares), 11,027.0 um2
     - 56.05%, 10,955.6 um2
   * - Static IR drop (estimate)
     - 0.98% (6.87 mV)
     - 1.03% (7.21 mV)
   * - Power on the workload (sign-off ``power``, estimate)
     - 66.31 mW
     - 66.40 mW
   * - Global route overflow
     - 4 gcell edges, one track each
     - 3 gcell edges, one track each
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The power splits into 38.98 mW in the macros (32.4 mW of it the IR estimate of the limits), 12.97 mW in
the flops, 7.82 mW in the clock tree, 6.54 mW in the logic and 1.24 mW of leakage. The 67 spare flops add
about 0.1 mW to the flops, and the lower SLVT share takes 0.18 mW off the logic. ``make power-runs`` on the
same layout (the layout tool's report on bench activity) gives 66.24 mW for the workload (release 2.0:
66.32), 53.64 for ``panel`` (53.70), 57.41 for ``rotation`` (57.43) and 49.10 for ``steps`` (49.15).

``make flat-timing`` on the sign-off parasitics, setup and hold in ps:

.. code-block:: text

   Endpoints                Corner  Count  Setup (ps)  Hold (ps)
   pipe enable              SS        845       109.0       76.7
   coefficient broadcast    SS       1600        20.5       36.5
   clock gate enables       SS        453        33.2      119.9
   SRAM clock gate enables  SS          9       231.1      202.6
   SRAM inputs              SS       2010        75.6       76.7
   pipe enable              FF        845       391.1       19.7
   coefficient broadcast    FF       1600       317.7       13.0
   clock gate enables       FF        453       177.1       59.4
   SRAM clock gate enables  FF          9       465.6       91.2
   SRAM inputs              FF       2010       333.7        8.2

Global route ends with one track over on four gcell edges: M3 at (35.34, 103.74) and M6 at (39.33, 198.93)
along bank 0's west pin face, and M3 at (108.87, 115.14) and M5 at (109.44, 114.57) along bank 1's east face.
Both channels run at capacity in release 2.0 as well, with the read and write data of the stacked macros.
No island stands within 12 um of a pin face. Detailed routing clears all four with no violation.

Worst setup classes
-------------------

``make worst-paths`` lists the 50 worst setup endpoints at SS on the sign-off parasitics by class. Against
release 2.0 (whose worst class was a vertical multiplier's product to the pair register at +20.1 ps), the
worst 50 now hold 20 classes instead of 13:

.. code-block:: text

   Worst (ps)  Ends Depth Clock (ps)  Start -> end
         19.5     2    14      -50.7  u_blend.head -> u_blend.g_channel.u_mul.g_slices.high_product
         20.5     8    14      -46.8  u_vfilter.coef -> u_vfilter.g_channel.g_product.u_mul.g_slices.low_product
         21.0     4    20      -40.8  u_vfilter.g_channel.g_product.u_mul.product -> u_vfilter.pair
         22.1     1    16      -34.4  u_hfilter.window -> u_hfilter.g_channel.g_product.u_mul.g_slices.low_product
         24.4     5    16      -34.1  u_hfilter.coef -> u_hfilter.g_channel.g_product.u_mul.g_slices.low_product
         25.0     3    16      -42.1  u_vfilter.tap -> u_vfilter.g_channel.g_product.u_mul.g_slices.low_product
         26.0     2    15      -67.0  u_sequencer.emitted -> u_sequencer.credits
         26.9     2    19      -76.0  u_vfilter...u_mul.g_slices.low_product -> ...lower_product

We read the classes that lost most at their cause. The blend's head to its multiplier's high product was
+66.4 ps on the same start and end in release 2.0 and is +19.5 ps now. The 14 cells of the path are the same,
but the data takes 37.8 ps longer: ``rebuffer5815`` is an INVx2 where it was an INVx5, and three of the
full adders are LVT where they were SLVT. Release 2.1's repairs leave fewer cells fast (5,070 SLVT
cells against 8,494, see below), and these are among them. The filters' coefficient and window classes lost
5 to 15 ps, and we did not trace each of them. The multiplier's stage 0 to stage 1 class (-76.0 ps of clock) has both stage
gates on one leaf as intended, but the tree builder gave the stage 0 gate's 10 flops two levels of BUFx4
below the gate (68 ps) and the stage 1 gate's 30 flops one BUFx12 (30 ps). These classes all stay above the
+15 ps bar, so no fix went into the layout for them. The worst class of release 2.0, the vertical
multiplier's product to the pair register, went from +20.1 to +21.0 ps.

Cells resized by each repair
----------------------------

``flow/resize_count.tcl`` counts, for each repair, the cells that keep their name and change master, and
writes each with the worst setup slack through it after the repair (``reports/.../resized_*.tsv``). The
layout tool's own counts are of resize moves, which can touch one cell several times.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Repair
     - Cells resized (up, down, Vt)
     - Faster Vt (to L or SL)
     - Above margin + 50 ps after it
     - Tool's count of moves
   * - Placement (slews, loads, wires)
     - 296 (35, 55, 206)
     - 205
     - 290
     - 
   * - After the tree
     - 6,003 (1,175, 787, 4,041)
     - 2,769
     - 4,323 (2,735 of the 3,944 sped up)
     - 12,084 (2,244 up, 1,227 down, 8,613 Vt)
   * - Global route, slews and loads
     - 31 (0, 28, 3)
     - 3
     - 29
     - 
   * - Global route, timing
     - 2,790 (287, 231, 2,272)
     - 1,827
     - 1,997
     - 4,314 (597 up, 389 down, 3,328 Vt)
   * - ECO rounds 1 and 2
     - 8 and 1 (all up)
     - 0
     - 9
     - 

Release 2.0's repair after the tree made 11,976 resize moves (8,545 of them Vt swaps) and then, when hold
repair left one end 1.2 ps short on placement parasitics, its last gasp made 9,802 more (7,607
Vt swaps, SLVT from 7.6% to 13.8%). Routing then gained 20 ps on those estimates, and the ECO round kept its
own 15 ps margin, so that step bought nothing the routed design needed. The repair after the tree now runs
with ``-skip_last_gasp`` (``tools/tools.mk``, ``POST_CTS_REPAIR_ARGS``). In this layout the last gasp would
not have fired, and the layout is byte for byte the same with and without the option.

Why the repair after the tree needs its 6,003 cells: after the tree and its hold repair, 550 ends fail
setup at SS on placement parasitics in the flow's mode (WNS -126 ps, TNS -14.0 ns). Of these, 276 fail on
paths from ``scan_mode`` through the reset bypass, which no sign-off mode times, because both hold it
constant (in ``func`` 279 ends fail, worst -89 ps). The repair's first step sizes every cell together, for
slack and for area, whichever ends fail (``tools/README.rst``). That single step took the WNS from -126 to -36 ps on
7,405 cells, and of the 3,944 cells it left faster, 2,735 lie on paths that end more than 50 ps above the
margin. The same step also slowed 2,059 cells (787 down, 1,272 to a higher Vt), so the SLVT share ends at
8.1%.

We tried two ways to keep the repair off paths that meet, each a full layout:

- Every repair confined to the cells of failing paths, an option of the layout tool (``tools/README.rst``).
  The repair after the tree then made no setup move at all (RSZ-0062, WNS still -126 ps), so the whole miss fell on global route
  (459 cells) and on the ECO round (476 cells, 2,181 nets routed again). The routed design ended at +15.0 ps
  on the flow's extraction with 6.3% SLVT. That is the bar with no margin left, so we dropped it.
- A false path from ``scan_mode`` in the flow's own mode, which both sign-off modes hold constant. With 213
  failing ends after the tree (WNS -151 ps, the placement had moved), the first step still resized 8,133
  cells (7,661 kept, 5,647 on paths over 50 ps above the margin), and the ECO round reached +18.1 ps. Also
  dropped, and the constraints are unchanged.

So the repair after the tree still speeds up about 2,700 cells on paths that end over 50 ps above its margin.
This is the tool's way of closing a 126 ps miss before routing, and it stays listed as open.

Metal-only ECO stage
--------------------

``make metal-eco`` is the stage that release 2.2 will run on release 2.1's final database
(``flow/metal_eco.tcl``). It checks the base against the committed digest, applies an edit file, keeps every
cell and fill cell in its place with its master, routes only the changed nets, extracts and times as the ECO
round does, runs the spare check on the spares it did not use, compares the wiring layer by layer with the
base and writes a sign-off configuration frozen against the base. We tried it once on a copy of the layout
of ``2ddafcf``, whose final DEF is byte for byte the recorded and released one: a spare flop and a NAND2 in
the island beside the blend's window-test registers, an inverter, a NOR2 and the flop of the island beside
``status_flags``, and a buffered net across both bank columns to a third island, 8 spares and 17 nets in
all. The sign-off command passed ``frozen`` (base layers, ports, pins, pin order and outline, 0 cells added,
removed, resized or moved, 17 nets rerouted), ``slack`` (setup +19.6 ps at SS, hold +7.7 ps at FF in both
modes) and ``clocks`` (10 of 10, skew 68.7 ps against the base's 68.6 ps). M1 to M7 and V1 to V6 changed
(on M1 only the landing pads of new V1 vias), and no other net and no clock net was routed again. The
record is :doc:`metal-eco-trial`. Nothing of the trial ships but the stage, its edit file
(``tests/cases/metal_eco/trial.tcl``) and the record.

Base digest
-----------

``scripts/base_digest.py`` writes a digest of a final layout's base: every DEF component with its master,
status, place and orientation (cells, fill, decap, taps and macros counted apart), and each GDS layer below
V1 (the device layers, V0 and M1), hashed by cell and by placement, with the router's via cells left out. It
takes about 15 s. ``make base-digest-test`` on the release layout:

.. code-block:: text

   move_cell.py: build/base_digest_test/moved.def: moved _058514_ (INVx1_ASAP7_75t_R) from x 22410 to 22464 (DEF units)
   == unchanged: build/flow/final/dpp.def build/flow/final/dpp.gds
   base_digest.py: PASS, dpp.def and dpp.gds equal build/base_digest_test/dpp_base.digest in all 34 items
   == moved-in-DEF: build/base_digest_test/moved.def build/flow/final/dpp.gds
   base_digest.py: FAIL, moved.def and dpp.gds differ from build/base_digest_test/dpp_base.digest in 2 of 34 items (DEF)
   == moved-in-GDS: build/flow/final/dpp.def build/base_digest_test/moved.gds
   base_digest.py: FAIL, dpp.def and moved.gds differ from build/base_digest_test/dpp_base.digest in 18 of 34 items (GDS)
   == missing-GDS: build/flow/final/dpp.def build/base_digest_test/missing.gds
   base_digest.py: ERROR, no file build/base_digest_test/missing.gds
   base-digest-test: PASS

The digest of the release layout is ``views/dpp_base.digest``, written by ``make base-digest`` from the
build of the release run on a clean clone of ``a6c60cc``. The record run's build of ``b44cb9f`` gives the
same file byte for byte, from a GDS that was merged separately. In the release clone, ``make metal-eco
METAL_ECO_EDITS=tests/cases/metal_eco/trial.tcl`` then checked the base against the committed digest
(``base_digest.py: PASS, dpp.def and dpp.gds equal views/dpp_base.digest in all 34 items``) and made the
trial's change again with the same wiring table, and ``frozen`` with the base layers passed again (5 of 5).
The stage stopped before any edit when the base had one inverter moved by one site (:doc:`metal-eco-trial`).

Mutant 108
----------

Mutant 108 (``state == BANKS`` stuck at 1 as the condition of ``pass_taps``) survived the control set of
release 2.0. ``make prove-mutant108`` now proves that the mutant and the design give the same outputs at
every port of the sequencer and vertical filter together, from reset and unbounded, by k-induction at
depth 8 in 11 s, with ``scan_en`` held low and both copies starting in the same state
(``prove-mutant108 prove: PASS``). The same miter on a mutant whose change reaches the ports fails at step 8
(``MUTANT108_TASK=control``), and both run in CI. The record is :doc:`mutant-108`. In this release the
sign-off command set mutant 108 aside by its own rule and redrew the control set (20 of 20 caught), as it
did for mutants 7 and 15 of the full set.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of ``a6c60cc``, with release 2.0's rebuilt layout
(``make release-2.0``, carried over from the main checkout) beside it, built the layout from synthesis to
GDS and its views in the same form as the record run (its final DEF is byte for byte the same), ran the
sign-off command and then every project check, in 52 min 22 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 406 s
   PASS  slack        45 of 45 items passed, 430 s
   PASS  clocks       10 of 10 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  mutants      2 of 2 items passed, 2430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_source_pixels_per_clock=1.8803 synth_cells=53252 die_area_um2=58422 core_area_um2=57354 cell_area_um2=11027 wire_length_um=7.626e+05 power_mw=66.313 period_ns=0.723 setup_slack_ns=0.019621 hold_slack_ns=0.007786 timed_endpoints=74263 exceptions=7 excepted_endpoints=12 max_delays_ns=17.169
   SIGNOFF PASS dpp-2.1: 31 passed; not applicable: antenna, levels, faults
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

``frozen`` against release 2.0's rebuilt layout found 0 changes to ports, pins, pin order and outline
(2,020 cells added, 993 removed, 11,168 resized and 56,859 moved, as a new layout). ``make lef-compare``
against release 2.0's abstract: names and order equal on every edge, every pin moved by 0.000 um, and the
file itself is byte for byte the same. ``make handoff-check`` passed with every stream port within 15 ps at
SS, TT and FF.

What is open
------------

- The 30 um aim from a cell to the nearest island, missed by 31 cells in the channels above and below the
  bank columns (at most 49.0 um), where the plan allows no island.
- The repair after the tree speeds up about 2,700 cells on paths that end more than 50 ps above its margin.
  Two changes to the repair were tried and dropped above. Only the last gasp, release 2.0's cause of 9,802
  resized cells, is left out now.
- Global route leaves 4 gcell edges one track over at the bank pin faces (release 2.0: 3). Detailed
  routing clears them.
- The metal-only trial ran ``frozen``, ``slack`` and ``clocks`` only. DRC, LVS and the scan simulation of a
  changed layout come with release 2.2.
- Mutant 108's proof holds ``scan_en`` low and starts both copies in the same state.
