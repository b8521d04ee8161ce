Evia-COV coverage engine specification
======================================

The coverage engine takes microtriangles from one shading cluster, bins them
into the 64 tiles of a 32 x 32 pixel region, and finds which triangle is
visible on each of the region's 4096 samples. Triangles arrive front to back,
so the first triangle of a batch to hit a sample owns it. For every batch the
engine returns one region: the 16-bit batch-local index of the owning triangle
for each sample, one pixel row of four pixels per beat.

The engine runs at 1.125 GHz (889 ps) in ASAP7 and is built as two levels. The
coverage lane (``cov_lane``) is hardened once and placed eight times. The top
(``cov_engine``) holds the input stage, binner, bin manager, dispatcher, ordered
merge, drain, APB block and all 16 SRAMs. Port-level behaviour is given in the
interface document (Evia-COV interface, all sections); this document explains
how the engine works and derives its sizes.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 50 22

   * - Unit
     - Level
     - Job
     - Storage
   * - Input stage
     - top
     - registers the 512-bit beat, numbers its records, finds batch ends
     - port register, skid register
   * - Binner
     - top
     - bounds each record against the region, gives the tiles it touches
     - pipeline registers
   * - Bin manager
     - top
     - writes one entry per touched tile into per-lane-pair ordered lists,
       flips the two SRAM sets
     - 8 x fakeram_256x128
   * - Dispatcher
     - top
     - reads each list at one entry a cycle, sends the record with its tile
       origin and slot to its lane, holds credits
     - prefetch buffers, credit counters
   * - Coverage lane (x8)
     - lane
     - edge setup, 64-sample test, top-left fill rule, covered mask
     - 8 x 64-bit covered masks
   * - Ordered merge (x8)
     - top
     - queues each lane's visible masks and writes one pixel a cycle into the
       lane's bank
     - merge queue, first-write bits, 8 x fakeregfile_128x64
   * - Drain
     - top
     - reads the banks in raster order, 256 beats per region
     - output buffer
   * - APB block
     - top, ``pclk``
     - settings, counters and their clock-domain handshakes
     - APB registers, snapshot

Formats
-------

Input beat and record
~~~~~~~~~~~~~~~~~~~~~

A beat of ``tri_data`` carries four 128-bit records. Record ``r`` sits in
``tri_data[128*r +: 128]`` and record 0 is first in order.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Meaning
   * - ``x0``, ``y0``, ``x1``, ``y1``, ``x2``, ``y2``
     - [15:0] to [95:80]
     - vertices, 16 bits each, unsigned 12.4 pixels; y grows downward
   * - ``prim_id``
     - [119:96]
     - only kept for the LAST_PRIM register
   * - ``valid``
     - [120]
     - a record is present
   * - ``last``
     - [121]
     - the batch ends after this record, whether ``valid`` is set or not
   * - reserved
     - [127:122]
     - ignored

Batches and indices
~~~~~~~~~~~~~~~~~~~

Records form batches. Every record with ``valid`` set that is not rejected as
a protocol error takes the next index of its batch, starting at 0, and counts
as a triangle. This includes records that are later dropped because their box
holds no sample, so the index is always the record's position among the valid
records that the cluster sent in that batch. The cluster can number its
records itself.

A batch ends:

- after a record with ``last`` set, whether that record is valid or not;
- after the record whose index is ``BATCH_LIMIT - 1`` or more, that is when the
  batch holds ``BATCH_LIMIT`` records or more;
- only once when both happen on one record.

Everything after the first ``last`` of a beat is discarded: valid records
there take no index and count as protocol errors, and a later ``last`` in the
same beat ends nothing. Records after a batch end caused by BATCH_LIMIT alone
belong to the next batch, which starts within the same beat. A beat without
valid records and without ``last`` changes nothing. A batch that ends without
any record that produced an entry (an empty batch) still returns a full region
of 256 beats, all samples 0xFFFF.

Index 0xFFFF means no triangle, so a batch holds at most 65,535 records and
BATCH_LIMIT (1 to 65,535) caps it there. A batch takes the REGION and
BATCH_LIMIT that the core holds when the beat with its first record, or its
ending ``last``, is taken. A BATCH_LIMIT written during a batch therefore
governs a later batch, and never lands below the count of the batch it applies
to.

Sample positions
~~~~~~~~~~~~~~~~

Samples lie at quarter-pixel offsets, 2 x 2 per pixel. In 1/16-pixel units,
sample column ``c`` (0 to 63) of the region lies at ``16*RX + 4 + 8*c``, with
``RX = 32*REGION.x`` the region's left edge in pixels; rows likewise with
``RY = 32*REGION.y``. A tile is 4 x 4 pixels or 8 x 8 samples. Region tile
``(tx, ty)`` has absolute tile coordinates ``(8*REGION.x + tx, 8*REGION.y +
ty)``, and its first sample lies at ``(64*tile_x + 4, 64*tile_y + 4)``. In a
tile, sample ``(i, j)`` is bit ``8*j + i`` of a 64-bit mask.

Output beat and coverage word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A region returns 256 beats. Beat ``k`` carries region pixel row ``k / 8``,
pixels ``4*(k % 8)`` to ``4*(k % 8) + 3``, with the leftmost pixel in
``cov_data[63:0]``. A pixel is a 64-bit coverage word, and sample ``(i, j)``
of the pixel (``i``, ``j`` in 0, 1) is at bits ``16*(i + 2*j) +: 16``. Each
sample holds the batch index of the first triangle of the batch that covers
it, or 0xFFFF. Regions follow in batch order with no sideband.

For example, a batch whose only record is index 0 and covers the top-left
sample of pixel (5, 0) returns beat 1 with ``cov_data[79:64] = 0x0000``, since
pixel 5 is the second pixel of beat 1, and 0xFFFF everywhere else.

Binner
------

The binner bounds each numbered record in sample units. With ``xmin`` and
``xmax`` the least and greatest vertex x in 1/16 pixel,

- ``c_lo = ceil((xmin - 16*RX - 4) / 8)`` and ``c_hi = floor((xmax - 16*RX -
  4) / 8)``, both then clamped to 0 to 63, and rows ``r_lo``, ``r_hi`` alike;
- the record is dropped when the unclamped range holds no column or row of the
  region (``c_lo > c_hi``, ``c_hi < 0`` or ``c_lo > 63``, and the same for
  rows);
- otherwise it touches every tile from ``(c_lo/8, r_lo/8)`` to ``(c_hi/8,
  r_hi/8)`` and gives one bin entry for each.

A dropped record still takes its index and counts as a triangle and as
dropped. The box is conservative, so an entry can cover nothing in its tile;
that costs lane time, never correctness. A large triangle can touch all 64
tiles and then takes 16 cycles of bin writes.

Tile ownership
~~~~~~~~~~~~~~

Region tile ``(tx, ty)`` belongs to lane ``4*ty[0] + 2*tx[0] + tx[1]``, in slot
``{ty[2], ty[1], tx[2]}``. Lane pair ``k`` (lanes ``2k`` and ``2k+1``) owns the
tiles with ``2*ty[0] + tx[0] = k``, so the four tiles of any aligned or
unaligned 2 x 2 block lie in four different pairs and a triangle that crosses a
tile corner writes four different SRAMs in one cycle. Bank word address is
``{ty[2], ty[1], py[1:0], tx[2], px[1:0]}`` for pixel ``(px, py)`` of the
tile, which makes each bank's raster drain run through addresses 0 to 127 in
order.

Bin manager
-----------

Eight fakeram_256x128 SRAMs form set A and set B, four each. SRAM ``k`` of a
set holds the ordered entries of lane pair ``k``. An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Meaning
   * - vertices
     - [95:0]
     - the record's six coordinates as received
   * - index
     - [111:96]
     - batch index
   * - tile
     - [117:112]
     - ``{ty[2:0], tx[2:0]}`` in the region
   * - unused
     - [127:118]
     - written as 0

One set fills while the other drains. Fill writes at most one entry per SRAM a
cycle. Entries of one beat that meet on one SRAM are written in record order
over several cycles, and the input stalls meanwhile. Within a record, tiles
are written in raster order.

A set closes when the draining set has emptied (and the set holds something),
when one of its SRAMs holds BIN_LIMIT entries or more, or at the end of a
batch. A set therefore never holds two batches. Each set keeps its own region
origin and a batch-end flag, loaded while it fills, because the dispatcher can
be a batch behind the binner. A set that holds only a batch-end flag is not
empty. A closed set waits until the other set has drained, and then the two
flip. A flip costs no cycle: the first read of the new drain set follows the
last read of the old one, and the old set takes writes in the next cycle.
BIN_LIMIT therefore changes timing only, never a result.

Dispatcher
----------

The dispatcher reads each SRAM of the drain set at up to one entry a cycle,
independently, since lane pairs don't share order. Read data go into a short
prefetch buffer per pair, and the head entry is sent to its lane with the
absolute tile origin ``(8*REGION.x + tx, 8*REGION.y + ty)`` of the set and
its slot, when the lane has a credit.

