1.25 GHz grade, second pass of the top
======================================

The top of the grade was built again at commit ``5fda801`` with the three
fixes of run grade-pass-1 (spare grid below the lane row, M7 under every M9
strap, frozen pins and pin order) and judged with ``--record``. The lane is
the one of run grade-pass-1, which passed. Slack is sign-off's at SS in func
unless a line says otherwise::

    SIGNOFF PASS cov_engine_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Pass 1
     - Pass 2
   * - Setup, func SS / TT / FF (ps)
     - +9.7 / +137.5 / +197.3
     - +21.7 / +132.1 / +193.4
   * - Hold, func SS / TT / FF (ps)
     - +32.5 / +21.4 / +10.7
     - +18.6 / +14.5 / +7.1
   * - Setup, shift SS (ps)
     - +490.7
     - +493.0
   * - Static drop, worst rail
     - 2.11% (14.8 mV)
     - 1.35% (9.4 mV)
   * - Power at TT, balanced window
     - 230.6 mW
     - 229.5 mW
   * - Clock latency, skew (ps)
     - 420.0, 37.8
     - 463.1, 33.3
   * - Spares (floorplan check)
     - 1,260 cells, 2.06%, FAIL
     - 1,043 cells, 1.72%, 131 flops in 48 groups
   * - Placed cells
     - 88,293
     - 91,144
   * - Mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%

The M7 straps took the drop from 2.11% to 1.35%; the flow's own analysis
read 2.79% and 2.25% on its default activity. Hold at FF fell to +7.1 ps,
the smallest margin of the grade; setup gained 12 ps.

The top's own checks at the routed stage all passed: SLVT share 0% (79,082
RVT, 12,062 LVT cells), the flow checks of both modes, scan shift through
all 21 chains, the four-state reset check on RTL and netlist, the balanced
window on the synthesized netlists (384 cycles, 3,072 bank writes, 0 idle
bank cycles, 0 lane faults), the spare check's bad input (the APB
synchronizers 33.9 um from a spare flop with their group's flops removed)
and the clock path script's two bad inputs. Flat timing across the grade's
hierarchy (flow's extraction) gave func setup +25.9 ps at SS and hold +7.6 ps
at FF, shift +483.3 / +7.6 ps. Power per corner (``make corner-power``) is
within 0.02% of sign-off's at TT.

Clock paths (``make clock-paths``, sign-off's SS extraction, 100 worst
paths):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Register insertion, mean (ps)
     - 185.4 (252.6 in release 1.1)
     - 463.1 (446.5)
   * - Lane clock pins (ps)
     - \\-
     - 267.6 (209.0)
   * - Shared on the worst paths, mean (least) (ps)
     - 82.8 (69.3)
     - 235.9 (139.7)
   * - Derate on the unshared parts, mean (ps)
     - 10.2 (15.1)
     - 21.8 (20.6)

The release's figures in brackets are at 800 ps with the flow's extraction
(run grade-clock). The lane's tree gained what the clock plan aimed for, but
the top's tree reaches the faster lanes later and its own registers no
sooner, so the top's insertion and derate are not better than release
1.1's.

Sign-off's mutant draw left one survivor of 30 in each level and one of 20
in the top's control logic:

- lane, ``rtl_1250/cov_lane.sv``: ``s5_area_zero`` stuck at 0. A record of
  zero area covers nothing through the fill rule alone (on a degenerate
  triangle at least one edge of every sample on its line takes the bias), so
  the flag only makes sure of it. This is reasoned, not proved.
- top, ``rtl_1250/cov_bin_manager.sv``: bit 2 of a fill count stuck at 1 in
  the limit compare, which can close a set up to four entries early. That
  moves the set flips, which no bench run shows in its data; whether a port
  can show it was not analysed.
- top, ``rtl_1250/cov_merge.sv``: the reset of ``bank_read_enable`` (as in
  release 1.1). An equivalence proof at the merge's ports fails in the grade,
  because the merge now captures the bank's output once after the reset
  ends, which the drain never reads; no proof at the engine's ports was run.

The benches are locked for this job, so no test was added for them.
