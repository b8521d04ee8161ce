Lane, register fanout
=====================

``scripts/register_fanout.tcl`` on the placed lane found 28 registers over
the specification's 24 loads, the worst 38 (the sign bit of the row-0 corner
sum, ``gen_s5_edge[*].gen_row[0].s5_corner[19]``), followed by
``s4_edge_d[17]`` (32), ``s4_negate``, the stage-2 edge operands and
``s4_valid``.

The fix is in the RTL, since synthesis keeps registers as written. The end
bits of each stage-2 operand get a second register, each feeding half the
product rows; ``s4_negate`` gets low and high copies per coefficient; a
per-edge ``s4_edge_valid`` enables the stage-5 row gates; the two hottest
corner and column-offset bits get copies. ``s4_edge_d[17]`` was a logic
shape, not a missing copy: synthesis built the upper half of C' as a choice
between an increment and a decrement, so C' is now formed as one increment
with the flip after it. 66 flops were added; the equivalence check passes.

The lane outline was fixed at this point (die 47.682 x 131.760 um), so that
the top's floorplan no longer follows the lane's area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - largest register fanout
     - 38
     - 22
   * - synthesized cells
     - 22,998
     - 22,926
   * - utilization at the floorplan
     - 57.9% (estimate)
     - 57.3%
   * - func WNS, placed
     - +16.9 ps
     - +11.4 ps

Worst setup slack per stage after the change (placed, ideal clock):

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (ps)
     - After (ps)
   * - s2
     - 18.8
     - 43.1
   * - s3
     - 16.9
     - 15.0
   * - s4
     - 27.2
     - 11.4
   * - s5
     - 21.7
     - 23.3
   * - s6
     - 25.1
     - 24.9

Every stage lies in the 0 to 178 ps band at placement. The band is judged on
the routed lane, which this run did not reach.
