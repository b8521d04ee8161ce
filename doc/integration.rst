Integration notes
=================

The coverage engine ``cov_engine`` is a hard block in ASAP7 that runs at
1.125 GHz (889 ps), and in its 1.25 GHz grade at 800 ps (section The
1.25 GHz grade). It takes microtriangles from one shading cluster and
returns, for each sample of a 32 x 32 pixel region, the batch index of the
first triangle that covers it. The chip places sixteen engines, each with its
south edge against its own cluster. Inside the block, the coverage lane
``cov_lane`` is hardened once and placed eight times in a row along the north
edge, with the eight fakeram_256x128 batch SRAMs and the eight
fakeregfile_128x64 banks below the lanes and the port registers along the
south edge. Behaviour is in the specification (Evia-COV coverage engine
specification), and the ports and their protocol in the interface document
(Evia-COV interface).

The kit gives both memories a typical Liberty view only, and no layout. Every
figure below that rests on them is an estimate and is marked so. Figures
from sign-off name the run they come from. Run release-1.2 is the clean
``make signoff`` of release 1.2, which built both grades and repeated every
figure of the 1.125 GHz engine from release 1.1; run release-1.1 is that of
release 1.1, and run make-signoff-1 that of release 1.0,
whose figures are kept where no later run repeated them.

Release 1.7 laid every top out again with the input stage's repair, in the
same outlines, pins, pin order and constraints; the lanes are release 1.1's.
Its sign-off figures are in run release-1.7. Release 1.8 laid the grade's,
the compact and the 64-bit-memory tops out again with a timing ECO after
detailed routing (the grade's and the compact top's) and a denser grid
beside the banks (the 64-bit-memory top's); their sign-off figures are in
run release-1.8, and the compact and 64-bit-memory tables below give them.
Release 1.9 changed documents alone; its run, release-1.9, rebuilt every
level and gave SIGNOFF PASS with the release bars at each, with every figure
equal to the record and the DEFs of both lanes and of the 1.125 GHz, grade,
64-bit-memory and compact tops equal byte for byte to run release-1.8's. A
figure below that names an earlier run describes that release's layout;
unless it is one of sign-off's recorded figures, the later runs did not
measure it again.

Views
-----

``make handoff`` gathers the views of both levels in ``build/handoff``. The
chip needs the top's views. The lane's views (``cov_lane.*``, the same set) are
there for a look inside a lane, since the top's GDS already holds the lane's
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``cov_engine.gds``
     - The final layout with the lane's layout merged in. The 16 memory
       instances are empty cells, because the kit has no layout for them.
   * - ``cov_engine.lef``
     - Abstract with the outline, the signal pins, the supply pins on M9 and an
       obstruction over the whole die on M1 to M9.
   * - ``cov_engine_slow.lib``, ``cov_engine_typical.lib``,
       ``cov_engine_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own from the final database and
       the flow's extraction. They hold timing only, no power. They are
       written without a driving cell on the clocks, because a model would
       count that cell into every arc. Arcs through the memories use the
       memories' typical view with a 10% derate at every corner, so they are
       estimates.
   * - ``cov_engine.v``
     - Final netlist without taps, fill and decap. Lanes and memories are
       instances of their own cells.
   * - ``cov_engine_slow.spef``, ``cov_engine_typical.spef``,
       ``cov_engine_fast.spef``
     - Sign-off's own extraction of the final layout for each corner. The kit
       has one set of RC rules, so the three files are the same.
   * - ``cov_engine_func.sdc``, ``cov_engine_shift.sdc``
     - Constraints of each mode as the timer holds them (see Timing views).
   * - ``cov_engine.pins``
     - Pin order, one line per signal pin with its name and edge, each edge
       from the west.
   * - ``readback.txt``
     - Worst setup and hold slack of each level and mode at the slow and fast
       corners, timed from these files alone, beside sign-off's figure.

Placement
---------

The block is a rectangle of 1.6:1 with its long edge south. Its size followed
from 53% starting utilization on release 1.1's netlist, counting the lanes
and memories at their outlines, and stays fixed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Outline
     - ``cov_engine``
     - ``cov_lane`` (inside)
   * - Die
     - 473.148 x 298.620 um (141,291 um2)
     - 47.682 x 131.760 um
   * - Core
     - 470.988 x 294.300 um
     - 46.602 x 129.600 um
   * - Core inset, east and west / north and south
     - 1.080 um / 2.160 um
     - 0.540 um / 1.080 um

Every signal pin sits on the die edge, in the order of the pin-order file.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Edge
     - Pins
     - Layer, shape
     - Contents, from the west
   * - South
     - 772
     - M5, 0.024 x 0.084 um, 0.576 to 0.624 um apart
     - ``tri_data[0]`` to ``tri_data[511]`` from x 1.404 to 313.164 um, then
       ``tri_valid``, ``tri_ready``, ``cov_data[0]`` to ``cov_data[255]`` from
       x 314.988 to 470.556 um, ``cov_valid`` and ``cov_ready`` at 471.756 um
   * - North
     - 129
     - M7, 0.032 x 0.070 um, at least 0.960 um apart
     - APB, clocks, resets and test control, with each lane's four scan pins
       over the middle of that lane (see Clocking and Test)

The cluster abuts the south edge, and its stream pins must follow the same
order, so that each bit runs straight across the boundary. The input registers
stand in a band 2.7 um high along the edge under the ``tri_data`` pins, and the
output registers in a like band under the ``cov_data`` pins. ``tri_ready`` and
``cov_valid`` come straight from registers. The cluster's budgets at these pins
are given under Clocking.

The chip routes nothing over the block. The abstract obstructs M1 to M9 over
the whole die, so the chip reaches the pins from outside the edge, and only
the Pad layer is free above. Inside, signals are routed on M2 to M7 (clocks
on M4 to M7) and the supplies use M1, M2 and M5 to M9. The lanes keep to M1
to M5. The top's layout holds these keep-outs of its own:

- The lanes stand in one row from x 10.800 to 462.186 um and y 164.700 to
  296.460 um, 9.99 um apart. The channels between them and the ends of the
  row are placement blockages.
- Rows are cut back 2.16 um around every lane and memory, and row pieces
  under 14 um are dropped, because they would get no tap.
- M7 supply straps and their vias are cut out of a band from 2 um below to
  4 um above each lane's south edge, where the lane's 229 signal pins are.

Power
-----

The block has one supply domain, VDD and VSS, with no power switch and no
level shifter. The supply pins are the M9 straps of the top's mesh.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 12 38

   * - Layer
     - Direction
     - Width
     - VDD to VSS
     - Pitch
     - Position
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um apart
     - 21.6 um
     - 22 pairs, the first VSS strap at x 2.28 to 3.88 um and the first VDD
       strap at x 5.48 to 7.08 um, each from y 2.151 to 296.469 um. These
       are the block's supply pins.
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um apart
     - 10.8 um
     - one pair centred on the lanes' middle (y 230.58 um), the others
       every 10.8 um from it

Below the mesh, M7 and M6 straps carry the current down to vertical M5 straps
and the M1 and M2 rails. Each lane and memory has a macro grid of its own
that joins its M5 (lane) or M4 (memory) supply pins to the mesh.

The chip's grid joins the block on the M9 straps. Sign-off held every M9 strap
at the supply along its whole length, so the drops below are the block's own
share and assume that the chip feeds all 44 straps. A chip grid that feeds
them at fewer points adds its own drop on top.

Power is sign-off's, at the signed-off period and on the final netlists with
their extraction. The activity comes from a workload simulation of each level,
counted over a window in which every unit runs at full rate, as the
specification (section Throughput) describes.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Level
     - Workload window
     - Length
     - Run
   * - ``cov_lane``
     - lane case ``sustained``, one record a cycle, from record 48 to record
       432
     - 342.3 ns (48.45 to 390.72 ns of the run)
     - release-1.1
   * - ``cov_engine``
     - workload case, balanced batch, between the handshakes of beats 48 and
       432
     - 341 ns (111 to 452 ns of the run)
     - release-1.1

``make corner-power`` gives the power of each level at each corner from
sign-off's own activity and extraction. The top adds the lane's power at the
same corner for each lane, and sign-off's allowance for each memory (4.0 mW
per batch SRAM and 1.5 mW per bank) on top of the memories' Liberty power. The
memories stay at their typical view at every corner, so their share is an
estimate, and so is every top total.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power (mW)
     - SS
     - TT
     - FF
   * - One lane, ``cov_lane``
     - 5.33
     - 6.44
     - 8.32
   * - Top's own cells
     - 21.0
     - 26.1
     - 33.7
   * - Memories, Liberty power (estimate)
     - 74.8
     - 74.8
     - 74.8
   * - Memory allowances (estimate)
     - 44.0
     - 44.0
     - 44.0
   * - Eight lanes
     - 42.6
     - 51.5
     - 66.6
   * - ``cov_engine`` in all (estimate)
     - 182.4
     - 196.4
     - 219.0

