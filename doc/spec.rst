Specification of the dpp block
==============================

The dpp block is one display pipe of a phone and wearable display processor. It takes one source layer as
8x8 tiles, turns it by 90 or 270 degrees, scales it with a 4-tap vertical and an ``HTAPS``-tap horizontal
polyphase filter, and blends it over the base stream from the upstream mixer. The processor has four such
pipes, two for each half of a 1440 x 3200 panel, which it drives at 144 Hz as well as 120 Hz. The block
clock is four times the half-panel pixel clock. At 144 Hz that pixel clock is 345.6 MHz and the block clock
1.3824 GHz, so each pipe has four clocks for every output pixel at the panel rate.

This describes release 2.1 and the change of release 2.2. Release 2.0 is the 1.3824 GHz speed grade of the pipe. It has the same function,
ports, configuration registers, status word and nine macros as release 1.2, and it is pipelined again to
close at the shorter period. The 1.3824 GHz part also runs at 1.152 GHz, the block clock of a 120 Hz panel.
Release 1.2 (commit ``2f00342``) is the 1.152 GHz part and is rebuilt from its commit. Release 2.1 is
release 2.0 laid out again with islands of spare cells (Spare cells, below). Release 2.2 keeps release
2.1's base layers and draws the status flag ``unseen`` (``STATUS[4]``) on its spares, in the metal and via
layers alone. At its commit (``16e0568``) the RTL change was a patch in ``eco/`` that the build applied to a
copy. From release 3.0 the main line's RTL carries release 2.2's function and a parameter ``BAND_MAX``, the
widest band. ``dpp`` at ``BAND_MAX`` 720 is release 2.2's design, and releases 2.1 and 2.2 are rebuilt from
their commits. Release 3.0 is ``dpp1088``, the same RTL at ``BAND_MAX`` 1088 for a panel with halves of
1,088 pixels (dpp1088, release 3.0, at the end).

The block is hardened flat on ASAP7 as the hard macro ``dpp`` with nine SRAM macros and about 50,000
standard cells, and as ``dpp1088`` with sixteen. What is seen at the ports is specified in
:doc:`interface`; this document is the plan of the implementation, with its floorplan and clocking.

Data flow
---------

Tiles enter on the west edge. The tile port decodes each beat and sends pixel rows to the transposer and
configuration packets to the configuration unit. The transposer turns each 8x8 tile, and the rotation buffer
stores one 8-line band of the rotated image in each of its two banks. One bank fills while the other drains,
and they swap at band end.

The pipe starts at the bank read. Two serializers stream up to two new lines side by side, one column a
clock, into the vertical filter, which also reads the three older lines of its window from its line buffers.
Its output line goes through the horizontal filter, the plane alpha and the layer FIFO to the blend. The blend
places the layer over the base stream inside the layer window, and the result leaves on the east edge
through a two-entry output skid.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``dpp``
     - Top, ports and unit instances
   * - ``dpp_tile_in``
     - Tile port register and tag decode
   * - ``dpp_config``
     - Staged registers, status flags, read responses on the status stream
   * - ``dpp_transpose``
     - 8x8 transpose array, written by rows and read by columns, alternating each tile, and the 90/270 mirror
   * - ``dpp_rotbuf``
     - Two banks of three ``dpp_sram_256x256``, fill and drain addressing, bank swap, read mux, two 8-to-1 pixel serializers
   * - ``dpp_sequencer``
     - Head of the pipe: frame, band, line and column counters, phase accumulators, edge replication, layer FIFO credits
   * - ``dpp_vfilter``
     - Three ``dpp_sram_256x128`` line buffers, vertical coefficient table, 4 taps for each of four channels
   * - ``dpp_hfilter``
     - ``HTAPS``-pixel window, horizontal coefficient table, coefficient select and broadcast, ``HTAPS`` taps for each channel
   * - ``dpp_layer_fifo``
     - Plane alpha, then a FIFO that decouples the layer from the base stream
   * - ``dpp_blend``
     - Blend queue, base input skid, window test, the over operator
   * - ``dpp_out``
     - Two-entry output skid and the pipe enable
   * - ``dpp_mul``
     - Pipelined multiplier, used by every tap, the plane alpha and the blend
   * - ``dpp_sram_256x256``, ``dpp_sram_256x128``
     - Wrappers around ``fakeram7_256x256`` and ``fakeram_256x128``, each with the clock gate of its macro
   * - ``dpp_clock_gate``, ``dpp_sram_clock_gate``, ``dpp_sync``
     - Wrappers around ``ICGx1_ASAP7_75t_R``, ``ICGx4_ASAP7_75t_R`` and the reset synchronizer

Fill side
~~~~~~~~~

The fill side (tile port, configuration, transposer and bank writes) runs on the tile stream's own
handshake. The transposer holds one tile. It writes the incoming tile along the direction in which it reads
the previous one, so one array streams a tile of eight beats in nine clocks (a row is written only once
the same line of the previous tile has been read), and the direction changes on every tile whether or not
a frame starts there. The rotation and band geometry that a frame takes at its first beat travel with
each of its tiles, because the last tile of one frame is still being read while the first of the next is
written.

Each bank word holds eight pixels of one rotated line, so a tile gives eight words, one for each line of the
band. Word ``8t + j`` holds line ``j`` of tile column ``t``, so a band of 720 pixels uses 720 of the bank's
768 words. The 256-bit write word goes to all three macros of the bank from one register.

The pipe and its enable
~~~~~~~~~~~~~~~~~~~~~~~

Everything from the bank read to the output skid is the pipe. It has one enable, ``pipe_en``, which is low
only when the output skid is full. The skid's full flag is a register whose next state uses ``out_ready``
straight from the port, and ``pipe_en`` is that register's output. Six copies of the full flag, each
computing the same next state, drive the clock gates and enables of the units of the pipe (bank read,
sequencer, vertical filter, horizontal filter, layer FIFO, blend). Release 1.2 had four, with the layer
FIFO and the blend on one. ``pipe_en`` is never registered again, because a copy one cycle late would let
the pipe push a third pixel into the two-entry skid. The assertion ``a_copies_agree`` in ``dpp_out`` checks
in every bench run that every copy equals ``pipe_en``.

No stage stalls on its own. For every enabled cycle the sequencer decides whether a source column enters the
vertical filter, which lines it reads, and whether the horizontal filter shifts and emits. The decisions
travel down the pipe as valid bits beside the data. The sequencer takes one layer FIFO credit for every layer
pixel it emits and never emits without one, so the FIFO has no ready.

Vertical passes
~~~~~~~~~~~~~~~

The vertical filter makes exactly one output line per pass, and a pass streams the source width at one column
a clock. For output line ``y`` the window is lines ``n - 1`` to ``n + 2`` of the source, clamped to the frame,
and its newest line is ``m = min(n + 2, H - 1)``.

* The newest line is always read from the bank through serializer B. The three lines below it come from the
  line buffers, except in a pass whose window moved by two lines, where line ``m - 1`` also comes from the bank
  through serializer A.
* Line ``m - 1`` read through A is written into the free line buffer during the pass. Line ``m`` is written
  during the pass only if the next pass's window moves, into the slot of line ``m - 3``, which then leaves the
  window. In every slot the read of a word comes before its write.
* At frame start a priming pass streams lines 0 and 1 into the line buffers without emitting.

So the window repeats at upscale with no new line, moves by one line at 1:1 and by two at 2:1, and the layer
never comes in line bursts. For example, at a vertical step of 1.5 the passes take 1, 2, 1, 2 new lines.

A bank is released after the last pass that reads one of its lines. At the end of a frame both banks are
released, and bands that the frame never reached are waited for and released unread.

Horizontal window
~~~~~~~~~~~~~~~~~

Output pixel ``j`` of a line needs source columns up to ``r = n - h + HTAPS - 1`` (``h = (HTAPS - 1) >> 1``).
The columns enter the window in order. When column 0 enters, it fills every slot of the window, which gives
the left edge replication, and after the last column the sequencer shifts the last pixel in again for the
right edge. Pixel ``j`` is emitted in the cycle whose shift brings column ``r`` in, or in a following cycle
without a shift, at most one a clock. At a step of 1/4 a column therefore stays for four clocks, and at 2:1
the filter shifts every clock and emits every second one.

The phase selects one set of ``HTAPS`` coefficients from the 16 in the table. The selected set is registered
once for each channel, so the broadcast to the taps is a register-to-register path.

Layer and blend
~~~~~~~~~~~~~~~

Plane alpha is applied before the layer FIFO, so the blend itself has one multiply. Each FIFO entry carries
end-of-line and end-of-frame marks. The blend counts the base position, tests the window and pops a layer
pixel for every covered base pixel. At base ``eol`` it drops what is left of the layer line, and at the next
``base_sof`` what is left of the layer frame, so a window that overhangs the base frame never shifts later
lines. A disabled layer frame is dropped as it arrives.

The block sees the end of a base frame only at the next ``base_sof``. A layer frame that has not ended by
then is hidden for the rest of its lines, and may still have most of its bands to come (a window wholly below
the base frame, for example). Dropping that rest at the pipe's rate of one pixel a clock would hold the next
base frame for as many clocks as the rest has pixels, which at panel size is far longer than the blanking
(a 720 x 3200 layer at 1:1 would hold it for up to 2.3 million clocks against 384,000). So the blend tells the
sequencer, as long as a ``base_sof`` waits for a layer frame that has not ended, which frame that is. Both
count frames from reset, the blend at each queue pop and the sequencer at each take, so the sequencer
abandons only its own current frame and only before that frame's end marks have been emitted. It then stops
the frame's passes, emits one pixel that carries the end-of-line and end-of-frame marks, and goes on as at a
frame end, releasing every remaining band unread as soon as it is full. The blend drops the FIFO up to that
pixel, at most 32 entries and those in flight, and the next frame starts as usual once its configuration has
been taken and its line buffers primed.

