First routed layout
===================

The flow at commit 4066bff took the block at ``HTAPS`` 6 from synthesis to a filled, routed layout and its
GDS (``make final``), and the ECO stage found nothing to repair (``make eco``). We ran it twice, on eight and
on four threads, and got the same DEF and SPEF byte for byte. The whole flow takes about six minutes.

Stages
------

Slacks after the tree are the worst of both corners with the flow's parasitics: estimated from the placement
at the tree, from the global routes at global route, and extracted at the final stage. Placement is timed
with ideal clocks. Area is the cells and the nine macros over the 56,722 um2 core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Area (um2)
   * - Placement
     - -36.3
     - -91.6
     - not timed
     -
     -
     - 30,638 (54.0%)
   * - Clock tree and repair
     - +11.2
     - 0
     - +5.4
     -
     -
     - 30,933 (54.5%)
   * - Global route and repair
     - +14.8
     - 0
     - +5.0
     - 7
     -
     - 31,594 (55.7%)
   * - Detailed route
     -
     -
     -
     -
     - 0
     - 31,594
   * - Final, extracted
     - +15.7
     - 0
     - +1.1
     -
     - 0
     - 31,594 (55.7%)

The tree had 1,265 buffers, and its own estimate put the flops between 359 and 390 ps at SS. The repairs
added 5,276 hold buffers after the tree and 2,348 at global route. The global route ended with 7 gcell edges
over capacity, and the detailed route with no violations:

.. code-block:: text

   router violations: 0
   eco.tcl: routed design: setup 15.7 ps, hold 1.1 ps, 0 slew and 0 capacitance violations
   eco.tcl: nothing to fix, the routed design goes on unchanged

The sign-off command's full run on this layout is recorded in :doc:`signoff-1`.

Hold buffers
------------

The tree and global-route repairs added 7,624 hold buffers, against about 6,000 in the plan. We traced each
one forward through any further hold buffers to the pins that it feeds: about 4,860 end at a scan input
(``SI``), about 2,200 at the data input of a flop, about 490 at a logic gate and 3 at a macro's write
enable. The plan had counted 3,000 of them for the macro inputs, which need almost none.

What failed
-----------

Our skew check (``make skew``) failed at SS with 95.9 ps over the flops and macros, against 80 ps. The flops
spread over 341 to 389 ps and the macros over 293 to 350 ps. At FF it passed with 55.4 ps. The cause and the
fix are in :doc:`clock-skew`.