The dispatcher keeps a credit counter per lane, equal to that lane's merge
queue depth. It spends one for each record or batch-end marker sent and
regains one when the merge retires a queue entry. The lane can't stall, so the
credits are what keeps the merge queue from overflowing.

Once a drain set that holds a batch-end flag has been read out and every
entry sent, the dispatcher sends ``in_batch_end`` to all eight lanes in one
cycle, which needs a credit on each. It then sends no record of the next batch
until the drain of this region has finished, so the banks hold only one batch
at a time.

Coverage lane
-------------

The lane has a fixed latency ``LANE_LATENCY`` (at most 13 cycles) from its
input port register to its output port register and takes one record every
cycle. For each record, with the tile's first sample as origin:

#. Relative vertices ``X_v = x_v - (64*tile_x + 4)`` and ``Y_v`` alike, 17-bit
   signed.
#. For edge ``k`` from vertex ``a`` to ``b``, with ``(a, b)`` = (0, 1), (1, 2)
   and (2, 0): ``A_k = Y_a - Y_b``, ``B_k = X_b - X_a`` and
   ``C_k = X_a*Y_b - X_b*Y_a``. The edge function at sample ``(i, j)`` is
   ``E_k = C_k + 8*i*A_k + 8*j*B_k``.
#. ``area2 = C_0 + C_1 + C_2`` is twice the signed area. A record with
   ``area2 = 0`` covers nothing. When ``area2 < 0``, ``A``, ``B`` and ``C`` of
   all three edges are negated, so both windings are covered.
#. Top-left rule: after that, edge ``k`` is a top or left edge when
   ``A_k > 0``, or ``A_k = 0`` and ``B_k > 0``. Other edges get a bias of one:
   ``C'_k = C_k - 1``. ``C'`` is then clamped to ``[-2^23, 2^23 - 1]``.
#. Sample ``(i, j)`` is hit when ``C'_k + 8*i*A_k + 8*j*B_k >= 0`` for all
   three edges.
#. ``visible = hit & ~covered[slot]`` and ``covered[slot] |= hit``, in the
   same cycle, so back-to-back records of one tile see each other.

The clamp keeps every sign exact. The largest in-tile offset is
``56 * 2 * 65,535 = 7,339,920``, below ``2^23 = 8,388,608``, so a clamped
``C'`` is further from zero than any offset can bring it, and every sum fits
in 25 bits signed. With the rule above, two triangles that share an edge with
opposite orientation give each sample on that edge to exactly one of them.

``in_batch_end`` comes on a cycle without a record after the last record of a
batch. The lane clears all eight covered masks after the last record's update
and before the next record's read, and passes the marker to ``out_batch_end``
with the same latency as a record. The lane sends ``out_valid`` for every
record, even when its visible mask is empty.

``ROWS``, the sample rows evaluated per cycle, is 8: a lane tests all 64
samples of a tile in one cycle. It is a constant of the shared package, never a
top-level override.

Pipeline
~~~~~~~~

Registers carry their stage in their name (``s3_...``). A stage holds roughly
540 to 700 ps of logic at the slow corner. The products are kept in carry-save
form across a stage boundary, the row-base add is folded into the sample test
as one 3:2 level, and the sample test is merged with the covered update. Edge
coefficients and the tile origin reach 64 sample tests, so column offsets and
row bases are replicated and no register drives more than 24 loads. The
stage map and the measured slack per stage are kept in the run records.

Ordered merge
-------------

Each lane has a merge with a queue of ``MERGE_DEPTH = LANE_LATENCY + 5``
entries. The queue takes every ``out_valid`` record and every
``out_batch_end`` marker. Each cycle the merge writes the lowest pixel of the
head record that has a visible sample into the lane's fakeregfile_128x64 bank,
one pixel a cycle, and retires the record (returning a credit) with its last
pixel write, or in one cycle when nothing in it is visible. The queue depth
covers the whole credit loop of a lane that receives a one-pixel record every
cycle: dispatch register, lane latency, merge register, pixel write and credit
return.

A first-write bit per pixel (128 per lane, reset to 0) records whether the
pixel has been written in this batch. The first write of a pixel is a full
word, with 0xFFFF in its other samples; later writes are masked to the visible
samples. Visible samples of one batch never overlap, so the order of writes
between records does not matter.

When the batch-end marker reaches the head, the merge retires it and marks the
lane done. The drain starts once all eight lanes are done.

Drain
-----

The drain reads the banks in raster order. A pixel row of the region uses four
lanes, each for two tiles, so the drain reads four banks at a time: for region
row ``y``, with ``ty = y / 4`` and ``py = y % 4``, it reads pixels 0 to 3 of
tiles ``tx`` = 0 to 3 in four cycles, then those of tiles 4 to 7. A beat is
one tile's four pixels, which all sit in one bank, so four beats complete
together every four cycles and the output buffer turns them back into one beat
a cycle. Each word
whose first-write bit is clear is returned as four 0xFFFF samples, and the bit
is cleared. A pixel untouched in a batch therefore never returns an older
batch's index, nor the unknown contents of a bank after power-up.

``cov_ready`` stops the output through a registered stall. Words already read
land in an output buffer that is sized for the drain pipeline's depth, so the
region leaves as 256 consecutive beats while ``cov_ready`` is high, and nothing
is lost or repeated when it falls. When the last word has been read, the drain
tells the dispatcher that the banks are free.

Throughput
----------

Each resource runs at full rate at the stated limit. Four triangles a cycle of
one tile each fill four SRAMs, and two covered pixels each fill eight bank
write ports. The four triangles a cycle hold within a region for beats whose
four records lie in four different lane pairs, as in the balanced and pair
workloads; records in uniformly random tiles meet on one SRAM and give the
reported random figure. Between regions the banks,
which hold exactly one region, are busy for the 256-cycle drain, and the input
stalls for about that long once the free bin set is full. That cost is
measured and reported, not hidden.

The workload that measures it is balanced: the four records of a beat lie in
four different lane pairs and alternate between the two lanes of each pair
from beat to beat, each touches one tile, and each wins exactly one still
uncovered sample in each of two pixels. A region has 4096 samples, so such a
batch holds at most 512 beats; the workload uses 480. Every bank then writes
in every cycle of the window.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Figure
     - Meaning
     - Target
   * - ``triangles_per_kcycle``
     - 1000 x triangles / cycles between the handshakes of beat 48 and beat
       432 of a balanced 480-beat batch after reset
     - at least 4000
   * - ``region_drain_cycles``
     - cycles from a region's first beat to its last, inclusive, with
       ``cov_ready`` high
     - at most 256
   * - ``train_triangles_per_kcycle``
     - the same measure over beats 0 to 512 of a train of three 256-beat
       balanced batches right behind the 480-beat batch, boundaries included
     - reported
   * - ``random_triangles_per_kcycle``
     - the same measure over beats 16 to 240 of a 256-beat batch whose
       records each touch one uniformly random tile
     - reported
   * - ``pair_triangles_per_kcycle``
     - the same measure when each record covers one pixel and all records of
       a pair go to one lane (tiles (0,0), (1,0), (0,1), (1,1))
     - at least 4000

The workload run also checks that ``tri_ready`` never falls inside the
window. With checkers bound to the lanes and banks (``make balanced-window``,
kept outside the sign-off bench, which may not reach inside the design), the
same run checks that every bank writes in every cycle of the window and that
each lane takes a record every other cycle, so that no lane waits for a
credit. Its activity in the window gives the top's power figures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 0.889 ns, 10 ns in shift
     - every unit but the APB registers
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB registers and their handshake halves

Mode ``func`` times both clocks as above with ``scan_en`` and ``test_mode`` at
0. Mode ``shift`` has ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
sampled by a two-flop synchronizer in its own domain, so it asserts and
releases on a clock edge. Only control state (valids, pointers, counters,
credits, covered masks, first-write bits, handshake halves) is reset, because
ASAP7's scan flops have no reset pin; all resets are synchronous.

The core reset acts in two steps so that the cluster only ever sees the
handshake outputs change on a clock edge. In the cycle after the synchronizer
output falls, ``tri_ready`` and ``cov_valid`` are cleared from their
registers; one cycle later every other core register is cleared. A beat
accepted in the last cycle before ``tri_ready`` falls is discarded with the
rest of the work in flight. ``test_mode`` bypasses the synchronizers.

Each domain also synchronizes the other domain's reset, and either reset
clears both halves of every handshake, each half through its own domain's
synchronizer. After either reset the APB side sends every setting to the core
again, and the core keeps ``tri_ready`` low until it holds them.

- ``rst_n`` alone: all work in flight is lost, the core's copies of the
  settings are invalid until resent, APB settings keep their values, counters
  read 0. A pending counter read completes with PSLVERR.
- ``presetn`` alone: APB registers return to their reset values and are sent
  to the core, which keeps working on the batches it holds; ``tri_ready``
  falls at a ``clk`` edge three or four cycles after ``presetn`` falls and
  stays low until the new settings arrive. A core counter is not cleared.

Each reset must be held low for at least 4 ``pclk`` periods and 8 ``clk``
periods (40 ns at the nominal clocks). That covers the two-flop synchronizer
in the other domain, the extra core cycle, and the clearing of every handshake
half. An access whose setup phase is in the first ``pclk`` cycle after
``presetn`` rises completes with one wait state; later accesses are timed as
the interface gives. ``tri_ready`` rises within 16 ``pclk`` periods after both
resets have ended, when the input stage has room.

