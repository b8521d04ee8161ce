Release 1.5: clean make signoff of all six levels, the 64-bit-memory derivative among them
=========================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``4cf0cc5`` with an empty ``build/`` and an empty home folder, on 8 threads,
from 15:58:07 to 19:28:58 (3 h 30 min 51 s) with status 0. Nothing else ran
on the machine meanwhile. It rebuilt the 1.125 GHz engine, then the
tall-outline and 64-bit-memory derivatives over the same lane, then the
1.25 GHz grade, from the RTL to GDS in series, and judged the six levels
against the release bars and the record in ``runs/signoff.csv``::

    SIGNOFF PASS cov_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_engine_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_engine_m64: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels and flat timing done
    SIGNOFF PASS cov_lane_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cov_engine_1250: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: both levels and flat timing done

The derivative's sign-off passes 30 checks where run m64-pass passed 29:
its ``record`` check, not applicable while that run wrote the record,
compared 24 figures here and passed. Every figure of the six reports
equals the recorded one, simulation times aside: the 1.125 GHz levels'
those of release 1.1, the tall outline's those of release 1.4, the
64-bit-memory derivative's those of run m64-pass and the grade's those of
release 1.4, as the table below shows to the digits it gives.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - ``cov_lane``
     - ``cov_engine``
     - ``cov_engine_tall``
     - ``cov_engine_m64``
     - ``cov_lane_1250``
     - ``cov_engine_1250``
   * - Setup, func SS (ps)
     - +33.1
     - +63.6
     - +56.4
     - +52.7
     - +24.8
     - +28.1
   * - Hold, func FF (ps)
     - +13.4
     - +10.1
     - +10.7
     - +9.2
     - +10.5
     - +12.0
   * - Setup, shift SS (ps)
     - +4648.0
     - +585.6
     - +604.9
     - +604.5
     - +4714.7
     - +526.6
   * - Static drop, worst rail
     - 0.23%
     - 1.20%
     - 1.23%
     - 1.31%
     - 0.30%
     - 1.31%
   * - Power at TT (mW)
     - 6.44
     - 196.3
     - 196.4
     - 281.0
     - 8.05
     - 217.8
   * - Clock latency at SS (ps)
     - 251.7
     - 451.8
     - 437.2
     - 467.7
     - 184.3
     - 434.4
   * - Mutants, all / control
     - 100% / 100%
     - 100% / 90%
     - 100% / 90%
     - 100% / 95%
     - 96.7% / 100%
     - 100% / 95%
   * - Peak memory in use during sign-off (GB)
     - 9.4
     - 24.9
     - 24.9
     - 23.8
     - 10.3
     - 26.6

The peak memory is what ``make signoff`` sampled on the machine every 5 s
while each level's sign-off ran (``build/memory``), with nothing beside
the run; the machine has 47 GB.

Flat timing across each product's hierarchy (``make flat-timing``, both
netlists with their sign-off parasitics), worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Product
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - ``cov_engine`` with ``cov_lane``
     - +27.0
     - +8.0
     - +581.2
     - +8.0
   * - ``cov_engine_tall`` with ``cov_lane``
     - +27.0
     - +10.5
     - +595.5
     - +10.5
   * - ``cov_engine_m64`` with ``cov_lane``
     - +27.0
     - +9.7
     - +595.0
     - +9.7
   * - ``cov_engine_1250`` with ``cov_lane_1250``
     - +20.0
     - +10.5
     - +523.5
     - +10.5

The project's own scripts passed at every level. The 64-bit-memory
derivative's (``make MEMORY=m64 m64-own`` and the checks that every top
runs): SLVT 0% of 85,943 cells; flow checks of both modes; scan shift
through all 21 chains; the four-state reset check on the RTL and the routed
netlist; the balanced window on the synthesized netlist (384 cycles, 3,072
bank writes, 0 idle bank cycles, 0 lane faults) and its bad input; the
copies of release files (9 copies, 31 lines of the derivative's names) and
the file lists with their four bad inputs; the lane views against the
release lane's with their two bad inputs; the wrappers' proofs by
k-induction (``bin_sram`` 4 s, ``cov_bank`` 29 s) and their bench (40,258
cycles, 39,257 reads compared, 0 mismatches), each failing on the three bad
wrappers; the proof that the bank's surviving mutant is unseen at its
ports; the floorplan check on the routed layout and on its bad inputs; the
clock paths (registers 467.5 ps mean with 45.4 ps of skew, SRAM halves
461.8 ps, bank halves 462.8 ps, lanes' clock pins 221.1 ps); the worst
paths (setup +52.7 ps at SS from the binner's ``out_tile_lo[8]`` to the
input stage, hold +9.2 ps at FF into a merge's write mask register's scan
input); the drop at the lane middles (0.514% VDD, 0.516% VSS, 0.748% and
0.733% in all with the lane's own) with its bad inputs; the power tables
beside the release top's (281.0 against 196.3 mW: memories' Liberty power
149.5 against 74.7, allowances 51.2 against 44.0, lanes 51.5 and 51.5, the
top's own cells 28.8 against 26.1 mW) with their bad inputs; and the first
look at the drop on the placed top with its bad input. The other levels'
own scripts passed too, and their flat timing gave release 1.4's figures.

After the run, ``make MEMORY=m64 handoff handoff-readback handoff-sta`` in
the same clone (status 0) wrote the derivative's 23 hand-off views and timed
both levels again from them alone. In the read-back, the worst slack differs
from sign-off's by at most 0.05 ps at the lane and 1.06 ps at the top in func
at SS, and by up to 7.13 ps in shift at SS and 6.78 ps in func setup at FF,
on the same side of zero. In the stock OpenSTA it equals sign-off's to
0.01 ps in every hold check and in the top's setup at SS, and differs by
0.19 ps in the lane's shift setup at SS and by 2.4 ps (lane) and 6.8 ps (top,
func) in setup at FF, within the check's tolerance of 10 ps::

    handoff-sta: cov_lane   func  slow setup    33.11    33.11    0.00  hold  32.57  32.57   0.00
    handoff-sta: cov_lane   func  fast setup   187.93   185.57    2.36  hold  13.45  13.45   0.00
    handoff-sta: cov_engine func  slow setup    52.66    52.66    0.00  hold  23.43  23.44  -0.01
    handoff-sta: cov_engine func  fast setup   235.84   229.06    6.78  hold   9.17   9.17   0.00
    handoff-sta: cov_engine shift slow setup   604.47   604.47    0.00  hold  23.43  23.44  -0.01
    handoff-sta: cov_engine shift fast setup   747.57   747.57    0.00  hold   9.17   9.17   0.00
