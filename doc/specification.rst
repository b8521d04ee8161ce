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
BATCH_LIMIT (1 to 65,535) caps it there. A batch's region origin and its
BATCH_LIMIT are the values that the core holds when the batch's first record,
or its ending ``last``, is numbered. A BATCH_LIMIT written during a batch
therefore governs the next batch, and never lands below the count of the
batch it applies to.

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
write ports. The requirement conditions the four triangles a cycle on
triangle shape alone, so it holds within a region. Between regions the banks,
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
     - the same measure over back-to-back balanced batches, boundaries
       included
     - reported
   * - ``random_triangles_per_kcycle``
     - the same measure with uniformly random tiles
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
  to the core, which keeps working on the batches it holds; ``tri_ready`` is
  low from the synchronized reset until the new settings arrive. A core
  counter is not cleared.

Each reset must be held low for at least 4 ``pclk`` periods and 8 ``clk``
periods (40 ns at the nominal clocks). That covers the two-flop synchronizer
in the other domain, the extra core cycle, and the clearing of every handshake
half. The first APB access may come in the first ``pclk`` cycle after
``presetn`` rises; ``tri_ready`` rises within 16 ``pclk`` periods after both
resets have ended.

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
     - [0] ENABLE: the input takes beats; [1] CLEAR: write 1 to clear every
       counter, reads 0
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
     - cycles with ``tri_valid`` high and ``tri_ready`` low, outside reset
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

Counters are 32 bits and wrap. A write of a value outside a setting's range, a
write to a read-only register and any access to an unlisted address complete
with PSLVERR and change nothing; reads then return 0. Counter reads and CLEAR
writes are core-side accesses: they complete with PSLVERR while the core is in
reset.

REVISION is held in tie cells in the APB block, not in registers, so a read
returns it in the access phase's first cycle like a setting, also while the
core is in reset and right after either reset. It reads 0x0C0E0101 in release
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
log gives 46,170 cells, which include the eight lanes and the 16 macros. The
46,146 standard cells are the figure that sign-off records. The figures are
those of release 1.1, with the REVISION register.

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
     - 4,699
     - 1,841
     - 4,699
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
     - 19,454 in all
     - 47,517
   * - top
     - synthesis of the top
     -
     -
     - 19,438 in all
     - 46,146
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
their instances, the units alone come to 3.0% more than the top's synthesis
(47,517 against 46,146), because a unit alone keeps logic that synthesis of
the whole top removes across the unit's ports. That part moves from one
synthesis of the top to the next: release 1.0's came to 46,826 cells, 680
more than release 1.1's, although only the APB block changed, by 92 cells. The same target counts the
registers of each unit in the top's flat netlist by instance path, since
register names keep it. They match the units alone except in the input
stage, which has 1,841 registers alone and 1,825 in the top. The binner reads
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
cluster. Its size follows from 53% starting utilization, counted as standard
cell plus macro area (lanes at their outline) over core area; the lanes are
sized from 58%. The eight lanes stand in one row along the north edge, lane 0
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