Scan
~~~~

Scan is full. ICGx1 clock gates behind the ``clock_gate`` wrapper take
``scan_en`` on their test enable. Each lane has two chains; the top has four
core chains and one APB chain, so ``scan_in`` and ``scan_out`` are 21 bits
wide at the top (bits 0 to 15 the lanes, 16 to 19 the top's core chains, 20
the APB chain). Chains never mix clocks. Flops are swapped to SDFHx1 after the
floorplan and stitched by location after the first global placement.

APB registers
-------------

All registers are 32 bits at word addresses. Settings live in the APB domain
and reach the core by a toggle handshake; counters live in the core and are
read through a snapshot handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] ENABLE: the input takes beats; [1] CLEAR: write 1 to set every
       counter and LAST_PRIM to 0, reads 0
   * - 0x004
     - REGION
     - RW
     - 0x0
     - [6:0] x, [22:16] y: region origin in 32-pixel units
   * - 0x008
     - BIN_LIMIT
     - RW
     - 256
     - [8:0] entries per SRAM that close a set, 1 to 256
   * - 0x00C
     - BATCH_LIMIT
     - RW
     - 65535
     - [15:0] records that end a batch, 1 to 65,535
   * - 0x020
     - TRIANGLES
     - RO
     - 0
     - records that took an index
   * - 0x024
     - ENTRIES
     - RO
     - 0
     - bin entries written
   * - 0x028
     - DROPPED
     - RO
     - 0
     - records whose box held no sample
   * - 0x02C
     - BATCHES
     - RO
     - 0
     - batches ended
   * - 0x030
     - STALL_CYCLES
     - RO
     - 0
     - cycles with ``tri_valid`` high and ``tri_ready`` low, counted from
       the cycle after the core leaves its synchronized reset, three ``clk``
       edges after ``rst_n`` rises
   * - 0x034
     - PROTOCOL_ERRORS
     - RO
     - 0
     - valid records after a ``last`` in the same beat
   * - 0x038
     - LAST_PRIM
     - RO
     - 0
     - [23:0] ``prim_id`` of the last record that took an index
   * - 0x03C
     - REVISION
     - RO
     - 0x0C0E0101
     - [31:16] engine code 0x0C0E, [15:8] major, [7:0] minor revision

Counters are 32 bits and wrap. BIN_LIMIT and BATCH_LIMIT compare the whole
32-bit value with their range; CTRL and REGION ignore the bits outside their
fields, which read as 0. A write of a value outside a setting's range, a write
to a read-only register and any access to an unlisted address complete with
PSLVERR and change nothing; reads then return 0. Counter reads and CLEAR
writes are core-side accesses: they complete with PSLVERR while the core is in
reset, and reads then return 0.

REVISION is held in tie cells in the APB block, not in registers, so a read
is timed like a setting's (interface, APB timing), also while the core is in
reset and after either reset. It reads 0x0C0E0101 in release
1.1. Each bit has a tie-high and a tie-low cell of its own, so a later mask
revision changes it by metal and vias alone (see the integration notes,
section ECOs).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 18 38

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``bin_sram``
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - single port, one read or one write a cycle
   * - ``cov_bank``
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - one read and one masked write port, both on ``clk``

Both have only a typical Liberty view, so timing derates them by 10% and every
figure that rests on them is an estimate. Their pins are all on the left edge
on M4. The kit's behavioural models don't fit (the register file's ports
differ, and the SRAM model ORs each write into the old word), so the project
keeps its own models of both. The bank never sees a read and a write to one
word in one cycle, because the drain only reads a region that the merges have
finished.

Sizes
-----

Sizes are counted in standard cells after synthesis at the slow corner, so the
macros and the lane instances at the top are not in them.
``make cells-by-unit`` synthesizes every unit alone, as its own top, with the
script, sources and libraries of its level. Its constraints clock ``clk`` at
889 ps and ``pclk`` at 10 ns and leave the unit's ports untimed, except in the
lane's products and reductions, which have no clock and are timed port to port
within one core period. A unit that contains another unit of the table takes
it as a black box, and the rows for a level's own logic take the level's top
with all of its units as black boxes. The lane sets other parameters on
``cov_lane_csa`` than the module's defaults, so each of its two reductions is
synthesized through a small wrapper with the parameters of its instance. The
level rows come from each level's own synthesis. For the top, the synthesis
log gives 46,554 cells, which include the eight lanes and the 16 macros. The
46,530 standard cells are the figure that sign-off records. The top's figures
are those of release 1.7, with the input stage's repair; the lane's are
release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 14 20

   * - Level
     - Unit
     - Instances
     - Cells each
     - Registers each
     - Cells, all instances
   * - top
     - input stage (``cov_input``)
     - 1
     - 4,943
     - 1,872
     - 4,943
   * - top
     - binner (``cov_binner``)
     - 1
     - 1,714
     - 523
     - 1,714
   * - top
     - bin manager (``cov_bin_manager``)
     - 1
     - 4,923
     - 1,313
     - 4,923
   * - top
     - dispatcher (``cov_dispatch``)
     - 1
     - 4,902
     - 2,517
     - 4,902
   * - top
     - ordered merge (``cov_merge``)
     - 8
     - 2,933
     - 1,215
     - 23,464
   * - top
     - drain (``cov_drain``)
     - 1
     - 5,850
     - 2,922
     - 5,850
   * - top
     - bank wrapper (``cov_bank``)
     - 8
     - 0
     - 0
     - 0
   * - top
     - SRAM wrapper (``bin_sram``)
     - 8
     - 0
     - 0
     - 0
   * - top
     - APB block (``cov_apb``)
     - 1
     - 1,932
     - 609
     - 1,932
   * - top
     - resets (``cov_reset``)
     - 1
     - 28
     - 9
     - 28
   * - top
     - own logic (``cov_engine`` with ``cov_frontend``)
     - 1
     - 5
     - 0
     - 5
   * - top
     - units, summed
     -
     -
     - 19,485 in all
     - 47,761
   * - top
     - synthesis of the top
     -
     -
     - 19,469 in all
     - 46,530
   * - lane
     - partial products (``cov_lane_products``)
     - 3
     - 1,156
     - 0
     - 3,468
   * - lane
     - product reduction, 34 rows (``cov_lane_csa``)
     - 3
     - 1,230
     - 0
     - 3,690
   * - lane
     - area reduction, 6 rows (``cov_lane_csa``)
     - 1
     - 201
     - 0
     - 201
   * - lane
     - own logic (``cov_lane``)
     - 1
     - 18,020
     - 2,993
     - 18,020
   * - lane
     - units, summed
     -
     -
     - 2,993 in all
     - 25,379
   * - lane
     - synthesis of the lane
     -
     -
     - 2,993 in all
     - 22,926

The top's own logic is five tie cells on ``scan_out[20:16]``. Summed over
their instances, the units alone come to 2.6% more than the top's synthesis
(47,761 against 46,530), because a unit alone keeps logic that synthesis of
the whole top removes across the unit's ports. That part moves from one
synthesis of the top to the next: release 1.0's came to 46,826 cells, 680
more than release 1.1's, although only the APB block changed, by 92 cells. The same target counts the
registers of each unit in the top's flat netlist by instance path, since
register names keep it. They match the units alone except in the input
stage, which has 1,872 registers alone and 1,856 in the top. The binner reads
only bits [15:2] of each upper bound, so the top drops the two low bits of
the upper x and y bounds of the four records (16 registers).

In the lane the difference is larger. The products and the reductions come to
7,359 cells when synthesized apart. Inside the lane, where they are
synthesized together with the logic around them, they take 4,906 cells
(22,926 less the 18,020 of the lane's own logic, if that logic keeps its
size). The level figures are the ones to plan with.

Lane rows
~~~~~~~~~

The requirements accept 4 to 8 sample rows per lane and cycle. With
``ROWS = 8`` the lane tests all 64 samples of its tile at once, so it takes
one record every cycle, whatever the record's shape, at the fixed
``LANE_LATENCY`` of 5 and without ever stalling the dispatcher. This is the
rate that the credit loop and the throughput targets assume. With
``ROWS = 4`` a record whose box spans both row halves of its tile takes two
cycles, so the lane's rate would depend on triangle shape. At ``ROWS = 8``
the lane is 22,926 cells, near the estimate of 24,000 per lane. ``ROWS = 4``
was not built, so its size is not measured.

Top size
~~~~~~~~

The top is 46,146 cells against a first estimate of 16,000. Most of it is in
the eight merges and the drain, which take 29,314 cells when synthesized alone
and hold 12,642 of the top's 19,438 registers. The other units come to 18,203
cells alone.

