Metal-only ECO trial of both levels
===================================

``make eco`` took the routed databases of the build of run make-signoff-2
(``6_1_fill.odb`` of each level) and applied the trial changes in ``eco/``:

- lane: ``s1_valid`` takes ``in_valid & ~in_batch_end``, so a record that
  comes with ``in_batch_end`` is not taken;
- top: REVISION from 0x0C0E0101 to 0x0C0E0102, and a third stage after each
  of the three request synchronizers of the core side of the APB handshakes.

The change scripts find their gates by structure (the register that the RTL
names, the driver of its D pin through buffers, the port behind a net), take
the nearest free spares and rewire pins. The stage then checked that no cell
was added, moved or resized, destroyed the wires of the nets whose pins
changed, and rerouted them incrementally. The ECO step itself took 2 s at
the lane and 5 s at the top; the whole ``make eco``, with the final reports,
the streams and the synthesis of the patched RTL, 2 min 31 s. The detailed
router ended with no violation at both levels::

    eco: spare spare_2_0_invx2_2 (INVx2_ASAP7_75t_R), 14.4 um from _46061_
    eco: spare spare_1_0_nor2x2_13 (NOR2x2_ASAP7_75t_R), 10.6 um from _46061_
    eco: 6 nets rerouted, 2 spare cells taken, 0 cells added

    eco: spare spare_4_1_sdfhx1_20 (SDFHx1_ASAP7_75t_R), 1.9 um from u_apb.u_core.u_sync_cfg_request.stage2$_SDFF_PP0_
    eco: spare spare_5_1_sdfhx1_19 (SDFHx1_ASAP7_75t_R), 34.5 um from u_apb.u_core.u_sync_clear_request.stage2$_SDFF_PP0_
    eco: 16 nets rerouted, 6 spare cells taken, 0 cells added

The third flop went to the next group east, 34.5 um away, because the group
beside the synchronizers holds two spare flops.

Sign-off of each variant (``signoff/cov_lane_trial.toml``,
``signoff/cov_engine_trial.toml``, frozen to the build's routed DEF with
``base_layers``, ``pins``, ``pin_order`` and ``outline``), with ``--record``::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS cov_lane-trial: 28 passed; not applicable: macros, antenna,
      rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cov_engine-trial: 30 passed; not applicable: antenna,
      rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cov_lane, release / trial
     - cov_engine, release / trial
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 6
     - 16
   * - layers touched (``layers.txt``)
     - V1 to M5
     - V1 to M6
   * - setup, func, SS (ps)
     - +33.1 / +33.1
     - +63.6 / +63.6
   * - hold, func, FF (ps)
     - +13.4 / +13.5
     - +10.1 / +10.1
   * - setup, shift, SS (ps)
     - +4,648.0 / +4,647.7
     - +585.6 / +585.4
   * - power at TT (mW)
     - 6.443 / 6.443
     - 196.34 / 196.48
   * - static drop, worst rail
     - 0.234% / 0.234%
     - 1.195% / 1.198%

The changed paths, timed at SS on the flow's extraction of each database:
``s1_valid`` D went from +80.9 to +72.5 ps of setup and from +81.6 to
+89.6 ps of hold. The three acknowledge registers' D pins went from +326.9,
+314.9 and +359.7 ps of setup to +267.0, +256.1 and +359.8 ps, and the new
third stages have +290.4, +285.9 and +240.5 ps.

Equivalence in each variant's sign-off compares the routed netlist with a
new synthesis of the patched RTL, and both passed: the spare flops pair with
the registers that the patch adds (``cfg_request_late`` and the others) and
the rewired gates with their logic. The engine bench of the variant expects
REVISION 0x0C0E0102, and ran with the lane's and the top's changes.

First try: the lane's ``[frozen]`` named the routing layers V1 to M5 as the
layers that may change, which the check reads the other way round (the
layers listed are held), and it failed each of them. Holding M1 failed too,
because a rewired M1 pin takes a new V1 via, which the check counts on M1.
The lane now holds no layer, and the top holds M7 to M9, which its change
left alone.

Not checked: the spare flops that the top's change took stand outside the
scan chains, with SE and SI tied low, so the scan shift simulation of the
variant was not run.
