Release 1.2: power recovery at the same pins
============================================

Release 1.2 keeps release 1.1's function cycle for cycle and its ports, pins, pin order, outline and macro
places, and recovers power in three ways (:doc:`power`, DR-22 to DR-30): each SRAM wrapper gates its
macro's clock with an enable register loaded one cycle ahead, 766 free-running flops that load in few cycles
move behind 13 new gates and the two bank write gates, and the clock tree is built of buffers sized by load.
It is a new run from synthesis on release 1.1's floorplan scripts, and its ECO rounds and final report read
the parasitics as the sign-off command extracts them.

Where the gates stand
---------------------

.. image:: ../doc/images/dpp_gates.png
   :width: 640
   :alt: The die with the SRAM columns, the nine macro clock gates in red, the three column buffers in blue and the nine enable registers in green, and a close-up of one gate beside its macro's clock pin

Each SRAM's clock gate (red) stands beside the macro's clock pin at the top corner of its pin face, and
the column buffer (blue) that drives the three gates of a column stands level with the middle one. The nine
enable registers (green) stand in the channel between bank 1 and the line buffers, beside the sequencer and
filter logic that loads them, up to about 100 um from their gates, which their path of a clock-to-output
and a wire affords. ``make gate-picture`` draws it from the final layout.

Trial runs
----------

The first full run (macro and register gates, the tree still of ``BUFx12`` alone) drew 52.6 mW on the
workload, against 79.9 mW in release 1.1, with setup +13.7 ps and hold +8.1 ps after the ECO rounds. The
macros fell from 29.4 to 5.6 mW of Liberty power (the IR estimate of 27.0 mW stays), the flops from 10.6 to
9.6 mW and the clock tree from 7.0 to 4.8 mW, as the nine trimmed macro branch buffers went and the register
gates took sinks off the free-running tree.

The tree was then built twice from that run's placement. With the timer's default activity at TT, the
clock group drew 8.02 mW with ``BUFx12`` alone, 6.41 mW with ``BUFx4`` to ``BUFx12`` sized by load (1,368
buffers, skew 24.5 ps, latency 342 to 366 ps) and 6.90 mW with clusters of up to 24 sinks (1,657 buffers),
which was not taken. The sized tree gave 52.3 mW on the sign-off power check in its first full run. In the
runs that followed, on netlists that differed in a few gate enables, the tree builder made 1,854 and then
1,807 buffers from the same settings, with sharper edges at the registers (33 ps against 48 ps), and the
tree drew 5.1 mW: the builder's result moves by about 0.7 mW between runs of nearly the same design.

The macro branches first ended 41 to 52 ps ahead of the mean flop, because the nets near a column arrive a
level apart and the LVT gates alone could not add enough delay. With RVT gate and buffer sizes in the trim
list the pins came within 4 to 28 ps ahead, inside the window that the macro inputs' hold and the 80 ps
skew allow.

One reviewer finding (DR-28) moved ``u_status_gate`` off ``queue_pop``, which takes ``status_ready`` from the
port. A second look at coverage then showed that gated registers which kept their load condition inside
the block had hold branches that could never be taken, and those conditions were taken out, which brought
branch coverage back from 97.3% to 99.0%.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``d7b9797``, placed beside the locked limits,
rebuilt release 1.1's final layout from ``3f9c458`` (the start of ``frozen``), release 1.2 from synthesis to
GDS and its views, ran the sign-off command and then the project's checks, in 43 min::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 232 s
    PASS  slack        45 of 45 items passed, 298 s
    PASS  power        3 of 3 items passed, 1189 s
    PASS  mutants      2 of 2 items passed, 1790 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpp-1.2: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: no check failed; the sign-off verdict above says whether the block is signed off

``frozen`` found 0 changes to the ports, pins, pin order and outline. Its figures, against release 1.1's
final layout: cells added 3,880, removed 4,000, resized 30,965, moved 51,449, nets rerouted 63,668, as a
new run from synthesis gives. The power check annotated 100% of 233,300 pins from the workload run on the
final netlist and gave 53.09 mW.

The main slacks, in ps (setup with 26 ps and hold with 8 ps of uncertainty, 5% derates):

