Lane, routed and signed off
===========================

The lane went from placement through the clock tree, global and detailed
routing, fill and the merged GDS in about 70 s on 8 threads, and the whole
sign-off of ``signoff/cov_lane.toml`` passed on it (406 s). The first sign-off
run failed one item, ``electrical:port_buffers``: ``scan_out[0]`` and
``scan_out[1]`` came straight from a register. The chain stitch now buffers
each scan output (``flow/cov_lane/post_global_place.tcl``), and the next run
passed. The first global route had 290 overflowing tracks, none at the end.

Sign-off summary, excerpt of ``report.json``::

    verdict PASS
    pass: lock design bench coverage mutants gatesim size equiv rtl structure
          crossings placement grid routing power ir drc lvs corners parasitics
          slack clocks electrical sdc constrained exceptions record
    n/a:  frozen macros antenna rebuilt levels goals faults
    setup_slack_func_SS_ns 0.024778   hold_slack_func_FF_ns 0.01329
    clock_latency_ns 0.248  clock_skew_ns 0.017  port_skew_ns 0.007
    clock_slew_ps 25.7  power_mw 13.25  ir_drop_pct 0.205
    drc_violations 0 (drc_stock_markers 10429)  router_violations 0
    placed_cells 25899  utilisation_pct 63.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (flow)
     - Final (sign-off)
   * - func setup, SS
     - +12.5 ps
     - +24.8 ps
   * - func setup, FF
     - +172.1 ps
     - +192.3 ps
   * - func hold, SS / TT / FF
     - +30.2 / \- / +15.0 ps
     - +33.8 / +22.2 / +13.3 ps
   * - shift setup, SS
     - +4,629 ps
     - +4,652 ps

The project's own checks on the routed lane, with the sign-off's SS
parasitics where timing is involved:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - stage balance (0 to 178 ps)
     - s2 31.5, s3 24.8, s4 25.0, s5 28.3, s6 34.2 ps
   * - latency (at most 13, constant)
     - 5 cycles, constant
   * - register fanout (at most 24)
     - 22
   * - SLVT share (at most 32%)
     - 0% (14,028 RVT, 11,871 LVT)
   * - equivalence with the RTL
     - equivalent
   * - scan shift, both chains
     - pass (1,496 and 1,497 flops)

The flow's own IR estimate in its final report reads 2.0%; it uses the slow
corner's supply and a default activity, not the workload. The sign-off figure
(0.205% at TT on the ``random`` lane case) is the one judged. The picture is
``cov_lane_final.png``.
