Release 3.0: pacing of the base stream, and dpp1088 laid out again
==================================================================

With the output at the panel's pace (``out_ready`` on one edge in four), a frame that started on time
missed panel slots while the base stream was ahead of the output. The blend paced its base pixels only
after a ``base_sof`` that waited, and the next start that did not wait ended pacing. A base stream can be
ahead in two ways. After a held start a source that keeps the panel's pace by its own count offers its
backlog back to back, and a mixer may always have its next pixel ready. The base pixels then filled the
output skid, the full skid held the whole pipe three clocks in four, and at 1:1 the layer side fell behind
at every line start.

Failing case
------------

We added three parts to bench run ``test=panel`` from the case: ``full_rate`` (the layer disabled and the
output always ready, for the base latency), ``backlog`` (a source that keeps its own pace of one pixel in
four clocks, a held 2:1 frame of 4 lines and then a 1:1 frame of 720 x 8 that starts on time) and ``ahead``
(a source that always has its next pixel and 4,000 clocks of blanking, so that only the first start is
held). On the RTL of ``44d4e78``:

.. code-block:: text

   panel backlog: 6 panel slots missed, the first at cycle 94312
   part backlog: ... waiting for frame 1 line 2 column 0

Part ``ahead`` missed 14 slots in its first three frames there, and 21 in its final four frames on release
2.2's own RTL (release 1.2's: 21 as well). With the source offering each pixel one slot after the previous
one was taken, the ``backlog`` frames missed none on either release.

First fix, and the probe
------------------------

The first fix (``9e5ee46``) armed pacing at every ``base_sof`` and kept its end when the output takes on
two edges in a row. The parts passed with 0 missed slots, but the first part of the panel run read a
worst base latency of 6 cycles instead of 5, because a pixel waited a clock whenever the output took the
pixel ahead of it on that edge. A record run of that RTL (``e6937f4``) passed the sign-off command (29
checks, 40 min). A probe of the rule with other output patterns then found two faults in it:

* An output that was empty with ``out_ready`` low counted as one that took nothing. With the layer
  disabled and ``out_ready`` rising four clocks after a ``base_sof``, a pixel waited in the base skid with
  no pixel at the output, and its latency was 9 cycles (DR-80).
* One pair of takes in a row ended pacing for the rest of the frame. With one such pair in a 1:1 frame and
  the base stream ahead, the frame then missed one slot a line, 5 in all (DR-81).

It also found that base lines much shorter than the layer line cost slots through the drop of the rest
of the layer line, 462 in its case (DR-82). That is not pacing, and it is documented without a fix.

We tried three more rules on copies of the bench that also counted the clocks with ``pipe_en`` low in
the frames of parts ``backlog`` and ``ahead``. These counts come from bench copies that are not committed.
The first and last rows are on the bench of ``23422c4``, whose part ``ahead`` takes on two edges in a row
once, and the middle rows on that of ``e6937f4``, which does not.

==========================================  ==============  ==============  ======================
Rule                                        Latency, panel  Pipe held,      Probe cases
                                            run part 1      part ``ahead``
==========================================  ==============  ==============  ======================
Pacing from every start, one at least       6               50.3%           latency 9; 5 missed
Two at least instead of one                 5               37.6%           not run
Empty output counted as ready               6               37.6%           latency 5
While the output held a pixel, no end       6               27.4%           latency 5; 0 missed
==========================================  ==============  ==============  ======================

On the bench of ``e6937f4`` the first rule held the pipe 27.4% of the clocks of part ``ahead``. Part
``backlog`` held it 37.5% of its clocks under every paced rule, and 62.4% on the RTL of ``44d4e78``. The
last rule keeps the strong limit, and makes the interface's statement true that a pixel held by pacing
waits only while the output holds pixels, so we took it.

Fix
---

``23422c4`` removes the pacing register and its end. A base pixel enters the blend's stages only while the
output has held no pixel in the last five clocks, or while no more pixels are on their way than the output
was ready on in those clocks, one at least. The bench's panel run keeps ``out_ready`` low in part
``full_rate`` until three clocks after frame 1's ``base_sof``, and part ``ahead`` takes on two edges in a
row once in its 1:1 frame and stops the output for 100 clocks in the same frame:

