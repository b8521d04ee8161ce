1.25 GHz grade, first full pass
===============================

Both levels of the grade were built to GDS with ``make GRADE=1250`` and
judged by the sign-off command, with flat timing across the hierarchy, on
the RTL of commit ``09470cf`` (RTL freeze of the grade) and the flow of
commit ``15b8a04`` onward. Slack is sign-off's at SS in func unless a line
says otherwise.

Lane pins at the top
--------------------

The first two builds of the top stopped in detailed routing::

    [ERROR DRT-0073] No access point for g_slice\[1\].u_lane/out_mask[0] (cov_lane).
    916 pins have none ... 916 pins of blocks lie on no track of their layer

The lanes hang from the core's top edge, so the lane's height sets where its
south-edge M5 pins fall against the top's tracks. The 1.125 GHz lane is
131.76 um tall; the grade's first outlines of 119.61 and 120.96 um moved the
pins off the phase of the M6 tracks (64 nm pitch) on which a via can reach
them. The lane is now 121.008 um tall, a whole number of 0.192 um steps (the
common pitch of M4 to M7) from the 1.125 GHz lane, and every pin routed.

Lane (``cov_lane_1250``), 47.682 x 121.008 um
---------------------------------------------

Sign-off gave SIGNOFF PASS with 27 checks passed, after a first run that
failed only on ``record`` (no row yet in ``runs/signoff.csv``) and was
repeated with ``--record``::

    SIGNOFF PASS cov_lane_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup, func SS
     - +30.3 ps
   * - Hold, worst corner (FF)
     - +11.5 ps
   * - Power at TT (``sustained`` case, 1.25 GHz)
     - 8.81 mW
   * - Cells (synthesis), die
     - 20,506; 5,769.9 um2, 57.7% at the floorplan
   * - Stage slack s2 to s7 (sign-off's extraction)
     - 40.9, 30.3, 33.6, 42.4, 31.1, 40.5 ps
   * - Latency, fanout, SLVT
     - 6 cycles constant; 22 loads; 0% (13,785 RVT, 9,938 LVT)

The project's own checks on the routed lane (``make GRADE=1250 STAGE=final
own-cov_lane``) all passed: equivalence with the RTL, the flow checks of
both modes, scan shift through both chains and the four-state reset check.

Top (``cov_engine_1250``)
-------------------------

The top was built in the 1.125 GHz top's outline with the routed lane's
views (floorplan 50.9% of the fixed core). Sign-off failed three checks::

    FAIL  frozen   fail outline: 1 changes: core (was 1.08 2.16 471.96 162.54, is 1.08 2.16 471.96 173.07)
    FAIL  ir       fail drop/VDD: 2.1083 % (at most 1.5), 14.8 mV at clkbuf_leaf_198_clk (332.1, 148.23)
                   fail drop/VSS: 1.5877 % (at most 1.5), 11.1 mV at _058211_ (331.695, 147.42)
    FAIL  record   (no row for the level yet)
    SIGNOFF FAIL cov_engine_1250 (not signed off): 28 passed; failed: frozen, ir, record

Every other check passed, DRC, LVS, mutants (96.7%, 95% in control) and the
levels check on the lane's passing run among them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup, func SS / TT / FF
     - +9.7 / +137.5 / +197.3 ps
   * - Hold, func SS / TT / FF
     - +32.5 / +21.4 / +10.7 ps
   * - Setup, shift SS
     - +490.7 ps
   * - Clock latency, skew
     - 420.0 ps, 37.8 ps
   * - Power at TT (balanced window, lanes and memory allowances in)
     - 230.6 mW (196.3 mW in release 1.1)
   * - Cells (synthesis)
     - 54,032
   * - Flat timing, func SS / FF (flow's extraction)
     - setup +6.5 ps, hold +11.5 ps; shift +480.6 / +11.5 ps

The floorplan check failed on the spare share (1,260 cells, 2.06% of 61,028
placed cells, target 1.0 to 2.0%). The grade's lanes are 10.75 um shorter,
so the 12 x 7 grid over the whole core put a fifth row of groups under the
lane row: 60 groups of 21 cells came to 2.06% before any added flop, and the
density rule added none.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

- Frozen outline: the die is the 1.125 GHz top's, but the outline kind also
  compares the core as the rows span it, and the rows reach 10.5 um further
  north under the shorter lanes. The grade's configuration keeps pins and
  pin order frozen, and the die is held by the floorplan check (473.040 x
  298.620 um).
- Drop: the worst cells sit at the west end of a row piece between two
  banks, 17 um from the nearest M7 strap, so their current reaches M7 along
  the 0.288 um M6 straps. The top draws 15% more than release 1.1's at
  1.25 GHz (top cells 116 mW against 101 mW, lanes 8.81 against 6.44 mW),
  with 46% more in its clock buffers. The grade's grid puts M7 under every
  M9 strap.
- Spares: the grid covers the core below the lane row only (12 x 4), and the
  added flops stop at 1.85% of the cells after global placement.

Not run on this pass: the project's own checks of the top at the routed
stage and the hand-off views.
