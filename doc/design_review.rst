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
     - Asynchronous assertion and synchronous release. The handshake registers clear asynchronously and scan through a mux, and only the two synchronizer flops are off the chains. Replaced by DR-73 on the main line: the ports close one edge before the logic resets, so no beat is taken while it is in reset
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
     - Bench run ``test=workload``, figure ``source_pixels_per_clock`` and the lowest rate over a 360-clock window across each bank swap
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

Second review
-------------

A second reading of the plan found six more cases. For each we wrote a directed bench part or run and ran it
on the frozen RTL (commit ``1982fc9``). Five held already, and each of those parts was seen to fail on a copy
of the RTL with the guarding line broken. The sixth failed and was fixed in the RTL (DR-19, commit ``5cfc453``, where the RTL is now frozen). The parts of
``test=frames`` and ``test=hidden`` run one after another with a reset between them, since the bench may have
twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-15
     - A configuration write right behind a frame's first row waits while the staged copy is pending. If the sequencer took the copy only once that frame's first band was full, the band could never fill behind the waiting write, and the tile port would hang
     - high
     - Already handled: the sequencer takes the copy as soon as the previous frame has left the filters, before any bank of the new frame is full
     - ``test=frames``, part ``pending_write`` (720-pixel first band, the writes right behind its first row)
   * - DR-16
     - Bands that no output line reads (a clamped vertical step, or an output height that crops the source) are never written into a line buffer, so a release tied to that would keep both banks and hang the tile port
     - high
     - Already handled: after its last pass the sequencer waits for every band of the frame and releases the rest unread
     - ``test=frames``, part ``unread`` (step 0xAAAB clamped to 2.0, two crops, a last band that arrives after the frame's output)
   * - DR-17
     - A base frame can start before its layer frame, or while the layer's first band fills, so the blend queue is empty at ``base_sof``. Going on without an entry would misalign every later frame
     - medium
     - Already handled: the ``base_sof`` pixel is held before the blend until the frame's entry is queued and the previous layer frame has ended. The interface now says that the sof and one more pixel enter the base skid before ``base_ready`` falls
     - ``test=frames``, part ``pairing`` (late tile frames after reset, a disabled first layer, windows and sizes that change every frame)
   * - DR-18
     - Back to back, the next frame's first band is in its bank when the last column of a frame is issued, so taking the new plane alpha and tables at once would change them under that frame's last pixels
     - high
     - Already handled: the sequencer takes the new values a fixed drain count after its last emit, when the last pixel is past the plane-alpha multiply
     - ``test=frames``, part ``handover`` (1:1, no gap on any stream, a new alpha and new tables on every frame)
   * - DR-19
     - A layer frame wholly below its base frame is dropped only at the next ``base_sof``, one pixel a clock, so the next base frame is held for about as many clocks as the hidden frame has pixels and the panel underruns
     - high
     - Fixed: the sequencer abandons a hidden frame and releases its remaining bands as they fill, so the next base frame waits only for its own first band, by the rule in :doc:`spec` (Layer and blend). Disabled layer frames are already dropped as they arrive
     - ``test=hidden``, seven parts: ``below`` (wholly below, tiles ahead), ``slow_tiles`` (tiles paused, then with gaps), ``new_settings`` (writes behind the next frame's first row), ``swap`` (2:1, both banks full), ``reset`` (reset during the abandonment), ``in_fifo`` (8 x 2 layers already in the FIFO), ``disabled`` (a disabled frame still arriving)
   * - DR-20
     - With one-band frames a frame can sit whole in its bank with the copy pending when the next frame's first row arrives. Accepting that row would let the writes behind it change the staged values that the frame still needs
     - high
     - Already handled: the tile port holds a frame's first row, as well as writes, while the copy is pending, and the transposer empties its last tile without a further beat
     - ``test=frames``, part ``short_frames`` (the next settings right behind a first row that follows a whole one-band frame)

Release 1.1
-----------

Release 1.0 left one case open, and its fix changes how the blend feeds the output, so it was read against the
specification by reviewers who had no part in it before the RTL changed. A first proposal let the layer side
of the pipe run free of ``pipe_en``. It fixed the case, but the review showed that it breaks the requirement
that the one enable holds every pipeline register, and it was dropped. The review of the pacing rule that
replaced it found four faults in its first form, all fixed before the RTL changed: counting a take on the last
edge instead of the takes of the last four clocks gave seven cycles of latency with no back-pressure, lost a
third of the output slots at one pixel in two, and kept the skid full when pacing began with three or more
pixels in flight; and the count read ``pipe_en`` inside the blend's issue logic, which a register now avoids.
It also found claims in the first text (no frame starts later, only base-port throughput is lost) that did not
hold, and they were taken out.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-21
     - After a hidden layer frame, the next base frame starts late, and with the output paced like the panel the two base pixels taken during the wait stay in the output skid for the rest of the frame. The full skid holds the whole pipe about half the time, and at 2:1 the layer falls behind: 21 panel slots missed in the frame's second line
     - high
     - Fixed: a held frame start is paced, so a base pixel goes towards the output only while no more pixels are on their way than the output took in the last four clocks (:doc:`spec`, Layer and blend). Announcing the frame only once the layer FIFO was full still missed 20 slots and was not taken. The main line paces every frame (DR-79)
     - ``test=hidden``, which now fails on any missed panel slot: ``swap`` (2:1, 21 slots missed before the fix), ``twice`` (two hidden frames in a row), ``short`` (frames of fewer pixels than the FIFO holds and of one line), ``next_disabled``, ``back_pressure`` (``out_ready`` low 100 cycles inside the wait), ``new_settings``, ``reset``; the count of pixels on their way is checked against the stages by an assertion

Release 1.2
-----------

The plan of release 1.2 (power recovery by gating the SRAM clocks and more registers) was reviewed before
any design work, and three of its findings changed it: DR-22 to DR-24. The specification change that
followed was then read against the requirements, before the RTL changed, by a reviewer who had no part in
it, who worked the cases through the release 1.1 RTL and the kit's Liberty tables. That review found one
serious fault, the power budget, and five smaller ones, DR-25 to DR-30. All six were fixed in the
specification before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-22
     - A target of 48 mW was out of reach. The sign-off figure adds the IR estimate (27.0 mW) to every macro whatever its activity, the clock pins cost 27.9 mW, and gating them at the workload's duties leaves about 56.4 mW. Input isolation can save at most 0.35 mW
     - serious
     - Fixed: target set at 55 mW from release 1.1's measured breakdown, input isolation dropped
     - Release 1.1's breakdown and each macro's duty in ``runs/power.rst``; sign-off ``power`` on release 1.2
   * - DR-23
     - An ``ICGx1`` as the last stage before a macro clock pin gives 179 ps and a 357 ps transition at SS, beyond the model's 227 ps table. Tapped where the trim buffer was, the macro pins move about 128 ps later (skew over 80 ps, macro input hold about -45 ps at FF). Tapped earlier, a same-cycle enable from ``pipe_en`` misses setup by about 84 ps
     - serious
     - Fixed: the gate is an ``ICGx4`` or larger, sized to trim its pin, and its enable is a register loaded one cycle ahead with a superset of the access, checked by an assertion in each wrapper
     - Sign-off ``slack`` (gating checks) and ``electrical`` at the macro clock pins; ``make skew`` with the macro pins; hold at the macro inputs at FF; ``a_access_enabled`` in every bench run
   * - DR-24
     - A register with a synchronous reset behind a gate enabled only by its write keeps its value through a reset: plane alpha written to 0x80, then ``rst_n`` low for two cycles in mid-frame, reads back 0x80 instead of 0xFF
     - serious
     - Fixed: such a register's gate is enabled by its load condition OR the reset, or it stays ungated
     - Bench ``test=reset``, which reads the configuration back after a reset in mid-traffic; ``make gated-reset``, which checks every newly gated register with a reset after each reset of that run
   * - DR-25
     - The register gates cannot give the last 1.4 mW. The 766 flops moved behind gates draw at most about 1.2 mW even if each took an average share of all power outside the macros, so the block would land at about 55.5 to 56 mW
     - serious
     - Fixed: release 1.1's power was measured per group from its sign-off run (the 766 flops draw 1.07 mW), and the clock tree is now built of buffers sized by load, which takes about a fifth of the tree's 7.0 mW
     - ``runs/power.rst``; sign-off ``power`` on release 1.2
   * - DR-26
     - The specification had no power target and no budget, so the miss of DR-25 could not be seen from it
     - moderate
     - Fixed: a power budget from release 1.1's figures, each item's saving and the 55 mW target (:doc:`spec`, Budgets)
     - Sign-off ``power`` on release 1.2
   * - DR-27
     - The enable rule did not say that a rotation-buffer macro's enable is decoded for that macro. One enable for a bank raises each macro's duty from 7.8% to 15.7% and costs 1.5 mW
     - minor
     - Fixed: the decode on the bank and on address bits 9:8 is stated (:doc:`spec`, Memories)
     - Each macro's clock duty in the sign-off activity of release 1.2 (``runs/power.rst``)
   * - DR-28
     - The enable of ``u_status_gate`` was ``queue_pop``, which takes ``status_ready`` straight from the port, so a port input would end on a clock gate that sits well ahead of the flops
     - minor
     - Fixed: that gate opens on ``queue_count != 0``, and ``status_data`` keeps ``queue_pop`` as its load condition
     - Sign-off ``slack`` (gating checks); bench ``test=registers`` and ``test=config``
   * - DR-29
     - The text said that a macro's chip enable is low during a reset. On the first edge after ``rst_n`` falls, the slot and write registers still hold their values and a macro can be accessed
     - minor
     - Fixed: the text now says that the enable registers cover that edge too, and the wrapper's assertion is turned off only in test mode, not by the reset
     - ``a_access_enabled`` in every bench run, ``test=reset`` among them
   * - DR-30
     - Text of release 1.1 contradicted the change: every gate an ``ICGx1`` enabled by the pipe enable copies, and the coefficient tables' registered clear given as the model for a reset on a gate enable
     - minor
     - Fixed: the clocking text names both kinds of gate and their enables, and says that the reset reaches the new enables from the synchronizer's flop as a timed path
     - Sign-off ``slack`` (gating checks from the reset)

Release 2.0
-----------

The plan of release 2.0 (the 1.3824 GHz speed grade) was reviewed before any design work by a reviewer who
had no part in it and worked from the requirements, the plan, this specification, the RTL and the run
record of release 1.2. The review found three serious faults and a minor one, DR-31 to DR-34, and the plan
was fixed for all of them before the specification changed. Nothing in the requirements was eased. The
reviewer also recomputed and found sound the clock arithmetic, the scaled port budgets and the slack
estimates, the power scaling to about 63.5 mW with the macros at 4.2 and 2.4 mW, the two-entry skid with a
five-cycle base path, the line buffers' write-to-read margin, and the 1.6:1 outline around the 253 um macro
columns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-31
     - The coefficient-broadcast class, about -112 ps at 0.723 ns, ends at the first-stage product registers of the 40 filter multipliers, and each coefficient register drives only its own multiplier already. A second coefficient register with the phase selected a stage earlier leaves all of the failing logic, the first stage of ``dpp_mul``, in place, so the class stays near -100 ps and a few hundred flops are added for nothing
     - serious
     - Fixed: the second coefficient register was dropped, and the first stage of ``dpp_mul`` is cut (three stages), the blend's multiplier taking the extra base-path cycle. The trial placement had put the class at only -8.4 ps before repair, but the placement of the first full pass put it at -100 ps, so the cut was taken after that pass (:doc:`spec`, Pipeline stages at 0.723 ns)
     - Path classes of the trial placement and of each later placement (``runs/trial-0.723.rst``, ``runs/release-2.0-first-pass.rst``); the coefficient-broadcast class of ``make flat-timing`` at SS and FF in every full pass
   * - DR-32
     - ``DRAIN`` is a fixed count (16 enabled edges after the last emit at ``HTAPS`` 6) that takes the next frame's plane alpha and tables one edge after the last layer pixel samples the alpha. With two stages added between the emit and the layer FIFO and ``DRAIN`` unchanged, each frame's last layer pixel is scaled by the next frame's alpha, and the one-band run with a new alpha on every frame reports a mismatch. ``ANNOUNCE`` is a fixed distance of the same kind
     - serious
     - Fixed: ``DRAIN`` and ``ANNOUNCE`` are derived from one stage-count parameter shared with the filters and the layer FIFO
     - Assertion that no layer pixel is scaled by another frame's plane alpha or coefficients; bench runs ``test=config`` and ``test=frames`` with a new alpha and new tables on every frame
   * - DR-33
     - Added latency had no budget. After a ``base_sof`` ends a hidden frame, release 1.2 refuses the tile port for 8 clocks against a limit of 9, so two more registers on that chain fail ``test=hidden``. A credit comes back about 21 cycles after its emit, so beyond 11 added cycles the 32 credits hold the layer below one pixel a clock. A frame start after a hidden frame takes ``W + 47`` of the ``W + 64`` clocks allowed
     - serious
     - Fixed: at most 11 added cycles on the emit-to-credit loop (or a deeper layer FIFO), at most 17 on the frame-start path, and none on the abandon chain, where the base stage goes after the window test and ``hide``, ``credit_return`` and ``release_valid`` stay single registers (:doc:`spec`, Latency budgets)
     - Locked bench runs ``test=hidden`` and ``test=workload``; their three figures (throughput, frame start and refused clocks after a hidden frame) reported for both releases by ``make compare-release``
   * - DR-34
     - Comparing every output with release 1.2's RTL fails on a correct design in ``test=reset``. The reset falls on the first busy cycle after 200 and 500 output pixels, which moves with the depth of the pipe, so the two releases lose different amounts
     - minor
     - Fixed: outputs are compared up to the last transfer before each reset and from its end on, and the counts lost in each reset are reported for both releases
     - ``make compare-release`` on all twelve bench runs

The specification change that followed the trial (no stage added, copies of the full flag, the read select
and the transposer's ready, and the derivation of ``DRAIN`` and ``ANNOUNCE``) was read by a second reviewer
with no part in it before the RTL changed. The reviewer rebuilt the trial, took it through routing and the
sign-off timing, power and clock checks (+16.3 ps of setup at SS, +8.1 ps of hold at FF, 63.7 mW), and
reported two serious faults and five minor ones. The reviewer found sound the clock and stage arithmetic,
the port shares, the power scaling, the full-flag copies against every invariant of the skid, and the three
latency budgets as measured.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-35
     - ``DRAIN`` and ``ANNOUNCE`` follow ``PRODUCT_STAGES``, but the fallback rules also allow an adder tree to be split. Two more stages in the layer path with the counts unchanged scale each frame's last pixels by the next frame's alpha, and ``test=config``, ``test=frames`` and ``test=hidden`` fail
     - serious
     - Fixed: the sequencer names the stage count of each unit of the layer path (serializers, vertical filter, horizontal filter) and adds them, so a split is added to its unit's count. The assertions that no layer pixel meets another frame's alpha or tables do not use the counts, and fail in ``test=config`` and ``test=frames`` when a count is short. ``DRAIN`` keeps one spare edge, because a take on the sampling edge itself is still correct
     - ``a_alpha_between_frames``, ``a_take_after_columns`` and ``a_take_after_emits``, seen to fail with ``DRAIN`` two edges short and with ``PRODUCT_STAGES`` 3 against the old constants; all twelve bench runs pass
   * - DR-36
     - ``make flat-timing`` stopped on the 0.723 ns netlists at an adder cell whose unused carry output has no net, so the coefficient-broadcast result could not be produced and ``make signoff`` failed
     - serious
     - Fixed: the walk follows only outputs that drive a net
     - ``make flat-timing`` in the first full pass, all five classes at SS and FF
   * - DR-37
     - The class table stops at placement with ideal clocks. After repair the limiting class is the multipliers' first and second stages, which the plan leaves to the repair, and the table shows no clock-gate enable class although the gates' clock pins come about 90 ps ahead of the flops
     - minor
     - Fixed: the specification gives each class's sign-off slack from the first full pass, and the cut of ``dpp_mul`` is triggered by the coefficient-broadcast class missing at sign-off after the ECO round
     - ``make flat-timing`` on the sign-off parasitics in every full pass
   * - DR-38
     - DR-31 said the multiplier is cut and the review approved a five-cycle base path, while the specification after the trial adds no stage and keeps four cycles
     - minor
     - Fixed: DR-31 records what the trial and the first full pass showed, and the cut was taken after the first full pass, with the five-cycle base path
     - This table; ``make compare-release`` (worst base latency 5 cycles in ``test=panel``)
   * - DR-39
     - The 70 mW power budget and the five-cycle base latency had no check that fails
     - minor
     - Fixed: a ``power_mw`` goal of at most 70 in the sign-off configuration, and ``make compare-release`` fails when release 2.0's worst base latency in ``test=panel`` is over 5 cycles (seen to fail with a limit of 3)
     - Sign-off ``goals``; ``make compare-release``
   * - DR-40
     - The reset class misses by 106.8 ps on a global route before repair, beyond the 5% rule, and no fallback rule applies to it
     - minor
     - No RTL change: a register stage on ``rst_sync_n`` would release the port registers a cycle before the logic behind them, and a second synchronizer flop would be a third flop off the scan chains. The repair's buffering closes it, and the first full pass meets setup at every endpoint
     - Sign-off ``slack`` in every full pass
   * - DR-41
     - The integration notes still gave the 0.868 ns port budgets and the IR share of release 1.2, the specification about 12,000 flops against 15,019, and the class table's endpoint counts did not add up to the run record's
     - minor
     - Fixed: the integration notes give release 2.0's budgets, drop and power from the first full pass, the flop count is the synthesized one, and the table counts every class
     - This review
   * - DR-42
     - The release 2.2 flag was to be set from the blend's ``hide``. In the bench's window run, a 32 x 16 layer at (30,14) over 48 x 24 base frames is cut at the bottom, so ``hide`` rises and the flag is set for an ordinary clip, while a layer at (50,2), wholly right of the 48-pixel lines, ends before the next ``base_sof``, so ``hide`` stays 0 for a frame of which nothing was shown. ``hide`` is also a level that lasts until the end mark is dropped
     - high
     - The flag is ``unseen``, set when a layer frame with ``layer_enable`` 1 ends with none of its pixels blended. A bit in the blend, ``frame_seen``, is set on a covered pop and cleared when the frame's end mark leaves the layer FIFO, and the drop of an end mark while it is 0 sets the flag (DR-52). This belongs to release 2.2
     - Release 2.2's bench run ``test=window`` (windows wholly right of, below and inside the base frame, a bottom clip, a disabled layer); ``make compare-release``
   * - DR-43
     - A metal change is drawn on release 2.1 rebuilt from its commit. If one legalization move differs in the rebuild, the new wires go to cell places that are not on the wafer, and ``frozen`` with ``base_layers`` still passes, because it compares against the same rebuild
     - high
     - At release a digest of the final DEF's components (names, masters, places, orientations, fill) and of the GDS base layers is committed with its generator, and the metal-only ECO stage checks the rebuilt base against it before it edits anything
     - ``make base-digest-test`` (one cell moved in the DEF, one in the GDS, both fail), and the check at the start of ``make metal-eco``
   * - DR-44
     - The locked bench reads ``STATUS`` in its window run with bit 4 unmasked and expects 0, and the comparison with release 1.2 compares every status word, so release 2.2's RTL would fail both
     - minor
     - The bench is unlocked for release 2.2 and locked again once it passes on the new RTL, and the comparison with release 1.2 masks ``STATUS[4]`` only, by a bench plusarg given to the release 1.2 tree (DR-50). This belongs to release 2.2
     - Release 2.2's bench run ``test=window``; ``make compare-release``
   * - DR-45
     - A trial with two gates in one island proves little. The router also moves neighbouring wires and clock trunks, ``base_layers`` sees no wires, and a metal-only change cannot add hold buffers
     - minor
     - The trial links a spare flop beside the blend's window-test registers with spare gates beside the configuration registers across the macro columns. It must pass ``frozen`` with ``base_layers``, ``slack`` and ``clocks`` (hold at least 6 ps at FF), and the changed layers and any moved clock wiring are listed
     - The metal-only ECO trial in the release 2.1 run record
   * - DR-46
     - Read literally, "inputs tied" leaves the spare flops off the chains, because the stitcher takes only scan flops whose ``SI`` is open and ``SE`` is connected only on the flops that the swap makes. The scan flop has only ``QN``, which is the chain link
     - minor
     - A spare flop has ``CLK`` on ``clk`` before the tree, ``SE`` on ``scan_en`` and only ``D`` tied, and ``SI`` is left for the stitcher, which runs after the spare stage. A change that uses the flop rewires ``D`` and adds loads on ``QN``
     - ``make scan-sim`` and the chain lengths with the spares in, and the spare check after every stage of the flow
   * - DR-47
     - The plan asked for release 2.0's margins or better and also for +15 ps and 6 ps, while release 2.0 had +20.1 and +8.1 ps
     - minor
     - The bars are stated once. Setup must be at least +15 ps at SS and hold at least 6 ps at FF in both modes
     - Sign-off ``slack``
   * - DR-48
     - Spare cells serve no function in release 2.1, against the requirement that every cell serves the function
     - minor
     - The specification gives the reason. The spares are kept for metal-only changes of the taped-out block, and they are counted and reported apart from the function's cells
     - ``make spare-report`` in the release 2.1 run record

Release 2.2
-----------

The plan of release 2.2, which adds ``STATUS[4]`` (``unseen``) as a metal-only change on release 2.1's
spares, was reviewed in the same way. The review found three serious faults and five minor ones, and the
plan was fixed for all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-49
     - The plan added a bench run for the new cases, but the design description already lists twelve runs (``workload`` to ``hidden``) and sign-off allows twelve at most, so its design check would fail
     - serious
     - The new cases join existing runs: the table's cases, a disabled frame, a 1 x 1 layer and a clear in ``test=window``, the resets in mid-traffic and the read in the first cycle after a reset in ``test=reset``, and the write of 1 in the cycle of a set in ``test=registers``
     - Sign-off ``design`` and ``bench`` on release 2.2
   * - DR-50
     - ``make compare-release`` runs the working bench on release 1.2's RTL and fails any run whose log does not end in the bench's pass. In ``test=window`` a 32 x 16 layer at (50,2) over 48-pixel lines sets ``unseen`` in release 2.2, release 1.2 reads bit 4 as 0, and its run fails. Masking bit 4 in the comparison cannot help
     - serious
     - A bench plusarg masks ``STATUS[4]`` in the bench's own checks. The comparison passes it to the release 1.2 tree only, and masks that bit and nothing else
     - ``make compare-release``, all twelve runs equal
   * - DR-51
     - Rewriting ``rtl/`` and ``tb/`` on the main line would leave no rebuild of the frozen database. For an ECO the frozen design's RTL and scripts stay as they are, and an RTL or test change is a patch in ``eco/`` with its own sign-off configuration
     - serious
     - The main line stays at release 2.1. The patches in ``eco/`` are applied to a copy, and ``eco/`` has its own design description and the configuration ``dpp-2.2``, whose ``[frozen]`` table is checked against the main line's rebuilt release 2.1
     - ``make signoff`` on a clean clone: the base digest check, the metal change and sign-off of ``dpp-2.2``
   * - DR-52
     - On the edge where a covered pixel pops a frame's end mark, ``frame_seen`` is both set and cleared. If the set wins, the bit stays 1 into the next frame, so after a frame inside the window a frame wholly below it does not set ``unseen``. A spare flop has no reset pin either, so a ``frame_seen`` left at 1 by a reset in mid-frame would hide the first unseen frame after it
     - minor
     - The clear wins, and the synchronous reset is part of the flop's D logic
     - ``test=reset`` (a reset with ``frame_seen`` at 1, then a frame wholly outside); ``test=window`` (a frame inside, then one below)
   * - DR-53
     - Only ``pipe_en`` (+109.0 ps at SS) was guarded, and not the clock-gate enables (+33.2 ps, 18 ps above the bar). The metal-only stage reroutes every net that gains a pin, whole, and in release 1.1 one gate added on ``go`` took a layer FIFO ring gate from +12.3 to -99.2 ps
     - minor
     - Before the edit, the stage's estimate lists the slack of every endpoint of each net to be rerouted, and a tap that would take one below the bar moves to another net. Register outputs are preferred
     - The metal-only stage's estimate; sign-off ``slack`` on release 2.2
   * - DR-54
     - The clear needs the ``STATUS`` write decode and ``config_value[4]``, which come from the tile input at the west edge, while the flag's island lies east of bank 1, so a rule that no edited net crosses the banks cannot hold
     - minor
     - A new net that crosses the banks goes through a spare buffer, and every existing net that is rerouted is listed with its layers
     - The metal-only stage's table of wiring
   * - DR-55
     - Only ``spare_blend_0`` lies beside the window-test registers. The other blend islands are east of the line-buffer column
     - minor
     - ``frame_seen`` goes in ``spare_blend_0``, ``status_flags[4]`` in ``spare_config_0`` and ``unseen_set`` in the unused spare flop nearest to both
     - The edit file in ``eco/``; ``make spare-report`` after the change
   * - DR-56
     - Asking that the mutants gain the new logic would need a mutant checker of the project's own, which sign-off's mutant check already is
     - minor
     - The four faults of the new logic (the set never fires, the set ignores ``layer_enable``, the clear ignores bit 4, ``frame_seen`` never clears) are ``[[fault]]`` entries with ``fails = "bench"`` in the sign-off configuration
     - Sign-off ``faults`` on release 2.2

Release 3.0
-----------

The plan of release 3.0, ``dpp1088`` for halves of 1,088 pixels, was reviewed in the same way before any
design work. The review worked from the requirements, the plan, the specification and interface, the RTL,
the flow's macro, grid, pin and placement scripts and the kit's views of the four macros, and ran nothing.
It found two serious faults and six minor ones, and the plan was fixed for all of them. Nothing of
``dpp1088`` has run yet, so the last column names the run or check that is to cover each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-57
     - The plan had a line buffer either read or written in a pass, so that a tail needed two accesses a slot. The sequencer in fact writes line ``m`` into the slot of line ``m - 3`` word by word after that word's read, in the same pass (``a_read_before_write``). At 2:1, and at 1:1 in every pass after priming, columns 1,024 to 1,087 then need two half-word reads and two half-word writes of one single-port tail in each slot of four columns, and a design built on the plan loses half-words or fires ``a_read_write_apart``
     - serious
     - The line store schedules the tail by column phase (1 reads the low half of word ``w + 1``, 2 writes the low half of ``w``, 3 reads the high half of ``w + 1``, 0 writes the high half of ``w - 1``), with two half registers loaded whatever ``pipe_en`` does, tail reads issued one cycle ahead of head reads, the tail's gate open through tail slots, and an assertion for each rule (:doc:`spec`, Tail schedule)
     - ``dpp1088`` bench runs at band widths 1,088 and 1,032 with stalls inside tail words on the write and the read side, and with vertical upscale at 1,088; the line store's assertions in every run; sign-off ``gatesim`` on both netlists
   * - DR-58
     - ``dpp1088`` holds ``dpp`` as ``u_dpp``, so every flat name gains a prefix. The pre-placement script stops unless exactly 256 registers match a name from its start, the spare stage finds no unit regions, and flat timing and the power groups match top-level names, so ``make`` on ``dpp1088`` stops before global placement. The bank extent was also taken from every macro named like a bank, so tails named that way would pull the crossing registers to the die's edge
     - serious
     - A column description of each design gives the hierarchy prefix and the macros of the bank columns. Every script reads its prefix and groups from there, and the bank extent comes from the bank columns only
     - CI's floorplan and placement checks on ``dpp1088`` from its first landing (the flow through global placement and ``scripts/check_floorplan.py``); the picture of the first placement
   * - DR-59
     - At the same core area 1.6:1 gives about 216 x 346 um, which leaves about 4 um above and below the 337.4 um bank column, so the columns do not force 1.7:1 as the plan said
     - minor
     - The aspect is chosen between 1.6:1 and 1.7:1 at the first placement and its detailed-route trial, and the specification gives the choice and its reason before the die goal is set
     - The first placement's run record; the die goal at RTL freeze
   * - DR-60
     - The plan judged the tails' dense pin faces by global route, which has tracks to spare across their 12.2 um data bands. Pin access and via staggering fail only in detailed routing
     - minor
     - The first placement is judged by a detailed-route trial of the tail faces, and the fallback to a fifth 256x256 in each bank is decided from its violations
     - The detailed-route trial of the tail faces in the first placement's run record
   * - DR-61
     - The plan counted on the drawn mutants to reach the tail logic, but the sign-off command makes the draw, and release 2.2's new logic got no mutant
     - minor
     - Four ``[[fault]]`` entries for the tail logic: a tail address off by one, the second half-word write dropped, a half register loaded only while ``pipe_en`` is high, and bit 10 of the band width ignored
     - Sign-off ``faults`` on ``dpp1088``
   * - DR-62
     - The plan said a bank word is one source column. The RTL writes word ``8t + l``, line ``l`` of tile ``t``, eight pixels of one line, which is what makes two reads every eight columns and the tail split at column 1,024 right
     - minor
     - The plan and the specification give the RTL's mapping (:doc:`spec`, Memories of dpp1088)
     - ``dpp1088`` bench runs at band widths 1,016, 1,024, 1,032 and 1,088
   * - DR-63
     - The plan put the new macros' simulation models in the wrappers. The models belong in ``sim/``, named under each macro of the sign-off configuration, and a model in the wrapper RTL would be synthesized as flops in place of the macro
     - minor
     - The models are in ``sim/`` beside the other two, and the wrappers hold the macros only
     - Sign-off ``design`` and ``gatesim`` on ``dpp1088``; the cell and macro counts after synthesis (sign-off ``size`` and ``macros``)
   * - DR-64
     - The plan stood each bank tail at the height of its driving registers, while those registers are spread over the column's height for the M6 crossing, so the two rules disagreed
     - minor
     - The crossing registers keep their spread, and each tail stands at the middle of its bank column's height with its buses fanning in
     - The detailed-route trial of the tail faces

The review found sound the four macro sizes and the macro area, the heights of the bank and line-store
columns and the column of five that does not fit, the word counts of banks and tails, the pixel rate and its
blanking, the throughput at 2:1 at any band width, a power estimate of about 73 mW against 80 mW, the
port budgets and macro estimates of the limits, the band-width clamps, and each tail's own clock branch.
It did not check the bench's run time against the sign-off limit, skew in the taller die, the static drop,
the standard-cell area at 0.868 ns, or detailed routing at the tail faces.

The specification change that followed (the section on ``dpp1088`` in :doc:`spec`, the band-width field in
:doc:`interface` and rows DR-57 to DR-64) was then read by a reviewer who had no part in it and saw only the
requirements and the change. That review found one serious fault and six minor ones, DR-65 to DR-71. The
serious one needed no change, for the reason given in its row, and the specification was fixed for the
other six.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-65
     - The requirements set each bank at three 256x256, bands of up to 720 pixels, three 256x128, nine macros and a 1440 x 3200 panel, and ask for one design without a comparison study. The change has ``make`` and ``make signoff`` build and sign off ``dpp1088`` (sixteen macros, 1,088-pixel bands), while ``dpp`` is only placed and CI runs both. The block of the requirements would then not be signed off again, and the hand-off views would be of a block that they do not ask for
     - serious
     - None. The 1,088-pixel part is the product requirement of release 3.0, for the inner panel named in the specification. ``dpp`` stays the nine-macro block of the requirements, signed off as release 2.2 (commit ``16e0568``) and rebuilt from that commit by ``make release-2.2``. The main line keeps ``dpp`` as the default configuration of the same RTL, runs its twelve bench runs and its ``unseen`` faults in CI, proves it equivalent to release 2.2 and records one placement of it from the main line's scripts. The repository holds one RTL in two configurations, which is not a comparison
     - The equivalence proof of ``dpp`` against release 2.2; ``make compare-release``; CI's bench on both configurations
   * - DR-66
     - The tail's clock gate was to stay open through every tail slot. At ``W`` = 1,032 or 1,088 the first tail reads, the low and high halves of word 256, are made at columns 1,021 and 1,023 in slot 255, a head word's slot. Read as slots 256 on, the gate's enable rises one cycle before column 1,024, after both reads, which then get no clock edge. Pixels 1,024 to 1,027 of line ``m - 3`` come out wrong and ``a_access_enabled`` fires
     - minor
     - The window is given in columns. For ``W`` over 1,024 the gate is open from column 1,020 (slot 255) through the last slot of the line, and it is open in the first slot of the next pass while a last high half waits (:doc:`spec`, Tail schedule)
     - ``a_access_enabled`` in each SRAM wrapper and the line store's assertions; ``dpp1088`` bench runs at band widths 1,032 and 1,088 with stalls inside tail words
   * - DR-67
     - No rule enabled the bank tails' clocks. The rule of ``dpp`` enables macro ``m`` when tile bits 6:5 (address bits 9:8) equal ``m``. Line 5 of column 1,050 is in tile 131, word 1,053 (``0b100_0001_1101``), whose bits 9:8 are 0, so macro 0 gets the edge and the tail that holds the word gets none
     - minor
     - The clock enables decode address bit 10 (tile bit 7). Macros 0 to 3 are selected by bits 9:8 while it is 0, and the tail while it is 1, for writes and reads (:doc:`spec`, Memories of dpp1088)
     - ``a_access_enabled`` in each SRAM wrapper; ``dpp1088`` bench runs at band widths 1,032 and 1,088 with stalls inside tail words
   * - DR-68
     - The macro clock-branch rule assumed columns of three, with the column buffer level with the middle macro's pin. A bank column now has four macros with clock pins at 0, 84.48, 168.96 and 253.44 um, so no macro is in the middle, and the line-store column has six, with pin gaps alternating between 22.08 and 84.48 um over 235.2 um. Nor did the change say whether the line-store tails share their column's branch
     - minor
     - The column buffer is placed at the middle of the column's span of clock pins, between the second and third macro of a bank column, and the branch is chosen and trimmed over all four or six pins. The line-store tails share their column's branch, and only the two bank tails get branches of their own. The layout's clock record gives the measured arrival spread, and no figure is given before it (:doc:`spec`, Floorplan of dpp1088)
     - ``make skew`` and sign-off ``clocks`` in the first full pass
   * - DR-69
     - The line store was to present release 2.2's interface of four-pixel words, which a tail word cannot meet at one edge. For word 260 (columns 1,040 to 1,043) a head word would land at the end of column 1,039. At that edge the low register holds half-word 8, but the high register still holds half-word 7 (pixels 1,038 and 1,039), and half-word 9 lands only at the end of column 1,040. A vertical filter that took the whole word there would take pixels 1,038 and 1,039 in place of 1,042 and 1,043
     - minor
     - The vertical filter takes each pixel of a tail word from the half register that holds it and never captures the word at one edge. The specification gives the edges between which each pixel is valid at the line store's output (:doc:`spec`, Tail schedule)
     - The line store's assertions; ``dpp1088`` bench runs at band widths 1,032 and 1,088 with stalls inside tail words
   * - DR-70
     - ``BAND_MAX`` 720 must give release 2.2's design, but the change did not say what the parameter removes. ``dpp`` names its line-buffer macros ``u_vfilter.u_line_ram[0:2]`` and ``dpp1088`` names them ``u_line_store[0:2].u_head``. With the line store always built, or the columns always 11 bits wide, ``dpp`` would gain renamed macros, wider counters, half registers and a tail, and both the equivalence proof against release 2.2 and the scripts of ``dpp`` that find macros by name would fail
     - minor
     - Widths come from ``BAND_MAX``. The line-store level, the tails, the half registers and the tail schedule exist only when it is over 1,024, so ``dpp`` keeps release 2.2's registers and macro names (:doc:`spec`, Names)
     - The equivalence proof of ``dpp`` against release 2.2
   * - DR-71
     - The die was said to be 14 to 17% taller than release 2.2's, but 348.8 / 305.10 = 1.143 and 359.6 / 305.10 = 1.179
     - minor
     - 14 to 18% (:doc:`spec`, Targets of dpp1088)
     - This review

The review recomputed and found right the macro areas of both designs, the two cores and the column
heights with the room above and below them, the bank mapping with its examples, the line store's word and
half-word counts, and the tail schedule in enabled cycles. That included both half registers under stalls
and horizontal upscale, the last high half waiting across priming, a frame change and a reset, and no bank
macro read and written in one cycle. It also found right the clamps of both parts, the port budgets, the
skew share, the stage margin, the power estimate of about 72.4 mW, the rates and the base latency.

The RTL of ``dpp1088`` changed the plan's hierarchy in one point, recorded as DR-72.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-72
     - The plan's line store held both parts of a line buffer, the head as ``u_line_store[0:2].u_head`` and the tail. ``dpp`` at ``BAND_MAX`` 720 has no line store, so its head would sit in the other branch of the same generate. Synthesis gives every generate block a name scope of its own, so that head would lose release 2.2's path ``u_vfilter.u_line_ram[0:2]``, which the equivalence proof against release 2.2 and the scripts of ``dpp`` need
     - minor
     - The head stays ``u_line_ram[s]`` outside any generate block in both parts. The line store holds only the tail, its schedule and the two half registers, stands beside the head and exists only above 1,024 (:doc:`spec`, Memories of dpp1088)
     - The equivalence proof of ``dpp`` against release 2.2

After the first full pass of ``dpp1088``, the reset was changed to be asserted on clock edges in both designs
(DR-73), and the change was reviewed in the same way (DR-74 to DR-78).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-73
     - ``out_valid`` and ``out_ready`` are high and ``rst_n`` falls about 150 ps before an edge. The synchronizer and, through ``rst_sync_n``, the clear pin of ``out_valid`` clear at once, so ``out_valid`` falls at the port inside the output side's setup window of that edge or the next. Some of its flops see a transfer and others do not. ``tile_ready``, ``base_ready`` and ``status_valid`` behave alike, and the chip's timing sees nothing, because the Liberty models give ``rst_n`` only a setup check
     - serious
     - The reset is asserted on clock edges. ``dpp_sync`` has three flops without a clear, the four handshake registers clear synchronously from ``rst_port_n`` one edge before the rest of the block resets, and every flop is on a scan chain (:doc:`spec`, Reset and scan). The interface gives the edges
     - Bench run ``test=reset`` (``rst_n`` falls between edges with ``out_valid`` and ``out_ready`` high, and no handshake output changes before the next edge; the outputs are low from ``E3`` and nothing transfers from ``E4``); ``make equiv-release``; sign-off ``crossings``
   * - DR-74
     - The synchronizer flops have no clear, so ``rst_sync_n`` is unknown until the third edge after power-up, and an assertion guarded by ``disable iff (!rst_sync_n)`` is not turned off by an unknown. In the bench's reset run 18 assertions failed on the first two edges, and 14 in ``make gated-reset``
     - serious
     - The guards read ``disable iff (rst_sync_n !== 1'b1)``
     - Every bench run; ``make gated-reset``
   * - DR-75
     - ``make xcheck`` on ``dpp1088`` found the four handshake outputs unknown at cycles 4 and 5, because from power-up they hold their state until ``E3``. The integration notes did not say so
     - medium
     - The integration notes state it and ask the units beside the macro to stay in reset that long. The four-state check judges the outputs from ``E3``
     - ``make xcheck``
   * - DR-76
     - The specification and the README still said that the main line's ``dpp`` is release 2.2's RTL, although it shares the new reset
     - medium
     - Both name the reset as the one difference, and the equivalence proof against release 2.2 makes that change in release 2.2's copy and fails without it
     - ``make equiv-release``; ``make compare-release``
   * - DR-77
     - The documents said that the data of a transfer on ``E1`` to ``E3`` is lost, but a pixel or status word taken then is delivered
     - minor
     - Only tile and base beats taken up to ``E3`` are lost
     - Bench run ``test=reset``, which checks the pixels and status words taken on those edges
   * - DR-78
     - The integration notes gave ``rst_n`` a setup check in the Liberty models and let it be asserted asynchronously, without saying what the chip does with that check
     - minor
     - The check bounds only the wire inside the macro, and an asynchronous source gets a false path or a maximum delay at the chip
     - This review

After ``dpp1088`` was signed off, a frame that starts on time was found to miss panel slots while the base
stream is ahead of the output, recorded as DR-79. The first fix paced every frame from its start, and a
probe of that rule with other output patterns found DR-80 and DR-81 before it was laid out; DR-82 came from
the same probe and is not a fault of the pacing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-79
     - Only a held frame start armed pacing, and the next start that was not held ended it. With the output at the panel's pace and the base stream ahead of it, the base pixels then filled the output skid, which held the whole pipe three clocks in four, and at 1:1 the layer fell behind at each line start. A 720 x 8 frame at 1:1 after a held 2:1 frame, fed by a source that keeps the panel's pace and so offers its backlog back to back, missed 6 slots, one a line from its third line. With a source that always has its next pixel, four frames, one of them at 2:1 on both axes, missed 21 on release 2.2's RTL
     - high
     - The base stream is paced in every frame while the output holds pixels (:doc:`spec`, Layer and blend). Releases 1.2 and 2.2 keep the earlier rule, and the integration notes give the case and what the mixer can do about it
     - Bench run ``test=panel``, parts ``backlog`` and ``ahead`` (no missed panel slot, with the output stopped for 100 clocks in a 1:1 frame, and a frame at 2:1 on both axes); part ``pacing`` of ``test=hidden``; ``make equiv-release``, whose proof needs the change made in release 2.2's copy
   * - DR-80
     - With pacing armed at the frame start and the histories counting only ``out_ready``, an output that was empty with ``out_ready`` low counted as one that took nothing. With the layer disabled and ``out_ready`` rising four clocks after a ``base_sof``, a pixel waited in the base skid with no pixel at the output: base latency 9 cycles, against the limit of six without back-pressure
     - high
     - Pacing acts only while the output has held a pixel in the last five clocks
     - Bench run ``test=panel``, part ``full_rate`` (``out_ready`` low until three clocks after frame 1's ``base_sof``, worst latency 5)
   * - DR-81
     - Pacing ended for the rest of the frame once the output took on two edges in a row. At the panel's pace with one such pair in a 1:1 frame and the base stream ahead, the frame then missed one slot a line, 5 in all
     - medium
     - The end is gone. Pacing follows the output's holds, so it stays off for an output that takes every pixel and comes back as soon as the output holds one. The slot right after the early take can find the output empty, since its pixel left early
     - Bench run ``test=panel``, part ``ahead`` (one pair of takes in its 1:1 frame, 0 slots missed apart from that one)
   * - DR-82
     - A base line shorter than its window row's layer line drops the rest of the layer line at one pixel a clock. A 1:1 layer 720 pixels wide over base lines of 720, 5, 720, 719 and 1 pixels missed 462 panel slots, the first in the line after a short one
     - medium
     - None. The drop rate is the pipe's, and a panel's base lines are all as wide as the panel half. The interface states that short base lines in a window row cost output time
     - None in the bench
