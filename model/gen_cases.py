"""Writes the engine and lane test cases into tests/cases/."""

import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cov_model import (FULL_MASK, REG_BATCH_LIMIT, REG_BIN_LIMIT, REG_REGION, Engine, Lane,  # noqa: E402
                       bin_record, covers_sample, lane_hit, lane_slot_tile, pack_beat, pack_record,
                       pack_tri, tile_lane, tile_slot, unpack_tri)

ROOT = os.environ.get('CASES_DIR', os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases'))

OP_END, OP_BEAT, OP_APBW, OP_IDLE, OP_MARK, OP_REPEAT, OP_APBW_IDLE, OP_PRESET = 0, 1, 2, 3, 4, 5, 6, 7
LANE_RECORD, LANE_END, LANE_IDLE, LANE_MARK = 1, 2, 3, 4


def clamp16(value):
    return min(max(value, 0), 0xFFFF)


def popcount(value):
    return bin(value).count('1')


def sample_x(tile, i):
    return 64 * tile + 4 + 8 * i


def region_value(x, y):
    return (y & 0x7F) << 16 | (x & 0x7F)


# Triangle shapes, absolute 1/16-pixel coordinates

def sliver(x_left, x_right, y):
    """Thin triangle over the sample row segment from x_left to x_right, nothing else."""
    return (x_left - 3, y, x_right + 3, y - 2, x_right + 3, y + 2)


def pixel_cover(pixel_x, pixel_y):
    """Covers the four samples of the pixel whose top-left corner is given, nothing else."""
    return (pixel_x - 2, pixel_y + 3, pixel_x + 18, pixel_y + 3, pixel_x + 8, pixel_y + 19)


def shuffle_winding(rng, vertices):
    points = [vertices[0:2], vertices[2:4], vertices[4:6]]
    rng.shuffle(points)
    return tuple(points[0] + points[1] + points[2])


def micro_in_tile(rng, tile_x, tile_y, reach=10):
    """Small nonzero-area triangle whose box stays inside one tile."""
    low_x, high_x = max(0, 64 * tile_x - 3), min(0xFFFF, 64 * tile_x + 67)
    low_y, high_y = max(0, 64 * tile_y - 3), min(0xFFFF, 64 * tile_y + 67)
    while True:
        center_x = sample_x(tile_x, rng.randrange(8))
        center_y = sample_x(tile_y, rng.randrange(8))
        vertices = []
        for _ in range(3):
            vertices.append(min(max(center_x + rng.randint(-reach, reach), low_x), high_x))
            vertices.append(min(max(center_y + rng.randint(-reach, reach), low_y), high_y))
        area2 = ((vertices[2] - vertices[0]) * (vertices[5] - vertices[1])
                 - (vertices[4] - vertices[0]) * (vertices[3] - vertices[1]))
        tiles = bin_record(pack_tri(tuple(vertices)), tile_x // 8, tile_y // 8)
        if area2 != 0 and tiles == [(tile_x % 8, tile_y % 8)]:
            return tuple(vertices)


# Half of the whole coordinate range, cut along a diagonal. The long edge has
# the largest A and B that the record format allows, and a region or tile
# placed past it sees vertex offsets of thousands of pixels, which drive the
# top bits of the lane's carry-save products. Such a tile is inside the box,
# so the binner sends it, yet it holds no sample of the triangle.
CORNER_HALVES = (
    # (corner triangle, the opposite half, a step that moves away from the long edge)
    (((0, 0), (0xFFFF, 0), (0, 0xFFFF)), ((0xFFFF, 0xFFFF), (0, 0xFFFF), (0xFFFF, 0)), (1, 1)),
    (((0xFFFF, 0xFFFF), (0, 0xFFFF), (0xFFFF, 0)), ((0, 0), (0xFFFF, 0), (0, 0xFFFF)), (-1, -1)),
    (((0, 0), (0xFFFF, 0), (0xFFFF, 0xFFFF)), ((0, 0), (0, 0xFFFF), (0xFFFF, 0xFFFF)), (-1, 1)),
    (((0, 0), (0, 0xFFFF), (0xFFFF, 0xFFFF)), ((0, 0), (0xFFFF, 0), (0xFFFF, 0xFFFF)), (1, -1)),
)


def vertex_orders(points):
    """The six vertex orders, so that the long edge is edge 0, 1 and 2 in both windings."""
    return [tuple(v for n in order for v in points[n]) for order in itertools.permutations(range(3))]


def past_long_edge(step, distance):
    """Region at distance regions past the long edge, from the two regions that it splits."""
    return (63 + (step[0] > 0) + step[0] * distance, 63 + (step[1] > 0) + step[1] * distance)


# Engine cases

class EngineCase:
    def __init__(self, name):
        self.name = name
        self.engine = Engine()
        self.lines = []
        self.beats = 0

    def command(self, op, arg=0, payload=0):
        self.lines.append('%0136x' % (op << 536 | arg << 512 | payload))

    def beat(self, records):
        records = list(records) + [pack_record(valid=0)] * (4 - len(records))
        data = pack_beat(records)
        self.engine.beat(data)
        self.command(OP_BEAT, 0, data)
        self.beats += 1

    def repeat(self, records, count):
        """The same beat count times, written as one beat and a repeat command."""
        records = list(records) + [pack_record(valid=0)] * (4 - len(records))
        data = pack_beat(records)
        self.beat(records)
        for _ in range(count - 1):
            self.engine.beat(data)
        self.command(OP_REPEAT, count - 1)
        self.beats += count - 1

    def apb(self, address, data, inside_batch=False):
        # Writes inside a batch are only placed where no taken record can still be waiting
        assert inside_batch or not self.engine.open
        assert self.engine.apb_write(address, data)
        # Bits [63:32] carry the output beats expected before the write, for the bench's own check.
        self.command(OP_APBW, address, len(self.engine.output) << 32 | data)

    def apb_idle(self, address, data):
        """A write with the input idle for 64 cycles and no wait for earlier regions."""
        assert self.engine.apb_write(address, data)
        self.command(OP_APBW_IDLE, address, data)

    def preset(self):
        """presetn alone at the minimum length, with the input idle for 64 cycles."""
        self.engine.apb_reset()
        self.command(OP_PRESET)

    def idle(self, cycles):
        self.command(OP_IDLE, cycles)

    def mark(self, ident):
        self.command(OP_MARK, ident)

    def write(self):
        folder = os.path.join(ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        self.command(OP_END)
        with open(os.path.join(folder, 'stim.hex'), 'w') as handle:
            handle.write('\n'.join(self.lines) + '\n')
        with open(os.path.join(folder, 'expect.hex'), 'w') as handle:
            handle.write('%064x\n' % len(self.engine.output))
            handle.writelines('%064x\n' % beat for beat in self.engine.output)
        with open(os.path.join(folder, 'counters.hex'), 'w') as handle:
            handle.writelines('%08x\n' % value for value in self.engine.counter_values())
        return folder


def record(vertices, prim=0, valid=1, last=0, reserved=0):
    return pack_record(tuple(clamp16(v) for v in vertices), prim, valid, last, reserved)


class Balanced:
    """Balanced workload batches: every record wins one new sample in each of two pixels.

    The window checks' bad inputs bend this: parity(b) picks the lane of each
    pair that takes beat b, and a record listed in stale as (beat, record)
    repeats the previous triangle of its tile, so it wins nothing.
    """

    ORDER = ((1, 2), (3, 4), (5, 6), (0, 7))

    def __init__(self, region_x, region_y, first_row=0, parity=None, stale=()):
        self.region = (region_x, region_y)
        self.first_row = first_row
        self.parity = parity or (lambda b: b % 2)
        self.stale = set(stale)

    def triangle(self, tx, ty, number):
        row = (self.first_row + number // 4) % 8
        left, right = self.ORDER[number % 4]
        tile_x = 8 * self.region[0] + tx
        tile_y = 8 * self.region[1] + ty
        return sliver(sample_x(tile_x, left), sample_x(tile_x, right), sample_x(tile_y, row))

    def beats(self, count, prim_base):
        covered = {}
        sent = [0] * 8
        result = []
        for b in range(count):
            records = []
            for r in range(4):
                lane = 2 * r + self.parity(b)
                n = sent[lane]
                sent[lane] += 1
                tx, ty = lane_slot_tile(lane, n % 8)
                assert tile_lane(tx, ty) // 2 == r
                stale = (b, r) in self.stale
                vertices = self.triangle(tx, ty, n // 8 - stale)

                # Check one tile, two new samples in two pixels
                assert bin_record(pack_tri(vertices), *self.region) == [(tx, ty)]
                tile_x, tile_y = 8 * self.region[0] + tx, 8 * self.region[1] + ty
                hit = lane_hit(pack_tri(vertices), tile_x, tile_y)
                visible = hit & ~covered.get((tx, ty), 0)
                covered[(tx, ty)] = covered.get((tx, ty), 0) | hit
                bits = [k for k in range(64) if (visible >> k) & 1]
                assert len(bits) == (0 if stale else 2)
                pixels = {((k % 8) // 2, (k // 8) // 2) for k in bits}
                assert len(pixels) == len(bits)

                last = int(b == count - 1 and r == 3)
                records.append(record(vertices, prim_base + 4 * b + r, last=last))
            result.append(records)
        return result


def workload(name='workload', balanced=None):
    case = EngineCase(name)
    rng = random.Random(1001)

    # Balanced 480-beat batch after reset
    for b, records in enumerate((balanced or Balanced(0, 0)).beats(480, 0x100000)):
        if b == 48:
            case.mark(0)
        if b == 432:
            case.mark(1)
        case.beat(records)
    assert case.engine.counters['BATCHES'] == 1

    # Train of three balanced batches
    train = []
    for t in range(3):
        train += Balanced(0, 0, first_row=2 * t + 1).beats(256, 0x200000 + 0x1000 * t)
    for b, records in enumerate(train):
        if b == 0:
            case.mark(2)
        if b == 512:
            case.mark(3)
        case.beat(records)
    assert case.engine.counters['BATCHES'] == 4

    # Random tiles, one tile per record
    for b in range(256):
        if b == 16:
            case.mark(4)
        if b == 240:
            case.mark(5)
        records = []
        for r in range(4):
            tx, ty = rng.randrange(8), rng.randrange(8)
            vertices = micro_in_tile(rng, tx, ty)
            assert bin_record(pack_tri(vertices), 0, 0) == [(tx, ty)]
            records.append(record(vertices, 0x300000 + 4 * b + r, last=int(b == 255 and r == 3)))
        case.beat(records)
    assert case.engine.counters['BATCHES'] == 5

    # Pairs: tiles (0,0), (1,0), (0,1), (1,1) go to lanes 0, 2, 4, 6
    case.apb(REG_REGION, region_value(1, 1))
    for b in range(256):
        if b == 16:
            case.mark(6)
        if b == 240:
            case.mark(7)
        records = []
        for r, (tx, ty) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            assert tile_lane(tx, ty) == 2 * r
            px, py = rng.randrange(4), rng.randrange(4)
            tile_x, tile_y = 8 + tx, 8 + ty
            vertices = pixel_cover(64 * tile_x + 16 * px, 64 * tile_y + 16 * py)
            hit = lane_hit(pack_tri(vertices), tile_x, tile_y)
            assert hit == 0x0303 << (16 * py + 2 * px)
            assert bin_record(pack_tri(vertices), 1, 1) == [(tx, ty)]
            records.append(record(vertices, 0x400000 + 4 * b + r, last=int(b == 255 and r == 3)))
        case.beat(records)
    assert case.engine.counters['BATCHES'] == 6
    return case


# Bad inputs of the balanced window checks: the workload with one change inside
# the window, between beats 48 and 432

def window_idle_bank():
    return workload('window_checks/idle_bank', Balanced(0, 0, stale=[(240, 0)]))


def window_lane_runs():
    def parity(b):
        return (b - 192) // 24 if 192 <= b < 240 else b % 2
    return workload('window_checks/lane_runs', Balanced(0, 0, parity=parity))


def random_triangle(rng, region_x, region_y):
    """Triangle of a random kind around the region, absolute coordinates."""
    origin_x, origin_y = 512 * region_x, 512 * region_y
    kind = rng.choices(('micro', 'multi', 'large', 'full', 'degenerate', 'outside', 'between', 'edge'),
                       (30, 25, 8, 4, 6, 8, 5, 14))[0]
    if kind == 'micro':
        tile_x, tile_y = 8 * region_x + rng.randrange(8), 8 * region_y + rng.randrange(8)
        return micro_in_tile(rng, tile_x, tile_y, rng.choice((4, 8, 14)))
    if kind == 'multi':
        size = rng.choice((40, 80, 160))
        x, y = origin_x + rng.randrange(512), origin_y + rng.randrange(512)
        return tuple(v + rng.randint(-size, size) for v in (x, y, x, y, x, y))
    if kind == 'large':
        return tuple(rng.randint(o - 400, o + 912) for o in (origin_x, origin_y) * 3)
    if kind == 'full':
        return tuple(rng.randrange(65536) for _ in range(6))
    if kind == 'degenerate':
        x, y = origin_x + rng.randrange(512), origin_y + rng.randrange(512)
        dx, dy = rng.randint(-60, 60), rng.randint(-60, 60)
        a, b = rng.randint(-3, 3), rng.randint(-3, 3)
        return (x, y, x + a * dx, y + a * dy, x + b * dx, y + b * dy)
    if kind == 'outside':
        side = rng.randrange(4)
        x = origin_x + rng.randrange(512)
        y = origin_y + rng.randrange(512)
        if side == 0:
            x = origin_x - rng.randint(40, 200)
        elif side == 1:
            x = origin_x + 512 + rng.randint(40, 200)
        elif side == 2:
            y = origin_y - rng.randint(40, 200)
        else:
            y = origin_y + 512 + rng.randint(40, 200)
        return tuple(v + rng.randint(-30, 30) for v in (x, y, x, y, x, y))
    if kind == 'between':
        # Box between two sample columns: dropped
        x = origin_x + 8 * rng.randrange(64) + 5
        y = origin_y + rng.randrange(512)
        return (x, y, x + rng.randint(0, 6), y + rng.randint(-40, 40), x + rng.randint(0, 6), y + rng.randint(-40, 40))
    # Straddling a region edge or corner
    x = origin_x + rng.choice((0, 512)) + rng.randint(-12, 12)
    y = origin_y + rng.choice((0, 512)) + rng.randint(-12, 12)
    if rng.random() < 0.5:
        y = origin_y + rng.randrange(512)
    size = rng.choice((20, 60, 120))
    return tuple(v + rng.randint(-size, size) for v in (x, y, x, y, x, y))


def random_case():
    case = EngineCase('random')
    rng = random.Random(2002)
    region = (0, 0)
    prim = 0
    for phase in range(18):
        if rng.random() < 0.8:
            region = rng.choice(((0, 0), (127, 127), (0, 127), (127, 0))) if rng.random() < 0.3 else \
                (rng.randrange(128), rng.randrange(128))
            case.apb(REG_REGION, region_value(*region))
        if rng.random() < 0.5:
            case.apb(REG_BATCH_LIMIT, rng.choice((1, 2, 5, 9, 17, 40, 65535)))
        if rng.random() < 0.5:
            case.apb(REG_BIN_LIMIT, rng.choice((1, 2, 3, 16, 256)))

        # Few beats at a small BATCH_LIMIT, to bound the number of regions
        beats = rng.randint(1, max(1, min(32, case.engine.batch_limit * 3 // 4)))
        for b in range(beats):
            if b and rng.random() < 0.08:
                case.apb(REG_BIN_LIMIT, rng.choice((1, 4, 16, 256)), inside_batch=case.engine.open)
            records = []
            for _ in range(4):
                valid = int(rng.random() < 0.85)
                last = int(rng.random() < 0.03)
                reserved = rng.randrange(64) if rng.random() < 0.2 else 0
                records.append(record(random_triangle(rng, *region), prim, valid, last, reserved))
                prim = (prim + rng.randint(1, 3)) & 0xFFFFFF
            case.beat(records)
            if rng.random() < 0.15:
                case.idle(rng.randint(1, 40))

        if case.engine.open:
            records = [record(random_triangle(rng, *region), prim + r, valid=int(r < 3 or rng.random() < 0.5))
                       for r in range(4)]
            records[3] = records[3] | 1 << 121
            case.beat(records)
            prim += 4
        assert not case.engine.open
    return case


def review():
    case = EngineCase('review')
    rng = random.Random(3003)
    prim = [0x500000]

    def rec(vertices, valid=1, last=0):
        prim[0] += 1
        return record(vertices, prim[0], valid, last)

    def tile_pixel(tx, ty, px=0, py=0, region=(0, 0)):
        return pixel_cover(64 * (8 * region[0] + tx) + 16 * px, 64 * (8 * region[1] + ty) + 16 * py)

    def nothing(last=0):
        return record((0, 0, 0, 0, 0, 0), valid=0, last=last)

    # R2 and R1: a batch straight after reset covering one pixel of the first region
    case.beat([rec(tile_pixel(0, 0, 1, 0), last=1)])

    # R2: back-to-back one-triangle batches on word 0 of lanes 0, 2, 1, 3, 4
    for tx, ty in ((0, 0), (1, 0), (2, 0), (3, 0), (0, 1)):
        case.beat([rec(tile_pixel(tx, ty), last=1)])

    # R1: word 0 of lane 0 written, then left alone by the next batch
    case.beat([rec(tile_pixel(0, 0)), rec(tile_pixel(4, 4, 3, 3), last=1)])
    case.beat([rec(tile_pixel(4, 4, 3, 3), last=1)])

    # R2 in one beat: BATCH_LIMIT 1 gives four batches on word 0
    case.apb(REG_BATCH_LIMIT, 1)
    case.beat([rec(tile_pixel(tx, 0)) for tx in (0, 1, 2, 3)])
    case.apb(REG_BATCH_LIMIT, 65535)

    # R5: two short batches bracketed by marks 8 and 9
    case.mark(8)
    case.beat([rec((20, 20, 300, 40, 60, 280)), rec(tile_pixel(1, 1, 2, 2)), rec(tile_pixel(7, 7, 3, 3), last=1)])
    case.beat([rec((500, 20, 200, 500, 480, 400)), rec(tile_pixel(0, 0), last=1)])
    case.mark(9)

    # R8 vertices at REGION (65, 64), then where the long edge crosses the region
    r8 = (65535, 0, 0, 65535, 0, 0)
    case.apb(REG_REGION, region_value(65, 64))
    case.beat([rec(r8, last=1)])
    case.beat([rec((0, 65535, 65535, 0, 0, 0)), rec(r8, last=1)])
    case.apb(REG_REGION, region_value(63, 64))
    case.beat([rec(r8, last=1)])
    case.apb(REG_REGION, region_value(127, 127))
    case.beat([rec((65535, 65535, 0, 65535, 65535, 0)), rec((65024, 65024, 65535, 65100, 65300, 65535), last=1)])
    case.apb(REG_REGION, 0)

    # R9: a dropped last record still ends its batch
    case.beat([rec(tile_pixel(2, 2)), rec((5, 100, 11, 120, 8, 140), last=1)])
    case.beat([rec(tile_pixel(3, 3)), rec((900, 900, 950, 900, 900, 950), last=1), rec(tile_pixel(3, 3))])

    # R9: last and BATCH_LIMIT on one record end the batch once
    case.apb(REG_BATCH_LIMIT, 3)
    case.beat([rec(tile_pixel(0, 0)), rec(tile_pixel(1, 0)), rec(tile_pixel(1, 0, 1, 0), last=1), nothing()])
    case.beat([rec(tile_pixel(0, 1)), rec(tile_pixel(1, 1)), rec(tile_pixel(2, 1)), rec(tile_pixel(3, 1))])
    case.beat([rec(tile_pixel(4, 1)), rec(tile_pixel(5, 1), last=1), nothing(), nothing()])
    assert not case.engine.open
    case.apb(REG_BATCH_LIMIT, 65535)

    # R9: BATCH_LIMIT is taken at the batch start, so a value written below the
    # count of the open batch governs the next batch only
    for b in range(3):
        case.beat([rec(tile_pixel(b, r, r, b)) for r in range(4)])
    case.idle(64)
    case.apb(REG_BATCH_LIMIT, 4, inside_batch=True)
    case.beat([rec(tile_pixel(5, 5)), rec(tile_pixel(6, 5)), rec(tile_pixel(6, 5, 1, 1)), rec(tile_pixel(7, 5), last=1)])
    assert case.engine.batch_sizes[-1] == 16 and not case.engine.open
    case.beat([rec(tile_pixel(0, 6)), rec(tile_pixel(1, 6)), rec(tile_pixel(2, 6)), rec(tile_pixel(3, 6))])
    assert case.engine.batch_sizes[-1] == 4 and not case.engine.open
    case.apb(REG_BATCH_LIMIT, 65535)

    # R9: REGION is taken at the batch start, also from an ending last without valid
    case.beat([rec(tile_pixel(1, 2)), rec(tile_pixel(2, 2))])
    case.idle(64)
    case.apb(REG_REGION, region_value(1, 0), inside_batch=True)
    case.beat([rec(tile_pixel(3, 2)), rec(tile_pixel(0, 0, region=(1, 0)), last=1)])
    case.beat([rec(tile_pixel(0, 0, region=(1, 0))), rec(tile_pixel(3, 2), last=1)])
    case.apb(REG_REGION, region_value(2, 0))
    case.beat([nothing(last=1)])
    case.apb(REG_REGION, 0)
    assert case.engine.batch_regions[-3:] == [(0, 0), (1, 0), (2, 0)]

    # Index after a dropped record
    case.beat([rec((5, 0, 11, 0, 8, 30)), rec((0, 0, 32, 0, 0, 32), last=1)])
    assert case.engine.output[-256] & FULL_MASK == 0x0001_0001_0001_0001

    # last without valid, empty batches, beats with nothing
    case.beat([rec(tile_pixel(0, 0)), nothing(last=1)])
    case.beat([nothing(last=1)])
    case.beat([nothing()] * 4)
    case.beat([nothing(), nothing(), nothing(last=1), nothing()])
    case.beat([rec((5, 0, 11, 0, 8, 30), last=1)])

    # Protocol errors: valid records after last in the same beat
    errors = case.engine.counters['PROTOCOL_ERRORS']
    case.beat([rec(tile_pixel(1, 1)), rec(tile_pixel(2, 1), last=1), rec(tile_pixel(0, 0)), rec(tile_pixel(3, 3), last=1)])
    case.beat([nothing(last=1), rec(tile_pixel(0, 0)), nothing(last=1), rec(tile_pixel(1, 0))])
    case.beat([rec(tile_pixel(5, 5), last=1), nothing(), nothing(), rec(tile_pixel(6, 6))])
    assert case.engine.counters['PROTOCOL_ERRORS'] - errors == 5

    # A larger batch to finish
    for _ in range(6):
        case.beat([rec(random_triangle(rng, 0, 0)) for _ in range(4)])
    case.beat([nothing(last=1)])
    assert not case.engine.open
    return case


def limits():
    case = EngineCase('limits')
    rng = random.Random(4004)
    prim = [0x600000]

    def rec(vertices, valid=1, last=0):
        prim[0] += 1
        return record(vertices, prim[0], valid, last)

    def whole_region(region_x=0, region_y=0):
        # Every tile of the region, some samples uncovered near one corner
        x, y = 512 * region_x, 512 * region_y
        corner = rng.choice(((0, 0), (1, 0), (0, 1), (1, 1)))
        points = [(x - 20 + 600 * corner[0], y - 20 + 600 * corner[1]),
                  (x + 560 - 600 * corner[0], y - 20 + 600 * corner[1] + rng.randint(-30, 30)),
                  (x - 20 + 600 * corner[0] + rng.randint(-30, 30), y + 560 - 600 * corner[1])]
        vertices = tuple(v for point in points for v in point)
        return vertices

    # BATCH_LIMIT 1: every valid record is a batch
    case.apb(REG_BATCH_LIMIT, 1)
    for b in range(6):
        case.beat([rec(random_triangle(rng, 0, 0), valid=int(rng.random() < 0.8)) for _ in range(4)])
    case.beat([rec(micro_in_tile(rng, 3, 3)), rec(micro_in_tile(rng, 4, 3), last=1), rec(micro_in_tile(rng, 5, 3), valid=0)])

    # BATCH_LIMIT 3: ends fall inside beats
    case.apb(REG_BATCH_LIMIT, 3)
    for b in range(10):
        case.beat([rec(random_triangle(rng, 0, 0), valid=int(rng.random() < 0.9)) for _ in range(4)])
    case.beat([rec(micro_in_tile(rng, 0, 0)), rec(micro_in_tile(rng, 0, 0), last=1)])
    if case.engine.open:
        case.beat([record((0,) * 6, valid=0, last=1)])
    case.apb(REG_BATCH_LIMIT, 65535)

    # BIN_LIMIT 1 and 16 with triangles on all 64 tiles
    for bin_limit in (1, 16):
        case.apb(REG_BIN_LIMIT, bin_limit)
        for b in range(4):
            records = [rec(whole_region())]
            records += [rec(random_triangle(rng, 0, 0)) for _ in range(3)]
            case.beat(records)
        case.beat([rec(whole_region(), last=1)])

    # All 64 tiles at a region away from the origin, BATCH_LIMIT 3 and BIN_LIMIT 1
    case.apb(REG_REGION, region_value(37, 90))
    case.apb(REG_BATCH_LIMIT, 3)
    case.apb(REG_BIN_LIMIT, 1)
    for b in range(3):
        case.beat([rec(whole_region(37, 90)) for _ in range(4)])
    if case.engine.open:
        case.beat([record((0,) * 6, valid=0, last=1)])

    # A batch that reaches the default BATCH_LIMIT of 65,535: 65,532 records
    # between two sample columns are dropped but take indices, the last three
    # cover pixels with indices 65,532 to 65,534, and the fourth record of that
    # beat opens the next batch at index 0
    case.apb(REG_REGION, 0)
    case.apb(REG_BATCH_LIMIT, 65535)
    case.apb(REG_BIN_LIMIT, 256)
    between = (5, 100, 11, 120, 8, 140)
    case.repeat([rec(between) for _ in range(4)], 16383)
    case.beat([rec(pixel_cover(64 * 1, 64 * 1)), rec(pixel_cover(64 * 6 + 16, 64 * 2)),
               rec(pixel_cover(64 * 3 + 32, 64 * 7 + 48)), rec(pixel_cover(64 * 2, 64 * 2), last=1)])
    assert case.engine.batch_sizes[-2:] == [65535, 1] and not case.engine.open
    assert any((beat >> shift) & 0xFFFF == 0xFFFE for beat in case.engine.output[-512:-256]
               for shift in range(0, 256, 16))

    # Corner halves at regions past their long edge: the first six records
    # cover nothing there, and the opposite half, index 6 on, covers it all
    for distance in (8, 24):
        for corner, opposite, step in CORNER_HALVES:
            case.apb(REG_REGION, region_value(*past_long_edge(step, distance)))
            shapes = vertex_orders(corner) + vertex_orders(opposite)
            records = [rec(vertices, last=int(n == len(shapes) - 1)) for n, vertices in enumerate(shapes)]
            for first in range(0, len(records), 4):
                case.beat(records[first:first + 4])
            assert case.engine.output[-256:] == [int('0006' * 16, 16)] * 256
    case.apb(REG_REGION, 0)
    return case


def short():
    case = EngineCase('short')
    rng = random.Random(5005)
    prim = 0x700000
    for batch in range(3):
        for b in range(3):
            records = []
            for r in range(4):
                prim += 1
                records.append(record(random_triangle(rng, 0, 0), prim, last=int(b == 2 and r == 3)))
            case.beat(records)
    return case


def one_sample(tile_x, tile_y, i, j):
    """Small triangle that covers sample (i, j) of the tile and no other sample."""
    x, y = sample_x(tile_x, i), sample_x(tile_y, j)
    vertices = (x - 3, y - 3, x + 4, y - 3, x - 3, y + 4)
    assert lane_hit(pack_tri(vertices), tile_x, tile_y) == 1 << (8 * j + i)
    return vertices


def settings_idle():
    """Whole one-beat batches taken before a setting changes with the input idle.

    Each group offers eight beats of four records at BATCH_LIMIT 4, so that
    every beat is a batch of its own; each record covers one sample of region
    (5, 9). The regions drain slower than the beats come, so the input backs
    up and the last beats wait in the input stage while the input then stays
    idle for 64 cycles. A setting written then (command 0x06), or presetn
    pulsed alone (command 0x07), must leave the waiting beats in the settings
    held when they were taken; one beat with last then makes a batch at the
    new settings.
    """
    case = EngineCase('settings_idle')
    prim = [0x800000]
    tiles = ((0, 0), (3, 0), (0, 5), (6, 7))

    def rec(vertices, last=0):
        prim[0] += 1
        return record(vertices, prim[0], last=last)

    def group(first_row):
        case.apb(REG_BATCH_LIMIT, 4)
        case.apb(REG_REGION, region_value(5, 9))
        for b in range(8):
            case.beat([rec(one_sample(8 * 5 + tx, 8 * 9 + ty, (b + r) % 8, (first_row + b) % 8))
                       for r, (tx, ty) in enumerate(tiles)])
        case.idle(64)

    # REGION written behind eight one-beat batches
    group(0)
    case.apb_idle(REG_REGION, region_value(17, 3))
    case.beat([rec(one_sample(8 * 17 + 2, 8 * 3 + 4, 1, 6), last=1)])

    # BATCH_LIMIT written behind them: a waiting beat must still end its batch at record 3
    group(2)
    case.apb_idle(REG_BATCH_LIMIT, 65535)
    case.beat([rec(one_sample(8 * 5 + 1, 8 * 9 + 1, 5, 2), last=1)])

    # presetn alone behind them: REGION 0 and BATCH_LIMIT 65535 only for the beat after it
    group(4)
    case.preset()
    case.beat([rec(one_sample(7, 2, 3, 3), last=1)])
    assert case.engine.batch_regions == [(5, 9)] * 8 + [(17, 3)] + [(5, 9)] * 9 + [(5, 9)] * 8 + [(0, 0)]
    assert case.engine.batch_sizes == [4] * 8 + [1] + [4] * 8 + [1] + [4] * 8 + [1]
    return case


def bin_sets():
    """Balanced batch whose bin sets stay five entries deep.

    A first balanced batch at BIN_LIMIT 5 leaves the next batch's entries
    waiting while the banks drain, so that from then on each set holds five
    entries of each pair when it flips. Through the window (marks 0 and 1) the
    sets flip every five cycles without a stall. One record of one pair is
    dropped at a time, five times a pair, seven beats apart, so that every
    pair idles once at each fill count of its SRAM; a set that closed there
    would stall the input.
    """
    case = EngineCase('bin_sets')
    case.apb(REG_BIN_LIMIT, 5)
    for b, records in enumerate(Balanced(0, 0, first_row=1).beats(256, 0x500000)):
        if b == 16:
            case.mark(2)
        if b == 240:
            case.mark(3)
        case.beat(records)

    dropped = {100 + 40 * pair + 7 * n: pair for pair in range(4) for n in range(5)}
    between = (5, 100, 11, 120, 8, 140)
    for b, records in enumerate(Balanced(0, 0).beats(480, 0x100000)):
        if b == 48:
            case.mark(0)
        if b == 432:
            case.mark(1)
        if b in dropped:
            pair = dropped[b]
            assert not bin_record(pack_tri(between), 0, 0)
            records[pair] = record(between, 0x100000 + 4 * b + pair)
        case.beat(records)
    assert case.engine.counters['DROPPED'] == len(dropped)
    case.apb(REG_BIN_LIMIT, 256)

    # Random tiles and pairs as in the workload
    rng = random.Random(1008)
    for b in range(256):
        if b == 16:
            case.mark(4)
        if b == 240:
            case.mark(5)
        records = []
        for r in range(4):
            tx, ty = rng.randrange(8), rng.randrange(8)
            records.append(record(micro_in_tile(rng, tx, ty), 0x300000 + 4 * b + r, last=int(b == 255 and r == 3)))
        case.beat(records)
    case.apb(REG_REGION, region_value(1, 1))
    for b in range(256):
        if b == 16:
            case.mark(6)
        if b == 240:
            case.mark(7)
        records = []
        for r, (tx, ty) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            px, py = rng.randrange(4), rng.randrange(4)
            vertices = pixel_cover(64 * (8 + tx) + 16 * px, 64 * (8 + ty) + 16 * py)
            records.append(record(vertices, 0x400000 + 4 * b + r, last=int(b == 255 and r == 3)))
        case.beat(records)
    case.apb(REG_REGION, 0)
    assert case.engine.counters['BATCHES'] == 4
    return case


# Lane cases

class LaneCase:
    def __init__(self, name):
        self.name = name
        self.lane = Lane()
        self.stim = []
        self.expect = []
        self.records = 0

    def record(self, vertices, index, slot, tile_x, tile_y):
        tri = pack_tri(tuple(clamp16(v) for v in vertices))
        assert 0 <= tile_x < 1024 and 0 <= tile_y < 1024
        self.stim.append(LANE_RECORD << 144 | tile_y << 130 | tile_x << 120 | (slot & 7) << 112
                         | (index & 0xFFFF) << 96 | tri)
        mask = self.lane.record(tri, slot, tile_x, tile_y)
        hit = lane_hit(tri, tile_x, tile_y)
        assert mask & ~hit == 0
        check_direct(tri, tile_x, tile_y, hit)
        self.expect.append(LANE_RECORD << 88 | (slot & 7) << 80 | (index & 0xFFFF) << 64 | mask)
        self.records += 1
        return mask

    def end(self):
        self.stim.append(LANE_END << 144)
        self.lane.batch_end()
        self.expect.append(LANE_END << 88)

    def idle(self, cycles=1):
        self.stim.extend([LANE_IDLE << 144] * cycles)

    def mark(self, ident):
        """The bench notes when the next record is taken; a mark takes no cycle."""
        self.stim.append(LANE_MARK << 144 | ident)

    def write(self):
        folder = os.path.join(ROOT, 'lane')
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, self.name + '.stim.hex'), 'w') as handle:
            handle.writelines('%038x\n' % line for line in self.stim + [0])
        with open(os.path.join(folder, self.name + '.expect.hex'), 'w') as handle:
            handle.writelines('%024x\n' % line for line in self.expect + [0])
        return folder


class SlotCycle:
    """Puts each record on a fresh slot so that its visible mask is its whole hit mask."""

    def __init__(self, case):
        self.case = case
        self.slot = 0
        self.index = 0

    def record(self, vertices, tile_x, tile_y):
        mask = self.case.record(vertices, self.index, self.slot, tile_x, tile_y)
        assert mask == lane_hit(pack_tri(tuple(clamp16(v) for v in vertices)), tile_x, tile_y)
        self.slot += 1
        self.index += 1
        if self.slot == 8:
            self.case.end()
            self.slot = 0
            self.index = 0
        return mask

    def finish(self):
        if self.slot:
            self.case.end()
            self.slot = 0
            self.index = 0


def check_direct(tri, tile_x, tile_y, mask):
    if isinstance(tri, tuple):
        tri = pack_tri(tri)
    for j in range(8):
        for i in range(8):
            assert covers_sample(tri, sample_x(tile_x, i), sample_x(tile_y, j)) == bool((mask >> (8 * j + i)) & 1)


def near_tile(rng, tile_x, tile_y, size):
    x, y = 64 * tile_x + rng.randint(-size // 2, 64 + size // 2), 64 * tile_y + rng.randint(-size // 2, 64 + size // 2)
    return tuple(clamp16(v + rng.randint(-size, size)) for v in (x, y, x, y, x, y))


def lane_windings():
    case = LaneCase('windings')
    rng = random.Random(6001)
    cycle = SlotCycle(case)
    for n in range(160):
        tile_x, tile_y = rng.randrange(1, 1023), rng.randrange(1, 1023)
        vertices = near_tile(rng, tile_x, tile_y, rng.choice((16, 48, 120, 400)))
        mirror = vertices[0:2] + vertices[4:6] + vertices[2:4]
        first = cycle.record(vertices, tile_x, tile_y)
        second = cycle.record(mirror, tile_x, tile_y)
        assert first == second
        check_direct(vertices, tile_x, tile_y, first)
        if n % 7 == 0:
            case.idle(rng.randint(1, 3))
    cycle.finish()
    return case


def lane_degenerate():
    case = LaneCase('degenerate')
    rng = random.Random(6002)
    cycle = SlotCycle(case)
    shapes = []
    for _ in range(120):
        tile_x, tile_y = rng.randrange(1, 1023), rng.randrange(1, 1023)
        x, y = sample_x(tile_x, rng.randrange(8)), sample_x(tile_y, rng.randrange(8))
        kind = rng.randrange(6)
        if kind == 0:
            dx, dy = rng.randint(-40, 40), rng.randint(-40, 40)
            a, b = rng.randint(-3, 3), rng.randint(-3, 3)
            vertices = (x, y, x + a * dx, y + a * dy, x + b * dx, y + b * dy)
        elif kind == 1:
            vertices = (x, y, x, y, x + rng.randint(-50, 50), y + rng.randint(-50, 50))
        elif kind == 2:
            vertices = (x, y, x, y, x, y)
        elif kind == 3:
            vertices = (x - rng.randint(0, 80), y, x + rng.randint(0, 80), y, x + rng.randint(-80, 80), y)
        elif kind == 4:
            vertices = (x, y - rng.randint(0, 80), x, y + rng.randint(0, 80), x, y + rng.randint(-80, 80))
        else:
            # Full-range collinear points through a sample of the tile
            dx, dy = rng.choice(((1, 1), (1, -1), (2, 1), (1, 3), (5, -2)))
            t = [rng.randint(-3000, 3000) for _ in range(3)]
            vertices = tuple(v for k in t for v in (x + k * dx, y + k * dy))
        vertices = tuple(clamp16(v) for v in vertices)
        area2 = ((vertices[2] - vertices[0]) * (vertices[5] - vertices[1])
                 - (vertices[4] - vertices[0]) * (vertices[3] - vertices[1]))
        if area2 == 0:
            shapes.append((vertices, tile_x, tile_y))
    for vertices, tile_x, tile_y in shapes:
        assert cycle.record(vertices, tile_x, tile_y) == 0

    # Slivers of area2 = 1 and 2 next to zero-area ones
    for _ in range(40):
        tile_x, tile_y = rng.randrange(1, 1023), rng.randrange(1, 1023)
        x, y = sample_x(tile_x, rng.randrange(8)), sample_x(tile_y, rng.randrange(8))
        length = rng.randint(1, 60)
        vertices = (x - length, y, x + length, y, x + rng.randint(-length, length), y + rng.choice((-1, 1)))
        mask = cycle.record(vertices, tile_x, tile_y)
        check_direct(vertices, tile_x, tile_y, mask)
    cycle.finish()
    return case


def lane_fullrange():
    case = LaneCase('fullrange')
    rng = random.Random(6003)
    cycle = SlotCycle(case)

    r8 = (65535, 0, 0, 65535, 0, 0)
    for tile_x, tile_y in ((520, 512), (512, 511), (511, 511), (0, 0), (1023, 0), (0, 1023), (1023, 1023), (600, 423)):
        check_direct(r8, tile_x, tile_y, cycle.record(r8, tile_x, tile_y))
    for vertices in ((0, 0, 65535, 0, 0, 65535), (65535, 65535, 0, 65535, 65535, 0),
                     (0, 0, 65535, 65535, 0, 65535), (0, 0, 65535, 1, 1, 65535)):
        for tile_x, tile_y in ((0, 0), (1023, 1023), (511, 512), (512, 511), (1023, 0), (0, 1023)):
            check_direct(vertices, tile_x, tile_y, cycle.record(vertices, tile_x, tile_y))

    for n in range(600):
        vertices = tuple(rng.randrange(65536) for _ in range(6))
        choice = n % 3
        if choice == 0:
            tile_x, tile_y = rng.randrange(1024), rng.randrange(1024)
        elif choice == 1:
            v = rng.randrange(3)
            tile_x, tile_y = min(vertices[2 * v] // 64, 1023), min(vertices[2 * v + 1] // 64, 1023)
        else:
            a, b = rng.sample(range(3), 2)
            t = rng.random()
            x = vertices[2 * a] + t * (vertices[2 * b] - vertices[2 * a])
            y = vertices[2 * a + 1] + t * (vertices[2 * b + 1] - vertices[2 * a + 1])
            tile_x, tile_y = min(int(x) // 64, 1023), min(int(y) // 64, 1023)
        mask = cycle.record(vertices, tile_x, tile_y)
        check_direct(vertices, tile_x, tile_y, mask)

    # Corner halves at tiles past their long edge, then the opposite half over them
    for distance in (8, 24):
        for corner, opposite, step in CORNER_HALVES:
            region_x, region_y = past_long_edge(step, distance)
            for tile_x, tile_y in ((8 * region_x, 8 * region_y), (8 * region_x + 7, 8 * region_y + 7)):
                for vertices in vertex_orders(corner):
                    assert cycle.record(vertices, tile_x, tile_y) == 0
                for vertices in vertex_orders(opposite):
                    assert cycle.record(vertices, tile_x, tile_y) == FULL_MASK
    cycle.finish()
    return case


def splits_tile(triangles, tile_x, tile_y):
    masks = [lane_hit(pack_tri(vertices), tile_x, tile_y) for vertices in triangles]
    total = 0
    for mask in masks:
        if total & mask:
            return False
        total |= mask
    return total == FULL_MASK


def lane_fillrule():
    case = LaneCase('fillrule')
    rng = random.Random(6004)
    cycle = SlotCycle(case)

    # Meshes with grid lines on sample rows and columns, some points moved off them
    meshes = 0
    while meshes < 24:
        tile_x, tile_y = rng.randrange(1, 1023), rng.randrange(1, 1023)
        base_x, base_y = 64 * tile_x, 64 * tile_y
        inner = rng.choice(((20, 44), (12, 36, 52), (4, 28, 60), (28,), (12, 20, 36, 44)))
        columns = [-8] + list(inner) + [72]
        rows = [-8] + list(rng.choice(((20, 44), (4, 28, 60), (36,), (12, 20, 52)))) + [72]
        points = {}
        for r, y in enumerate(rows):
            for c, x in enumerate(columns):
                moved = 0 < r < len(rows) - 1 and 0 < c < len(columns) - 1 and rng.random() < 0.3
                points[(c, r)] = (base_x + x + (rng.randint(-3, 3) if moved else 0),
                                  base_y + y + (rng.randint(-3, 3) if moved else 0))
        triangles = []
        for r in range(len(rows) - 1):
            for c in range(len(columns) - 1):
                p00, p10 = points[(c, r)], points[(c + 1, r)]
                p01, p11 = points[(c, r + 1)], points[(c + 1, r + 1)]
                if rng.random() < 0.5:
                    pieces = ((p00, p10, p11), (p00, p11, p01))
                else:
                    pieces = ((p00, p10, p01), (p10, p11, p01))
                for piece in pieces:
                    triangles.append(shuffle_winding(rng, tuple(v for point in piece for v in point)))
        # A moved point can fold a quad; such meshes are skipped
        if not splits_tile(triangles, tile_x, tile_y):
            continue
        for vertices in triangles:
            cycle.record(vertices, tile_x, tile_y)
        meshes += 1

    # Fans around a sample, spokes along rows, columns and diagonals through samples
    for _ in range(24):
        tile_x, tile_y = rng.randrange(1, 1023), rng.randrange(1, 1023)
        base_x, base_y = 64 * tile_x, 64 * tile_y
        center = (sample_x(tile_x, rng.randrange(1, 7)), sample_x(tile_y, rng.randrange(1, 7)))
        low_x, high_x = base_x - 16, base_x + 80
        low_y, high_y = base_y - 16, base_y + 80
        ring = {(low_x, low_y), (high_x, low_y), (high_x, high_y), (low_x, high_y),
                (center[0], low_y), (center[0], high_y), (low_x, center[1]), (high_x, center[1])}
        for d in (center[0] - low_x, high_x - center[0]):
            for sign in (-1, 1):
                y = center[1] + sign * d
                if low_y < y < high_y:
                    ring.add((low_x if d == center[0] - low_x else high_x, y))
        for _ in range(rng.randint(0, 4)):
            side = rng.randrange(4)
            if side < 2:
                ring.add((rng.randint(low_x + 1, high_x - 1), (low_y, high_y)[side]))
            else:
                ring.add(((low_x, high_x)[side - 2], rng.randint(low_y + 1, high_y - 1)))

        ordered = sorted(ring, key=lambda p: math.atan2(p[1] - center[1], p[0] - center[0]))
        triangles = []
        for k in range(len(ordered)):
            a, b = ordered[k], ordered[(k + 1) % len(ordered)]
            triangles.append(shuffle_winding(rng, center + a + b))
        assert splits_tile(triangles, tile_x, tile_y), 'fan does not split the tile'
        for vertices in triangles:
            cycle.record(vertices, tile_x, tile_y)
    cycle.finish()
    return case


def lane_batch():
    case = LaneCase('batch')
    rng = random.Random(6005)
    tiles = [(rng.randrange(1, 1023), rng.randrange(1, 1023)) for _ in range(8)]

    # All slots, overlapping records, then the same records after the batch end
    for repeat in range(2):
        index = 0
        for slot in range(8):
            for _ in range(3):
                tile_x, tile_y = tiles[slot]
                case.record(near_tile(rng, tile_x, tile_y, 40), index, slot, tile_x, tile_y)
                index += 1
        case.end()

    # Back-to-back records on one slot, one overlapping the next
    for index in range(12):
        tile_x, tile_y = tiles[3]
        case.record(near_tile(rng, tile_x, tile_y, 24), index, 3, tile_x, tile_y)
    case.end()
    tile_x, tile_y = tiles[3]
    full = (64 * tile_x - 100, 64 * tile_y - 100, 64 * tile_x + 300, 64 * tile_y - 100, 64 * tile_x - 100, 64 * tile_y + 300)
    assert lane_hit(pack_tri(full), tile_x, tile_y) == FULL_MASK
    case.record(full, 0, 3, tile_x, tile_y)
    case.record(full, 1, 3, tile_x, tile_y)
    case.end()
    case.record(full, 0, 3, tile_x, tile_y)
    case.end()
    case.end()
    case.record(full, 0, 3, tile_x, tile_y)
    case.idle(3)
    case.record(full, 1, 3, tile_x, tile_y)
    case.end()

    # Slots interleaved, with idle cycles and a record right after each end
    for batch in range(6):
        index = 0
        for _ in range(30):
            slot = rng.randrange(8)
            tile_x, tile_y = tiles[slot]
            case.record(near_tile(rng, tile_x, tile_y, rng.choice((16, 48))), index, slot, tile_x, tile_y)
            index += 1
            if rng.random() < 0.2:
                case.idle(rng.randint(1, 4))
        case.end()
    return case


def lane_sustained():
    """One record a cycle: the records that lanes 0 and 1 receive in the balanced batch, one batch each."""
    case = LaneCase('sustained')
    beats = Balanced(0, 0).beats(480, 0x100000)
    for lane in (0, 1):
        for b in range(lane, len(beats), 2):
            if case.records == 48:
                case.mark(0)
            if case.records == 432:
                case.mark(1)
            tx, ty = lane_slot_tile(lane, (b // 2) % 8)
            vertices = tuple(unpack_tri(beats[b][0]))
            mask = case.record(vertices, 4 * b, tile_slot(tx, ty), tx, ty)
            assert popcount(mask) == 2
        case.end()
    return case


def lane_random():
    case = LaneCase('random')
    rng = random.Random(6006)
    index = 0
    tiles = [(rng.randrange(1024), rng.randrange(1024)) for _ in range(8)]
    while case.records < 2000:
        slot = rng.randrange(8)
        tile_x, tile_y = tiles[slot]
        kind = rng.random()
        if kind < 0.5:
            vertices = near_tile(rng, tile_x, tile_y, rng.choice((8, 24, 64)))
        elif kind < 0.85:
            vertices = near_tile(rng, tile_x, tile_y, rng.choice((200, 2000)))
        else:
            vertices = tuple(rng.randrange(65536) for _ in range(6))
        case.record(vertices, index, slot, tile_x, tile_y)
        index += 1
        if rng.random() < 0.2:
            case.idle(rng.randint(1, 3))
        if rng.random() < 0.03:
            if rng.random() < 0.5:
                case.idle(rng.randint(1, 2))
            case.end()
            index = 0
            tiles = [(rng.randrange(1024), rng.randrange(1024)) for _ in range(8)]
    case.end()
    return case


README = """Test cases
==========

The bench cases below are generated by ``model/gen_cases.py`` from the
reference model in ``model/cov_model.py``, with fixed seeds. Don't edit them
by hand. To regenerate them from the repository root, run::

    python3 model/gen_cases.py

The folders ``floorplan_check``, ``flow_check``, ``equivalence``,
``lane_checks``, ``scan_sim``, ``xcheck``, ``flat_timing`` and
``product_bit`` are not generated. They hold the bad inputs on which the
project's own layout, constraint, equivalence, lane, scan, reset, flat timing
and bench checks are seen to fail. The cases in ``window_checks`` are
generated, and they are the bad inputs of the balanced window checks: each is
the workload with one change inside the balanced window. ``mutants`` is not
generated either: it holds the equivalence proofs of sign-off's mutants that
no port shows, each with its bad input, and makes the copy of the grade's bin
manager on which ``bin_sets`` must fail (see its ``README.rst``).
``clock_paths`` holds the bad inputs of the clock path script,
``memory_lead`` that of the memory clock lead report, ``lane_views`` a
sign-off configuration of the compact top that names another lane's view,
and ``eco_scan`` that of the ECO stage's scan stitch. ``release_inputs`` holds
the hashes of the inputs as release 1.7 was built from them (the 1.125 GHz
build's, the files that the grade and the tall outline read beyond them, and
those of the 64-bit-memory and the compact derivatives), written by
``scripts/release_inputs.py``, and for each a copy with one hash altered as
that check's bad input. ``power_tables`` builds the bad inputs
of the power tables from a sign-off folder, ``worst_paths`` and
``scan_enable_paths`` hold those of the worst path and scan enable scripts,
and ``grade_files`` a top description that reads the release's merge, on
which the check of the grade's file lists fails.

The generator checks each region twice inside the model (through lanes,
merges and drain, and directly per sample) and stops on a difference.
``python3 model/test_model.py`` runs the model's hand-worked checks.

Each engine case folder holds ``stim.hex``, ``expect.hex`` and
``counters.hex``, and the lane cases are ``lane/<case>.stim.hex`` and
``lane/<case>.expect.hex``. An APB write command also carries, in payload
bits [63:32], the number of output beats expected before the write. Command
0x05 offers the previous beat again as many times as its argument says, which
keeps the 16,384-beat batch of ``limits`` short. Command 0x06 writes a
setting with the input idle for at least 64 cycles and waits for no earlier
region, and command 0x07 pulses ``presetn`` alone at the minimum length with
the input idle. In a lane case, command 0x04 marks the next record and takes
no cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Contents
{rows}
"""


def main():
    engine_cases = [
        (workload, 'balanced 480-beat batch (marks 0 and 1), train of three balanced batches '
                   '(marks 2 and 3), random tiles (marks 4 and 5), pairs (marks 6 and 7)'),
        (random_case, 'random settings, triangle kinds, windings, dropped and straddling records, reserved bits, idle gaps'),
        (review, 'batch ends, empty batches, protocol errors, R8 vertices, settings per batch; '
                 'marks 8 and 9 bracket two short batches'),
        (limits, 'BATCH_LIMIT 1 and 3, BIN_LIMIT 1 and 16, triangles on all 64 tiles, a batch that reaches the default BATCH_LIMIT, '
                 'halves of the coordinate range at regions past their long edge'),
        (short, 'three small batches at reset settings'),
        (settings_idle, 'eight one-beat batches at BATCH_LIMIT 4 in region (5, 9), which back the input up, then '
                        'with the input idle for 64 cycles a REGION write (command 0x06) and a batch in the new '
                        'region; the same behind a BATCH_LIMIT write of 65535 and behind presetn alone (command '
                        '0x07), each followed by a one-record batch at the new settings'),
        (window_idle_bank, 'workload whose record 0 of beat 240 repeats the previous triangle of its tile and wins no '
                           'sample, so bank 0 idles in the balanced window'),
        (window_lane_runs, 'workload whose balanced batch sends beats 192 to 215 to the even lane of each pair and '
                           'beats 216 to 239 to the odd one, so each lane runs short of credits in its run'),
        (bin_sets, 'run as the workload: a balanced batch (marks 2 and 3) at BIN_LIMIT 5, then a balanced batch '
                   'whose bin sets flip every five cycles through the window (marks 0 and 1), where one record '
                   'of each pair is dropped at each fill count of its set, so a set that closes early stalls '
                   'the input; random tiles (marks 4 and 5) and pairs (marks 6 and 7) at BIN_LIMIT 256'),
    ]
    lane_cases = [
        (lane_windings, 'both windings of each triangle'),
        (lane_degenerate, 'zero area, collinear and coincident vertices, slivers of area 1'),
        (lane_fullrange, 'full-range vertices and tiles, the R8 vertices, halves of the coordinate range at tiles past their long edge'),
        (lane_fillrule, 'meshes and fans that split a tile, edges through samples'),
        (lane_batch, 'every slot, batch ends, back-to-back records on one slot'),
        (lane_random, 'about 2000 random records with idle cycles'),
        (lane_sustained, 'one record a cycle, 480 records of the balanced batch in two batches, '
                         'marks 0 and 1 on records 48 and 432'),
    ]
    rows = []
    for build, text in engine_cases:
        case = build()
        folder = case.write()
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        print('%-10s beats %5d  regions %3d  %s  %7d bytes' % (
            case.name, case.beats, len(case.engine.output) // 256,
            ' '.join('%x' % v for v in case.engine.counter_values()), size))
        rows.append('   * - ``%s``\n     - %s' % (case.name, text))
    for build, text in lane_cases:
        case = build()
        case.write()
        print('lane/%-10s records %5d  lines %5d' % (case.name, case.records, len(case.stim) + 1))
        rows.append('   * - ``lane/%s``\n     - %s' % (case.name, text))
    with open(os.path.join(ROOT, 'README.rst'), 'w') as handle:
        handle.write(README.format(rows='\n'.join(rows)))


if __name__ == '__main__':
    main()
