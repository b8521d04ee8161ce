Release 1.9: clean make signoff of all seven levels with the release bars
=========================================================================

``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` ran on a clean clone of
``d48a628`` with an empty ``build/`` and an empty home folder, after every
level's flow had been built from the RTL to GDS at the flows' own 8 threads
(two flows side by side: the lanes, then the 1.125 GHz and grade tops, then
the tall and 64-bit-memory tops, then the compact top). The sign-off judged
the seven levels one at a time on 14 threads against the release bars and
the record in ``runs/signoff.csv``, and each top's hand-off with read-back
(``make handoff-readback handoff-sta``) ran beside the next level's
sign-off. The lock was compared at every level. The script of the run
(``run.sh`` and ``handoffs.sh``, beside the clone) is outside the
repository. The build inputs of ``d48a628`` are release 1.8's (``make
check-release-inputs``); later commits change documents and run records
only.

Steps, from the run's log of steps (``HH:MM:SS``; a sign-off's time is that
of its report)::

    19:23:28 start at d48a628
    19:24:32 1.125 GHz lane flow, exit 0
    19:24:35 grade's lane flow, exit 0
    19:27:22 1.125 GHz top's flow, exit 0
    19:27:32 grade's top flow, exit 0
    19:30:33 tall and 64-bit-memory tops' flows, exit 0
    19:33:37 compact top's flow, exit 0
    19:37:30 cov_lane sign-off
    20:04:53 cov_engine sign-off
    20:09:43 1.125 GHz hand-off, exit 0
    20:35:10 cov_engine_tall sign-off
    20:40:11 tall hand-off, exit 0
    21:03:09 cov_engine_m64 sign-off
    21:08:04 64-bit-memory hand-off, exit 0
    21:29:09 cov_engine_compact sign-off
    21:34:08 compact hand-off, exit 0
    21:35:26 cov_lane_1250 sign-off
    22:10:04 cov_engine_1250 sign-off
    22:13:08 make signoff, exit 0 (2 h 49 min 40 s from the start)
    22:15:11 grade hand-off, exit 0

The verdicts::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cov_engine_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cov_engine_m64: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cov_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cov_lane_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine_1250: 31 passed; not applicable: antenna, rebuilt, faults

Each report has ``release`` true, and its ``record`` check passed with every
figure equal to the record; the one figure whose text differs is the grade
top's wire length, 779,934.66 um, recorded rounded as 779,935 um. The
record of the tall top is release 1.7's, those of the other levels release
1.8's.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 12 10 16 9 11 8

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - Flat setup SS / hold FF (ps)
     - Shift setup SS (ps)
     - Own cells
     - Power at TT
     - Drop VDD / VSS
     - Memory (GB)
   * - ``cov_lane``
     - PASS
     - +33.1 / +13.4
     - \-
     - +4,648.0
     - 3,846.0 um2
     - 6.44 mW
     - 0.23% / 0.22%
     - 11.2
   * - ``cov_engine``
     - PASS
     - +48.8 / +11.1
     - +27.0 / +11.5
     - +585.5
     - 12,557.0 um2
     - 195.5 mW
     - 1.15% / 1.09%
     - 34.2
   * - ``cov_engine_tall``
     - PASS
     - +33.1 / +9.1
     - +26.2 / +10.8
     - +583.9
     - 12,488.6 um2
     - 195.5 mW
     - 1.25% / 1.16%
     - 32.9
   * - ``cov_engine_m64``
     - PASS
     - +41.7 / +12.0
     - +27.0 / +5.1
     - +594.5
     - 13,559.1 um2
     - 281.0 mW
     - 1.06% / 1.14%
     - 29.4
   * - ``cov_engine_compact``
     - PASS
     - +31.0 / +9.7
     - +23.8 / +7.2
     - +520.2
     - 11,314.6 um2
     - 194.5 mW
     - 1.09% / 0.83%
     - 29.0
   * - ``cov_lane_1250``
     - PASS
     - +24.8 / +10.5
     - \-
     - +4,714.7
     - 3,433.7 um2
     - 8.05 mW
     - 0.27% / 0.30%
     - 11.4
   * - ``cov_engine_1250``
     - PASS
     - +34.0 / +14.1
     - +20.0 / +11.2
     - +527.9
     - 12,978.2 um2
     - 217.6 mW
     - 1.23% / 1.12%
     - 29.8

Power is sign-off's at TT, at a top with each lane's own run and the
memories' allowances (an estimate); the drop is the level's own, static.
Memory is the peak in use on the machine during the level's sign-off, with
a hand-off beside the sign-off that followed a top. Flat timing is ``make
flat-timing``, func mode; shift mode reads the same hold at FF at each top.

The routed DEFs of the lanes and of the 1.125 GHz, grade, 64-bit-memory and
compact tops are equal byte for byte to those of run release-1.8's clone
(``sha1sum``). The tall top's DEF was not compared with run release-1.7's,
whose clone is gone; its sign-off figures equal that run's record.

Grade targets (``make GRADE=1250 grade-targets``)::

    grade_targets: cov_lane_1250-power              8.046 mW, at most 8.2 mW: met
    grade_targets: cov_engine_1250-own-power       26.392 mW, at most 27.328 mW: met
    grade_targets: cov_engine_1250-insertion      412.100 ps, at most 400.0 ps: MISSED, listed as open
    grade_targets: cov_lane_1250-insertion        184.300 ps, at most 190.0 ps: met
    grade_targets: cov_lane_1250-setup             24.785 ps, at least 10.0 ps: met
    grade_targets: cov_engine_1250-setup           33.976 ps, at least 10.0 ps: met
    grade_targets: cov_engine_1250-flat-setup      20.000 ps, at least 10.0 ps: met
    grade_targets: cov_lane_1250-hold              10.540 ps, at least 5.0 ps: met
    grade_targets: cov_engine_1250-hold            14.097 ps, at least 5.0 ps: met
    grade_targets: cov_engine_1250-flat-hold       11.200 ps, at least 5.0 ps: met
    grade_targets: 10 targets, every miss listed

Hand-off read-back, the largest difference between the hand-off files and
sign-off at each product (ps)::

    cov_engine func  fast  setup   241.45   236.62    4.82  hold    11.08    11.06    0.02   (1.125 GHz)
    cov_engine shift slow  setup   580.29   583.88   -3.59  hold    28.60    28.56    0.04   (tall)
    cov_lane   func  fast  setup   187.86   185.57    2.29  hold    13.47    13.45    0.02   (64-bit)
    cov_engine func  fast  setup   212.89   204.47    8.42  hold     9.73     9.68    0.05   (compact)
    cov_lane   func  fast  setup   178.62   176.75    1.87  hold    10.54    10.54   -0.00   (grade)

Every own script that ``make signoff`` runs passed at every level, with its
bad inputs, and corner power read each top's typical figure within 0.04% of
sign-off's.
