Interface of the dpp block
==========================

The block has one clock, ``clk``, and one reset, ``rst_n``. Every port is sampled or driven on the rising
edge of ``clk``. The four streams use the usual valid/ready handshake: a transfer takes place on an edge at
which both valid and ready are high, valid never waits for ready, and data is held while valid is high and
ready is low.

This describes releases 2.1 and 2.2. Their ports, their pins and order, and the configuration registers
are those of release 1.2 and release 2.0, unchanged, and so is every rule below on what a transfer carries and in what
order. Release 2.2 adds one status flag, ``STATUS[4]`` (``unseen``), which first appears in release 2.2 and
reads as 0 in every earlier release, release 2.1 included. Release 2.0 was the 1.3824 GHz speed grade of release 1.2, and it
changed the clock, the port budgets and the base latency, so the pipe may take more cycles between events
than release 1.2 did, within the limits given here. Release 2.1 is release 2.0 laid out again, with the same
function.

The same interface serves ``dpp1088`` (release 3.0), the part for panels with halves of 1,088 pixels. It has
the ports, registers and rules of release 2.2, and differs only in its clock, its port budgets, the
band-width field of ``SRC_SIZE``, the edge at which its handshake outputs fall in a reset (Reset) and the
base frames that it paces (Frames and ordering), where both parts are given below.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - south
     - Clock, up to 1.3824 GHz in functional mode (1.152 GHz in ``dpp1088``), 200 MHz in scan shift
   * - ``rst_n``
     - in
     - south
     - Reset, active low, asynchronous to ``clk`` and synchronized inside the block
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - west
     - Tile stream handshake. ``tile_ready`` comes from a register
   * - ``tile_tag[1:0]``
     - in
     - west
     - Beat kind: 0 pixel row, 1 first pixel row of a frame, 2 configuration write, 3 configuration read
   * - ``tile_data[255:0]``
     - in
     - west
     - Eight premultiplied ARGB8888 pixels (pixel 0 in bits 31:0, each with alpha in bits 31:24 and blue in
       bits 7:0), or a configuration packet
   * - ``status_valid``, ``status_ready``
     - out, in
     - west
     - Status stream handshake. ``status_valid`` comes from a register
   * - ``status_data[31:0]``
     - out
     - west
     - Read response, one for each configuration read, in request order
   * - ``base_valid``, ``base_ready``
     - in, out
     - east
     - Base stream handshake. ``base_ready`` comes from a register
   * - ``base_data[29:0]``
     - in
     - east
     - Base pixel, 10-bit RGB, red in bits 29:20, blue in bits 9:0
   * - ``base_sof``, ``base_eol``
     - in
     - east
     - First pixel of a frame, last pixel of a line
   * - ``out_valid``, ``out_ready``
     - out, in
     - east
     - Output stream handshake. ``out_valid`` comes from a register and ``out_ready`` goes straight into registers
   * - ``out_data[29:0]``, ``out_sof``, ``out_eol``
     - out
     - east
     - Output pixel and its flags, in the format of the base stream
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Held at 0 in functional operation
   * - ``scan_mode``
     - in
     - south
     - Test mode. Holds the block out of reset and the SRAM macros disabled, and is held at 0 in functional
       operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - Eight scan chains. The chains are stitched in layout, so the RTL ties ``scan_out`` low

No ready or valid output depends combinationally on an input.

Port timing
~~~~~~~~~~~

In functional mode the block is timed at a period of 0.723 ns (1.3831 GHz), and in scan shift at 5.0 ns.
Each stream has one budget, the delay allowed outside the block, and it applies to both directions of the
stream, so a ready has the same budget as its data. Budgets count from the mean clock arrival at the port
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

