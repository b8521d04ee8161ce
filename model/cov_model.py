"""Reference model of the Evia-COV coverage engine and its coverage lane."""

NO_TRIANGLE = 0xFFFF
FULL_MASK = (1 << 64) - 1
CLAMP_LOW = -(1 << 23)
CLAMP_HIGH = (1 << 23) - 1

REG_CTRL = 0x000
REG_REGION = 0x004
REG_BIN_LIMIT = 0x008
REG_BATCH_LIMIT = 0x00C
REG_COUNTERS = {0x020: 'TRIANGLES', 0x024: 'ENTRIES', 0x028: 'DROPPED', 0x02C: 'BATCHES',
                0x030: 'STALL_CYCLES', 0x034: 'PROTOCOL_ERRORS', 0x038: 'LAST_PRIM'}
REG_REVISION = 0x03C

# REVISION: engine code 0x0C0E in [31:16], major revision in [15:8], minor in [7:0]
ENGINE_CODE = 0x0C0E
REVISION_MAJOR = 1
REVISION_MINOR = 1
REVISION = ENGINE_CODE << 16 | REVISION_MAJOR << 8 | REVISION_MINOR


# Record fields

def pack_tri(vertices):
    word = 0
    for n, value in enumerate(vertices):
        assert 0 <= value <= 0xFFFF
        word |= value << (16 * n)
    return word


def unpack_tri(word):
    return [(word >> (16 * n)) & 0xFFFF for n in range(6)]


def pack_record(vertices=(0, 0, 0, 0, 0, 0), prim=0, valid=1, last=0, reserved=0):
    return (pack_tri(vertices) | (prim & 0xFFFFFF) << 96 | (valid & 1) << 120
            | (last & 1) << 121 | (reserved & 0x3F) << 122)


def pack_beat(records):
    beat = 0
    for r, record in enumerate(records):
        beat |= record << (128 * r)
    return beat


def unpack_record(record):
    return {
        'tri': record & ((1 << 96) - 1),
        'prim': (record >> 96) & 0xFFFFFF,
        'valid': (record >> 120) & 1,
        'last': (record >> 121) & 1,
    }


# Tile ownership

def tile_lane(tx, ty):
    return 4 * (ty & 1) + 2 * (tx & 1) + ((tx >> 1) & 1)


def tile_slot(tx, ty):
    return 4 * ((ty >> 2) & 1) + 2 * ((ty >> 1) & 1) + ((tx >> 2) & 1)


def tile_pair(tx, ty):
    return 2 * (ty & 1) + (tx & 1)


def lane_slot_tile(lane, slot):
    tx = (lane >> 1) & 1 | (lane & 1) << 1 | (slot & 1) << 2
    ty = (lane >> 2) & 1 | ((slot >> 1) & 1) << 1 | ((slot >> 2) & 1) << 2
    return tx, ty


def bank_address(tx, ty, px, py):
    return (((ty >> 2) & 1) << 6 | ((ty >> 1) & 1) << 5 | (py & 3) << 3
            | ((tx >> 2) & 1) << 2 | (px & 3))


# Lane

def edge_setup(tri, tile_x, tile_y):
    """Edge coefficients (A, B, C') of the three edges, or None for zero area."""
    x = unpack_tri(tri)
    origin_x = 64 * tile_x + 4
    origin_y = 64 * tile_y + 4
    rel_x = [x[2 * v] - origin_x for v in range(3)]
    rel_y = [x[2 * v + 1] - origin_y for v in range(3)]
    for value in rel_x + rel_y:
        assert -(1 << 16) <= value < (1 << 16)

    edges = []
    for a, b in ((0, 1), (1, 2), (2, 0)):
        edges.append([rel_y[a] - rel_y[b], rel_x[b] - rel_x[a],
                      rel_x[a] * rel_y[b] - rel_x[b] * rel_y[a]])
    area2 = sum(edge[2] for edge in edges)
    if area2 == 0:
        return None
    if area2 < 0:
        edges = [[-a, -b, -c] for a, b, c in edges]

    setup = []
    for a, b, c in edges:
        if not (a > 0 or (a == 0 and b > 0)):
            c -= 1
        c = min(max(c, CLAMP_LOW), CLAMP_HIGH)
        setup.append((a, b, c))
    return setup


