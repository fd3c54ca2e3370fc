#!/usr/bin/env python3
# Bench case generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zc_ref  # noqa: E402

MASK24 = zc_ref.MASK24
TILES_PER_SET = 256
SEED = 0x7E4A90
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

CLASS1_NOISE = (-2, -1, 1)
CLASS2_NOISE = (-8, -7, -6, -5, -4, -3, 2, 3, 4, 5, 6, 7)


def coords(index):
    return index % 8, index // 8


def plane_at(plane, index):
    x, y = coords(index)
    return zc_ref.predict(plane, x, y)


def random_gradient(rng):
    pick = rng.random()
    if pick < 0.6:
        return rng.randint(-4096, 4096)
    if pick < 0.9:
        return rng.randint(-(1 << 20), 1 << 20)
    return rng.randint(-MASK24, MASK24)


def random_plane(rng):
    return (rng.randint(0, MASK24), random_gradient(rng), random_gradient(rng))


def defining_samples(regions):
    """Anchor and neighbours of each region's plane, taking regions in the
    order the fit meets them."""
    protected = set()
    for region in sorted(set(regions), key=regions.index):
        anchor = regions.index(region)
        x, y = coords(anchor)
        protected.add(anchor)
        protected.add(anchor + 1 if x < 7 else anchor - 1)
        protected.add(anchor + 8 if y < 7 else anchor - 8)
    return protected


def build(regions, planes):
    return [plane_at(planes[regions[index]], index) for index in range(64)]


def add_noise(rng, samples, regions, width, rate):
    protected = defining_samples(regions)
    free = [index for index in range(64) if index not in protected]
    if width == 0 or not free:
        return samples
    choices = CLASS1_NOISE if width == 2 else CLASS2_NOISE
    noisy = list(samples)

    # make sure one sample reaches the target width
    forced = rng.choice(free)
    noisy[forced] = (noisy[forced] + rng.choice(choices)) & MASK24
    for index in free:
        if index != forced and rng.random() < rate:
            noise = rng.choice(CLASS1_NOISE + CLASS2_NOISE if width == 4 else CLASS1_NOISE)
            noisy[index] = (noisy[index] + noise) & MASK24
    return noisy


def line_regions(rng):
    kind = rng.choice(("vertical", "horizontal", "line", "line"))
    if kind == "vertical":
        split = rng.randint(1, 7)
        return [int(x >= split) for x, y in map(coords, range(64))], None
    if kind == "horizontal":
        split = rng.randint(1, 7)
        return [int(y >= split) for x, y in map(coords, range(64))], None
    a = rng.randint(-4, 4)
    b = rng.randint(-4, 4)
    if a == 0 and b == 0:
        a = 1
    c = rng.randint(-12, 24)
    regions = [int(a * x + b * y >= c) for x, y in map(coords, range(64))]
    return regions, (a, b, c)


def stripe_regions(rng, count):
    cuts = sorted(rng.sample(range(1, 8), count - 1))
    vertical = rng.random() < 0.5
    regions = []
    for index in range(64):
        x, y = coords(index)
        position = x if vertical else y
        regions.append(sum(position >= cut for cut in cuts))
    return regions


def quadrant_regions(rng, count):
    cx = rng.randint(1, 7)
    cy = rng.randint(1, 7)
    regions = []
    for index in range(64):
        x, y = coords(index)
        quadrant = (x >= cx) + 2 * (y >= cy)
        if count == 3:
            quadrant = min(quadrant, 2)
        regions.append(quadrant)
    return regions


def edge_regions(rng, count):
    # column 7 and row 7 regions put anchors on the tile edges
    regions = []
    for index in range(64):
        x, y = coords(index)
        if count >= 3 and y == 7 and x < 7:
            regions.append(2)
        elif x == 7:
            regions.append(1)
        else:
            regions.append(0)
    if count == 4:
        regions[63] = 3
    return regions