The next base frame therefore waits for the tile stream and not for the pipe. The fill side takes the rest
of the hidden frame at its usual rate of eight beats in nine clocks, then the first band of the next frame.
From the later of that band's last beat and the take of the frame's values, the next frame's first layer
pixel needs the priming pass of ``W`` columns, the first pass's setup and first emit, and the announce,
which comes ``ANNOUNCE`` enabled edges after the first emit (22 at ``HTAPS`` 6, 18 in release 1.2). The take itself can come after the
``base_sof`` is offered. Once that ``base_sof`` reaches the blend, the hide, the abandon and the emit of the
end marks take a few edges, and the take waits the drain count after that emit (19 edges at ``HTAPS`` 6).
A configuration write that waits at the tile port with the band's last beat adds about ten clocks more.
With the first band in before the offer and the output always ready, the ``base_sof`` came
``W + 67`` clocks after its offer at ``HTAPS`` 6 (``W + 63`` at ``HTAPS`` 3), and ``W + 77`` with a write
waiting (``W + 73``), for every ``W`` up to 1,088. That is the rule the block meets: the ``base_sof`` of a
base frame after a hidden layer frame is offered at the output within ``W + 80`` clocks of the later of two
events, the acceptance of the last beat of its own tile frame's first band and its offer.

Where the hidden frame's pipe had already emitted its last layer pixel, nothing is abandoned, but its last
pass still streams its whole band of ``W_h`` columns before the next frame is taken, which adds up to
``W_h``. With a 3 x 1 layer at (0,4) in a 720-pixel band, 8 lines, the next ``base_sof`` came 740 clocks
after its offer (``W_h + W + 12`` at ``W`` 8), and 1,108 clocks in ``dpp1088`` with ``W_h`` 1,088. From
the offer the tile port takes its first beat within nine clocks for an abandoned frame, the time it takes to
emit the end marks and release the first bank, and then beats at the fill side's full rate. For a frame
whose pipe has finished, it takes the rest once the running pass has ended. A bound by the hidden frame's rest alone cannot hold, because the next frame's first band
follows it on the same stream and must be primed before base frame ``k + 1`` can be blended with tile frame
``k + 1``. In release 1.2, in bench run ``test=hidden`` (64 x 40 frames at 1:1, layer 3 wholly below its
base frame, tiles offered at every clock) the base frame after the hidden one starts 400 clocks after its
``base_sof`` is offered, 3 bands of the hidden frame and one of the next still to come, where the pipe's
drop took 3,005. Software that knows a layer frame will be hidden can clear ``layer_enable`` for it
instead, so that its pixels are dropped as they arrive, during its own base frame.

The output skid must not stay full while the output runs at the panel's pace. A full skid holds the whole
pipe, layer side included, for three clocks in four, and at 1:1 the layer side needs an enabled clock for
every output pixel and more at each line turn. It then falls behind the covered base pixels and the output
misses a panel slot at each line start. The skid stays full whenever the base stream is ahead of the output,
and the base stream is valid/ready, so it can be ahead in several ways. The base frame after a hidden one
starts as soon as its first layer pixel is announced, without the head start that the blanking gives the
layer before other frames, and the pixels that came into the base skid during the wait stay ahead of the
output. A source that keeps the panel's pace is then behind its own pace and offers its backlog back to
back, in that frame and the ones after it. A mixer may also simply always have its next pixel ready.

So the blend paces the base stream while the output holds pixels. When the output has held a pixel
(``out_valid`` high, ``out_ready`` low) in any of as many of the last clocks as the base path is deep
(five), the blend lets a base pixel into its stages only while no more pixels are on their way out (in the
stages and the output skid) than the output was ready on in those clocks, and one at least. The count is a
register of its own, one up for each pixel that enters and one down for each that leaves, so ``pipe_en`` is
not in its logic, and both histories are registers of ``out_ready`` and ``out_valid``. At the panel's pace
the output takes one pixel in four clocks, and at most two pixels are then on their way. The backlog stays
in the base skid, where it holds nothing but the base port, and the output skid is full only while a pixel
waits there behind the one ahead of it, so the pipe runs most of the time and the layer side keeps up.

An output that holds nothing is never paced, whether it takes every pixel at once or is empty with
``out_ready`` low, so without back-pressure the base latency stands. At the panel's pace a pixel can wait a
clock in the base skid while the output holds the pixel ahead of it, which the interface counts as
back-pressure, and it is still taken in its slot. An output that takes on two edges in a row once takes
the next pixel early, so the slot after it can find the output empty, and pacing goes on as before. When
the output stops in a paced frame, the stages are nearly empty by the time the output skid fills, so the
block takes fewer base pixels before ``base_ready`` falls than unpaced (five in the bench's panel run,
where release 2.2's RTL, which does not pace that frame, took eight). Pacing does not change the frame
start rule above.

Releases 1.1 to 2.2 pace only a frame whose ``base_sof`` was held, from that ``base_sof`` until the output
takes on two edges in a row or the next frame starts on time, whether or not the output holds pixels.
They miss panel slots when a frame that starts on time finds the base stream ahead (:doc:`integration`,
Behaviour at the ports).

Announcing a frame to the blend only once the layer FIFO was full, or held the frame's end mark, would give
the layer the head start that the blanking gives it, but not the pipe's clocks after the start. With it,
part ``swap`` of ``test=hidden`` (2:1, after a hidden frame) still missed 20 slots, and the frame after the
hidden one started up to 45 clocks later.

In release 1.2 the base path is the base skid, the three blend stages and the output skid, so a base pixel
accepted on one edge is offered at the output after the fourth edge when there is no back-pressure. In
release 2.0 the blend's multiplier takes three stages like the others, after the window test, so the blend
has four stages and a base pixel leaves after the fifth edge, inside the interface's limit of six.

Release 2.2 adds two registers to the blend for ``unseen``. ``frame_seen`` is set when a covered base pixel
pops a layer pixel, and cleared when a frame's end mark leaves the layer FIFO, popped or dropped. The clear
wins, so the end mark popped by a covered pixel still leaves the bit at 0 for the next frame. A frame
inside the window followed by one wholly below it then sets ``unseen`` for the second. ``unseen_set`` is a
one-cycle pulse, registered like ``clip_set``, on the edge after the end mark of a frame with
``layer_enable`` at 1 is dropped while ``frame_seen`` is 0. The configuration unit sets ``status_flags[4]``
from it on the next edge. Both blend registers reset synchronously in their D logic, because they sit on
spare flops, which have no reset pin, and a ``frame_seen`` left at 1 by a reset in mid-frame would hide the
next unseen frame.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The fill side takes the rotation and band geometry at the frame's first beat, and the staged values become
pending. The sequencer takes the rest, plane alpha and both coefficient tables included, when it starts the
frame's priming pass, once the previous frame has left the pipe up to the layer FIFO. Then no coefficient or
plane alpha changes under pixels in flight. Each filter keeps a staged and an active copy of its table. The
blend's fields (window, layer enable, layer size) go from the sequencer to the blend through a two-entry
queue, which the blend pops at the base frame start.

Arithmetic
----------

The formulas are given in :doc:`interface`. Coefficients are signed 10-bit values with 8 fraction bits, and a
tap product of a coefficient and a 10-bit channel is 20 bits. The sum of six taps fits in 23 bits. Every
product of 10 or more bits goes through ``dpp_mul``, and each adder-tree level, rounding and clamp takes at
least a stage of its own. For 0.868 ns release 1.2 cut ``dpp_mul`` into two stages, the halves of ``b``
and their sum. At 0.723 ns it has three: ``a`` times three slices of ``b`` (4, 3 and 3 bits of a 10-bit
``b``, the upper one signed), the sum of the two lower products, and the sum with the upper one. Each
21-bit pair of the horizontal filter adds its low 11 bits and their carry in one stage and the rest in the
next (Pipeline stages at 0.723 ns).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Instances
     - Macro
     - Use
   * - ``u_rotbuf.u_bank0_ram[0:2]``, ``u_rotbuf.u_bank1_ram[0:2]``
     - ``fakeram7_256x256``
     - One band of up to 720 pixels a bank, 720 of 768 words used. The filling bank is written at up to one
       word a cycle, and the draining bank is read at most twice every eight columns
   * - ``u_vfilter.u_line_ram[0:2]``
     - ``fakeram_256x128``
     - One source line each, four pixels a word, up to 180 words, at most one read and one write every four
       columns

The filling and draining banks are always different, so no macro is read and written in the same cycle. The
kit's behavioural models OR a new word into the old one and give X on every cycle without a read, so the
project's simulation models overwrite on a write and give read data only in the cycle after a read. A read is
issued only while ``pipe_en`` is high, and its data is captured in the next cycle whatever ``pipe_en`` does.
The macros' timing views are typical only, so their arcs carry a 10% derate, and every figure that rests on
them is an estimate.

Each wrapper gates its macro's clock, because the macro models charge their clock pin on every edge, enabled
or not, and a rotation-buffer macro is accessed in only about one cycle in twelve. The macro sees an edge
only where the wrapper's input ``clock_enable`` is high. That input comes straight from a register, which
the unit around the wrapper loads one cycle ahead with a superset of the next cycle's access:

- Macro ``m`` of bank ``b`` in the rotation buffer is enabled for the write of the word that the fill side
  accepts now, when the fill bank is ``b`` and bits 6:5 of the tile (the coming ``write_address[9:8]``) are
  ``m``. It is enabled too for the read of the slot that will stand in the next cycle, when that slot's
  bank is ``b`` and its ``address[9:8]`` is ``m``. That slot is the sequencer's new one if ``pipe_en`` is
  high now and the present one otherwise, and the edge is given whether or not ``pipe_en`` then lets the
  read leave. Each enable is decoded for its own macro, because one enable for a bank would double the
  writes' edges.
- A line buffer is enabled for the read and the write that its slot and gather registers will hold in the
  next cycle, taken the same way.

Taken one cycle ahead, the enable cannot know the next cycle's ``pipe_en``, so the superset adds an edge
for every stalled cycle with an access waiting. The assertion ``a_access_enabled`` in each wrapper checks in
every bench run that every cycle with the chip enable high has ``clock_enable`` high. A macro without an
edge keeps its read data, and the data of a read is captured in the next cycle as before, so the function
is unchanged cycle for cycle.

Throughput
----------

At 2:1 on both axes each pass takes two new lines of up to 720 pixels in 720 clocks, so the filters take two
source pixels a clock and emit half an output pixel a clock, twice the panel rate of one pixel in four
clocks. Filling a band takes 720 beats while draining it takes four passes, so the fill side waits for a free
bank most of the time and the tile stream runs at a quarter of its peak. Over a band the pipe loses the
bank swap and the pass turnarounds, a few tens of clocks against 2,880, so the sustained rate stays well above
one source pixel a clock. The workload run of the testbench measures it at the tile port over twelve bands and
a frame change, and prints it as ``FIGURE source_pixels_per_clock``.

The same run also checks the rate at each bank swap. The tile port takes the band two ahead only after the
pipe has released the bank it drained, so a pixel beat accepted after a long wait marks a swap. Every output
pixel of the run stands for four source pixels, and the run prints the lowest rate over any 360-clock window
that holds a swap, with the number of swaps. Half a pass takes 360 clocks, so a stall of about 170 clocks at a
swap brings the rate below 1.0. The run fails below 1.0 or with fewer than three swaps. The swap into a new
frame is left out, because its priming pass takes two lines with no output, and the whole-run figure covers it.

Floorplan
---------

The core is sized so that the final layout's standard cells (scan flops, taps, the clock tree and hold
buffers included, fill and decap excluded) and the macros fill 56% of it. Release 2.0 sets its outline again
at RTL freeze in the same way, from the placed standard-cell area of the frozen design, at 56% and a height
1.6 times the width. The macro columns keep their order, and every pin keeps its edge and its place in the
order along that edge, so the abstract changes in size only. The flow derives the outline from one measured
figure, the area of the standard cells besides the taps (``DPP_CELL_AREA``), whenever it reads its
settings. A new figure therefore moves the die, the core and the macro columns together, and the floorplan
checks compare the layout with the same derived values.