A merge must hold every record of its lane's credit loop (dispatch register,
lane, merge register, pixel write and credit return), which takes
``MERGE_DEPTH = LANE_LATENCY + 5 = 10`` cycles. A lane that takes one record
a cycle therefore needs ten entries, the head register and nine queue
entries. Each holds a record's 64-bit visible mask, 16-bit index, 3-bit slot
and batch-end marker, 84 bits. The merge's registers add up to the
synthesized count:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Merge storage
     - Registers
   * - queue and head, 10 x 84
     - 840
   * - bank write address, data, mask and enable
     - 136
   * - first-write bits
     - 128
   * - drain read path (request stages, address, read data)
     - 79
   * - control (head valid, pending pixels, pointers, count, credit, done)
     - 32
   * - one merge
     - 1,215

Eight merges have 9,720 registers, 6,720 of them in the queues, and take
8 x 2,933 = 23,464 cells.

The drain's credit loop (request, bank read, merge data register, drain input
register, buffer, output register and credit update) is ``CREDITS = 7``
beats. Its output buffer therefore holds ``CREDITS - 1 = 6`` beats of 256 bits
(1,536 registers) ahead of the 256-bit output register. The beat assembly
holds the returning word and three earlier pixels for each of the four bank
positions, 4 x 4 x 64 = 1,024 registers. With 106 registers of control and
read requests, that is 2,922 registers, as synthesized, in 5,850 cells.

Both stores are sized by the rate, so the top's planned size is corrected to
the measured one rather than cutting them. It lies under the 48,000 cells
that sign-off allows the top.

Floorplan and power
-------------------

The top is a 1.6:1 rectangle with its long edge south, against the shading
cluster. Its size followed from 53% starting utilization, counted as standard
cell plus macro area (lanes at their outline) over core area, on release 1.1's
netlist, and the outline stays fixed at that size; the lanes are sized from
58%. The eight lanes stand in one row along the north edge, lane 0
at the west, with plain channels of at most 10 um between them. Below each
lane pair is its slice: batch SRAMs A_k and B_k with their pins facing a
shared write and read mux, and the two lanes' banks and merges. The south band
holds the input registers in a row under their pins, the binner west of
centre, and the drain and output registers under the output pins in the east.
Lane pins sit on the lane's south edge. The measured outlines are in the run
records.

Lanes use M1 to M5 and bring their supplies out on M5. The top routes signals
up to M7 and builds its mesh on M8 and M9. The 2.5% static IR limit per rail
is shared as 1.0% inside the lane and 1.5% at the top, because the drops add.
The top counts 4.0 mW for each batch SRAM and 1.5 mW for each bank on top of
their Liberty power, and each lane with its own routed power under the
workload.

Spare cells and the revision code
---------------------------------

Both levels carry spare cells, so that a fix found after the base layers are
frozen can be made in metal and vias alone. The flow places them after the
first global placement (not the RTL), so synthesis, the cell counts of the
limits and the equivalence with the RTL see the design alone. A group holds
the cells that ECOs usually need, at drives that can carry a few hundred
microns:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Per group
     - Use
   * - INVx2, INVx4
     - 3, 1
     - inversions, a strong inverting driver
   * - BUFx4
     - 2
     - a driver for a long new wire
   * - NAND2x2, NOR2x2
     - 3, 3
     - gating and clears
   * - AOI22x1, OAI22x1
     - 1, 1
     - two-level logic
   * - AO22x2
     - 2
     - a two-way select (the library has no MUX2)
   * - XOR2x2
     - 1
     - compares and toggles
   * - SDFHx1
     - 2
     - state, the design's own scan flop with its scan multiplexer
   * - TIELOx1, TIEHIx1
     - 1, 1
     - the group's tied-low inputs, and a spare 1

Every cell is RVT. The groups stand on a regular grid over each level's core,
at the grid points or on the nearest free rows within half a pitch where a
macro, a blockage or a fence covers the point. Where no free rows lie within
half a pitch, the point takes no group; at the top these are the points over
the lanes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - ``cov_lane``
     - ``cov_engine``
   * - Grid
     - 3 x 6, 15.5 x 21.6 um
     - 12 x 7, 39.2 x 42.0 um, the lower four rows used
   * - Groups, cells
     - 18, 378
     - 48, 1,008
   * - Farthest register from a group
     - 13.3 um
     - 28.5 um

Every input of a group is tied low by the group's TIELO. The logic cells and
ties are dont_touch, so repair neither resizes nor removes them. The spare
flops take the core clock at placement, so the tree builder balances them
with their neighbours and an ECO never has to touch a clock net. They are not
dont_touch, because a dont_touch sink stops the tree builder. Their D, SI and
SE are tied low, so they stand outside the scan chains and hold 0. All
spares at the top are on ``clk``, none on ``pclk``.

The REVISION register (APB registers) is the one piece of RTL that exists
for a mask revision. Each bit has a TIELO and a TIEHI in ``cov_revision``,
kept through synthesis by keep attributes and through layout by dont_touch,
and the bit's wire starts at one of them. The 64 cells stand in one block of
8 rows beside the APB block, bit 0 at the south-west corner. A new code moves
a bit's loads from one tie cell to its twin, which changes wires and vias
and no cell (V1 to M5 in the trial of the integration notes, section ECOs).

1.25 GHz speed grade
--------------------

The accelerator's next part runs its shading clusters at 1.25 GHz (800 ps),
and the speed grade is the same engine closed at that clock. Its levels are
``cov_lane_1250`` and ``cov_engine_1250``. They keep the modules and ports of
``cov_lane`` and ``cov_engine``, the behaviour at every port, REVISION
0x0C0E0101, ``ROWS = 8`` and all 16 memories, and the top keeps the outline,
pin shapes and pin order of the 1.125 GHz top, so the grade drops into the
same place of the accelerator's floorplan. The 1.125 GHz engine stays as
release 1.1 built it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target of the grade
   * - Core clock
     - 800 ps at SS, 0.63 V, 100 C with 5% OCV; hold at SS, TT and FF;
       27 ps setup and 8 ps hold uncertainty
   * - ``pclk``, shift
     - 10 ns each, as in the 1.125 GHz engine
   * - Stream ports
     - 356 ps input and 400 ps output delay, the cluster's own delays, which
       don't shrink with the period
   * - Other ports in ``func``
     - 400 ps each way; APB 5 ns each way
   * - Lane latency
     - constant, at most 13 cycles, on the routed lane
   * - Stage balance
     - every internal stage of the routed lane between 0 and 160 ps of
       setup slack (20% of the period)
   * - Lane fanout, SLVT
     - at most 24 loads per register; at most 32% SLVT cells per level
   * - Static IR
     - 1.0% in the lane, 1.5% at the top, 2.5% per rail in all, at
       1.25 GHz activity
   * - Throughput, drain
     - 4000 triangles per kcycle in the balanced workload; 256 cycles per
       region
   * - Outlines
     - top 473.04 x 298.62 um with the 1.125 GHz pins; lane at most
       6,900 um2 in the top's lane row, starting utilization near 58%

Sources and build
~~~~~~~~~~~~~~~~~

The files that differ from the 1.125 GHz engine are in ``rtl_1250``, with a
package of the same name ``cov_pkg`` whose ``LANE_LATENCY`` is 6. Every other
file is the release's own. The grade is chosen by its file set, never by a
parameter, and ``grade_1250.mk`` lists each file of both levels, as do the
grade's design descriptions. ``make GRADE=1250`` builds the grade into
``build/cov_lane_1250`` and ``build/cov_engine_1250`` from its own
constraints, flow settings and sign-off configurations, which carry the
suffix ``_1250``. A check in CI holds every input of the 1.125 GHz build to
the hashes of release 1.1 and fails on any other file in the folders that its
file lists read.

Budget of the 800 ps period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget comes from the routed layouts of release 1.1, timed at 800 ps with
the grade's constraints and sign-off's extraction at SS. In the lane a stage
costs 155 to 163 ps before any logic: clock to output 70 to 87 ps, setup 18
to 33 ps, uncertainty 27 ps and 17 to 34 ps of skew and clock derate. About
640 ps of logic and wire therefore fits at zero slack. Each of the release's
five stages holds 689 to 701 ps, which misses by 47 to 56 ps:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - Stage (release)
     - Slack (ps)
     - Logic (ps)
     - OCV (ps)
     - Worst path
   * - s1 to s2
     - -46.9
     - 686.8
     - 47.6
     - 17-bit subtract of an edge coefficient
   * - s2 to s3
     - -55.8
     - 695.5
     - 50.8
     - operand fanout, partial product, eight 3:2 levels
   * - s3 to s4
     - -55.9
     - 697.9
     - 47.3
     - 34-bit add of D
   * - s4 to s5
     - -55.7
     - 691.7
     - 54.4
     - winding negation of A, then 3A, 5A and 7A
   * - s5 to s6
     - -52.3
     - 684.0
     - 53.7
     - 3:2 level, 22-bit sign, covered mask

Synthesized at 650 ps, the product stage stays about 100 ps behind every
other stage, so it is the one to cut. Six stages of about 580 ps each give
about +60 ps, and a seventh would leave every stage near the 160 ps edge of
the band.

At the top, the release misses by 26.6 ps (59 endpoints). The worst classes
are the input stage's own paths (-26.6 ps, 734 ps of logic), counters into
the APB block (-22.4 ps), the binner's ready into the input stage (-16.0 ps,
738 ps of logic in one combinational chain from the bin manager to
``tri_ready``), the merges (-5.9 ps) and ``cov_ready`` into the drain. No
clock plan gives those paths back 27 to 50 ps, so they are re-pipelined.

