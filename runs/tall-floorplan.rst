Tall outline, floorplan to first routed layout
==============================================

The derivative ``cov_engine_tall`` was built with ``make OUTLINE=tall`` from
the release's netlist and the routed 1.125 GHz lane, first through placement
and then to GDS, four times before the flow of commit ``09a05cb``. Each run
took two to three minutes from the floorplan on eight threads. Slack is the
flow's at SS in ``func`` (placement estimates, then the flow's own
extraction), with 5% OCV and 27 ps of setup uncertainty.

Floorplan and placement
-----------------------

The outline came out as planned from the netlist's area::

    Engine cells 9699.0 um2, macros 63743.7 um2, core 294.300 x 470.880 um,
      die 298.620 x 473.040 um (141259.2 um2, height over width 1.584)
    Engine macros: columns from x 75.708 to 296.406, channels 9.990 um, north row
      at y 340.188, south row at y 5.388 (31 mesh pitches), band 203.040 um

The first placement failed in detailed placement (DPL-0033): a blockage over
the 4.3 um strip under the south row held the taps that the tapcell step had
put on its rows. The strip's rows are now removed instead, so it takes
neither taps nor cells. The second placement met every floorplan target but
one: the spare grid of 7 x 12 gave 54 groups, 2.14% of the 52,982 placed
cells against at most 2%. A grid of 7 x 11 gives 47 groups, 1.87%, with the
farthest register 29.6 um from a group.

Placed timing at SS was +55.1 ps of setup and +24.7 ps of hold with ideal
clocks (release 1.1's top: +38.7 ps). The worst path is the release's own,
input stage to binner, so no hop between the west strip and the band is
near the period, and no register is needed there. The worst lane port path
(``scan_out[0]`` of lane 0, which crosses three columns to the east edge)
had +71.8 ps.

Pins of the mirrored lanes
--------------------------

The first two builds stopped in detailed routing::

    [ERROR DRT-0073] No access point for g_slice\[1\].u_lane/out_mask[0] (cov_lane).
      856 pins have none (cov_lane/clk FS: 4, ...)

856 is every pin of the four mirrored lanes. Two causes were found, one per
run:

- In the release a lane's M5 pins are reached by V5 from an M6 track that
  crosses each pin 52 nm in from the lane's edge. With its middle a whole
  number of mesh pitches from the north row's, the south row's pin edge put
  that track 44 nm inside. The south row now moves up by 8 nm, within half
  an M6 pitch of the mesh, and the track lies 52 nm inside again.
- The lanes' own M6 stripes are laid from each lane's lower edge in steps of
  6 um and end with a single VSS stripe from 131.544 to 131.832 um, across
  the lane's upper edge. In the release that edge has no pins; in a mirrored
  lane it is the pin edge, and the stripe covered every pin. The cut at the
  lanes' pin edges now takes M6 stripes and their vias too (4 stripes).

Banks
-----

The third build routed with 1,885 violations left, all on M4 at the east
edges of the banks of columns 1 and 3::

    Violations left: 1048 Metal Spacing on M4, 420 Lef58SpacingEndOfLine on M4,
      213 Corner Spacing on M4, 204 Lef58EolKeepOut on M4.
      27 at ( 135.81 161.33 ) - ( 135.88 162.65 ): pins or wires hemmed in ...

The column pitch (57.672 um) is an odd number of half M5 pitches, so the
banks, placed at SRAM A, alternated between two phases against the M5
tracks. The banks of columns 0 and 2, whose east edges lie 32 nm east of an
M5 track, routed clean. Every bank's origin now sits at that phase (0.324 um
in the 0.432 um period of sites and M5 tracks), up to 0.43 um west of its
SRAM.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third build
     - Fourth build (``09a05cb``)
   * - Detailed routing violations
     - 1,885
     - 0
   * - Global route overflow
     - 30 tracks on 30 edges
     - 27 tracks on 27 edges (15 places, all where the west strip's wires
       pass between SRAM A and its banks)
   * - Setup, global route, func SS
     - +20.0 ps
     - +32.9 ps
   * - Setup, final, func SS / shift SS
     - +37.9 / +595.2 ps
     - +49.0 / +595.5 ps
   * - Hold, final, FF
     - +9.2 ps
     - +10.5 ps
   * - Wire length
     - 738,478 um
     - 741,204 um

Detailed routing was started with the 27 tracks of global-route overflow
left; the router cleared them, and the overflow's places were read from the
congestion report, not fixed.