A functional budget is a share of the period. Each share is what release 1.2's budget was of its 0.868 ns
period, rounded up to 0.01%, so the budgets scale with the clock. ``dpp1088`` is timed at 0.868 ns with
release 1.2's budgets. In scan shift every port has 2.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Share of the period
     - Budget at 0.723 ns
     - Release 1.2 at 0.868 ns
     - ``dpp1088`` at 0.868 ns
   * - Tile input (``tile_*``)
     - 40.33%
     - 291.6 ps
     - 350 ps
     - 350 ps
   * - Status (``status_*``)
     - 35.14%
     - 254.1 ps
     - 305 ps
     - 305 ps
   * - Base input (``base_*``)
     - 50.12%
     - 362.4 ps
     - 435 ps
     - 435 ps
   * - Output (``out_*``)
     - 44.94%
     - 324.9 ps
     - 390 ps
     - 390 ps
   * - Scan (``scan_*``)
     - 50%
     - 361.5 ps
     - 434 ps
     - 434 ps

Tile stream
-----------

Pixel beats
~~~~~~~~~~~

The fetch unit sends the source layer as 8x8 tiles in rotated order, so that the pipe sees the rotated image
(``R``) band by band. A band is eight lines of ``R``, and a frame of height ``H`` has ``H/8`` bands. Each band
holds ``W/8`` tiles from left to right, where ``W`` is the band width. A tile is eight beats, and beat ``k`` of
a tile carries row ``k`` of the 8x8 source block, with source column ``i`` in pixel ``i`` of the beat. For
the tile at band ``b`` and tile column ``t``, pixel ``i`` of beat ``k`` lands in ``R`` at

.. list-table::
   :header-rows: 1

   * - Rotation
     - Column of ``R``
     - Line of ``R``
   * - 90 degrees
     - ``8t + 7 - k``
     - ``8b + i``
   * - 270 degrees
     - ``8t + k``
     - ``8b + 7 - i``

For example, with rotation 90 the first beat of a tile becomes the rightmost column of the rotated tile, read
from the top down.

The first beat of a frame has tag 1 and every other pixel beat has tag 0. A frame is exactly
``W * H / 8`` beats. The rotation, ``W`` and ``H`` of a frame are those of the staged configuration when its
tag 1 beat is accepted. Pixel beats that arrive outside a frame (before the first tag 1 after reset, or after
the last beat of a frame and before the next tag 1) are accepted and dropped. The fetch unit must send whole
frames: a tag 1 beat in the middle of a frame is not supported.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with tag 2 writes the register at address ``tile_data[7:0]`` with the value ``tile_data[63:32]``. A beat
with tag 3 reads the register at address ``tile_data[7:0]``, and the value is returned on the status stream.
All other bits of a configuration beat are ignored, and a configuration beat never counts as a pixel beat of
a frame.

Every beat takes effect in stream order. A read returns the value written by the last write before it in the
stream, or the reset value.

Registers
---------

All registers but ``STATUS`` form the staged configuration. Writes go to the staged configuration at once.
A frame uses the staged values that stand when its tag 1 beat is accepted. Unused bits read as 0 and
unused addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 12 44

   * - Address
     - Name
     - Field
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - [0] ``rotate_270``, [1] ``layer_enable``
     - 0
     - Rotation 270 degrees when 1, else 90. The layer is blended only when ``layer_enable`` is 1
   * - 0x01
     - ``SRC_SIZE``
     - [9:0] ``width`` in ``dpp``, [10:0] ``width`` in ``dpp1088``, [27:16] ``height``
     - 720 in ``dpp`` and 1,088 in ``dpp1088`` (the widest band), and 8
     - Band width ``W`` and frame height ``H`` of ``R`` in pixels. Both are multiples of 8, with ``H`` from 8 to 4088 and ``W`` from 8 to 720 in ``dpp`` (bit 10 is not part of the field, ignored on a write and read as 0) and from 8 to 1,088 in ``dpp1088``
   * - 0x02
     - ``OUT_SIZE``
     - [11:0] ``width``, [27:16] ``height``
     - 8, 8
     - Size of the scaled layer, 1 to 4095 each way
   * - 0x03
     - ``H_SCALE``
     - [15:0] ``step``, [29:16] ``phase``
     - 0x4000, 0
     - Horizontal source step for each output pixel (14 fraction bits, 0x1000 to 0x8000) and initial phase (a fraction)
   * - 0x04
     - ``V_SCALE``
     - [15:0] ``step``, [29:16] ``phase``
     - 0x4000, 0
     - Vertical step and initial phase, as for ``H_SCALE``
   * - 0x05
     - ``WINDOW``
     - [11:0] ``x``, [27:16] ``y``
     - 0, 0
     - Position of the scaled layer's first pixel in the base frame
   * - 0x06
     - ``PLANE_ALPHA``
     - [7:0] ``alpha``
     - 255
     - Plane alpha applied to the whole layer
   * - 0x07
     - ``STATUS``
     - [0] ``h_step_clamped``, [1] ``v_step_clamped``, [2] ``size_clamped``, [3] ``clipped``, [4] ``unseen``
       (from release 2.2)
     - 0
     - Sticky flags, cleared by writing 1 to them. Not staged
   * - 0x08
     - ``PARAMS``
     - [3:0] ``htaps``
     - HTAPS
     - Number of horizontal taps, read only
   * - 0x40 to 0x7F
     - ``V_COEF``
     - [9:0] ``coef``
     - 0
     - Vertical coefficient of phase ``p`` and tap ``k`` at address ``0x40 + 4p + k``
   * - 0x80 to 0xFF
     - ``H_COEF``
     - [9:0] ``coef``
     - 0
     - Horizontal coefficient of phase ``p`` and tap ``k`` at address ``0x80 + 8p + k``. Taps ``k >= HTAPS`` read as 0 and ignore writes

