Run power-2: trials of the grade's power measures
=================================================

Each measure of the power plan was tried on a copy of the build before it
went into the flow, from the tree stage on release 1.2's placement unless a
row says otherwise, through routing, and judged by sign-off's ``power`` and
``slack`` checks (``clocks`` or ``make clock-paths`` for the insertion). The
lanes count with release 1.2's 8.809 mW in every top trial, so the top's own
cells are sign-off's ``power_mw`` less 70.472, 82.846 and 44.0 mW. Times are
at SS for setup and FF for hold; figures are sign-off's unless marked as the
flow's extraction. Insertion is the mean at the registers at SS, from
sign-off's ``clocks`` check or, from the top's third trial on, from the clock
path script of ``make clock-paths`` on sign-off's extraction.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 11 11 12

   * - Trial
     - mW
     - insertion ps
     - setup ps
     - hold ps
     - decision
   * - release 1.2
     - 8.809
     - 185.4
     - +30.3
     - +11.5
     -
   * - leaf buffers BUFx8
     - 8.638
     - 191.5
     - +35.9
     - +12.1
     - rejected, over 190 ps
   * - leaf buffers BUFx10
     - 8.551
     - 184.5
     - +33.8
     - +12.0
     - taken
   * - with A and B not negated and the winding read at the sample test, and
       no register for zero offset bits, in the 121.008 um outline (new
       synthesis and placement)
     - 8.313
     - 188.2
     - +34.6
     - +11.6
     - starting utilization 55.8%, outside 58 +/- 1%
   * - the same in a 116.400 um outline
     - 8.270
     - 185.1
     - +38.9
     - +12.4
     - taken
   * - tree without BUFx24 (root BUFx16f)
     - 8.364
     -
     - +42.3
     - +12.7
     - rejected
   * - ICGx4 gates in place of ICGx2
     - 8.523
     -
     - +39.5
     - +12.6
     - rejected
   * - LVT scan flops to RVT after routing, 20 ps margin
     - 8.173
     -
     - +25.1
     - +11.9
     - sign-off PASS, but 28 registers over 24 loads
   * - A and B negated again as in release 1.2; a second stage-2 register
       only for operand bits 0, 15 and 16; Vt recovery
     - 8.047
     - 184.3
     - +24.8
     - +10.5
     - taken, largest fanout 23

The unnegated A and B passed sign-off, but the routed lane's fanout script
found 28 registers over 24 loads: A and B now fed the multiples of stage 6
directly (40 loads at most on their sign bits), where the choice between A
and -A had stood between them before. Dropping the second register of every
stage-2 operand instead left 20 registers over 24 (bits 0, 15 and 16 of the
operands, 33 at most), so those three bits keep a second register and the
largest fanout is 23. In that lane the Vt recovery stage moved 1,239 of
1,415 LVT scan flops to RVT and took 167 back to keep the worst path at 20.0
ps in the flow's extraction (34.6 ps before). A first version read the
extraction into one corner of its session only, saw 58 ps where the final
report saw 30.7, and left -9.5 ps; it now writes the extraction and reads it
back into every corner.

