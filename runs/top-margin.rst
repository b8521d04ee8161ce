Top, setup margin at SS
=======================

The final top (layout of commit ``0582f62``) meets setup in func at SS by
+7.3 ps in sign-off. Its registers see the clock 506 ps after the ``clk``
port on average with sign-off's extraction (498 ps with the flow's), which is
57% of the 889 ps period, so the 5% derates on the clock paths take a large
share of every path whose launch and capture share little of the tree. We
split the worst endpoints by class and the insertion delay by group of sinks
to see where the margin goes.

All figures come from ``scripts/setup_margin.tcl`` at the slow corner in func,
with the Liberty set of the corner reports (the slow view of the lane, the
kit's typical views of the memories)::

    DATABASE=build/cov_engine/results/asap7/cov_engine/base/6_final.odb \
    SPEF=build/cov_engine/results/asap7/cov_engine/base/6_final.spef \
    SDC=constraints/cov_engine.sdc MODE=func \
    EXTRA_LIBS="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
      $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib build/cov_lane/cov_lane_slow.lib" \
    $PNR -exit -no_splash -threads 4 scripts/setup_margin.tcl

``$PNR`` is the place-and-route command of ``tools/tools.mk``. With
sign-off's own SS extraction as ``SPEF`` the script reads +7.4 ps and a mean
latency of 506.0 ps, the same as sign-off (+7.26 ps, 506.06 ps). The tables
below use the flow's extraction, which reads +15.0 ps, unless a column says
otherwise.

Worst endpoints
---------------

Arrival is the data arrival from the launch edge. Launch and capture are the
clock latencies of the path (ps), a port counting from the register that the
port budgets refer to (``g_slice[7].u_merge.g_entry[6].stored[20]``). Levels
are the clock tree's cells from the ``clk`` port to the launch and capture
clock pins, and how many of them the two share. "No clock OCV" is the slack
with the derates taken off the clock paths only.

.. list-table::
   :header-rows: 1
   :widths: 4 20 32 7 7 8 7 7 6 9 8

   * - Rank
     - Class
     - Startpoint, endpoint
     - Slack
     - Sign-off
     - Arrival
     - Launch
     - Capture
     - CRPR
     - Levels
     - No clock OCV
   * - 1
     - input port to lane pin
     - ``scan_in[15]``, lane 7 ``scan_in[1]``
     - 15.0
     - 7.4
     - 1141.0
     - 531.8
     - 240.8
     - 0
     - 13 / 5 / 0
     - 53.0
   * - 2
     - input port to lane pin
     - ``scan_in[1]``, lane 0 ``scan_in[1]``
     - 17.5
     - 7.3
     - 1138.1
     - 531.8
     - 237.9
     - 0
     - 13 / 5 / 0
     - 55.3
   * - 3
     - input port to lane pin
     - ``scan_in[14]``, lane 7 ``scan_in[0]``
     - 18.3
     - 11.7
     - 1148.8
     - 531.8
     - 240.8
     - 0
     - 13 / 5 / 0
     - 56.3
   * - 4
     - register to output port
     - dispatch ``lane_batch_end[2]``, ``scan_out[16]``
     - 26.8
     - 67.4
     - 874.3
     - 553.7
     - 463.7
     - 20.4
     - 12 / 13 / 0
     - 60.7
   * - 5
     - register to register
     - binner ``out_tile_hi[14]``, input ``remaining_upper_next[5]``
     - 30.8
     - 43.5
     - 1293.0
     - 530.6
     - 469.7
     - 25.9
     - 13 / 13 / 4
     - 59.5
   * - 6
     - register to register
     - the same, ``remaining_upper_next[8]``
     - 31.0
     - 44.0
     - 1291.8
     - 530.6
     - 469.6
     - 25.9
     - 13 / 13 / 4
     - 59.7
   * - 7
     - register to register
     - the same, ``remaining_upper_next[6]``
     - 31.3
     - 43.9
     - 1292.6
     - 530.6
     - 469.8
     - 25.9
     - 13 / 13 / 4
     - 60.0
   * - 8
     - register to register
     - the same, ``remaining_upper_next[7]``
     - 31.8
     - 44.5
     - 1291.6
     - 530.6
     - 469.8
     - 25.9
     - 13 / 13 / 4
     - 60.5
   * - 9
     - input port to lane pin
     - ``scan_in[0]``, lane 0 ``scan_in[0]``
     - 36.9
     - 28.5
     - 1121.0
     - 531.8
     - 237.9
     - 0
     - 13 / 5 / 0
     - 74.8
   * - 10
     - register to register
     - input ``u_box.g_group[1].bits[82]``, binner ``out_has[2]``
     - 38.1
     - 42.2
     - 1314.8
     - 528.9
     - 464.8
     - 49.3
     - 13 / 13 / 9
     - 49.1
   * - 11
     - register to clock gate
     - binner ``out_tile_hi[14]``, input ``u_index`` gate enable
     - 39.1
     - 44.6
     - 1172.8
     - 530.6
     - 396.7
     - 25.9
     - 13 / - / 0
     - 64.0
   * - 12
     - register to register
     - input ``u_box.g_group[1].bits[51]``, binner ``out_has[1]``
     - 39.9
     - 44.6
     - 1313.6
     - 526.8
     - 465.0
     - 49.3
     - 13 / 13 / 9
     - 50.7
   * - 13
     - input port to lane pin
     - ``scan_in[13]``, lane 6 ``scan_in[1]``
     - 40.6
     - 35.7
     - 1121.7
     - 531.8
     - 240.4
     - 0
     - 13 / 5 / 0
     - 78.6
   * - 14
     - register to register
     - input ``u_box.g_group[1].bits[51]``, binner ``dropped_seen[1]``
     - 42.5
     - 46.3
     - 1301.7
     - 526.8
     - 464.1
     - 49.3
     - 13 / 13 / 9
     - 53.3
   * - 15
     - input port to lane pin
     - ``scan_in[12]``, lane 6 ``scan_in[0]``
     - 42.9
     - 39.1
     - 1120.7
     - 531.8
     - 240.4
     - 0
     - 13 / 5 / 0
     - 80.9
   * - 16
     - register to register
     - input ``u_box.g_group[1].bits[82]``, binner ``dropped_seen[2]``
     - 43.8
     - 47.2
     - 1315.6
     - 528.9
     - 464.1
     - 49.3
     - 13 / 13 / 9
     - 54.8
   * - 17
     - register to register
     - input ``read_select``, input ``u_box.g_group[0].bits[125]``
     - 44.4
     - 50.3
     - 1303.3
     - 531.5
     - 458.8
     - 49.3
     - 13 / 12 / 9
     - 55.2
   * - 18
     - register to register
     - binner ``out_tile_lo[5]``, input ``remaining_upper_next[1]``
     - 45.4
     - 55.0
     - 1283.6
     - 531.1
     - 471.0
     - 25.9
     - 13 / 13 / 4
     - 74.2
   * - 19
     - register to register
     - binner ``out_tile_hi[14]``, input ``batch_region[1]``
     - 47.1
     - 54.3
     - 1306.9
     - 530.6
     - 464.2
     - 44.7
     - 13 / 13 / 8
     - 61.3
   * - 20
     - register to register
     - the same, input ``batch_region[9]``
     - 47.4
     - 54.8
     - 1306.5
     - 530.6
     - 464.2
     - 44.7
     - 13 / 13 / 8
     - 61.6

Endpoints under 100 ps, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints
   * - input port to lane pin
     - 15.0
     - 16
   * - register to output port
     - 26.8
     - 1
   * - register to register
     - 30.8
     - 365
   * - register to clock gate
     - 39.1
     - 10
   * - lane to output port
     - 48.0
     - 5
   * - input port to register
     - 49.6
     - 18
   * - input port to clock gate
     - 53.6
     - 9

No path into or out of a memory is under 100 ps, and neither is any path
between the lanes and the top's registers.

The clock derates cost 25 to 38 ps on every path of the table but those whose
launch and capture share eight or nine levels (11 to 14 ps there). A port path
earns no CRPR at all, because its launch or capture is the reference
register's own latency over the whole tree, so the lanes' scan inputs lose
38 ps to the derates alone. Between the binner and the input stage, 84 um
apart, the tree shares only its first four levels (the trunk and one branch
buffer, 227 ps late), so CRPR gives back 26 ps of the 61 ps between the late
launch and the early capture.

Note that register to output port (row 4) and lane to output port are timed
differently by the two timers. Ours takes the reference register's early
arrival as the capture latency of an output, sign-off takes its late arrival,
so sign-off reads those paths about 50 ps better on the same extraction
(+67.4 ps for row 4, +93.8 ps for the lanes' scan outputs). Input paths agree
within a picosecond, register paths within 6 ps.

Input port to lane pin
~~~~~~~~~~~~~~~~~~~~~~

The 16 lane scan inputs decide the top's margin, and their slack follows how
far the pin order pulls each port away from its lane's pin. The pin order
lists ``scan_in[0]`` to ``scan_in[20]`` and then ``scan_out[0]`` to
``scan_out[20]`` in one run along the north edge, so the pin placer can only
put lane 3's inputs over their pins, and packs the others around x 190 to
240 um:

.. list-table::
   :header-rows: 1

   * - Lane
     - Port offset from its pin (um)
     - Worst slack, sign-off (ps)
   * - 0
     - 152
     - +7.3
   * - 1
     - 97
     - +42.0
   * - 2
     - 41
     - +42.7
   * - 3
     - 0
     - +87.9
   * - 4
     - 37
     - +65.6
   * - 5
     - 93
     - +45.0
   * - 6
     - 149
     - +35.7
   * - 7
     - 204
     - +7.4

Every one of them also crosses the lane itself, 134 um from the north edge to
the lane's pins on its south edge. ``scan_in[15]`` takes 164 ps from the
budget's end to lane 7, through three buffers on 338 um.

Clock insertion delay
---------------------

Each sink counts midway between its early and late arrival, as the port
budgets do. The lanes' own tree is read from the slow lane view's minimum and
maximum clock tree path at the slew of each lane's pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Levels
     - Mean, sign-off extraction (ps)
   * - south port registers (both bands)
     - 1,232
     - 486.4
     - 492.7
     - 498.3
     - 12 to 13
     - 501.1
   * - north and other registers
     - 18,075
     - 484.0
     - 498.1
     - 520.3
     - 12 to 14
     - 506.4
   * - memories
     - 24
     - 466.7
     - 484.1
     - 490.6
     - 11 to 12
     - 492.5
   * - lanes, top tree to the pin
     - 8
     - 247.6
     - 253.5
     - 257.1
     - 5
     - 261.3
   * - lanes, own tree (view)
     - 8
     - 221.4
     - 242.7
     - 262.4
     - \-
     - 242.7
   * - lanes' registers, pin plus own tree
     - 8
     - 469.0
     - 496.2
     - 516.8
     - \-
     - 504.0

The lanes set the latency. The tree builder balances each lane's pin plus
its own 221 to 262 ps against the top's registers, so the registers can arrive
no sooner than the lanes' pins plus about 243 ps. The lanes' pins in turn sit
five levels down, behind a long trunk. The ``clk`` port is on the north edge
at (104.5, 298.6) um. The root buffer, a BUFx3, stands 136 um below it at
(104.4, 162.4), and a BUFx12f at (154.1, 161.9) and a BUFx16f at (213.2,
162.1) carry the clock east to the middle of the die before the tree first
branches, 179 ps after the port.

The south port registers are as far from the root as any sink (the input band
runs x 39 to 279 um and the output band x 322 to 399 um, both at y 2 to 5 um,
352 and 555 um from the port), yet they arrive within 12 ps of the mean, 5 ps
early on average, at the same depth as the rest. The root's position costs
them nothing against the other registers. What it costs is trunk, and the
trunk is all uncommon on port paths.

The ``clk`` pin stands at x 104.5 by accident. The top's pin placer anchors a
pin to the first macro pin on its net, and before the tree that is the clock
pin of batch SRAM B3 at x 419.5. The fit with the order's other north pins
then leaves it at x 104.5.

Fix and trial
-------------

The fix has two parts that go together (commit ``81e06bc``):

- The pin order (``scripts/pin_order.tcl``, which writes
  ``constraints/cov_engine.pins``) gives each lane its four scan pins
  together (``scan_in[2k]``, ``scan_in[2k+1]``, ``scan_out[2k]``,
  ``scan_out[2k+1]``) in lane order along the north edge. The APB, reset and
  test pins and the top's own chain ports go in the gaps between the groups,
  ``scan_in[16]`` to ``scan_in[19]`` with their outputs in the gap over their
  own chain, ``scan_en`` next to lane 7's group, where the pin placer anchors
  it. The pin placer then draws every lane's pins over the lane, as it does
  for lane 3 today.
- The clock ports get no macro anchor in ``flow/cov_engine/pins.tcl``, and
  the order puts ``clk`` in the middle of the north edge, so that the root
  stands over the middle of the die.

The north edge of the trial, from the west, with about twelve pins in each
gap so that each falls near its place in the even spread (each "lane k"
stands for that lane's four scan pins)::

    rst_n presetn test_mode pclk paddr[0:5]             lane 0
    scan_in[16] scan_out[16] paddr[6:11] psel penable
      pwrite pready                                     lane 1
    pwdata[0:11]                                        lane 2
    scan_in[17] scan_out[17] pwdata[12:21]              lane 3
    pwdata[22:26] clk pwdata[27:31] prdata[0:1]         lane 4
    scan_in[18] scan_out[18] prdata[2:11]               lane 5
    prdata[12:23]                                       lane 6
    scan_in[19] scan_out[19] prdata[24:31]              lane 7
    scan_en pslverr scan_in[20] scan_out[20]

The pin placer's line for a north pin becomes::

    set x [expr {$name in {clk pclk} ? "" : [macro_pin_x [$block findBTerm $name]]}]

We tried both on copies of the flow and the constraints in a scratch build
folder, from the synthesized database through the floorplan, placement, the
tree, routing and the final report, with the same stock-flow call as the
Makefile on four threads (about three minutes in all). The same run on
unchanged copies gave the committed layout's timing to the picosecond at
every stage we compared, so the differences below are the change's own.

.. list-table::
   :header-rows: 1

   * - Figure (func unless marked)
     - Committed layout
     - Scan pins over their lanes, clk in the middle
   * - setup SS after the tree, placement estimates
     - -114.9 ps
     - +10.1 ps
   * - setup SS at global route
     - -43.1 ps (TNS -137.6)
     - +48.4 ps (TNS 0)
   * - setup SS, final extraction
     - +15.0 ps
     - +51.8 ps
   * - input port to lane pin, final
     - +15.0 ps, 16 under 100 ps
     - +81.8 ps, 10 under 100 ps
   * - register to register, final
     - +30.8 ps, 365 under 100 ps
     - +51.8 ps, 147 under 100 ps
   * - register to output port, final
     - +26.8 ps
     - none under 100 ps
   * - clock derates on the worst register path
     - 28.7 ps (4 common levels)
     - 14.9 ps (6 common levels)
   * - setup FF, final
     - +193.3 ps
     - +241.7 ps
   * - hold FF, final
     - +12.2 ps
     - +12.3 ps
   * - shift, setup and hold SS, final
     - +604.1 / +32.7 ps
     - +596.3 / +37.4 ps
   * - register latency, mean, final
     - 497.8 ps
     - 442.4 ps
   * - lanes' pins, top tree
     - 253.5 ps, 5 levels
     - 206.9 ps, 4 levels
   * - levels to the registers
     - 12 to 14
     - 11 to 14
   * - ``clk`` port
     - x 104.5 um
     - x 247.5 um
   * - router DRC, instance area
     - 0, 76,232 um2
     - 0, 76,273 um2

Setup in func at SS comes from the margin script, the other figures from the
corner report script of the ``final_*`` reports, both run on the trial's own
databases. The scan inputs now take 115 to 123 ps from the budget's end to
their lane, against 161 to 164 ps on the worst ones before, and the lower
latency takes 58 ps off the reference register's late arrival against 45 ps
off the lanes' pins. The worst path of the top is now the binner to the input
stage, about 760 ps of logic whose slack without any derate is 103 ps. With the pins grouped but ``clk`` left to
the pin placer, ``clk`` went next to SRAM B3's clock pin at x 419.6, the
lanes' pins went a level deeper, the registers 62 ps later (609 ps mean after
the tree), and the lanes' scan inputs reached only -10.4 ps there instead of
+20.6 ps.

We expect about +55 ps of setup at SS in sign-off from this change, since on
the committed layout sign-off read the scan inputs 4 to 10 ps below the
flow's extraction and the register paths 4 to 13 ps above it. That leaves the
lane's own margin as the smallest on the chip, since its view gives a minimum
period of 870.0 ps, 19 ps under the clock.

Outcome
-------

Both parts went into the flow at commit ``81e06bc``. The top rebuilt from its
synthesized database with them (``make final-cov_engine``, 2 min 9 s) gave
the trial's figures again: setup +51.8 ps at SS and +241.7 ps at FF, hold
+37.4 ps at SS and +12.3 ps at FF in func, global route +48.4 ps. Sign-off of
the new layout in the clean ``make signoff`` (run make-signoff-1) read
+56.0 ps of setup at SS (was +7.3), +11.6 ps of hold at FF, and a mean clock
arrival of 444.7 ps at SS (was 506.1). The change moves the north pin order, which is part of the
hand-off. A lag on the lanes' clock pins, which would buy the scan inputs
margin without moving pins, was not tried.