=====================  =========  =========  =========
Check                  SS         TT         FF
=====================  =========  =========  =========
setup, ``func``        +27.8      +182.6     +236.5
hold, ``func``         +13.1      +13.4      +7.2
setup, ``shift``       +2,549.7              +2,740.9
hold, ``shift``        +13.1                 +7.2
=====================  =========  =========  =========

The worst setup at SS is in the horizontal filter's pair adder (``u_hfilter.pair[1][0][1]`` to
``g_quad.quad[1][0][20]``), and the worst hold at FF at a tile data input (``tile_data[182]`` to
``u_tile_in.head_data[182]``). The flow's last ECO round read +27.7 ps and +8.1 ps on the same extraction.

Then ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of ``2f00342``, which holds this record and
the recorded figures, rebuilt everything again and ran with the release bars, in 43 min 39 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpp-1.2: 31 passed; not applicable: antenna, levels, faults
    make signoff: no check failed; the sign-off verdict above says whether the block is signed off

All 14 recorded figures came out equal, and the project's checks gave the same lines as below. In that run
the sign-off command set mutant 107 aside (it changes no output that a port shows) and counted 20 of 20
control mutants; in the recorded run its analysis left it a survivor, 19 of 20.

Checks of the project on the same files
---------------------------------------

``make gated-reset``: 3 resets, 37 registers, 55 values moved by a reset in mid-traffic, 0 errors.
``make xcheck``: no control output unknown after reset. ``make scan-sim``: 8 chains of 1,873 to 1,874
flops, 0 mismatches. ``make layout-report``: utilization 55.83%, SLVT 7.7% (4,248 of 55,358 cells), outline
188.51 x 300.24 um, pins on their edges and layers.

``make skew`` on the final layout, with each SRAM clock pin's gate and transition::

    flops          14988     310.2     359.6     328.6
    macros             9     305.2     322.6     312.2
    clock gates      363     159.0     265.7     243.8
    u_rotbuf.u_bank1_ram[1].u_macro/clk from ...u_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_R), transition 77.7 ps, -23.4 ps from the mean flop
    clock_skew.tcl: SRAM clock transition at most 80.2 ps, table end 227 ps
    clock_skew.tcl: skew over flops and macros 54.4 ps at the slow corner, limit 80 ps
    clock_skew.tcl: SRAM clock transition at most 36.2 ps, table end 227 ps
    clock_skew.tcl: skew over flops and macros 44.9 ps at the fast corner, limit 80 ps

``make flat-timing`` on the sign-off parasitics::

    Endpoints                Corner  Count  Setup (ps)  Hold (ps)
    pipe enable              SS        704       182.0      116.1
    coefficient broadcast    SS       1200        32.6       62.1
    clock gate enables       SS        363        73.8      132.2
    SRAM clock gate enables  SS          9       243.5      215.0
    SRAM inputs              SS       2010       106.2       64.0
    pipe enable              FF        704       476.4       51.5
    coefficient broadcast    FF       1200       393.6       28.9
    clock gate enables       FF        363       243.6       62.7
    SRAM clock gate enables  FF          9       552.7      107.7
    SRAM inputs              FF       2010       410.0        8.2

The pipe enable reaches 704 endpoints where release 1.1 had 1,074, because the registers that now sit
behind a gate take it at the gate's enable. ``make handoff-check``: the abstract places in a small top,
and every stream port of the models is within 0.5 ps of the netlist on the sign-off parasitics at SS, TT
and FF. Release 1.1's models, written from the layout tool's own extraction, were up to 13.0 ps off.

``make hold-buffers`` on the final netlist counts 895 hold buffers: 526 at port inputs, 41 at SRAM inputs,
151 in scan shift and 177 between registers (release 1.1: 1,767, 384 of them at SRAM inputs).

Before and after
----------------

Power on the workload run, sign-off ``power`` at TT, in mW. Release 1.1's figures are from its rebuild
(:doc:`power`); each macro's clock duty is the share of cycles in which its clock passes, from the gate-level
activity of the workload (``make power-runs``), and equals its enable's duty on the RTL (``make power-duty``).

