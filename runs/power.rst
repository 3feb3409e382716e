Power of release 1.1, before release 1.2
=========================================

Release 1.2 gates the SRAM clocks, more registers and a tree of smaller buffers. Before any of it was
changed, we measured where release 1.1's power goes on the workload run, how often each macro is
accessed, and how the clock gating stood, and from these what each change should save.

What was run
------------

Release 1.1 was rebuilt from its commit ``3f9c458`` in a clean clone with ``make release-1.1 r11-handoff``
(8 min 45 s). Its final DEF came out byte for byte equal to a second rebuild by ``make release-1.1`` on the
main line. The sign-off command then ran its power check there, ``signoff run eco/dpp.toml --only power,ir``,
on the ``test=workload +seed=1`` activity of the final netlist at TT, as in release 1.1's sign-off. Its
figure, 79.945 mW, is the one that release 1.1's recorded run has in ``runs/signoff.csv``. The breakdown
by kind and by macro is ``scripts/power_groups.py`` on that run's ``power/instances.tsv``. The duties come
from ``make power-duty``, the same workload run on the RTL with ``tests/power/enable_duty.sv`` beside the
bench, and the counts of flops from ``scripts/flop_clocks.py`` on release 1.1's synthesized netlist.

Breakdown
---------

The sign-off figures, in mW:

============================  =======  ==============================================================
Figure                        mW       Contents
============================  =======  ==============================================================
``power_mw``                  79.945   Everything, with the IR estimate of each macro added
``macro_power_mw``            56.390   27.000 of IR estimate, 29.390 from the macros' Liberty
``sequential_power_mw``       10.633   14,979 flops, 9.571 of it internal
``clock_power_mw``            7.275    1,403 tree buffers (7.024, all but 12 of them ``BUFx12``) and
                                       341 clock gates (0.252)
``combinational_power_mw``    5.646    Logic 5.513, hold buffers 0.133
``leakage_power_mw``          1.217    1.160 of it in the macros
``internal_power_mw``         42.855
``switching_power_mw``        8.873
============================  =======  ==============================================================

Each macro, in mW. The IR estimate is the limits' figure for the macro, added whatever it does. The clock
pin's figure is the Liberty's 1.345 pJ at each rise and each fall, one of each in every cycle at 1.152 GHz,
and the other pins' figure is the rest of the macro's internal power. The outputs' switching counts the
read data nets.

=========================  ===========  =========  ==========  ========  =========  =====  =====================
Macro                      IR estimate  Clock pin  Other pins  Outputs   Leakage    Total  Accessed (writes)
=========================  ===========  =========  ==========  ========  =========  =====  =====================
``u_bank0_ram[0]``         3.5          3.099      0.002       0.062     0.129      6.792  4,096 (2,048), 8.2%
``u_bank0_ram[1]``         3.5          3.099      0.002       0.025     0.129      6.755  4,096 (2,048), 8.2%
``u_bank0_ram[2]``         3.5          3.099      0.001       0.045     0.129      6.774  3,328 (1,664), 6.7%
``u_bank1_ram[0]``         3.5          3.099      0.002       0.065     0.129      6.794  4,096 (2,048), 8.2%
``u_bank1_ram[1]``         3.5          3.099      0.002       0.016     0.129      6.746  4,096 (2,048), 8.2%
``u_bank1_ram[2]``         3.5          3.099      0.001       0.046     0.129      6.775  3,328 (1,664), 6.7%
``u_line_ram[0]``          2.0          3.099      0.014       0.007     0.129      5.249  15,120 (7,560), 30.3%
``u_line_ram[1]``          2.0          3.099      0.014       0.011     0.129      5.253  15,480 (7,560), 31.1%
``u_line_ram[2]``          2.0          3.099      0.014       0.012     0.129      5.253  15,120 (7,560), 30.3%
=========================  ===========  =========  ==========  ========  =========  =====  =====================

The run has 49,852 cycles, 43,272 ns. The third macro of a bank holds only 208 of the 720 words of a
band, so it is accessed less. Every macro's clock pin costs the same 3.10 mW whether it is accessed in 7%
of the cycles or in 31%, 27.9 mW for the nine.

Clock gating as it stood
------------------------

