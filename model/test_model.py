"""Hand-worked checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cov_model import (FULL_MASK, NO_TRIANGLE, REG_REVISION, REVISION, Engine, bin_record,  # noqa: E402
                       covers_sample, lane_hit, pack_beat, pack_record, pack_tri, tile_lane, tile_slot)

failures = []


def check(name, condition):
    print(('ok    ' if condition else 'FAIL  ') + name)
    if not condition:
        failures.append(name)


def mask_of(predicate):
    return sum(1 << (8 * j + i) for j in range(8) for i in range(8) if predicate(i, j))


def pixel_word(beat, pixel):
    return (beat >> (64 * pixel)) & FULL_MASK


def run(beats, writes=()):
    engine = Engine()
    for address, data in writes:
        engine.apb_write(address, data)
    for beat in beats:
        engine.beat(beat)
    return engine


# Output example: index 0 on the top-left sample of pixel (5, 0) only
engine = run([pack_beat([pack_record((82, 2, 87, 2, 82, 7), last=1)])])
expected = [(1 << 256) - 1] * 256
expected[1] &= ~(0xFFFF << 64)
check('output example, pixel (5, 0) in beat 1 bits [79:64]', engine.output == expected)

# Shared diagonal through samples: the upper-right triangle holds the edge
upper = lane_hit(pack_tri((0, 0, 64, 0, 64, 64)), 0, 0)
lower = lane_hit(pack_tri((0, 0, 64, 64, 0, 64)), 0, 0)
check('shared diagonal goes to the triangle whose edge has A > 0', upper == mask_of(lambda i, j: i >= j))
check('shared diagonal, lower triangle takes the rest', lower == mask_of(lambda i, j: i < j))

# Shared horizontal edge through sample row 4 (y = 36): the lower triangle's edge has B > 0
top = lane_hit(pack_tri((0, 0, 64, 0, 64, 36)), 0, 0) | lane_hit(pack_tri((0, 0, 64, 36, 0, 36)), 0, 0)
bottom = lane_hit(pack_tri((0, 36, 64, 36, 0, 64)), 0, 0) | lane_hit(pack_tri((64, 36, 64, 64, 0, 64)), 0, 0)
check('horizontal edge on a sample row belongs to the lower side', bottom == mask_of(lambda i, j: j >= 4))
check('horizontal edge, upper side', top == mask_of(lambda i, j: j < 4))

# Zero area covers nothing
check('collinear through samples covers nothing', lane_hit(pack_tri((4, 4, 60, 60, 20, 20)), 0, 0) == 0)
check('coincident vertices cover nothing', lane_hit(pack_tri((12, 12, 12, 12, 40, 30)), 0, 0) == 0)

# Both windings cover the same samples
for vertices in ((3, 5, 61, 17, 22, 59), (0, 0, 64, 0, 64, 64), (4, 4, 60, 4, 4, 60)):
    a = lane_hit(pack_tri(vertices), 0, 0)
    b = lane_hit(pack_tri(vertices[0:2] + vertices[4:6] + vertices[2:4]), 0, 0)
    check('windings agree for %s' % (vertices,), a == b and a != 0)

# Right triangle with legs on sample row 0 and sample column 0 (both top or left edges)
check('legs on samples are included, hypotenuse x + y = 68 excluded',
      lane_hit(pack_tri((4, 4, 64, 4, 4, 64)), 0, 0) == mask_of(lambda i, j: 8 * (i + j) + 8 < 68))

# R8: region (65, 64), tile (0, 0); the region lies beyond the hypotenuse
r8 = pack_tri((65535, 0, 0, 65535, 0, 0))
check('R8 vertices hit nothing in tile (520, 512)', lane_hit(r8, 520, 512) == 0)
check('R8 tile agrees with the direct test',
      all(not covers_sample(r8, 64 * 520 + 4 + 8 * i, 64 * 512 + 4 + 8 * j)
          for i in range(8) for j in range(8)))
check('R8 record touches all 64 tiles of region (65, 64)', len(bin_record(r8, 65, 64)) == 64)
crossing = lane_hit(r8, 512, 511)
check('R8 vertices in a tile on the hypotenuse',
      crossing == mask_of(lambda i, j: (64 * 512 + 4 + 8 * i) + (64 * 511 + 4 + 8 * j) < 65535))

# Index after a dropped record: x = 5 to 11 lies between sample columns 4 and 12
engine = run([pack_beat([pack_record((5, 0, 11, 0, 8, 30)),
                         pack_record((0, 0, 32, 0, 0, 32), last=1)])])
check('record between sample columns is dropped', engine.counters['DROPPED'] == 1)
check('next record takes index 1', pixel_word(engine.output[0], 0) == 0x0001_0001_0001_0001)

# Batch ends
engine = run([pack_beat([pack_record((0, 0, 16, 0, 0, 16)), pack_record(valid=0, last=1)]),
              pack_beat([pack_record(valid=0, last=1)]),
              pack_beat([pack_record(valid=0)] * 4)])
check('last without valid ends the batch, then an empty batch',
      engine.counters['BATCHES'] == 2 and len(engine.output) == 512
      and all(beat == (1 << 256) - 1 for beat in engine.output[256:]))

engine = run([pack_beat([pack_record((0, 0, 16, 0, 0, 16), last=1),
                         pack_record((0, 0, 16, 0, 0, 16)),
                         pack_record(valid=0, last=1),
                         pack_record((0, 0, 16, 0, 0, 16), last=1)])])
check('records after last are protocol errors and end nothing',
      engine.counters['PROTOCOL_ERRORS'] == 2 and engine.counters['BATCHES'] == 1
      and engine.counters['TRIANGLES'] == 1)

engine = run([pack_beat([pack_record((0, 0, 16, 0, 0, 16))] * 3 + [pack_record((0, 0, 16, 0, 0, 16), last=1)])],
             writes=[(0x00C, 2)])
check('BATCH_LIMIT 2 and last on record 3 end two batches once each',
      engine.counters['BATCHES'] == 2 and engine.batch_sizes == [2, 2])

engine = Engine()
engine.beat(pack_beat([pack_record((0, 0, 16, 0, 0, 16))] * 4))
engine.apb_write(0x00C, 2)
engine.beat(pack_beat([pack_record((0, 0, 16, 0, 0, 16))] * 2))
engine.beat(pack_beat([pack_record((0, 0, 16, 0, 0, 16), last=1)]))
engine.beat(pack_beat([pack_record((0, 0, 16, 0, 0, 16))] * 3))
check('BATCH_LIMIT written below the count governs the next batch only',
      engine.batch_sizes == [7, 2] and engine.count == 1)

engine = Engine()
engine.beat(pack_beat([pack_record((0, 0, 16, 0, 0, 16))]))
engine.apb_write(0x004, 1)
engine.beat(pack_beat([pack_record((0, 0, 16, 0, 0, 16), last=1)]))
engine.beat(pack_beat([pack_record((512, 0, 528, 0, 512, 16), last=1)]))
check('REGION is taken at batch start', engine.batch_regions == [(0, 0), (1, 0)]
      and pixel_word(engine.output[0], 0) == 0xFFFF_FFFF_FFFF_0000
      and pixel_word(engine.output[256], 0) == 0xFFFF_FFFF_FFFF_0000)

# REVISION at 0x03C: 0x0C0E0101 in release 1.1, engine code [31:16], major [15:8], minor [7:0]
check('REVISION is at 0x03C and reads 0x0C0E0101', REG_REVISION == 0x03C and REVISION == 0x0C0E0101)
check('REVISION fields: engine code 0x0C0E, major 1, minor 1',
      (REVISION >> 16, (REVISION >> 8) & 0xFF, REVISION & 0xFF) == (0x0C0E, 1, 1))
engine = Engine()
check('REVISION read after reset returns the code without PSLVERR',
      engine.apb_read(0x03C) == (0x0C0E0101, False))
check('byte address bits are ignored for REVISION', engine.apb_read(0x03F) == (0x0C0E0101, False))


def register_state(engine):
    return (engine.ctrl, engine.region, engine.bin_limit, engine.batch_limit, dict(engine.counters))


engine = run([pack_beat([pack_record((0, 0, 16, 0, 0, 16), prim=7, last=1)])],
             writes=[(0x004, 0x00020003), (0x008, 17), (0x00C, 99)])
before = register_state(engine)
rejected = [not engine.apb_write(0x03C, data) for data in (0, 0xFFFFFFFF, 0x0C0E0102, ~0x0C0E0101 & 0xFFFFFFFF)]
check('writes to REVISION complete with PSLVERR', all(rejected))
check('writes to REVISION change no setting or counter', register_state(engine) == before)
check('REVISION reads its code after the writes', engine.apb_read(0x03C) == (0x0C0E0101, False))
check('settings read back after the writes to REVISION',
      [engine.apb_read(a) for a in (0x000, 0x004, 0x008, 0x00C)]
      == [(1, False), (0x00020003, False), (17, False), (99, False)])
check('the old unlisted range around REVISION still completes with PSLVERR',
      all(engine.apb_read(a) == (0, True) for a in (0x010, 0x01C, 0x040, 0xFFC)))
check('REVISION reads its code while the core is in reset, a counter completes with PSLVERR',
      engine.apb_read(0x03C, core_in_reset=True) == (0x0C0E0101, False)
      and engine.apb_read(0x020, core_in_reset=True) == (0, True))
engine.core_reset()
check('rst_n alone: counters read 0, settings kept, REVISION unchanged',
      engine.apb_read(0x020) == (0, False) and engine.apb_read(0x008) == (17, False)
      and engine.apb_read(0x03C) == (0x0C0E0101, False))
engine.apb_reset()
check('presetn alone: settings at reset values, REVISION unchanged',
      [engine.apb_read(a) for a in (0x000, 0x004, 0x008, 0x00C, 0x03C)]
      == [(1, False), (0, False), (256, False), (65535, False), (0x0C0E0101, False)])

# Tile ownership: the four tiles of any 2 x 2 block sit in four pairs
for ty in range(7):
    for tx in range(7):
        pairs = {tile_lane(tx + a, ty + b) // 2 for a in (0, 1) for b in (0, 1)}
        assert len(pairs) == 4
check('2 x 2 blocks use four pairs', True)
check('lane and slot name every tile once',
      len({(tile_lane(tx, ty), tile_slot(tx, ty)) for tx in range(8) for ty in range(8)}) == 64)

assert NO_TRIANGLE == 0xFFFF
if failures:
    print('%d check(s) failed' % len(failures))
    sys.exit(1)
print('all checks passed')