The figures below are release 1.2's, and they show the derivation. The nine macros take
6 x 2,793 + 3 x 1,404 = 20,971 um2, with their sizes taken from their LEFs. A trial layout of release 1.2's
final RTL and flow, taken through routing and the ECO round on a 187.1 x 299.4 um core, had 9,930 um2 of
standard cells besides the taps, and the taps took 0.39% of the core. The taps are counted as a share of the
core and not added to the cells, because they stand at a fixed pitch along every row. So the core needs
(20,971 + 9,930) / (0.56 - 0.0039) = 55,570 um2. At a height of 1.6 times the width, as the flow's
``CORE_ASPECT_RATIO`` counts it, that is 3451 sites by 1104 rows, 186.4 um wide and 298.1 um tall. The width
is the whole number of 0.054 um sites nearest to that of the exact rectangle, and the height is the whole
number of 0.27 um rows nearest to 1.6 times that width. The die adds a 1.08 um ring for the pins, so it is
188.5 x 300.2 um, 56,599 um2.

The macros are 84 um tall with all pins on M4 along one long edge, so they stand upright (R0 or MY) and are
never turned by 90 degrees. The macros of a column stand 0.48 um (ten M4 pitches) apart, because abutted
macros left ten M4 spacing markers at the lowest pin of the upper macro that the router could not clear. A
column of three is then 253 um tall and stands in the middle of the height with about 22.5 um above and below,
enough for rows that still get well taps. The logic strips have the widths of a first 182 um layout (36,
45.5 and 17.3 um), each scaled by (186.4 - 83.2) / (182.0 - 83.2) = 1.044, where 83.2 um is the width of
the three columns. The flow derives the west edges of bank 0 and of the line buffers in the same way, and
bank 1 abuts bank 0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - x from the core's west edge in release 1.2 (um)
     - Contents
   * - 0 to 37.6
     - Tile port, configuration, transposer, bank 0 write and read registers
   * - 37.6 to 70.8
     - Bank 0, three 256x256 in R0 with pins facing west, stacked 0.48 um apart
   * - 70.8 to 104.1
     - Bank 1, three 256x256 in MY with pins facing east, back to back with bank 0
   * - 104.1 to 151.6
     - Bank 1 registers, serializers, sequencer, vertical and horizontal filters with their coefficient tables
   * - 151.6 to 168.3
     - Line buffers, three 256x128 in R0 with pins facing west, stacked 0.48 um apart
   * - 168.3 to 186.4
     - Layer FIFO, blend, base and output skids

Signals cross the macro columns on M5 to M7, and M6 is the only east-west layer over them. About 650 wires
cross (bank 1 write data, the selected bank 0 read word, a narrow configuration bus and the blend queue),
because each coefficient table sits beside its filter. M6 holds them only if they are spread over the
column's height. Left alone, the placer puts the registers at both ends of the two 256-bit words in clumps
near the middle, and the trial route then overflows there. So for global placement we hold bank 1's write
register and bank 0's read register as columns beside bank 0's halo, and the serializers and bank 1's read
register as columns beside bank 1's, with each bit at the same height on both sides. The strip west of
bank 0 is held to 27% density for global placement, so that its logic covers the full height and leaves room
for the vertical wires of bank 0's pins. The detailed placer is then free again. Global routing counts 20%
of M6's tracks as lost to detailed routing, against 25% on the other layers, because over the banks M6
carries straight wires with no pins beneath.

The tile and status pins, 294 of them, sit on the west edge beside the transposer, the base and output pins
on the east edge beside the blend, and ``clk``, ``rst_n`` and the scan pins on the south edge with ``clk``
at its middle.

The power grid has followpins on M1 and M2, straps on M5 and M6 over the macros to reach their M4 rails, and
straps on M8 and M9, with M9 as the block's supply pins. Signals stay on M1 to M7. The static drop is held to
2% of the supply on each rail, with each 256x256 macro at 4.2 mW and each 256x128 at 2.4 mW. These are
release 1.2's estimates of 3.5 and 2 mW at 1.152 GHz, taken at the same energy per cycle at 1.3824 GHz. A
chip that places this block shares its own drop budget with it, since the two drops add.

Spare cells
~~~~~~~~~~~

From release 2.1 the base layers carry spare cells, so that a functional change after tape-out can be made
in the metal and via layers alone. The spares serve no function of the block. We keep every one of them for
metal-only changes of the taped-out block, and they are counted and reported apart from the function's
cells. They are grouped in islands of fifteen cells, about 1.6 um2 each:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell
     - Count
     - Connection
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - ``CLK`` on ``clk`` as an ungated sink of the tree, ``SE`` on ``scan_en``, ``SI`` and ``QN`` on a scan chain, ``D`` tied low
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Inputs tied, output open
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - Inputs tied, output open
   * - ``INVx1``
     - 2
     - Input tied, output open
   * - ``BUFx3``
     - 1
     - Input tied, output open. It is the drive most used on release 2.0's buffered nets of 40 to 60 um
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - The island's own ties, high for the NAND, AND, AOI, inverter and buffer inputs and low for the rest

All spares are RVT. The gates and ties are ``dont_touch``, so repair and sizing leave them. The flop is not,
because the tree builder rejects a ``dont_touch`` sink, so the flow checks after every stage that each spare
is still in place and connected only to its ties, the clock and the scan chain. A metal-only change that uses
a flop rewires its ``D`` and adds loads on its ``QN``, and leaves the tree and the chains as they are.

The flow makes the islands after global placement. It finds each unit's region from where its registers
stand and lays a regular grid of points over the standard-cell area. A point belongs to the unit with the
most registers around it. Every point of the control units (configuration, sequencer, tile input,
transposer, blend, output and layer FIFO) and of the rotation buffer's registers takes an island, and every
second point of the two filters, whose multiplier arrays are regular. A unit left without a point gets one
near the centre of its registers. No island stands over or beside a macro column, in the channels above and
below the columns, or within 12 um of a macro's pin face, where release 2.0's global route is at capacity.
The pitch is chosen so that there are about 64 islands, about 1.5% of the placed cells and under 2% of the
standard-cell area, and every standard cell should lie within 30 um of an island. Release 2.1 has 67
islands at a pitch of 17 um, 1,005 cells (1.6% of the placed cells and 1.0% of their area), and only the
cells in the channels above and below the bank columns lie further than 30 um from an island. The detailed placer then
legalizes the islands with the rest. The spare flops join the eight scan chains like every other flop, so the
chains still differ by one flop at most.

Release 2.2 uses three spare flops and some gates. ``frame_seen`` takes the flop of ``spare_blend_0``,
the one island beside the blend's window-test registers, ``status_flags[4]`` that of ``spare_config_0``
beside the other status flags, and ``unseen_set`` the unused flop nearest to both, that of ``spare_sequencer_0``. The gates come from
those islands and their neighbours, and existing nets are tapped where they already carry a needed term.
Where the design holds copies of a register, the tap is the copy that the RTL's own logic reads (the
blend's ``pipe_en_copy[5]``, not the layer FIFO's ``pipe_en_copy[4]``). The copies are equal only from reset
on, and the equivalence check compares each register's next state from any state.
Every cell, tap, decap and fill stays in place, and the abstract is release 2.1's, byte for byte. The edit
file ``eco/unseen.tcl`` names every spare cell used, each gate group under the RTL expression it makes.

Clocking
--------

One tree from ``clk`` reaches 15,019 flops, the nine macro clock pins and the clock gates, with skew
within 80 ps over all of them at every corner. That is 11% of the 0.723 ns period, where it was 9% of
0.868 ns. The macros need 50 ps of hold on every input, so their clock pins are placed early in that
window, ahead of the flops that drive them, which their read path can afford.
The register clock gates are ``ICGx1_ASAP7_75t_R`` cells in the ``dpp_clock_gate`` wrapper, with the test
enable on ``scan_en``. The pipe's gates are enabled by the pipe enable copies together with the valid bits
of their stage, and the others by the load condition of the registers behind them (below). The tree is
built of LVT buffers from ``BUFx4`` to ``BUFx12``, each sized by its load, which drew a fifth less power
on the placed design than a tree of ``BUFx12`` alone, at the same skew and latency.

The tree builder balances the flops and clock gates only. The macro clock pins sit at the top corner of each
pin face, 84.5 um apart in a column, and the few ungated tree buffers near them arrive either far too early
or as late as the flops. So the nine macro clock gates are taken off ``clk`` before the tree is built, and
afterwards each column gets a branch of its own: a column buffer level with the middle macro's pin drives
the clock gate of each macro, placed beside its clock pin, and each gate drives its pin directly. The
branch hangs on the ungated tree net, within 100 um, that brings its three pins nearest an aim of 25 ps
ahead of the mean flop at SS, and the column buffer and the gates are then sized to trim the pins to that
aim. Both choices go by the arrivals that the timer measures on the placement. For example, the middle
macro of a column, whose wire from the column buffer is the shortest, needs a smaller and slower gate than
the two outer ones to arrive with them.

The tree is balanced on placement parasitics, and routing moves each gated subtree and macro clock by 10 to
30 ps from that estimate. So the ECO stage trims the tree once more on the sign-off extraction, before its
repair rounds. Starting from the earliest and the latest sink, each clock cell above one of them but not the
other is tried at the next slower or faster Vt of the same footprint, and the swap that lowers the skew at
SS most is kept, as long as the skew at FF stays within 76 ps. No wire or pin moves. In the final layout of
dpp1088 two LVT buffers above the latest registers became SLVT and one RVT, and the skew fell from 87.6 to
73.0 ps at SS.

