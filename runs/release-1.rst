Release 1.0: clean make signoff with the release bars
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``f542c40`` with an empty ``build/``, on 8 threads, and ended with status 0
after 48 min 7 s (peak 16.9 GB). It rebuilt both levels to GDS and judged
them against the release bars, with ``signoff/pending`` empty and the record
of run make-signoff-1 in ``runs/signoff.csv``::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    PASS  record       23 of 23 items passed
    signoff: both levels and flat timing done

Every figure of both reports equals run make-signoff-1's (the simulation
times aside), since the flow repeats exactly at a fixed thread count. The
project's own scripts passed as there: stage balance 24.8 to 34.2 ps, latency
5 cycles, fanout 22, SLVT 0% at both levels, equivalence, flow checks, scan
shift through every chain, four-state reset, 384 window cycles with 3,072
bank writes on the synthesized netlists, and flat timing (func setup
+19.0 ps at SS, hold +12.3 ps at FF; shift +596.3 / +12.3 ps). A release run
of the lane alone on make-signoff-1's build also passed (28 checks).

Power per corner (``make corner-power``, mW; the memories' part rests on
their typical-only models and the specification's allowances, so the top's
figures are estimates):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - Sign-off at TT
   * - cov_lane (``sustained``, records 48 to 432)
     - 5.32
     - 6.43
     - 8.32
     - 6.43
   * - cov_engine (workload, beats 48 to 432)
     - 181.6
     - 195.5
     - 217.9
     - 195.4

Hand-off
--------

``make handoff handoff-readback`` on this build (30 s) gave these files in
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``cov_engine.gds`` (lane layout merged)
     - 140,263,948
   * - ``cov_engine.lef``
     - 139,701
   * - ``cov_engine.v``
     - 9,603,339
   * - ``cov_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 2,379,667, 2,357,274, 2,311,269
   * - ``cov_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 115,340,997 each
   * - ``cov_engine_func.sdc``, ``cov_engine_shift.sdc``
     - 412,528, 413,348
   * - ``cov_engine.pins``
     - 17,353
   * - ``cov_lane.gds``
     - 30,416,580
   * - ``cov_lane.lef``
     - 35,111
   * - ``cov_lane.v``
     - 3,466,670
   * - ``cov_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 583,374, 586,561, 595,630
   * - ``cov_lane_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 36,048,204 each
   * - ``cov_lane_func.sdc``, ``cov_lane_shift.sdc``
     - 101,482, 101,712
   * - ``readback.txt``
     - 875

The kit has one set of RC rules, so the three extractions of a level are the
same file. Each hand-off SDC, read in a fresh timer session with the hand-off
netlist, extraction and Liberty, against sign-off's slack (ps)::

    level      mode  corner setup  read  sign-off  diff   hold  read  sign-off  diff
    cov_lane   func  slow           24.83   24.78   0.05         33.78   33.78  -0.00
    cov_lane   func  fast          191.91  192.29  -0.38         13.28   13.29  -0.01
    cov_lane   shift slow         4651.59 4652.35  -0.76         33.78   33.78  -0.00
    cov_lane   shift fast         4802.91 4803.29  -0.38         13.28   13.29  -0.01
    cov_engine func  slow           54.88   55.97  -1.09         35.70   35.65   0.05
    cov_engine func  fast          242.19  241.84   0.34          9.69   11.59  -1.90
    cov_engine shift slow          600.63  601.04  -0.41         35.70   35.65   0.05
    cov_engine shift fast          746.51  746.69  -0.18          9.69   11.59  -1.90

The read-back stays within 2 ps of sign-off and errs low where it differs.
One SDC per mode serves both corners, and its port budgets name a reference
register chosen at the slow corner, which costs the top's fast hold 1.9 ps.
With the flow's own extraction instead of sign-off's, the top had read 8 ps
above sign-off at SS, which is why the hand-off carries sign-off's
extraction.
