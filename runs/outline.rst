Outline at 56%
==============

The limits now bound the die at 57,300 um2, the outline that 56% of a 1.6:1 core gives for the design at
RTL freeze. The last signed-off layout (41da94c) sat on a 188.24 x 301.32 um core in a 57,784 um2 die at
55.5%, so the core had to shrink and be sized again from the design after the hidden-frame fix.

Trial on the old core
---------------------

We took the RTL at 5cfc453 through every stage to the ECO round on the old core, at 8 threads
(``make eco``, 6 min 42 s). Synthesis gave 47,671 cells. The final DEF held these areas:

.. list-table::
   :header-rows: 1

   * - Cells
     - Area (um2)
   * - Standard cells, clock tree and buffers included
     - 10,184.6
   * - Taps
     - 221.0 (0.39% of the core)
   * - Macros
     - 20,971.4
   * - Fill and decap (left out)
     - 22,830.8

::

    PASS utilization: 55.32% of the 56722 um2 core (cells, taps, buffers, tree and macros; target 56%, 55 to 57%)
    eco.tcl: after round 1, extracted: setup 16.8 ps, hold 8.2 ps, 0 slew and 0 capacitance violations

So the core needs (10,184.6 + 20,971.4) / (0.56 - 0.0039) = 56,026 um2. At 1.6 that is 3465 sites by 1109
rows, 187.11 x 299.43 um, and the die with its 1.08 um pin ring is 189.27 x 301.59 um, 57,082 um2. The
logic strips scale by (187.11 - 83.22) / (181.98 - 83.22) = 1.052 (``DPP_BANK0_X`` 37.87 um, ``DPP_LINE_X``
152.23 um), and the scripts find the macros, pins and strips by query as before (flow/config.mk).

Run on the new core
-------------------

The same RTL at e811592, from the floorplan on:

::

    PASS utilization: 56.33% of the 56026 um2 core (cells, taps, buffers, tree and macros; target 56%, 55 to 57%)
    PASS outline: 189.27 x 301.59 um, height over width 1.593 (target 1.6 within 1%)
    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    eco.tcl: routed design: setup 15.8 ps, hold -0.6 ps, 4 slew and 0 capacitance violations
    eco.tcl: after round 1, extracted: setup 15.8 ps, hold 8.0 ps, 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Old core (5cfc453)
     - New core (e811592)
   * - Die (um2)
     - 57,784
     - 57,082
   * - Utilization
     - 55.32%
     - 56.33%
   * - Standard-cell area besides taps (um2)
     - 10,184.6
     - 10,369.9
   * - Logic cells placed
     - 59,334
     - 61,257
   * - Setup, flow extraction (ps)
     - +16.8
     - +15.8
   * - Hold after the ECO round (ps)
     - +8.2
     - +8.0
   * - Router violations
     - 0
     - 0

The smaller core cost 185 um2 of cells, most of it in hold buffers (3,024 after the tree and 4,100 at
global route), which is why utilization came out above 56%. A sign-off run on this layout limited to
timing, layout and the goals (``--only timing,layout,goals,electrical``) passed every item of those groups
but the bench's throughput goal, which only a run with the bench measures: die 57,082 um2 within the
57,300 um2 goal, setup +19.9 ps at SS, hold +5.9 ps at FF and +20.2 ps at SS, skew 38.1 ps, static drop
1.30% and 79.8 mW (both estimates). The hold buffers are taken up in :doc:`hold-buffers`.

Sized again with the hold repair changes
----------------------------------------

The repair changes of :doc:`hold-buffers` took out most of the hold buffers, so the cells shrank. On the
187.11 x 299.43 um core the same RTL with the flow at 70eb62c gave:

::

    PASS utilization: 55.55% of the 56026 um2 core (cells, taps, buffers, tree and macros; target 56%, 55 to 57%)
    eco.tcl: after round 2, extracted: setup 29.5 ps, hold 8.1 ps, 0 slew and 0 capacitance violations

Its standard cells took 9,929.6 um2 and the taps 0.39% of the core, so the core needs
(9,929.6 + 20,971.4) / (0.56 - 0.0039) = 55,570 um2: 3451 sites by 1104 rows, 186.35 x 298.08 um, height over
width 1.600, in a die of 188.51 x 300.24 um, 56,599 um2. The strips scale by 1.044 (``DPP_BANK0_X`` 37.59 um,
``DPP_LINE_X`` 151.61 um) and the columns keep 22.5 um above and below. The layout on that core:

::

    PASS utilization: 56.03% of the 55548 um2 core (cells, taps, buffers, tree and macros; target 56%, 55 to 57%)
    PASS outline: 188.51 x 300.24 um, height over width 1.593 (target 1.6 within 1%)
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    eco.tcl: after round 2, extracted: setup 6.7 ps, hold 8.1 ps, 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure
     - 187.11 x 299.43 um core
     - 186.35 x 298.08 um core
   * - Die (um2)
     - 57,082
     - 56,599
   * - Utilization
     - 55.55%
     - 56.03%
   * - Standard-cell area besides taps (um2)
     - 9,929.6
     - 9,930.5
   * - Logic cells placed
     - 55,880
     - 55,291
   * - Setup, flow extraction (ps)
     - +29.5
     - +6.7
   * - Hold after the ECO round (ps)
     - +8.1
     - +8.1
   * - Router violations
     - 0
     - 0

The cells now keep their area as the core shrinks, so the core lands on 56%. Setup lost 23 ps on the same
netlist: the worst path is the same blend multiplier stage (``u_blend.head`` to ``low_product``, about 670 ps
of adders) and its clock edges moved with the new tree and routes, not its logic. It is met, and this layout
is the one signed off (:doc:`signoff-4`).
