Release 1.6: clean make signoff of the lane and the compact derivative
======================================================================

``make OUTLINE=compact signoff SIGNOFF_FLAGS=--release`` ran from a clean
clone of commit ``8dd740f`` with an empty ``build/`` and an empty home
folder, on 8 threads, from 23:03:32 to 00:02:14 (58 min 42 s) with status 0.
Nothing else ran on the machine meanwhile. It rebuilt the 1.125 GHz lane
and the compact top from the RTL to GDS and judged both against the release
bars and the record in ``runs/signoff.csv``::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    memory: cov_lane: peak 9.9 GB in use during sign-off
    SIGNOFF PASS cov_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    memory: cov_engine_compact: peak 23.7 GB in use during sign-off
    signoff: both levels and flat timing done

The power and area tables of the derivative read the release top's sign-off
folder of run release-1.5 (``RELEASE_POWER_SIGNOFF``, with
``RELEASE_POWER_ROOT`` at that run's checkout), because this run builds no
release top. The derivative's ``record`` check, not applicable while run
compact-pass wrote the record, compared its figures here and passed. Every
figure of both reports equals the recorded one, simulation times aside: the
lane's those of release 1.1, the derivative's those of the sixth build of
run compact-pass, which this run rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``cov_lane``
     - ``cov_engine_compact``
   * - Setup, func SS
     - +33.1 ps
     - +22.8 ps
   * - Hold, func FF
     - +13.4 ps
     - +14.0 ps
   * - Setup, shift SS
     - +4648.0 ps
     - +609.7 ps
   * - Own cells
     - \-
     - 11,435.5 um2 in 64,269 cells
   * - Power at TT
     - 6.44 mW
     - 194.2 mW (estimate)
   * - Drop, VDD
     - 0.23%
     - 1.11%
   * - Mutants, in control
     - 100% / 100%
     - 100% / 90%

Every one of the project's own checks passed after each sign-off: at the
lane stage balance, latency, fanout, SLVT, equivalence, flow checks, scan
shift and four-state reset; at the top SLVT, flow checks, scan shift,
four-state reset, the balanced window on the synthesized netlists (384
cycles, 3,072 bank writes, 0 idle) and the checks of ``compact-own``. Flat
timing with the lanes::

    Flat timing: mode func, slow corner: setup 17.1 ps, hold 32.7 ps
    Flat timing: mode func, fast corner: setup 217.9 ps, hold 13.7 ps
    Flat timing: mode shift, slow corner: setup 604.5 ps, hold 32.7 ps
    Flat timing: mode shift, fast corner: setup 741.4 ps, hold 13.7 ps

Hand-off
--------

After the run, ``make OUTLINE=compact handoff handoff-readback
handoff-sta`` in the release clone (5 min 13 s) wrote 23 views to
``build/handoff_compact`` and timed each level again from them alone. The
top reads back within 0.03 ps of sign-off in hold and within 2 ps in setup
at FF and in shift, and 5.4 ps low in ``func`` setup at SS (+17.48 against
+22.84 ps, conservative); the lane within 2.3 ps. The stock OpenSTA, with
the sequential libraries that the integration notes describe, equals
sign-off to 0.01 ps in every hold check and reads setup within 2.4 ps.

::

    cov_engine func  slow  setup    17.48    22.84   -5.36  hold    36.73    36.74   -0.01
    cov_engine func  fast  setup   210.69   208.72    1.97  hold    14.04    14.01    0.03
    cov_engine shift slow  setup   609.48   609.71   -0.23  hold    36.73    36.74   -0.01
    cov_engine shift fast  setup   743.57   743.65   -0.08  hold    14.04    14.01    0.03

CI
--

``make ci`` through ``.ci/run`` on a clean clone of ``b90b997`` with an
empty home folder and nothing beside it passed in 20 min 26 s. The commits
after ``8dd740f`` add the hash check of the release's inputs, wording of the
specification and the case generator's README text; the derivative's inputs
hash as at ``8dd740f`` (``make check-release-1.6-inputs``).
