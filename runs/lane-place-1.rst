Lane, first placement
=====================

The first synthesis of ``cov_lane`` at ROWS = 8 gave 22,998 cells (2,927
registers, 3,285.6 um2), against the plan's estimate of about 24,000. ROWS
therefore stays at 8, the planned value and the nearest to the estimate; ROWS
= 4 was not built. The outline came out at 46.60 x 129.60 um of core
(47.68 x 131.76 um die), 57.5% at the floorplan and 60% after placement.

Without setup repair at placement, the lane missed by 79.6 ps (TNS -3,648 ps).
The worst paths ran from ``gen_s4[2].s4_negate[3]`` into the stage-5 row
offsets: that flop was an x1 cell driving 17 fF. A repair step after placement
(``flow/common/place_repair.tcl``) upsized it and swapped a few cells to LVT,
for 0.5% of area:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - func WNS
     - -79.6 ps
     - +16.9 ps
   * - func TNS
     - -3,648 ps
     - 0
   * - shift WNS
     - \-
     - +4,695 ps
   * - hold, ideal clocks
     - \-
     - -7.3 ps
   * - LVT cells
     - \-
     - 43%

The worst path after repair runs from ``s2_edge_a[3]`` to
``gen_s3[0].s3_product[14]``. The early sign-off of the placed DEF passed
lock, taps, sdc, constrained and exceptions. Not checked in this run: register
fanout, which a later run found over the limit.