A macro clock gate is an ``ICGx4`` or larger (``ICGx4``, ``ICGx5`` and the ``DC`` sizes up to ``ICGx8DC``,
LVT after trimming). An ``ICGx1`` driving the 25 fF clock pin would give 179 ps of delay and a 357 ps
transition at SS, beyond the macro model's table, which ends at 227 ps. The gate's own delay puts its
clock pin that much further ahead of the flops than the macro pin. A same-cycle enable built from
``pipe_en``, which reaches about 1,000 loads, would lose that much of its setup window, so the gate's
enable is the register described under Memories. Its path is a clock-to-output and a wire, which still
has slack at 0.723 ns (Pipeline stages at 0.723 ns). The gate's test enable is tied low. In ``shift`` the enable registers are in the scan
chains and pass edges to the macros as the chains shift, but the macros' chip enables are held off, so no
macro reads or writes.

Registers that load in few cycles are gated too. After synthesis of release 1.1, 13,517 of the 14,979
flops sat behind 341 gates and 1,462 took ``clk`` directly. Those of the free-running registers whose load
condition is low in most workload cycles now sit behind the gates below. A register with a synchronous
reset is gated by its load condition OR the reset (``!rst_sync_n``), so its gate opens on every edge of a
reset and the reset still reaches it. ``rst_sync_n`` comes from the synchronizer's third flop, so its
release reaches these enables as a timed path of one cycle. Registers that load on ``pipe_en`` alone (high
in 99% of the workload's cycles), and groups so small that a gate's own clock pin costs more than their
flops save, stay on ``clk``. A new ``ICGx1`` costs about as much in each cycle as the clock pins of one
and a half scan flops.

.. list-table::
   :header-rows: 1
   :widths: 26 40 26 8

   * - Gate
     - Registers
     - Enable
     - Flops
   * - ``u_sequencer.u_frame_gate``
     - Frame values taken with a frame (``width`` to ``frame_win_y``)
     - ``pipe_en && take``, or reset
     - 153
   * - ``u_sequencer.u_line_gate``
     - ``line``, ``v_position``, ``v_position_next``
     - ``pipe_en && (take || state == STREAM && pass_done && !prime)``, or reset
     - 56
   * - ``u_sequencer.u_setup_gate``
     - ``newest``, ``second``, ``top``, ``room``, ``new_lines``, ``write_newest``, ``pass_phase``
     - ``pipe_en && state == SETUP``, or reset
     - 35
   * - ``u_config.u_staged_gate``
     - Staged configuration (``cfg_rotate_270`` to ``cfg_plane_alpha``)
     - ``config_write``, or reset
     - 140
   * - ``u_config.u_bus_gate``
     - ``coef_address``, ``coef_data``
     - ``(config_write || config_read) && coefficient_range``
     - 18
   * - ``u_config.u_value_gate``, ``u_held_gate``
     - First and second read stages (``read_value``, ``held_value`` and their flags)
     - ``read_first_stage``, ``read_second_stage``
     - 68
   * - ``u_config.u_queue_gate``, ``u_status_gate``
     - Response queue entries, ``status_data``
     - ``read_third_stage``, ``queue_count != 0``
     - 96
   * - ``u_tile_in.u_position_gate``
     - Frame geometry and fill position (``frame_width``, ``frame_height``, ``frame_rotate_270``,
       ``column``, ``band``)
     - ``row_taken`` (a frame starts on a row)
     - 39
   * - ``u_rotbuf.g_bank[0:1].u_write_gate`` (present)
     - ``write_address`` beside the bank write word
     - ``accept && fill_bank == b``
     - 20
   * - ``u_rotbuf.u_last_gate``
     - ``a_last``
     - ``pipe_en && slot_inject && slot_column == 6``
     - 32
   * - ``u_vfilter.u_last_gate``
     - ``g_slot[0:2].last``
     - ``pipe_en && slot_inject && slot_column[1:0] == 2``
     - 96
   * - ``u_blend.u_window_gate``
     - ``window_x``, ``window_x_zero``
     - ``pipe_en && go && head_sof``
     - 13

The new gates are ``ICGx1`` cells in ``dpp_clock_gate``, like the others. Every enable comes from
registers of the block, and none from a port: ``status_data`` loads on ``queue_pop``, which takes
``status_ready`` from the port, so its gate opens on the wider ``queue_count != 0`` and the register keeps
its own load condition. The flop counts are those of the synthesized netlist of release 1.1. The enables
are those of release 1.2, and release 2.0 brings each of them to the form given under Pipeline stages at
0.723 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Uncertainty (setup, hold)
   * - ``func``
     - ``clk``
     - 0.723 ns
     - 26 ps, 8 ps
   * - ``shift``
     - ``clk``
     - 5.0 ns
     - 26 ps, 8 ps

Setup is timed at SS (0.63 V, 100 C) with maximum RC, hold at SS and FF with minimum RC at FF, all with 5%
on-chip variation. The functional period of 0.723 ns is 1.3831 GHz, just above the 1.3824 GHz that the
144 Hz panel needs. Taking 26 ps of uncertainty off the period leaves 697 ps, and since every late delay
is derated by 5%, that is about 664 ps of delay before derating. Clock-to-output and setup take about
130 ps of it with RVT flops and 100 ps with LVT, so a stage has about 530 ps of logic with RVT flops and
560 ps with LVT, before skew. The same sum at 0.868 ns gives about 670 and 700 ps, so every stage of
release 1.2 loses about a fifth of its logic. The bank write word reaches its three macros in about 270 ps.

The port budgets are shares of the period, given in :doc:`interface` (Port timing). The constraints compute
them from the period.

Pipeline stages at 0.723 ns
---------------------------

Release 1.2's RTL is pipelined for 0.868 ns. Taking the 145 ps difference off the slacks of its sign-off
run gave a first guess of about -117 ps for the horizontal filter's pair adder and -112 ps for the
coefficient broadcast. That guess leaves out what the layout's repair can recover at the shorter period,
so the stages were set from a trial instead: release 1.2's RTL synthesized and placed at 0.723 ns with
its scan flops, clock gates, 5% OCV and 26 ps of uncertainty (``runs/trial-0.723.rst``). ``make
path-classes`` groups the failing endpoints of the placed design in ``func`` by start and end register:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Class (start to end)
     - Placed (ps)
     - Global route (ps)
     - Endpoints (placed, routed)
     - Cause
   * - Pipe enable: ``u_out.pipe_en_copy`` to ``u_blend.skip_x``, ``skip_y``
     - -44.1
     - -27.0
     - 9, 2
     - four buffer levels on the copy shared by the layer FIFO and the blend
   * - Reset: ``u_sync.second_stage`` to ``u_tile_in.in_frame``
     - -43.8
     - -106.8
     - 3, 1
     - reset tree, then weak gates on long wires
   * - Read select: ``u_rotbuf.g_bank.read_macro`` to ``word``
     - met
     - -54.7
     - 0, 14
     - two flops select 512 mux inputs
   * - Status queue: ``u_config.held_from_table`` to ``queue``
     - -36.0
     - -6.8
     - 2, 2
     - coefficient read data from across the columns
   * - Horizontal pair adder: ``u_mul.product`` to ``u_hfilter.pair``
     - -24.0
     - -24.6
     - 6, 6
     - 21-bit add
   * - Transposer: ``pixel_ready`` to the row and column selects
     - met
     - -22.8
     - 0, 9
     - one flop drives 64 cell gates and the control
   * - Coefficient broadcast: ``u_hfilter.coef`` to ``u_mul.low_product``
     - -8.4
     - -13.3
     - 5, 9
     - 10 by 5 bit product
   * - Vertical pair adder, blend and alpha multipliers, SRAM write strobe
     - -9.9 to -2.6
     - -11.4 to -2.2
     - 10, 10
     - within the stage budget

The same placement, taken on through the clock tree and the flow's repair, met timing at global route
(+7.3 ps, TNS 0) with 10.0% SLVT cells. Every class but the first three is therefore within 5% of the
period before repair, and the repair closes them. The RTL changes only where a class misses by more, or
where one register drives far more loads than its neighbours:

#. The pipe enable gets one full-flag copy for each unit of the pipe (sequencer, rotation buffer read,
   vertical filter, horizontal filter, layer FIFO, blend) in place of four. Each copy computes the same
   next state from ``out_ready``, and ``pipe_en`` is never registered again. A register stage on the
   enable is never the remedy.
#. ``read_macro`` is kept once for each 32-bit slice of the bank word, eight copies loaded together, so
   each drives 64 mux inputs.
#. The transposer keeps a second copy of ``pixel_ready`` for the 64 array-cell gates, computing the same
   next state.
#. The reset class is three endpoints whose logic the placer split across long wires, and the repair after
   the tree closes it. The reset tree itself cannot be cut: a register stage on it would release the port
   registers a cycle before the logic behind them.

The first full pass with these changes (``runs/release-2.0-first-pass.rst``, commit ``4a187a5``, two
product stages) met every sign-off check but the record of figures. Setup was met at every endpoint,
+16.6 ps at SS in ``func``, with the worst path in the multipliers' second stage, and ``make flat-timing``
gave these classes:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - First pass, setup at SS (ps)
     - First pass, hold at FF (ps)
     - Frozen RTL, setup at SS (ps)
     - Frozen RTL, hold at FF (ps)
     - Release 1.2 at 0.868 ns, setup at SS (ps)
   * - Pipe enable (the full-flag copies, 734 and 845 endpoints)
     - +109.2
     - +46.9
     - +82.9
     - +27.1
     - +182.0
   * - Coefficient broadcast (into the first multiplier stage, 1,200 and 1,600)
     - +18.2
     - +30.1
     - +14.6
     - +16.2
     - +32.6
   * - Clock gate enables (363 and 453)
     - +24.1
     - +76.5
     - +41.1
     - +58.1
     - +73.8
   * - SRAM clock gate enables (9)
     - +233.5
     - +92.3
     - +257.9
     - +92.4
     - +243.5
   * - SRAM inputs (2,010)
     - +87.1
     - +8.3
     - +72.5
     - +8.2
     - not given

The frozen RTL is the cut and gated one described next (third full pass, ``b2fa7ef``), whose worst setup
path lies between two stages of a vertical multiplier (+5.8 ps at SS).