At TT the same analysis reads 6.443 mW for the lane and 196.42 mW for the
top, against sign-off's 6.443 and 196.34 mW (run release-1.1), and ``make corner-power`` fails
where the two differ by more than 5%. The memories take 61% of the top's
power at TT, so the top's figures move with the real memories' power more
than with anything else.

The static drop limit is 2.5% of the supply per rail. The drops of the lane
and the top add, so the limit is divided as 1.0% inside a lane and 1.5% in the
top's grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``cov_lane``
     - 1.0%
     - 0.234% (1.64 mV)
     - 0.217% (1.52 mV)
     - release-1.1
   * - ``cov_engine``, top grid
     - 1.5%
     - 1.15% (8.03 mV)
     - 1.20% (8.37 mV)
     - release-1.1

The top's drop rests on the memories' estimated power, so it is an estimate
too.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Clock
     - Pin
     - Period
     - Use
   * - ``clk``
     - north edge, M7, x 247.504 um
     - 889 ps, 10 ns in shift
     - every unit but the APB registers
   * - ``pclk``
     - north edge, M7, x 13.840 um
     - 10 ns
     - APB registers and their half of each handshake

``clk`` stands in the middle of the north edge, so that the tree's root stands
over the middle of the die. The constraints drive both clock pins with a
BUFx2, so the chip's clock driver should give an edge at least as sharp.

The insertion delay is the mean clock arrival at the top's registers, counted
from the pin, midway between the early and the late arrival as sign-off
measures it. The top's tree reaches each lane's clock pin early by the lane's
own insertion delay (last row), so that the lanes' registers are balanced
with the top's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Insertion delay (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, the top's registers
     - 451.8
     - 328.9
     - 259.3
     - release-1.1
   * - ``pclk``, the APB registers
     - 349.2
     - 253.5
     - 198.9
     - release-1.1
   * - ``clk``, a lane's registers after the lane's pin
     - 251.7
     - 178.5
     - 137.0
     - release-1.1

The port budgets of the cluster's streams count from one register of the
engine, the one whose clock arrival is nearest the mean at every corner. The
constraints name it with ``-reference_pin`` in every ``set_input_delay`` and
``set_output_delay`` of the stream ports. In the layout of release 1.1 it is
``g_slice[6].u_merge.first_written[97]$_SDFF_PP0_``, and the APB ports count
from ``u_apb.u_regs.bin_limit[6]$_SDFFE_PP0P_`` on ``pclk``. The budgets are, in
func mode:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget outside
     - Counted from
   * - ``tri_data``, ``tri_valid``, ``cov_ready`` (inputs)
     - 356 ps, hold 0 ps
     - the reference register's clock
   * - ``tri_ready``, ``cov_data``, ``cov_valid`` (outputs)
     - 400 ps, hold 0 ps
     - the reference register's clock
   * - APB inputs and outputs
     - 5 ns each way, hold 0 ps
     - the reference register of ``pclk``

Each stream port is driven by a BUFx2 and loaded with 4 fF, and each APB output
with 10 fF. The budgets hold when the cluster's registers see the clock at the
same time as the engine's port registers. For example, at SS the chip delivers
``clk`` to the engine's pin 451.8 ps ahead of its arrival at the cluster's
registers (328.9 ps at TT, 259.3 ps at FF). The port registers sit within
11.6 ps of the mean at every corner, where sign-off allows 44.45 ps (5% of the
period).

``pclk`` is asynchronous to ``clk``. Every crossing is a toggle handshake
through a two-flop synchronizer on the receiving side (settings, counter
snapshot and CLEAR), and its data are held until the acknowledge returns. The
constraints bound each crossing path to one core period (889 ps) and check no
hold across it, so the chip needs no phase relation between the clocks.

In shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` and
``test_mode`` at 1, and the scan ports have 5 ns each way. Chains never mix
clocks, so the tester can drive ``clk`` and ``pclk`` from one shift clock.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the pin. Each is sampled by a two-flop
synchronizer in each domain, so it asserts and releases on a clock edge, and
the wire from each pin to its first stages is bounded to one core period. Each
reset must be held low for at least 4 ``pclk`` periods and 8 ``clk`` periods,
which is 40 ns at the nominal clocks. The rules are in the specification
(Evia-COV coverage engine specification, section Resets) and the interface
document (Evia-COV interface, section Where requests meet).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - Effect
     - First access after it
   * - ``rst_n``
     - All work in flight is lost. ``tri_ready`` and ``cov_valid`` fall at a
       ``clk`` edge two or three cycles after ``rst_n`` falls, then the core
       clears. The APB settings keep their values and are sent to the core
       again, and the counters read 0. A pending counter read or CLEAR
       completes with PSLVERR.
     - A setting can be accessed in the first ``pclk`` cycle. A counter read
       or CLEAR completes with PSLVERR until the APB side's synchronizer has
       seen the reset end (two ``pclk`` edges), and normally after that.
   * - ``presetn``
     - The APB registers return to their reset values and are sent to the
       core, which keeps working on the batches it holds. ``tri_ready`` stays
       low from the synchronized reset until the settings arrive. The
       counters are not cleared. A pending access is abandoned.
     - An access whose setup phase is in the first ``pclk`` cycle after
       ``presetn`` rises completes with one wait state; later accesses are
       timed as the interface gives.

After either reset ``tri_ready`` rises within 16 ``pclk`` periods once both
resets have ended, when the input stage has room. The engine bench checks all of this with each reset held for
exactly the minimum (its runs ``reset_core``, ``reset_apb`` and
``reset_both``), and each passed in sign-off's runs on the RTL and on the final
netlist (run release-1.1). With ``test_mode`` at 1 both resets bypass their
synchronizers, and ``tri_ready`` and ``cov_valid`` fall at the next ``clk``
edge.

Test
----

Scan is full. Every flop is a scan flop (SDFHx1 or larger), swapped in after
the floorplan and stitched by location after the first global placement.
``scan_en`` at 1 selects shift and opens every clock gate, and ``test_mode``
at 1 takes the resets past their synchronizers. Both are 0 in functional
mode. The chains are 21 bits of ``scan_in`` and ``scan_out``, and each lane's
four scan pins stand over that lane.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 28

   * - Chain
     - Through
     - Clock
     - Flops
     - Out against in
   * - 0, 2, 4 ... 14
     - lane 0 to 7, the lane's chain 0 (bit ``2k`` for lane ``k``)
     - ``clk``
     - 1,496 each
     - the same
   * - 1, 3, 5 ... 15
     - lane 0 to 7, the lane's chain 1 (bit ``2k + 1``)
     - ``clk``
     - 1,497 each
     - inverted
   * - 16
     - top core logic
     - ``clk``
     - 4,825
     - inverted
   * - 17
     - top core logic
     - ``clk``
     - 4,831
     - inverted
   * - 18
     - top core logic
     - ``clk``
     - 4,825
     - inverted
   * - 19
     - top core logic
     - ``clk``
     - 4,826
     - the same
   * - 20
     - APB registers and their handshake halves
     - ``pclk``
     - 131
     - inverted

The lengths and polarities are traced from the final netlists, and a shift
simulation of the final netlists passes a pattern through every chain. The
longest chain, 4,831 flops, loads in 48.3 us at 100 MHz. The stitch keeps each
synchronizer's two stages together in one chain. Only shift is a timed mode,
and a capture cycle at speed (889 ps, ``test_mode`` at 1) is not.

Timing views
------------

The timer writes the hand-off constraints after it has read the committed
ones in a session of the final layout, at the slow corner with sign-off's
extraction and propagated clocks. They are in ps and fF, source no script and
read no mode variable, so any timer reads them alone. The clocks keep their
BUFx2 driver, and the stream ports' budgets name their reference register. A
check fails the hand-off on a file that sources a script, reads the mode,
lacks a clock or leaves a clock pin undriven.

``make handoff-readback`` then times each level, mode and corner in a fresh
session from the hand-off netlist, extraction and constraints alone (with the
lane's Liberty view for the top) and sets the worst setup and hold slack
beside sign-off's in ``readback.txt``. For release 1.1 (run release-1.1)
the read-back came within 1.2 ps of sign-off at SS and for hold, with
62.4 ps of setup at SS and 10.1 ps of hold at FF against sign-off's 63.6 and
10.1 ps. At FF the func setup of both levels read 2.3 to 3.7 ps above
sign-off. One file per mode serves both corners, and its reference register
was chosen at the slow corner, where sign-off picks one at each corner.

The read-back ran in the place-and-route tool's timer.

Timing in the stock OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off views time in the stock OpenSTA (3.1.0) as in sign-off, once
OpenSTA reads the kit's sequential libraries with one condition taken off the
clock gates. The table gives the worst slack in ps of each level of release
1.0 (run release-1) from the hand-off files alone, as setup over hold.
OpenSTA was run with the kit's libraries (before) and with the changed copy
(after). ``make handoff-sta`` repeats the "after" column on a build's
hand-off and fails where a level, mode and corner lands more than 10 ps from
sign-off's figure in ``readback.txt``.

.. list-table::
   :header-rows: 1
   :widths: 13 8 8 18 18 18 17

   * - Level
     - Mode
     - Corner
     - Sign-off
     - Place-and-route timer
     - OpenSTA before
     - OpenSTA after
   * - ``cov_lane``
     - func
     - SS
     - 24.78 / 33.78
     - 24.83 / 33.78
     - 24.78 / 33.78
     - 24.78 / 33.78
   * - ``cov_lane``
     - func
     - FF
     - 192.29 / 13.29
     - 191.91 / 13.28
     - 191.87 / 13.29
     - 191.87 / 13.29
   * - ``cov_lane``
     - shift
     - SS
     - 4,652.35 / 33.78
     - 4,651.59 / 33.78
     - 9,553.86 / 49.98
     - 4,651.52 / 33.78
   * - ``cov_lane``
     - shift
     - FF
     - 4,803.29 / 13.29
     - 4,802.91 / 13.28
     - 9,765.65 / 14.01
     - 4,802.87 / 13.29
   * - ``cov_engine``
     - func
     - SS
     - 55.97 / 35.65
     - 54.88 / 35.70
     - 55.97 / 35.65
     - 55.97 / 35.65
   * - ``cov_engine``
     - func
     - FF
     - 241.84 / 11.59
     - 242.19 / 9.69
     - 248.83 / 9.75
     - 248.83 / 9.75
   * - ``cov_engine``
     - shift
     - SS
     - 601.04 / 35.65
     - 600.63 / 35.70
     - 651.44 / 35.65
     - 601.04 / 35.65
   * - ``cov_engine``
     - shift
     - FF
     - 746.69 / 11.59
     - 746.51 / 9.69
     - 777.40 / 13.60
     - 746.69 / 9.75

Shift mode holds ``scan_en`` at 1 (``set_case_analysis 1 [get_ports
{scan_en}]``), and the constant reaches the SE pin of every clock gate. The
kit times a gate's CLK to GCLK with three arcs: a rising arc without a
condition, a falling arc under ``(ENA) + (!ENA * SE)`` and a falling arc
under ``(!ENA * !SE)``. With SE at 1 the first condition holds for either
value of ENA. OpenSTA then takes the arc without a condition for the default
arc, which gives way to a conditional arc that holds, and disables it as
constant (``report_disabled_edges`` lists ``CLK GCLK constant SE=1`` on every
gate). Only falling edges leave a gate. The registers behind it lose every
launch and check on the rising edge, and so do the ports whose budget counts
from a gated reference register, such as ``s6_mask[30]`` to ``out_mask[30]``.
Of 6,083 setup endpoints in the lane, 62 are left, all of them gate enables,
and at the top 4,929 of 42,650. Neither timer warns, although
``check_setup -verbose`` lists 5,497 unconstrained endpoints in the lane. The
timer in OpenROAD (26Q2) reads the kit's libraries the same way, while the
place-and-route tool's timer keeps the rising arc. In func mode SE is 0, the
condition reduces to ENA, which no gate holds constant, and all timers agree.

The constraints say what is meant and reach the same pins in every timer, so
the hand-off keeps them. Sign-off reads its own copy of the sequential
libraries, in which that condition is cleared on all ten gate cells, and a
chip timer built on OpenSTA needs the same copy:

.. code-block:: sh

   mkdir -p seq
   for lib in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
     awk '{ if (fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) { fall = 0; next }
            fall = /timing_type : combinational_fall;/; print }' $lib > seq/$(basename $lib)
   done

With this copy every endpoint has the same slack as in sign-off within 1.7 ps
at SS, in both modes and at both levels, and within 0.6 ps in the lane at FF.

At FF the top's port paths of release 1.0 stayed up to 7.0 ps from sign-off,
which set the func setup (``scan_in[4]`` into lane 2). The hand-off file
names one reference register for every corner
(``g_slice[3].u_merge.first_written[32]`` in release 1.0),
while sign-off picks one at each corner (``g_slice[3].u_merge.head[34]`` at
FF), and at FF the latter's late clock arrival is 6.98 ps later. The top's
fast hold was 1.8 ps low for the same reason. In release 1.1 (run
release-1.1) ``make handoff-sta`` read every level, mode and corner within
3.73 ps of sign-off, the func setup at FF being the one that differs (2.36 ps
in the lane, 3.73 ps at the top, both above sign-off).

The place-and-route tool's timer times an output budget as if the reference
register captured the data. It takes the register's early clock arrival for
setup and its late arrival for hold, less the reconvergence pessimism, where
sign-off and OpenSTA take the late arrival for setup and the early one for
hold. Its slacks at output ports are 16 to 47 ps below sign-off's. At the
top's func FF of release 1.0 its worst path was therefore ``scan_out[16]``
with 242.19 ps (275.31 ps in sign-off), so ``readback.txt`` agreed with
sign-off there only by chance.

The top's views time each lane through its Liberty model. Timed flat, with
the eight routed lanes and their own extraction, the top has 27.0 ps of setup
at SS and 8.0 ps of hold at FF in func (run release-1.1). The worst setup path
is then inside a lane (lane 7, stage 2 to stage 3), whose registers see the
top's clock tree and its derates as well as the lane's own. In the lane's
own sign-off the worst setup is 33.1 ps.

ECOs
----

Both levels carry spare cells and the top a revision code in tie cells, so
that a fix found after the base layers are frozen can be made in metal and
vias. The specification (section Spare cells and the revision code) gives
the group's mix and why the spares are tied as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - ``cov_lane``
     - ``cov_engine``
   * - Spare groups
     - 18 on a 3 x 6 grid (15.5 x 21.6 um)
     - 48 on the lower four rows of a 12 x 7 grid (39.2 x 42.0 um), in the
       south band and between the memories
   * - Spare cells, area
     - 378, 52.2 um2
     - 1,008, 139.3 um2
   * - Farthest register from a group
     - 13.3 um
     - 28.5 um
   * - Signal layers for a metal-only change
     - V1 to M5
     - V1 to M7
   * - Layers that stay
     - the cells (M1 and below)
     - the cells (M1 and below), the supply mesh on M8 and M9

Every spare is named ``spare_COLUMN_ROW_KIND_INDEX`` (``spare_4_1_nor2x2_13``),
with its group's ties ``spare_COLUMN_ROW_tie_low`` and ``_tie_high`` and the
tie net ``spare_COLUMN_ROW_low``. A spare is free while all its inputs but
CLK are on that net. The pictures ``runs/cov_lane_spares.png`` and
``runs/cov_engine_spares.png`` show the groups in red and the revision cells
in green. A change that takes a spare moves its inputs off the tie net and
its output onto the new net, and the cells' pins on M1 then take new V1 vias,
so no layer from V1 upward can be promised to stay. Spare flops are on
``clk`` already, with D, SI and SE tied low. A change that takes a spare
flop stitches it into the nearest scan chain of its clock with
``eco::stitch_scan FLOP`` (``flow/common/eco.tcl``): the flop goes after the
nearest chain flop, takes that chain's SI net and its SE net, and the next
flop's SI moves to the spare's output. A synchronizer's first stage and the
last flop of a chain are passed over. ``make eco-scan-sim`` then shifts every
chain of both variants and checks that the chains grew by the flops
stitched.

REVISION[31:0] comes from ``u_apb.u_regs.u_revision.g_bit[N].u_high`` or
``u_low``, a TIEHI and a TIELO side by side for every bit, in one block of 8
rows of 4 pairs beside the APB block at about (200, 50) um. Release 1.1 reads
0x0C0E0101. A new code moves the bit's loads to the other cell of its pair.

``make eco`` applies the change in ``eco/`` to a copy of the routed database
(the flow's ``6_1_fill.odb``), reroutes only the nets whose pins changed and
writes the variant ``trial`` of each level beside the build, with its GDS,
netlist, parasitics and views. The change script may take spares and rewire
pins only, and the stage stops if a cell was added, moved or resized. The
variant's RTL is the release RTL with the patches of ``eco/`` applied in the
build folder. ``make eco-signoff`` signs off each variant with the release's
limits, frozen to the build's routed layout (base layers, pins, pin order and
outline), with the equivalence checked against the resynthesized patched RTL,
and the top's levels check reading the lane's variant.

The trial changed the lane so that a record that comes with ``in_batch_end``
is not taken, and at the top moved REVISION to 1.2 and added a third stage
after each request synchronizer of the core side of the APB handshakes, from
three spare flops that it stitched into the chain of ``scan_in[17]`` (4,831
to 4,834 flops, run eco-trial-2). The trial is not released.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial (runs eco-trial-1 and make-signoff-2)
     - ``cov_lane``
     - ``cov_engine``
   * - Change
     - ``s1_valid`` takes ``in_valid & ~in_batch_end``
     - REVISION 0x0C0E0102, a third synchronizer stage on each of the three
       request handshakes
   * - Spares taken
     - INVx2, NOR2x2, 11 to 14 um from the gate they feed
     - 3 SDFHx1, 3 NOR2x2, 0.5 to 34.5 um from the second stages
   * - Cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 6
     - 16, of them 4 for the REVISION bits
   * - Layers touched
     - V1, M2, V2, M3, V3, M4, V4, M5
     - V1 to M6 (the REVISION bits V1 to M5); M7 to M9 held
   * - ECO step, whole ``make eco``
     - 2 s, 2 min 31 s for both levels with the final reports, streams and
       the trial synthesis
     - 5 s
   * - Setup, func, SS: release, trial
     - +33.1, +33.1 ps (changed path +80.9, +72.5 ps)
     - +63.6, +63.6 ps (the acknowledge paths lose up to 60 ps, and every
       changed path keeps over +240 ps)
   * - Hold, func, FF: release, trial
     - +13.4, +13.5 ps
     - +10.1, +10.1 ps
   * - Sign-off of the variant
     - PASS, 28 checks
     - PASS, 30 checks, levels reading the lane's variant

The changed-path figures come from the flow's extraction at SS
(``make eco`` databases), the others from sign-off. The variants' figures
stand in ``runs/signoff.csv`` under ``cov_lane-trial`` and
``cov_engine-trial``.

The 1.25 GHz grade
------------------

The grade is the same engine closed at 800 ps, for a part whose shading
clusters run at 1.25 GHz. It keeps the ports, their behaviour, the outline
(473.04 x 298.62 um), the pin shapes and the pin order of the 1.125 GHz
engine, so it takes the same place in the accelerator's floorplan, and the
chip's supply straps and bumps serve both. The figures below are those of
run release-1.3, the grade's power recovery.

Telling the grades apart
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the grade's views to ``build/handoff_1250`` under the
same file names as the 1.125 GHz views in ``build/handoff``. The cells inside
keep their names (``cov_engine``, ``cov_lane``, the Liberty libraries
``cov_engine_slow`` and so on), because the benches and the chip's netlist
instantiate the same modules, so one chip takes the views of one grade only.
The grades differ in the period of their constraints (``clk`` at 800 ps in
``cov_engine_func.sdc`` of the grade, 889 ps in the 1.125 GHz one), in their
timing models, and inside the GDS, where the grade's lanes are 116.4 um
tall instead of 131.76 um (121.008 um in release 1.2). REVISION reads 0x0C0E0101 in both grades, so
software cannot tell them apart by that register.

Constraints and timing
~~~~~~~~~~~~~~~~~~~~~~

The stream budgets stay the cluster's own: 356 ps of input and 400 ps of
output delay, from the registers' mean clock arrival. Scan and test ports
in ``func`` have 400 ps each way, APB 5 ns, and shift mode 5 ns on every port
at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Sign-off
     - Read-back
     - Stock OpenSTA
   * - Top, func setup, SS
     - +28.14
     - +29.33
     - +29.20
   * - Top, func hold, FF
     - +11.96
     - +11.95
     - +11.96
   * - Top, shift setup, SS
     - +526.62
     - +526.28
     - +526.62
   * - Lane, func setup, SS
     - +24.79
     - +24.60
     - +24.78
   * - Lane, func hold, FF
     - +10.54
     - +10.54
     - +10.54

The read-back and the stock OpenSTA (with the sequential libraries described
above) came within 2.6 ps of sign-off at every level, mode and corner; both
read setup at FF up to 2.6 ps high, because the hand-off constraints name one
reference register for both corners.
Flat timing across the grade's hierarchy gave +20.0 ps of setup at SS and
+10.5 ps of hold at FF in ``func`` (+523.5 and +10.5 ps in shift), with the
flow's extraction.

The top's registers see 434.3 ps of clock insertion at SS (463.1 ps in
release 1.2), its lanes' clock pins 232.2 ps and a lane's registers 184.3 ps
after the lane's pin, so the lanes' registers arrive within the top's spread
(418.9 to 452.1 ps). The memories are clocked at 375 to 379 ps on average,
70 ps ahead of the registers' mean, for their hold. The release meant to bring
the top's registers to 400 ps and did not (section Not covered).

Power and drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power (mW), balanced window at 1.25 GHz
     - SS
     - TT
     - FF
   * - ``cov_engine_1250`` with eight lanes and the memories' allowances
     - 200.7
     - 217.8
     - 244.5
   * - the top's own cells
     - 21.5
     - 26.6
     - 34.4
   * - ``cov_lane_1250`` alone (``sustained`` case)
     - 6.5
     - 8.0
     - 10.4

At TT the top's own cells draw 26.56 mW in sign-off (32.15 mW in release
1.2): clock tree 7.76 mW, clock gates 0.48, the registers' clock pins 9.58
(an estimate from the cells' Liberty), the rest of the registers 2.41,
logic 2.83, hold buffers 0.55, other repair buffers 2.73 and spare cells
0.23 mW. A lane draws 8.05 mW: tree 2.71, gates 0.18, clock pins 4.52, the
rest of the registers 0.19, logic 0.30 and repair and spare cells 0.16 mW.
``make GRADE=1250 power-tables`` gives these by group, unit and clock gate.
The memories' part (82.85 mW of Liberty power and 44.0 mW of allowances) is
release 1.2's: their clock pins stay clocked as before, because the kit's
stand-ins charge every clock edge whatever their enables do. The top's part
rests on the memories' typical view and the specification's allowances (4.0
mW a batch SRAM, 1.5 mW a bank) at every corner, so it is an estimate.

The static drop at TT is 1.23% (VDD) and 1.31% (VSS) at the top and 0.27% and
0.30% in a lane, 1.50% and 1.61% in all, with the supplies ideal at the M9
straps. The grade's grid has M7 straps under every M9 strap, twice as many as
the 1.125 GHz top, and an M6 pair over the middle of each 116.4 um lane.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches every scan flop's SE pin and every clock gate's test
enable through a buffer tree in the top (1,193 buffers) and one in each lane
(269 buffers and 226 inverters), built for slew by the flow's design repair.
Both of sign-off's modes hold ``scan_en`` constant (0 in ``func``, 1 in
``shift``), so sign-off times no path from it. ``make GRADE=1250
scan-enable-paths`` times the trees on the routed layouts with sign-off's SS
extraction and the constant lifted; its figures count from the port, its
driver included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``scan_en`` at SS
     - Top
     - Lane
     - Limit
   * - latest scan flop SE
     - 2,296 ps
     - 212 ps
     -
   * - latest clock gate SE
     - 1,928 ps
     - 148 ps
     -
   * - lanes' ``scan_en`` pins
     - 1,278 ps
     -
     -
   * - worst transition at an SE pin
     - 199 ps
     - 62 ps
     - 320 ps (Liberty)
   * - clock gate SE setup in shift mode
     - +2,852 ps
     - +4,694 ps
     -

In shift mode every scan port keeps 5 ns outside the pin, so ``scan_en`` may
change in any 10 ns shift cycle and still meets the next edge at the clock
gates with 2.9 ns to spare. It must never change at speed: timed as a
functional input with the 400 ps budget it misses the clock gates by 1.7 ns.
The flow repairs placement and the tree in ``func`` with ``scan_en`` at 0,
repairs hold in ``shift``, and sizes the tree for slew alone. The 131
registers and two clock gates of the APB chain run on ``pclk`` while
``scan_en`` counts from ``clk``, so the constraints bound those paths only as
a crossing of one core period.

Spares and ECOs
~~~~~~~~~~~~~~~

The grade's top holds 48 spare groups below the lane row with 151 spare
flops, more of them where the control registers gather. The ECO stage stitches a spare flop
that it takes into the nearest scan chain (section ECOs). The 1.125 GHz
engine keeps its spares as released, two flops to a group, because its base
layers are frozen.

The tall-outline derivative
---------------------------

``cov_engine_tall`` is the 1.125 GHz engine for an accelerator floorplan
that puts each engine east of its shading cluster. It has the ports, their
behaviour, the netlist, the constraints and the lanes of the 1.125 GHz
engine, in a portrait outline of 298.620 x 473.040 um (141,259 um2) whose
long west edge abuts the cluster. The figures below are those of run
tall-pass, the derivative's recorded sign-off, which run release-1.4
repeated.

Outline and pins
~~~~~~~~~~~~~~~~

Both streams leave on the west edge, on M4, in the cluster's bit order with
the least significant bit first from the north: ``tri_data[0]`` at the north
end to ``tri_data[511]``, then ``tri_valid``, ``tri_ready``, ``cov_data[0]``
to ``cov_data[255]``, ``cov_valid`` and ``cov_ready``, 772 pins 0.488 um
apart. The input bus takes the north two thirds of the edge and the output
bus the south third. APB, ``clk``, ``pclk``, the resets, ``scan_en``,
``test_mode`` and the 42 scan pins stand on the east edge on M6, above the
lanes, with ``clk`` at the middle of the edge. The pin-order file
``cov_engine.pins`` of the derivative's views lists every pin with its edge,
each edge from the north. The chip's straps on M9 run north to south every
21.6 um from 2.0 um east of the core's west edge (14 VDD and 14 VSS pin
shapes).

Telling the derivative apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views to ``build/handoff_tall`` under
the same file names as the release's in ``build/handoff``. The cells keep
their names (``cov_engine``, ``cov_lane``), so one chip takes the views of
one outline only. The derivative's abstract and GDS are portrait and its
pins lie on the west and east edges, its timing models and parasitics are
its own, and its ``cov_lane.lef`` is the released one with ``SYMMETRY X``
added, because the south row of lanes is mirrored. The lane's GDS and timing
views are the release's own files. REVISION reads 0x0C0E0101, as released,
so software cannot tell the outlines apart.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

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
   * - Setup, shift, SS
     - +604.9 ps
     - +585.6 ps
   * - Flat timing with the lanes, func setup SS / hold FF
     - +27.0 / +10.5 ps
     - +27.0 / +8.0 ps
   * - Flat timing, shift setup SS / hold FF
     - +595.5 / +10.5 ps
     - +581.2 / +8.0 ps
   * - Clock insertion at the registers, SS (sign-off's mean)
     - 437.2 ps
     - 451.8 ps
   * - Power at TT with eight lanes and the memories' allowances
     - 196.4 mW (estimate)
     - 196.3 mW
   * - Static drop, top, VDD / VSS
     - 1.21% / 1.23% (estimates)
     - 1.15% / 1.20%
   * - Static drop at the lane rows' middles, VDD / VSS
     - 0.52% / 0.53% in both rows; 0.75% in all with the lane's own
     - 0.51% / 0.53%

The hand-off views of ``build/handoff_tall`` time the top again in a fresh
session within 1.1 ps of sign-off in ``func`` and 6.8 ps low in shift setup
at SS (conservative, +598.1 against +604.9 ps), and in the stock OpenSTA
(with the sequential libraries described above) within 2.4 ps at every level,
mode and corner.

The worst setup path at SS is inside a merge (``head_pending`` to
``count``), and the worst hold at FF is a scan input of the bin manager's SRAM
data registers. The stream budgets are the release's, and port skew at SS is
7.8 ps at most against 44.5 ps. ``clk`` drives the tree's root from 3.5 um
away, and the memories are clocked 25 ps ahead of the registers' mean, as in
the release.

Spares and ECOs
~~~~~~~~~~~~~~~

The derivative carries the release's spare groups on a grid of 7 x 11
(42.0 x 42.8 um): 47 groups, 987 cells, 1.28% of the 77,392 placed cells,
every register within 29.6 um of a group. The points over the lanes take no
group. The metal-only trial of the release (REVISION 1.2 and a third stage
after each request synchronizer of the core side) was applied to the
derivative's routed top. The stitch put its three flops under a micron after
their chain flops, and the first missed hold at FF by 5.8 ps, so the
derivative's change (``eco/cov_engine_tall_trial.tcl``) also puts a spare
BUFx4 of the flop's own group ahead of each stitched scan input. The trial
took nine spare cells, added none, rerouted 23 nets on V1 to M7 (M7 on two
of them), and the chains still shift. Its sign-off, frozen to the
derivative's base layers, pins, pin order, outline and the M8 and M9 mesh,
passes (run tall-eco-trial).

The 64-bit-memory derivative
----------------------------

``cov_engine_m64`` is the 1.125 GHz engine for a product whose memory set
offers single-port SRAMs at most 64 bits wide and two-port register files at
most 64 words deep. It has the ports, their behaviour, the lanes, the
constraints, the pin edges and the pin order of the 1.125 GHz engine, over 16
``fakeram_256x64`` and 16 ``fakeregfile_64x64`` in place of 8
``fakeram_256x128`` and 8 ``fakeregfile_128x64``. It is release 1.5. The
figures below are those of run m64-pass, the derivative's recorded sign-off,
which the release run (run release-1.5) gave again.

Outline, pins and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 478.062 x 301.860 um (144,308 um2, width over height 1.584),
5.0 um wider and 3.2 um taller than the release's, with the same 1.08 um and
2.16 um margins. The 901 pins keep the release's edges, layers and order
(streams on the south edge on M5, LSB first from the west, input bus then
output; APB, clocks, resets, scan and ``test_mode`` on the north edge), drawn
by the release's pin script over the wider edges, so pin positions differ
from the release's. The chip's straps on M9 run north to south every 21.6 um
from 2.0 um east of the core's west edge (22 VDD and 22 VSS pin shapes), as in
the release.

Each batch SRAM is two ``fakeram_256x64`` one on the other (entry bits
[63:0] below), 96 nm apart, in a column of 16.72 x 84.096 um, and each bank
two ``fakeregfile_64x64`` at a pitch of 28.08 um (words 0 to 63 below). The
instances are ``u_frontend.u_bin_manager.u_bin_XK.u_macro_low`` and
``u_macro_high``, and ``g_slice[N].u_bank.u_macro_0`` and ``u_macro_1``.
Real memories that replace these stand-ins must fit the same outlines and
pins, each pin on an M4 track.

Telling the derivative apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views to ``build/handoff_m64``
under the same file names as the release's in ``build/handoff``, so one chip
takes the views of one memory set only. The derivative's netlist instantiates
the 64-bit macros, its GDS and abstract have the wider outline, and its
timing models, parasitics and constraints are its own; its constraints differ
from the release's only in the memories' names on the 10% derate of their
typical-only views. The lane's views are the release's own files. REVISION
reads 0x0C0E0101, as released, so software cannot tell the products apart
by that register.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Derivative
     - Release 1.1 top
   * - Setup, func, SS / TT / FF
     - +41.7 / +160.5 / +222.8 ps
     - +63.6 / +177.9 / +233.1 ps
   * - Hold, func, SS / TT / FF
     - +30.3 / +20.2 / +12.0 ps
     - +12.3 / +12.4 / +10.1 ps
   * - Setup, shift, SS
     - +594.5 ps
     - +585.6 ps
   * - Flat timing with the lanes, func setup SS / hold FF
     - +27.0 / +5.1 ps
     - +27.0 / +8.0 ps
   * - Flat timing, shift setup SS / hold FF
     - +590.8 / +5.1 ps
     - +581.2 / +8.0 ps
   * - Clock insertion at the registers, SS
     - 469.8 ps (memories 456 to 459 ps, lanes' pins 223.2 ps)
     - 451.8 ps
   * - Power at TT with eight lanes and the memories' allowances
     - 281.0 mW (estimate)
     - 196.3 mW
   * - Static drop, top, VDD / VSS
     - 1.06% / 1.14% (estimates)
     - 1.15% / 1.20%
   * - Static drop at the lane middles, VDD / VSS
     - 0.51% / 0.52%; 0.75% / 0.73% in all with the lane's own
     - 0.51% / 0.53%

The derivative's figures are release 1.8's (run release-1.8, with the
project's flat timing, clock paths and lane-middle drop on that run); release
1.5's layout had +52.7 / +9.2 ps, flat +27.0 / +9.7 ps and a drop of 1.20% /
1.31%. The grid beside the banks' rows is denser than release 1.5's
(specification, 64-bit-memory derivative, Power grid), so the drop now peaks
on the banks themselves.

The memories' own power doubles (149.5 mW of Liberty power against 74.7 mW)
because the kit's views charge each clock edge of each clock pin, 48 pins
against 24, whatever the macro's size or enables. A real memory with its
enable low would not draw that charge, so the figure overstates the
derivative's memory power, and the memories' clocks stay ungated as in the
release. The allowances add 51.2 mW (2.2 mW for each SRAM half, 1.0 mW for
each bank half), and the top's own cells 28.8 mW against 26.1 mW in release
1.5's layout (28.8 mW against the repaired top's 25.2 mW in release 1.8's), most of the
difference being buffers on the banks' shared write data and mask and the
SRAM halves' shared address and control.

On release 1.8's layout the hand-off views of ``build/handoff_m64`` time
the top again within 2.3 ps of sign-off (setup at FF 2.2 ps high, hold at FF
1.4 ps low and at SS 0.6 ps high), and the stock OpenSTA within 2.2 ps. On
release 1.5's they read within 1.1 ps of sign-off in ``func`` at SS and in
hold at every corner, 6.8 ps high in ``func`` setup at FF (the top's port paths count from
one reference register at both corners, as in the release) and 7.1 ps low in
shift setup at SS (conservative, +597.3 against +604.5 ps). In the stock
OpenSTA (with the sequential libraries described above) they read within
0.01 ps of sign-off but for setup at FF: 6.8 ps high at the top in ``func``
for the same reason, and 2.4 ps high in the lane.

In release 1.5's layout the worst setup path at SS was the release's own
(the binner to the input stage), and the worst hold at FF a scan input of a
merge's write mask register. The bank's read path gains a 2:1 mux after the memory's clock to
data and keeps +191 ps at placement. The stream budgets are the release's,
and port skew at SS is 9.3 ps at most against 44.5 ps.

Spares and ECOs
~~~~~~~~~~~~~~~

The derivative carries the release's spare groups on the release's grid of
12 x 7: 48 groups, 1,008 cells, 1.54% of the placed cells before the tree
(1.17% of the 85,943 cells of the routed top), every register within 28.9 um
of a group. No ECO trial was run on the derivative.

The compact derivative
----------------------

``cov_engine_compact`` is the 1.125 GHz engine for an accelerator floorplan
that gives each engine at most 85% of the released die. It has the ports,
their behaviour, the netlist, the lanes, the memories, the constraints, the
pin edges and the pin order of the 1.125 GHz engine, in a die of 438.264 x
273.780 um (119,988 um2, width over height 1.601), and about 8% less cell
area of its own. It is release 1.6. The figures below are those of run
compact-pass, the derivative's recorded sign-off, which the release run
(run release-1.6) gave again.

Outline, pins and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 34.8 um narrower and 24.8 um shorter than the release's, with the
same 1.08 um and 2.16 um margins. The 901 pins keep the release's edges,
layers and order (streams on the south edge on M5, LSB first from the west,
input bus then output; APB, clocks, resets, scan and ``test_mode`` on the
north edge on M7), drawn by the release's pin script over the shorter edges,
so pin positions differ from the release's: the 772 stream pins are 0.56 um
apart. The chip's straps on M9 run north to south every 21.6 um from 2.0 um
east of the core's west edge (20 VDD and 21 VSS pin shapes).

The lanes stand in one row along the north edge with 7.614 um channels, the
lanes' pin edge at y 139.740 um, and the release's 16 memories stand in the
release's slices under them (SRAMs at y 30.240 to 114.240 um, banks at y
79.920 to 113.520 um), each at the x phase that it has in the release's
layout. Real memories that replace the stand-ins must fit the same outlines
and pins.

Telling the derivative apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views to ``build/handoff_compact``
under the same file names as the release's in ``build/handoff``, so one chip
takes the views of one outline only. The derivative's netlist instantiates
the same cells and macros as the release's but with its own repair and tree
cells, among them the kit's hold delay cells (``HB1xp67`` to ``HB4xp67``),
which the release top doesn't use. Its GDS and abstract have the smaller
outline, and its timing models and parasitics are its own; its constraints
are the release's file. The lane's views are the release's own files.
REVISION reads 0x0C0E0101, as released, so software cannot tell the
outlines apart.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Derivative
     - Release 1.1 top
   * - Setup, func, SS / TT / FF
     - +31.0 / +154.7 / +204.5 ps
     - +63.6 / +177.9 / +233.1 ps
   * - Hold, func, SS / TT / FF
     - +40.5 / +23.6 / +9.7 ps
     - +12.3 / +12.4 / +10.1 ps
   * - Setup, shift, SS
     - +520.2 ps
     - +585.6 ps
   * - Flat timing with the lanes, func setup SS / hold FF
     - +23.8 / +7.2 ps
     - +27.0 / +8.0 ps
   * - Flat timing, shift setup SS / hold FF
     - +509.9 / +7.2 ps
     - +581.2 / +8.0 ps
   * - Clock insertion at the registers, SS
     - 476.9 ps (memories 411.2 ps, lanes' pins 219.4 ps)
     - 451.8 ps
   * - Memories' lead on the registers' mean, SS / FF
     - 65.8 / 39.5 ps
     - 9.8 / 7.4 ps
   * - Power at TT with eight lanes and the memories' allowances
     - 194.5 mW (estimate)
     - 196.3 mW
   * - Top's own cells: area, count
     - 11,314.6 um2, 63,184
     - 12,451.2 um2, 76,245
   * - Static drop, top, VDD / VSS
     - 1.09% / 0.83% (estimates)
     - 1.15% / 1.20%
   * - Static drop at the lane middles, VDD / VSS
     - 0.58% / 0.53%; 0.81% / 0.75% in all with the lane's own
     - 0.51% / 0.53%

The derivative's figures are release 1.8's (run release-1.8, the project's
``make OUTLINE=compact flat-timing``, ``memory-lead``, ``clock-paths`` and
``lane-drop`` on that run). Its hold at FF is now least at a bank's
write-mask input (+9.7 ps; release 1.6: +25.5 ps at the memory inputs),
after the route ECO removed the hold cells that the flow's extraction showed
to be spare; the flat hold path, +7.2 ps, runs from ``cov_ready`` through
logic to a drain register.

The memories are clocked ahead of the registers' mean arrival by 65.8 ps at
SS and 39.5 ps at FF on release 1.8's routed tree (``make OUTLINE=compact
memory-lead``; release 1.6: 66.5 and 40.7 ps), against about 38 ps that hold
into them needs at FF; hold at their inputs keeps +9.7 ps at FF and setup
+168.0 ps at SS, with 543 of the 4,056 hold buffers serving memory inputs
alone (release 1.6: +25.5 ps, +184.1 ps and 234 buffers). The released levels
share the release's clock-lead hook, which stops a memory's leaf anywhere
from 10 ps early to a whole buffer level late against its aim of 25 ps: the
release top's memories are 9.8 ps ahead at SS and 7.4 ps at FF, and 2,971
hold buffers serve its memory inputs. Its hold passes at every corner, so
nothing changes there.

In release 1.8's layout the top's own cells draw 24.2 mW at TT against the
repaired 1.125 GHz top's 25.2 mW, and take 11,314.6 um2 against 12,557.0 um2
(``make OUTLINE=compact compact-power-tables``; release 1.6: 23.9 mW and
11,435.5 um2 against the unrepaired top's 26.1 mW and 12,451.2 um2). Most of
the difference is hold buffers: 4,056 cells and 300.0 um2 against 17,785
and 1,443.6 um2, because the scan chains follow the tree, the memories are
clocked ahead, hold repair takes the kit's hold delay cells and the route
ECO removes those that the extracted wires do not need. The tree has 1,115
buffers against 1,310. The memories and lanes are the release's, with the
same power. The worst setup path at SS is a stream input to an input stage
register (+31.0 ps); the stream budgets are the release's, and port skew at
SS is 12.2 ps at most against 44.5 ps.

The hand-off views of ``build/handoff_compact`` time the top again in a
fresh session within 0.03 ps of sign-off in hold at every corner, within
2 ps in setup at FF and in shift, and 5.4 ps low in ``func`` setup at SS
(+17.48 against +22.84 ps, conservative). In the stock OpenSTA (with the
sequential libraries described above) they equal sign-off in every hold
check and read setup within 2.4 ps (run release-1.6). On release 1.8's
layout they read hold within 0.05 ps, setup at FF 8.4 ps high (+212.9
against +204.5 ps, where the top has over 200 ps), shift setup at SS 5.2 ps
low (conservative) and func setup at SS 0.2 ps high; the stock OpenSTA reads
setup at FF 8.4 ps high and equals sign-off elsewhere within 0.1 ps (run
release-1.8).

Spares and ECOs
~~~~~~~~~~~~~~~

The derivative carries the release's spare groups on the release's grid of
12 x 7: 48 groups, 1,008 cells, 1.94% of the placed cells before the tree
(1.57% of the routed top's cells), every register within 26.3 um of a
group. No ECO trial was run on the derivative.

Not covered
-----------

- The memories are the kit's stand-ins. They have a typical Liberty view
  only, so power, drop and every arc through them are estimates, and they have
  no layout. Real memories must fit their outlines and pins, and their layout
  must be merged into the GDS.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to every
  pin and supply, and extracted no device.
- The kit has no sign-off DRC deck. The flow's deck ran on a sample of the
  die (288 of its 1,440 windows of 10 um, run release-1.1), and markers of
  the 14 rules that the kit's own blocks also break were not judged. There is
  no metal fill, so no density rule was checked.
- The kit has no antenna rules, so no antenna check was made.
- The kit has one set of RC rules, so the slow and fast corners share one
  extraction.
- No crosstalk or noise analysis was run.
- Glitch power is not counted, because the activity comes from a simulation
  without cell delays. The Liberty views carry no power.
- The 1.25 GHz grade's top clocks its registers at 434.3 ps at SS, above the
  400 ps that its power recovery aimed at; the run records give the three
  trials. Every timing target of the grade is met with that insertion.
- The drop is static, with the supplies ideal at the M9 straps. Dynamic drop
  and current density were not checked.
- The clock crossings were checked for structure only. Pulse widths and the
  stability of the handshake data are left to the bench, and shift mode was
  not searched.
- No ATPG patterns or fault coverage come with the chains. Shift through all
  21 chains is simulated on the final netlist.
