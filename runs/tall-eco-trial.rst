Tall outline, metal-only ECO trial
==================================

The release top's trial change (REVISION 1.2, and a third stage after each
request synchronizer of the core side, from spare cells) was applied to the
derivative's routed top, ``make OUTLINE=tall eco-tall eco-scan-sim-tall
eco-signoff-tall``, to show that the spare plan serves the new floorplan.
The variant ``cov_engine_tall-trial`` keeps the released lanes, and its RTL
is a copy with the top's patch alone. Its sign-off is frozen to the
derivative's routed layout: base layers, pins, pin order, outline and the
M8 and M9 mesh.

First change
------------

The stage found every spare it needed within 12 um of its logic, but for
the clear request's flop (40 um, the nearest group's flops being taken), and
stitched the three new flops into the nearest chains::

    eco: scan spare_1_6_sdfhx1_19 on clk after u_apb.u_core.cfg_bin_limit\[6\]$_DFF_P_ (0.9 um), ...
    eco: scan spare_1_6_sdfhx1_20 on clk after spare_1_6_sdfhx1_19 (0.6 um), ...
    eco: scan spare_0_6_sdfhx1_20 on clk after u_frontend.u_input.pass_region\[1\]$_DFFE_PP_ (0.4 um), ...
    eco: 20 nets rerouted, 6 spare cells taken, 0 cells added

The router used M7 on two of the 20 nets. Held to M2 to M6 instead, it
rerouted every net that had M7 wire (4,832 nets) and left 13,318 faults, so
the trial may change V1 to M7 and keeps the mesh alone.

Sign-off failed on hold alone::

    FAIL  slack        34 of 36 items passed, 288 s
            fail hold/func/FF: -0.005772 ns (at least 0), u_apb.u_core.cfg_bin_limit[6]$_DFF_P_/QN to spare_1_6_sdfhx1_19/SI

The stitch put the spare flop 0.9 um after its chain flop, with no wire to
speak of between them, and the new flop's clock arrives later than its
neighbour's.

Second change
-------------

``eco/cov_engine_tall_trial.tcl`` runs the release's change and then puts a
spare BUFx4 of the flop's own group (about 18 ps at FF) ahead of the SI of
each stitched flop::

    eco: spare spare_1_6_bufx4_6 (BUFx4_ASAP7_75t_R), 1.5 um from spare_1_6_sdfhx1_19
    eco: spare spare_1_6_bufx4_7 (BUFx4_ASAP7_75t_R), 2.5 um from spare_1_6_sdfhx1_20
    eco: spare spare_0_6_bufx4_7 (BUFx4_ASAP7_75t_R), 3.1 um from spare_0_6_sdfhx1_20
    eco: 23 nets rerouted, 9 spare cells taken, 0 cells added

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First change
     - Second change
   * - Spare cells taken, cells added
     - 6, 0
     - 9, 0
   * - Nets rerouted, layers changed
     - 20; V1 to M7 (M7 on 2 nets)
     - 23; V1 to M7 (M7 on 2 nets, M6 on 4)
   * - Chains (own scan shift of the final netlists)
     - 43,385 flops, 3 more than the build; every chain shifts
     - the same
   * - Hold, func, FF
     - -5.8 ps
     - +10.7 ps
   * - Setup, func, SS
     - +56.4 ps
     - +56.4 ps
   * - Sign-off
     - FAIL on slack (29 passed)
     - SIGNOFF PASS, 30 passed

The passing run, with ``--record``::

    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS cov_engine_tall-trial: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen: base layers, pins, pin order, outline, M8 and M9, 0 changes each.
Equivalence with the patched RTL's netlist: 292 outputs, 19,441 registers
and 3,416 macro inputs proved equal. Drop 1.21% / 1.23%, power 196.6 mW
at TT. The variant is not released.