Its own placement, though, missed by 100 ps in the multipliers' first stage and by 43 ps in the horizontal
pair adder, 214 endpoints beyond the 5% line, where the trial's had missed by 8 and 24 ps. The netlist had
changed little, but synthesis maps a multiplier or a 21-bit sum differently with every draw, as a ripple
carry where it guesses slack, and these two classes come back in every draw. So they are cut in the RTL,
which is the remedy that the plan gives them:

#. ``dpp_mul`` takes three stages (``PRODUCT_STAGES`` 3): ``a`` times three slices of ``b``, the sum of the
   two lower products, and the sum with the upper one. The coefficient broadcast ends at the first stage,
   and each coefficient register already drives only its own multiplier, so a second coefficient register
   would remove none of the failing logic. The blend's multiplier takes the same cut, which is the one stage
   that the base path may gain, so a base pixel now leaves after five edges.
#. Each 21-bit pair of the horizontal filter adds its low 11 bits and their carry in one stage and the rest
   in the next, with every tap's arithmetic bit for bit.

The cuts add 2,249 flops (17,268 after synthesis against 15,019), four cycles to the layer path and one to the base path, all
inside the latency budgets below, and the placement of the new RTL misses by 32.5 ps at worst (the vertical
pair adder), inside the 5% line. Its full pass signed off at +26.4 ps and 69.08 mW, so one more change was
made for power: each stage of the filters' and the layer FIFO's multipliers has a gate of its own, enabled
by ``pipe_en`` and the valid bit beside the stage (``GATE_STAGES``), so that the stages load only with a
tap that will be used. At 2:1 the horizontal window shifts in every cycle and emits in every second one.
That took the workload to 66.27 mW and setup to +5.8 ps, now between two stages of a vertical multiplier
on two gates (``runs/release-2.0-first-pass.rst``). The blend's multiplier keeps one gate, because it
starts on the waiting head pixel before the edge that pops it. The rules for any further cut are these:

* Stages go only inside the pipe, and every added register holds when ``pipe_en`` is low.
* The enable of a register clock gate in the pipe is one AND of its region's full-flag copy and a
  registered load condition.
* Every SRAM input comes from a register beside the macro's pin face, with at most one mux level between.
* Adder trees are split where a stage exceeds the budget, with every tap's arithmetic bit for bit.

The sequencer's two fixed distances are derived from the stage counts of the units. ``PRODUCT_STAGES``
(``P``), the depth of ``dpp_mul``, is set once in ``dpp`` and passed to the filters, the layer FIFO, the
blend and the sequencer, and ``L`` is the number of horizontal adder levels, the base-2 logarithm of
``HTAPS`` rounded up. An emit travels these enabled edges from the register that holds its decision:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stages
     - Edges
     - At ``P`` 3, ``HTAPS`` 6
   * - Serializers, beside the vertical filter's slot and gather stages
     - 2
     - 2
   * - Vertical taps, products, pair, total and clamp
     - ``4 + P``
     - 7
   * - Horizontal coefficients, products, low half of the pairs, adder tree and clamp
     - ``3 + P + L``
     - 9
   * - Layer FIFO input register, where the pixel samples the plane alpha
     - 1
     - 1
   * - Alpha products and the FIFO write
     - ``P + 1``
     - 4

``DRAIN`` is the distance to the alpha sample, ``10 + 2P + L`` (19), and the sequencer takes the next
frame's plane alpha and coefficient tables one edge after the frame's last layer pixel has sampled the
alpha. ``ANNOUNCE`` is ``10 + 3P + L`` (22). Because ``frame_push`` is registered one edge before the push,
the blend queue entry and the frame's first layer pixel then reach the FIFO on the same edge. Release 1.2
had two product stages and unsplit pairs, 16 and 18, which the same sums give. A stage added anywhere else
in the layer path is added to its unit's count in ``dpp_sequencer``. ``DRAIN`` keeps one spare edge,
because a take on the sampling edge itself still leaves the last pixel with its own frame's alpha.

Assertions check that no layer pixel is scaled by another frame's plane alpha or coefficients, and none
of them depends on ``DRAIN``. When the plane alpha changes, the last pixel that sampled the old value must
have carried the end-of-frame mark (``input_eof`` of the layer FIFO, which therefore resets to 1). When the
filters take their tables, the vertical filter's slot and gather stages hold no column, and no emit is
between the sequencer's decision and the horizontal coefficient register.

Latency budgets
~~~~~~~~~~~~~~~

Stages added to the pipe lengthen three paths that release 1.2 leaves some room in, and each has its own
budget:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - Path
     - Release 1.2 (clocks)
     - Limit (clocks)
     - Clocks that release 2.0 may add
     - Release 2.0 (clocks)
   * - Layer FIFO credit, from an emit to its return, at 32 credits and ``HTAPS`` 6
     - about 21
     - 32
     - 11, or more with a deeper layer FIFO and its area
     - about 25 (four stages added before the FIFO write)
   * - Frame start after a hidden layer frame, from the later of the first band's last beat and the offer
     - ``W + 47``
     - ``W + 80``
     - 33
     - ``W + 52`` (``test=hidden``), ``W + 67`` with the band in before the offer, ``W + 77`` with a write waiting
   * - Tile port refused after a ``base_sof`` ends an abandoned frame
     - 8
     - 9
     - none
     - 8 (``test=hidden``)

The sequencer issues an emit only with a credit in hand, so 32 credits carry one layer pixel a clock only
while every credit comes back within 32 cycles of its emit. The other two limits are the interface's. The
abandon chain gets no added cycle, so the added base stage goes after the window test, and ``hide``,
``credit_return`` and ``release_valid`` stay single registers.

The risks of this release are the pipe enable and the clock-gate enables at 0.723 ns, the three paths
above, hold at FF with the same margins, the SLVT share as cells are upsized, the power of more flops at a
higher clock, and skew within 80 ps.

Reset and scan
--------------

``dpp_sync`` samples ``rst_n`` through three flops with no clear pin, so the reset is asserted and released
on ``clk`` edges and every register, the synchronizer's own included, is an ordinary scan flop on a chain.
The first two flops resolve the asynchronous input. The third gives ``rst_sync_n``, which every register
but the four handshake registers (``tile_ready``, ``base_ready``, ``status_valid``, ``out_valid``) takes as
a synchronous reset. The handshake registers clear synchronously from ``rst_port_n``, the AND of the second
and third flops, which falls one edge before ``rst_sync_n`` and rises with it. So the four ports close on the
edge before the logic behind them resets, and open only after it leaves reset, and no port takes a transfer
on an edge at which that logic is in reset. A transfer on the edge at which a port closes is taken by logic
that still runs, and the reset on the next edge discards it with the rest in flight. ``scan_mode`` holds both
outputs high, so shifting never resets the block.

Full scan has eight chains of equal length within one flop, stitched by location after global placement.
The stitching takes the flops bay by bay between the macro columns, so that a chain crosses a column at most
once. Once the clock tree is built, each chain keeps its flops, head and tail but is put in clock-leaf
order: the flops of one leaf buffer follow one another, and the leaves come in the order in which the
chain first reaches them. A link within one leaf needs no hold buffer, while a link between two leaves
can see the tree's full skew. In the first layout with this order, 1,605 of the 14,948 links joined two
leaves, against 9,954 in placement order. In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 by case
analysis and the macros' chip enables are held off.

A reset reaches every gated register that has one. Each such register sits behind a gate whose enable
includes ``!rst_sync_n``, so the gate passes every edge while the synchronized reset is low, and the
register takes its reset value as an ungated one does. The registers that load the macro clock enables
have no reset. They are loaded on every edge from the next state of registers that do, so they cover
every access in a reset too, including the one on the edge at which the reset takes effect, while the
slot and write registers still hold their old values. The wrapper's assertion
is turned off only in test mode, so it checks that edge as well. In ``shift``, the pipe-enable and register gates pass every edge
through their test enable, and the macro clock gates, whose test enable is tied low, pass the edges that
their enable registers hold as the chains shift.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan
     - Release 2.0, frozen RTL (third full pass)
   * - Cells after synthesis
     - about 50,000 at ``HTAPS`` 4, each horizontal tap about 2,500 more or less
     - 53,252 at ``HTAPS`` 6, 61,715 placed with buffers and the tree
   * - Flops
     - about 12,500
     - 17,268, of which 2,048 in the transposer, 2,600 in the coefficient tables and 512 in the serializers
   * - Buffers added in layout
     - about 3,000 for macro input hold and 3,000 for scan-shift hold
     - included in the cells above
   * - Standard-cell area in the final layout
     - about 9,000 um2
     - 10,924.5 um2 besides the taps, 11,146.5 um2 with them
   * - Macro area
     - 20,971 um2
     - 20,971.4 um2
   * - Core at 56%
     - about 53,500 um2
     - 57,354 um2, 189.32 x 302.94 um, in a die of 191.48 x 305.10 um (58,422 um2)
   * - SLVT share
     - at most 28% of cells
     - 7.6%
   * - Power on the workload
     - at most 70 mW
     - 66.27 mW

Release 1.2 had 55,358 cells placed, 9,930 um2 of standard cells and a die of 56,599 um2. The RTL of
release 2.0 is frozen at commit ``b2fa7ef``. Its outline is the one derived from the frozen design's own
area: the placed standard cells with taps, buffers and tree (11,146.5 um2) and the macros make 32,118.0
um2, which at 56% and 1.6:1 in whole sites and rows gives the core and die above. The die area, 58,422 um2,
is the outline goal of the release.

The power target is at most 70 mW on the workload run (``test=workload``), as the sign-off command
computes it at TT from the final netlist's activity and the extracted wires. That figure adds the IR
estimate of each macro (4.2 mW for a 256x256, 2.4 mW for a 256x128, 32.4 mW in all) whatever its activity.
Release 1.2 gated the SRAM clocks and more registers, which brought release 1.1's 79.9 mW down to 53.1 mW
at 1.152 GHz (``runs/release-1.2.rst``). Of that, 27.0 mW was the macro estimate at 3.5 and 2 mW and
1.2 mW was leakage, and the remaining 24.9 mW of dynamic power grows with the clock:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Power (mW)
     - Basis
   * - Macro estimate
     - 32.4
     - 6 x 4.2 + 3 x 2.4
   * - Dynamic power
     - 29.9
     - 1.2 times release 1.2's 24.9 mW, for 1.3824 over 1.152 GHz
   * - Leakage
     - 1.2
     - Release 1.2's
   * - Release 1.2 at 1.3824 GHz
     - about 63.5
     -
   * - Left for added flops and upsizing
     - about 6.5
     - Up to the 70 mW target