Of the 14,979 flops of release 1.1's synthesized netlist, 13,517 sat behind 341 ``ICGx1`` gates and 1,462
took ``clk`` directly. The large gated groups are the transposer (2,048 flops behind 64 gates), the
filters' coefficient tables (1,600 behind 160 gates and two copy gates of 960 and 640), the multipliers
(2,254 behind 47 gates) and the layer FIFO ring (1,302 behind 31 gates). Their enables carry ``pipe_en``,
which is high in 99.1% of the workload's cycles, or a rarer condition of their own. The free-running flops
are mostly the sequencer's (460), the configuration's (348) and the vertical filter's (301). Registers that
load on ``pipe_en`` alone would save nothing behind a gate.

The candidate load conditions and their duties on the workload (``make power-duty``), with the internal
power of their flops in release 1.1 (mW, at TT):

.. list-table::
   :header-rows: 1
   :widths: 28 7 41 12 12

   * - Gate
     - Flops
     - Enable
     - Duty
     - Internal
   * - ``u_sequencer.u_frame_gate``
     - 153
     - ``pipe_en && take``, or reset
     - 0.0002
     - 0.215
   * - ``u_config.u_staged_gate``
     - 140
     - ``config_write``, or reset
     - 0.0035
     - 0.196
   * - ``u_vfilter.u_last_gate``
     - 96
     - ``pipe_en && slot_inject && slot_column[1:0] == 2``
     - 0.2383
     - 0.134
   * - ``u_config.u_queue_gate``
     - 64
     - ``read_third_stage``
     - 0.0002
     - 0.090
   * - ``u_sequencer.u_line_gate``
     - 56
     - ``pipe_en && (take || state == STREAM && pass_done && !prime)``, or reset
     - 0.0015
     - 0.077
   * - ``u_tile_in.u_position_gate``
     - 39
     - ``row_taken``
     - 0.2311
     - 0.054
   * - ``u_config.u_held_gate``
     - 34
     - ``read_second_stage``
     - 0.0002
     - 0.048
   * - ``u_sequencer.u_setup_gate``
     - 35
     - ``pipe_en && state == SETUP``, or reset
     - 0.0015
     - 0.048
   * - ``u_config.u_value_gate``
     - 34
     - ``read_first_stage``
     - 0.0002
     - 0.048
   * - ``u_config.u_status_gate``
     - 32
     - ``queue_count != 0``
     - not counted (``queue_pop`` 0.0002)
     - 0.045
   * - ``u_rotbuf.u_last_gate``
     - 32
     - ``pipe_en && slot_inject && slot_column == 6``
     - 0.1192
     - 0.044
   * - ``u_rotbuf.g_bank[*].u_write_gate`` (present)
     - 20
     - ``accept && fill_bank == b``
     - 0.1155
     - 0.028
   * - ``u_config.u_bus_gate``
     - 18
     - ``(config_write || config_read) && coefficient_range``
     - 0.0032
     - 0.025
   * - ``u_blend.u_window_gate``
     - 13
     - ``pipe_en && go && head_sof``
     - 0.0000
     - 0.018
   * - All
     - 766
     -
     -
     - 1.069

The duties with the reset count the run's 7 reset cycles too. Smaller groups and those whose load
condition is high in a quarter of the cycles or more (``emitted`` and ``right`` of the sequencer at 47%,
``read_address`` at 23%, the transposer's selects at 26%) were left out: a new gate's clock pin costs about
as much as those of one and a half flops, so they would save a few hundredths of a mW together.

Expected saving
---------------

================================  ==========  =======================================================
Change                            mW          From
================================  ==========  =======================================================
Macro clock gates                 -23.6       3.099 mW x (1 - duty) for each macro, with the duties above
Register gates                    -1.0        1.069 mW x (1 - duty) for each group, less 13 new gates
Tree buffers sized by load        -1.4        A fifth of the tree's 7.0 mW (see below)
Release 1.2                       about 53.9  79.9 mW less the three
================================  ==========  =======================================================

The tree's share is an estimate on the placed design of release 1.2. The tree was built twice from the same
placement, once of ``BUFx12`` alone and once of ``BUFx4`` to ``BUFx12`` sized by load. With the timer's
default activity at TT, the clock group's power fell from 8.02 to 6.41 mW, while the skew went from 35.3 to
24.5 ps and the latency from 343 to 378 ps to 342 to 366 ps. A tree with clusters of up to 24 sinks drew
6.90 mW and was not taken. The register gates alone, the plan's item 2, fall short of the 1.4 mW that the
macro gates leave, so the tree's sizing is what makes up the rest (DR-25).