A field takes its bits of the written value, and a field value out of range is then clamped, so the
register holds the clamped value:

* A step below 0x1000 becomes 0x1000 and one above 0x8000 becomes 0x8000, and ``h_step_clamped`` or
  ``v_step_clamped`` is set.
* A band width or height is rounded down to a multiple of 8 and then clamped to its range, and an output
  size of 0 becomes 1. ``size_clamped`` is set when any of these changed the value.

For example, a band width written as 1,096 or as 2,047 reads back as 1,088 in ``dpp1088``, with
``size_clamped`` set (2,047 is first rounded down to 2,040). In ``dpp`` the same writes keep bits 9 to 0
alone, 72 and 1,023. The first is taken as 72 without a flag, and the second becomes 1,016 and then 720,
with ``size_clamped`` set.

Coefficients are signed 10-bit values with 8 fraction bits, so 0x100 is 1.0 and 0x300 is -1.0.

Pixel arithmetic
----------------

The scaled layer ``L`` of a frame is ``OUT_SIZE.width`` by ``OUT_SIZE.height`` pixels, and every value below
is an integer.

#. **Widening.** Each 8-bit channel ``c`` of ``R`` becomes ``(c << 2) | (c >> 6)``, so 255 becomes 1023.
#. **Vertical filter.** Output line ``y`` has position ``P = phase + y * step`` (``V_SCALE``), integer part
   ``n = P >> 14`` and filter phase ``f = (P >> 10) & 15``. For each column ``x`` of ``R`` and each channel,
   ``s = sum over k = 0..3 of V_COEF[f][k] * R(x, clamp(n - 1 + k, 0, H - 1))``.
#. **Horizontal filter.** Output pixel ``x`` of a line has ``P = phase + x * step`` (``H_SCALE``), with ``n``
   and ``f`` as above, and ``s = sum over k = 0..HTAPS-1 of H_COEF[f][k] * V(clamp(n - h + k, 0, W - 1))``,
   where ``V`` is the vertical filter's output line and ``h = (HTAPS - 1) >> 1``.
#. **Rounding and clamping**, after each filter: ``v = clamp((s + 128) >> 8, 0, 1023)`` with an arithmetic
   shift, and then each color is limited to the alpha of its pixel, ``r = min(r, a)`` and so on.
#. **Plane alpha.** With ``p = PLANE_ALPHA``, each channel of ``L``, alpha included, becomes
   ``(c * (p + (p >> 7)) + 128) >> 8``.