Verification
------------

The specification and a bit-exact Python model (``model/``) come first. The self-checking top-level
testbench (``tb/``) is written from :doc:`interface` by a different author than the RTL, and checks every
output pixel and status word against its own model. Its runs are listed in :doc:`design_review` against the
faults they cover. The sign-off command runs the bench on the RTL and on both netlists, coverage, mutants,
equivalence, timing in both modes at both corners, the layout checks and the decks.

The testbench is locked, and release 2.0 must pass every run of it unchanged.

Release 2.0 has the function of release 1.2 at a faster clock, and its pipe may gain register stages, so
its outputs can leave some cycles later. ``make compare-release`` runs the bench's twelve runs on the RTL of
both releases at the same clock period, with a monitor beside the bench (``tests/compare``) that logs every
output pixel and status word taken at the ports and every edge of ``rst_n``. It passes when every run ends
with the bench's pass and both releases deliver the same pixels (``out_data``, ``out_sof`` and ``out_eol``)
and the same status words in the same order, whatever their cycles. Each run is cut into segments at every
fall of ``rst_n``, and a segment runs from the end of one reset until the ports close in the next, which
is on ``E3`` in the main line and as ``rst_n`` falls in releases 2.2 and earlier. Those releases run with the
plusarg ``+async_reset``, so that the bench expects their reset. Before most resets
the bench has drained every stream, and there the segments must match whole. The reset run asserts reset
twice in mid-traffic, and the hidden run once in its reset part, at a cycle that depends on the depth of the
pipe. A segment that ends in one of these resets is compared as far as both releases got, and the target
prints how many pixels and status words each release delivered in it and how many the reset threw away.
The bench's own figures of both releases (throughput, the rate at bank swaps, base latency and the frame
starts after hidden frames) are printed side by side.

Release 1.2 reads ``unseen`` as 0, so release 2.2 is compared with a mask on that bit alone
(``make compare-release DESIGN_JSON=eco/design.json``). Both releases run release 2.2's bench, and release
1.2's runs get the plusarg ``+mask_unseen``, which leaves ``STATUS[4]`` unchecked in the bench. The monitor
also logs the address of the read behind each status word, and the comparison clears bit 4 of every word
read from ``STATUS`` (0x07) in both releases and compares all other bits. In the registers run the bench
sweeps a ``STATUS`` write across the edge on which ``clipped`` and ``unseen`` are set. The write and the sof
that sets the flags both wait for the last output pixel of the frame before, so the write's offset from
the sof does not depend on the depth of the output pipe and both releases read the same flags at every
step.

dpp1088, release 3.0
--------------------

The processor's next product drives the inner panel of a foldable phone, 2176 x 1812 at 120 Hz, split into
two halves of 1,088 pixels as the 1440 x 3200 panel is split into halves of 720. A half carries
1,088 x 1,812 x 120 = 236.6 million pixels a second. A 120 Hz part gives each half a pixel slot of
288 MHz, so the active pixels take 82% of the slots and 18% are left for blanking. The pipe therefore runs
at four clocks a pixel, 1.152 GHz (0.868 ns), as releases 1.0 to 1.2 did.

A band of 1,088 source pixels needs 1,088 words in each bank and line buffers of 1,088 pixels. Release 2.2's
macros hold 768 words a bank and 1,024 pixels a line buffer, so this part has other memories and another
outline. Its logic is the RTL of ``dpp`` with ``BAND_MAX`` at 1088, hardened as a macro of its own,
``dpp1088``. ``dpp`` with ``BAND_MAX`` at 720, the default, is release 2.2's design and stays the phone part.
Whatever this section does not change is as described above for ``dpp``.

Names
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level and top module
     - ``dpp1088``. It has the ports of ``dpp`` in the same order and holds one instance of ``dpp``,
       ``u_dpp``, with ``BAND_MAX`` 1088, so every flat name inside it starts with ``u_dpp``
   * - Sign-off
     - Name ``dpp1088``, configuration ``signoff/dpp1088.toml`` including ``signoff/dpp1088.limits.toml``
   * - Testbench
     - The define ``DPP1088`` chooses ``dpp1088`` as the top. The bench overrides no parameter
   * - Clock, modes, reset, port prefixes, ``HTAPS``, throughput figure
     - Those of ``dpp``, with ``HTAPS`` 6 and ``func`` at 0.868 ns

The widths of columns, word addresses and their counters come from ``BAND_MAX``, and so do the number of
256x256 in a bank, three at 720 and four at 1088, and the reset value of the band width. The bank tails and
the line stores (``dpp_line_store``, each with the tail of one line buffer, its schedule and two half
registers) are generated only when ``BAND_MAX`` is over 1,024. At 720, ``dpp`` therefore keeps release
2.2's registers and its line-buffer macros ``u_vfilter.u_line_ram[0:2]``, which the equivalence proof
against release 2.2 and the scripts of ``dpp`` need.

Synthesis gives every generate block a name scope of its own. A line-buffer head placed in the line store,
or in any generate branch, would therefore be renamed in ``dpp`` at 720 as well. So the head stays
``u_line_ram[s]`` in both parts, and the line store stands beside it in ``dpp1088`` only.

Changes against release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Release 2.2 (``dpp``)
     - Release 3.0 (``dpp1088``)
   * - Band width ``W``
     - 8 to 720, ``SRC_SIZE[9:0]``, reset to 720
     - 8 to 1,088, ``SRC_SIZE[10:0]``, reset to 1,088 (:doc:`interface`, Registers)
   * - Columns and words
     - 10-bit columns, up to 720 bank words a band and 180 line-buffer words a line
     - 11-bit columns, up to 1,088 bank words a band and 272 line-buffer words a line
   * - Each bank
     - Three ``fakeram7_256x256``, 720 of 768 words used
     - Four ``fakeram7_256x256`` for words 0 to 1,023 and one ``fakeram7_64x256``, the bank's tail, for
       words 1,024 to 1,087
   * - Each line buffer
     - One ``fakeram_256x128``, four pixels a word
     - The same ``fakeram_256x128``, the head, for pixels 0 to 1,023, and beside it a line store with a
       ``fakeram7_128x64`` tail for pixels 1,024 to 1,087, two pixels a word, 32 of 128 words used
   * - Macros
     - 9, 20,971 um2
     - 16, 30,753 um2
   * - ``func`` period
     - 0.723 ns
     - 0.868 ns
   * - Port budgets in ``func``
     - Shares of 0.723 ns (:doc:`interface`, Port timing)
     - Tile 350, status 305, base 435 and output 390 ps
   * - Macro estimates for IR drop and power
     - 4.2 mW a 256x256, 2.4 mW a 256x128
     - 3.5 mW a 256x256, 3.0 mW a 64x256, 2.0 mW a 256x128, 1.0 mW a 128x64
   * - Power on the workload
     - At most 70 mW
     - At most 80 mW
   * - Pacing of the base stream
     - After a held frame start, until a frame starts on time or the output takes on two edges in a row
     - While the output has held a pixel in the last five clocks (Layer and blend), as in the main line's
       ``dpp``
   * - Outline
     - Die 191.48 x 305.10 um
     - 56% utilization, aspect between 1.6:1 and 1.7:1, set at RTL freeze (Floorplan of dpp1088)

The 3.5 and 2 mW estimates are the requirements' figures for 1.152 GHz. The two new macros have no figure
there, so we take 3.0 mW for the 64x256 and 1.0 mW for the 128x64, because the word width sets most of a
macro's access energy.

Unchanged are the function of release 2.2 with ``STATUS[4]``, but for the pacing of the base stream
(Layer and blend), the registers but for the band width, the
ports with their edges and their order along each edge, ``HTAPS`` 6, and the pipeline as cut for 0.723 ns,
so the base latency is 5 cycles. So are the uncertainty (26 ps setup, 8 ps hold), skew within 80 ps,
``shift`` at 200 MHz with eight chains, signals on M1 to M7, 2% static IR drop on each rail, SLVT at most
28% of cells, the spare islands of release 2.1, and the bars of release 2.2 (setup at least +15 ps at SS
and hold at least 6 ps at FF in both modes).