Lane pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

``LANE_LATENCY`` is 6, so ``MERGE_DEPTH`` is 11.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - s1
     - input port registers
   * - s2
     - relative vertices, A and B, with a second register of bits 0, 15 and
       16 of every operand for the upper half of the products
   * - s3
     - partial products and six of the eight 3:2 levels, to four rows of 34
       bits per edge
   * - s4
     - the last two 3:2 levels and the add of D
   * - s5
     - sum of the three D (winding and zero area), -D, -A and -B, the
       top-left increment for either winding, and the range tests on bits
       33:23
   * - s6
     - C' chosen and clamped, A and B chosen, the column offsets ``i*A``, and
       one row base ``C' + j*B`` per row and edge (a 22-bit add each)
   * - s7
     - sample sign of row base plus column offset, covered masks, output
       port registers

With a sixth stage, the row-base add that the 1.125 GHz lane folds into every
sample test as a 3:2 level moves into s6: 21 adders of 22 bits replace 192
counter rows, and the lane shrinks from 22,926 to about 20,500 cells. Bits of
the four product rows that are zero for every operand get no register. The
covered masks are cleared by a register of the reset, one cycle late, so that
the reset port reaches none of their clock gates, which sit early in the
tree. A reset lasts at least 8 cycles, so the masks are clear when it ends.

Every operand bit of stage 2 reaches 17 partial products. Release 1.2 gave
each operand a second register for the upper half of the products. As
synthesized, only bits 0, 15 and 16 of an operand then exceed 24 loads (25 to
33 with the scan chain), so since release 1.3 only those bits have a second
register, 36 in place of 204, and no other bit reaches more than 24. The
offsets of columns 2, 4 and 6 end in one, two and one zero bits, which get no
register.

Top units of the grade
~~~~~~~~~~~~~~~~~~~~~~

Seven units of the top are re-pipelined or retimed. None adds a cycle to a
credit loop, the drain keeps 7 credits, and the throughput and drain figures
are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - input stage
     - each port register has its own vertex compares and rounding, and the
       head select follows them; ``tri_valid`` only selects between
       precomputed counts and readies, and the free port register follows
       ``tri_data`` while ``tri_ready`` is high
   * - binner
     - per lane pair, whether a record touches the pair and its first and
       last tile there; a skid register behind the output register, whose
       empty flag is the binner's registered ready
   * - bin manager
     - walks from registered bounds with a last-tile flag; BIN_LIMIT and
       BIN_LIMIT - 1 are registered, so a new limit acts one cycle later
   * - APB core
     - each counter adds its event to its low byte, and a carry loads the
       upper part from a register that already holds it plus one; the upper
       part and its successor are clocked only on a carry, a reset or a clear
   * - merge
     - the queue's empty flag has a register of its own, the first-write
       lookup uses the merge's own registered read address, and the bank is
       read on every drain read; the first-write bits sit in eight groups of
       16 words by the word's upper address bits, each clocked only in a
       cycle that resets, sets or clears one of its bits
   * - drain
     - ``cov_ready`` selects between precomputed credit and issue values, and
       read requests come from registers near each bank
   * - front end
     - the new ports of the binner and bin manager

Clock plan
~~~~~~~~~~

In release 1.1 the top's registers see 451.8 ps of insertion at SS, of which
a lane's own tree is 251.7 ps, and the worst top paths share only 208 to 294
ps of it (54%). Each unshared picosecond costs 5% late on the launch side and
5% early on the capture side, and the cells' pin capacitance ranges part the
early from the late arrival by about as much again. The top balances its
registers against each lane's pin plus the lane's own tree, so the lane's
tree sets the top's too. The grade's lane builds its tree from strong LVT
buffers alone (BUFx12f, BUFx16f, BUFx24, with a BUFx24 root) and takes
ICGx2 LVT clock gates in place of the RTL's ICGx1 before the tree is built,
so that a gate drives its leaves without a buffer level behind it. On the
grade's placement that cut the lane's insertion at SS from 235 to 188 ps and
its tree buffers from 282 to 166. The top's tree takes the same buffers and
keeps its 30 ps skew bound. A common padded trunk for the top was tried in
the tree step and left out: it raised the shared depth but added 33 to
106 ps of insertion. ``make clock-paths`` measures insertion, skew and, for
the worst paths, the shared depth and the derate of the unshared parts.

For power, the lane takes BUFx10 at the leaves, with half the input
capacitance of BUFx12f, and the top BUFx8 or BUFx10 as each cluster's load
asks, with up to 30 registers in a cluster. The top swaps its 249 ICGx1
gates for ICGx4 before the tree, so that each gate drives its leaves without
the BUFx24 that the builder put behind it. Once the tree stands, the top's
scan chains are ordered by the net that clocks each register (below), and
the memories are clocked 70 ps ahead of the registers' mean instead of 25
ps.

Flat timing counts each input port from the register nearest the mean of
all registers, whose clock arrives 35 ps before that of the dispatch
register behind ``scan_in[19]`` at FF, so one buffer after that port left
the register's scan input with less flat hold than the grade asks for
(+4.4 ps against +5 ps). The routed top takes a ``BUFx2`` before that scan
input in a timing ECO after detailed routing
(``flow/cov_engine_1250/route_eco.tcl``), which places the new cell with
every other cell held and routes only its two nets; it adds 16.7 ps at FF.

Power plan of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's grade draws 229.5 mW at TT in the balanced window, with each
lane at 8.81 mW in its ``sustained`` case. ``make GRADE=1250 power-tables``
splits sign-off's figure of each level by group, by unit and by clock gate,
and the figures below are its tables of release 1.2 (run power-1). Less the
lanes (8 x 8.81 mW), the memories' Liberty power (82.85 mW) and their
allowances (44.0 mW), the top's own cells draw 32.15 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Group (mW, release 1.2)
     - Lane
     - Top's own cells
   * - clock tree buffers
     - 3.08
     - 10.11
   * - clock gates
     - 0.20
     - 0.21
   * - register clock pins (estimate)
     - 4.88
     - 11.31
   * - registers, other power
     - 0.20
     - 2.50
   * - logic from synthesis and repair
     - 0.40
     - 7.82
   * - of which hold buffers
     - 0.06
     - 2.47
   * - spare cells
     - 0.06
     - 0.20
   * - total
     - 8.81
     - 32.15

The targets are 8.2 mW for the lane and 85% of 32.15 mW, 27.33 mW, for the
top's own cells, with the same workloads, window and allowances. The
memories' clock pins stay clocked as in release 1.2, because the kit's
stand-in memories charge every clock edge whatever their enables do.