def regions_for(rng, count):
    if count == 1:
        return [0] * 64
    if count == 2:
        pick = rng.random()
        if pick < 0.15:
            return edge_regions(rng, 2)
        return line_regions(rng)[0]
    pick = rng.random()
    if pick < 0.15:
        return edge_regions(rng, count)
    if pick < 0.55:
        return stripe_regions(rng, count)
    return quadrant_regions(rng, count)


def result(samples):
    code, planes, width_code, stream, _ = zc_ref.encode(samples)
    return code, planes, width_code, stream


# workload: two planes along an edge, W of 0 or 2
def workload_tile(rng):
    while True:
        regions, line = line_regions(rng)
        first = random_plane(rng)
        if line and rng.random() < 0.5:
            # a crease: the second plane meets the first on the line
            a, b, c = line
            slope = rng.choice((-1, 1)) * rng.randint(1, 64)
            second = ((first[0] - slope * c) & MASK24, first[1] + slope * a, first[2] + slope * b)
        else:
            second = random_plane(rng)
        samples = build(regions, (first, second))
        width = rng.choice((0, 2, 2))
        samples = add_noise(rng, samples, regions, width, 0.08)
        code, planes, width_code, _ = result(samples)
        if code == 2 and planes == 2 and width_code <= 1:
            return samples


# mixed: even spread of P, W and raw
def mixed_tile(rng, category):
    if category == "raw":
        if rng.random() < 0.5:
            return [rng.randint(0, MASK24) for _ in range(64)]
        while True:
            regions = stripe_regions(rng, 5)
            samples = build(regions, [random_plane(rng) for _ in range(5)])
            if result(samples)[0] == 0:
                return samples

    count, width = category
    while True:
        if count == 1 and rng.random() < 0.1:
            value = rng.choice((0, MASK24, rng.randint(0, MASK24)))
            samples = [value] * 64
            regions = [0] * 64
        else:
            regions = regions_for(rng, count)
            samples = build(regions, [random_plane(rng) for _ in range(count)])
        samples = add_noise(rng, samples, regions, width, 0.1)
        code, planes, width_code, _ = result(samples)
        if code and planes == count and 2 * width_code == width:
            return samples


# edge: directed corner cases
def constant(value):
    return [value & MASK24] * 64


def ramp(z0, dzdx, dzdy):
    return build([0] * 64, [(z0, dzdx, dzdy)])


def offset(samples, index, delta):
    changed = list(samples)
    changed[index] = (changed[index] + delta) & MASK24
    return changed


