Release 1.1: functional ECO on the release 1.0 layout
=====================================================

Release 1.1 is release 1.0's signed-off layout with one functional change, made as an ECO on its routed
database rather than by a new run from synthesis. The RTL, bench and scripts of release 1.0 stay as they
are, so ``make`` rebuilds that database unchanged, and the change lives in ``eco/``.

The change
----------

After a hidden layer frame the next base frame starts late, and at the panel's pace its held base pixels
stayed in the output skid, so the one enable held the whole pipe about half the time and at 2:1 the layer
fell behind (DR-21, :doc:`hidden-frames`). The bench now fails on any missed panel slot. On the RTL of
release 1.0 it fails:

.. code-block:: text

   ERROR cycle 99984 test hidden: part swap: 21 panel slots missed after a late frame start, the first at
   cycle 93852 waiting for frame 2 line 1 column 0

``eco/rtl.patch`` paces the base side after a held frame start: a base pixel enters the blend's stages only
while no more pixels are on their way out than the output took in the last four clocks (one at least). It
adds ten registers to ``dpp_blend`` (``sof_waited``, ``pacing``, ``out_taken``, ``ready_history[3:0]``,
``on_the_way[2:0]``) and one term to its issue condition ``go``. With it, every part of ``test=hidden``
misses no slot (``swap``: 0), the frame-start waits are those of release 1.0, and the workload figure is
1.8805 as before. ``eco/tb.patch`` holds the bench change and four new parts.

The ECO
-------

A new run from synthesis would have moved far more than the change. ``go`` reaches 105 registers of the
blend and the layer FIFO, but synthesis restructures well beyond them: between the synthesized netlists of
release 1.0 (47,671 cells) and of the patched RTL (47,701 cells), 7,820 of 30,997 register and macro input
cones differ in structure, most of them in units that the change does not touch (1,050 in the rotation
buffer's banks, 982 in the horizontal filter's multipliers). So ``eco/pacing.tcl`` edits the final database
of release 1.0 by name:

- It finds ``go`` by query, as the input of the AND gate driving ``u_blend.u_stage1_gate``'s enable that
  does not come from ``u_out.pipe_en_copy[3]`` (``_018811_``, driven by ``_054501_``).
- It adds the ten registers with the names synthesis gives them, and 67 gates beside ``go``'s gate, and
  moves ``go``'s four readers to ``go AND pace_ok``.
- Each new register joins the scan chain that is shortest at that point (chains read from release 1.0's
  netlist), before that chain's scan flop nearest to the change; five links over 20 um long pass a buffer at
  each end. The chains are then 1,872 and 1,873 flops long.
- Every cell of release 1.0 is locked, and the new cells are legalised into the fill's sites, each within
  4.8 um of its spot. The 111 nets that gained or lost a pin are routed again, with no router violation.

The functional ECO takes about ten seconds. Its netlist was proved equivalent to the resynthesized patched
RTL before any timing repair.

``eco/timing.tcl`` then mends timing in rounds, on parasitics extracted by OpenRCX as sign-off extracts them
(``eco/extract_rcx.tcl``). Every cell that existed before a round is locked for its legalisation.

.. list-table::
   :header-rows: 1

   * - State
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Release 1.0 as signed off
     - +12.3
     - +3.4
   * - After the functional ECO, routed
     - -99.2
     - -15.4
   * - After timing round 1 (98 hold buffers, one repair buffer, 29 resizes)
     - +9.9
     - +7.8
   * - After timing round 2
     - +9.9
     - +8.1

The setup miss after the functional ECO was ``go``'s new AND gate in front of the layer FIFO's ring clock
gates (``u_layer_fifo.g_ring[27].u_gate``, -99.2 ps). The round mended it with ten threshold-voltage swaps
on that path, and it stays the worst setup end of release 1.1.

Hold margin and the extraction
------------------------------

In release 1.0 the ECO round aimed at 8 ps of hold on the flow's own extraction, and sign-off read 3.4 ps at
``u_rotbuf.u_bank0_ram[0]``'s ``wd_in[137]``. Timing the same netlist in one session with only the SPEF
changed gave 9.2 ps on the flow's SPEF and 3.4 ps on sign-off's. Both SPEFs carry the via resistances. The
two extractors spread the capacitance of long clock wires differently: OpenRCX gives the far loads more
delay, which put the SRAM's clock 7.4 ps later and its writer's 2.9 ps later, with the data path 1.5 ps
faster. OpenRCX run as sign-off runs it (``eco/extract_rcx.tcl``) reproduced sign-off's ``SS.spef`` of release
1.0 byte for byte, apart from the header lines, so the timing rounds of release 1.1 read the wires as
sign-off does.

.. list-table::
   :header-rows: 1

   * - Worst hold ends at FF, func
     - Slack (ps)
   * - Release 1.0: ``u_rotbuf.u_bank0_ram[0]`` ``wd_in[137]``, ``[77]``, ``[143]``, ``[96]``, ``[104]``
     - 3.4, 3.7, 4.4, 4.5, 5.2
   * - Release 1.1: ``u_tile_in.head_data[168]``, ``head_data[14]``, ``u_vfilter.g_slot[0].last[0]``, ``u_vfilter.active[13][3][0]``
     - 8.0, 8.0, 8.1, 8.1 (the same in shift)