In the lane every stage gate is open in 99.7% of the window's cycles, since
the ``sustained`` case sends a record every cycle, and only the covered masks
are gated (one slot in eight). Nearly all of the lane's power is the clocking
of its 3,669 registers, about 2.2 uW each with their share of the tree, so
only fewer registers or a cheaper tree can pay there. Gating by valid or
isolating the sample operands saves nothing in this case. At the top the
window delivers 37% of the clock's edges: the merge queues, the skid
register and the drain sit behind closed gates, while the input stage, bin
manager and dispatcher load every cycle. What remains is clocked without
need (the 1,024 first-write bits and the counters' upper parts), the tree
itself, and the hold buffers, which switch with the data.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - Measure
     - Level
     - Expected saving, from the tables
     - Cost
   * - ICGx4 in place of ICGx1 before the tree, so that a gate drives its
       leaves without the BUFx24 behind it
     - top
     - the buffer at the head of each of the 179 gated branches (159 of
       them BUFx24), about 1.0 mW of tree, and a level of insertion there
     - none in area; the gates' own power rises a little
   * - BUFx10 leaf buffers in the lane, BUFx8 or BUFx10 at the top, with a
       half and a third of the input capacitance of BUFx12f
     - both
     - lane 0.2 mW, top 1.0 mW of tree
     - a few ps of insertion
   * - first-write bits in eight gated groups of 16 words
     - top
     - 7/8 of the 1,024 bits' clock pins, 1.3 mW less 64 gates
     - 64 gates; the enable follows the write address
   * - counters' upper parts clocked on a carry
     - top
     - 288 registers, about 0.4 mW
     - 6 gates
   * - scan chains ordered by clock net after the tree
     - top
     - shift-mode hold buffers on 11,119 scan inputs; they switch with the
       data, which is quiet in the window, so about 0.2 mW
     - longer scan wires; hold margin gained
   * - memories 70 ps ahead of the registers instead of 25 ps
     - top
     - the hold buffers at the memory inputs, 2,782 of them switching with
       the write data, about 1.2 mW
     - 45 ps of the memory inputs' 156 ps of setup at SS
   * - a second stage-2 register only for the operand bits that exceed 24
       loads from one (bits 0, 15 and 16), and none for the zero bits of
       three column offsets
     - lane
     - 192 registers, about 0.42 mW
     - longer paths into the products, repaired with the setup margin
   * - LVT scan flops swapped for RVT after routing wherever every path
       through them keeps the 20 ps setup margin that repair aims at
     - lane
     - about 0.1 mW (a trial on release 1.2's lane swapped 1,628 of 1,667)
     - setup slack down to the margin; hold improves

The expected savings add up to 0.72 mW in the lane, to 8.09 mW against 8.2
mW, and to 5.3 mW at the top, to 26.9 mW against 27.33 mW. Measures that act
outside the window were left out: the banks' drain reads and the output
register work only in a region's drain, and the input port registers take a
beat in every window cycle. Booth-recoded products, which would drop the
second register of every stage-2 operand, were tried and rejected: the
recoded operands' digit selects left 36 registers of stage 2 over 24 loads
(52 at most). Leaving A and B unnegated, and reading the winding at the
sample test, saved the 102 registers of -A and -B, but the registers of A
and B then fed the multiples in stage 6 directly and 28 of them exceeded 24
loads (40 at most), so it was taken back. The run records give the measured
savings of each measure.

Spare plan of the grade
~~~~~~~~~~~~~~~~~~~~~~~

In the grade's top, the groups stand on a grid of 12 x 4 over the core below
the lane row (about 39 x 43 um), since the lanes take none. A group holds the
two flops of the 1.125 GHz mix and one more for every four control registers
nearest to it, up to eight. A control register counts once however wide it
is, and control registers are those with a reset and the synchronizers. The
added flops stop at 1.85% of the cells after global placement, because repair
then removes about 5% of the cells and the spares may come to at most 2%. The
floorplan check gives each unit's farthest control register from a spare flop
and holds it to 30 um. On release 1.1's placement this rule put seven flops
beside the APB synchronizers, and an ECO that needs three flops there finds
them within 4.8 um, where the 1.125 GHz plan reached 34.5 um. In the grade's
top the 48 groups hold 131 flops (1,043 cells, 1.72% of the placed cells),
eight of them within reach of the APB synchronizers. The lane keeps the
1.125 GHz plan, whose flops are spread as evenly as its registers.

Tall-outline derivative
-----------------------

A second accelerator floorplan puts each engine east of its shading cluster
instead of north of it. The derivative ``cov_engine_tall`` is the 1.125 GHz
engine of release 1.1 with the same function, RTL, top netlist, lanes and
constraints, in a portrait outline whose long west edge abuts the cluster.
Only the floorplan, pins, power grid, clock tree and closure are new, and no
input of the 1.125 GHz build or of the 1.25 GHz grade changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivative
   * - Netlist
     - synthesized in its own folder from the release's sources and top
       constraints, and equal to the release top's netlist byte for byte
   * - Lanes
     - eight instances of the released ``cov_lane``, read from the 1.125 GHz
       build; the abstract is the released one with ``SYMMETRY X`` added, so
       that the south row can be mirrored
   * - Constraints
     - the release's top SDC, with the same clocks, modes and port budgets
   * - Outline
     - 1:1.6 portrait, the long west edge against the cluster, 53% starting
       utilization, die at most 141,500 um2, height over width 1.58 to 1.62
   * - Pins
     - both streams on the west edge on M4, the cluster's bit order with the
       least significant bit first from the north, input bus then output;
       APB, resets, clocks, scan and ``test_mode`` on the east edge on M6
   * - Layers
     - signals to M7, supply on M8 and M9; lanes M1 to M5 as released
   * - Static IR
     - 1.5% per rail at the top and 2.5% in all, read at each lane row's
       middles
   * - Spares and REVISION
     - the release's spare plan; REVISION reads as released

Outline and rows
~~~~~~~~~~~~~~~~

The outline was sized from release 1.4's netlist as for the release, and
stays fixed at that size: 9,699 um2 of cells
with every flop counted as its scan flop, and 63,744 um2 of macros with the
lanes at their outline, at 53% give a core of 138,581 um2. With the height
1.6 times the width, snapped to sites and rows, the core is 294.300 x
470.880 um. Margins of 2.16 um on the pin edges (west and east) and 1.08 um
on the others keep the supply straps off the pins, so the die is 298.620 x
473.040 um, 141,259 um2, with a height over width of 1.584.

Lanes can't be turned, because their layers have fixed preferred directions,
so their 47.682 x 131.760 um outline allows two rows of four and no column.
The rows stand at the east, flush with the core's east edge, four columns of
47.682 um with channels of 9.99 um, 220.698 um in all. Column k holds lane
2k in the north row, as released with its pins on its south edge, and lane
2k+1 in the south row, mirrored (FS) with its pins on its north edge, so both
rows face the band between them. That leaves a west strip of 73.548 um.

The height of each row is set by the lanes' pins and the mesh:

- A lane's M5 pins sit inside the lane's obstruction on M4 and M5, so the
  router reaches them by V5 from an M6 track. In the release that track
  crosses each pin 52 nm in from the lane's edge. The north row keeps the
  release's pin-edge phase (0.156 um in the 0.192 um period of the M4 and M6
  tracks), as high as the core allows: y = 340.188 um.
- The drop analysis draws each lane's current at its middle, and the M8
  pairs repeat every 10.8 um. The south row stands 31 mesh pitches lower, so
  that both rows' middles sit on an M8 pair, and then 8 nm higher, so that an
  M6 track again crosses its mirrored pins 52 nm inside: y = 5.396 um. With
  the mesh pitch alone the track fell 44 nm inside and no pin of the mirrored
  lanes had an access point.

The band between the rows is 203.032 um high. Two slices of the released
shape (a register band and an SRAM under each row) need 216 um, so the eight
batch SRAMs stand in one row along the band's middle (y 196.56 to 280.56),
pair k in column k with A mirrored to face B across the 20.034 um mux. A pair
is 53.474 um wide, 5.8 um wider than a lane, so it ends flush with its
lanes' east edge and reaches into the channel or the west strip. Each lane's
bank stands between the SRAM row and its own lane, over or under SRAM A,
mirrored so that its pins face the column's middle. That leaves register
bands of 23.6 um (north) and 22.7 um (south) along the lanes' pin edges for
the dispatch and merge registers. A bank's M4 pins have clean access only
where its east edge lies 32 nm east of an M5 track, so the banks' origins sit
at 0.324 um in the 0.432 um period of sites and M5 tracks.

The strip of 4.3 um under the south row takes no cells: its rows are removed
before the taps. The west strip holds the input registers in a fence beside
the ``tri_data`` pins in the north, the output registers in a fence beside
the ``cov_data`` pins in the south, and the binner, the bin manager's append
side and the drain between them. Placement puts the drain's and bin
manager's registers that face the band at the strip's east side on its own.
No register is added on the hops between the strip and the band: the
netlist is the release's, and the drain's read loop is sized by its seven
credits, so one more stage would take a region's drain to about 293 cycles.

Pins
~~~~

``scripts/pin_order_tall.tcl`` writes the pin-order file
``constraints/cov_engine_tall.pins``. The west edge holds ``tri_data[0]`` at
the north to ``tri_data[511]``, then ``tri_valid``, ``tri_ready``,
``cov_data[0]`` to ``cov_data[255]``, ``cov_valid`` and ``cov_ready``, 772
pins on M4 at a spacing of 0.488 um. The east edge holds, from the north,
the resets, ``test_mode`` and ``pclk``, the scan pins of the north row's
lanes, two of the top's chains, the APB inputs, ``clk`` at mid-edge, the APB
outputs, ``scan_en``, the top's other chains and the scan pins of the south
row's lanes, 129 pins on M6 above the lanes' layers. A lane's scan ports
feed its pins with no register between, so their pins are drawn level with
the lanes' pin edges as far as the order allows.

Power grid
~~~~~~~~~~

The grid is the release's: M1 and M2 rails joined to M5 straps, M6 and M7 up
to the M8 and M9 mesh, whose M9 straps are the supply pins, and macro grids
over the lanes, SRAMs and banks. The M8 pairs start from one centred on the
north row's middle, so a pair also lies on the south row's middle. The M7
straps and their vias are cut out of a band from 2 um outside to 4 um inside
each lane's pin edge, which is the south edge of a north-row lane and the
north edge of a mirrored one. The lanes' own M6 stripes are laid from each
lane's lower edge and end with a single stripe across its upper edge, which
in a mirrored lane covered every pin, so M6 stripes and their vias inside
that band go too.

Clock and scan
~~~~~~~~~~~~~~

``clk`` enters at the middle of the east edge, beside the band. The tree and
the memories' early clock follow the release's plan (skew bound 30 ps,
memories 25 ps ahead of the registers' mean arrival), and the insertion is
reported against the release's 451.8 ps. Scan is as released: four chains on
``clk`` and one on ``pclk``, each starting and ending at the north end of its
share of the core, with the scan ports on the east edge.

Spares
~~~~~~

The release's group stands on a grid of 7 x 11 over the core (42.0 x
42.8 um). Grid points on the lanes and memories take the nearest free rows
within half a pitch, or no group: the 30 points over the lanes take none, so
47 groups remain in the west strip and the band. A grid of 7 x 12 gave 54
groups, 2.14% of the placed cells against at most 2%.

64-bit-memory derivative
------------------------

A second accelerator product is built with a memory set that offers
single-port SRAMs at most 64 bits wide and two-port register files at most 64
words deep. The derivative ``cov_engine_m64`` is the 1.125 GHz engine of
release 1.1 with the same function, lanes, constraints, pins and pin order,
rebuilt over the kit's ``fakeram_256x64`` and ``fakeregfile_64x64``. Only the
two memory wrappers, the outline that follows from the new macros, the
floorplan, power grid, clock tree and closure are new, and no input of the
1.125 GHz build, the grade or the tall outline changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivative
   * - RTL
     - the release's sources, read where they are, but for ``bin_sram`` and
       ``cov_bank``, whose wrappers of the same names and ports are in
       ``rtl_m64``
   * - ``bin_sram``
     - two ``fakeram_256x64`` under one address, enable and write, one
       holding entry bits [63:0] (``u_macro_low``), the other [127:64]
       (``u_macro_high``)
   * - ``cov_bank``
     - two ``fakeregfile_64x64`` split by depth: word address bit 6 picks the
       half (``u_macro_0`` for words 0 to 63, ``u_macro_1`` for 64 to 127),
       a write enables one half, a read enables the addressed half, and the
       read data return through a 2:1 mux whose select is address bit 6
       registered with the read (``read_half``)
   * - Memory models
     - the project's own, in ``macros_m64``
   * - Lanes
     - eight instances of the released ``cov_lane``, read from the 1.125 GHz
       build
   * - Constraints
     - a copy of the release's top SDC that differs only in the memories'
       names on the 10% derate of their typical-only views; the same clocks,
       modes and port budgets
   * - Outline
     - 1.6:1 with the long south edge against the cluster, 53% starting
       utilization, die at most 144,800 um2, width over height 1.58 to 1.62
   * - Pins, layers
     - the release's pin edges and pin-order file; signals to M7, supply on
       M8 and M9
   * - Static IR
     - 1.5% per rail at the top and 2.5% in all, read at the lane middles
   * - Spares and REVISION
     - the release's spare plan; REVISION reads as released

The other release files that name the memories (the common sign-off file, the
memory clock-lead hook, the hand-off timing script and the balanced-window
checks) have copies of the derivative's own that differ only in those names.
The window checks count a bank's writes at ``cov_bank``'s write enable,
because one half of a bank is idle in every cycle. The synthesized top keeps
no ``cov_bank``, so on the netlists the check counts a bank as written when
either half's enable is set.

Wrappers
~~~~~~~~

At its ports each wrapper behaves exactly as the released one. The SRAM's
halves see the same address, enable and write, so each 64-bit half holds and
returns its half of every entry. The bank needs more care, because each
fakeregfile holds its read data until its next read. A read enables only the
addressed half, which loads its output register, and ``read_half`` takes
address bit 6 in the same cycle. Until the next read both halves and
``read_half`` keep their values, so the mux keeps returning the word of the
last read, as the released register file does. A write enables only the half
that holds the word, with the full data and mask. As released, a read and a
write to one word in one cycle never meet, and read data are never used
before the first read after reset.

The bank's read path gains the mux after the macro's clock to data (218 ps,
typical view, derated 10%), and ``read_half`` is the only register that the
derivative adds. The SRAM halves share their 10 address and control pins, so
those nets carry twice the load.

Outline and slices
~~~~~~~~~~~~~~~~~~

The outline was sized by the release's outline script on release 1.5's
netlist, and stays fixed at that size: 9,773 um2 of cells, every flop counted
as its scan flop, and 65,242 um2 of macros with the lanes at their outline.
The bank halves add 1,498 um2 of macro area against the release, and the
read muxes about 74 um2 of cells. At 53% the core is 475.902 x 297.540 um,
and with the release's margins the die is 478.062 x 301.860 um, 144,308 um2,
with a width over height of 1.584.

The floorplan is the release's. The lanes stand in one row along the north
edge, lane 0 at the west, with channels of 9.99 um. Below each lane pair is
its slice: SRAM A_k mirrored to face SRAM B_k across the 20.034 um mux, and
each lane's bank outside them under its own lane, its pins turned away from
the SRAMs.

- A batch SRAM's two halves stand one on the other in the released SRAM's
  column, the entry's low bits below. Side by side, the outer half's pins
  would face the inner half's blockage, and a slice of two such pairs with
  channels would not fit a lane pair's 115.3 um pitch. The halves stand two
  M4 pitches (96 nm) apart: the upper half's lowest pin lies 48 nm above its
  edge, and abutting the lower half it left an M4 spacing fault at each of
  the eight upper halves. The column is 84.096 um high.
- A bank's halves stand at a pitch of 28.08 um (13 steps of 2.16 um), so
  that both halves' M4 pins lie on the M4 tracks. At the register file's own
  height of 28.0 um the upper half's 208 pins would lie 16 nm off them.
- Every memory's origin lies on the 48 nm pitch of the M4 tracks (the lower
  SRAM halves and the banks on the 2.16 um grid, the upper SRAM halves
  42.096 um above the lower ones), so every memory pin lies on an M4 track.

