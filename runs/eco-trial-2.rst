Metal-only ECO trial with the new flops in the scan chains
===========================================================

In the first trial the three spare flops that the top took for the third
synchronizer stages stayed outside the scan chains, with SI and SE on their
groups' tie nets. The ECO stage can now stitch a taken spare flop into a
chain by metal alone, with ``eco::stitch_scan FLOP``. The proc looks for the
nearest chain flop on the same clock port and inserts the spare after it.
The spare's SI takes the net on that chain's next SI pin (after any hold
buffers), the next SI moves to the spare's QN, and SE joins the SE net of
the flop before it, a leaf of scan_en's tree. The flops that the flow names
as synchronizer first stages are never chosen, because their output may
feed their second stage and nothing else. The last flop of a chain is
passed over too, so that no scan output changes net. The top's change calls
the proc once for each new stage. The lane's change takes no flop and is as
it was.

``make eco`` ran on the routed databases of release 1.1 and the detailed
router ended with no violation at both levels. The ECO step took 1 s at the
lane and 3 s at the top, and the whole ``make eco`` about two minutes::

    eco: scan spare_4_1_sdfhx1_20 on clk after u_frontend.u_bin_manager.g_sram_data\[1\].u_data.g_group\[0\].bits\[80\]$_DFF_P_ (1.4 um),
      before u_frontend.u_bin_manager.g_sram_data\[1\].u_data.g_group\[0\].bits\[50\]$_DFF_P_, SE from net1287 (scan_en)
    eco: scan spare_4_1_sdfhx1_19 on clk after u_frontend.u_bin_manager.g_sram_data\[1\].u_data.g_group\[0\].bits\[63\]$_DFF_P_ (0.4 um),
      before u_frontend.u_bin_manager.g_sram_data\[1\].u_data.g_group\[0\].bits\[58\]$_DFF_P_, SE from net1287 (scan_en)
    eco: scan spare_5_1_sdfhx1_19 on clk after u_apb.u_core.snapshot_counters\[62\]$_DFF_P_ (0.5 um),
      before u_apb.u_core.protocol_errors\[31\]$_SDFF_PP0_, SE from net1277 (scan_en)
    eco: 21 nets rerouted, 6 spare cells taken, 0 cells added

All three went into the chain of ``scan_in[17]``. The SE leaf nets are more
than twenty buffers below the scan_en port after repair, so the stage's
search for the port behind a net now goes 64 cells deep instead of 16. The
stitch rerouted five more nets than the first trial (the three scan nets
that the spares' SI pins joined and the two SE leaves), and the layers
touched stay V1 to M6.

Scan shift
----------

``make eco-scan-sim`` traces the chains of each variant's final netlist,
shifts a 64-bit pattern through every chain, and then compares the flops on
the chains with a trace of the build's own netlists. The total must grow by
exactly the number of flops that the stage stitched.

.. list-table::
   :header-rows: 1

   * - Chain
     - Build (release 1.1)
     - Trial
   * - cov_lane ``scan_in[0]``, ``scan_in[1]``
     - 1,496, 1,497
     - 1,496, 1,497
   * - cov_engine ``scan_in[0]`` to ``[15]``, through the lanes
     - 1,496 or 1,497 each
     - unchanged
   * - cov_engine ``scan_in[16]``, clk
     - 4,825, inverted
     - 4,825, inverted
   * - cov_engine ``scan_in[17]``, clk
     - 4,831, inverted
     - 4,834, not inverted
   * - cov_engine ``scan_in[18]``, clk
     - 4,825, inverted
     - 4,825, inverted
   * - cov_engine ``scan_in[19]``, clk
     - 4,826, not inverted
     - 4,826, not inverted
   * - cov_engine ``scan_in[20]``, pclk
     - 131, inverted
     - 131, inverted

Three more QN outputs turn the polarity of ``scan_in[17]``, and the bench
follows it from the trace::

    scan shift: every chain passed
    simulation scan_shift_tb: exit 0 after 413 ms, log build/cov_lane/trial/scan_sim/shift.log
    eco scan: 2993 flops on the chains, 2993 in the build, 0 stitched

    chain 17: 4834 flops, not inverted
    scan shift: every chain passed
    simulation scan_shift_tb: exit 0 after 2129 ms, log build/cov_engine/trial/scan_sim/shift.log
    eco scan: scan_in[17] 4834 flops, 4831 in the build
    eco scan: 43385 flops on the chains, 43382 in the build, 3 stitched

``make check-eco-scan-fails`` runs the top's change again with the first
stitched flop's SE put back on its group's tie net. The trace passes, and
the shift fails on every bit of the pattern from the point where the first
bit should leave the chain::

    chain 17: after 4834 shifts scan_out is x, expected 0
    ERROR: build/cov_engine/trial/scan_fails/shift/scan_shift_tb.sv:88: scan shift: 64 mismatches

Sign-off
--------

``make eco-signoff`` ran the sign-off of both variants without
``--record``, so the record check compared each run with the figures of the
first trial and passed. The lane took 11 minutes, and the top 78 minutes
beside another sign-off on the machine::

    SIGNOFF PASS cov_lane-trial: 29 passed; not applicable: macros, antenna,
      rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS cov_engine-trial: 31 passed; not applicable: antenna,
      rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - cov_lane, first trial / this one
     - cov_engine, first trial / this one
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 / 0, 0, 0, 0
     - 0, 0, 0, 0 / 0, 0, 0, 0
   * - nets rerouted
     - 6 / 6
     - 16 / 21
   * - setup, func, SS (ps)
     - +33.1 / +33.1
     - +63.6 / +63.6
   * - hold, func and shift, FF (ps)
     - +13.5 / +13.5
     - +10.1 / +10.1
   * - setup, shift, SS (ps)
     - +4,647.7 / +4,647.7
     - +585.4 / +585.6
   * - power at TT (mW)
     - 6.443 / 6.443
     - 196.48 / 196.48
   * - static drop, worst rail
     - 0.234% / 0.234%
     - 1.198% / 1.198%

The crossings check passed with the new stages on the chain. The worst
shift hold of the top is still the design's worst hold of +10.1 ps, so
every new SI connection has at least that much.

Not checked: the timing of the new scan paths was not listed one by one,
only through the worst slack of each mode and corner. The stitch of a flop
after the last flop of a chain, which the proc avoids, was not tried.
