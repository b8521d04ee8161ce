Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in ``func`` with 5% OCV and 27 ps setup uncertainty, from
placement estimates unless the stage says otherwise; hold before the clock
tree is with ideal clocks. Cells are from synthesis; utilization is at the
floorplan and after placement. Sign-off memory is the peak of the memory in
use on the machine while each level's sign-off ran, which ``make signoff``
samples every 5 s (``build/memory``), level by level in the run's order. A
dash means the stage did not produce the figure or it was not measured.

.. list-table::
   :header-rows: 1
   :widths: 15 8 10 12 8 7 8 8 5 19 8

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Size
     - Sign-off memory (GB)
   * - `lane-place-1 <lane-place-1.rst>`_
     - a2089df
     - cov_lane
     - placement
     - -79.6
     - -3,648
     - -7.3
     - \-
     - \-
     - 22,998 cells, 57.5% / 60%
     - \-
   * - `lane-place-2 <lane-place-1.rst>`_
     - a2089df
     - cov_lane
     - placement, setup repair
     - +16.9
     - 0
     - -7.3
     - \-
     - \-
     - 22,998 cells, 57.5% / 60%
     - \-
   * - `lane-fanout <lane-fanout.rst>`_
     - 7e6594a
     - cov_lane
     - placement
     - +11.4
     - 0
     - -6.8
     - \-
     - \-
     - 22,926 cells, 57.3%
     - \-
   * - `top-place-1 <top-place.rst>`_
     - 7577588
     - cov_engine
     - placement, repair without a mode
     - -114.5
     - \-
     - \-
     - \-
     - \-
     - 46,665 cells, 53.0% / 53.5%
     - \-
   * - `top-place-2 <top-place.rst>`_
     - 7577588
     - cov_engine
     - placement, func repair
     - +36.6
     - 0
     - +24.8
     - \-
     - \-
     - 46,665 cells, 53.0% / 53.5%
     - \-
   * - `top-place-3 <top-place.rst>`_
     - 7e6594a
     - cov_engine
     - placement, new lane views
     - +38.7
     - 0
     - +24.8
     - \-
     - \-
     - 46,108 cells, 53.0% / 53.5%
     - \-
   * - `lane-route <lane-route.rst>`_
     - be2b55f
     - cov_lane
     - GDS, whole sign-off PASS
     - +24.8
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 22,926 cells, 25,899 placed, 63.5%
     - \-
   * - `top-route <top-route.rst>`_
     - f85ab0d
     - cov_engine
     - GDS, whole sign-off FAIL (6 checks)
     - +17.7
     - 0
     - +8.2 (FF)
     - 1 track on one edge
     - 687
     - 46,084 cells, 229,462 with the lanes
     - \-
   * - `top-final <top-final.rst>`_
     - 0582f62
     - cov_engine
     - GDS, whole sign-off stopped before drc (24 passed, none failed); drc alone passed
     - +7.3
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 46,084 cells, IR 1.15%
     - \-
   * - `top-whole <top-whole.rst>`_
     - 02883c2
     - cov_engine
     - whole sign-off of the top-final layout to its end: OPEN on record only
     - +7.3
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 46,826 cells, IR 1.15%
     - \-
   * - `top-margin <top-margin.rst>`_
     - 81e06bc
     - cov_engine
     - GDS with the scan pins over their lanes and clk at mid-edge (flow's extraction)
     - +51.8
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 46,826 cells
     - \-
   * - `make-signoff-1 <make-signoff-1.rst>`_
     - 52f1c4c
     - cov_lane
     - clean make signoff: GDS, SIGNOFF PASS
     - +24.8
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 22,926 cells, IR 0.22%, 6.43 mW
     - \-
   * - `make-signoff-1 <make-signoff-1.rst>`_
     - 52f1c4c
     - cov_engine
     - clean make signoff: GDS, SIGNOFF PASS, flat timing +19.0 / +12.3 ps
     - +56.0
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 46,826 cells, IR 1.19%, 195.4 mW
     - \-
   * - `release-1 <release-1.rst>`_
     - f542c40
     - both
     - clean make signoff with the release bars: SIGNOFF PASS at both levels, figures equal to make-signoff-1
     - +24.8 / +56.0
     - 0
     - +13.3 / +11.6 (FF)
     - 0
     - 0
     - hand-off read back within 2 ps
     - \-
   * - `make-signoff-2 <make-signoff-2.rst>`_
     - bcb7e91
     - cov_lane
     - spares and REVISION: GDS, SIGNOFF PASS with --record
     - +33.1
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 22,926 cells, 378 spares, IR 0.23%, 6.44 mW
     - \-
   * - `make-signoff-2 <make-signoff-2.rst>`_
     - acdba22
     - cov_engine
     - spares and REVISION: GDS, SIGNOFF PASS with --record, flat timing +27.0 / +8.0 ps
     - +63.6
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 46,146 cells, 1,008 spares, IR 1.20%, 196.3 mW
     - \-
   * - `eco-trial-1 <eco-trial-1.rst>`_
     - 92a60ae, bcb7e91
     - both, variant trial
     - metal-only ECO on the routed databases: SIGNOFF PASS of both variants, 0 cells added
     - +33.1 / +63.6
     - 0
     - +13.5 / +10.1 (FF)
     - 0
     - 0
     - 6 and 16 nets rerouted
     - \-
   * - `release-1.1 <release-1.1.rst>`_
     - d65aaba
     - both
     - clean make signoff with the release bars: SIGNOFF PASS at both levels, figures equal to make-signoff-2
     - +33.1 / +63.6
     - 0
     - +13.4 / +10.1 (FF)
     - 0
     - 0
     - hand-off read back within 3.7 ps, in the stock OpenSTA too
     - \-
   * - `eco-trial-2 <eco-trial-2.rst>`_
     - 91456b7
     - both, variant trial
     - metal-only ECO with the taken spare flops stitched into the scan chains: SIGNOFF PASS of both variants, every chain shifts
     - +33.1 / +63.6
     - 0
     - +13.5 / +10.1 (FF)
     - 0
     - 0
     - 6 and 21 nets rerouted, 3 flops stitched
     - \-
   * - `grade-budget <grade-budget.rst>`_
     - d65aaba
     - both, at 800 ps
     - release 1.1's routed levels timed with the grade's constraints
     - -55.9 / -26.6
     - \-
     - \- / +12.3 (SS)
     - \-
     - \-
     - sign-off's SS extraction
     - \-
   * - `grade-lane-trial <grade-lane-trial.rst>`_
     - c302f7c
     - cov_lane_1250
     - placement, then a routed trial
     - +4.3 placed, +3.8 routed
     - 0
     - +2.5 (FF, plain extraction)
     - 0
     - \-
     - 20,506 cells, 58.4%
     - \-
   * - `grade-clock <grade-clock.rst>`_
     - 15b8a04
     - both, trials
     - tree settings on copies of placed databases
     - +25.4 (lane, tree step)
     - \-
     - \-
     - \-
     - \-
     - lane insertion 235 to 188 ps
     - \-
   * - `grade-pass-1 <grade-pass-1.rst>`_
     - 09470cf to c302f7c and later
     - cov_lane_1250
     - GDS, whole sign-off PASS (27 passed)
     - +30.3
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 20,506 cells, 57.7%, IR 0.37%, 8.81 mW
     - \-
   * - `grade-pass-1 <grade-pass-1.rst>`_
     - 15b8a04 and later
     - cov_engine_1250
     - GDS, whole sign-off FAIL (frozen, ir, record)
     - +9.7
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 54,032 cells, IR 2.11%, 230.6 mW
     - \-
   * - `grade-pass-2 <grade-pass-2.rst>`_
     - 5fda801
     - cov_engine_1250
     - GDS, whole sign-off PASS (30 passed), flat timing +25.9 / +7.6 ps
     - +21.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 54,032 cells, IR 1.35%, 229.5 mW
     - \-
   * - `release-1.2 <release-1.2.rst>`_
     - ee006b1
     - all four
     - clean make signoff of both grades with the release bars: SIGNOFF PASS at all four levels, figures equal to the record
     - +33.1 / +63.6 / +30.3 / +21.7
     - 0
     - +13.4 / +10.1 / +11.5 / +7.1 (FF)
     - 0
     - 0
     - hand-off of both grades read back; stock OpenSTA within 1.13 ps on the grade
     - \-
   * - `power-1 <power-1.rst>`_
     - ee006b1
     - cov_lane_1250, cov_engine_1250
     - power tables of release 1.2's sign-off, by group, unit and clock gate
     - +30.3 / +21.7
     - 0
     - +11.5 / +7.1 (FF)
     - 0
     - 0
     - lane 8.81 mW, top's own cells 32.15 mW of 229.5 mW
     - \-
   * - `power-2 <power-2.rst>`_
     - 5e10724 to c55850d
     - cov_lane_1250, cov_engine_1250
     - trials of each power measure to routing and sign-off's power and slack; the grade's full pass (first top FAIL on frozen and ir)
     - +24.8 / +28.1
     - 0
     - +10.5 / +12.0 (FF)
     - 0
     - 0
     - lane 8.05 mW, top's own cells 26.56 mW, top 217.8 mW; insertion 434.3 ps
     - \-
   * - `release-1.3 <release-1.3.rst>`_
     - 30cc768
     - all four
     - clean make signoff of both grades with the release bars: SIGNOFF PASS at all four levels, figures equal to the record, release 1.3's own targets met but the top's insertion (open)
     - +33.1 / +63.6 / +24.8 / +28.1
     - 0
     - +13.4 / +10.1 / +10.5 / +12.0 (FF)
     - 0
     - 0
     - hand-off of both grades read back; stock OpenSTA within 2.60 ps on the grade
     - \-
   * - `tall-floorplan <tall-floorplan.rst>`_
     - 09a05cb (four builds on the way)
     - cov_engine_tall
     - floorplan to routing: strip taps, spare share, mirrored lanes' pin access (856 pins), the banks' track phase (1,885 faults), then a clean route
     - +55.1 placed, +49.0 final (flow)
     - 0
     - +24.7 placed, +10.5 final (FF, flow)
     - 27 tracks (GR), 0 after routing
     - 0
     - 46,146 cells, 53.0% at the floorplan; 141,259 um2, 1.584 high over wide
     - \-
   * - `tall-pass <tall-pass.rst>`_
     - d8e806f
     - cov_engine_tall
     - sign-off of the derivative (first run FAIL on record alone, then --record), flat timing, own checks
     - +56.4
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 196.4 mW; drop 1.21% / 1.23%, 0.52% / 0.53% at the lane middles; insertion 437.2 ps
     - \-
   * - `release-1.4 <release-1.4.rst>`_
     - 27db3ed
     - all five
     - clean make signoff of the 1.125 GHz levels, the tall derivative and the grade with the release bars: SIGNOFF PASS at all five levels, figures equal to the record (the first attempt ended by the out-of-memory killer)
     - +33.1 / +63.6 / +56.4 / +24.8 / +28.1
     - 0
     - +13.4 / +10.1 / +10.7 / +10.5 / +12.0 (FF)
     - 0
     - 0
     - 2 h 43 min; grade top's mutants 100% / 95% with the bin_sets run
     - \-
   * - `tall-eco-trial <tall-eco-trial.rst>`_
     - 8efd3b6, 87985a6
     - cov_engine_tall-trial
     - metal-only trial on the derivative's routed top: first change FAIL on hold (-5.8 ps at a stitched scan input), then a spare buffer ahead of each, SIGNOFF PASS frozen to the base layers
     - +56.4
     - 0
     - -5.8, then +10.7 (FF)
     - 0
     - 0
     - 9 spares taken, 0 cells added, 23 nets rerouted on V1 to M7
     - \-
   * - `m64-floorplan <m64-floorplan.rst>`_
     - 2fbe08a, 5792cf3
     - cov_engine_m64
     - five builds to GDS: no access to the lanes' pins (row off the release's track phases), SRAM seam spacing faults (abutting, then flipped), no access to the flipped halves' pins, then clean
     - +47.0 placed; +39.2 routed (flow)
     - 0
     - +11.6 (FF, flow)
     - 2 (M2, global route)
     - 8, 8, 0
     - 144,308 um2 die, 1.584; 46,826 cells; 53.0%
     - \-
   * - `m64-pass <m64-pass.rst>`_
     - 5792cf3, 861a11b
     - cov_engine_m64
     - sign-off: first run FAIL on the drop alone (1.521% VDD at a bank half), then the banks' grid twice as dense and SIGNOFF PASS with --record; flat timing, own checks
     - +52.7
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 281.0 mW; drop 1.20% / 1.31%, 0.51% / 0.52% at the lane middles; insertion 467.5 ps
     - 27.9 (beside other runs), 27.8
   * - `release-1.5 <release-1.5.rst>`_
     - 4cf0cc5
     - all six
     - clean make signoff of the 1.125 GHz levels, both derivatives and the grade with the release bars, nothing beside it: SIGNOFF PASS at all six levels, figures equal to the record
     - +33.1 / +63.6 / +56.4 / +52.7 / +24.8 / +28.1
     - 0
     - +13.4 / +10.1 / +10.7 / +9.2 / +10.5 / +12.0 (FF)
     - 0
     - 0
     - 3 h 31 min
     - 9.4 / 24.9 / 24.9 / 23.8 / 10.3 / 26.6
   * - `compact-floorplan <compact-floorplan.rst>`_
     - d3a4837, 174a7cd
     - cov_engine_compact
     - five builds to GDS: bank pins off their released phase (2,655 router violations), then clean; drop fix in the south band, hold delay cells, leaf clusters within 40 um, scan order's chain ends
     - +35.9 placed; +22.4 routed (flow)
     - 0
     - +4.0 (FF, flow)
     - 2 (M4, global route)
     - 2,655, 0, 0, 0, 0
     - 119,988 um2 die, 1.601; 46,146 cells; 62.5%; own cells 11,523 to 11,354 um2
     - \-
   * - `compact-pass <compact-pass.rst>`_
     - d3a4837, 174a7cd, 4a6db34
     - cov_engine_compact
     - sign-off: FAIL on equivalence (scan order moved functional loads), then SIGNOFF PASS with flat hold -15.1 ps at the inputs, then port budgets tighter in hold repair and SIGNOFF PASS with --record; flat timing, own checks
     - +22.8
     - 0
     - +14.0 (FF); flat +13.7
     - 0
     - 0
     - 11,435.5 um2 of own cells; 194.2 mW; drop 1.11% / 0.78%; memory lead 66.5 / 40.7 ps
     - 22.0, 25.3
   * - `release-1.6 <release-1.6.rst>`_
     - 8dd740f
     - cov_lane, cov_engine_compact
     - clean make OUTLINE=compact signoff with the release bars, nothing beside it: SIGNOFF PASS at both levels, figures equal to the record; hand-off with read-back
     - +33.1 / +22.8
     - 0
     - +13.4 / +14.0 (FF)
     - 0
     - 0
     - 58 min 42 s
     - 9.9 / 23.7
   * - `input-stage <input-stage.rst>`_
     - 06ef0f5, f5f890f, bf52371, 65f5257
     - every top
     - route and the flow's final report for three forms of the input stage's repair; sign-off's slack check on the second and third; eight builds of the compact top
     - +41.3 / +30.5 / -15.1 to +15.1 (top, grade, compact; final report)
     - 0
     - +11.5 / +9.1 / +11.4 (FF)
     - 0
     - 2,606 (grown outline), then 0
     - compact own cells 11,514.1 to 11,682.4 um2
     - \-
   * - `release-1.7 <release-1.7.rst>`_
     - bf52371, 0364a9a, 287b3d0
     - every level
     - clean clone, make signoff --record level by level: SIGNOFF PASS at both lanes, the 1.125 GHz top, the grade's top and the tall top; SIGNOFF OPEN at the compact top (cell area); SIGNOFF FAIL at the 64-bit-memory top (drop on VSS 1.547%); flat timing, own scripts
     - +48.8 / +33.9 / +33.1 / +29.9 (1.125 GHz, grade, tall, compact)
     - 0
     - +11.1 / +7.9 / +9.1 / +11.4 (FF)
     - 0
     - 0
     - own cells 12,557.0 / 12,978.1 / 12,488.6 / 11,532.9 um2
     - 12.2, 28.2, 12.2, 34.1, 31.1, 32.2, 29.5
   * - `route-eco <route-eco.rst>`_
     - e22c769, 5eed327
     - grade, compact and 64-bit-memory tops
     - the timing ECO on the routed grade and compact tops (four trials of the compact top's hold cell removal) and two bank grids of the 64-bit-memory top, on the flow's extraction and sign-off's drop check alone
     - +30.5 / +23.7 / +32.3 (grade, compact, 64-bit; final report)
     - 0
     - +13.6 / -22.7 to +11.4 / +12.1 (FF)
     - 0
     - 0
     - compact own cells 11,314.6 um2; drop 1.517% to 1.140%
     - \-
   * - `release-1.8 <release-1.8.rst>`_
     - 5eed327, 7c9f0a4, af918b2
     - both lanes, the 1.125 GHz, grade, compact and 64-bit-memory tops
     - clean clone, make signoff --record level by level: SIGNOFF PASS at both lanes and those four tops (the grade's top in its second run, after its frozen check found no 1.125 GHz layout in the first); flat timing, own scripts, grade targets, hand-offs
     - +48.8 / +34.0 / +31.0 / +41.7 (1.125 GHz, grade, compact, 64-bit)
     - 0
     - +11.1 / +14.1 / +9.7 / +12.0 (FF)
     - 0
     - 0
     - own cells 12,557.0 / 12,978.2 / 11,314.6 / 13,559.1 um2
     - 13.0, 31.4, 12.1, 30.5, 30.6, 33.2
   * - `release-1.9 <release-1.9.rst>`_
     - d48a628
     - every level
     - clean clone, flows on 8 threads, then make signoff --release on 14: SIGNOFF PASS with the release bars at all seven levels, every figure equal to the record; DEFs of six levels equal to release-1.8's; flat timing, own scripts, grade targets, hand-offs
     - +48.8 / +33.1 / +41.7 / +31.0 / +34.0 (1.125 GHz, tall, 64-bit, compact, grade)
     - 0
     - +11.1 / +9.1 / +12.0 / +9.7 / +14.1 (FF)
     - 0
     - 0
     - 2 h 50 min
     - 11.2, 34.2, 32.9, 29.4, 29.0, 11.4, 29.8

The pictures ``cov_lane_place.png`` and ``cov_engine_place.png`` are the
placed DEFs, and ``cov_lane_final.png`` and ``cov_engine_final.png`` the final
DEFs, drawn by ``flow/common/save_image.tcl`` and reduced for the documents
(``make pictures``, which needs ImageMagick): the lane's of run release-1.1,
the top's of run release-1.7. ``cov_lane_spares.png`` and
``cov_engine_spares.png`` are the same final DEFs with the spare groups and
the REVISION cells highlighted (``scripts/spare_picture.py``). The pictures
named ``cov_lane_1250_*`` are the same views of the 1.25 GHz grade's lane
of release 1.3, from the development build of its commit, and those named
``cov_engine_1250_*`` of the grade's top of run release-1.8 (``make
GRADE=1250 pictures``).
The pictures named ``cov_engine_tall_*`` are the same views of the
tall-outline derivative's top, of run release-1.7
(``make OUTLINE=tall pictures``), and those named ``cov_engine_m64_*`` of
the 64-bit-memory derivative's top and ``cov_engine_compact_*`` of the
compact derivative's top, of run release-1.8 (``make MEMORY=m64 pictures``,
``make OUTLINE=compact pictures``).