def edge_cases(rng):
    cases = []

    def add(name, samples, check=None):
        fitted = zc_ref.fit(samples)
        if check is not None and not check(*fitted):
            raise AssertionError("edge case %s does not show what it claims" % name)
        cases.append((name, samples))

    def plane_count(count):
        return lambda planes, kept, classes, residuals: planes is not None and len(planes) == count

    def raw(planes, kept, classes, residuals):
        return planes is None

    # constants and extremes
    for value in (0, MASK24, 0x800000, 0x7FFFFF, 1):
        add("constant_%06x" % value, constant(value), plane_count(1))
    add("ramp_dzdx_max", ramp(0, MASK24, 0), plane_count(1))
    add("ramp_dzdx_min", [MASK24 if index % 8 == 0 else 0 for index in range(64)],
        lambda planes, kept, classes, residuals: planes[0][1] == -MASK24)
    add("ramp_dzdx_neg_max", build([0] * 64, [(MASK24, -MASK24, 0)]), plane_count(1))
    add("ramp_dzdy_neg_max", build([0] * 64, [(MASK24, 0, -MASK24)]), plane_count(1))
    add("wrap_up", ramp(MASK24 - 100, 37, 29), plane_count(1))
    add("wrap_down", ramp(60, -11, -13), plane_count(1))
    add("checkerboard_max", [MASK24 * ((index + index // 8) % 2) for index in range(64)])
    add("alternate_rows_max", [MASK24 * ((index // 8) % 2) for index in range(64)])
    add("random_raw", [rng.randint(0, MASK24) for _ in range(64)], raw)

    # residual class boundaries against a constant
    for delta in (1, -1, -2, 2, -3, 7, -8, 8, -9):
        for index in (2, 27, 63):
            add("residual_%+d_at_%d" % (delta, index), offset(constant(0x400000), index, delta))

    # residuals across the wrap
    add("wrap_residual_minus1", offset(constant(0), 40, -1), plane_count(1))
    add("wrap_residual_plus1", offset(constant(MASK24), 40, 1), plane_count(1))
    add("wrap_residual_minus8", offset(constant(3), 40, -8), plane_count(1))

    # anchors on the right and bottom edges
    for y in range(8):
        samples = [0x100 if index % 8 < 7 or index // 8 < y else 0x100 + 50 + 3 * (index // 8) for index in range(64)]
        add("anchor_x7_y%d" % y, samples, plane_count(2))
    for x in range(8):
        samples = [0x9000 if index // 8 < 7 or index % 8 < x else 0x9000 - 40 - 5 * (index % 8) for index in range(64)]
        add("anchor_y7_x%d" % x, samples, plane_count(2))
    add("anchor_x7_y7_only", offset(ramp(0x1234, 3, -2), 63, 1000), plane_count(2))
    add("anchor_x7_and_y7", edge_regions_tile(rng, 3), plane_count(3))

    # plane covering only its own three samples
    base = ramp(0x345678, 17, -9)
    for anchor in (2, 9, 30, 54):
        samples = list(base)
        for index in (anchor, anchor + 1, anchor + 8):
            samples[index] = (samples[index] + 0x1000 + 0x100 * index) & MASK24
        add("three_sample_plane_%d" % anchor, samples,
            lambda planes, kept, classes, residuals: len(planes) == 2 and kept.count(1) == 3)
    samples = list(base)
    for anchor in (7, 15):
        samples[anchor] = (samples[anchor] + 0x2000) & MASK24
    add("three_sample_plane_x7", samples,
        lambda planes, kept, classes, residuals: len(planes) == 2 and kept.count(1) == 2)
    samples = list(base)
    for anchor, delta in ((3, 0x10000), (21, 0x22000), (45, 0x47000)):
        for index in (anchor, anchor + 1, anchor + 8):
            samples[index] = (samples[index] + delta + 0x40 * index) & MASK24
    add("three_sample_planes_four", samples, plane_count(4))
    samples = list(base)
    for anchor, delta in ((3, 0x10000), (21, 0x22000), (45, 0x47000), (60, 0x51000)):
        for index in (anchor, anchor + 1, anchor + 8 if anchor < 56 else anchor - 8):
            samples[index] = (samples[index] + delta + 0x40 * index) & MASK24
    add("uncovered_after_four", samples, raw)

    # tie and move between planes
    samples = [1000 if index % 8 <= 3 else 995 + 20 * (index % 8 - 3) for index in range(64)]
    samples[3] = 996
    add("moves_to_later_plane", samples,
        lambda planes, kept, classes, residuals: kept[3] == 1 and max(classes) == 1)
    samples = [1000 if index % 8 <= 3 else 995 + 20 * (index % 8 - 3) for index in range(64)]
    samples[11] = 997
    add("tie_keeps_earlier_plane", samples,
        lambda planes, kept, classes, residuals: kept[11] == 0 and classes[11] == 2)
    samples = [1000 if index % 8 <= 3 else 1000 + 20 * (index % 8 - 3) for index in range(64)]
    add("shared_edge_keeps_earlier", samples,
        lambda planes, kept, classes, residuals: kept[3] == 0 and kept[4] == 1)

    # every plane count and width once
    for count in (1, 2, 3, 4):
        for width in (0, 2, 4):
            add("size_p%d_w%d" % (count, width), mixed_tile(rng, (count, width)))
    add("four_stripes_last_uncovered",
        offset(build(stripe_rows(), [(0x10, 1, 2), (0x5000, -3, 7), (0xA0000, 40, -40), (0xFFFF00, 9, 9)]), 63, 100), raw)

    # variants to fill the set
    directed = len(cases)
    families = ("residual", "anchor_x7", "anchor_y7", "three_sample", "workload", "mixed")
    while len(cases) < TILES_PER_SET:
        family = families[len(cases) % len(families)]
        plane = random_plane(rng)
        base = build([0] * 64, [plane])
        if family == "residual":
            samples = offset(base, rng.randrange(64), rng.choice(CLASS1_NOISE + CLASS2_NOISE + (8, -9, 100)))
        elif family == "anchor_x7":
            y = rng.randrange(8)
            other = random_plane(rng)
            samples = [plane_at(other, index) if index % 8 == 7 and index // 8 >= y else base[index] for index in range(64)]
        elif family == "anchor_y7":
            x = rng.randrange(8)
            other = random_plane(rng)
            samples = [plane_at(other, index) if index // 8 == 7 and index % 8 >= x else base[index] for index in range(64)]
        elif family == "three_sample":
            samples = list(base)
            anchor = rng.choice([index for index in range(56) if index % 8 < 7])
            for index in (anchor, anchor + 1, anchor + 8):
                samples[index] = rng.randint(0, MASK24)
        elif family == "workload":
            samples = workload_tile(rng)
        else:
            samples = mixed_tile(rng, rng.choice(MIXED_CATEGORIES))
        add("%s_%d" % (family, len(cases)), samples)
    return cases, directed


def stripe_rows():
    return [(index // 8) // 2 for index in range(64)]


def edge_regions_tile(rng, count):
    regions = edge_regions(rng, count)
    return build(regions, [(0x111111, 5, 6), (0x222222, -70, 80), (0x333333, 90, -100), (0x444444, 1, 1)][:count])


MIXED_CATEGORIES = [(count, width) for count in (1, 2, 3, 4) for width in (0, 2, 4)] + ["raw"]


def write_set(name, tiles):
    tiles_path = os.path.join(OUTPUT, name + ".tiles.hex")
    expect_path = os.path.join(OUTPUT, name + ".expect.hex")
    summary = {}
    with open(tiles_path, "w") as tiles_file, open(expect_path, "w") as expect_file:
        for samples in tiles:
            code, planes, width_code, stream, sectors = zc_ref.encode(samples)
            if zc_ref.decode(sectors, code) != samples:
                raise AssertionError("%s: tile does not round-trip" % name)
            tiles_file.write("%0384x\n" % zc_ref.tile_to_vector(samples))
            expect_file.write("%0194x\n" % zc_ref.expect_word(code, planes, width_code, stream))
            key = "raw" if code == 0 else "P%d W%d" % (planes, 2 * width_code)
            summary[key] = summary.get(key, 0) + 1
    print("  wrote %s (%d tiles)" % (os.path.relpath(tiles_path), len(tiles)))
    print("  wrote %s" % os.path.relpath(expect_path))
    print("  mix: " + ", ".join("%s x%d" % (key, summary[key]) for key in sorted(summary)))


def main():
    os.makedirs(OUTPUT, exist_ok=True)

    print("workload: 256 two-plane tiles")
    rng = random.Random(SEED)
    write_set("workload", [workload_tile(rng) for _ in range(TILES_PER_SET)])

    print("mixed: P 1..4, W 0/2/4 and raw")
    rng = random.Random(SEED + 1)
    tiles = [mixed_tile(rng, MIXED_CATEGORIES[index % len(MIXED_CATEGORIES)]) for index in range(TILES_PER_SET)]
    write_set("mixed", tiles)

    print("edge: directed cases")
    rng = random.Random(SEED + 2)
    cases, directed = edge_cases(rng)
    print("  %d directed, %d variants" % (directed, len(cases) - directed))
    write_set("edge", [samples for _, samples in cases])
    with open(os.path.join(OUTPUT, "edge.names"), "w") as names:
        for index, (name, _) in enumerate(cases):
            names.write("%d %s\n" % (index, name))
    print("  wrote %s" % os.path.relpath(os.path.join(OUTPUT, "edge.names")))
    print("done")


if __name__ == "__main__":
    main()