def lane_hit(tri, tile_x, tile_y):
    """64-bit mask of the tile's samples that the triangle hits, bit 8*j + i."""
    setup = edge_setup(tri, tile_x, tile_y)
    if setup is None:
        return 0
    mask = 0
    for j in range(8):
        for i in range(8):
            hit = True
            for a, b, c in setup:
                value = c + 8 * i * a + 8 * j * b
                assert -(1 << 24) <= value < (1 << 24)
                if value < 0:
                    hit = False
                    break
            if hit:
                mask |= 1 << (8 * j + i)
    return mask


class Lane:
    def __init__(self):
        self.covered = [0] * 8

    def record(self, tri, slot, tile_x, tile_y):
        hit = lane_hit(tri, tile_x, tile_y)
        visible = hit & ~self.covered[slot & 7]
        self.covered[slot & 7] |= hit
        return visible

    def batch_end(self):
        self.covered = [0] * 8

    def run(self, events):
        """Events ('record', tri, index, slot, tile_x, tile_y) or ('end',); returns outputs."""
        outputs = []
        for event in events:
            if event[0] == 'record':
                _, tri, index, slot, tile_x, tile_y = event
                outputs.append(('record', self.record(tri, slot, tile_x, tile_y),
                                index & 0xFFFF, slot & 7))
            elif event[0] == 'end':
                self.batch_end()
                outputs.append(('end', 0, 0, 0))
        return outputs


# Direct sample test on absolute coordinates, written apart from the lane steps

def covers_sample(tri, sample_x, sample_y):
    x = unpack_tri(tri)
    points = [(x[0], x[1]), (x[2], x[3]), (x[4], x[5])]
    area2 = ((points[1][0] - points[0][0]) * (points[2][1] - points[0][1])
             - (points[2][0] - points[0][0]) * (points[1][1] - points[0][1]))
    if area2 == 0:
        return False
    sign = 1 if area2 > 0 else -1
    for a, b in ((0, 1), (1, 2), (2, 0)):
        (xa, ya), (xb, yb) = points[a], points[b]
        value = sign * ((xb - xa) * (sample_y - ya) - (yb - ya) * (sample_x - xa))
        step_x = sign * (ya - yb)
        step_y = sign * (xb - xa)
        top_left = step_x > 0 or (step_x == 0 and step_y > 0)
        if value < 0 or (value == 0 and not top_left):
            return False
    return True


# Binner

