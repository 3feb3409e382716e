Clock skew at SS and the macro clock branches
=============================================

On the first routed layout (:doc:`first-route`) our skew check failed at SS. It takes each sink's clock
arrival midway between early and late, on the final DEF and its extraction:

.. code-block:: text

   Clock pins     Count  Min (ps)  Max (ps) Mean (ps)
   flops          14961     341.4     389.3     358.1
   macros             9     293.4     349.6     326.0
   clock_skew.tcl: skew over flops and macros 95.9 ps at the slow corner, limit 80 ps

At FF it passed with 55.4 ps. The flops alone spread over 48 ps, so no macro could come before 309 ps,
and two of them came 10 and 16 ps earlier than that.

Cause
-----

We timed every macro's clock branch on the routed layout twice, with the extracted parasitics and with the
placement estimate that the tree stage uses. The macros were already scattered at the tree stage.
``flow/post_cts.tcl`` gave each macro a buffer beside its clock pin and hung it on the ungated tree net
with the least ``|arrival + 30 ps - aim| + 0.5 ps/um x distance``, aiming 25 ps ahead of the mean flop.
Two things went wrong there.

- The buffer, a BUFx12 driving the 25 fF clock pin, takes 45 to 50 ps at SS, not 30. The second pass used
  the measured delay, but by then the distance term held each macro to the nets near it.
- Near the macros' clock pins, which sit at the top corner of each pin face, the ungated tree has few
  buffers, and they arrive at the wrong times. West of bank 0, for example, the nets that feed the strip's
  clock gates arrive at 211 to 265 ps (late, SS) and the leaves of the flops at 390 to 400 ps, with
  nothing between. Bank 0's two lower macros took the early nets and came 59 and 65 ps ahead of the mean
  flop, while bank 1's upper two came only 9 and 11 ps ahead. Two macros shared one tap, over 95 um from
  one of them, and the tap wires ran 50 to 148 um.

The tree stage's own report showed this spread, 4 to 74 ps ahead of the mean flop. Relative to the flops,
routing then moved each macro by about 10 ps at most, either way. The 20 to 40 ps by which the macros seemed
to come earlier after routing is mostly a different measure: the tree stage prints the late arrival with
the 5% derate, 21 to 25 ps more than the midpoint that the skew check takes. The wire estimate adds the
rest: on the same routed layout the placement estimate put the flops 8 ps and the macros 3 to 19 ps later
than the extraction, the most on the two longest tap wires.

Fix
---

``flow/post_cts.tcl`` now builds a branch for each column of three macros: a column buffer level with the
middle macro's pin drives one buffer beside each pin. The branch is hung on the ungated tree net, within
100 um of the column buffer, that brings the three pins nearest the aim. The sixteen nets that the branch's
measured delay ranks best are each connected and timed, and the best is kept. Then the column buffer is
sized for the mean of its pins and each pin's buffer for its own pin, from BUFx6f to BUFx24, again by the
timed arrivals. On 4066bff, where we tried eight nets and sizes from BUFx8 to BUFx16f, all nine pins came
within 3.1 ps of the aim at the tree stage:

.. code-block:: text

   post_cts.tcl: column 0 on clkbuf_leaf_10_clk, pins 1.5 ps from the aim at most
   post_cts.tcl: column 1 on clkbuf_leaf_16_clk, pins 2.9 ps from the aim at most
   post_cts.tcl: column 2 on clkbuf_5_5__f_clk, pins 3.1 ps from the aim at most

The middle macros got smaller buffers (BUFx8 in bank 1 and the line buffers, BUFx12 in bank 0) than the
outer ones (BUFx16f), since their wire from the column buffer is the shortest. Our first try ranked the nets
without the 100 um bound, and bank 0's branch went to a net about 135 um away whose wire made it 25.6 ps
late. After the reset change of 1982fc9, with eight nets and the narrower sizes, bank 1's branch found
nothing earlier within reach and stayed 16 ps behind the aim at the tree stage, hence the sixteen nets and
the wider sizes.

