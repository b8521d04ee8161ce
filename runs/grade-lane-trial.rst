1.25 GHz grade, lane trials
===========================

The grade's lane was cut from the budget (run grade-budget) and placed at
800 ps until every stage met setup, then taken once through the tree and
routing before the first full pass. All slacks are at SS in func with the
grade's constraints.

Cut
---

Six stages after the input register (``LANE_LATENCY`` 6). The product stage
of release 1.1 lost its last two 3:2 levels to s4, s4 lost the area sum to
s5, and with the room that the sixth stage left in s5 and s6 the row-base add,
which the release folds into every sample test as a 3:2 level, became one
22-bit add per row and edge in s6. Synthesis then gave 20,506 cells, 3,669
registers and 2,926.3 um2 (release 1.1: 22,926 cells, 3,273.8 um2), with a
second register for every product operand and for the column offsets that
rows 4 to 7 read, so that no register drives more than 24 loads.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Stage slack (ps)
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
   * - synthesis, ideal clock
     - 87.5
     - 74.6
     - 93.1
     - 54.5
     - 39.7
     - 93.8
   * - placed, 1.125 GHz outline (52.9%)
     - 14.7
     - 4.3
     - 15.9
     - 12.5
     - 13.7
     - 18.6
   * - placed, 47.682 x 119.610 um (58.4%)
     - 25.2
     - 20.3
     - 29.2
     - 26.2
     - 19.2
     - 36.1
   * - routed, same outline, plain extraction
     - 14.1
     - 9.8
     - 3.8
     - 13.8
     - 13.2
     - 20.5

Every cut that was placed landed between -10 and +20 ps, because both
synthesis and placement repair spend whatever slack is left on area (the
placer's repair reported 1% of the period as worth 3% of area). The margin is
therefore set in the flow: the grade's lane repairs setup to +20 ps.

Reset into the covered masks
----------------------------

The first routed trial stopped at the global-route gate at -10.3 ps. The
``rst_n`` port reached the enables of the covered masks' clock gates, which
sit about 150 ps early in the tree and want 67 ps of enable setup. The masks
are now cleared by a register of the reset (``s6_in_reset``), one cycle
late. A reset lasts at least 8 cycles (specification, section Resets), so the
masks are clear when it ends; the lane bench's ``reset`` run and the
four-state reset check pass. The output gate still takes ``rst_n`` directly,
so that a record caught by reset never reaches the held outputs; it has
+26.8 ps in the routed trial.

Checks on the final RTL
-----------------------

Every lane bench run passed in the simulator and in Verilator (lane latency
6). The placed lane met every floorplan target on the trial outline, its
register fanout was at most 22 and its latency constant at 6 cycles, with no
SLVT cell, and the equivalence check of the placed netlist with the RTL
passed. The routed trial read hold +15.7 ps at SS, +7.4 at TT and +2.5 at FF
on a plain extraction, before the clock plan of run grade-clock.
