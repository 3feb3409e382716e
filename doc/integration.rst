Integration notes
=================

The ``dpp`` macro is one display pipe. A display processor places four of them, two for each half of the
panel, and clocks each at four times its half-panel pixel clock. This page is for the engineer who places the
macro in the chip and for those who write its control software and the units beside it. Figures marked as
estimates rest on the SRAM macros' typical-only views.

Which part and clock
--------------------

A pipe runs at four clocks for each pixel of its half panel, and its widest band must cover the half. The
1440 x 3200 panel has halves of 720 pixels, which ``dpp`` serves. At 144 Hz it needs 1.3824 GHz
(0.723 ns), which only the 2.x parts meet, and release 2.2 is the part for it. It is release 2.1 with one
more status flag, ``STATUS[4]`` (``unseen``), made in release 2.1's metal and via layers, and release 2.1
replaced release 2.0 with the same function and abstract and spare cells in its base layers. At 120 Hz the
panel needs 1.152 GHz (0.868 ns), and either part serves it.

The inner panel of a foldable phone, 2176 x 1812 at 120 Hz, has halves of 1,088 pixels, wider than the 720
that ``dpp`` takes, so it needs ``dpp1088`` at 1.152 GHz. That part is release 3.0, which is in progress. Its
RTL is frozen and its layout is signed off, but it is not released (dpp1088, below).