#. **Blend.** A base pixel at column ``x`` and line ``y`` of its frame is covered when ``layer_enable`` is 1,
   ``WINDOW.x <= x < WINDOW.x + width`` and ``WINDOW.y <= y < WINDOW.y + height``. A covered pixel takes
   layer pixel ``(x - WINDOW.x, y - WINDOW.y)`` with color ``l`` and alpha ``a``, and each 10-bit color
   becomes ``min(1023, l + ((b * (q + (q >> 9)) + 512) >> 10))`` with ``q = 1023 - a`` and base color ``b``.
   A pixel that is not covered leaves unchanged.

``out_sof`` and ``out_eol`` are those of the base pixel.

Frames and ordering
-------------------

Base frame ``k`` (counted from reset, starting at ``base_sof``) is blended with the layer of tile frame ``k``,
whatever ``layer_enable`` is, so every base frame must be matched by one tile frame. A base frame ends at the
next ``base_sof``. A base line ends with its ``base_eol`` pixel, lines of one frame may differ in length,
and a pixel's column counts from the start of its line. The last line of a base frame may end without
``base_eol``, and then ends at the next ``base_sof``. Base lines and frames may have any length.

Layer pixels that fall outside the base frame are dropped: those beyond the end of a base line when that line
ends, and the remaining lines when the base frame ends. Dropping any layer pixel sets ``clipped``. A layer
whose window starts beyond the base frame is dropped whole. A layer frame with ``layer_enable`` at 0 is
dropped as it arrives, once its base frame has started, without setting ``clipped``. Because the end of a
base frame is only seen at the next ``base_sof``, ``clipped`` for the bottom edge is set when that
``base_sof`` reaches the blend.

A layer frame that has not ended when the next ``base_sof`` reaches the blend is hidden for the rest of its
lines, and the block abandons it. At the ports this looks as follows.

- Output: nothing of the hidden rest is seen. Every base pixel leaves exactly once, and the base frame that
  follows is blended with its own tile frame as usual.