The taller core moves the lane row up by 3.07 um. Its start and its pin edge
keep the release's phases: the row starts at 0 um in the 0.432 um period of
sites and M5 tracks, and the lanes' pin edge lies at 0.156 um in the
0.192 um period of the M4 and M6 tracks, which puts it 0.168 um under the
core's top edge. Off those phases the router found no access point on 1,832
lane pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Band
     - Derivative (um)
     - Release (um)
   * - Lane row
     - y 167.772 to 299.532
     - y 164.700 to 296.460
   * - Register band under the lanes
     - 25.356 over the SRAMs, 27.452 over the banks
     - 24.540, 25.260
   * - SRAM columns
     - y 58.320 to 142.416
     - y 56.160 to 140.160
   * - Bank halves
     - y 84.240 to 112.240 and 112.320 to 140.320
     - y 105.840 to 139.440
   * - South band
     - 56.160
     - 54.000

Power grid
~~~~~~~~~~

The grid is the release's, with the M8 pairs started from the lane row's
middle, the SRAM halves' M7 straps as dense as the released banks', and M6
and M7 over the bank halves twice as dense as the released banks'. The kit's
memory views charge 1.345 pJ on each edge of each clock pin whatever the
macro's size or enables, about 3.0 mW a pin at 1.125 GHz, so the memories'
own power doubles with 48 clock pins against 24. With the allowances of 2.2 mW
for each SRAM half (half the 128-bit macro's 4.0 mW for half the bits, and a
tenth of that again for the decode and control that each macro keeps) and
1.0 mW for each register-file half (two thirds of the 128-word file's 1.5 mW,
counted for both halves though one is written in a cycle), a slice draws about
two thirds more than the release's. A 64-bit SRAM half draws its own clock
pin's charge on half the released SRAM's area, so its M7 straps repeat every
3.0 um as over the banks, where the release had 5.4 um over the SRAMs. The
drop analysis draws each lane's current at its middle, so the M8 pairs start
from the lane row's middle (y 233.652 um), taken from the placed lanes.
A 64-word half draws both of its clock pins' charge and its allowance on
28 um of height. With the released banks' grid (M6 pairs every 5.4 um, M7
pairs every 3.0 um) the lower halves' drop reached 1.52% on VDD, so their
M6 pairs repeat every 2.7 um and their M7 pairs every 1.5 um, which brought
the top's drop to 1.20% on VDD and 1.31% on VSS. Gating the memories'
clocks would cut a charge that a real memory with its enable low does not
draw, so it is not done, as in the release.