def ceil_div(a, b):
    return -((-a) // b)


def bin_record(tri, region_x, region_y):
    """Tiles (tx, ty) touched in raster order, or None when the record is dropped."""
    x = unpack_tri(tri)
    xs, ys = x[0::2], x[1::2]
    base_x = 16 * 32 * region_x + 4
    base_y = 16 * 32 * region_y + 4
    c_lo = ceil_div(min(xs) - base_x, 8)
    c_hi = (max(xs) - base_x) // 8
    r_lo = ceil_div(min(ys) - base_y, 8)
    r_hi = (max(ys) - base_y) // 8
    if c_lo > c_hi or c_hi < 0 or c_lo > 63 or r_lo > r_hi or r_hi < 0 or r_lo > 63:
        return None
    c_lo, c_hi = max(c_lo, 0), min(c_hi, 63)
    r_lo, r_hi = max(r_lo, 0), min(r_hi, 63)
    return [(tx, ty) for ty in range(r_lo // 8, r_hi // 8 + 1)
            for tx in range(c_lo // 8, c_hi // 8 + 1)]


# Region results

def pack_region(samples):
    """samples[row][column] over 64 x 64 region samples to 256 output beats."""
    beats = []
    for k in range(256):
        row = k // 8
        beat = 0
        for p in range(4):
            pixel = 4 * (k % 8) + p
            word = 0
            for j in range(2):
                for i in range(2):
                    word |= samples[2 * row + j][2 * pixel + i] << (16 * (i + 2 * j))
            beat |= word << (64 * p)
        beats.append(beat)
    return beats


def region_direct(records, region_x, region_y):
    """First covering record per sample, searched over each record's own bounding box."""
    samples = [[NO_TRIANGLE] * 64 for _ in range(64)]
    base_x = 512 * region_x + 4
    base_y = 512 * region_y + 4
    for index, tri in records:
        x = unpack_tri(tri)
        columns = [c for c in range(64) if min(x[0::2]) <= base_x + 8 * c <= max(x[0::2])]
        rows = [r for r in range(64) if min(x[1::2]) <= base_y + 8 * r <= max(x[1::2])]
        for r in rows:
            line = samples[r]
            for c in columns:
                if line[c] == NO_TRIANGLE and covers_sample(tri, base_x + 8 * c, base_y + 8 * r):
                    line[c] = index
    return pack_region(samples)


class Merge:
    """One lane's ordered merge and bank."""

    def __init__(self):
        self.bank = [0] * 128
        self.first_write = [False] * 128

    def write_record(self, lane, mask, index, slot):
        tx, ty = lane_slot_tile(lane, slot)
        for pixel in range(16):
            px, py = pixel % 4, pixel // 4
            word = 0
            enables = 0
            for j in range(2):
                for i in range(2):
                    if (mask >> (8 * (2 * py + j) + 2 * px + i)) & 1:
                        word |= index << (16 * (i + 2 * j))
                        enables |= 0xFFFF << (16 * (i + 2 * j))
            if not enables:
                continue
            address = bank_address(tx, ty, px, py)
            if self.first_write[address]:
                self.bank[address] = (self.bank[address] & ~enables) | word
            else:
                self.bank[address] = word | (FULL_MASK & ~enables)
                self.first_write[address] = True

    def read(self, address):
        word = self.bank[address] if self.first_write[address] else FULL_MASK
        self.first_write[address] = False
        return word


def region_lanes(entries, lanes, merges):
    """Entries (index, tri, tx, ty, tile_x, tile_y) in bin order through lanes, merges and drain."""
    queues = [[] for _ in range(8)]
    for index, tri, tx, ty, tile_x, tile_y in entries:
        lane = tile_lane(tx, ty)
        slot = tile_slot(tx, ty)
        queues[lane].append((lanes[lane].record(tri, slot, tile_x, tile_y), index, slot))
    for lane in range(8):
        lanes[lane].batch_end()
        for mask, index, slot in queues[lane]:
            merges[lane].write_record(lane, mask, index, slot)

    beats = []
    for k in range(256):
        y, tx = k // 8, k % 8
        ty, py = y // 4, y % 4
        lane = tile_lane(tx, ty)
        beat = 0
        for px in range(4):
            beat |= merges[lane].read(bank_address(tx, ty, px, py)) << (64 * px)
        beats.append(beat)
    return beats


# Engine

class Engine:
    def __init__(self, check=True):
        self.check = check
        self.ctrl = 1
        self.region = 0
        self.bin_limit = 256
        self.batch_limit = 65535
        self.counters = dict.fromkeys(
            ('TRIANGLES', 'ENTRIES', 'DROPPED', 'BATCHES', 'PROTOCOL_ERRORS', 'LAST_PRIM'), 0)
        self.output = []
        self.batch_regions = []
        self.batch_sizes = []
        self.lanes = [Lane() for _ in range(8)]
        self.merges = [Merge() for _ in range(8)]
        self.open = False
        self._reset_batch()

    def _reset_batch(self):
        self.open = False
        self.count = 0
        self.batch_region = (0, 0)
        self.batch_count_limit = 65535
        self.records = []
        self.entries = []

    def apb_write(self, address, data):
        """Register write; returns False for a write that completes with PSLVERR.

        A write that completes with PSLVERR changes nothing: an out-of-range
        setting, a read-only register (the counters and REVISION) and any
        unlisted address.
        """
        address &= 0xFFC
        if address == REG_CTRL:
            self.ctrl = data & 1
            if data & 2:
                for name in self.counters:
                    self.counters[name] = 0
        elif address == REG_REGION:
            self.region = data & 0x007F007F
        elif address == REG_BIN_LIMIT:
            if not 1 <= data <= 256:
                return False
            self.bin_limit = data
        elif address == REG_BATCH_LIMIT:
            if not 1 <= data <= 65535:
                return False
            self.batch_limit = data
        else:
            # counters, REVISION and unlisted addresses
            return False
        return True

    def apb_read(self, address, core_in_reset=False):
        """Register read as (data, pslverr).

        Settings and REVISION are APB-side registers and read normally at any
        time, REVISION also while the core is in reset. Counter reads are
        core-side accesses, which complete with PSLVERR while the core is in
        reset. STALL_CYCLES depends on the cluster's timing, which the model
        doesn't have, so it reads as None. A read that completes with PSLVERR
        returns 0, as does any read of an unlisted address.
        """
        address &= 0xFFC
        settings = {REG_CTRL: self.ctrl, REG_REGION: self.region,
                    REG_BIN_LIMIT: self.bin_limit, REG_BATCH_LIMIT: self.batch_limit}
        if address in settings:
            return settings[address], False
        if address == REG_REVISION:
            return REVISION, False
        if address in REG_COUNTERS and not core_in_reset:
            name = REG_COUNTERS[address]
            return (None if name == 'STALL_CYCLES' else self.counters[name]), False
        return 0, True

    def core_reset(self):
        """rst_n alone: the batch in flight is lost and the counters read 0;
        the settings keep their values and REVISION its code."""
        for name in self.counters:
            self.counters[name] = 0
        self.lanes = [Lane() for _ in range(8)]
        self.merges = [Merge() for _ in range(8)]
        self._reset_batch()

    def apb_reset(self):
        """presetn alone: the settings return to their reset values; counters,
        the batch in flight and REVISION are kept."""
        self.ctrl = 1
        self.region = 0
        self.bin_limit = 256
        self.batch_limit = 65535

    def region_xy(self):
        return self.region & 0x7F, (self.region >> 16) & 0x7F

    def _open_batch(self):
        if not self.open:
            self.open = True
            self.batch_region = self.region_xy()
            self.batch_count_limit = self.batch_limit

    def _end_batch(self):
        region_x, region_y = self.batch_region
        direct = region_direct(self.records, region_x, region_y)
        if self.check:
            through_lanes = region_lanes(self.entries, self.lanes, self.merges)
            assert through_lanes == direct, 'lane path and direct result differ'
        self.output.extend(direct)
        self.batch_regions.append(self.batch_region)
        self.batch_sizes.append(self.count)
        self.counters['BATCHES'] += 1
        self._reset_batch()

    def beat(self, data):
        seen_last = False
        for r in range(4):
            record = unpack_record(data >> (128 * r))
            if seen_last:
                # Everything after a last in the same beat is discarded, its own last included.
                if record['valid']:
                    self.counters['PROTOCOL_ERRORS'] += 1
                continue

            if record['valid']:
                self._open_batch()
                index = self.count
                self.count += 1
                self.counters['TRIANGLES'] += 1
                self.counters['LAST_PRIM'] = record['prim']
                self.records.append((index, record['tri']))
                region_x, region_y = self.batch_region
                tiles = bin_record(record['tri'], region_x, region_y)
                if tiles is None:
                    self.counters['DROPPED'] += 1
                else:
                    self.counters['ENTRIES'] += len(tiles)
                    for tx, ty in tiles:
                        self.entries.append((index, record['tri'], tx, ty,
                                             8 * region_x + tx, 8 * region_y + ty))
                if record['last'] or self.count >= self.batch_count_limit:
                    self._end_batch()
            elif record['last']:
                self._open_batch()
                self._end_batch()

            if record['last']:
                seen_last = True
        for name in self.counters:
            self.counters[name] &= 0xFFFFFFFF

    def counter_values(self):
        return [self.counters[name] for name in
                ('TRIANGLES', 'ENTRIES', 'DROPPED', 'BATCHES', 'PROTOCOL_ERRORS', 'LAST_PRIM')]
