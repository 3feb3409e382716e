Design review
=============

The plan was reviewed before design work by engineers who had no part in it and worked from the
requirements and the plan alone. Each finding below came with a concrete failing case, and the plan was
fixed for all of them. The last column names the run or check in this project that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - At 2:1 vertically the filter emitted only on every second source line, so the layer came in line bursts. With the output paced at one pixel in four, the layer FIFO needed about 180 entries or the base waited up to 478 cycles
     - high
     - One output line per pass, with up to two new lines streamed side by side through two serializers
     - Bench run ``test=panel`` (output and base stream paced at one pixel in four with blanking between frames, base latency at most six cycles, no missed output slot)
   * - DR-02
     - One staged configuration was taken at three different times, so with one-band frames a frame drained with the next frame's settings
     - high
     - The staged values are pending from the tile frame start until the sequencer takes them, and writes wait meanwhile. The blend's fields go through a two-entry queue popped at base frame start
     - Bench run ``test=config`` (one-band frames, configuration written for every frame)
   * - DR-03
     - A window overhanging the base frame, or wholly outside it, left layer pixels unpopped, so later lines shifted or the tile stream locked
     - high
     - Layer FIFO entries carry line and frame end marks. The blend drops the rest at base ``eol`` and frame end and sets ``clipped``
     - Bench run ``test=window``
   * - DR-04
     - ASAP7 scan flops have no reset pin, so a synchronizer built from them asserted two edges late and lost beats
     - medium
     - Asynchronous assertion and synchronous release. The handshake registers clear asynchronously and scan through a mux, and only the two synchronizer flops are off the chains
     - Bench run ``test=reset``; scan shift simulation through every chain
   * - DR-05
     - The transposer still reads a frame's last tile while the next frame's first tile is written, so that tile used the new rotation
     - medium
     - Rotation and band width travel with every tile, and the array's direction alternates regardless of frame boundaries
     - Bench run ``test=rotation`` (alternating rotations back to back, odd tile count)
   * - DR-06
     - At a step of 1/4 one injected pixel gives four emits, and credits were checked only on injection, so the layer FIFO could overflow
     - low
     - One credit for every emitted layer pixel
     - Bench run ``test=steps`` with long ``base_valid`` gaps; FIFO overflow assertion in the RTL
   * - DR-07
     - The kit's macro models OR writes into a word and give X without a read, so the third band read band 0 ORed with band 2
     - medium
     - The project's own macro models overwrite. A read is issued only with ``pipe_en`` high and captured in the next cycle
     - Bench run ``test=workload`` (six bands under back-pressure) on the RTL and both netlists
   * - DR-08
     - Plane alpha was applied before the FIFO but taken with the blend's copy, so a fade used the previous frame's alpha
     - medium
     - Plane alpha is taken with the sequencer's copy
     - Bench run ``test=config`` (fade with a new plane alpha every frame)
   * - DR-09
     - A throughput goal of 0.99 relaxed one source pixel per clock without a derivation
     - low
     - With two-line passes the filters take two source pixels a clock at 2:1, and the goal is at least 1.0
     - Bench run ``test=workload``, figure ``source_pixels_per_clock``
   * - DR-10
     - 1.6:1 read as width to height gave a core that cannot stack the 84 um macros
     - high
     - Height over width, as the flow's ``CORE_ASPECT_RATIO`` counts it
     - ``scripts/check_floorplan.py`` in CI (outline, aspect ratio, macro orientation, pin sides)
   * - DR-11
     - With the coefficient tables in the west strip, 2,300 to 2,800 wires crossed the macro columns on M6 against about 2,500 tracks
     - medium
     - Each coefficient table sits beside its filter and is written over a narrow bus, and bank 0's macro is selected before its read register, so about 800 wires cross
     - Trial global route with no overflow and its congestion map in ``runs/``
   * - DR-12
     - A 10 by 11 bit product with rounding, add and clamp in two blend stages was about 100 ps over the stage budget at SS
     - medium
     - Every product of 10 or more bits uses the two-stage multiplier, and the blend has three stages
     - Placed timing at SS; base latency check in ``test=panel``
   * - DR-13
     - Registering ``pipe_en`` again in its replicas let the pipe push a third pixel into the two-entry skid
     - medium
     - Only the full flag is replicated, each copy with the same next state from the port
     - Skid-depth assertion in the RTL; bench run ``test=stalls`` with ``out_ready`` low for one, two and three cycles
   * - DR-14
     - Macro columns drawn 33 um wide instead of 33.25, and no budget for macro input hold and scan-shift hold buffers
     - low
     - Columns at 33.25 um, buffers in the budget, macro clock pins early within the skew window
     - Hold at FF in the first full pass; the skew and utilization reports
