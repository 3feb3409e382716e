Metal-only ECO stage: trial on a copy of release 2.1's final layout
====================================================================

Release 2.2 will change the function in metal and vias only, on release 2.1's final database and its spare
islands. ``make metal-eco`` is that stage (``flow/metal_eco.tcl``), and we tried it once on a copy of a
finished release 2.1 layout (commit ``2ddafcf``, 67 islands, 196,326 cells with fill). Its final DEF is
byte for byte the one that the record run (``b44cb9f``) and the release run (``a6c60cc``) built. The trial
is kept as an edit file, and it was run again unchanged in the release clone against the committed digest
(below).

The edit file ``tests/cases/metal_eco/trial.tcl`` uses 8 spare cells in three islands and makes 17 net
changes, 6 of them new nets:

- ``spare_blend_0`` (beside the window-test registers): the NAND2 of ``inside_x`` and ``inside_y`` drives
  the spare flop's D.
- ``spare_config_0`` (beside ``status_flags``): the blend flop's QN, still the chain link, also drives an
  inverter, whose output goes with ``status_flags[1]`` through a NOR2 into this island's flop.
- ``spare_config_2`` (beside the queue registers, west of bank 0): the ``spare_config_0`` flop's QN goes
  through that island's buffer across bank 1 and bank 0 (about 95 um) into a NAND2 with
  ``queue[0][12]``, which drives the island's flop.

The islands nearest the window test and the status flags both lie in the strip between bank 1 and the
line buffer, 31 um apart, so the third island was added to give the trial its route across the macro
columns. No XOR2 was used, because the timer warns that it passes by the A to Y arc of ``XOR2x1_ASAP7_75t_R``
in the FF Liberty (STA-1122), so a path through it may go untimed at FF.

Commands
--------

We ran these, one after the other, on the copy in ``build/``:

.. code-block:: text

   python3 scripts/base_digest.py write build/flow/final/dpp.def build/flow/final/dpp.gds build/dpp_base.digest
   make metal-eco NUM_CORES=4 METAL_ECO_EDITS=tests/cases/metal_eco/trial.tcl \
       METAL_ECO_BASE_CHECK='python3 scripts/base_digest.py check build/flow/final/dpp.def build/flow/final/dpp.gds build/dpp_base.digest'
   signoff run build/metal_eco/dpp.toml --only frozen -j 4 --out build/signoff/trial-frozen
   signoff run build/metal_eco/dpp.toml --only slack -j 4 --out build/signoff/trial-slack
   signoff run build/metal_eco/dpp.toml --only clocks -j 4 --out build/signoff/trial-clocks

``build/metal_eco/dpp.toml`` is ``signoff/dpp.toml`` with the trial's DEF and GDS and
``[frozen]`` start ``build/flow/final/dpp.def``, keep ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline``.

No digest was committed yet at the first run, so the base check ran against a digest written from the
copy itself. In the clone of the release run, with the committed ``views/dpp_base.digest``, the stage's
own check gave ``base_digest.py: PASS, dpp.def and dpp.gds equal views/dpp_base.digest in all 34 items``, and
the change routed to the same wiring table as below, and ``signoff run build/metal_eco/dpp.toml --only frozen``
passed there again (5 of 5, 180 s). With the default command
the stage stopped, as it must, on the missing ``views/dpp_base.digest`` (exit 2). Pointed at a copy with
one inverter moved by one site (``scripts/move_cell.py``), it stopped before any edit:

.. code-block:: text

   move_cell.py: build/trial/moved.def: moved _058514_ (INVx1_ASAP7_75t_R) from x 22410 to 22464 (DEF units)
   base_digest.py: FAIL, moved.def and moved.gds differ from build/dpp_base.digest in 20 of 34 items (DEF, GDS)
   make: *** [Makefile:173: metal-eco-base] Error 1

Results
-------

