Compact top, sign-off to pass
=============================

Three full sign-offs of ``cov_engine_compact`` ran on the development build,
each on eight threads beside nothing but short layout trials: the fourth
build's (commit ``d3a4837``), the fifth's (``174a7cd``) and the sixth's
(``4a6db34``), the last two through ``make OUTLINE=compact signoff
SIGNOFF_FLAGS=--record`` with the project's own checks, flat timing and the
power of each corner. The lane's sign-off is release 1.5's run of the same
inputs.

Scan order and equivalence
--------------------------

The fourth build's sign-off passed placement, design, grid, crossings,
bench, coverage, slack, electrical, clocks, macros, routing, LVS, power and
the drop (1.11% on VDD, 0.79% on VSS), and failed three checks::

    FAIL  equiv        4 of 6 items passed, 561 s
            fail outputs: 1 of 292 outputs differ from the synthesised netlist: prdata[29]
            fail registers: 4 of 19438 registers' next states differ from the synthesised netlist:
              g_slice[2].u_merge.head[21], g_slice[2].u_merge.head_pending[6],
              g_slice[3].u_merge.head[59], g_slice[3].u_merge.head_pending[13]
    FAIL  rtl          4 of 6 items passed, 626 s
    FAIL  gatesim      13 of 20 items passed, 1119 s

Traced back from the port through its buffers, ``prdata[29]`` was driven
from ``u_apb.u_regs.cfg_bundle[18]`` in the database after the tree, and from
``u_apb.u_regs.prdata[29]`` before it. The step that regroups the scan
chains by clock net (the grade's ``scan_order.tcl``, read where it is)
finds each chain's end by walking back from the scan output through
buffers, and reconnects the pin it reaches to the chain's new last register.
Here the last register's QN fed a repair buffer that also drove its
functional loads, so the walk went past it and the functional loads moved to
the new last register, in the APB chain and in two chains of the core. The
grade's layouts never had such a shared buffer at a chain's end, and their
sign-off passes equivalence. The derivative now has its own copy of the step,
in which the pin reconnected is the first one back from the port whose net
has other loads. The fifth build's equivalence and RTL checks passed.

Flat timing
-----------

The fifth build gave SIGNOFF PASS (29 checks passed; not applicable:
frozen, antenna, rebuilt, faults, record, the last while it wrote the
record), with every one of the project's own checks passing, and then flat
timing across the hierarchy failed::

    Flat timing: mode func, slow corner: setup 26.7 ps, hold 26.1 ps
    Flat timing: mode func, fast corner: setup 230.7 ps, hold -15.1 ps
    flat_timing: mode func fails hold at the fast corner

Fourteen endpoints missed: the first register of the chain of
``scan_in[19]`` (-15.1 ps) and 13 stream input registers (-3.3 ps at most),
with many more within 2 ps. The top's sign-off had +4.5 ps of hold at that
scan input path and about 19 ps more at the stream inputs. Flat timing reads
the same constraints on the whole hierarchy, so the port budgets count from
the register nearest the mean of all registers, the lanes' own among them,
whose early arrival at FF is 243.5 ps against the top's reference register's
262.5 ps. The scan input's path also came out 14 ps faster in the extraction
than the global routes' estimate on which its hold was repaired (+17.9 ps
there, +4.0 ps in the flow's extraction). Hold repair after the tree and on
the global routes now counts the inputs timed on ``clk`` against a minimum
delay 25 ps below the constraints' 0, which the sixth build kept with 81 um2
more of hold cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Fourth build
     - Fifth build
     - Sixth build
   * - Sign-off
     - FAIL (equiv, rtl, gatesim)
     - PASS, 29 checks
     - PASS, 29 checks
   * - Setup, func SS
     - \-
     - +43.2 ps
     - +22.8 ps
   * - Hold, func FF
     - \-
     - +4.5 ps
     - +14.0 ps
   * - Flat timing, func setup SS / hold FF
     - \-
     - +26.7 / -15.1 ps
     - +17.1 / +13.7 ps
   * - Own cells
     - 11,396.5 um2
     - 11,353.9 um2
     - 11,435.5 um2
   * - Power at TT (estimate)
     - \-
     - 193.97 mW
     - 194.23 mW
   * - Drop VDD / VSS
     - 1.11% / 0.79%
     - 1.11% / 0.79%
     - 1.11% / 0.78%
   * - Memory lead SS / FF
     - \-
     - 66.3 / 40.5 ps
     - 66.5 / 40.7 ps
   * - Peak memory in use
     - \-
     - 22.0 GB
     - 25.3 GB

The sixth build's sign-off passed 29 checks, recorded its figures in
``runs/signoff.csv``, and every one of the project's own checks, flat timing
and the power of each corner passed::

    SIGNOFF PASS cov_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    memory: cov_engine_compact: peak 25.3 GB in use during sign-off
    Flat timing: mode func, slow corner: setup 17.1 ps, hold 32.7 ps
    Flat timing: mode func, fast corner: setup 217.9 ps, hold 13.7 ps
    Flat timing: mode shift, slow corner: setup 604.5 ps, hold 32.7 ps
    Flat timing: mode shift, fast corner: setup 741.4 ps, hold 13.7 ps

Its worst setup path at SS is a lane's scan output to the top's scan output
port, through hold cells that the port's zero minimum delay asks for
(+22.8 ps); the release's worst, the binner into the input stage, keeps more.
The memories are clocked 66.5 ps ahead of the registers' mean at SS and
40.7 ps at FF, against the hook's aim of 80 ps on placement estimates, and
only 234 hold buffers serve memory inputs alone (release top: 9.8 and 7.4 ps,
2,971). Drop at the lane middles reads at most 0.58% on VDD and 0.53% on
VSS, 0.81% and 0.75% in all with the lane's own. Of the 64,269 placed cells
of the routed top, 1,008 are spares (1.57%). The mutant draw gave the
release's 100% and 90% in control, with the release's two survivors.
