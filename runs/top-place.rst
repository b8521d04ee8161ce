Top, first placement
====================

The top's first synthesis, with the lane as a black box, gave 46,665 cells
and 19,122 registers against the plan's 16,000 estimate and the review's
29,000 (R11). The storage dominates: eight merge queues of ten entries
(about 1,150 registers each), the drain's seven-beat output buffer (about
2,900), the input port and skid registers, the binner pipeline and four
prefetch buffers (about 6,100 in the front end). The planned size is
corrected to this figure; it stays under the sign-off bound of 1.5 times the
locked 32,000.

The outline follows from 9,697 um2 of cells and 63,744 um2 of macros (lanes
at their outline) at 53%: die 473.04 x 298.62 um, core 470.88 x 294.30 um.
Lanes stand in one row along the north edge with 9.99 um channels that carry
placement blockages and no rows.

The first placement repaired timing from the constraints read without a mode.
That times ``test_mode`` into the lanes' resets at the core clock, a path
that no mode has (-329 ps); repair gave up on it and left func at -114.5 ps.
Placement and its repair now read the func constraints
(``REPAIR_MODE = func``), and the constraints themselves are unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair without a mode
     - Repair in func
   * - func WNS
     - -114.5 ps
     - +36.6 ps
   * - func TNS
     - \-
     - 0
   * - shift WNS
     - \-
     - +596.9 ps
   * - hold, ideal clocks
     - \-
     - +24.8 ps

The worst func paths after repair end in the input stage's batch counter
(from the binner's tile range) and in the drain's read requests from
``cov_ready``, with 36.6 to 53 ps to spare. The lanes' scan outputs missed
by up to 41.6 ps until their north-edge pins were pulled over their lanes.
After the lane's fanout change the top was rebuilt on the new lane views:
46,108 cells, func WNS +38.7 ps, TNS 0. SLVT is 0% at both levels.
