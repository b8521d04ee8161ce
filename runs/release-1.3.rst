Release 1.3: clean make signoff of both grades with the release bars
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``30cc768`` with an empty ``build/``, on 8 threads, from 02:37:04 to 04:24:18
(1 h 47 min 14 s) with status 0, beside the landing checks of the same
commit on another clone (17 min 14 s, passed). It rebuilt the 1.125 GHz
engine and then the 1.25 GHz grade from the RTL to GDS, in series, and judged
the four levels against the release bars and the record in
``runs/signoff.csv`` (the 1.125 GHz levels' of release 1.1, the grade's of
its full pass in run power-2), with ``tb/pending`` naming two of the
project's own items::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_lane_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine_1250: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: both levels and flat timing done

Every figure of the four reports equals the recorded one, simulation times
aside, so the 1.125 GHz figures equal release 1.1's and the grade's equal
its full pass.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``cov_lane``
     - ``cov_engine``
     - ``cov_lane_1250``
     - ``cov_engine_1250``
   * - Setup, func SS / TT / FF (ps)
     - +33.1 / +137.3 / +185.6
     - +63.6 / +177.9 / +233.1
     - +24.8 / +138.6 / +176.7
     - +28.1 / +134.6 / +190.8
   * - Hold, func SS / TT / FF (ps)
     - +32.6 / +21.4 / +13.4
     - +12.3 / +12.4 / +10.1
     - +32.0 / +23.6 / +10.5
     - +37.3 / +23.0 / +12.0
   * - Setup, shift SS (ps)
     - +4,648.0
     - +585.6
     - +4,714.7
     - +526.6
   * - Static drop, worst rail
     - 0.23%
     - 1.20%
     - 0.30%
     - 1.31%
   * - Power at TT (mW)
     - 6.44
     - 196.3
     - 8.05
     - 217.8
   * - Clock latency at SS (ps)
     - 251.7
     - 451.8
     - 184.3
     - 434.4
   * - Cells (synthesis)
     - 22,926
     - 46,146
     - 20,001
     - 53,341

The project's own scripts passed on both grades' routed layouts. 1.125 GHz:
as in release 1.1, flat timing func setup +27.0 ps (SS), hold +8.0 ps (FF),
shift +581.2 / +8.0 ps, and now the product-bit check and the mutant proofs
of that RTL. 1.25 GHz: stage balance s2 27.0, s3 25.0, s4 24.6, s5 25.0, s6
25.4, s7 26.3 ps (band 0 to 160); latency 6 cycles, constant; fanout 23;
SLVT 0% at both levels; equivalence of the routed lane; flow checks of both
modes at both levels; scan shift through every chain; four-state reset on
RTL and netlists; 384 window cycles with 3,072 bank writes and no fault on
the synthesized netlists; the mutant proofs and the ``bin_sets`` case with
their bad inputs; the spare reach check; flat timing func setup +20.0 ps
(SS), hold +10.5 ps (FF), shift +523.5 / +10.5 ps; the power tables, scan
enable and worst path scripts with their bad inputs; and release 1.3's own
targets::

    grade_targets: cov_lane_1250-power              8.046 mW, at most 8.2 mW: met
    grade_targets: cov_engine_1250-own-power       26.557 mW, at most 27.328 mW: met
    grade_targets: cov_engine_1250-insertion      434.300 ps, at most 400.0 ps: MISSED, listed as open
    grade_targets: cov_lane_1250-insertion        184.300 ps, at most 190.0 ps: met
    grade_targets: cov_lane_1250-setup             24.785 ps, at least 10.0 ps: met
    grade_targets: cov_engine_1250-setup           28.138 ps, at least 10.0 ps: met
    grade_targets: cov_engine_1250-flat-setup      20.000 ps, at least 10.0 ps: met
    grade_targets: cov_lane_1250-hold              10.540 ps, at least 5.0 ps: met
    grade_targets: cov_engine_1250-hold            11.956 ps, at least 5.0 ps: met
    grade_targets: cov_engine_1250-flat-hold       10.500 ps, at least 5.0 ps: met

Clock insertion at SS (``make clock-paths``): the lane's registers 184.3 ps,
the top's 434.3 ps (418.9 to 452.1 ps), the lanes' clock pins 232.2 ps, the
memories 375.3 and 378.8 ps. Power per corner (``make corner-power``, mW):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - cov_lane_1250 (``sustained``)
     - 6.55
     - 8.05
     - 10.41
   * - cov_engine_1250 (workload; estimate)
     - 200.7
     - 217.8
     - 244.5
   * - its own cells
     - 21.5
     - 26.6
     - 34.4

The power tables of this build equal those of the full pass: the lane 8.046
mW (tree 2.71, gates 0.18, register clock pins 4.52, other register power
0.19, logic 0.30, repair and spare cells 0.16), the top's own cells 26.557 mW
(tree 7.76, gates 0.48, register clock pins 9.58, other register power 2.41,
logic 2.83, hold buffers 0.55, other repair buffers 2.73, spare cells 0.23),
the memories 82.85 mW of Liberty power and 44.0 mW of allowances as in
release 1.2. The worst setup and hold paths of each level, mode and corner
are in `release-1.3-paths <release-1.3-paths.rst>`_.

Hand-off
--------

``make handoff handoff-readback handoff-sta`` and ``make GRADE=1250
handoff-readback handoff-sta`` on this build wrote the views of both grades
to ``build/handoff`` and ``build/handoff_1250``. The grade's 23 views
were read back within 2.6 ps of sign-off, and the stock OpenSTA came within
2.60 ps at every level, mode and corner of the grade (setup at FF reads high
by up to 2.6 ps, because the hand-off constraints name one reference register
for both corners), and within 3.73 ps of the 1.125 GHz engine, as in release
1.1::

    handoff-sta: cov_engine func  slow setup    29.20    28.14    1.06  hold  37.28  37.28   0.00
    handoff-sta: cov_engine func  fast setup   193.41   190.81    2.60  hold  11.96  11.96   0.00
    handoff-sta: cov_engine shift slow setup   526.62   526.62    0.00  hold  37.28  37.28   0.00
    handoff-sta: cov_lane   func  slow setup    24.78    24.79   -0.01  hold  32.04  32.04   0.00

Not run in this build: the ECO trial and its sign-off (run eco-trial-2 on
the development build), ``make cells-by-unit`` for the grade, and the
pictures, which come from the development build of the same commit.
