Tall outline, sign-off
======================

The derivative's top of commit ``d8e806f`` (flow of ``09a05cb``, unchanged
since) was judged by the sign-off command against its locked limits, with
the 1.125 GHz lane's own sign-off run, and then by the project's own checks
(``make OUTLINE=tall signoff-cov_engine``, then ``flat-timing``). Figures
are sign-off's unless a line says otherwise.

Sign-off
--------

The first run passed every check but ``record``, because
``runs/signoff.csv`` had no row for the derivative yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cov_engine_tall: run once with --record, and commit it
    SIGNOFF FAIL cov_engine_tall (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The second run, with ``--record``, gave the same figures and wrote them::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cov_engine_tall: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Derivative
     - Release 1.1 top
   * - Setup, func, SS / TT / FF
     - +56.4 / +161.5 / +214.3 ps
     - +63.6 / +177.9 / +233.1 ps
   * - Hold, func, SS / TT / FF
     - +35.6 / +21.1 / +10.7 ps
     - +12.3 / +12.4 / +10.1 ps
   * - Setup, shift, SS / TT / FF
     - +604.9 / +698.1 / +748.1 ps
     - +585.6 / +685.4 / +738.2 ps
   * - Port skew at SS, ``clk``
     - 7.8 ps (limit 44.5 ps)
     -
   * - Clock slew at TT
     - 29.3 ps (limit 60 ps)
     -
   * - Static drop, VDD / VSS
     - 1.21% / 1.23% (limit 1.5%)
     - 1.15% / 1.20%
   * - Power at TT
     - 196.4 mW
     - 196.3 mW
   * - Cells
     - 46,146 synthesized, 77,392 placed, 55.7% of the core
     - 46,146, 76,245
   * - Wire
     - 741,205 um, M2 to M7, 718,163 vias
     - 703,006 um
   * - Mutants
     - 100% of 30, 90% of 20 in control
     - 100%, 90%
   * - DRC, LVS
     - clean (288 of 1,440 windows; metal traced to every pin)
     - clean

The worst setup path at SS is inside a merge, and the next ones are the
release's own (input stage to binner) and ``cov_ready`` into the drain::

    setup  1  0.0564     15  -0.0649  clk    g_slice[1].u_merge.head_pending[1]$_DFFE_PP_/QN         g_slice[1].u_merge.count[4]$_SDFF_PP0_/D
    setup  2  0.0621     15  -0.0612  clk    u_frontend.u_input.u_box.g_group[1].bits[3]$_DFF_P_/QN  u_frontend.u_binner.out_has[0]$_DFFE_PP_/D
    setup  3  0.0626      9  -0.0662  clk    cov_ready                                               u_drain.count[2]$_SDFF_PP0_/D
    setup  4  0.0639      3  -0.2931  clk    scan_in[1]                                              g_slice[0].u_lane/scan_in[1]

The scan inputs of lane 0, which cross three columns from the east edge,
come fourth at +63.9 ps. The two mutants that survive are the release's
(the resets of ``s4_edge_valid`` in a lane and of ``bank_read_enable`` in a
merge), which ``make check-mutant-proofs`` shows unseen at the ports.

Flat timing and own checks
--------------------------

Flat timing of the routed top with the routed lanes, on the flow's
extraction::

    Flat timing: mode func, slow corner: setup 27.0 ps, hold 32.7 ps
    Flat timing: mode func, fast corner: setup 224.3 ps, hold 10.5 ps
    Flat timing: mode shift, slow corner: setup 595.5 ps, hold 32.7 ps
    Flat timing: mode shift, fast corner: setup 743.6 ps, hold 10.5 ps

Every own check of the top passed: SLVT 0% (70,088 RVT and 7,304 LVT
cells), the flow checks of both modes, scan shift through all 21 chains of
the final netlist, the four-state reset check on RTL and netlist, the
balanced window on the synthesized netlists (384 cycles, 3,072 bank writes,
0 faults), the netlist and lane views against the release's, the pin-order
file against its generator, the floorplan check on the routed layout (pins
in order, outline, rows, channels, macros) and on its five bad inputs, and
the drop at the lane rows' middles with its two bad inputs::

    lane_drop: VDD row at y 406.07 um: lane 0 0.510%, lane 2 0.463%, lane 4 0.470%, lane 6 0.518%
    lane_drop: VDD row at y 71.28 um: lane 1 0.509%, lane 3 0.462%, lane 5 0.469%, lane 7 0.518%
    lane_drop: VSS row at y 406.07 um: lane 0 0.520%, lane 2 0.426%, lane 4 0.524%, lane 6 0.533%
    lane_drop: VSS row at y 71.28 um: lane 1 0.521%, lane 3 0.427%, lane 5 0.524%, lane 7 0.533%
    lane_drop: VDD bound: the top's worst 1.212% anywhere and the lane's own 0.234% add to 1.445%

Both rows draw their lanes' current at the same drop, as the mesh's M8
pairs sit on both rows' middles.

Clock
-----

``make OUTLINE=tall clock-paths`` on sign-off's extraction::

    Insertion of clk at 19401 registers: mean 437.1 ps, 413.9 to 453.3 ps, skew 39.5 ps
    Insertion of clk at 8 cov_lane clock pins: mean 192.0 ps, 190.6 to 194.1 ps, skew 3.5 ps
    Insertion of clk at 8 fakeram_256x128 clock pins: mean 432.4 ps, 413.8 to 443.3 ps, skew 29.5 ps
    Insertion of pclk at 131 registers: mean 317.9 ps, 305.4 to 319.6 ps, skew 14.2 ps

The top's registers are clocked 14.7 ps earlier than the release's
(451.8 ps). ``clk`` enters at the middle of the east edge, and the tree's
root buffer stands 3.5 um from its pin, where the release's port reached the
root over 125 um of wire. The lanes' registers arrive 251.7 ps after their
pins, at about 444 ps, within the top's own spread.

Hand-off
--------

``make OUTLINE=tall handoff handoff-readback handoff-sta`` wrote 23 views to
``build/handoff_tall`` (the lane's abstract with ``SYMMETRY X``, the
derivative's pin-order file) and timed them again::

    cov_engine func  slow  setup    56.34    56.39   -0.05  hold    35.60    35.58    0.02
    cov_engine func  fast  setup   213.25   214.29   -1.04  hold    10.77    10.75    0.02
    cov_engine shift slow  setup   598.09   604.90   -6.81  hold    35.60    35.58    0.02
    handoff-sta: cov_engine func  fast setup   213.27   214.29   -1.02  hold  10.75  10.75   0.00

The read-back came within 2.3 ps of sign-off everywhere but the top's shift
setup (6.8 ps low at SS, 3.3 ps at FF), and the stock OpenSTA within 2.4 ps.