============================  ===========  ===========
Figure                        Release 1.1  Release 1.2
============================  ===========  ===========
``power_mw``                  79.945       53.094
``macro_power_mw``            56.390       32.623
``sequential_power_mw``       10.633       9.588
``clock_power_mw``            7.275        5.387
``combinational_power_mw``    5.646        5.496
``leakage_power_mw``          1.217        1.229
``internal_power_mw``         42.855       16.683
``switching_power_mw``        8.873        8.182
============================  ===========  ===========

======================  ==========  =============  =============  ============
SRAM                    Clock duty  Liberty (mW),  Liberty (mW),  Accesses
                                    release 1.1    release 1.2
======================  ==========  =============  =============  ============
``u_bank0_ram[0]``      8.22%       3.292          0.418          4,096
``u_bank0_ram[1]``      8.22%       3.255          0.395          4,096
``u_bank0_ram[2]``      6.68%       3.274          0.356          3,328
``u_bank1_ram[0]``      8.22%       3.294          0.414          4,096
``u_bank1_ram[1]``      8.22%       3.246          0.391          4,096
``u_bank1_ram[2]``      6.68%       3.275          0.359          3,328
``u_line_ram[0]``       30.34%      3.249          1.088          15,120
``u_line_ram[1]``       31.06%      3.253          1.112          15,480
``u_line_ram[2]``       30.34%      3.253          1.091          15,120
======================  ==========  =============  =============  ============

Each SRAM is clocked in 2 to 6 cycles more than it is accessed in the 49,852 cycles of the run, the stalls in
which an access waited. The IR estimate adds 27.0 mW to both releases. The macro group fell by 23.8 mW, the
flops by 1.0 mW and the clock tree and gates by 1.9 mW.

Timing and the other figures, in ps unless stated:

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
Setup, ``func``, SS                         +10.0           +27.8
Hold, FF, both modes                        +8.0            +7.2
Hold at the SRAM inputs, FF                 +8.3            +8.2
Setup of the clock gate enables, SS         +9.9            +73.8
SRAM clock transition, SS                   38.2            80.2
Skew over flops and SRAM pins, SS and FF    41.4, 29.9      54.4, 44.9
Hold buffers                                1,767           895
Cells after synthesis                       47,692          47,978
Coverage, lines and branches                99.8%, 99.0%    99.8%, 99.0%
Mutants, all and control                    30/30, 19/20    30/30, 19/20
==========================================  ==============  ==============

Release 1.1's timing figures are from its signed-off run, the SRAM input hold and the gate enable setup from
``make flat-timing`` on its rebuilt layout with the sign-off parasitics, and the SRAM clock transition and
the skew from ``make skew`` on its rebuilt layout with its own final SPEF.
Every line that the twelve bench runs print (throughput 1.8805, the lowest 1.90 over a bank swap, the
latencies, the held frame starts and their 0 missed panel slots) is the same on release 1.1's RTL and on
release 1.2's.

Equivalence with release 1.1
----------------------------

``make equiv-release`` proves release 1.2's synthesized netlist equal to its own RTL (3,184 compare points)
and then compares it with release 1.1's RTL, clock gates taken as enables. Every compare point is proved but
the nine SRAM clock pins (3,109 points with those pins left open on both sides). The checker compares macros
at their pins in each cycle and takes no invariant: where a gate is closed, the pin is low in release 1.2 and
follows ``clk`` in release 1.1. The two agree on the macro's behaviour because every access falls inside the
gate's enable. ``make prove-enables`` proves that invariant by induction on the rotation buffer and the
vertical filter for every input sequence from the second cycle on, and it failed as it should with the read
part taken out of one enable. The wrapper assertion checks it again in every bench run. Scan mode is outside
both proofs.

What was not done
-----------------

- Mutant 107 (``state == BANKS`` stuck at 1 for ``pass_taps``) survived the recorded run as in release 1.1,
  and was set aside in the release run. It changes the register only between passes, where no column is
  injected, so no port can tell, and no test is written for it.
- The power figures rest on the SRAM macros' typical-only Liberty and on the IR estimate that the limits add,
  so they are estimates. Glitch power is not counted.
- No chip-level run has used the new views.
