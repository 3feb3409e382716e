Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 26 ps of setup uncertainty unless the row says otherwise.
Records of the runs are the ``.rst`` files beside this one.

.. list-table::
   :header-rows: 1
   :widths: 10 9 14 9 9 9 9 7 14 10

   * - Commit
     - HTAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 86bafff
     - 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 44,946 cells, 27,984 um2 with macros
     - :doc:`size`
   * - 86bafff
     - 5
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,264 cells, 28,385 um2
     - :doc:`size`
   * - 86bafff
     - 6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 51,963 cells, 28,943 um2
     - :doc:`size`
   * - 86bafff
     - 4
     - trial global route
     - -109.8 (placed -64.8)
     - -803 (placed -608)
     - not run
     - 107 (106 on M6)
     - not run
     - utilization 56.6% placed
     - :doc:`trial-route`
   * - 8f70b7e
     - 6
     - trial global route
     - -16.6 (placed -44.6)
     - -131 (placed -324)
     - not run
     - 0
     - not run
     - utilization 54.6% placed, 55.9% after a trial tree
     - :doc:`trial-route`
   * - 4066bff
     - 6
     - sign-off, full run
     - +19.4
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 47,761 cells, utilization 55.7%
     - :doc:`signoff-1`
   * - 1982fc9
     - 6
     - sign-off, full run
     - +18.4
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 47,854 cells, utilization 55.6%
     - :doc:`signoff-2`
   * - 859e6e9
     - 6
     - sign-off, full run
     - +6.8
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 47,837 cells, utilization 55.8%
     - :doc:`signoff-2`
   * - 7e51d39
     - 6
     - placement
     - -20.1
     - -171.3
     - not run
     - 
     - 
     - 47,770 cells, utilization 54%
     - 
   * - 161e219
     - 6
     - placement
     - -34.3
     - -318.4
     - not run
     - 
     - 
     - utilization 54%
     - 
   * - 4066bff
     - 6
     - final and ECO
     - +15.7 (sign-off +19.4)
     - 0
     - +1.1 (sign-off +4.8 at FF)
     - 7
     - 0
     - utilization 55.7%, skew at SS 95.9 ps
     - :doc:`first-route`
   * - 4066bff with the macro clock branches
     - 6
     - final and ECO
     - +19.9 (sign-off +23.7)
     - 0
     - +5.2 (sign-off +4.4 at FF)
     - 5
     - 0
     - utilization 55.5%, skew at SS 52.3 ps
     - :doc:`clock-skew`
   * - 66b9510 with the macro clock branches
     - 6
     - sign-off, full run
     - +17.6 (sign-off +21.9)
     - 0
     - +5.5 (sign-off +2.8 at FF)
     - 4
     - 0
     - 47,818 cells, utilization 55.5%, skew at SS 50.0 ps
     - :doc:`clock-skew`
   * - 2f8b90d
     - 6
     - sign-off, full run
     - +16.2 (sign-off +20.5)
     - 0
     - sign-off +1.1 at FF
     - 5, 3 after repair
     - 0
     - 60,343 cells placed, utilization 55.5%; failed only on the emptied pending row
     - :doc:`signoff-3`
   * - b08f64c (layout of 2f8b90d)
     - 6
     - sign-off, full run, recorded
     - sign-off +20.5
     - 0
     - sign-off +1.1 at FF, +11.7 at SS
     - 
     - 0
     - SIGNOFF PASS; skew 43.4 ps (sign-off), 50.2 ps SS and 30.7 ps FF (make skew)
     - :doc:`signoff-3`
   * - 4c8c5b8
     - 6
     - sign-off, full run, recorded
     - +16.2 (sign-off +20.5)
     - 0
     - +8.1 (sign-off +5.0 at FF, +18.4 at SS)
     - 5, 3 after repair
     - 0
     - SIGNOFF PASS; 60,457 cells, utilization 55.5%, 6,501 hold buffers
     - :doc:`signoff-3`
   * - 41da94c
     - 6
     - sign-off, full run, recorded
     - +16.2 (sign-off +20.5)
     - 0
     - +8.1 (sign-off +5.0 at FF, +18.4 at SS)
     - 5, 3 after repair
     - 0
     - SIGNOFF PASS with test=frames; test=hidden outside the list fails (DR-19)
     - :doc:`signoff-3`
   * - 8ba00d7 (RTL of 1982fc9, old core), repair at global route on missed ends and chains in leaf order
     - 6
     - final and ECO; sign-off slack and electrical only
     - +9.3 (sign-off +13.3)
     - 0
     - +8.0 (sign-off +6.1 at FF)
     - 4, 1 after repair
     - 0
     - 55,924 cells, utilization 54.97% (under 55%), 1,859 hold buffers
     - :doc:`hold-buffers`
   * - 5cfc453
     - 6
     - ECO round, old core (trial for the outline)
     - +16.8
     - 
     - +8.2
     - 
     - 0
     - 47,671 cells after synthesis, 59,334 placed, utilization 55.32%
     - :doc:`outline`
   * - e811592
     - 6
     - ECO round, core 187.11 x 299.43 um
     - +15.8 (sign-off +19.9)
     - 0
     - +8.0 (sign-off +5.9 at FF, +20.2 at SS)
     - 4
     - 0
     - die 57,082 um2, utilization 56.33%, 61,257 cells placed, 7,124 hold buffers before the ECO round
     - :doc:`outline`
   * - 70eb62c
     - 6
     - ECO round, core 187.11 x 299.43 um, hold repair changes
     - +29.5
     - 
     - +8.1
     - 7
     - 0
     - 9,929.6 um2 of cells, utilization 55.55%, 55,880 cells placed
     - :doc:`outline`
   * - a9eef5f
     - 6
     - sign-off, full run, recorded
     - +6.7 (sign-off +12.3)
     - 0
     - +8.1 (sign-off +3.4 at FF, +19.5 at SS)
     - 3
     - 0
     - SIGNOFF PASS, 29 checks; die 56,599 um2, utilization 56.03%, 55,291 cells, 1,668 hold buffers
     - :doc:`signoff-4`
   * - 4e8f2d5
     - 6
     - sign-off, full run with the release bars
     - +6.7 (sign-off +12.3)
     - 0
     - +8.1 (sign-off +3.4 at FF, +19.5 at SS)
     - 3
     - 0
     - SIGNOFF PASS, 30 checks, record compared; release 1.0
     - :doc:`release-1.0`
   * - 37851d6
     - 6
     - release 1.1: functional ECO on release 1.0's layout, timing rounds, sign-off, recorded
     - +9.9 (sign-off +10.0)
     - 0
     - +8.1 (sign-off +8.0 at FF, +22.2 at SS)
     - 
     - 0
     - SIGNOFF PASS dpp-1.1, 30 checks; frozen: 187 cells added, 0 removed, 22 resized, 2 moved; 1,767 hold buffers
     - :doc:`release-1.1`
   * - 3f9c458
     - 6
     - release 1.1: sign-off, full run with the release bars
     - sign-off +10.0
     - 0
     - sign-off +8.0 at FF, +22.2 at SS
     - 
     - 0
     - SIGNOFF PASS dpp-1.1, 31 checks, record compared, nothing pending; release 1.1
     - :doc:`release-1.1`
   * - 3f9c458
     - 6
     - release 1.1 rebuilt from its commit, sign-off power check
     - 
     - 
     - 
     - 
     - 
     - 79.945 mW on the workload, 56.39 of it in the SRAMs; final DEF equal to a second rebuild
     - :doc:`power`
   * - 9be771d with ``u_status_gate`` on ``queue_pop`` and a tree of ``BUFx12``
     - 6
     - release 1.2, first full run, sign-off without the frozen start
     - +13.7 (ECO rounds)
     - 0
     - +8.1 (ECO rounds)
     - 
     - 0
     - 52.63 mW on the workload; tree 4.80 mW in 1,173 buffers
     - :doc:`release-1.2`
   * - the same, from that run's placement
     - 6
     - clock tree only, three buffer lists
     - +14.0, +14.5, +14.4
     - 0
     - +5.1, +5.1, +5.0
     - 
     - 
     - clock group at default activity 8.02 mW (``BUFx12``), 6.41 mW (``BUFx4`` to ``BUFx12``), 6.90 mW (clusters of 24)
     - :doc:`power`
   * - 25501db
     - 6
     - sign-off, full run on a clean clone, views not yet committed
     - sign-off +17.1
     - 0
     - sign-off +8.1 at FF, +22.8 at SS
     - 
     - 0
     - 53.21 mW; every check passed but ``rebuilt``; frozen: ports, pins, pin order and outline unchanged
     - :doc:`release-1.2`
   * - d7b9797
     - 6
     - release 1.2: sign-off, full run, recorded
     - +27.7 (sign-off +27.8)
     - 0
     - +8.1 (sign-off +7.2 at FF, +13.1 at SS)
     - 
     - 0
     - SIGNOFF PASS dpp-1.2, 30 checks; 53.09 mW on the workload; frozen: ports, pins, pin order and outline unchanged; 55,358 cells placed, 895 hold buffers
     - :doc:`release-1.2`
   * - 2f00342
     - 6
     - release 1.2: sign-off, full run with the release bars
     - sign-off +27.8
     - 0
     - sign-off +7.2 at FF, +13.1 at SS
     - 
     - 0
     - SIGNOFF PASS dpp-1.2, 31 checks, record compared, nothing pending; release 1.2
     - :doc:`release-1.2`
   * - 517bb0d
     - 6
     - release 2.0 trial: release 1.2's RTL at 0.723 ns, placement and global route (``func`` classes)
     - -44.1 placed, -106.8 routed before repair; +7.3 after the tree's and global route's repair
     - -414 placed; 0 after repair
     - +0.5 (flow)
     - 13
     - not run
     - 50,209 cells synthesized, 58,103 at global route, 10.0% SLVT, 56.4% of release 1.2's core
     - :doc:`trial-0.723`
   * - 699cfad, 4a187a5, dac2360
     - 6
     - release 2.0 placements in ``func``: copies only (699cfad); first pass netlist (4a187a5); cut RTL (dac2360)
     - -27.1; -100.0; -32.5
     - 
     - 
     - 6 (trial route); 3; 2 (trial route)
     - 
     - 50,137 cells (431e3e8), 52,915 cells and 17,268 flops (dac2360)
     - :doc:`release-2.0-first-pass`
   * - 4a187a5
     - 6
     - release 2.0 first full pass, sign-off, two product stages
     - +16.6 (sign-off)
     - 0
     - +8.1 (FF)
     - 3
     - 0
     - SIGNOFF FAIL dpp-2.0 on record alone (30 passed); 63.87 mW; 58,136 cells placed, 55.99%, die 56,866 um2
     - :doc:`release-2.0-first-pass`
   * - d2569a4
     - 6
     - release 2.0 second full pass, sign-off, recorded; RTL of dac2360 frozen
     - +26.4 (sign-off)
     - 0
     - +8.1 (FF), +11.6 (SS)
     - 12
     - 0
     - SIGNOFF PASS dpp-2.0, 30 checks; 69.08 mW; 61,030 cells placed, 55.99%, die 58,422 um2
     - :doc:`release-2.0-first-pass`
   * - 227cd2c
     - 6
     - release 2.0: sign-off on a clean clone, recorded
     - +26.4 (sign-off)
     - 0
     - +8.1 (FF)
     - 12
     - 0
     - SIGNOFF PASS dpp-2.0, 30 checks; recorded figures and views equal to those of d2569a4; 29 min 24 s
     - :doc:`release-2.0-first-pass`
   * - b2fa7ef
     - 6
     - release 2.0 third full pass, sign-off, recorded; multiplier stages gated; RTL frozen
     - +5.8 (sign-off); placed -74.1 (fill side)
     - 0
     - +7.9 (FF), +17.6 (SS)
     - 2
     - 0
     - SIGNOFF PASS dpp-2.0, 30 checks; 66.27 mW; 61,715 cells placed, 56.00%, die 58,422 um2
     - :doc:`release-2.0-first-pass`
   * - 0bacf26
     - 6
     - release 2.0: sign-off on a clean clone, recorded
     - +5.8 (sign-off)
     - 0
     - +7.9 (FF)
     - 2
     - 0
     - SIGNOFF PASS dpp-2.0, 30 checks; recorded figures and views equal to those of b2fa7ef; 31 min 43 s
     - :doc:`release-2.0-first-pass`
   * - 4e631f2
     - 6
     - release 2.0: layout of ``b2fa7ef`` rebuilt, worst 50 setup endpoints at SS by class (``make worst-paths``)
     - +5.5 (flow's extraction); -97.1 at global route before repair
     - -10,760 at global route before repair; 0 after
     - +8.1 (ECO round)
     - 4
     - 0
     - 22 classes in the worst 50; 1,468 hold buffers
     - :doc:`release-2.0`
   * - 6d91410
     - 6
     - release 2.0: each multiplier's stage gates on one leaf, 15 ps ECO margin, launch-side hold buffers; sign-off
     - +20.1 (sign-off); -57.3 at global route before repair
     - -536 at global route before repair; 0 after
     - +8.1 (FF), +14.2 (SS)
     - 3
     - 0
     - SIGNOFF FAIL dpp-2.0 on ``rebuilt`` alone (timing models of ``b2fa7ef`` committed); 66.40 mW; 61,707 cells placed, 56.05%, die 58,422 um2; 1,295 hold buffers
     - :doc:`release-2.0`
   * - a102701
     - 6
     - release 2.0: sign-off on a clean clone, recorded
     - +20.1 (sign-off)
     - 0
     - +8.1 (FF), +14.2 (SS)
     - 3
     - 0
     - SIGNOFF PASS dpp-2.0, 30 checks; every figure equal to the build of 6d91410; 64 min 16 s beside other runs
     - :doc:`release-2.0`
   * - 0b5c54f
     - 6
     - release 2.0: sign-off with the release bars on a clean clone
     - +20.1 (sign-off)
     - 0
     - +8.1 (FF), +14.2 (SS)
     - 3
     - 0
     - SIGNOFF PASS dpp-2.0, 31 checks, record compared, nothing pending; release 2.0; 66.40 mW; die 58,422 um2
     - :doc:`release-2.0`
   * - cf0040c
     - 6
     - release 2.1: 67 spare islands after global placement, spare check after every stage; ECO round
     - +19.5 (flow's extraction); -126.2 after the tree before repair
     - -14.0 ns after the tree before repair; 0 after
     - +8.1 (ECO round)
     - 4
     - 0
     - 1,005 spare cells; 56.18%, 8.1% SLVT; post-tree repair resized 6,003 cells. A first try with the spares' SE on the one scan_en net read -349.9 ps at a spare SE after the tree and was stopped
     - :doc:`release-2.1`
   * - cf0040c
     - 6
     - release 2.1 trial: every repair confined to the cells of failing paths (``tools/README.rst``); ECO round
     - +15.0 (flow's extraction, after two ECO rounds); -126.2 after the tree, repaired not at all there
     - 0
     - +8.1 (ECO round)
     - 
     - 0
     - 6.3% SLVT; 459 cells resized at global route, 476 in the ECO round, 2,181 nets routed again; dropped
     - :doc:`release-2.1`
   * - 2ddafcf
     - 6
     - release 2.1 trial: false path from ``scan_mode`` in the flow's mode; ECO round 1
     - +18.1 (flow's extraction); -151.3 after the tree before repair
     - 0
     - +8.2 (ECO round 1)
     - 
     - 
     - 61 islands; post-tree repair resized 7,661 cells; dropped, constraints unchanged
     - :doc:`release-2.1`
   * - 2ddafcf
     - 6
     - release 2.1: ``-skip_last_gasp`` after the tree; sign-off ``--only slack,clocks``
     - +19.6 (sign-off)
     - 0
     - +7.8 (FF), +13.2 (SS)
     - 4
     - 0
     - final DEF byte for byte that of cf0040c; clock skew 68.6 ps; trial of the metal-only stage on this layout
     - :doc:`release-2.1`, :doc:`metal-eco-trial`
   * - b44cb9f
     - 6
     - release 2.1: sign-off on a clean clone, recorded
     - +19.6 (sign-off)
     - 0
     - +7.8 (FF), +13.2 (SS)
     - 4
     - 0
     - SIGNOFF PASS dpp-2.1, 30 checks; 66.31 mW; 62,734 cells placed, 56.18%, die 58,422 um2; 1,421 hold buffers; final DEF byte for byte that of 2ddafcf
     - :doc:`release-2.1`
   * - a6c60cc
     - 6
     - release 2.1: sign-off with the release bars on a clean clone
     - +19.6 (sign-off)
     - 0
     - +7.8 (FF), +13.2 (SS)
     - 4
     - 0
     - SIGNOFF PASS dpp-2.1, 31 checks, record compared, nothing pending; release 2.1; 66.31 mW; die 58,422 um2; 52 min 22 s; base digest equal to the record run's
     - :doc:`release-2.1`
   * - a6c60cc
     - 6
     - release 2.1: metal-only trial (8 spares, 17 nets) on the release layout, digest checked; sign-off ``--only frozen``
     - +19.6 (trial on ``2ddafcf``'s identical layout)
     - 0
     - +7.7 (FF)
     - 
     - 0
     - frozen with base layers, ports, pins, pin order, outline; M1 to M7 and V1 to V6 changed, no clock wiring moved
     - :doc:`metal-eco-trial`
   * - b23a5bd
     - 6
     - release 2.2: metal change on 18 spares (``eco/unseen.tcl``) on the rebuilt release 2.1; ``make signoff-2.2`` on the main checkout
     - +19.7 (sign-off)
     - 0
     - +7.7 (FF), +14.8 (SS)
     - 
     - 0
     - 30 checks pass, record not yet written; M1 to M5 and V1 to V4 changed, 36 nets, no clock wiring moved; 0 cells added, removed, resized or moved; the first edit file's tap on the layer FIFO's ``pipe_en`` copy left 13 registers undecided in ``equiv``
     - :doc:`release-2.2`
   * - e8cda30
     - 6
     - release 2.2: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +19.7 (sign-off)
     - 0
     - +7.7 (FF), +14.8 (SS)
     - 
     - 0
     - SIGNOFF PASS dpp-2.2, 31 checks, record written; faults 4 of 4; 66.32 mW; every project check passed (scan 0 mismatches, skew 68.5 ps); changed DEF byte for byte the main checkout's
     - :doc:`release-2.2`
   * - 16e0568
     - 6
     - release 2.2: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
     - +19.7 (sign-off)
     - 0
     - +7.7 (FF), +14.8 (SS)
     - 
     - 0
     - SIGNOFF PASS dpp-2.2, 32 checks, record compared (16 items), nothing pending; release 2.2; 66.32 mW; every project check passed; changed DEF byte for byte the record run's
     - :doc:`release-2.2`
   * - 2fd2377
     - 6
     - release 2.2 rebuilt from ``16e0568`` by ``make release-2.2``
     - 
     - 
     - 
     - 
     - 
     - final DEF md5 ``6e0988e0``, the record's; the metal change crosses the columns on M2 and M4
     - :doc:`release-2.2`
   * - ee38bde
     - 6
     - dpp1088: placement on the designed floorplan at 1.6:1
     - -13.4
     - -43.8
     - 
     - 28 edges (55 after the tree)
     - 
     - 53,960 cells synthesized, 60,981 placed; core 217.674 x 348.30 um, 55.42% placed; four multiplier classes
     - :doc:`release-3.0-first-pass`
   * - ee38bde
     - 6
     - dpp1088: detailed-route trial of the first placement (``make route-trial``)
     - 
     - 
     - 
     - 
     - 0
     - tail faces 160 and 159 violations after the first pass, 0 from the fourth; a placement at 1.7:1 routed clean but missed by 48.6 ps at placement
     - :doc:`release-3.0-first-pass`
   * - 79bb1db
     - 6
     - dpp1088: first full pass, sign-off on the main checkout
     - +30.8 (sign-off)
     - 0
     - +8.1 (FF), +25.8 (SS)
     - 55 edges
     - 0
     - SIGNOFF FAIL: 28 passed, ``faults`` (patches not yet written) and ``record`` failed; 74.17 mW
     - :doc:`release-3.0-first-pass`
   * - abdbd7f
     - 6
     - dpp1088: first full pass, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +30.8 (sign-off)
     - 0
     - +8.1 (FF), +25.8 (SS)
     - 55 edges
     - 0
     - SIGNOFF PASS dpp1088, 29 checks, record written, no release bars; 74.17 mW; die 219.834 x 350.46 um (77,043 um2), 56.02%; every project check passed; RTL frozen at ``715d581``
     - :doc:`release-3.0-first-pass`
   * - 323e936
     - 6
     - dpp: placement of the main line's RTL from the same scripts (``make ci-flow DESIGN=dpp``)
     - -35.5
     - 
     - 
     - 
     - 
     - 53,406 cells synthesized; floorplan and scan check 20 of 20; 46 failing endpoints in 11 multiplier classes; not laid out further
     - :doc:`release-3.0-first-pass`
   * - 4589c65
     - 6
     - dpp1088: reset asserted on clock edges, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +18.0 (sign-off)
     - 0
     - +8.1 (FF), +13.7 (SS)
     - 
     - 0
     - SIGNOFF PASS dpp1088, 29 checks; ``make skew`` failed, 101.7 ps at SS against 80; SLVT 18.9%; 74.76 mW
     - :doc:`release-3.0-reset`
   * - 410feb7
     - 6
     - dpp1088: gates and leaves balanced after the tree, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +29.6 (sign-off)
     - 0
     - +8.1 (FF), +11.1 (SS)
     - 38 edges after the tree, 33 after repair
     - 0
     - SIGNOFF PASS dpp1088, 29 checks, record written; ``make skew`` 85.1 ps at SS against 80 (open), every other project check passed; 74.45 mW; 56.06%
     - :doc:`release-3.0-reset`
   * - d2a5226
     - 6
     - dpp1088: clock trim by Vt on the extraction in the ECO stage, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +27.5 (sign-off)
     - 0
     - +7.9 (FF), +14.8 (SS)
     - 38 edges after the tree, 33 after repair
     - 0
     - SIGNOFF PASS dpp1088, 29 checks, record written; every project check passed, ``make skew`` 76.2 ps at SS and 72.0 at FF; 74.46 mW; 56.06%; 65,618 cells
     - :doc:`release-3.0-clock-trim`
   * - e6937f4
     - 6
     - dpp1088 laid out again with pacing from every frame start, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +41.2 (sign-off)
     - 0
     - +8.0 (FF), +23.3 (SS)
     - 
     - 0
     - SIGNOFF PASS dpp1088, 29 checks; ``make skew`` 67.3 ps at SS and 50.0 at FF; 74.39 mW; 56.08%; 65,745 cells. Superseded before landing, when a probe found two faults in the rule (DR-80, DR-81)
     - :doc:`release-3.0-pacing`
   * - d23c1bd
     - 6
     - dpp1088 laid out again with pacing while the output holds pixels, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - +37.2 (sign-off)
     - 0
     - +8.1 (FF), +19.4 (SS)
     - 46 edges after the tree and after repair
     - 0
     - SIGNOFF PASS dpp1088, 29 checks, record written; every project check passed, ``make skew`` 73.0 ps at SS and 52.9 at FF; 74.34 mW; 55.99%; 64,660 cells
     - :doc:`release-3.0-pacing`
