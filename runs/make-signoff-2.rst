Both levels with spare cells and the revision code
==================================================

The build in the working folder took both levels from the RTL to GDS with
the REVISION register (commit ``c9f61a7``) and the spare groups (commit
``6d49f78``), then ran their sign-off with ``--record``: the lane's within
``make signoff`` at ``bcb7e91``, the top's on its own at ``acdba22`` with the
project's scripts, flat timing and the power of each corner after it. Both
passed, and their figures went into ``runs/signoff.csv`` (commit
``70664db``)::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS cov_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

A first top run at ``bcb7e91`` failed ``coverage``, and was stopped. The
configuration excluded ``cov_revision`` from coverage, and an exclusion that
matches no point fails: the check counts nothing in a module of tie cells.
The exclusion came out (``acdba22``). After the sign-off the top's four-state
reset simulation of the RTL stopped on the tie cells, for which the
simulations of the RTL read no model; the file lists now take the kit's
SIMPLE models too (``c477bb7``), and the scripts then passed.

The spares moved no figure by more than noise. The lane's worst setup path
moved from stage 2 to 3 (+24.8 ps in release 1.0) to stage 3 to 4
(+33.1 ps) with the new placement. The top's worst hold at SS is now a scan
input path in the input stage (+12.3 ps, against +35.7 ps), which the flow's
hold margin of 15 ps sets.

.. list-table::
   :header-rows: 1

   * - Figure
     - cov_lane, 1.0 / now
     - cov_engine, 1.0 / now
   * - setup, func, SS / TT / FF (ps)
     - +24.8 / +139.4 / +192.3; +33.1 / +137.3 / +185.6
     - +56.0 / +186.7 / +241.8; +63.6 / +177.9 / +233.1
   * - hold, func, SS / TT / FF (ps)
     - +33.8 / +22.2 / +13.3; +32.6 / +21.4 / +13.4
     - +35.7 / +22.8 / +11.6; +12.3 / +12.4 / +10.1
   * - setup, shift, SS (ps)
     - +4,652.4; +4,648.0
     - +601.0; +585.6
   * - placed cells, of them spares
     - 25,899; 26,311, 378
     - 74,415; 76,245, 1,008
   * - cell area (um2), of it spares
     - 3,798.0; 3,846.0, 52.2
     - 12,240.2; 12,451.2, 139.3
   * - utilization after routing
     - 63.5%; 64.3%
     - as sign-off counts rows only, 101.0%; 101.3%
   * - leakage at TT, of it spares
     - 18.45 uW; 18.83 uW, 0.058 uW
     - 2.088 mW; 2.088 mW, 0.15 uW
   * - power at TT, of it spares
     - 6.433 mW; 6.443 mW, 0.049 mW
     - 195.4 mW; 196.3 mW, 0.13 mW (cells of the top)
   * - static drop VDD / VSS
     - 0.21% / 0.22%; 0.23% / 0.22%
     - 1.19% / 1.11%; 1.15% / 1.20%
   * - die area (um2)
     - 6,282.6; 6,282.6
     - 141,291; 141,259

Almost all of the spares' power is the clock pins of their flops (49.0 of
49.1 uW in the lane, 131.2 of 131.3 uW at the top). The sign-off's
``power/instances.tsv`` of each level gave these sums.

The project's scripts on the routed layouts passed: stage balance s2 42.1,
s3 33.2, s4 33.1, s5 33.3, s6 36.7 ps; latency 5 cycles; fanout 22 (3,029
registers, the 36 spare flops among them with no load); SLVT 0% at both
levels; equivalence, flow checks, scan shift through every chain, four-state
reset and the balanced window on the synthesized netlists. Flat timing: func
setup +27.0 ps at SS and hold +8.0 ps at FF; shift +581.2 / +8.0 ps.
