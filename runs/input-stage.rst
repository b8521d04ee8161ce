Input stage repair: development builds
======================================

The input stage numbered a beat only when it moved from the two port
registers into the pass register, and took REGION and BATCH_LIMIT at that
moment. While both bin sets are closed and the banks drain, up to two taken
beats wait in the port registers, so a setting written after 64 idle input
cycles, or ``presetn`` alone, reached beats that were taken before it. The
new bench case ``settings_idle`` places eight one-beat batches at
BATCH_LIMIT 4 behind a REGION write, a BATCH_LIMIT write and ``presetn``
alone. All builds below ran on a machine without earlier builds, in one
development checkout, eight threads a flow.

Bench
-----

On the released input stage the run fails at both grades (poppy)::

    ERROR ... settings_idle: BATCHES reads 23, expected 27
    BENCH FAIL: 71 errors, first: beat 1560 (region 6 row 3 pixels 0-3)

Each form of the repair below passes it at both grades, and the last form
fails it again with the second waiting beat's settings replaced by the
core's (10 errors, region 7). Sign-off's bench, coverage and mutant checks
on the RTL passed at both grades with the second and the third form (15 and
16 runs; mutants 2 of 2 items).

Three forms of the repair
-------------------------

Figures from the flow's final report (func, SS for setup, FF for hold)
unless marked; the release's builds of the same commits on this machine are
given where they were made.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Form
     - 1.125 GHz top
     - Compact top
     - Grade top
   * - Release 1.6 (commit ``9eb85d2``, rebuilt here)
     - global route +49.2 ps, final +55.9 / +8.0 ps
     - global route -5.1 ps; 11,435.5 um2 of own cells
     - \-
   * - First: a copy of the settings per port register, written with the
       push, behind the head select
     - global route +15.0 ps (``tri_valid`` to the port registers' clock
       gates +20.2 ps), then 2,606 router violations with the outline that
       the netlist had grown (see below)
     - global route -93.3 ps: ``read_select`` through the head select and
       compares to the box registers, 904 ps of data path against 747 ps
     - final +24.8 ps
   * - Second: head and second registers that follow delayed copies of the
       core's settings while free
     - final +39.5 / +13.2 ps; sign-off's slack check +45.8 / +10.1 ps
     - final +10.6 / +12.3 ps; 11,581.9 um2 (1,339 leaf buffers against 942)
     - final +21.4 / +12.3 ps
   * - Third: no delayed copies, a decrement of BATCH_LIMIT's upper bits per
       source ahead of the select by pop; 60 registers against 29
     - final +41.3 / +11.5 ps, 0 router violations
     - final -15.1 ps (two lane scan outputs through hold cells),
       11,563.4 um2, hold cells 507.5 um2 against 399.3
     - final +30.5 / +9.1 ps

The first form put 86 enable loads on ``tri_valid`` and the settings' selects
on the head select, whose fanout already buffers the whole beat. The third
form leaves both alone and puts only the next head's select on ``pop``.

Outline
-------

The first build of the 1.125 GHz top ended with 2,606 violations after
detailed routing, every one on M4 at the east or west pin edge of an SRAM or
bank (1,321 metal spacing, 630 end-of-line spacing, 212 corner spacing, 123
shorts). The release's commit built on the same machine routed clean. The
outline script sized the core from the netlist at 53%, and 59.8 um2 more
cells made the die 473.202 um wide against 473.040 um; the lane row is
centred, so every macro moved 0.108 um east, off the phase at which its pins
meet the M4 tracks. The outlines of the 1.125 GHz top, the tall outline and
the 64-bit-memory derivative are now fixed at their releases' sizes, and
every top then routed without violation.

Compact top's cell area
-----------------------

The third form on the release's compact flow gave 11,563.4 um2 of own cells,
against the goal's 11,500 um2 and release 1.6's 11,435.5 um2. By group
against release 1.6: input stage registers 683.9 against 675.3 um2, logic
from synthesis 2,592.8 against 2,567.1, hold cells 507.5 against 399.3,
tree 231.1 against 218.9. The tree builder made 1,327 leaves with the first
form and 975 with the third, on the same settings. Each attempt below
changes one thing against the row before it, on the third form unless
marked (own cells by the LEF sizes, as sign-off counts them; hold cells
are the cells that hold repair named, which the power tables count too).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Build
     - Own cells (um2)
     - Final setup (ps)
     - Hold cells (um2)
   * - first form, release flow
     - 11,581.9
     - +10.6
     - 420.1
   * - first form, leaves of ``BUFx10`` alone
     - 11,682.4
     - \-
     - 475.2
   * - first form, the tree without data-path timing (955 leaves)
     - 11,543.8
     - +7.4
     - 511.6
   * - third form, release flow
     - 11,563.4
     - -15.1
     - 507.5
   * - hold repaired to 10 ps instead of 15 ps
     - 11,545.5
     - +15.1
     - 492.6
   * - and setup slack over 15 ps given to area on the global routes
     - 11,532.9
     - +9.1
     - \-
   * - and port hold budgets 20 ps below 0 instead of 25 ps
     - 11,540.2
     - +5.4
     - \-
   * - recovery down to 5 ps of setup instead of 15 ps
     - 11,514.1
     - -7.1
     - \-
   * - recovery at 15 ps, shift-mode hold repaired to 5 ps
     - 11,543.7
     - -2.3
     - \-

The hold margin and the recovery at 15 ps stand (commit ``65f5257``); on
that layout sign-off's slack check reads setup +29.9 ps at SS and hold
+11.4 ps at FF. With shift-mode hold repaired to 5 ps the global-route step
added the hold cells that the tree's step had left out. The goal stays
missed by 32.9 um2 and is listed in ``tb/pending``; run release-1.7 signs
the layout off.