Hold buffers by the endpoints they serve (``make hold-buffers`` on each final netlist):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Added
   * - Port input
     - 612
     - 620
     - 8
   * - SRAM input
     - 348
     - 384
     - 36
   * - Scan shift
     - 169
     - 190
     - 21
   * - Register to register
     - 539
     - 573
     - 34
   * - Total
     - 1,668
     - 1,767
     - 99

Where the new cells stand
-------------------------

.. image:: ../doc/images/dpp_eco.png
   :width: 800

The change's 87 cells (red) stand beside the blend's issue logic east of the bank columns, with the five
pairs of scan-link buffers at the far ends of their links; the timing round's buffers (blue) stand mostly at
the tile-port inputs on the west edge and at the SRAM inputs. ``make r11-picture`` draws it.

Sign-off of release 1.1
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 37851d6 built release 1.0 from scratch (its final
DEF equal, byte for byte, to that of the release 1.0 run), applied the ECO, built the hand-off views, ran the
sign-off command at 8 cores on ``eco/dpp.toml`` and then the project's checks on release 1.1's files, in
50 min 25 s. The figures went into ``runs/signoff.csv`` under ``dpp-1.1``, beside release 1.0's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 394 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  rtl          7 of 7 items passed, 1966 s
           note: not a full proof: 1011 of 47936 compare points rest on 20000 random cycles (u_blend.g_channel[0].u_mul.high_product[10], ...)
   PASS  mutants      2 of 2 items passed, 2430 s
           note: survivor 108 (control): build/release-1.1/src/rtl/dpp_sequencer.sv:518: 'state == BANKS' stuck at 1 ...
   figures: cells_added=187 cells_removed=0 cells_resized=22 cells_moved=2 nets_rerouted=350
   figures: bench_source_pixels_per_clock=1.8805 synth_cells=47692 die_area_um2=56599 core_area_um2=55548
     cell_area_um2=9948.2 wire_length_um=7.4707e+05 power_mw=79.945 period_ns=0.868 setup_slack_ns=0.009972
     hold_slack_ns=0.008031 timed_endpoints=64753 exceptions=7 excepted_endpoints=12 max_delays_ns=17.604
   SIGNOFF PASS dpp-1.1: 30 passed; not applicable: antenna, levels, faults, record
   make signoff: no check failed; the sign-off verdict above says whether release 1.1 is signed off

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - Setup, release 1.0
     - +12.3
     - +175.8
     - +233.2
     - +2,553.7
     - +2,686.0
     - +2,748.8
   * - Setup, release 1.1
     - +10.0
     - +174.9
     - +233.3
     - +2,551.0
     - +2,684.9
     - +2,748.8
   * - Hold, release 1.0
     - +19.5
     - +12.6
     - +3.4
     - +19.5
     - +12.6
     - +3.4
   * - Hold, release 1.1
     - +22.2
     - +13.4
     - +8.0
     - +22.2
     - +13.4
     - +8.0

The worst setup end of release 1.1 is the layer FIFO's ring clock gate ``g_ring[27]`` (+10.0 ps at SS), behind
the new gate on ``go``. The project's checks on the same files: ``make xcheck`` no unknown control output
over both resets; ``make scan-sim`` 8 chains of 1,872 to 1,873 flops, 0 mismatches; ``make layout-report``
utilization 56.06%, SLVT 5.7% (3,172 of 55,478); ``make skew`` 41.4 ps at SS and 29.9 ps at FF; ``make
handoff-check`` largest difference at a port 13.0 ps at SS, 10.9 at TT, 8.1 at FF, abstract 188.514 x 300.240
um with the pins of release 1.0. ``make flat-timing``, with the scan outputs now left out of both sets:

.. code-block:: text

   Endpoints              Corner  Count  Setup (ps)  Hold (ps)
   pipe enable            SS       1074       140.2      110.3
   coefficient broadcast  SS       1200        17.4       63.8
   pipe enable            FF       1074       462.3       44.4
   coefficient broadcast  FF       1200       394.0       27.5

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 3f9c458 (tag ``v1.1``) built release 1.0, the
ECO and the views again from the checkout and ran the sign-off command with the release bars, then the
project's checks, in 42 min 6 s. Every figure that the recorded run wrote came out equal to it, and so did
the project's checks (the same chains, skew, flat-timing and hand-off figures as above).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  slack        45 of 45 items passed, 445 s
   PASS  rtl          7 of 7 items passed, 1264 s
           note: not a full proof: 1011 of 47936 compare points rest on 20000 random cycles (u_blend.g_channel[0].u_mul.high_product[10], ...)
   PASS  mutants      2 of 2 items passed, 1993 s
           note: survivor 108 (control): build/release-1.1/src/rtl/dpp_sequencer.sv:518: 'state == BANKS' stuck at 1 ...
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_source_pixels_per_clock=1.8805 synth_cells=47692 die_area_um2=56599 core_area_um2=55548
     cell_area_um2=9948.2 wire_length_um=7.4707e+05 power_mw=79.945 period_ns=0.868 setup_slack_ns=0.009972
     hold_slack_ns=0.008031 timed_endpoints=64753 exceptions=7 excepted_endpoints=12 max_delays_ns=17.604
   SIGNOFF PASS dpp-1.1: 31 passed; not applicable: antenna, levels, faults
   handoff_compare.py: PASS, every stream port within 15 ps at SS, TT, FF
   make signoff: no check failed; the sign-off verdict above says whether release 1.1 is signed off

Not checked: the ECO against a chip that uses the views, and the release 1.0 configuration
(``make signoff RELEASE=1.0``), which was not run again.