The branch moved the hold repair too. With the branches alone the routed block missed hold by 3.5 ps on four
tile port inputs (``tile_data`` into ``u_tile_in.skid_data`` and ``head_data``). Port budgets count from the
register nearest the mean clock arrival, and the new tree picked a reference register that shares less of
its clock path with the tile port registers, so less of the derate was taken back. The ECO round mended
them, but its repair also padded every end that met hold narrowly: 2,431 hold buffers and 5,302 nets routed
again, 9,870 hold buffers in all. So the repair after the tree and the ECO round now mend only the ends
under the margin (a setting of the layout tool, see ``tools/README.rst``), while the repair at global route
keeps its padding. The ECO round reads the constraints on the extracted wires, as sign-off does, and mends
any hold under the 5 ps margin. On 4066bff it added 10 hold buffers and routed 22 nets again:

.. code-block:: text

   eco.tcl: routed design: setup 19.9 ps, hold 1.2 ps, 0 slew and 0 capacitance violations
   eco.tcl: 22 nets to route again
   eco.tcl: after the round, on estimated wires: setup 14.8 ps, hold 4.8 ps, 0 slew and 0 capacitance violations

Results
-------

We developed the fix on the flow and RTL of 4066bff, and then ran ``make signoff`` on a clean clone of
66b9510 with it. That commit carries the reset change of 1982fc9 and the ``scan_mode`` timing of 161e219,
which change the netlist and so the whole layout. Skew and slacks come from ``make skew`` and the flow's
final report, both on the final files, and from the sign-off command's ``slack`` and ``clocks`` checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4066bff
     - 4066bff, branches
     - 66b9510, branches
   * - Skew over flops and macros at SS
     - 95.9 ps, fails
     - 52.3 ps
     - 50.0 ps
   * - Skew over flops and macros at FF
     - 55.4 ps
     - 34.3 ps
     - 34.9 ps
   * - Flops at SS, earliest to latest (mean)
     - 341.4 to 389.3 ps (358.1)
     - 337.7 to 384.2 ps (355.3)
     - 308.6 to 348.2 ps (322.9)
   * - Macros at SS, earliest to latest (mean)
     - 293.4 to 349.6 ps (326.0)
     - 331.9 to 340.6 ps (336.8)
     - 298.2 to 309.0 ps (303.9)
   * - Macros ahead of the mean flop at SS
     - 8.5 to 64.7 ps
     - 14.7 to 23.4 ps
     - 13.9 to 24.7 ps
   * - Setup at SS, flow / sign-off
     - +15.7 / +19.4 ps
     - +19.9 / +23.7 ps
     - +17.6 / +21.9 ps
   * - Hold, flow / sign-off at FF
     - +1.1 / +4.8 ps
     - +5.2 / +4.4 ps
     - +5.5 / +2.8 ps
   * - Sign-off clock skew and port skew
     - 52.7 and 14.9 ps
     - 47.8 and 16.8 ps
     - 45.1 and 12.6 ps
   * - Hold buffers after the tree, global route, ECO
     - 5,276 + 2,348 + 0 = 7,624
     - 2,846 + 3,369 + 10 = 6,225
     - 1,871 + 3,582 + 2 = 5,455
   * - Utilization
     - 55.7%
     - 55.5%
     - 55.5%
   * - Router violations
     - 0
     - 0
     - 0

The macros arrive 14 to 25 ps ahead of the mean flop rather than the 25 ps aimed at, because the extraction
makes the flops 10 to 19 ps faster than the placement estimate but the macro branches 2 to 24 ps faster.
That still leaves them at the early end of the window, 28 ps or more inside the limit at SS.

Open
----

The sign-off run at 66b9510 with the branches passed 27 checks and ended ``SIGNOFF OPEN``, because electrical
still fails on ``status_ready``, which has no input buffer and stands in ``signoff/pending``. ``make signoff``
took 41 minutes from the clean clone on eight threads, and our own checks (xcheck, scan-sim, layout-report,
skew, flat-timing) passed. flat-timing had failed in an earlier run of ``make signoff``, because its default
parasitics named the corners ``slow`` and ``fast`` where the sign-off run writes ``SS`` and ``FF``. It now
reads those.

Hold at FF in the sign-off run is +2.8 ps, against +5.5 ps in the flow's final report, so sign-off does not
see all of the flow's 5 ps margin. The hold buffers are within the plan's 6,000. In the first layout about
4,900 of them served scan paths, and stitching the chains again in the order of the built tree would cut that
share. We have not tried it.
