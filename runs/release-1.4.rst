Release 1.4: clean make signoff of the 1.125 GHz levels, the tall derivative and the grade
===========================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``27db3ed`` with an empty ``build/``, on 8 threads, from 08:15:14 to 10:58:29
(2 h 43 min 15 s) with status 0. It rebuilt the 1.125 GHz engine, then the
tall-outline derivative over the same lane, then the 1.25 GHz grade, from
the RTL to GDS in series, and judged the five levels against the release
bars and the record in ``runs/signoff.csv``::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_engine_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_lane_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine_1250: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: both levels and flat timing done

A first run of the same commit, started at 07:21, was stopped at 07:41 by
the kernel's out-of-memory killer, which ended its top's sign-off (16 GB)
while a sign-off of the derivative's ECO trial ran beside it. The run above
started again from an empty ``build/``; no other sign-off ran beside it, and
the landing checks of a later commit (documents and the trial variant only)
ran beside it.

Every figure of the five reports equals the recorded one, simulation times
aside: the 1.125 GHz levels' those of release 1.1, the derivative's those of
its recorded pass (run tall-pass) and the grade's those of release 1.3, but
for the grade top's mutant draw, which its eleventh bench run (``bin_sets``)
took from 96.7% to 100%.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Figure
     - ``cov_lane``
     - ``cov_engine``
     - ``cov_engine_tall``
     - ``cov_lane_1250``
     - ``cov_engine_1250``
   * - Setup, func SS (ps)
     - +33.1
     - +63.6
     - +56.4
     - +24.8
     - +28.1
   * - Hold, func FF (ps)
     - +13.4
     - +10.1
     - +10.7
     - +10.5
     - +12.0
   * - Static drop, worst rail
     - 0.23%
     - 1.20%
     - 1.23%
     - 0.30%
     - 1.31%
   * - Power at TT (mW)
     - 6.44
     - 196.3
     - 196.4
     - 8.05
     - 217.8
   * - Clock latency at SS (ps)
     - 251.7
     - 451.8
     - 437.2
     - 184.3
     - 434.4
   * - Mutants, all / control
     - 100% / 100%
     - 100% / 90%
     - 100% / 90%
     - 96.7% / 100%
     - 100% / 95%

The project's own scripts passed at every level. The derivative's: flat
timing func setup +27.0 ps (SS), hold +10.5 ps (FF), shift +595.5 / +10.5 ps;
SLVT 0%; flow checks of both modes; scan shift through all 21 chains; the
four-state reset check; the balanced window on the synthesized netlists
(3,072 bank writes, 0 faults); the netlist byte-equal to the release top's;
the lane views against the release lane's; the pin-order file against its
generator; the floorplan check on the routed layout and on its five bad
inputs; the clock paths (top registers 437.1 ps); the worst paths; the drop
at the lane rows' middles (0.52% VDD, 0.53% VSS, 0.75% in all) with its two
bad inputs; power at SS, TT and FF of 182.5, 196.5 and 219.1 mW. The
1.125 GHz levels' and the grade's own scripts gave release 1.3's figures
(flat timing +27.0 / +8.0 ps and +20.0 / +10.5 ps), and release 1.3's own
targets of the grade are met but the top's insertion (434.3 ps against
400 ps, listed in ``tb/pending``).

The ECO trial of the derivative (run tall-eco-trial), its hand-off (run
tall-pass) and the landing checks were run on the development build, not in
this run.
