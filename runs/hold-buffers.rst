Hold buffers by endpoint class: global-route repair and scan order
==================================================================

The signed-off layout (4c8c5b8, rebuilt unchanged at 41da94c) holds 6,501 hold buffers, against the plan's
budget of about 6,000. ``scripts/hold_buffers.py`` sorts them by the endpoints they serve, following each
buffer's output through any further hold buffers and logic to register, macro and port pins. A buffer whose
chain starts at an input port counts as a port input. The stage comes from the netlists after the tree
and after global route (``make hold-buffers``).

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Global route
     - ECO
     - Total
   * - Port input
     - 526
     - 21
     - 112
     - 659
   * - Macro input
     - 276
     - 944
     - 0
     - 1,220
   * - Scan shift
     - 1,292
     - 2,715
     - 51
     - 4,058
   * - Register to register
     - 333
     - 212
     - 19
     - 564
   * - Total
     - 2,427
     - 3,892
     - 182
     - 6,501

``scripts/hold_slack.tcl`` then times the final netlist with the sign-off run's parasitics and takes the
worst hold slack through each buffer. A chain of buffers in front of the same endpoints counts as padded by
as many buffers as the worst endpoint could lose and still keep 5 ps, the flow's margin. Hold at FF binds
every class (``make hold-slack``, func and shift alike):

.. code-block:: text

   hold_slack.tcl: func, fast corner, FF.spef; target 5.0 ps above the uncertainty; 0 buffers untimed
   Class                   Buffers  Chains      Worst     Median   Over 20  Surplus
   port input                  659     315        5.2       13.2        14       31
   macro input                1220     581       23.0       43.7       581      878
   scan shift                 4058    3185        6.9       23.3      2367     2372
   register to register        564     462        7.7       23.9       279      305

So about 3,600 of the buffers were not needed by the sign-off figures. Port inputs, the tightest ends, carry
little padding.

Causes
------

The repair at global route was the flow's own, which pads ends that already meet the margin. It found
989 ends under 5 ps and put in 3,892 buffers. The same repair with ``HOLD_REPAIR_ARGS``, which the tree
stage and the ECO round already pass, mended the same ends with 1,601 buffers on the same tree.

The scan chains follow the placement, so a chain steps from one clock leaf to the next at about two links
in three. Of the 14,948 links, 9,955 join flops on different leaf buffers, and those carry every one of the
4,080 hold buffers on scan inputs. The 4,993 links within one leaf carry none. A link between leaves can see
up to the tree's skew (43 ps at sign-off), which a direct ``QN`` to ``SI`` wire cannot cover at FF.

Fix
---

- ``flow/post_global_route.tcl`` runs the repair at global route itself, with ``HOLD_REPAIR_ARGS``, and
  ``flow/config.mk`` sets ``SKIP_INCREMENTAL_REPAIR = 1`` so that the stage's own repair no longer runs.
  Hold there is repaired to the uncertainty alone (``DPP_GLOBAL_ROUTE_HOLD_MARGIN = 0``), and the ECO
  round adds its 8 ps on the extracted wires. The global-route estimate reads hold a few ps under the
  extraction, most on the macro inputs, so a margin at that stage buys buffers that routing does not need.
- ``flow/scan_restitch.tcl``, sourced from ``flow/post_cts.tcl`` before the repair, puts each chain in
  clock-leaf order once the tree is built. A chain keeps its flops, bays, head and tail. Its flops are grouped
  by leaf, the leaves taken in the order the chain first reaches them, so the chains still cross each macro
  column once. The links between leaves fell from 9,954 to 1,605.