.. code-block:: text

   panel: worst base latency 6 cycles over 8704 pixels, 1632 empty slots between frames
   panel full_rate: worst base latency 5 cycles over 8704 pixels
   panel backlog: 0 panel slots missed, 0 empty in the two slots after an early take
   panel ahead: 5 base pixels inside the block after 100 clocks with out_ready low
   panel ahead: 0 panel slots missed, 1 empty in the two slots after an early take

On the RTL of ``9e5ee46`` the same bench fails with a latency of 9 cycles in part ``full_rate``, and
without that part it misses 5 slots in part ``ahead``. The part first raised ``out_ready`` four clocks after
the ``base_sof``, as the probe did, which in release 1.2's four-cycle path let the ``base_sof`` wait at the
output for a clock, so ``make compare-release COMPARE_WITH=1.2`` failed on it. Three clocks leave no pixel
waiting in either path and still give 9 cycles on the RTL of ``9e5ee46``. The hidden run's part ``pacing`` holds the block to
four base pixels at panel pace in a held frame, after a stretch at full rate and in the next frame. The
workload's rate went from 1.8531 to 1.8526 source pixels a clock. ``make equiv-release`` and ``make
compare-release`` make the same change in release 2.2's copy (``tests/cases/release_pacing``); the proof
holds and the twelve runs compare equal. Without the pacing patch the checker finds the two not equivalent,
and with ``out_eol`` inverted in the main line's copy no run compares equal.

Layout and record run
---------------------

The RTL changed, so ``dpp1088`` was laid out again from synthesis with the scripts of ``d2a5226``, and no
ECO script or patch of the earlier layout went out of use. The clock trim swapped three buffers this time:

.. code-block:: text

   clock_trim.tcl: skew 87.6 ps at SS and 52.7 ps at FF before the trim
   clock_trim.tcl: clkbuf_leaf_5_clk BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, skew 78.0 ps at SS and 52.9 ps at FF
   clock_trim.tcl: clkbuf_4_4__f_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, skew 74.7 ps at SS and 52.9 ps at FF
   clock_trim.tcl: clkbuf_leaf_1__021272_ BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, skew 73.0 ps at SS and 52.9 ps at FF

``make signoff DESIGN=dpp1088 SIGNOFF_ARGS=--record`` on a clean clone of ``d23c1bd``, with the locked
limits beside it (49 min), gave:

.. code-block:: text

   SIGNOFF PASS dpp1088: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock_skew.tcl: skew over flops and macros 73.0 ps at the slow corner, limit 80 ps
   clock_skew.tcl: skew over flops and macros 52.9 ps at the fast corner, limit 80 ps
   make signoff: no check failed; the sign-off verdict above says whether the block is signed off

============================  ===================  ===================
Figure                        ``d2a5226``          ``d23c1bd``
============================  ===================  ===================
Setup at SS                   +27.5 ps             +37.2 ps
Hold at FF / SS               +7.9 / +14.8 ps      +8.1 / +19.4 ps
Skew, ``make skew`` SS / FF   76.2 / 72.0 ps       73.0 / 52.9 ps
Skew, sign-off figure         68.3 ps              71.6 ps
Port registers from mean      31.9 ps              29.7 ps
Power on the workload         74.46 mW             74.34 mW
IR drop                       1.40%                1.17%
SLVT share                    5.7% (3,759)         7.1% (4,570)
Cells after synthesis         53,678               53,533
Cells final                   65,618               64,660
Utilization                   56.06%               55.99%
Global route after the tree   38 edges over        46 edges over
Bench run time                21.3 s               27.3 s
============================  ===================  ===================

Every project check passed: gated reset, the four-state check, scan shift through 8 chains of 2,227 to
2,228 flops with 0 mismatches, the layout report, the spare report (63 islands of 945 cells, 3,021 cells
30 um or more from an island, at most 67.9 um), skew, flat timing and the hand-off check (every stream
port within 15 ps). Mutants gave 30 of 30 and 19 of 20 in control logic, with mutant 101 surviving as
before. CI (``.ci/run``, empty HOME, clean clone of ``d23c1bd``) passed 11 of 11 steps in 17 minutes.
The figures that pass through the SRAM macros are estimates, because their views are typical only.

Not checked
-----------

The case's variant at ``HTAPS`` 3 was not run, since neither design builds it. At one output pixel in two
the frame at 2:1 on both axes of part ``ahead`` misses slots, as the filters cannot emit that fast. An
output that stops for 40 clocks and then takes one pixel in two missed one slot in a probe, as it did with
the earlier rule. Short base lines (DR-82) are not mended.
