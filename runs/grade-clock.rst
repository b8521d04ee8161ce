1.25 GHz grade, clock plan trials
=================================

Release 1.1's clock trees were measured at 800 ps with the grade's
constraints, and the grade's tree settings were tried on copies of placed
databases before the grade's first layout. Figures are at SS from the flow's
extraction, read by ``scripts/clock_paths.tcl``, unless a row says
otherwise. "Shared" is the mean clock latency that the launch and capture of
the worst paths have in common, "derate" the mean 5% cost of their unshared
parts, and "spread" what the unshared parts really cost with the cells' early
and late pin loads.

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Lane
     - Top
     - Top and lanes flat
   * - Register insertion, mean (ps)
     - 252.6
     - 446.5
     - 450.4
   * - Register skew (ps)
     - 15.9
     - 31.0
     - 34.5
   * - Shared on the worst paths, mean (least) (ps)
     - 101 (76)
     - 241 (208)
     - 298 (271)
   * - Derate, mean (ps)
     - 15.1
     - 20.6
     - 15.6
   * - Spread, mean (ps)
     - 29.3
     - 30.9
     - 30.0

The top's root buffer sits under the lane row, 136 um south of the ``clk``
pin, at 92 ps; the tree splits into a west and an east half at 161 to 165 ps
and reaches each lane pair's pin at 202 to 208 ps. Below the region branches
several branches carry padding of their own (99 and 88 ps of one buffer
feeding one buffer), which is never shared. The south band's 982 input-side
port registers and the APB block's core side hang under one region buffer at
208 ps.

Lane trials
-----------

On the grade's placed lane (database of 17:31), the stock flow through the
tree, routing and the final report:

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 10 10 12 10

   * - Settings
     - Tree buffers
     - Insertion SS/TT/FF (ps)
     - Skew (ps)
     - TT slew (ps)
     - Hold buffers
     - Worst path (ps)
   * - release's
     - 282
     - 234.6/166.1/127.7
     - 26.4
     - 34.0
     - 2,010
     - -6.8
   * - LVT BUFx12f, BUFx16f, BUFx24, BUFx24 root, ICGx2 LVT gates
     - 166
     - 188.0/140.8/114.7
     - 31.4
     - 36.5
     - 1,683
     - +25.4

On release 1.1's lane the strong LVT buffers alone took the insertion from
253 to 213 ps, and the gate swap to 185 ps. A skew bound of 20 ps added a
level; a cluster diameter of 60 um and a slew bound made the tree slower.
Two runs of one tree gave 1,508 and 1,645 hold buffers, so those counts vary
by about 10%.

Top trials
----------

On a copy of release 1.1's placed top, routed:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Trial
     - Tree buffers
     - Registers (ps)
     - Lane pins (ps)
     - TT slew (ps)
     - Shared / derate (ps)
   * - release
     - 1,573
     - 446.5
     - 209.0
     - 32.7
     - 241 / 20.6
   * - LVT buffers, ICGx2 gates
     - 1,108
     - 446.3
     - 201.3
     - 54.3
     - 237 / 20.6
   * - LVT buffers, faster lane views
     - 1,494
     - 437.6
     - 247.7
     - 53.1
     - 272 / 16.0

With faster lane views the builder delayed the lane pins to match the top's
own registers, so the top's tree, not the lanes, sets the insertion. The gate
swap raised the clock slew at TT to 54 ps at the top (60 ps at sign-off), so
it stays in the lane. A padded common trunk, tried in the tree step only,
raised the shared part of the worst top paths from 288 to 399 to 473 ps but
added 33 to 106 ps of insertion, and the builder then parted the lanes from
the top at the root; it is not in the settings.

Not run: a trial of the top with the grade lane's own views, which the first
full pass of the grade gives.
