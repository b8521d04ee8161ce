Compact top, floorplan to the cell-area goal
============================================

The derivative ``cov_engine_compact`` was built with ``make OUTLINE=compact``
from its synthesized netlist (equal to the release top's) and the routed
1.125 GHz lane, to GDS, five times on eight threads between commits
``d3a4837`` and ``174a7cd``, with trials of single stages on four to eight
threads in folders of their own. A build from the floorplan to GDS took two
minutes. Slack is the flow's at SS in ``func`` (its own extraction after
routing), hold the flow's at FF, and cell area the top's own cells as
sign-off counts them (standard cells without taps, fill and decap).

Outline and first route
-----------------------

The fixed outline gave::

    Engine cells 9699.0 um2, macros 63743.7 um2, utilization 62.5% of the
      436.104 x 269.460 um core, cells 18.0% of the core outside the macros;
      die 119987.9 um2, width over height 1.601

Placed timing at SS was +35.9 ps of setup and +23.6 ps of hold with ideal
clocks (release 1.1's top: +38.7 ps). The first route ended with 2,655
violations, all on M4 (1,362 metal spacing, 647 end of line, 282 end-of-line
keep-out, 213 corner spacing, 140 shorts), in columns at x 18, 88, 128, 198,
239, 309, 349 and 420 um: the pin edges of the eight banks. The release's
placement rules put each memory at an offset from its lane pair's centre, so
with the narrower channel every bank came 0.162 um off the x phase that it
has in the release's layout (0.216 um for the west bank and 0 um for the
east bank in the 0.432 um period of sites and M3 and M5 tracks). With every
memory snapped to its released phase the second build routed with no
violation.

Cell area and drop of the second build
---------------------------------------

The second build kept the grade's clock and scan measures and the stock
repairs, and a partial sign-off (placement, power, drop, slack) gave::

    FAIL  ir           1 of 2 items passed, 608 s
            fail drop/VDD: 1.8193 % (at most 1.5), 12.7 mV at _051461_ (155.115, 6.21)
    figures: ... cell_area_um2=11523 power_mw=194.57 ... setup_slack_ns=0.061721 hold_slack_ns=0.013094

The drop map held its worst points in the lowest 10 um of the south band
between x 100 and 200 um (1.4% to 1.8% on VDD), where the input stage's
registers sit, and at most 1.1% anywhere else. The M8 pairs started 18.26 um
above the core's bottom edge, a pitch higher than needed, as the
64-bit-memory top's offset rule gives, so the lowest 18 um had no M6 or M8
strap. With the lowest pair at 7.46 um (the M6 pairs half a pitch below it
at 2.06 um) the flow's own first look fell from 4.27% / 3.17% to 1.90% /
1.88%, and sign-off's drop of the next routed build read 1.11% on VDD and
0.79% on VSS.

The cell area was 23 um2 over the goal. By group, against the release top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (cells / um2)
     - Release top
     - Second build
     - Fifth build
   * - hold buffers
     - 16,667 / 1,345.2
     - 4,905 / 421.5
     - 5,157 / 361.4
   * - clock tree buffers
     - 1,604 / 263.2
     - 1,045 / 218.2
     - 1,049 / 218.9
   * - load and slew repair
     - 5,372 / 453.2
     - 5,677 / 482.2
     - 5,312 / 434.6
   * - rebuffering
     - 3,979 / 380.4
     - 3,677 / 364.1
     - 3,615 / 339.6
   * - own cells
     - 76,245 / 12,451.2
     - 63,956 / 11,523.3
     - 63,778 / 11,354.0

Of the second build's hold buffers, 2,704 sat on the stream inputs, 706 on
the merge queues' entries and 250 on the APB counter snapshot, and none at a
memory input. The stream inputs need hold however the tree is built: their
budget counts from a reference register's early arrival, and a capture
register's late arrival lies about 37 ps later at FF, so each bit took four
or five ``BUFx2`` and ``BUFx4``. The kit's hold delay cells give more delay
for their area (``HB4xp67`` 35 ps at FF for 0.102 um2, a ``BUFx2`` 14 ps for
0.073 um2), but the flow's list of barred cells keeps every ``*xp*`` cell out.

- Freeing them for the whole flow made the placement's port buffers and
  rebuffers ``HB1xp67`` (712 cells), and the grade's scan order step then
  stopped on a delay cell on a scan path. Rejected.
- Freed for the hold repair after the tree only (four threads): 11,415.3 um2,
  +35.9 ps setup, +14.6 ps hold.
- Also for the hold repair on the global routes, which the stock step runs
  with the barred list, in a hook of the derivative's own: 11,367.6 um2. The
  repair then put delay cells on the ports' nets, and the release's test
  tree hook, which knows only BUF and INV there, gave 367 inputs a second
  buffer. The port buffers and the nets from the pins are now left alone
  during hold repair.

The third build (eight threads, with the drop fix) came to 11,448.0 um2: its
tree had 1,615 buffers against 1,016 to 1,045 before, because the tree
builder made 1,359 leaves of about 12 registers where it had made 899 of
about 22 on the earlier placement. The leaf clusters are now bounded to a
span of 40 um. Trials of the span on the third build's placement:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Span
     - Leaves
     - Tree buffers
     - Hold cells
     - Own cells (um2)
     - Setup SS / hold FF
   * - builder's own
     - 1,359
     - 1,648
     - 4,072
     - 11,448.0
     - +19.8 / +12.4 ps
   * - 40 um
     - 923
     - 1,049
     - 5,354
     - 11,396.5
     - +13.1 / +14.3 ps
   * - 80 um
     - 861
     - 1,029
     - 5,635
     - 11,471.6
     - \-

A trial without hold repair after the tree, leaving it all to the global
routes, came to 11,363.1 um2 but +3.8 ps of setup, and was not taken.

The fourth build (40 um span) passed every check of its first full sign-off
but the equivalence and RTL checks and the final netlist's bench runs, which
run compact-pass records. The fifth build, with the scan order fixed, came to
11,354.0 um2, +22.4 ps of setup and +4.0 ps of hold in the flow's
extraction, the hold at a scan input port's path into a merge register that
the global-route estimate had put at +17.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Build
     - Route DRC
     - Setup SS
     - Hold FF
     - Own cells (um2)
     - Flow drop VDD
   * - 1: release's placement rules
     - 2,655
     - \-
     - \-
     - \-
     - \-
   * - 2: memories on their phases
     - 0
     - +57.9 ps
     - +14.0 ps
     - 11,523.3
     - 4.27%
   * - 3: lowest M8 pair, hold delay cells
     - 0
     - +19.8 ps
     - +12.4 ps
     - 11,448.0
     - 1.90%
   * - 4: leaves within 40 um
     - 0
     - +13.1 ps
     - +14.3 ps
     - 11,396.5
     - 1.91%
   * - 5: scan order's chain ends
     - 0
     - +22.4 ps
     - +4.0 ps
     - 11,354.0
     - 1.95%

Global route ended with 16, 5, 9, 7 and 2 tracks of overflow on M4 and M6 in
the five builds, in the south band around x 150 um and in two slices, and
detailed routing cleared them every time.
