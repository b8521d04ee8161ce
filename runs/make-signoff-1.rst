Clean make signoff, both levels signed off
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``52f1c4c`` with an empty ``build/``, on 8 threads. It rebuilt both levels
from the RTL to GDS, ran the sign-off of each, the project's own scripts on
the routed layouts and flat timing, and ended with status 0 after 46 min 8 s
(peak 17.1 GB)::

    SIGNOFF PASS cov_lane: 27 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS cov_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record
    signoff: both levels and flat timing done

``record`` is not applicable in a run with ``--record``, which wrote the 21
main figures of each level to ``runs/signoff.csv`` (commit ``fe3428a``). An
earlier start at ``b15c4e8`` passed the lane and stopped at the top's first
flow stage, which read the lane's Liberty before any rule had made it; the
netlist load now waits for the lane's views (``52f1c4c``).

Changes since the top's last whole run (top-whole): each lane's scan pins sit
over the lane and ``clk`` at mid-edge (run top-margin), the lane's power comes
from its ``sustained`` case between records 48 and 432, the top's from the
workload run's balanced window, and the benches carry the full-range product
cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - cov_lane
     - cov_engine
   * - setup, func, SS / TT / FF (ps)
     - +24.8 / +139.4 / +192.3
     - +56.0 / +186.7 / +241.8
   * - hold, func, SS / TT / FF (ps)
     - +33.8 / +22.2 / +13.3
     - +35.7 / +22.8 / +11.6
   * - setup, shift, SS (ps)
     - +4,652.4
     - +601.0
   * - clock arrival at the registers, SS / TT / FF (ps)
     - 248.2 / 175.8 / 134.8
     - 444.7 / 321.9 / 252.3
   * - die area, goal (um2)
     - 6,282.6, at most 6,300
     - 141,291, at most 141,500
   * - IR drop VDD / VSS
     - 0.21% / 0.22%
     - 1.19% / 1.11%
   * - power at TT, window
     - 6.43 mW, ``sustained`` 48.45 to 390.7 ns
     - 195.4 mW, workload 111 to 452 ns, lanes at 6.43 mW each
   * - SLVT share
     - 0%
     - 0%
   * - mutants, main / control draw
     - 100% / 100%
     - 100% / 90%
   * - synthesized cells, placed cells
     - 22,926, 25,899
     - 46,826, 74,415 (230,204 with the lanes)

Own scripts on the routed layouts, from the same log:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - stage balance (lane)
     - s2 31.5, s3 24.8, s4 25.0, s5 28.3, s6 34.2 ps, all within 0 to 178
   * - latency (lane)
     - constant 5 cycles, limit 13
   * - register fanout (lane)
     - largest 22, limit 24
   * - equivalence (lane), flow checks, scan shift, four-state reset
     - pass at both levels; every chain shifts
   * - balanced window on the synthesized netlists
     - 384 cycles, 3,072 bank writes and 0 idle bank cycles, 1,536 lane
       records and 0 lane faults
   * - flat timing, func
     - setup +19.0 ps (SS), hold +12.3 ps (FF)
   * - flat timing, shift
     - setup +596.3 ps (SS), hold +12.3 ps (FF)

Flat timing's worst setup path lies inside a lane: the lane alone gives
+24.8 ps, and read flat with the top's clock tree it gives 5.8 ps less. The
top's IR and power rest on the memories' typical-only models and the
allowances of the specification, so they are estimates. Both mutant
survivors of the top are resets of power-only enables (``s4_edge_valid`` in a
lane, ``bank_read_enable`` in a merge), which no port shows.