The core's M7 pairs, every 21.6 um, stop at each bank column, and the rows
beside a bank end 2.16 um short of it, past a core M5 strap that can lie up
to 5.4 um inside them. The bank halves' pins, write registers and hold cells
crowd those rows' last microns, and with the input stage's repair the drop
there reached 1.55% on VSS (release 1.7's layout). Each side of a bank
column therefore takes an M7 pair 0.6 um inside the rows where no core M7
strap lies within 6 um of their end (7 pairs), and an M5 pair 1 um inside
the rows' end where the core M5 straps of both nets do not lie within
1.5 um (12 pairs). The top's drop then peaks on the banks themselves, at
1.06% on VDD and 1.14% on VSS (release 1.8's layout).

Clock and scan
~~~~~~~~~~~~~~

The tree and the memories' early clock follow the release's plan (skew bound
30 ps, memories 25 ps ahead of the registers' mean arrival). The derivative's
own clock-lead hook finds the 48 memory clock pins by the halves' instance
names. The memories stay ungated as released. Scan is as released: four
chains on ``clk`` and one on ``pclk``, the scan ports on the north edge, and
the derivative's one new register, ``read_half`` of each bank, on a chain.

Spares
~~~~~~

The release's group stands on the release's grid of 12 x 7 over the core
(39.7 x 42.5 um), and the 36 grid points over the lanes take none, which
leaves 48 groups, 1,008 cells.

Compact derivative
------------------

The accelerator places sixteen engines, and the released top gives most of
its core to white space: its 53% starting utilization counts the lanes and
memories at their outlines, so its own 12,451 um2 of cells stand in about
75,000 um2 of core outside them. The next accelerator floorplan asks for the
engine in at most 85% of the released die. The derivative
``cov_engine_compact`` is the 1.125 GHz engine with the same function, RTL, synthesized netlist, lanes, memories, constraints, pins and
pin order, in a smaller landscape outline with its own floorplan, power grid,
clock tree, scan order, repair and closure. No input of the released levels,
the grade or the other derivatives changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivative
   * - Netlist
     - synthesized in its own folder from the release's sources and top
       constraints, and equal to the release top's netlist byte for byte
   * - Lanes, memories
     - eight instances of the released ``cov_lane``, read from the 1.125 GHz
       build; the release's 16 memories and models in the release's slices
   * - Constraints
     - the release's top SDC, unchanged
   * - Outline
     - 1.6:1 landscape with the long south edge against the cluster, die at
       most 120,070 um2 (85.0% of 141,259 um2), width over height 1.58 to
       1.62, whole rows
   * - Cell area
     - the top's own cells (sign-off's ``cell_area_um2``, standard cells
       without taps, fill and decap) at most 11,500 um2, 92.4% of the
       release's 12,451 um2
   * - Pins, layers
     - the release's edges and pin-order file; signals to M7, supply on M8
       and M9
   * - Static IR
     - 1.5% per rail at the top and 2.5% in all, read at the lane middles
   * - Spares and REVISION
     - the release's spare plan; REVISION reads as released

Outline
~~~~~~~

The outline is fixed rather than derived from a utilization: the core is
8,076 sites by 998 rows (436.104 x 269.460 um), and the release's margins
(1.08 um east and west, 2.16 um north and south) make the die 438.264 x
273.780 um, 119,988 um2, with a width over height of 1.601. Counted as the
release counts it, with 9,736 um2 of cells (every flop as its scan flop) and
63,744 um2 of macros at their outlines, the starting utilization is 62.5%.
Outside the macros the core keeps 53,769 um2, 72% of the release's, and the
cells cover 18.1% of it.

The lanes' row needs 8 x 47.682 um and seven channels. The widest channel
that keeps every lane at 0 um in the 0.432 um period is 7.614 um, because the
lane pitch of 55.296 um is then 128 periods. The row is 434.754 um long,
centred under the core's top edge from x 1.728 um. As in the 64-bit-memory
derivative, the row starts at 0 um in the 0.432 um period of sites and M5
tracks, and the lanes' pin edge lies at 0.156 um in the 0.192 um period of
the M4 and M6 tracks, here y 139.740 um, 0.120 um under the core's top.

Below each lane pair is the release's slice: SRAM A_k mirrored to face
SRAM B_k across the 20.034 um mux, and each lane's bank outside them under
its own lane, its pins turned away from the SRAMs. The SRAMs stand 24.03 um
or more under the lanes' pins on the 2.16 um memory grid, which gives the
bands below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Band
     - Derivative (um)
     - Release (um)
   * - Lane row
     - y 139.740 to 271.500
     - y 164.700 to 296.460
   * - Register band under the lanes
     - 25.500 over the SRAMs, 26.220 over the banks
     - 24.540, 25.260
   * - SRAM columns
     - y 30.240 to 114.240
     - y 56.160 to 140.160
   * - Banks
     - y 79.920 to 113.520
     - y 105.840 to 139.440
   * - South band
     - 28.080
     - 54.000

Each memory also keeps its x phase of the release's layout in the 0.432 um
period: SRAM A at 0 um, SRAM B at 0.054 um, the even lane's bank at
0.216 um and the odd lane's at 0 um. The release's rules with the narrower
channel put every bank 0.162 um off its phase, and the first route then left
2,655 violations, all on M4 at the banks' pin edges.

Power grid
~~~~~~~~~~

The grid starts from the grade's: M1 and M2 rails joined to M5 straps every
5.4 um, M6 pairs halfway between the M8 pairs, M7 under every M9 strap
(10.8 um) rather than every other one, the M8 and M9 mesh with the M9
straps as the supply pins, and the release's macro grids over the lanes,
SRAMs and banks. The M8 pairs repeat every 10.8 um from one centred on the
lane row's middle (y 205.620 um), and the lowest pair stands as low as the
M6 pairs half a pitch below it allow, at y 9.620 um. The first placement had
it a pitch higher, as the 64-bit-memory derivative's offset rule gives, and
its lowest 18 um of the south band had neither M6 nor M8: sign-off read
1.82% on VDD there, at the input stage's cells around x 155 um, and at most
1.1% elsewhere.

Clock, scan and hold
~~~~~~~~~~~~~~~~~~~~

The derivative takes the grade's measures in its own flow folder, reading the
grade's hooks where they are:

- Before the tree, each ``ICGx1`` is swapped for ``ICGx4``, which drives its
  leaves without a buffer level of its own.
- The tree takes LVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` with ``BUFx8``
  or ``BUFx10`` leaves of up to 30 registers, within a skew bound of 30 ps.
  A leaf's registers span at most 40 um: left to the builder, the span gave
  899 leaves on one placement and 1,359 leaves of about 12 registers on the
  next, whose tree took 136 um2 more.
- After the tree the scan chains are regrouped by the net that clocks each
  register, within each chain, so that a hop leaves its clock net once per
  group.
- The memories are then clocked ahead of the registers' mean arrival.

Hold into a memory binds at the fast corner. The memories' 55 ps of derated
hold and 8 ps of uncertainty against a flop's 33 to 48 ps of clock to output
ask for about 38 ps of lead at FF, and the tree's delays at FF are about 0.6
of those at SS. The hook moves each memory's leaf buffer up the tree, one
buffer at a time, and aims at 80 ps at SS on placement estimates. The
release's hook took a move back whenever it overshot its aim by more than
10 ps, so a pin stopped anywhere from 10 ps early to a whole buffer level
(20 to 35 ps at SS) late. With its aim of 25 ps the memories came out 11 to
16 ps ahead of the registers on the placed tree and about 5 to 10 ps on the
routed one (``make memory-lead``). The derivative's hook keeps a move when
it leaves the pin nearer the aim.

Hold repair after the tree and on the global routes may take the kit's hold
delay cells (``HB1xp67`` to ``HB4xp67``), which the flow's list of barred
cells keeps from every other repair. ``HB4xp67`` gives 35 ps at FF for
0.102 um2, 1.8 times the delay of a ``BUFx2`` (14 ps for 0.073 um2) for its
area. Hold against the stream inputs binds at every input register: the
input budget counts from a reference register's early arrival, and the
capture register's late arrival lies about 40 ps later at FF, so each input
bit needs three to five ``BUFx2`` or ``BUFx4``, about 2,700 cells in the
release. The port buffers and the nets from the pins stay as they are during
hold repair, so every input keeps a buffer at its pin and the delay cells go
behind it. The global-route step's stock repair would fix hold with
``BUFx2`` and ``BUFx4`` alone, so the derivative runs the same repairs in its
hook after global routing, with hold split off. Hold is repaired to 10 ps
past its limit, and on the global routes the setup slack over 15 ps goes to
area and power before hold repair: cells on those paths are sized down or
take a higher threshold.

Hold repair works on the global routes' estimates, which the extracted wires
beat: on release 1.7's layout 7,170 of the 7,265 hold cells had more hold
slack at FF than their own delay plus 10 ps. A timing ECO after detailed
routing (``flow/cov_engine_compact/route_eco.tcl``, with the procedures of
``flow/common/route_eco.tcl``) extracts the routed wires, reads them back for
each corner and reads the functional constraints again, so that the port
budgets follow the routed tree. It then removes, pass by pass, every hold
cell whose output has more hold slack at every corner than the cell's own
delay plus 25 ps, one cell on each chain of repeaters in a pass, and keeps
the cells that an input port feeds through repeaters, whose budgets differ
between the modes. The same step makes the two hold cells that drive
``scan_out[4]`` and ``scan_out[6]`` ``BUFx4`` in place of ``BUFx2``: flat
timing counts those ports from a lane's register, and the ``BUFx2`` took
73 ps into the port's load at SS. The cells that moved or changed are placed
with every other cell held, and only their nets are routed again; fill
follows.

Flat timing across the hierarchy reads the same constraints on the whole
design, so its port budgets count from the register nearest the mean of all
registers, the lanes' own among them. At FF that register arrives 19 ps
before the top's own reference, so the inputs timed on ``clk`` (the streams,
``cov_ready`` and the scan inputs of that clock) are repaired for hold
against a minimum delay 25 ps below their budget's 0. That also covers the
global routes' estimate, which read one scan input's path 14 ps slower than
its extraction.

The scan chains are regrouped by the derivative's own copy of the grade's
step. Walking back from a scan output through buffers to find a chain's end,
the grade's step can pass a repair buffer that the last register's QN shares
with its functional loads, and then moves those loads to the new last
register. The copy reconnects the first pin back from the port whose net has
other loads.

Spares
~~~~~~

The release's group stands on the release's grid of 12 x 7 over the core
(36.3 x 38.5 um). The 36 grid points over the lanes take none, which leaves
48 groups, 1,008 cells, and every register lies within 26.3 um of a group at
placement.