Memories of dpp1088
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - Instances
     - Macro
     - Holds
   * - ``u_dpp.u_rotbuf.u_bank0_ram[0:3].u_macro``, ``u_dpp.u_rotbuf.u_bank1_ram[0:3].u_macro``
     - ``fakeram7_256x256``
     - Bank words 0 to 1,023, 256 a macro
   * - ``u_dpp.u_rotbuf.g_bank[0].g_tail.u_tail.u_macro``, ``u_dpp.u_rotbuf.g_bank[1].g_tail.u_tail.u_macro``
     - ``fakeram7_64x256``
     - Bank words 1,024 to 1,087, all 64 words (the bank's tail)
   * - ``u_dpp.u_vfilter.u_line_ram[0:2].u_macro``
     - ``fakeram_256x128``
     - Pixels 0 to 1,023 of one line, four a word (the line buffer's head)
   * - ``u_dpp.u_vfilter.g_slot[0:2].g_tail.u_line_store.u_tail.u_macro``
     - ``fakeram7_128x64``
     - Pixels 1,024 to 1,087 of one line, two a word in words 0 to 31 (the line store's tail)

The names are those of the macro instances in the synthesized netlist. The wrappers ``dpp_sram_64x256``
and ``dpp_sram_128x64`` hold the new macros as ``dpp_sram_256x256`` holds its own, and every macro has a
clock gate from ``dpp_sram_clock_gate``. A tail therefore sees edges only around
the last 64 columns of a line. The kit's behavioural models of the new macros OR a write into the old word
like the other two, so the project's simulation models of both are in ``sim/`` beside the others and are named
under each macro of the sign-off configuration. The wrappers hold the macros only, because a model in the
wrapper would be synthesized as flops in place of the macro.

A bank word holds eight pixels of one line of the band, as in ``dpp``. Word ``8t + l`` is line ``l`` of tile
``t``, and tile ``t`` covers columns ``8t`` to ``8t + 7``, so a band of width ``W`` uses words 0 to
``W - 1`` and a word from 1,024 holds columns from 1,024. Below word 1,024, address bits [9:8] select one of
the four 256x256 and bits [7:0] the word in it. Words 1,024 to 1,087 go to the tail, addressed by bits
[5:0]. For example, line 3 of column 700 is in tile 87, word 699, which is word 187 of macro 2, and line 5
of column 1,050 is in tile 131, word 1,053, which is word 29 of the tail. The fill side writes at most one
word a cycle and the drain side reads at most twice every eight columns, and the filling and draining banks
are always different, so no macro is read and written in the same cycle. The bank read mux selects among
five macros instead of three. Every SRAM input, the tails' included, still comes from a register beside the
macro's pin face with at most one mux level between them.

The clock enables of a bank also decode address bit 10 (tile bit 7). While it is 0, macro ``m`` is enabled
as in ``dpp`` (Memories), when bits 9:8 (tile bits 6:5) equal ``m``. While it is 1, the tail is enabled and
none of the four. This holds for the write enables and the read enables alike. Word 1,053 above is
``0b100_0001_1101``, so its write and its read enable the tail and not macro 0, although its bits 9:8 are 0.

Each of the three line buffers keeps release 2.2's macro as its head, and in ``dpp1088`` a line store
(``dpp_line_store``) stands beside it in the vertical filter. The line store holds the tail, the tail
schedule and the two half registers, and nothing of the head. Word ``w`` below 256 is word ``w`` of the
head and reaches the vertical filter as a four-pixel word, as in release 2.2. Word ``w`` from 256 is two
half-words of the tail, ``2(w - 256)`` with pixels 0 and 1 and ``2(w - 256) + 1`` with pixels 2 and 3,
and it reaches the filter as those two half-words, each in a register of its own loaded at its own edge
(Tail schedule). A line of 1,088 pixels is 272 words, so the tail uses half-words 0 to 31. A band of 1,024
pixels or fewer lives in the heads, so the write-to-read distance at ``W`` = 8 is that of ``dpp``.

Tail schedule
~~~~~~~~~~~~~

In a pass the line buffer of line ``m - 3`` is read for the window and written with line ``m``, each word
after its read (Vertical passes). A head sees one read and one write in a slot of four columns, as release
2.2's line buffer does. A tail slot needs two reads and two writes of the single-port tail, so the line
store gives each column of the slot one access. The access is chosen by the phase of the column (its two
low bits) in the vertical filter's second stage, the gather stage. Only there are both pixels of a
half-word in the gathered register whatever gaps came between the columns, so the tail's write data needs
one 2:1 mux, between the two new lines.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Phase
     - Tail access in the slot of word ``w``
   * - 0
     - Write the high half of word ``w - 1``
   * - 1
     - Read the low half of word ``w + 1``
   * - 2
     - Write the low half of word ``w``, whose pixels 0 and 1 are in the gathered register
   * - 3
     - Read the high half of word ``w + 1``

The tails keep the rules below, and an assertion checks each of them beside release 2.2's
``a_read_write_apart`` and ``a_read_before_write`` in the vertical filter. The assertions are in the line
store unless another unit is named.

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - Rule
     - Assertion
   * - An access is registered as its column enters the gather stage and is made at the enabled edge that
       moves that column on. A stall holds it unchanged with its column, and a cycle without a column makes
       none.
     - ``a_tail_schedule``, ``a_tail_access_enabled``
   * - Two 64-bit half registers take the read data, each on the edge after its read whatever ``pipe_en``
       does then, as the read word of a head is taken.
     - ``a_half_captured``
   * - The sequencer issues the read of a tail word at phase 1 instead of 2, one cycle ahead of a head
       word's. The line store reads the low half with that column and the high half with the column of
       phase 3.
     - ``a_tail_read_ahead`` (vertical filter)
   * - Apart from a line's last high half, a half-word is read in its pass before it is written. The
       halves of word ``w + 1`` are read in slot ``w`` and written in slots ``w + 1`` and ``w + 2``.
     - ``a_tail_read_before_write``
   * - The high half of a line's last word has no later slot in its pass. It waits and is written with
       column 0 of the next pass, before any tail read of that pass, which comes no earlier than column
       1,021 (phase 1 of slot 255).
     - ``a_high_half_first``
   * - The tail's clock gate opens as column 1,020, the first of slot 255, enters the gather stage, because
       the first tail reads, the halves of word 256, are made with columns 1,021 and 1,023. It stays open
       through the rest of the line and the gap after it, until column 0 of the next pass enters the gather
       stage, and through that column's cycles when a high half waits to be written with it. It opens only
       in a pass that reads or writes that line.
     - ``a_tail_gate_open``
   * - A bank tail is never read and written in one cycle, as no other bank macro is.
     - ``a_tail_read_write_apart`` (rotation buffer)

The vertical filter takes pixel ``c`` of a line at the enabled edge that moves column ``c`` on from the
first stage, one stage ahead of the tail's accesses. It takes a head word's pixels as in ``dpp`` and each
pixel of a tail word from the half register that holds it. The two halves of a tail word land two edges
apart, so the filter never captures a tail word whole at one edge. Call edge ``c`` the end of the first
cycle in which column ``c`` stands in the first stage. With one column entering each clock, each pixel of
word ``w`` from 256 is then valid at the line store's output between these edges:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pixels
     - Register
     - Loaded at edge
     - Replaced at edge
   * - ``4w`` and ``4w + 1``
     - Low half
     - ``4w - 1``
     - ``4w + 3``
   * - ``4w + 2`` and ``4w + 3``
     - High half
     - ``4w + 1``
     - ``4w + 5``

The low half lands at the edge where a head word would, and the high half two edges later. Each half is
read with the column three ahead of its first pixel, and it is replaced by the read made with the column of
its last pixel. Such a read leaves the gather stage no earlier than the edge after its column's pixel was
taken, and its data lands on the next edge. Whatever stalls or gaps come between the columns, a half
register is therefore loaded at least one edge before its first pixel is taken and replaced at least two
edges after its last. In the last slot of a line nothing is read, so the last word's halves stay until the
next pass reads the tail.

For example, take a 2:1 pass at ``W`` = 1,088 in which line buffer 1 holds line ``m - 3`` and takes line
``m``. Word 260 covers columns 1,040 to 1,043 and is tail half-words 8 and 9. With one column entering
each clock, column ``c`` stands in the gather stage while column ``c + 1`` stands in the first stage, so
that cycle ends at edge ``c + 1``. The tail sees this:

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 30 22

   * - Column in the gather stage
     - Phase
     - Tail access
     - Half-word and pixels
     - Half register loaded at the end of the cycle
   * - 1,037
     - 1
     - Read, low half of word 260
     - 8, pixels 1,040 and 1,041 of line ``m - 3``
     -
   * - 1,038
     - 2
     - Write, low half of word 259
     - 6, pixels 1,036 and 1,037 of line ``m``
     - Low, with half-word 8
   * - 1,039
     - 3
     - Read, high half of word 260
     - 9, pixels 1,042 and 1,043 of line ``m - 3``
     -
   * - 1,040
     - 0
     - Write, high half of word 259
     - 7, pixels 1,038 and 1,039 of line ``m``
     - High, with half-word 9
   * - 1,041
     - 1
     - Read, low half of word 261
     - 10, pixels 1,044 and 1,045 of line ``m - 3``
     -
   * - 1,042
     - 2
     - Write, low half of word 260
     - 8, pixels 1,040 and 1,041 of line ``m``
     - Low, with half-word 10
   * - 1,043
     - 3
     - Read, high half of word 261
     - 11, pixels 1,046 and 1,047 of line ``m - 3``
     -
   * - 1,044
     - 0
     - Write, high half of word 260
     - 9, pixels 1,042 and 1,043 of line ``m``
     - High, with half-word 11

The filter takes pixels 1,040 and 1,041 of line ``m - 3`` from the low half register, which holds half-word 8
from edge 1,039 to edge 1,043, and pixels 1,042 and 1,043 from the high half register, which holds half-word
9 from edge 1,041 to edge 1,045. At edge 1,039, where a head word would land, the high register still holds
half-word 7, so a capture of the whole word there would take pixels 1,038 and 1,039 in place of 1,042 and
1,043. Half-word 8 is read with column 1,037 and overwritten with column 1,042, and half-word 9 is read with
column 1,039 and overwritten with column 1,044. The write with column 1,042 takes pixels 1,040 and 1,041 of
line ``m`` from the gathered register, which still holds them if a stall or a gap came between columns
1,041 and 1,042. If ``pipe_en`` is low while column 1,041 stands in the gather stage, the read of
half-word 10 waits with it and is made in the first enabled cycle, and the low half register takes the data
in the cycle after, whether or not ``pipe_en`` has fallen again. In the last slot of the line (word 271,
columns 1,084 to 1,087) there is no word 272 to read, and half-word 31 is written with column 0 of the next
pass.

Floorplan of dpp1088
~~~~~~~~~~~~~~~~~~~~

The columns keep the order of ``dpp`` from west to east, and the bank columns set the height. Four 256x256
stacked 0.48 um apart are 4 x 84 + 3 x 0.48 = 337.4 um. A column of five would be 421.9 um, which is why each
bank has a tail instead of a fifth 256x256. The line buffers stand in one column, each head with its
line-store tail stacked next to it, 3 x 84 + 3 x 21.6 + 5 x 0.48 = 319.2 um.

The outline is derived as for ``dpp``. The sixteen macros take 8 x 2,793.0 + 2 x 1,556.1 + 3 x 1,404.5 +
3 x 361.2 = 30,753 um2. Until the first synthesis we take release 2.1's standard cells besides the taps,
about 11,030 um2 with its spares, so the core needs (30,753 + 11,030) / (0.56 - 0.0039) = 75,140 um2 (an
estimate):

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Aspect (height over width)
     - Core (um)
     - Die (um)
     - Above and below a bank column
     - Above and below the line-buffer column
   * - 1.6:1
     - 216.7 x 346.7
     - 218.9 x 348.8
     - 4.6 um (17 rows)
     - 13.7 um
   * - 1.7:1
     - 210.2 x 357.5
     - 212.4 x 359.6
     - 10.0 um (37 rows)
     - 19.1 um

In release 2.2 a bank column has about 25 um above and below it. We chose 1.6:1 at the first placement and
its detailed-route trial of the tail faces (``runs/release-3.0-first-pass.rst``). Height is not what the
floorplan lacks there: at 1.6:1 the bank columns leave 5.4 um above and below, and neither the trial nor
the global route was congested there. Width is, because the tails and their face gaps stand in the strips
beside the banks. A placement at 1.7:1 also routed clean, but it brought tail 0 within 4.7 um of the west
edge, and the tile port's control paths around it then missed by 49 ps at placement. The tail faces routed
clean in the trial at 1.6:1, so each bank keeps its tail.

RTL freeze
~~~~~~~~~~

dpp1088's RTL was frozen at commit ``715d581``, after a first full pass that met every timing, power and
physical bar and left no RTL cause. The reset was then changed to be asserted on clock edges (Reset and
scan, DR-73), and the RTL of commit ``4589c65`` is the frozen design since. The outline below stands, because
that change adds a flop and a gate and removes the four handshake registers' scan muxes.
In the first full pass the final standard cells took 11,412.6 um2 besides the
taps (the tree, the hold and repair buffers and the spares included, fill and decap excluded) and its
10,573 taps 308.3 um2, so cells and macros take 11,720.9 + 30,753.1 = 42,474.0 um2. At 56% that is a
core of 75,846 um2. At 1.6:1 on the site and row grid the core is 217.674 x 348.30 um (56.02%), and with the
1.08 um pin ring the die is 219.834 x 350.46 um, 77,043 um2, which is dpp1088's outline goal.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - x from the core's west edge, first estimate (um)
     - Contents
   * - 0 to 55
     - Tile port, configuration, transposer. Bank 0's tail in MY with its pins facing east, and bank 0's
       write and read registers between it and bank 0
   * - 55 to 121.5
     - Bank 0, four 256x256 in R0 with pins facing west, and bank 1, four 256x256 in MY with pins facing
       east, back to back
   * - 121.5 to 180
     - Bank 1's tail in R0 with its pins facing west, and bank 1's registers between it and bank 1.
       Serializers, sequencer, vertical and horizontal filters with their coefficient tables
   * - 180 to 197
     - Line buffers in R0 with pins facing west, the three heads in one column, each with its line-store
       tail next to it
   * - 197 to 209
     - Layer FIFO, blend, base and output skids

The estimate adds up to 209 um, the width at 1.7:1. The first placement set the strip widths for the
chosen 1.6:1 (``flow/dpp1088/columns.json``). In the first full pass, with x from the die's west edge,
bank 0 stands at 59.9 um and bank 1 at 93.1 um, bank 0's tail at 8.6 um (18 um from bank 0's pin face) and
bank 1's tail at 148.4 um (22 um from bank 1's), both at y = 151.8 um, the middle of the bank columns, and
the line-buffer column at 191.1 um.

Bank 0's read word and bank 1's write data keep their registers spread over the height of the bank columns
for the M6 crossing, as in ``dpp``. Each tail stands at the middle of that height, and its two 256-bit buses
fan in from the spread registers. A tail's pin face is the densest of the kit's macros, with 523 pins on
46.8 um and 256 data pins in each 12.2 um band of consecutive M4 tracks, against 525 pins on 84 um for a
256x256. Global route has tracks to spare across those bands and cannot show what fails there, which is pin
access and via staggering. So the first placement is judged by a detailed-route trial of the tail faces.
If they do not route clean, each bank takes a fifth 256x256 in place of its tail, the column no longer fits
the height, and the floorplan is redone with each bank in two columns.

Pins, the power grid, the clock tree, the spare islands and the repair stages use release 2.1's scripts,
which find units and macros by query. A column description for each design, one for ``dpp`` and one for
``dpp1088``, gives the macro positions, the hierarchy prefix of the units (empty in ``dpp``, ``u_dpp`` in
``dpp1088``) and the macros that make the bank columns. Every script that finds a unit, a register group or
a macro by name reads its prefix and groups from there. The bank extent comes from the bank columns of that
description and not from every macro named like a bank, so the tails do not pull the crossing registers
towards the die's edges. The grid's M5 and M6 straps reach the new macros' M4 rails as they reach the
others.

The macro clock branches follow the rule of ``dpp`` (Clocking), one branch for each column of macros, but
a bank column now holds four macros, with clock pins 84.48 um apart, and the line-buffer column six, with
pin gaps alternating between 22.08 and 84.48 um over 235.2 um. No macro stands in the middle of either, so
the column buffer is placed at the middle of the column's span of clock pins, which in a bank column lies
between the second and third macro. The branch hangs on the ungated tree net that brings all four or six
pins nearest the aim of ``dpp``, and the buffer and the gates are sized to trim every pin to it. The
line-store tails stand in the line-buffer column and share its branch. Only the two bank tails stand apart
from their columns, so each gets a branch of its own. The clock record of the layout gives the arrival
spread measured on each branch.

Targets of dpp1088
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Value
     - Basis
   * - ``func`` clock
     - 0.868 ns, 26 ps setup and 8 ps hold uncertainty
     - Four clocks for each pixel of the 288 MHz slot
   * - Port budgets in ``func``
     - Tile 350, status 305, base 435, output 390 ps, scan ports half the period, every port 2.0 ns in
       ``shift``
     - The requirements' figures, the same shares of the period as those of ``dpp``
   * - Setup at SS, ``func``
     - At least +15 ps
     - Bar of release 2.2
   * - Hold at FF, ``func`` and ``shift``
     - At least 6 ps
     - Bar of release 2.2
   * - Clock skew
     - Within 80 ps over the flops and the sixteen macro clock pins, at every corner
     - 9.2% of the period
   * - Base latency
     - 5 cycles without back-pressure (limit 6)
     - The pipeline of release 2.2
   * - Sustained source rate on the workload
     - At least 1.0 source pixel a clock, with 1,088-pixel band lines
     - Throughput of dpp1088, below
   * - Utilization and outline
     - 56%, aspect between 1.6:1 and 1.7:1
     - Floorplan of dpp1088
   * - Static IR drop
     - 2% of the supply on each rail, macros at 3.5, 3.0, 2.0 and 1.0 mW
     - Limits of ``dpp1088``
   * - SLVT share
     - At most 28% of cells
     - Requirements
   * - Power on the workload
     - At most 80 mW
     - The estimate below

At 0.868 ns a stage has about 670 ps of logic with RVT flops and 700 ps with LVT (Clocking), while the RTL
is cut for about 530 and 560 ps at 0.723 ns. Each stage therefore has about 140 ps for what is new here,
mainly the longer wires of a die 14 to 18% taller, the five-way bank read mux and the tails' half
registers.

The power estimate starts from release 2.0 clocked at 0.868 ns, which drew 55.50 mW on the workload with
release 1.2's macro estimate of 27.0 mW (Power in :doc:`integration`). The macros are gated, so their clock
pins see edges in access cycles only, and the number of accesses for each pixel barely changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Power (mW)
     - Basis
   * - Macro estimate
     - 43.0
     - 8 x 3.5 + 2 x 3.0 + 3 x 2.0 + 3 x 1.0
   * - Release 2.0 at 0.868 ns without its macro estimate
     - 28.5
     - 55.50 - 27.0
   * - Leakage of the seven added macros
     - 0.9
     - 0.129 mW a macro (``runs/power.rst``)
   * - Estimate before the new logic
     - about 72.4
     -
   * - Left for the line stores, the wider counters and read mux, and the tails' second access
     - about 7.6
     - Up to the 80 mW target

The static drop has not been estimated for ``dpp1088``. The grid keeps release 2.1's pattern and pitches,
which gave 0.98% at 66.3 mW, and the first full pass measures the drop with the macro estimates above.

Throughput of dpp1088
~~~~~~~~~~~~~~~~~~~~~

At 2:1 on both axes a pass of 1,088 columns takes 1,088 clocks and two new lines, so the filters take two
source pixels a clock whatever the band width. A band is four passes, 4,352 clocks, against which the swap
and the pass turnarounds cost a few tens of clocks, as in ``dpp``. The workload run measures the rate with
1,088-pixel band lines over at least three band swaps, and checks the lowest rate across each swap over a
window of half a pass, 544 clocks.

Main line and releases
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 changes the RTL, so the main line now carries release 2.2's function. The RTL, model and bench
patches of release 2.2 are part of ``rtl/``, ``model/`` and ``tb/``, with ``BAND_MAX`` added. ``dpp`` at
``BAND_MAX`` 720 is then release 2.2's RTL but for two changes that both designs of the main line share.
The reset is asserted on clock edges (Reset and scan): the handshake outputs fall on ``E3`` instead of as
``rst_n`` falls, and the block leaves reset on ``R3`` instead of the second edge. The base stream is paced
while the output holds pixels, where release 2.2 paces only a frame whose start it held (Layer and blend). The equivalence
checker proves it equal to release 2.2's patched RTL with both changes made in release 2.2's copy
(``tests/cases/equiv_release/reset_on_clock_edges.patch`` and ``tests/cases/release_pacing/release_2.2.patch``),
and fails without either. ``make compare-release`` must show equal outputs of the twelve bench runs on both,
with the pacing change made in the earlier release's copy, where a run that resets in mid-traffic is
compared as far as both releases got before the reset. Releases
2.1 and 2.2 are rebuilt from their commits (``make release-2.2``), as releases 1.2 and 2.0 are. ``make`` and
``make signoff`` build and sign off ``dpp1088``. ``dpp`` is not laid out again in this release, but its
floorplan is still placed once from the main line's scripts and recorded, so that the next phone release
starts from the main line.

Verification of dpp1088
~~~~~~~~~~~~~~~~~~~~~~~

The model and the bench take ``BAND_MAX``, and the bench runs its twelve runs on each design. On
``dpp1088`` they cover:

* the workload at 2:1 on both axes with 1,088-pixel band lines, over at least three band swaps
* band widths of 1,016 and 1,024, which end in the heads, the second at their last word, and of 1,032 and
  1,088, which take the first tail words and the full tail
* a band width written as 1,096 and as 2,047, both read back as 1,088 with ``size_clamped``
* both rotations and vertical upscale at 1,088, so that tail lines are read again
* heavy back-pressure with stalls inside tail words, on both the write and the read side of the line store
* a reset of ``rst_n`` while the pipe is in a tail region, and an access in the first cycle after it ends

Coverage and mutants meet their bars on the RTL of ``dpp1088``. The tail logic also has four ``[[fault]]``
entries of its own in the sign-off configuration, each of which the bench must catch: a tail address off by
one, the second half-word write dropped, a half register loaded only while ``pipe_en`` is high, and bit 10
of the band width ignored. The twelve runs on ``dpp`` are those of release 2.2, with three more parts in the panel run
(``full_rate``, ``backlog`` and ``ahead``) for the pacing, and CI runs both designs and the floorplan and
placement checks of ``dpp1088``.
