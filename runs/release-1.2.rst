Release 1.2: clean make signoff of both grades with the release bars
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``ee006b1`` with an empty ``build/``, on 8 threads, and ended with status 0
after 1 h 37 min 34 s, beside landing checks on another clone (peak memory
not measured). It rebuilt the 1.125 GHz engine and then the 1.25 GHz grade
from the RTL to GDS, in series, and judged the four levels against the
release bars, with ``tb/pending`` empty and the record of runs
make-signoff-2, grade-pass-1 and grade-pass-2 in ``runs/signoff.csv``::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_lane_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine_1250: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: both levels and flat timing done

Every figure of the four reports equals the recorded one, simulation times
aside: those of the 1.125 GHz levels equal release 1.1's (run release-1.1),
and those of the grade equal runs grade-pass-1 and grade-pass-2.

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
     - +30.3 / +131.7 / +176.0
     - +21.7 / +132.1 / +193.4
   * - Hold, func SS / TT / FF (ps)
     - +32.6 / +21.4 / +13.4
     - +12.3 / +12.4 / +10.1
     - +35.6 / +22.0 / +11.5
     - +18.6 / +14.5 / +7.1
   * - Setup, shift SS (ps)
     - +4,648.0
     - +585.6
     - +4,701.1
     - +493.0
   * - Static drop, worst rail
     - 0.23%
     - 1.20%
     - 0.37%
     - 1.35%
   * - Power at TT (mW)
     - 6.44
     - 196.3
     - 8.81
     - 229.5
   * - Clock latency at SS (ps)
     - 251.7
     - 451.8
     - 185.4
     - 463.1
   * - Cells (synthesis)
     - 22,926
     - 46,146
     - 20,506
     - 54,032

The project's own scripts passed on both grades' routed layouts. 1.125 GHz:
as in release 1.1, flat timing func setup +27.0 ps (SS), hold +8.0 ps (FF),
shift +581.2 / +8.0 ps. 1.25 GHz: stage balance s2 40.9, s3 30.3, s4 33.6,
s5 42.4, s6 31.1, s7 40.5 ps (band 0 to 160); latency 6 cycles, constant;
fanout 22; SLVT 0% at both levels; equivalence of the routed lane; flow
checks of both modes at both levels; scan shift through every chain;
four-state reset on RTL and netlists; 384 window cycles with 3,072 bank
writes and no fault on the synthesized netlists; the spare reach check and
its bad input; clock insertion of 185.4 ps in the lane and 463.1 ps at the
top's registers; flat timing func setup +25.9 ps (SS), hold +7.6 ps (FF),
shift +483.3 / +7.6 ps. Power per corner (``make corner-power``, mW):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - cov_lane_1250 (``sustained``)
     - 7.25
     - 8.81
     - 11.46
   * - cov_engine_1250 (workload; estimate)
     - 210.8
     - 229.5
     - 260.3

Hand-off
--------

``make handoff handoff-readback handoff-sta`` and ``make GRADE=1250
handoff-readback handoff-sta`` on this build wrote 23 views in
``build/handoff`` and 23 in ``build/handoff_1250``. The grade's top views
(bytes): ``cov_engine.gds`` 154,294,168, ``.lef`` 139,688, ``.v``
11,453,764, ``_slow.lib`` 2,451,712, ``_typical.lib`` 2,381,597,
``_fast.lib`` 2,408,935, each ``.spef`` 136,730,500, ``_func.sdc`` 462,166,
``_shift.sdc`` 462,986, ``cov_engine.pins`` 17,353. The read-back of the
grade came within 1.1 ps of sign-off except the top's shift setup, which it
read 7.41 ps (SS) and 2.87 ps (FF) low; the stock OpenSTA came within
1.13 ps at every level, mode and corner of the grade, and within 3.73 ps of
the 1.125 GHz engine, as in release 1.1::

    handoff-sta: cov_engine func  slow setup    21.37    21.73   -0.36  hold  18.59  18.59   0.00
    handoff-sta: cov_engine func  fast setup   194.54   193.41    1.13  hold   7.07   7.07   0.00
    handoff-sta: cov_engine shift slow setup   492.98   492.98    0.00  hold  18.59  18.59   0.00

Not run in this build: the ECO trial and its sign-off (run eco-trial-2 on
the development build), ``make cells-by-unit`` for the grade, and the
pictures, which come from the development build of the same commit's
inputs.