.. list-table::
   :header-rows: 1

   * - Panel
     - Half
     - Part and clock
     - Power on the workload, one pipe (estimate)
   * - 1440 x 3200 at 144 Hz
     - 720 pixels
     - ``dpp`` release 2.2 at 0.723 ns (1.3824 GHz)
     - 66.32 mW (sign-off run), 66.24 mW (layout tool)
   * - 1440 x 3200 at 120 Hz
     - 720 pixels
     - ``dpp`` release 1.2 at 0.868 ns (1.152 GHz)
     - 53.1 mW (sign-off run of release 1.2)
   * - 1440 x 3200 at 120 Hz
     - 720 pixels
     - ``dpp`` release 2.0 at 0.868 ns
     - 55.50 mW (layout tool, with release 1.2's SRAM estimate)
   * - 2176 x 1812 at 120 Hz
     - 1,088 pixels
     - ``dpp1088`` release 3.0 at 0.868 ns (1.152 GHz), in progress
     - Target at most 80 mW, not yet measured

Release 2.0 at 0.868 ns gives the paths inside the macro 145 ps more than at its sign-off clock, with the
same hold margin, but it was signed off at 0.723 ns only, and release 2.1 has no figure of its own at that
clock. For the same work it takes 2.5 mW more than
release 1.2, about half in the flops and half in the clock tree, because its added stages hold 17,268
flops against 14,988. It also has one cycle more of base latency. A chip that drives only 1440 x 3200
panels at 120 Hz should take release 1.2.

Apart from ``dpp1088`` below, this page describes ``dpp``.

Views
-----

Release 2.2 (commit ``16e0568``) is the 1.3824 GHz speed grade for 144 Hz panels, signed off at 0.723 ns. Its abstract is byte
for byte that of release 2.1 (commit ``a6c60cc``) and release 2.0 (commit ``0b5c54f``), so a chip that placed
either takes release 2.2 in its place with no floorplan change. Its timing models, netlist, parasitics and
GDS are new, and its models are committed in ``eco/views/`` at its commit, where ``make r22-handoff`` builds
them. From release 3.0 the main line builds ``dpp1088``, and ``make release-2.2`` rebuilds release 2.2's
layout from its commit. Release 2.1's models differ a little from release 2.0's, because its layout was built
again around the spare cells. Release 2.0 kept release 1.2's function, ports and the order of the pins along each edge, in a larger
outline, so a chip that planned for release 1.2 moves the pins with the edges and takes the new abstract. Release 1.2 (commit ``2f00342``) is the signed-off 1.152 GHz part, and its views are rebuilt
from its commit (README). ``make handoff`` builds the views from a clean checkout in
``build/handoff``, and the abstract and the timing models are also committed in ``views/``: ``make views``
copies them there, and the sign-off run fails when the committed copies differ from the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/handoff/dpp.gds``
   * - Abstract
     - ``views/dpp.lef``
   * - Timing models at SS, TT and FF
     - ``views/dpp_SS.lib``, ``dpp_TT.lib``, ``dpp_FF.lib``
   * - Netlist
     - ``build/handoff/dpp.v``
   * - Parasitics
     - ``build/handoff/dpp_SS.spef``, ``dpp_TT.spef``, ``dpp_FF.spef`` (one extraction: the kit has one set of
       extraction rules)
   * - Constraints
     - ``build/handoff/dpp.sdc``

Each timing model is written in a session of its own corner, from constraints without a driving cell, so
that the fast model carries the fast clock-to-output. The SRAM macros inside have typical timing views only,
so every figure that passes through them is an estimate.

The models hold the block's 5% derates in their setup and hold times but not in their clock-to-output
arcs, so the chip must derate the macro's arcs like those of its own cells. Without that the outputs read
about 5% early at the longest and 5% late at the shortest. The macro's clock insertion delay is in the
models as clock tree path arcs. Time the macro with a propagated clock: with an ideal clock the timer moves
the macro's clock edge back by the insertion delay.

``make handoff-check`` reads the committed views back in a small top (``tests/cases/handoff``), places the
abstract and checks its pin edges, layers, supplies and obstructions, and compares each model with the
final netlist on the sign-off parasitics, port by port (``runs/handoff-views.rst``). From release 1.2 on,
the models and the parasitics are written from the same extraction that the sign-off run makes (OpenRCX
with the kit's rules), so the models and the netlist agree on the wires.

Placement and keep-out
----------------------

The macro is 191.48 x 305.10 um (58,421.8 um2), with a core of 189.32 x 302.94 um (release 1.2: 188.51 x
300.24 um, 56,599.4 um2). It is meant to be placed unrotated (R0),
with the tile stream facing the fetch unit on the west and the output facing the panel side on the east. Its
abstract obstructs M1 to M8 over the whole outline, and M9 carries the supply straps, so no chip wiring can
cross the macro. Leave a routing channel along the west and east edges for the two streams' 362 pins, and
along the south edge for the clock, reset and scan pins. Chip cells may abut the outline, because a 1.08 um
ring round the core inside the macro holds only the pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``tile_*`` and ``status_*``, 294 pins
     - M4 and M6
   * - East
     - ``base_*`` and ``out_*``, 68 pins
     - M4 and M6
   * - South
     - ``clk`` at the middle of the edge, ``rst_n``, ``scan_en``, ``scan_mode`` beside it, and each chain's
       ``scan_in`` and ``scan_out`` at the foot of its eighth of the edge, 20 pins
     - M5 and M7
   * - Over the macro
     - ``VDD`` and ``VSS`` straps
     - M9

Against release 1.2 every pin keeps its name, edge and layer, and its place in the order along its edge.
Measured from the macro's lower left corner, the west pins move up by 0 to 4.90 um as they spread over the
longer edge, the east pins move up by 2.40 to 2.45 um and the south pins right by 0.19 to 2.78 um. The
pin places are those of ``views/dpp.lef``.

Clock
-----

``clk`` drives one tree inside the macro that reaches 17,335 flops (67 of them spares), 453 clock gates
and the nine SRAM clock pins. The insertion delay to the flops averages 362.0 ps at SS and 208.1 ps at FF,
and the skew over the flops and the SRAM clock pins is 68.5 ps at SS and 46.1 ps at FF (``make skew`` on
release 2.1's final layout). Each
SRAM is clocked through its own clock gate, which passes an edge only in cycles that may access it. The
gates hang on branches of their own, one for each column of macros, and reach the SRAM pins ahead of the
mean flop at SS (341 ps on average against 362 ps), because the SRAM inputs need 50 ps of hold and their read path can afford the
earlier edge. The gates' enables come from registers inside the macro, so nothing at the ports changes
when a macro's clock stops. The chip's tree should aim its ``clk`` edge at the macro pin and count on the
models' insertion delay.

Reset
-----

``rst_n`` can be asserted and released at any time, asynchronously to ``clk``. Hold it low for at least two
cycles with ``clk`` running. The macro samples it through a three-flop synchronizer, so its assertion and
release take effect on rising edges of ``clk``. ``tile_ready``, ``base_ready``, ``status_valid`` and
``out_valid`` fall on the third or fourth edge after ``rst_n`` falls at the pin, and the rest of the macro
resets on the next edge. A transfer on or before the edge at which they fall takes place as usual. A pixel
or status word taken then is delivered, and a tile or base beat taken then is lost with the rest in
flight. The macro leaves reset on the third or fourth edge after ``rst_n``
rises, and the four can rise on the edge after that (:doc:`interface`, Reset). ``rst_n`` reaches only the
synchronizer's first flop, so the Liberty models give it a setup check against ``clk`` and no arc to a port,
and the units beside the macro time the four outputs against ``clk`` as at any other time. That check only
bounds the wire inside the macro, so a chip whose reset source is asynchronous gives the path to ``rst_n`` a
false path or a maximum delay. At power-up the four outputs are unknown until the third or fourth edge of a
running ``clk`` after ``rst_n`` is low, so the units beside the macro must stay in reset at least that long. After the reset
the tile stream starts with a tag 1 beat and the base stream with a ``base_sof``.

Releases 2.2 and earlier clear the four outputs as soon as ``rst_n`` falls, through their clear pins, so they
fall at a moment that is not timed against ``clk``, and their Liberty models carry no arc for it. A chip that
uses one of these releases must either assert ``rst_n`` in step with ``clk`` from its reset controller, so
that the fall comes at a known time after an edge, or hold the fetch unit, the mixer, the status reader and
the output side in reset with the pipe, so that none of them samples a falling handshake output.

Scan
----

Full scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 2,166 or 2,167 flops each in release 2.1,
the spare flops included.
Within a chain the flops follow the clock tree's leaves, so that few links need a hold buffer. Shift runs
at 200 MHz with ``scan_en`` and ``scan_mode`` at 1. The SRAM macros are not on the chains and their chip
enables are held off in test mode. Their clock gates' enable registers are on the chains, so the SRAMs see
edges during shift, but with the chip enables off they neither read nor write. In ``dpp1088`` every flop is on a
chain, the three of the reset synchronizer included, and in releases 2.2 and earlier the two flops of the
reset synchronizer are the only flops off the chains. In functional
operation ``scan_en`` and ``scan_mode`` must be tied to 0 and ``scan_in`` to a fixed level, and
``scan_out`` may be left open or taken to the chip's test multiplexer.

Port budgets
------------

The macro is closed with these external delays, each counted from the mean clock arrival at the port
registers and applying to both directions of a stream. The chip's own paths to and from the macro must fit in
what is left of the 723 ps period. Each is the share of the period that release 1.2's budget was of 868 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
   * - Tile input and its ready
     - 40.33% of the period, 291.6 ps (release 1.2: 350 ps)
   * - Status output and its ready
     - 35.14%, 254.1 ps (305 ps)
   * - Base input and its ready
     - 50.12%, 362.4 ps (435 ps)
   * - Output and its ready
     - 44.94%, 324.9 ps (390 ps)
   * - Scan ports in ``func``
     - half the period
   * - Every port in ``shift``
     - 2.0 ns

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with 5 fF of load. Every input
but ``clk`` meets one buffer or inverter of its own inside the macro, so each input pin is one small load.
Every ready and valid output comes from a register. Inside the macro, hold is met with 7.8 ps or more at FF
in both modes in release 2.1, and 8.2 ps at the SRAM inputs (release 2.0: 8.1 and 8.1 ps). The flow's ECO
rounds aim at 8 ps on the same extraction that sign-off runs, and pad an end that the repair leaves short on
its launch side, so that the margin is there for a chip that times the macro flat, with its netlist and
parasitics, and may read a few ps less than the macro alone. A chip that times it from the models sees only the port arcs.

Power
-----

The supplies are the ``VDD`` and ``VSS`` straps on M9, 1.6 um wide at a 21.6 um pitch, and the chip's grid
must connect to them from its own M9 or from above. Inside the macro they come down through M8 and M7 to M5
and M6 straps and to the M1 and M2 rails, and to the SRAMs' M4 rails over each SRAM.

The static drop inside the macro, fed at its M9 pins, is 0.98% (6.87 mV of 0.7 V) on the workload at
1.3824 GHz, with each 256x256 SRAM taken at 4.2 mW and each 256x128 at 2.4 mW, so it is an estimate. The
chip's drop up to the M9 pins adds to it, which leaves the chip's grid 1.02% of the 2% budget.

On the workload run (2:1 downscale, the SRAMs accessed in 7 to 31% of the cycles) one pipe of release 2.1
draws 66.31 mW at TT and 1.3824 GHz, as the sign-off command computes it, and four pipes draw 265.3 mW.
Of one pipe's 66.31 mW, 32.4 mW is the fixed estimate of the nine SRAMs (4.2 mW for each 256x256, 2.4 mW
for each 256x128) that the limits add whatever the SRAMs do, and 6.6 mW is what their Liberty charges. The
rest is 13.0 mW in the flops, 7.8 mW in the clock tree and gates and 6.5 mW in the logic, with 1.2 mW of
leakage among them. Release 2.0 drew 66.40 mW. Release 1.2 drew 53.1 mW at 1.152 GHz with the SRAMs at 3.5 and 2 mW.

Power follows the SRAM access rate and the pixel work. The layout tool's own power report on the final
layout, with the activity of other bench runs simulated on its netlist (``make power-runs``), gave the
figures below. The 0.868 ns column is release 2.0 clocked for a 120 Hz panel, with release 1.2's SRAM
estimate (release 2.0 at 0.723 ns gave 66.3, 53.7, 57.4 and 49.2 mW):

.. list-table::
   :header-rows: 1

   * - Bench run
     - Rotation-buffer SRAMs accessed
     - Line buffers accessed
     - Release 2.1, 0.723 ns
     - Release 2.0, 0.868 ns
     - Release 1.2, 0.868 ns
   * - ``test=workload`` (2:1, random output back-pressure)
     - 7.7% of cycles
     - 30.5%
     - 66.2 mW
     - 55.5 mW
     - 53.0 mW
   * - ``test=panel`` (paced like the panel, blanking between frames)
     - 3.4%
     - 13.3%
     - 53.6 mW
     - 45.0 mW
     - 45.5 mW
   * - ``test=rotation``
     - 2.5%
     - 17.2%
     - 57.4 mW
     - 48.1 mW
     - 45.6 mW
   * - ``test=steps``
     - 0.9%
     - 4.5%
     - 49.1 mW
     - 41.2 mW
     - 41.3 mW

The figures include the IR estimate. On the workload the layout tool's figure is within 0.1 mW of the
sign-off figure. Each SRAM's share moves by 3.10 mW from no access to an access in every cycle, and the
flops, tree and logic follow the pixel rate. These figures rest on the SRAMs' typical-only models and on
the fixed estimate, so they are estimates.

Spare cells and metal-only changes
----------------------------------

Release 2.1 carries 67 spare islands in its base layers, 1,005 cells in all, so that a change of function
after tape-out needs new masks for the metal and via layers only. Each island has a scan flop, two NAND2,
two NOR2, an AOI22, an OAI22, an XOR2, two inverters, a BUFx3, an AND2 and an OR2, all RVT, with the
gate inputs on the island's own tie cells and the outputs open. The spare flop is an ungated sink of the
clock tree with ``D`` tied low, and it sits on a scan chain like every other flop. The islands are spread over
the standard-cell area outside the macro columns, more densely in the control logic than in the filters'
multiplier arrays, and 95% of the cells lie within 17.4 um of one. The spares change nothing at the ports,
and their power (about 0.1 mW in the spare flops) is in the figures above.

A metal-only change is made with ``make metal-eco METAL_ECO_EDITS=FILE`` on release 2.1 rebuilt from its
commit. The stage first checks the rebuilt DEF and GDS against the digest committed at the release
(``views/dpp_base.digest``, the components with their places and the GDS layers below V1), and stops if
they differ. The edit file makes nets and connects or disconnects pins, of the spares or of any other cell.
A used spare flop keeps its clock, scan enable and chain links, so its ``D`` is rewired and its ``QN`` takes
more loads. No cell is added, moved or resized, fill cells included, and only the changed nets are routed
again. The stage then extracts and times the layout and writes a sign-off configuration that holds the
change to release 2.1's base layers, ports, pins, pin order and outline. A trial with eight spares in three
islands and a net across both bank columns changed the wiring on M1 to M7 and V1 to V6 and left the clock
wiring as it was (``runs/metal-eco-trial.rst``). The chip then needs new metal masks and new timing models,
and keeps the abstract.

Release 2.2
-----------

Release 2.2 replaces release 2.1 in the chip with the same abstract, pins and outline, and with new timing
models, netlist, parasitics and GDS. Its base layers are release 2.1's, so only the masks of M1 to M5 and V1
to V4 are new. The change uses 18 of the 1,005 spares: the flops of ``spare_blend_0``, ``spare_config_0`` and
``spare_sequencer_0`` hold ``frame_seen``, ``status_flags[4]`` and ``unseen_set``, and 15 gates of
``spare_blend_0``, ``spare_blend_1`` and ``spare_config_0`` make their logic. 987 spares are left for a later
change. The three used flops keep their places on the scan chains, so the chains are release 2.1's. The
timing at the ports is release 2.1's to within 0.5 ps, and the power on the workload is the same to within
0.01 mW.

A driver uses ``unseen`` to stop fetching a layer whose window falls wholly outside the base frame. It
writes 1 to ``STATUS[4]`` to clear the flag, lets the frames run, and reads ``STATUS`` once the output has
offered the ``out_sof`` of the frame after them (:doc:`interface` gives the bound). A 1 in bit 4 then means
that at least one enabled layer frame ended with none of its pixels shown, for example a window right of
the lines or below the last one, or a frame hidden before any of its pixels was shown. A window cut at the
right or bottom edge sets ``clipped`` but not ``unseen``. Release 2.1 and earlier read bit 4 as 0.

dpp1088
-------

``dpp1088`` is the same pipe for halves of up to 1,088 pixels, hardened as a macro of its own with sixteen
SRAM macros. Release 3.0, which builds it, is in progress. Its RTL is frozen, and the figures below are
those of its signed-off layout (``runs/release-3.0-pacing.rst``). The views of that layout are built by
``make handoff`` in ``build/dpp1088/handoff``, but none is committed before the release.

- Ports, their edges and their order along each edge are those of ``dpp``. The die is
  219.834 x 350.46 um (77,043 um2) at 1.6:1, which is the outline goal of the release.
- The macro is closed at 0.868 ns with release 1.2's port budgets: tile 350 ps, status 305 ps, base 435 ps
  and output 390 ps, each for both directions of its stream.
- Software sees the registers of release 2.2 but for the band width, which is ``SRC_SIZE[10:0]``, from 8 to
  1,088, with a reset value of 1,088 (:doc:`interface`, Registers). ``dpp`` keeps ``SRC_SIZE[9:0]`` and
  ignores bit 10, so a driver that serves both parts must know which one it drives.
- The power target is at most 80 mW on the workload at 1.152 GHz. It includes a fixed estimate of 43.0 mW
  for the SRAMs (3.5 mW for each 256x256, 3.0 mW for each 64x256, 2.0 mW for each 256x128 and 1.0 mW for
  each 128x64), which is also the basis of the static drop, held to 2% of the supply on each rail.
  The layout gives 74.34 mW on the workload (50.07 of it in the SRAMs) and a static drop of 1.17%,
  both estimates, since the SRAM views are typical only. Its clock skew is 73.0 ps at SS over the flops and
  SRAM clock pins, within the 80 ps target.
- The base latency is five cycles, as in release 2.2, and the sustained source rate at 2:1 is at least one
  pixel a clock with 1,088-pixel band lines.
- The base stream is paced while the output holds pixels, in every frame and not only in one whose start
  the macro held, so at the panel's pace no slot is missed while the base stream runs ahead of the output,
  whether after a held start or because the mixer always has its next pixel (bench run ``test=panel``,
  parts ``backlog`` and ``ahead``). A pixel can then wait a clock while the output holds the one ahead of
  it, and is still taken in its slot, so the panel run reads a worst latency of six cycles, against five
  with an output that holds nothing. While the output is stopped in a paced frame the macro takes fewer
  base pixels before ``base_ready`` falls (five in that run, where release 2.2's RTL took eight).

Behaviour at the ports
----------------------

The rules below are given in full in :doc:`interface`. These are the ones that the control software and the
neighbouring units must respect.

- Configuration is written on the tile stream and takes effect at a frame start. A frame uses the values that
  stand when its tag 1 beat is accepted, so software writes the next frame's settings after the current
  frame's tag 1 beat and before the next one. A write that arrives while the values of a started frame are
  pending waits at the tile port, which can stall the tile stream until the previous frame has drained.
- Status is read with a tag 3 beat and returns on the status stream in request order. The sticky flags
  record clamped steps and sizes and clipped layer pixels. A read accepted once the next base frame's
  ``out_sof`` has been offered returns ``clipped`` and ``unseen`` for every layer frame before that base
  frame. A read accepted earlier may or may not see them.
- Base frame ``k`` is always blended with tile frame ``k``, so every base frame needs a tile frame. A late tile
  frame holds its base frame at the start and never shifts later frames.
- A layer window may overhang the base frame on the right or at the bottom, or lie wholly outside it. What
  falls outside is dropped and sets ``clipped``. A layer frame that lies below its base frame is abandoned at
  the next ``base_sof``, and that base frame then waits for the rest of the hidden frame's tiles and its own
  tile frame's first band, and is offered at the output within ``W + 80`` clocks of the later of that band's
  last beat and its ``base_sof``'s offer. Where the hidden frame's pipe had already emitted its last layer
  pixel, that frame's last pass first runs to the end of its band, which adds up to the hidden frame's band
  width. Software that knows a layer frame will be hidden should
  clear ``layer_enable`` for it, so that the layer is dropped as it arrives during its own base frame.
- ``out_ready`` goes straight into registers and the output has a two-entry skid, so the output stream can
  stop and start on any cycle. A base pixel leaves five cycles after it is accepted when nothing waits (four
  in release 1.2). The layer path is four stages longer than in release 1.2, so the first layer pixels of a
  frame are ready about ``W + 54`` cycles after the previous frame's last pass has ended, which streams its
  whole band. The panel's vertical blanking covers this.
- Releases 1.2 and 2.2 pace a base frame only when the macro held its ``base_sof`` (after a hidden or late
  layer frame): its base pixels go towards the output only as fast as the output took pixels in the last
  five clocks (four in release 1.2), until the output takes on two edges in a row or a frame starts on time.
  The base port then sees the back-pressure that the panel's pace gives, instead of the output skid, and at
  2:1, with base lines of the panel half's width, the frame misses no panel slot (21 missed in release 1.0).
  The frame start itself keeps the ``W + 80`` rule. In the bench's hidden-frame runs it came at ``W + 52``
  at worst (release 1.2: ``W + 47``), and the tile port was refused at most 8 clocks after the ``base_sof``
  that ends the hidden frame (release 1.2: 8).
- Releases 1.2 and 2.2 can miss panel slots when a frame that starts on time finds the base stream ahead of
  an output at the panel's pace. That happens when the mixer always has its next pixel ready, and after a
  held frame start when the mixer keeps the panel's pace by its own count and then offers its backlog back
  to back. The base pixels then fill the output skid, which holds the whole pipe three clocks in four, and at
  1:1 the layer falls behind at every line start. In the bench's panel run on the RTL of both releases, a
  720 x 8 frame at 1:1 missed one slot a line from its third line on, 6 in all, after a held 2:1 frame with
  such a backlog, and with a mixer that always had its next pixel the four frames of part ``ahead``, one of
  them at 2:1 on both axes, missed 21 slots. A mixer that offers each base pixel no sooner than one panel
  slot after the previous one was taken keeps these parts from missing slots, since its pixels never run
  ahead: the same held 2:1 frame and 1:1 frame then missed none on either release. ``dpp1088`` paces the
  base stream in every frame and misses none (dpp1088, above).
- The tile stream runs at about a quarter of its peak rate on average and fills a band in bursts of eight
  beats in nine clocks. The fetch unit must deliver the layer's tiles in rotated order, one frame after
  another, with no gap in the frame sequence.
