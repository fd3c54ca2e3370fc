#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zc_ref  # noqa: E402

MASK24 = zc_ref.MASK24
ROUND_TRIPS = 5000
failures = 0


def check(name, condition):
    global failures
    if condition:
        print("  pass  %s" % name)
    else:
        failures += 1
        print("  FAIL  %s" % name)


def tile(function):
    return [function(index % 8, index // 8) & MASK24 for index in range(64)]


# sector table of the interface
# The P = 3, W = 2 entry is 2: its stream is 354 + 128 = 482 bits.
print("sector table")
table = {1: (1, 1, 2), 2: (2, 2, 3), 3: (2, 2, 3), 4: (2, 3, 3)}
for count, row in table.items():
    for width, sectors in zip((0, 2, 4), row):
        check("P=%d W=%d is %d sectors" % (count, width, sectors),
              zc_ref.sector_count(count, width) == sectors)
check("largest stream is 684 bits", zc_ref.stream_layout(4, 4)[2] == 684)

# hand-computed tiles
print("hand-computed tiles")
code, planes, width_code, stream, sectors = zc_ref.encode(tile(lambda x, y: 0x123456))
check("constant tile", (code, planes, width_code, stream) == (1, 1, 0, 0x1234560))
check("constant tile sectors", sectors == [0x1234560])

code, planes, width_code, stream, sectors = zc_ref.encode(tile(lambda x, y: 100 + 3 * x + 5 * y))
check("ramp 100 + 3x + 5y", (code, planes, width_code, stream) == (1, 1, 0, 0xA0000030000640))

code, planes, width_code, stream, sectors = zc_ref.encode(tile(lambda x, y: 2 - x))
check("falling ramp across the wrap", (code, planes, width_code, stream) == (1, 1, 0, 0x1FFFFFF0000020))

samples = tile(lambda x, y: 5)
samples[10] = 4
samples[20] = 6
code, planes, width_code, stream, sectors = zc_ref.encode(samples)
check("two class-1 residuals", (code, planes, width_code, stream) == (1, 1, 1, 0x54 + 3 * 2**98 + 2**118))

samples = tile(lambda x, y: 0)
samples[63] = 0x800000
code, planes, width_code, stream, sectors = zc_ref.encode(samples)
check("second plane anchored at x=7, y=7",
      (code, planes, width_code, stream) == (2, 2, 0, 1 + 2**101 + 2**125 + 2**150 + 2**278))
check("its sectors", sectors == [1 + 2**101 + 2**125 + 2**150, 2**22])

samples = tile(lambda x, y: 100 + 2 * y if x == 7 else 0)
code, planes, width_code, stream, sectors = zc_ref.encode(samples)
expected = 1 + (0xFFFDA8 << 78) + (100 << 102) + (2 << 127) + sum(1 << (166 + 16 * y) for y in range(8))
check("column 7 on its own plane", (code, planes, width_code, stream) == (2, 2, 0, expected))

samples = tile(lambda x, y: 0x5A5A5A)
code, planes, width_code, stream, sectors = zc_ref.encode(samples, compress_enable=False)
vector = zc_ref.tile_to_vector(samples)
check("compression disabled is raw", (code, planes, width_code, stream) == (0, 0, 0, 0))
check("raw sectors are the beats", sectors == [(vector >> (256 * s)) & ((1 << 256) - 1) for s in range(6)])

rng = random.Random(11)
samples = [rng.randint(0, MASK24) for _ in range(64)]
code = zc_ref.encode(samples)[0]
check("random tile is raw", code == 0)

# random round trips
print("round trips (%d tiles)" % ROUND_TRIPS)
rng = random.Random(0x2C)
counts = {}
for trial in range(ROUND_TRIPS):
    count = trial % 5
    if count == 0:
        samples = [rng.randint(0, MASK24) for _ in range(64)]
    else:
        planes_in = [(rng.randint(0, MASK24), rng.randint(-MASK24, MASK24) >> rng.randint(0, 24),
                      rng.randint(-MASK24, MASK24) >> rng.randint(0, 24)) for _ in range(count)]
        split = sorted(rng.sample(range(1, 8), count - 1))
        vertical = rng.random() < 0.5
        noise = rng.choice(((0, 0), (-2, 1), (-8, 7), (-9, 8)))
        samples = []
        for index in range(64):
            x, y = index % 8, index // 8
            region = sum((x if vertical else y) >= cut for cut in split)
            value = zc_ref.predict(planes_in[region], x, y)
            if rng.random() < 0.04:
                value += rng.randint(*noise)
            samples.append(value & MASK24)
    enable = rng.random() > 0.05
    code, planes, width_code, stream, sectors = zc_ref.encode(samples, enable)
    key = "raw" if code == 0 else "P%d W%d" % (planes, 2 * width_code)
    counts[key] = counts.get(key, 0) + 1
    if zc_ref.decode(sectors, code) != samples:
        failures += 1
        print("  FAIL  round trip %d" % trial)
    if code and stream >> zc_ref.stream_layout(planes, 2 * width_code)[2]:
        failures += 1
        print("  FAIL  stream %d has bits past its end" % trial)
    if (trial + 1) % 1000 == 0:
        print("  %d done" % (trial + 1))
print("  mix: " + ", ".join("%s x%d" % (key, counts[key]) for key in sorted(counts)))
check("every size class met", len(counts) == 13)

if failures:
    print("%d failures" % failures)
    sys.exit(1)
print("all passed")