- Tile port: the rest of the hidden frame's beats are still accepted, though the pipe reads none of them.
  The first is taken within nine clocks of the next ``base_sof``'s offer, and the rest at the fill side's
  full rate of eight beats in nine clocks. These two rules hold for an abandoned frame. Where the pipe had
  already emitted the frame's last layer pixel, the rest is taken once the running pass has ended, within
  ``W_h + 9`` clocks of the offer with the output ready (``W_h`` is the hidden frame's band width). The next tile frame's tag 1 beat and the
  configuration writes behind it wait as at any frame end, until the pipe takes that frame's values.
- Base port: the next ``base_sof`` and at most one pixel after it enter the base skid, ``base_ready`` then
  stays low, and that ``base_sof`` is offered at the output within ``W + 80`` clocks of the later of two
  events, the acceptance of the last beat of its own tile frame's first band and its offer (``W`` is that
  frame's band width, and a band is ``W`` beats). Where the hidden frame's pipe had already emitted its last
  layer pixel, that frame's last pass first runs to the end of its band, which adds up to the hidden frame's
  band width. The other pixels of that frame keep the latency below.
  Like every frame, it is paced (below), which keeps its held pixels from filling the output skid at the
  panel's pace.
- Status: ``clipped`` is set as for any bottom clip, unless the hidden frame had ``layer_enable`` at 0.

A disabled layer frame that is still running at the next ``base_sof`` is abandoned in the same way, without
setting ``clipped``.

``unseen`` is set when a layer frame with ``layer_enable`` at 1 ends and none of its pixels covered a base
pixel. A layer frame ends when its last pixel, the one that carries the end-of-frame mark, is popped by a
covered base pixel or dropped, and a hidden frame ends in the same way when that pixel is dropped.
``clipped`` alone cannot tell a layer that was cut from one that was never shown:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Layer frame
     - ``clipped``
     - ``unseen``
   * - Window inside the base frame
     - 0
     - 0
   * - Cut at the right or bottom edge, some pixels shown
     - 1
     - 0
   * - Window wholly right of the lines or below the last line
     - 1
     - 1
   * - Hidden at the next ``base_sof`` after some pixels were shown
     - 1
     - 0
   * - Hidden before any pixel was shown
     - 1
     - 1
   * - ``layer_enable`` at 0, anywhere
     - 0
     - 0
   * - 1 x 1 layer covered by the frame's first base pixel
     - 0
     - 0

A driver clears ``unseen``, lets the frames run, and reads it back. When it is set, a layer frame was
fetched for nothing, and the driver can stop fetching that layer, or clear ``layer_enable`` for it, until
its window comes back into the base frame. For example, a 32 x 16 layer at (50,2) over base frames of
48-pixel lines sets both flags, while the same layer at (30,14) over 48 x 24 base frames is cut at its
right and bottom edges and sets ``clipped`` only.

``dpp1088`` paces the base stream while the output holds pixels. When the output has held a pixel
(``out_valid`` high, ``out_ready`` low) on any of the last five edges (one for each cycle of the base
latency), a base pixel goes on towards the output only while no more pixels are between it and the output
port than the output was ready on in those edges, and one at least. An output that holds nothing, whether
it takes every pixel at once or is empty with ``out_ready`` low, is never paced. A pixel held by pacing
therefore waits only while the output holds pixels, which counts as back-pressure. At the panel's pace
(``out_ready`` high on one edge in four) a base stream that runs ahead of the output then waits in the base
skid instead of the output skid, so the pipe keeps running and the output misses no slot. A pixel there can
wait a clock while the output holds the pixel ahead of it, and is still taken in its slot.

A base line that ends inside a window row drops the rest of its layer line at one pixel a clock, and the
covered pixels of the next line wait for that drop. At the panel's pace a base line much shorter than the
layer line therefore costs output slots in the line after it: a 1:1 layer 720 pixels wide over base lines
of 720, 5, 720, 719 and 1 pixels missed 462. Base lines of the panel half's width under a window that
overhangs their right edge by 53 pixels missed none.

Releases 2.1 and 2.2, like release 1.2, pace only a base frame whose ``base_sof`` is held by the block (not
offered at the output at the block's base latency after its acceptance with no back-pressure, as after a
hidden or late layer frame), with the same limit but whether or not the output holds pixels, and end
pacing when the output takes pixels on two consecutive edges or at the next ``base_sof`` that is not held.
A frame that starts on time while the base stream is ahead of an output at the panel's pace then fills the
output skid, and can miss panel slots (:doc:`integration`, Behaviour at the ports).

The output carries every base pixel exactly once, in order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration write and frame start
     - Stream order decides. A write before the tag 1 beat applies to that frame, one after it to the next
   * - Write while the staged values are pending
     - From a tag 1 beat until the pipe takes that frame's values, the staged values are pending. A
       configuration write, and the next tag 1 beat, wait at the tile port (``tile_ready`` low) until they are
       taken, which can stall the tile stream until the previous frame has drained from the rotation buffer.
       The port takes the waiting beat and at most one beat behind it before ``tile_ready`` falls. A write, a
       write of 1 to ``STATUS`` included, acts when it leaves the port
   * - Read after write
     - The read returns the written value, since both are in stream order
   * - Status stream full
     - A read waits at the tile port until its response can be queued. Responses keep request order
   * - Read of ``STATUS`` and a flag being set
     - The clamp flags follow stream order like any write. ``clipped`` is set by the blend in the cycle after
       it drops a layer pixel, and ``unseen`` after the drop of a frame's end mark. The blend drops the rest of
       a frame only once the next ``base_sof`` has reached it, which can be long after that ``base_sof`` was
       accepted, and lets that ``base_sof`` go on only once the end mark has left the layer FIFO. It is
       offered at the output four edges later, by which time both flags are set. So a read accepted once the
       next base frame's ``out_sof`` has been offered returns ``clipped`` and ``unseen`` for every layer frame
       before that base frame. A read accepted earlier may or may not see them
   * - Write of 1 to a ``STATUS`` flag and the flag being set in the same cycle
     - The flag stays set. This holds for every bit, ``unseen`` included
   * - Bank swap against fill
     - A band is written into the free bank while the other bank drains. A tile beat waits while both banks
       hold bands that are not yet fully drained
   * - Line buffer slot reuse
     - A line is written into the slot of a line that has left the filter window, after the last read of that
       slot in the same pass. No read ever sees a partly overwritten line
   * - Base frame without a matching tile frame
     - The ``base_sof`` pixel and at most one pixel after it enter the block's base skid. The base stream then
       waits (``base_ready`` low), and the ``base_sof`` pixel is held before the blend, until the pipe has
       started the matching tile frame and the previous layer frame has ended. Base frame ``k`` is always
       blended with tile frame ``k``, so a late tile frame delays its base frame and never shifts later
       frames
   * - Hidden layer frame and the next frame's configuration
     - The next frame takes its values once every band of the hidden frame has been filled and released, as
       after a frame that ended normally. Writes behind the next tag 1 beat wait at the tile port until then and
       apply to the next frame exactly. The hidden frame's coefficients and plane alpha are never used again
   * - Hidden layer frame and a bank swap
     - A swap that the pipe has begun completes first. Then each bank is released as soon as its band is full,
       read or not, and the fill side goes on without waiting for the pipe
   * - Hidden layer frame whose tiles are still arriving
     - The base frame after it waits for them, as the rule above states. The tile port never refuses a beat
       for longer than the fill side's one clock in nine. This holds for an abandoned frame, and for a frame
       whose pipe has finished once the running pass has ended (Frames and ordering, Tile port)
   * - Hidden layer frame whose pipe has finished
     - When the pipe has already emitted the frame's last layer pixel, only the rest in the layer FIFO (at most
       32 pixels and those in flight) is dropped, at one pixel a clock, and nothing is abandoned
   * - Reset during an abandonment
     - The reset ends it like any other work in flight. The tile stream starts again with a tag 1 beat and the
       base stream with a ``base_sof``, and frames are counted from the reset
   * - Base pixels before the first ``base_sof`` after reset
     - They belong to no frame and leave unchanged
   * - Reset against a transfer
     - A transfer on or before the edge at which ``tile_ready``, ``base_ready``, ``status_valid`` and
       ``out_valid`` fall (Reset) takes place as usual, and a pixel or status word taken then is delivered.
       The other registers take their reset values on the next edge, so the data in flight is lost, tile and
       base beats taken up to that edge included. No transfer takes place until the four rise again, and a
       beat offered on the first edge at which ``tile_ready`` is high again is accepted normally

