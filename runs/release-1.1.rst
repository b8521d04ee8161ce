Release 1.1: clean make signoff with the release bars
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``d65aaba`` with an empty ``build/``, on 8 threads, and ended with status 0
after 53 min 10 s (peak 17.3 GB), beside a landing check on another clone.
It rebuilt both levels, with their spare cells and the REVISION register,
from the RTL to GDS and judged them against the release bars, with
``signoff/pending`` empty and the record of run make-signoff-2 in
``runs/signoff.csv``::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    signoff: both levels and flat timing done

Every figure of both reports equals run make-signoff-2's, the simulation
times aside. The project's own scripts passed as there: stage balance 33.1 to
42.1 ps, latency 5 cycles, fanout 22, SLVT 0% at both levels, equivalence,
flow checks, scan shift through every chain, four-state reset, 384 window
cycles with 3,072 bank writes on the synthesized netlists, and flat timing
(func setup +27.0 ps at SS, hold +8.0 ps at FF; shift +581.2 / +8.0 ps). A
first start at ``70664db`` was stopped after the lane's sign-off, because a
landing check found the spare cells' supply pins open on the placed layout;
the fix (``8d2ad7a``) left the routed layouts unchanged byte for byte.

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
     - 5.33
     - 6.44
     - 8.32
     - 6.44
   * - cov_engine (workload, beats 48 to 432)
     - 182.4
     - 196.4
     - 219.0
     - 196.3

Hand-off
--------

``make handoff handoff-readback handoff-sta check-handoff-sta-fails`` on this
build gave the views in ``build/handoff`` (bytes):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``cov_engine.gds`` (lane layout merged)
     - 141,550,170
   * - ``cov_engine.lef``
     - 139,688
   * - ``cov_engine.v``
     - 9,742,253
   * - ``cov_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 2,377,125, 2,366,269, 2,310,076
   * - ``cov_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 117,136,764 each
   * - ``cov_engine_func.sdc``, ``cov_engine_shift.sdc``
     - 413,026, 413,846
   * - ``cov_engine.pins``
     - 17,353
   * - ``cov_lane.gds``
     - 30,650,222
   * - ``cov_lane.lef``
     - 35,111
   * - ``cov_lane.v``
     - 3,505,210
   * - ``cov_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 584,478, 584,067, 591,952
   * - ``cov_lane_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 36,283,832 each
   * - ``cov_lane_func.sdc``, ``cov_lane_shift.sdc``
     - 104,674, 104,904

Each hand-off SDC, read with the hand-off netlist, extraction and Liberty in
a fresh session of the place-and-route tool's timer (``readback.txt``) and of
the stock OpenSTA with the clock gates' condition cleared
(``make handoff-sta``), against sign-off's slack (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup: sign-off, read-back, OpenSTA
     - Hold: sign-off, read-back, OpenSTA
   * - cov_lane func SS
     - 33.11, 33.06, 33.11
     - 32.57, 32.55, 32.57
   * - cov_lane func FF
     - 185.57, 187.86, 187.93
     - 13.45, 13.47, 13.45
   * - cov_lane shift SS
     - 4,647.99, 4,647.81, 4,647.80
     - 32.57, 32.55, 32.57
   * - cov_lane shift FF
     - 4,796.58, 4,798.86, 4,798.93
     - 13.45, 13.47, 13.45
   * - cov_engine func SS
     - 63.57, 62.43, 63.57
     - 12.30, 12.30, 12.30
   * - cov_engine func FF
     - 233.07, 236.78, 236.80
     - 10.08, 10.13, 10.08
   * - cov_engine shift SS
     - 585.64, 585.64, 585.64
     - 12.30, 12.30, 12.30
   * - cov_engine shift FF
     - 738.17, 738.17, 738.17
     - 10.08, 10.13, 10.08

At SS, and for hold everywhere, both timers stay within 1.2 ps of sign-off.
At FF the func setup of both levels reads 2.3 to 3.7 ps above sign-off in
both timers, which the 1.0 read-back did not show (it read up to 0.4 ps
high): the hand-off constraints name one reference register per mode,
chosen at the slow corner, where sign-off picks one at each corner. FF setup
has over 185 ps to spare at both levels. ``check-handoff-sta-fails`` ran the
same check on the kit's own sequential libraries and failed in shift mode
as it should::

    handoff-sta: cov_lane   shift slow setup  9542.86  4647.99 4894.87  hold  57.38  32.57  24.81  FAIL
    handoff-sta: cov_lane   shift fast setup  9761.11  4796.58 4964.53  hold  18.91  13.45   5.46  FAIL
    handoff-sta: cov_engine shift slow setup   677.52   585.64   91.88  hold  26.69  12.30  14.39  FAIL
    handoff-sta: cov_engine shift fast setup   788.99   738.17   50.82  hold  10.81  10.08   0.73  FAIL

The whole hand-off took 8 min 29 s, most of it the eight stock OpenSTA
sessions, which run one after the other.
