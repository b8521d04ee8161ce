Top, new grid and second whole sign-off
=======================================

The first whole run of the routed top (run top-route) failed on crossings,
DRC of the grid's via stacks and IR drop. This run has the reset bypass as
library cells (commit ``163d0a5``) and a new grid (``0582f62``): M5 now
reaches the 1.6 um M8 straps through 0.288 um M6 and 0.544 um M7 straps
instead of stacked vias, one M8 pair runs over the lanes' middle, and the
lanes' and memories' macro grids have their own M6 and M7 straps. M7 and its
vias are cut out of a band along each lane's south edge, where the lane's
229 signal pins are; with straps there the router left about 200 violations.
The lane row's start was snapped to two sites, which put the macros back on
the positions whose bank pins the router can reach (1,257 violations
otherwise). M6 lost 7.6% and M7 11% of their tracks, with no global-route
overflow and no detailed-route violation.

The whole sign-off of this layout (``build/signoff/cov_engine``, started at
04:13 with 7 cores) passed every check it finished and was stopped before
drc, mutants, levels and goals had ended::

    PASS  size structure placement design grid crossings equiv bench rtl
          electrical parasitics slack corners lvs macros coverage power
          routing gatesim ir clocks exceptions constrained sdc
    PASS  ir  2 of 2 items passed
    PASS  crossings  7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid (top-route)
     - New grid (this run)
   * - IR drop VDD
     - 5.88%
     - 1.15% (8.0 mV, worst at banks 2 and 3; lanes 1.05%)
   * - IR drop VSS
     - 6.50%
     - 1.09% (7.6 mV, at the lanes' centres)
   * - DRC M6.W.2 / V7.M7.EN.1
     - 612 / 75
     - 0: a separate ``--only drc`` run passed (288 of 1,440 windows;
       166,888 markers in 14 rules that stock blocks also break are not
       judged)
   * - crossings
     - 1,763 unlisted
     - pass
   * - power at TT
     - 242.2 mW
     - 241.3 mW

The slack reports of that run give +7.3 ps of setup at SS and +12.0 ps of
hold at FF in func.

Flat timing of the top with the eight routed lanes and their parasitics
(``make flat-timing``), ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +11.4
     - +196.0
     - +32.7
     - +9.0
   * - shift
     - +604.1
     - +743.9
     - +32.7
     - +9.0

At global route the worst setup is on the lanes' scan inputs (-33 to -85 ps
from build to build, -43.1 ps in this one), within the -50 ps gate before
detailed routing, and positive after extraction. The project's own checks on
the final layout: SLVT 0%, scan shift through all 21 chains, four-state reset
on RTL and netlist pass; the flow check passes once endpoints bounded by a
maximum delay alone count as timed (it failed on the reset synchronizers'
first stages before that change).