We judged the changes at global route, each trial from the same placement with 6 threads. The last two
were routed through the ECO round and timed by the sign-off command's ``slack`` check.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Global route
     - ECO
     - Setup at global route (ps)
     - Hold at global route (ps)
     - Sign-off hold at FF (ps)
   * - Signed-off flow
     - 2,427
     - 3,892
     - 182
     - +10.6
     - +3.7
     - +5.0
   * - Failing ends only at global route, 5 ps margin
     - 2,427
     - 1,601
     - 
     - +10.6
     - +5.2
     - 
   * - Leaf order, the flow's own repair at global route
     - 1,235
     - 2,851
     - 
     - 
     - 
     - 
   * - Leaf order, failing ends only, 5 ps margin
     - 1,235
     - 701
     - 201
     - +10.2
     - +5.2
     - +3.9
   * - Leaf order, failing ends only, no margin (kept)
     - 1,235
     - 438
     - 186
     - +10.2
     - +0.8
     - +6.1

The trial of leaf order with the flow's own repair stopped after that repair, so only its count is known.
With the 5 ps margin at global route, the worst hold end at sign-off was a chain link between two gated
leaves with no buffer on it, which the flow's extraction read at 8.6 ps and the sign-off parasitics at
3.9 ps. Without the margin the routed layout came out differently there, and its worst end is a tile input.

The kept flow ran from the floorplan to the ECO round in 4 min 43 s (``make eco NUM_CORES=6``). Placement
came out identical to the signed-off one, and the final DEF was identical to that of the trial.

.. code-block:: text

   scan_restitch.tcl: links between clock leaves, 9954 before and 1605 after; 1 repeaters removed
   [INFO RSZ-0032] Inserted 1235 hold buffers.
   [INFO RSZ-0032] Inserted 438 hold buffers.
   router violations: 0
   eco.tcl: routed design: setup 9.3 ps, hold -13.8 ps, 0 slew and 0 capacitance violations, 0 unbuffered inputs
   [INFO RSZ-0032] Inserted 186 hold buffers.
   eco.tcl: after round 1, extracted: setup 9.3 ps, hold 8.0 ps, 0 slew and 0 capacitance violations, 0 unbuffered inputs

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After (tree, global route, ECO)
   * - Port input
     - 659
     - 642 (516, 4, 122)
   * - Macro input
     - 1,220
     - 665 (311, 354, 0)
   * - Scan shift
     - 4,058
     - 160 (64, 62, 34)
   * - Register to register
     - 564
     - 392 (344, 18, 30)
   * - Total
     - 6,501 (2,427, 3,892, 182)
     - 1,859 (1,235, 438, 186)

Only the ``slack`` and ``electrical`` checks of the sign-off command were run on the new layout
(``signoff run signoff/dpp.toml --only slack,electrical -j 6``), and both passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 388 s
   PASS  slack        45 of 45 items passed, 390 s
   setup/func/SS 0.013347 ns, u_hfilter.g_channel[3].g_product[3].u_mul.product[1]$_DFF_P_/QN to u_hfilter.pair[3][1][19]$_DFF_P_/D
   hold/func/FF  0.00609 ns, tile_data[17] to u_tile_in.skid_data[17]$_DFF_P_/D
   hold/shift/FF 0.00609 ns, the same path

Behind the remaining buffers, at FF with the new sign-off parasitics:

.. code-block:: text

   Class                   Buffers  Chains      Worst     Median   Over 20  Surplus
   port input                  642     310        4.3       12.0        13       13
   macro input                 665     269       15.2       40.2       263      377
   scan shift                  160     122        7.0       19.5        53       60
   register to register        392     306        5.7       18.2       115      117

``hold_slack.tcl`` times with the layout tool on those parasitics and reads the worst ends up to 2 ps
under the sign-off command (4.3 against 6.1 ps here).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - This run
   * - Hold buffers
     - 6,501
     - 1,859
   * - Flow: setup and hold after the tree
     - +14.8, +5.1 ps
     - +15.5, +5.3 ps
   * - Flow: setup and hold at global route
     - +10.6, +3.7 ps
     - +10.2, +0.8 ps
   * - Flow: setup and hold after the ECO round
     - +16.2, +8.1 ps
     - +9.3, +8.0 ps
   * - Sign-off: setup at SS, hold at FF (func and shift)
     - +20.5, +5.0 ps
     - +13.3, +6.1 ps
   * - Logic cells, SLVT share
     - 60,457, 6.7%
     - 55,924, 10.0%
   * - Utilization
     - 55.54%
     - 54.97%
   * - Routed wire, router violations
     - 721.5 mm, 0
     - 746.3 mm, 0
   * - Scan shift simulation (``make scan-sim``)
     - pass
     - pass, 8 chains of 1,869 to 1,870 flops