Latency and throughput
----------------------

Without back-pressure a base pixel is offered at the output port at most six cycles after the edge that
accepted it. This is the block's base latency, which is five cycles in release 2.0 and in ``dpp1088`` and
was four in release 1.2. Back-pressure here includes a covered base pixel that finds no layer
pixel ready, a ``base_sof`` held for its tile frame, as after a hidden layer frame, and a covered or
``base_eol`` pixel in a window row while the rest of the previous layer line is still being dropped. The
first layer pixels of a frame are ready about ``W + 54`` cycles after the previous frame's last pass has
ended, which streams its whole band (about ``W + 50`` in release 1.2, whose layer path is four stages
shorter), because the line buffers are primed first. A panel's vertical blanking
covers this, so a base stream paced like the output (one pixel in four clocks) with some blanking between
frames is never held. The pipe takes one source pixel per clock into the filters, and two per clock at 2:1
vertical downscale, and gives at most one output pixel per clock.

Reset
-----

``rst_n`` may fall and rise at any time, and must stay low for at least two cycles of a running ``clk``. The
block samples it through a synchronizer, so every port changes only on a rising edge of ``clk``, in a reset
too. Counting from ``E1``, the first edge at which the synchronizer sees ``rst_n`` low (the first or second
edge after it falls at the pin):

* ``tile_ready``, ``base_ready``, ``status_valid`` and ``out_valid`` fall on ``E3``.
* Every other register takes its reset value on ``E4``.

Counting from ``R1``, the first edge at which the synchronizer sees ``rst_n`` high again, the block leaves
reset on ``R3``, and the four outputs can rise from ``R4``. ``scan_mode`` holds the synchronized reset
inactive. There is one clock and one reset domain.

At power-up the four outputs are unknown until ``E3`` of a running ``clk``. In releases 2.2 and earlier they
fall as soon as ``rst_n`` falls, without a clock edge, and the block leaves reset on the second edge after
``rst_n`` rises.
