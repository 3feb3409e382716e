Release 2.2
===========

Release 2.2 adds ``STATUS[4]`` (``unseen``) to release 2.1 and makes the change in the metal and via layers
alone, on release 2.1's spare cells. Every cell, tap, decap and fill cell stays where release 2.1 placed
it, and the abstract is byte for byte release 2.1's. The RTL, model and bench changes are the patches
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, which ``make r22-src`` applies to a copy, so the
main line still rebuilds release 2.1's database. The metal change is the edit file ``eco/unseen.tcl``, run by
the metal-only stage (``flow/metal_eco.tcl``) as ``make r22-metal``.

The files and targets named here are those of commit ``16e0568``. The main line now carries release 2.2's
function in its own RTL, and ``make release-2.2`` rebuilds release 2.2 from that commit in ``build/r22``. Its
rebuild on 2026-12-22 gave the final DEF of this record, md5 ``6e0988e0``.

Base
----

``make`` on the main line rebuilds release 2.1 (final DEF md5 ``5e4421e3``, the release run's), and the
stage checks it against the digest committed at release 2.1 before it edits anything:

.. code-block:: text

   base_digest.py: PASS, dpp.def and dpp.gds equal views/dpp_base.digest in all 34 items

Spare mapping
-------------

A spare flop has only a QN output, so each new register is read inverted. The D logic of each flop holds
its synchronous reset, because the spare flops have no reset pin.

.. list-table::
   :header-rows: 1

   * - RTL register
     - Spare flop
     - Island
   * - ``u_blend.frame_seen``
     - ``spare_blend_0_flop``
     - blend, beside the window-test registers
   * - ``u_blend.unseen_set``
     - ``spare_sequencer_0_flop``
     - sequencer, the unused flop nearest to the two others
   * - ``u_config.status_flags[4]``
     - ``spare_config_0_flop``
     - configuration, beside ``status_flags``

.. list-table::
   :header-rows: 1

   * - Gate group (RTL expression)
     - Spares
     - Island
   * - ``pop = pipe_en && fifo_pop``
     - NOR2, inverter
     - ``spare_blend_1``
   * - ``!fifo_eof && (frame_seen || !drop)``, the next ``frame_seen`` on a pop
     - two NAND2
     - ``spare_blend_1``
   * - ``rst_sync_n && (pop ? ... : frame_seen)``
     - AOI22, AND2
     - ``spare_blend_1``
   * - ``clip_set``'s D ``&& fifo_eof && !frame_seen``
     - buffer (the end mark going west); NAND2, NOR2
     - ``spare_blend_1``; ``spare_blend_0``
   * - ``STATUS`` write ``&& config_value[4]`` (the clear)
     - AND2
     - ``spare_config_0``
   * - ``rst_sync_n && (unseen_set || status_flags[4] && !clear)``
     - OAI22, inverter, NOR2
     - ``spare_config_0``
   * - ``read_value[4] | (read_address == STATUS) && status_flags[4]``
     - NOR2, OR2
     - ``spare_config_0``

That is 18 spares in four islands, and 987 are left. No XOR2 was used. ``make spare-report`` on the changed
layout:

.. code-block:: text

   used by the metal change: 18 cells in 4 islands, 987 spare cells left
     spare_blend_0: used flop 1 nand2 1 nor2 1; left nand2 1 nor2 1 aoi22 1 oai22 1 xor2 1 inv 2 buf 1 and2 1 or2 1 tiehi 1 tielo 1
     spare_blend_1: used nand2 2 nor2 1 aoi22 1 inv 1 buf 1 and2 1; left flop 1 nor2 1 oai22 1 xor2 1 inv 1 or2 1 tiehi 1 tielo 1
     spare_config_0: used flop 1 nor2 2 oai22 1 inv 1 and2 1 or2 1; left nand2 2 aoi22 1 xor2 1 inv 1 buf 1 tiehi 1 tielo 1
     spare_sequencer_0: used flop 1; left nand2 2 nor2 2 aoi22 1 oai22 1 xor2 1 inv 2 buf 1 and2 1 or2 1 tiehi 1 tielo 1

The blend's pop, drop and end mark lie east of the line-buffer column, so ``frame_seen``'s gates come from
``spare_blend_1`` beside them and its D and QN cross the column to ``spare_blend_0``. The clear needs the
``STATUS`` write decode and ``config_value[4]`` from the configuration unit, whose island lies west of the
line buffer as well.

Taps on existing nets
---------------------

Each tap is a register output or a net that already carries the term. The ``clip_set`` register's D input
carries ``rst_sync_n``, ``pipe_en``, the drop and ``layer_enable`` in one net.

.. list-table::
   :header-rows: 1

   * - Net
     - Carries
     - Endpoints behind it
   * - ``_004367_``
     - ``pipe_en_copy[5]`` (QN), the blend's own copy of ``pipe_en``
     - 60
   * - ``_021287_``, ``_021286_``
     - ``fifo_pop`` (inverted) and ``drop`` in the blend
     - 50, 52
   * - ``_002898_``
     - the layer FIFO head's end mark (QN)
     - 4
   * - ``_058090_``
     - ``clip_set``'s D
     - 1
   * - ``net3996``, ``net4931``
     - ``rst_sync_n`` in the blend and in the configuration unit
     - 4, 5
   * - ``_023148_``, ``net749``
     - the ``STATUS`` write decode and ``config_value[4]``
     - 4, 1
   * - ``_022901_``, ``_022936_``
     - the ``STATUS`` read decode and ``read_value[4]``'s old D
     - 4, 1

The first edit file took ``pop`` from ``pipe_en_copy[4]``, the layer FIFO's copy, which lay nearer. The
change then routed clean and met timing, but ``equiv`` left 13 registers undecided and ``rtl`` failed its
random runs in cycle 0. Giving the three spare flops their RTL names in a scratch copy of the DEF turned
that into a plain difference at ``u_blend.frame_seen``. The copies of ``pipe_en`` are equal only from reset
on, while both checks compare next states from any matching state, so ``frame_seen`` built from another
copy is not the RTL's register. With the blend's copy, ``equiv`` and ``rtl`` pass (6 of 6 items each,
17,328 registers). The scratch copy was only for diagnosis and is not part of the flow.

Wiring
------

The stage routes every net that gains or loses a pin again, whole. Before the edit it lists the slack of
each endpoint behind those nets, from the base's extracted slack moved by the change of the placement
estimate, and it stops if one falls below the bars. After extraction it times them again
(``build/r22/final/8_metal_eco_extracted.tsv``). Worst of each net, in ps:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup at SS, release 2.1
     - Predicted
     - Extracted
     - Hold at FF, release 2.1
     - Predicted
     - Extracted
   * - ``_021287_`` (``fifo_pop``)
     - 64.7
     - 51.1
     - 52.0
     - 59.9
     - 66.4
     - 66.0
   * - ``_023148_`` (write decode)
     - 99.9
     - 96.8
     - 92.3
     - 128.6
     - 129.6
     - 130.8
   * - ``_021286_`` (``drop``)
     - 120.0
     - 91.4
     - 94.0
     - 51.1
     - 65.3
     - 64.5
   * - ``_004367_`` (``pipe_en_copy[5]``)
     - 160.4
     - 127.8
     - 133.4
     - 23.2
     - 33.3
     - 31.3
   * - Other seven nets and the three scan links
     - 99.9 or more
     - 92.3 or more
     - 92.3 or more
     - 18.2 or more
     - 29.5 or more
     - 30.2 or more

All 378 endpoint checks stay above the bars (setup worst 52.0 ps, hold worst 30.2 ps). The clock-gate
enables behind ``_004367_`` keep 98.9 ps or more. The three new flops' D pins: setup 57.5 ps at SS
(``spare_config_0_flop``, from ``u_tile_in.head_data[7]``), hold 41.6 ps at FF (from
``spare_config_0_flop`` into ``read_value[4]``).

The new wires are drawn on M2 to M5, and the taps are on nets whose own wiring lies on M5 or below, so no
mask above M5 changes. M1 and V1 change as well,
because the spares' inputs leave their tie nets on M1 and every new pin is reached through V1. The wiring
table (``build/r22/final/wiring.txt``) against release 2.1's final DEF:

.. code-block:: text

   67570 nets in the base, 67585 after; 36 edited, 2449 clock nets
   Layer  Changed    Nets Edited  Other  Clock
   V0     no            0      0      0      0
   M1     yes          35     35      0      0
   V1     yes          35     35      0      0
   M2     yes          36     36      0      0
   V2     yes          35     35      0      0
   M3     yes          35     35      0      0
   V3     yes          21     21      0      0
   M4     yes          21     21      0      0
   V4     yes           7      7      0      0
   M5     yes           7      7      0      0
   V5     no            0      0      0      0
   M6 to M9, V6 to V9, Pad: no

Masks changed: M1 to M5 and V1 to V4. No other net and no clock net moved. ``doc/images/dpp_unseen.png``
(``make r22-picture``) shows the used spares and the edited wiring.

The edit file and an earlier version of this record said that M5 is the lowest layer that crosses the
line-buffer column. The final DEF shows otherwise. The columns are crossed on M2 and M4, through the 0.48 um
gap between the second and third macro of each column (y = 194.5 to 195.0 um), which the router found free
of the macros' blockages. ``scripts/column_crossings.py`` lists every horizontal segment of the 36 edited
nets that enters a macro column, read from release 2.2's final DEF as ``make release-2.2`` rebuilds it
(md5 ``6e0988e0``):

.. code-block:: text

   M4 net4931 y=194.892 x=44.181..65.529 into column x=39.744..72.994 (fakeram7_256x256), in the 0.480 um gap between u_rotbuf.u_bank0_ram\[1\].u_macro and u_rotbuf.u_bank0_ram\[2\].u_macro
   M2 net4931 y=194.895 x=36.369..44.181 into column x=39.744..72.994 (fakeram7_256x256), in the 0.480 um gap between u_rotbuf.u_bank0_ram\[1\].u_macro and u_rotbuf.u_bank0_ram\[2\].u_macro
   M2 net4931 y=194.670 x=65.529..106.281 into column x=39.744..72.994 (fakeram7_256x256), in the 0.480 um gap between u_rotbuf.u_bank0_ram\[1\].u_macro and u_rotbuf.u_bank0_ram\[2\].u_macro
   M2 net4931 y=194.670 x=65.529..106.281 across column x=72.994..106.244 (fakeram7_256x256), in the 0.480 um gap between u_rotbuf.u_bank1_ram\[1\].u_macro and u_rotbuf.u_bank1_ram\[2\].u_macro
   M4 eof_n_west y=194.748 x=159.705..173.628 into column x=155.142..171.862 (fakeram_256x128), in the 0.480 um gap between u_vfilter.u_line_ram\[1\].u_macro and u_vfilter.u_line_ram\[2\].u_macro
   M2 eof_n_west y=194.859 x=152.109..159.705 into column x=155.142..171.862 (fakeram_256x128), in the 0.480 um gap between u_vfilter.u_line_ram\[1\].u_macro and u_vfilter.u_line_ram\[2\].u_macro
   M2 seen_next y=194.589 x=152.721..171.981 across column x=155.142..171.862 (fakeram_256x128), in the 0.480 um gap between u_vfilter.u_line_ram\[1\].u_macro and u_vfilter.u_line_ram\[2\].u_macro
   M2 spare_blend_0_flop_scan_q y=194.625 x=154.989..180.405 across column x=155.142..171.862 (fakeram_256x128), in the 0.480 um gap between u_vfilter.u_line_ram\[1\].u_macro and u_vfilter.u_line_ram\[2\].u_macro
   8 horizontal segments of 36 nets cross or enter a macro column

So one net (``net4931``) crosses both bank columns, on M4 into bank 0 and on M2 through the rest of bank 0
and all of bank 1, and three nets cross the line-buffer column, on M2 and M4. No edited wire crosses a column
on M6, and none passes over a macro. The list of masks above is unchanged by this, since M2 and M4 were
already among them. It changes how a later metal-only change is planned: the 0.48 um gaps between stacked
macros are routing channels on M2 and M4, so a change can cross a column below M5.

.. code-block:: text

   metal_eco.tcl: 36 nets changed, 18 spare cells used
   metal_eco.tcl: router violations: 0
   metal_eco.tcl: 196326 cells in their places with their masters
   metal_eco.tcl: extracted: setup 19.6 ps, hold 8.1 ps, 0 slew and 0 capacitance violations
   metal_eco.tcl: extracted behind the rerouted nets: worst setup 52.0 ps, hold 30.2 ps
   spare_check.tcl: metal ECO: 67 islands, 987 spare cells present, tied, clocked from clk and on the scan chains
   base_digest.py: PASS, dpp.def and 6_final.gds equal views/dpp_base.digest in all 34 items

No hold fix was needed, so no spare buffer or inverter pair was spent on hold.

Sign-off
--------

``make signoff-2.2`` on the main checkout at ``b23a5bd`` (the sign-off command on ``eco/dpp.toml``, then our
checks on the changed layout) passed every check but ``record``, which needs the record run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 166 s
   PASS  slack        45 of 45 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  rtl          6 of 6 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  mutants      2 of 2 items passed, 1261 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpp-2.2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The four ``[[fault]]`` entries were added after that run. ``signoff run eco/dpp.toml --only
lock,design,bench,coverage,mutants,faults`` caught all four: the set that never fires and ``frame_seen``
that never clears in ``test=window`` (``STATUS`` read 0x08 where 0x18 was expected), the clear by any bit
in ``test=window`` (0x00 for 0x10), and the set without ``layer_enable`` in ``test=config`` (0x10 for 0x00).
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``e8cda30`` (with the faults) built release 2.1
and release 2.2 from the checkout, gave the same figures and wrote the record. Its changed DEF is byte for
byte the main checkout's (md5 ``6e0988e0``):

.. code-block:: text

   PASS  faults       4 of 4 items passed, 185 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_source_pixels_per_clock=1.8803 synth_cells=53397 die_area_um2=58422 core_area_um2=57354 cell_area_um2=11027 wire_length_um=7.6281e+05 power_mw=66.316 period_ns=0.723 setup_slack_ns=0.019654 hold_slack_ns=0.007713 timed_endpoints=74269 exceptions=7 excepted_endpoints=12 max_delays_ns=17.169
   SIGNOFF PASS dpp-2.2: 31 passed; not applicable: antenna, levels, record
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of ``16e0568``, with the locked limits beside it,
is release 2.2. It built the same DEF and ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  faults       4 of 4 items passed, 175 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dpp-2.2: 32 passed; not applicable: antenna, levels
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.2
     - Release 2.1
   * - Setup WNS at SS, ``func`` (TNS)
     - +19.7 ps (0)
     - +19.6 ps (0)
   * - Setup WNS at TT and FF, ``func``
     - +131.9 ps, +180.6 ps
     - +131.9 ps, +180.7 ps
   * - Hold at FF, ``func`` and ``shift``
     - +7.7 ps, +7.7 ps
     - +7.8 ps, +7.8 ps
   * - Hold at SS and TT, both modes
     - +14.8 ps, +10.6 ps
     - +13.2 ps, +10.7 ps
   * - Shift setup at SS
     - +2,612.8 ps
     - +2,611.2 ps
   * - Scan chains (``make scan-sim``)
     - 8 of 2,166 to 2,167 flops, 0 mismatches
     - the same
   * - Skew over flops and SRAM clock pins (``make skew``)
     - 68.5 ps at SS, 46.1 ps at FF
     - 68.5 ps, 46.1 ps
   * - Registers, synthesized cells
     - 17,271, 53,397
     - 17,268, 53,252
   * - Bench, line and branch coverage
     - 12 of 12 runs, 99.83%, 99.03%
     - 12 of 12 runs
   * - Mutants, control mutants
     - 100%, 100% (30 of 30, 20 of 20)
     - 100%, 100%
   * - Power on the workload (sign-off ``power``, estimate)
     - 66.32 mW
     - 66.31 mW
   * - Static IR drop (estimate)
     - 0.98% (6.88 mV)
     - 0.98% (6.87 mV)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 
   * - Router and DRC violations
     - 0, 0
     - 0, 0

``make power-runs`` on the changed layout (``POWER_NETLIST=build/r22/final/dpp.v`` with its layout,
constraints and extraction, ``DESIGN_JSON=eco/design.json``) gives 66.24 mW for the workload (release 2.1:
66.24), 53.64 for ``panel`` (53.64), 57.41 for ``rotation`` (57.41) and 49.10 for ``steps`` (49.10).

``make flat-timing`` matches release 2.1's table except for the pipe enable's count, 847 endpoints against
845, since ``pipe_en_copy[5]`` now reaches ``frame_seen`` and ``pop`` as well. ``make handoff-check`` passed
with every stream port within 15 ps at SS, TT and FF, and ``make lef-compare`` found names and order equal
on every edge with every pin moved by 0.000 um. The abstract written from the changed layout is byte for
byte ``views/dpp.lef``.

``make compare-release DESIGN_JSON=eco/design.json`` ran the patched bench on release 2.2 and on release
1.2, whose runs leave ``STATUS[4]`` unchecked (``+mask_unseen``), and compared every output pixel and status
word with ``STATUS[4]`` cleared in reads of ``STATUS`` only: 12 of 12 runs equal. Without the mask, 4 of 12
differ (``window``, ``reset``, ``registers``, ``hidden``).

What was not checked
--------------------

- No mutant of sign-off's draw falls in the new logic. The four faults above stand in for it, and the
  nearest mutant (the ``STATUS`` write decode that feeds the clear) is caught by ``test=registers``.
- The set-wins case is found through ``clipped``'s set edge. ``test=registers`` sweeps the write across
  that edge and checks that ``unseen``, set on the same edge by the same frames, reads as ``clipped`` does
  at each step. A change that set the two on different edges would need a sweep of its own.
- The SRAM macros have typical timing views only, so every path through them is an estimate, as in
  release 2.1.