Open points on that layout
--------------------------

Utilization fell to 54.97%, under the 55 to 57% band of ``make layout-report``, because the core had been
sized for about 4,900 hold buffers. The core was then sized again with these changes in the flow
(:doc:`outline`).

Setup at SS fell from 20.5 to 13.3 ps. The worst path is a multiplier path in the horizontal filter whose
capture flop is clocked 57 ps before its launch flop. At global route the two flows stood at 10.6 and
10.2 ps. Detailed routing then gave the old flow 5.6 ps and took 0.9 ps from this one, so we read the loss
as routing variation on the clock wires rather than a cost of the change, but that is not proven.

The macro inputs are still padded: 377 of their 665 buffers are surplus by the sign-off parasitics. Over the
1,920 write-data pins at FF, the global-route estimate clocks a macro a median 5.4 ps after the register
that writes it, and the sign-off parasitics 4.4 ps before it, so the repair there sees these ends about
10 ps worse than sign-off does (measured on the layout with the 5 ps margin). A clock estimate closer to
the extraction is untried.

The chains in leaf order take 25 mm (3.4%) more wire, and the SLVT share rose from 6.7% to 10.0%. The full
sign-off run, with clocks, DRC, LVS, IR drop and gate simulation, was not run on this layout.

The final layout
----------------

With the final RTL (5cfc453), the flow of 70eb62c and the core sized again (5818399), ``make hold-buffers``
on the final netlist gives:

.. code-block:: text

   Class                   after the tree    global route             ECO   Total   Mixed
   port input                         499              58              55     612       0
   macro input                        232              70              46     348       0
   scan shift                          99              19              51     169       0
   register to register               464               0              75     539       0
   other                                0               0               0       0       0
   total                             1294             147             227    1668       0

.. list-table::
   :header-rows: 1

   * - Class
     - Signed-off layout of 4c8c5b8
     - Final layout
   * - Port input
     - 659
     - 612
   * - Macro input
     - 1,220
     - 348
   * - Scan shift
     - 4,058
     - 169
   * - Register to register
     - 564
     - 539
   * - Total
     - 6,501
     - 1,668

The plan's budget of about 6,000 (3,000 for the macro inputs and 3,000 for scan shift) is met by a wide
margin. The port inputs are now the largest class: their external hold window is fixed by the budgets and
the tree's insertion delay, so they keep their buffers.

With the parasitics of the recorded sign-off run (:doc:`signoff-4`), ``make hold-slack`` gives the worst
slack behind the buffers of each class at FF, the binding corner (func and shift read the same):

.. code-block:: text

   hold_slack.tcl: func, fast corner, FF.spef; target 5.0 ps above the uncertainty; 0 buffers untimed
   Class                   Buffers  Chains      Worst     Median   Over 20  Surplus
   port input                  612     306        6.8       14.2        34       44
   macro input                 348     174        7.9       30.4       146      136
   scan shift                  169     154        6.6       18.5        47       32
   register to register        539     468        6.4       17.6        68       97

By the sign-off figures 309 of the 1,668 buffers could go and every end behind them would keep 5 ps. The
macro inputs still carry the most (136 of 348), for the reason above: the flow's parasitics put the SRAM
clock later against the writing register than the sign-off extraction does. The same class also holds the
worst hold end of the run, 3.4 ps at an SRAM input that has no buffer, so the difference cuts both ways and
a fix would start from the SRAM clock branch's estimate, not from the repair.
