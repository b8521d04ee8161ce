Top, routed, first whole sign-off
=================================

The top went from placement through its clock tree, global and detailed
routing, fill and the GDS with the lane's GDS merged, in about 3.5 minutes of
make on 8 threads. The first whole sign-off (``build/so_engine_full``, 47
minutes, peak about 30 GB) passed 24 checks, setup and hold among them, and
failed six::

    SIGNOFF FAIL cov_engine: 24 passed; failed: structure, crossings, ir, drc,
      electrical, record
    fail unread_input: 26 unread inputs ... paddr[0], paddr[1], tri_data[122] ...
    fail unlisted/func: 1763 crossings with no [[crossing]] entry: rst_n
      (asynchronous) to u_frontend.u_input.write_select (clk) ...
    fail slew/func/SS: 192 pins over; worst rebuffer1013/A 0.3594 ns (at most 0.32)
    fail drop/VDD: 5.8761 % (at most 1.5), 41.1 mV at g_slice[5].u_lane
    fail rule/M6.W.2: 612 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 75 of 'Min. enclosure of V7 by M7 on at least two
      opposite sides : 11nm'

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Cause
     - Fix
   * - structure
     - ``paddr[1:0]`` are ignored by the specification, and each record's
       reserved bits [127:122] are unread
     - ``[[allow]]`` entry with that reason
   * - crossings
     - synthesis mapped each reset's test bypass as an OA222 with a consensus
       term, which kept ``rst_n`` on a path to 1,757 registers with
       ``test_mode`` at 0; the synchronizer names also missed ``.stage1``
     - the bypass is an inverter and an AO22 instantiated in
       ``rtl/reset_bypass.sv``; names corrected
   * - electrical
     - the ``scan_en`` and ``test_mode`` trees' buffers were too weak
     - BUFx6f on those trees after global route
   * - drc
     - the grid's M5 to M8 via stacks left M6 pads as tall as the 1.6 um M8
       straps, and M7 pads without V7 enclosure
     - narrow M6 and M7 straps between M5 and M8
   * - ir
     - each lane's 13.25 mW is drawn at its centre, where the grid met the
       lane's 0.12 um M5 straps 10.8 um away
     - the grid reaches each lane's straps along its height: 1.15% (run
       ``build/so_engine_ir``)
   * - record
     - no row for the top in ``runs/signoff.csv``
     - recorded once the top passes

Timing after the fixes to the tree and the test nets (sign-off on the final
layout, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +17.7
     - +188.8
     - +35.2
     - +8.2
   * - shift
     - +651.4
     - +765.3
     - +35.2
     - +11.8

Clock latency at the registers 494 ps, skew 23.6 ps, port skew 9.3 ps. The
memories are clocked by their own leaf buffer one level up the tree and
arrive 11 ps before the register mean on average. Flat timing of the top with
all eight routed lanes and their parasitics (279,778 cells, about 10 s a mode)
gave setup +19.0 ps and hold +9.7 ps at the worst corner; with the core clock
cut to 700 ps the same script fails (setup -171.9 ps).
