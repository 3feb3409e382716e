Trial global route of the placed design
=======================================

The trial global route of the first placement (``HTAPS`` 4, 182 x 290 um core) ended with 107 gcell edges
over capacity, 106 of them on M6, where the wires that cross the bank columns bunched over the middle third
of the column height at 85 to 112% of the horizontal capacity. At ``HTAPS`` 6 on the 188.2 x 301.3 um core
the same flow gave 86 (85 on M6):

.. code-block:: text

   [INFO GRT-9038] Overflow: 86 tracks on 86 gcell edges, 0 edges short of tracks.
   M6              906041        212466           23.45%             1 /  0 / 85

Cause
-----

We counted the M6 guides that cross x = 72 um, the seam between the banks, and traced each net to its
registers. Of 891 crossing nets, 199 were scan links. The chains were cut from the flops sorted by x, so a
chain whose share straddled the banks ran north and south with flops from both sides mixed, and crossed the
banks once for nearly every flop. Most of the rest were the two 256-bit words that are meant to cross (bank
1's write data and bank 0's read word on its way to the serializers). The registers at their ends sat in
clumps: the whole west strip, packed at the flow's density of 0.6, filled only y = 80 to 215 um, and bank 0's
read register partly went east of the banks, so that its 3-to-1 macro select crossed instead. The placement
picture showed the clump, and the congestion map the band over the banks at its height. The routability mode
of the placer cannot help here, because it makes room by swelling cells, and there are none over the banks.

Fix
---

- ``flow/scan_stitch.tcl`` takes the flops bay by bay between the macro columns. A chain that spans two bays
  runs north through the western one and south through the eastern one, so it crosses once, at its north
  end. Scan links crossing the seam fell from 199 to 7, and to 16 in the final run.
- ``flow/pre_global_place.tcl`` holds five registers as columns beside the banks' halos for global
  placement: bank 0's read word and bank 1's write data west of bank 0, the two serializers and bank 1's read
  word east of bank 1. Each bit sits at the same height on both sides, so its wire crosses straight, and the
  bits spread evenly over the column. ``flow/post_global_place.tcl`` frees them for the detailed placer.
- The same hook holds the west strip to 45% of the placement density (27% of the strip) during global
  placement, since its 2,500 um2 of logic need only 23% of it. The logic then covers the full height, and
  bank 0's pin wires, which run up and down beside the bank to reach all three macros, find room there. The
  detailed placer counts the taps under such a limit as misplaced, so the limit goes with the columns.
- ``flow/pre_global_route.tcl`` cuts M6 by 20% for global routing instead of 25%. This took the last two
  edges, beside the banks' pin faces where the macros meet, to zero.

Runs
----

All at ``HTAPS`` 6 on the 188.2 x 301.3 um core but the first. Slacks are at the slow corner. The setup misses
are mostly the coefficient table reads of the horizontal filter (``u_hfilter.hcoef_read_data``), and they move by tens of picoseconds with any change of placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (M6)
     - Nets crossing the bank seam on M6
     - Placed WNS / TNS (ps)
     - Trial route WNS / TNS (ps)
   * - ``HTAPS`` 4, 182 x 290 um core
     - 107 (106)
     - 856
     - -64.8 / -608
     - -109.8 / -803
   * - ``HTAPS`` 6, new core, no fix
     - 86 (85)
     - 891
     - -101.5 / -4,961
     - -134.6 / -9,325
   * - Chains by bay
     - 60 (56)
     - 700
     - -95.8 / -1,598
     - -69.9 / -1,559
   * - Bank registers in columns
     - 19 (19)
     - 675
     - -129.6 / -2,023
     - -112.6 / -3,374
   * - West strip at 27% density
     - 2 (1)
     - 636
     - -44.6 / -324
     - -13.2 / -84
   * - M6 cut at 20% (final)
     - 0
     - 635
     - -44.6 / -324
     - -16.6 / -131

The final route:

.. code-block:: text

   [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 1 edges short of tracks.
   M6             1029975        188813           18.33%             0 /  0 /  0
   Total          6581500       1232049           18.72%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (101.5, 133.4) (103.7, 135.7) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

M6 over the banks now runs at 50 to 60% on average in each macro row. The densest gcells are the narrow
lenses along the two pin faces, where 512 nets of each face run the full column height to reach all three
macros, and the worst gcell of the map is at 100%. The pictures are ``build/place.png`` and
``build/trial_route_congestion.png``.

Tried and dropped
-----------------

- The density limit alone, without the register columns: 22.
- A region that kept bank 0's read register in the west strip: the placer kept every other cell out of the
  region, and the route overflowed 939 times.
- The register columns 8 to 14 um from the halos: 28. Bank 0 moved by 0.33 um to put its pin edge at the end
  of a gcell: 30. A row halo of 4 um: 8. Each register bit level with its own macro pin: 14.
- M5 to M7 cut by 15% at the floorplan, where the placer reads it too: 4. The same cut at global routing
  alone gave 0, but the router's estimate put 2.4% of the die above what detailed routing can fill, against
  0.1% at 25%, so only M6 got a smaller cut.

Open
----

Detailed routing was not run, so the 20% cut on M6 and the pin faces at up to 107% of what detailed routing
can fill are unconfirmed. Hold was not judged at this stage. The clock tree was run only to measure the area
that it adds (54.6% placed, 55.9% after the tree and its repair).
