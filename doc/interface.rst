Evia-COV interface
==================

This document gives what is seen at the ports and registers of ``cov_engine``
and ``cov_lane``, fully enough to verify either from it. Formats, rules of
binning and coverage, and the register map are in the specification
(Evia-COV coverage engine specification, sections Formats, Binner, Coverage
lane and APB registers); they are not repeated here.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tri_data``
     - in
     - 512
     - ``clk``
     - four records, record 0 in [127:0]
   * - ``tri_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``tri_ready``
     - out
     - 1
     - ``clk``
     - the beat is taken when both are high at a rising edge
   * - ``cov_data``
     - out
     - 256
     - ``clk``
     - four coverage words, leftmost pixel in [63:0]
   * - ``cov_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``cov_ready``
     - in
     - 1
     - ``clk``
     - the beat is taken when both are high at a rising edge
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - ``clk``, ``pclk``
     - scan chains: 0 to 15 lanes, 16 to 19 top core, 20 APB on ``pclk``

The streams follow the usual valid/ready rules: once ``tri_valid`` is high the
cluster holds it and ``tri_data`` until the beat is taken, and the engine does
the same with ``cov_valid`` and ``cov_data``. ``tri_ready`` and ``cov_valid``
come straight from registers and change only at a rising edge of ``clk``.
Neither depends on the other side's valid or ready in the same cycle.

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``in_valid``
     - in
     - 1
     - a record is present
   * - ``in_batch_end``
     - in
     - 1
     - end of batch, never in the same cycle as ``in_valid``
   * - ``in_tri``
     - in
     - 96
     - x0, y0, x1, y1, x2, y2, 16 bits each, x0 in [15:0]
   * - ``in_index``
     - in
     - 16
     - batch index
   * - ``in_slot``
     - in
     - 3
     - covered-mask slot, ``{ty[2], ty[1], tx[2]}``
   * - ``in_tile_x``, ``in_tile_y``
     - in
     - 10 each
     - absolute tile coordinates in 4-pixel units
   * - ``out_valid``
     - out
     - 1
     - a record leaves, exactly ``LANE_LATENCY`` cycles after its input
       register
   * - ``out_batch_end``
     - out
     - 1
     - the end marker leaves, with the same latency
   * - ``out_mask``
     - out
     - 64
     - visible samples, bit ``8*j + i``
   * - ``out_index``, ``out_slot``
     - out
     - 16, 3
     - the record's index and slot
   * - ``scan_en``
     - in
     - 1
     - clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains

Every lane input is registered on entry and every output leaves a register.
``out_mask``, ``out_index`` and ``out_slot`` keep their values while
``out_valid`` is low. While ``rst_n`` is low, ``out_valid`` and
``out_batch_end`` are 0 from the next edge, and every covered mask reads as
clear afterwards.

APB timing
----------

Accesses follow APB3. Settings (CTRL, REGION, BIN_LIMIT, BATCH_LIMIT) and
REVISION complete with ``pready`` high in the access phase's first cycle,
except an access whose setup phase is in the first ``pclk`` cycle after
``presetn`` rises, which completes with one wait state.
Counter reads and CLEAR writes wait for the snapshot or clear handshake with
the core and take 4 to 8 ``pclk`` cycles at the nominal clocks; ``pready`` is
low meanwhile.
A read of a setting returns the value last written, even before the core holds
it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two records of one beat on one SRAM
     - Written in record order in successive cycles; ``tri_ready`` falls
       meanwhile. The result is as if they came in different beats.
   * - One record touching several tiles of one pair
     - Written in raster order of the tiles in successive cycles.
   * - Set flip
     - No cycle lost. Entries keep their order per lane pair across the flip;
       a set never holds two batches.
   * - ``last`` and BATCH_LIMIT on one record
     - The batch ends once.
   * - BATCH_LIMIT reached inside a beat
     - Later records of the beat belong to the next batch, which takes the
       settings held when the beat was taken.
   * - Valid record after ``last`` in one beat
     - Dropped, no index, PROTOCOL_ERRORS counts it.
   * - ``last`` on a record without ``valid``
     - The batch ends; an empty batch returns 256 beats of 0xFFFF.
   * - Bank read and write
     - Never on one word in one cycle: the drain reads a region only after
       every merge has passed its batch end, and the next batch is dispatched
       only after the drain has read the last word.
   * - Two triangles on one sample
     - The earlier in batch order owns it, whatever lane timing does.
   * - APB write of a setting during a batch
     - A batch takes the REGION and BATCH_LIMIT that the core holds when the
       beat with its first record, or its ending ``last``, is taken, however
       long the beat then waits in the input stage. BIN_LIMIT takes effect at a cycle that depends on the
       handshake's timing, and never changes a result. A verifying bench
       writes a setting with the input idle for at least 64 cycles and waits
       8 ``pclk`` cycles for the handshake before the next beat.
   * - CTRL.ENABLE cleared during a batch
     - ``tri_ready`` falls within 8 ``pclk`` cycles; work already taken
       finishes and its regions drain. After ENABLE is set, ``tri_ready``
       rises within 8 ``pclk`` cycles when the input stage has room.
   * - Counter read while it counts
     - Returns a value between the counts at the start and at the end of the
       access; all counters of one read come from one snapshot. TRIANGLES,
       BATCHES, PROTOCOL_ERRORS and LAST_PRIM count when the input stage
       numbers a beat, DROPPED in the binner and ENTRIES at the bin write.
   * - CLEAR while counting
     - Every counter restarts from 0 at one core cycle; events in that cycle
       are lost.
   * - ``rst_n`` during a transfer
     - ``tri_ready`` and ``cov_valid`` fall at an edge, two or three cycles
       after ``rst_n`` falls, then the core clears. Every beat taken and every
       region not fully returned is lost; the cluster restarts its batch
       after reset. A pending counter read or CLEAR completes with PSLVERR.
   * - ``presetn`` during a transfer
     - Settings return to reset values and are sent again; a pending access
       is abandoned with the APB side's reset. Core work continues;
       ``tri_ready`` falls at a ``clk`` edge three or four cycles after
       ``presetn`` falls and stays low until the new settings arrive.
   * - ``presetn`` during a counter snapshot
     - The snapshot handshake clears on both sides; the next read starts a new
       snapshot and returns whole values.
   * - Access in the first cycle after a reset ends
     - After ``presetn``: an access whose setup phase is in the first
       ``pclk`` cycle after ``presetn`` rises completes with one wait state;
       later accesses are timed as above. After ``rst_n``: a counter read or
       CLEAR completes with PSLVERR until the APB side's synchronizer has
       seen the reset end (two ``pclk`` edges), and normally afterwards.
