Release 1.7: every level signed off again with the input stage's repair
======================================================================

The run recorded the figures of every level with ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone with an empty ``build/`` and an
empty home folder, one sign-off at a time. The clone started at commit
``bf52371`` at 08:54:00. A first attempt with ``--release --record`` stopped
at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the run recorded without the release bars. The 1.125 GHz lane and top
were built and signed off at ``bf52371`` on 8 threads, while the flows of
the grade, the tall outline and the 64-bit-memory derivative were built
beside them. At 10:31:21 the clone moved to ``0364a9a``, which changes only
the compact top's flow among the build inputs (the release inputs check
passes on ``bf52371`` for the 1.125 GHz, grade and tall, and 64-bit-memory
sets). The compact top's flow was built there on 8 threads, and the
remaining sign-offs ran on 14 threads. The lock was compared from the
grade's lane on; the 1.125 GHz lane's and top's runs had no lock folder
beside the clone and report that check as not applicable, and ``signoff
lock`` in the working checkout passes. Hand-offs followed each level.

Steps, from the run's log of steps (``HH:MM:SS``)::

    08:54:00 start at bf52371
    08:55:33 1.125 GHz lane views
    08:57:13 grade's lane views
    09:05:02 recording run at bf52371 (after the refused --release --record)
    10:31:15 1.125 GHz lane and top: sign-off, own scripts, flat timing and corner power, exit 0
    10:31:21 checkout at 0364a9a
    10:39:04 1.125 GHz hand-off, exit 0
    11:23:50 grade: lane and top SIGNOFF PASS, own scripts passed; grade targets
             failed on the top's flat hold (+4.4 ps against +5 ps), not yet listed
    11:27:14 checkout at 287b3d0 (tb/pending lists the grade's flat hold);
             make GRADE=1250 grade-targets check-grade-targets-fails passed
    11:35:51 grade hand-off, exit 0
    12:03:20 compact: SIGNOFF OPEN on the cell-area goal, own scripts passed,
             flat timing failed on setup (-1.0 ps at SS), exit 2
    12:44:43 tall: SIGNOFF PASS, own scripts, flat timing and corner power, exit 0
    12:52:20 tall hand-off read-back, exit 0
    13:23:17 64-bit-memory derivative: SIGNOFF FAIL on the static drop, exit 2
    13:23:21 end

The verdicts::

    SIGNOFF PASS cov_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cov_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cov_lane_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cov_engine_1250: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN cov_engine_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cov_engine_tall: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL cov_engine_m64 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lanes repeated their recorded figures (setup +33.1 and +24.8 ps, hold
+13.4 and +10.5 ps at FF).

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
   * - ``cov_engine``
     - PASS
     - +48.8 / +11.1
     - +27.0 / +11.5
     - +585.5
     - 12,557.0 um2
     - 195.5 mW
     - 1.15% / 1.09%
     - 28.2
   * - ``cov_engine_1250``
     - PASS
     - +33.9 / +7.9
     - +20.0 / +4.4
     - +527.9
     - 12,978.1 um2
     - 217.6 mW
     - 1.23% / 1.12%
     - 34.1
   * - ``cov_engine_compact``
     - OPEN
     - +29.9 / +11.4
     - -1.0 / +11.4
     - +520.2
     - 11,532.9 um2
     - 194.6 mW
     - 1.09% / 0.82%
     - 31.1
   * - ``cov_engine_tall``
     - PASS
     - +33.1 / +9.1
     - +26.2 / +10.8
     - +583.9
     - 12,488.6 um2
     - 195.5 mW
     - 1.25% / 1.16%
     - 32.2
   * - ``cov_engine_m64``
     - FAIL
     - +47.5 / +12.0
     - not run
     - +579.0
     - 14,210.5 um2
     - 282.8 mW
     - 1.36% / 1.55%
     - 29.5

Power is at TT with each lane's own run and the memories' allowances (an
estimate); the drop is the top's own, static. Memory is the peak in use on
the machine during the level's sign-off, with the next levels' flows or
hand-offs beside it, so it is not the sign-off's alone.

Own scripts that passed at each signed-off level: SLVT share (0%), flow
checks in both modes, scan shift of every chain, four-state reset, and the
balanced window on the synthesized netlists (384 cycles, 3,072 bank writes,
0 idle bank cycles at the 1.125 GHz top); the mutant proofs and product-bit
check of the 1.125 GHz RTL; for the grade the spare reach, clock paths,
bin sets case, power tables, scan enable paths and worst paths, each with
its bad inputs; for the compact top the checks of ``compact-own`` (netlist
and lane views against the release's, floorplan with its bad inputs, memory
lead, lane-middle drop, power and area tables).

Grade targets (``make GRADE=1250 grade-targets``)::

    grade_targets: cov_engine_1250-own-power       26.391 mW, at most 27.328 mW: met
    grade_targets: cov_engine_1250-insertion      412.100 ps, at most 400.0 ps: MISSED, listed as open
    grade_targets: cov_engine_1250-setup           33.888 ps, at least 10.0 ps: met
    grade_targets: cov_engine_1250-flat-setup      20.000 ps, at least 10.0 ps: met
    grade_targets: cov_engine_1250-hold             7.899 ps, at least 5.0 ps: met
    grade_targets: cov_engine_1250-flat-hold        4.400 ps, at least 5.0 ps: MISSED, listed as open

The grade's flat hold path is ``scan_in[19]`` to the scan input of
``u_frontend.u_dispatch.lane_batch_end[6]`` through one ``BUFx4``: the input
counts from the register nearest the mean of all registers (223.8 ps at FF)
and the capture register's clock arrives at 259.2 ps. The compact top's flat
setup path is lane 2's scan output to ``scan_out[4]`` through a ``BUFx2``,
an ``HB3xp67`` and a ``BUFx2`` that drives the port in 72.9 ps, against a
reference register of lane 6 at 429.2 ps at SS. Neither was repaired.

Compact top, area by group against the repaired 1.125 GHz top (``make
OUTLINE=compact compact-power-tables``): own cells 11,532.9 um2 against
12,557.0 um2 (91.8%); hold cells 7,265 (518.3 um2) against 17,785
(1,443.6 um2); tree buffers 1,115 (231.1 um2) against 1,310 (275.2 um2).
Its memory lead and lane-middle drop checks passed.

Hand-off read-back (``make handoff-readback handoff-sta``), worst slack from
the hand-off files beside sign-off's, in ps::

    cov_engine func  fast  setup   241.45   236.62    4.82  hold    11.08    11.06    0.02
    cov_engine shift slow  setup   581.33   585.50   -4.17  hold    31.03    31.05   -0.02
    cov_engine func  fast  setup   206.37   205.75    0.62  hold     6.67     7.90   -1.23   (grade)

The tall top's read back within 3.6 ps (shift setup at SS, conservative).
The 1.125 GHz hand-off reads FF setup 4.8 ps high on the top's port paths,
as in earlier releases; the grade's reads FF hold 1.2 ps low (conservative).

The 64-bit-memory derivative's sign-off failed on the static drop alone::

    FAIL  ir           1 of 2 items passed, 1470 s
            fail drop/VSS: 1.5473 % (at most 1.5), 10.8 mV at hold29152 (258.741, 137.16)

Release 1.5 read 1.31% on VSS at a clock leaf beside a bank, its closest
margin; the cause on the repaired layout was not read. Make stopped after
the sign-off, so the derivative's own
scripts, flat timing and hand-off did not run on this layout. The tall top's
hand-off read-back ran after its sign-off. No level was run with the
release bars (``--release``), which would compare these figures with the
record that this run wrote.