.. code-block:: text

   base_digest.py: PASS, dpp.def and dpp.gds equal build/dpp_base.digest in all 34 items
   spare_check.tcl: base: 67 islands, 1005 spare cells present, tied, clocked from clk and on the scan chains
   metal_eco.tcl: 17 nets changed, 8 spare cells used: spare_blend_0_flop spare_blend_0_nand2_0 ...
   metal_eco.tcl: estimated hold at the fast corner through the rewired pins 26.1 ps
   metal_eco.tcl: router violations: 0
   metal_eco.tcl: 196326 cells in their places with their masters
   metal_eco.tcl: extracted: setup 19.5 ps, hold 8.1 ps, 0 slew and 0 capacitance violations
   spare_check.tcl: metal ECO: 67 islands, 997 spare cells present, tied, clocked from clk and on the scan chains

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
     - Time
   * - ``make metal-eco``
     - done
     - 0 router violations, 0 antenna violations; whole design on the stage's extraction setup +19.5 ps,
       hold +8.1 ps, as before the change
     - 185 s (routing 4.5 s)
   * - ``frozen``
     - PASS, 5 of 5
     - base_layers, ports, pins, pin_order, outline 0 changes; cells added, removed, resized, moved 0;
       nets rerouted 17
     - 215 s
   * - ``slack``
     - PASS, 45 of 45
     - setup +19.6 ps at SS, hold +7.7 ps at FF, in both modes
     - 750 s
   * - ``clocks``
     - PASS, 10 of 10
     - 17,344 clock pins on a built tree; port registers within 25.2 ps of the mean arrival at SS (limit
       36.15); clock pin slew 24.3 ps at TT (limit 60); clock skew figure 68.7 ps
     - 1,486 s

The worst paths of the design are not the trial's (setup ``u_blend.head[3]`` to a blend multiplier
stage, hold ``tile_data[17]`` to ``u_tile_in.head_data[17]``). The trial's own endpoints at sign-off:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``spare_blend_0_flop/D``
     - +506.0
     - +43.7
   * - ``spare_config_0_flop/D``
     - +452.7
     - +51.4
   * - ``spare_config_2_flop/D``
     - +383.8
     - +30.2

Wiring
------

``scripts/wiring_compare.py`` compared the routed wiring of the base DEF and the trial's DEF net by net and
layer by layer. A via counts on its cut and on the metal layers above and below it.

.. code-block:: text

   Layer  Changed    Nets Edited  Other  Clock
   M1     yes          16     16      0      0
   V1     yes          16     16      0      0
   M2     yes          17     17      0      0
   M3     yes          17     17      0      0
   M4     yes           5      5      0      0
   M5     yes           2      2      0      0
   M6     yes           2      2      0      0
   M7     yes           2      2      0      0
   V7     no            0      0      0      0
   Other nets with changed wiring: 0
   Clock nets with changed wiring: 0 (no clock wiring moved)

M1 to M7 and V1 to V6 changed, and V0, V7 to V9, M8 and M9 did not. On M1 the changes are only the landing
pads of new V1 vias on cell pins, with no M1 wire. The two long nets (the blend flop's QN and the buffered
net across the banks) reach M7. Only the 17 edited nets were routed again: no neighbour and no clock net
moved, so holding the other nets as special nets in a scratch DEF session was not needed and was not
tried. The stage would list such moves if a later router made them.

The ``clocks`` check says the same as the wiring: the tree and its sinks are the base's, since the used
flops were sinks of it already. The base's own skew figure, from the record and release runs, is 68.6 ps
against the trial's 68.7 ps.

The stage was run three times on the same copy, with the same DEF and netlist each time, the last two
with the check that a used spare flop keeps its clock, scan enable, scan input and QN loads. An edit that moved
``spare_blend_0_flop/SI`` was refused before routing (``spare_blend_0_flop/SI is off _016822_``).

What was not checked
--------------------

Only ``frozen``, ``slack`` and ``clocks`` were run on the trial. DRC, LVS, antenna, electrical, equivalence
and the scan shift simulation were not run. The base's own sign-off figures come from the record and
release runs of the same layout. Setup at SS went from +19.621 to +19.628 ps and the worst hold at FF from
+7.786 to +7.702 ps (``tile_data[17]`` in both), and the skew figure from 68.6 to 68.7 ps. A partly used spare gate, with an input left on its island's tie net, would be reported by the
spare check, so the trial connects every input of each gate it uses.
