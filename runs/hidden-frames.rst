Hidden layer frames
===================

Bench run ``test=hidden`` failed on the RTL of 1982fc9: a layer frame wholly below its base frame was
dropped at one pixel a clock after the next ``base_sof``, and that base frame waited for the drop.

::

    ERROR ... test hidden: sof of base frame 4 offered at cycle 43851 is not at the output 7 cycles later, limit 6
    (with the limit lifted in a scratch copy of the bench: 3,005 cycles)

Cause and fix
-------------

The block sees a base frame's end only at the next ``base_sof``, so the rest of a layer frame that lies
below its base frame still went through the whole pipe, one pixel a clock, before the next frame could
start. The blend now reports a ``base_sof`` that waits for an unfinished layer frame, with that frame's
number, and the sequencer abandons the frame when it is its own current one and its end marks are not out
yet. It emits one pixel with the end marks, which the blend's existing drop empties the FIFO up to, and
releases the frame's remaining bands as they fill (5cfc453).

With the fix the same base frame waited 400 cycles. Of those, the rest of the hidden frame (three bands of
64 beats) and the next frame's first band came through the fill side at eight beats in nine clocks, and the
next frame's priming and first emit took 111 clocks after that band's last beat. A bound on the hidden
frame's rest alone cannot hold, since the next frame's first band follows it on the same stream, so the
specification now states the rule that the block meets: that ``base_sof`` at the output within ``W + 64``
clocks of its own first band's last beat, the tile port's first beat within nine clocks of the offer, and
then at most one refused clock in nine. ``test=hidden`` checks it in seven parts at 2ab2707, all passing:

.. list-table::
   :header-rows: 1

   * - Part
     - Wait from the offer (cycles)
     - From the band's last beat (limit)
     - Beats taken in clocks
   * - ``below``, wholly below, tiles ahead
     - 400
     - 111 (128)
     - 253 in 290
   * - ``slow_tiles``, tiles paused, then with gaps
     - 334
     - 79 (96)
     - 167 in 256
   * - ``new_settings``, writes behind the next first row
     - 551
     - 95 (112)
     - 436 in 457
   * - ``swap``, 2:1 with both banks full
     - 256
     - 111 (128)
     - 125 in 146
   * - ``reset``, the frame after a reset in the abandonment
     - 224
     - 79 (96)
     - 125 in 146
   * - ``in_fifo``, next band already in
     - 12
     - before the offer (96 from the offer)
     - 
   * - ``in_fifo``, next tiles held until the offer
     - 126
     - 79 (96)
     - 39 in 48
   * - ``disabled``, a disabled frame still arriving
     - 269
     - 79 (96)
     - 167 in 191

Every other frame start in every part reached the output in 4 cycles. The run was seen failing with the
blend's report tied to 0, with the sequencer comparing frame numbers wrongly, and with the bound cut to
``W + 40``.

Left open in release 1.0, fixed in release 1.1
----------------------------------------------

Part ``swap`` showed that the frame after a hidden one, started without the head start that the blanking gives
the layer, misses 21 panel slots in its second line at 2:1. The two base pixels taken during the wait stay
in the output skid for the rest of the frame at the panel's pace, and the full skid holds the whole pipe,
layer side included, about half the time. The interface counts a missing layer pixel as back-pressure, so no
rule was broken, and the release 1.0 bench printed the count rather than failing on it.

Release 1.1 fails the bench on any missed slot and fixes the case by pacing the base side after a held frame
start (DR-21, ``eco/rtl.patch``). Two other fixes were tried on the bench first and not taken:

.. list-table::
   :header-rows: 1

   * - Change
     - Part ``swap``, slots missed
     - Frame starts
     - Why not taken
   * - Announce a frame only once the layer FIFO is full or holds its end mark
     - 20
     - up to 45 clocks later; part ``new_settings`` 124 clocks after its first band, limit 112
     - the layer side still ran at half rate
   * - Hold a second base pixel out of the base skid behind a waiting ``base_sof``, with the FIFO rule
     - 15
     - as with the FIFO rule
     - one pixel of backlog still filled the skid
   * - Let the layer side run free of ``pipe_en``
     - 0
     - unchanged
     - breaks the requirement that the one enable holds every pipeline register
   * - Pace the base side after a held frame start (taken)
     - 0
     - unchanged
     - 

The runs and the ECO that carries the change are in ``runs/release-1.1.rst``.