Booth-recoded products, which drop the second register of each stage-2
operand, passed the lane bench and a formal check of the rows, and placed at
+21.4 ps, but left 36 registers of stage 2 over 24 loads (52 at most on
``s2_edge_b``) and the starting utilization at 54.7%, so they were rejected.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 11 11 12

   * - Trial (each adds to the one above unless it says otherwise)
     - own mW
     - insertion ps
     - setup ps
     - hold ps
     - decision
   * - release 1.2
     - 32.151
     - 463.1
     - +21.7
     - +7.1
     -
   * - ICGx4 gates in place of ICGx1 before the tree
     - 30.500
     - 430.1
     - +10.6
     - +10.2
     - taken
   * - scan chains ordered by clock net after the tree
     - 30.434
     - 431.9
     - +27.6
     - +11.2
     - taken
   * - first-write bits in eight gated groups, leaf buffers BUFx8 (new
       synthesis and placement)
     - 28.471
     -
     - -15.9 (flow)
     -
     - BUFx8 rejected
   * - memories 70 ps ahead, leaves BUFx8
     - 28.174
     -
     - -19.6
     - +11.8
     - rejected
   * - memories 70 ps ahead, leaves BUFx10
     - 27.752
     - 443.4
     - +24.5
     - +11.8
     - taken
   * - sink clusters at most 60 um across
     - 28.288
     - 454.9
     - +10.5
     - +12.9
     - rejected
   * - skew bound 50 ps instead of 30 ps
     - 28.064
     - 410.4
     - -3.8
     - +10.4
     - rejected
   * - on the full pass's build (counters gated, lanes of 116.4 um,
       8.047 mW each): memories 90 ps ahead
     - 27.341
     -
     - +24.2
     - +12.9
     - rejected, 0.06 mW
   * - the same with leaves BUFx8 or BUFx10 by load, memories 70 ps ahead
     - 26.454
     -
     - +41.8
     - +12.2
     - taken
   * - the same on the full pass's second placement (scan_en untouched by
       the floorplan's repair)
     - 27.719
     -
     -
     -
     - 1,601 leaves against 932
   * - clusters of up to 24 registers
     - 26.853
     -
     - +40.7
     - +11.7
     - 1,123 leaves
   * - clusters of up to 30 registers
     - 26.557
     -
     - +28.1
     - +12.0
     - taken, 1,006 leaves
   * - on the full pass's first build (BUFx10 leaves): the merges' queue
       pointers and read address clocked only when they move
     - 27.375
     -
     - +4.9
     - +8.4
     - rejected, 0.02 mW

The ICG swap took the buffer at the head of each gated branch out of the tree
(1,346 to 853 buffers in the tree step), and the hold buffers fell from
21,716 to 15,188. Ordering the chains by clock net cut the hops between clock
nets from 13,393 to 751 and the hold buffers to 6,246, but saved only
0.07 mW, because the scan inputs' buffers switch with data that is quiet in
the window. At a memory lead of 70 ps the memories' inputs kept 110 ps of
setup and the hold buffers fell to 5,015 (0.43 mW, from 2.47 mW in release
1.2). With BUFx8 leaves the ``cov_ready`` input path to the drain's count
missed by up to 20 ps at SS in both trials.

The lanes count with 8.047 mW in the last three rows, so the top's own cells
are sign-off's ``power_mw`` less 64.372, 82.846 and 44.0 mW; the full pass
with BUFx10 leaves gave 27.398 mW there, 0.07 mW over the target. The mixed
leaves gave 26.454 mW on one placement and 27.719 mW on the next, because
the builder made 932 leaf clusters on the first and 1,601 on the second; a
bound of 30 registers a cluster gave 1,006 leaves and 26.557 mW.

The insertion target of 400 ps was tried three ways: the gate swap (463.1 to
430.1 ps), larger sink clusters (454.9 ps) and a looser skew bound (410.4 ps,
but -3.8 ps of setup and 0.3 mW more). The top's registers sit 11 levels of
the tree below the root, which the port's own BUFx2 reaches through 125 um
of wire over lane 4 in 58 ps, and the builder pads the ungated branches to the
gated ones, which take 87% of the registers.

Full pass
---------

The grade's lane and top with every measure taken were built from synthesis
and signed off in the development build. The lane passed at once::

    SIGNOFF PASS cov_lane_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's first whole sign-off failed on two checks::

    FAIL  frozen       1 of 2 items passed
            fail pins: 6 changes: prdata[31] (was M7 440.704 298.55 ..., is M7 440.896 298.55 ...), scan_en (was M7 445.696 298.55 ..., is M7 459.2 298.55 ...), ...
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.5789 % (at most 1.5), 11.1 mV at g_slice[6].u_lane (379.464, 238.252)

The pin script anchors ``scan_en`` to the first lane pin on its net. With 249
clock gates on it, the floorplan's setup repair buffered ``scan_en`` ahead of
the lanes, so the pin lost its anchor and moved 13.5 um east, pushing four
scan pins beside it; the net is now untouchable during that repair and free
again before the scan flops join it. The drop peaked at the middle of lane
6, where the analysis draws a lane's current: the lanes' M6 pairs had kept
the offset that put one on the middle of the 121.008 um lane, 2.3 um off the
middle of the 116.4 um one. With both fixed, and the leaf clusters bound to
30 registers, the top passed::

    SIGNOFF PASS cov_engine_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own script then passed on the routed layouts, and ``make GRADE=1250
grade-targets`` listed each target met but the top's insertion (434.3 ps),
which ``tb/pending`` names.
