#!/usr/bin/env python3
# Top grid drop estimate

"""Resistive estimate of the top's VDD grid from M6 to M9 under sign-off's slice current.

Each slice's current enters at the middle of each of its 36 M6 straps; the bump pads are the sources.
Usage: grid_estimate.py TOP.def SIGNOFF.toml [SETTINGS.json], where SETTINGS overrides the grid below.
"""

import json
import re
import sys
from collections import defaultdict

import numpy as np

SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
SLICE_MA = 125.8
SLICE_STRAPS = 36
STRAP_PITCH = 5.4
STRAP_WIDTH = 0.288
TOP_MA = 33.0
SLICE_SIZE = (192.6, 192.5)

GRID = {"m7_width": 0.544, "m7_pitch": 10.8, "m7_offset": 2.736, "m7_middle": 0.348,
        "m8_width": 1.96, "m8_pitch": 6.0, "m8_offset": 3.0,
        "m9_width": 1.96, "m9_pitch": 6.0, "m9_offset": 3.0, "pad": 16.0}


def read_def(path):
    """Die size and slice origins of a DEF"""
    die = None
    dbu = 1000
    slices = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            else:
                match = re.search(r"- (u_slice_\d) zc_slice .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    slices[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
            if line.startswith("NETS"):
                break
    if die is None or len(slices) != 8:
        sys.exit("grid estimate: FAILED, no die or not eight slices in " + path)
    return (die[2] / dbu, die[3] / dbu), slices


def read_pads(path):
    """Bump pad centres from sign-off's VDD feed points, merging points of one pad"""
    text = open(path).read()
    block = re.search(r"sources\.VDD = \[(.*?)\]\s*\n\s*sources\.VSS", text, re.S)
    if not block:
        sys.exit("grid estimate: FAILED, no VDD sources in " + path)
    rows = defaultdict(list)
    for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block.group(1)):
        rows[float(y)].append(float(x))
    pads = []
    for y, xs in rows.items():
        xs.sort()
        group = [xs[0]]
        for x in xs[1:]:
            if x - group[-1] < 12:
                group.append(x)
            else:
                pads.append((sum(group) / len(group), y))
                group = [x]
        pads.append((sum(group) / len(group), y))
    return pads


def cuts(width_x, width_y, pitch, size, enclosure=0.02):
    """Cuts of a via array in the overlap of two straps"""
    columns = max(1, int((width_x - 2 * enclosure - size) / pitch) + 1)
    rows = max(1, int((width_y - 2 * enclosure - size) / pitch) + 1)
    return columns * rows


def straps(width, pitch, offset, end):
    """Strap centres from an offset at a pitch"""
    found = []
    position = offset
    while position < end:
        found.append((position, width))
        position += pitch
    return found


def build(grid, die, slices, pads):
    """Nodes, resistors, injected currents and source nodes of the VDD grid"""
    width, height = die
    m7 = straps(grid["m7_width"], grid["m7_pitch"], grid["m7_offset"], width)
    if grid["m7_middle"] is not None:
        columns = sorted({x for x, _ in slices.values()})
        m7 += [(x + SLICE_SIZE[0] / 2 + grid["m7_middle"], grid["m7_width"]) for x in columns]
    m8 = straps(grid["m8_width"], grid["m8_pitch"], grid["m8_offset"], height)
    m9 = straps(grid["m9_width"], grid["m9_pitch"], grid["m9_offset"], width)
    index = {}
    resistors = []
    current = defaultdict(float)

    def node(key):
        if key not in index:
            index[key] = len(index)
        return index[key]

    def resistor(first, second, ohms):
        resistors.append((node(first), node(second), ohms))

    # Slice straps on M6, each fed at its middle, joined to every M7 strap above it
    m7_points = defaultdict(set)
    for x0, y0 in slices.values():
        middle = x0 + SLICE_SIZE[0] / 2
        above = [(x, w) for x, w in m7 if x0 + 2.16 <= x <= x0 + SLICE_SIZE[0] - 2.16]
        for strap in range(SLICE_STRAPS):
            y = y0 + 3.0 + STRAP_PITCH * strap
            points = sorted({x for x, _ in above} | {middle})
            for left, right in zip(points, points[1:]):
                resistor(("M6", left, y), ("M6", right, y), SHEET["M6"] * (right - left) / STRAP_WIDTH)
            for x, w in above:
                resistor(("M6", x, y), ("M7", x, y), CUT["V6"] / cuts(w, STRAP_WIDTH, 0.078, 0.032))
                m7_points[x].add(y)
            current[node(("M6", middle, y))] += SLICE_MA / SLICE_STRAPS

    # M7 straps, joined to every M8 strap
    for x, w in m7:
        for y, w8 in m8:
            m7_points[x].add(y)
            resistor(("M7", x, y), ("M8", x, y), CUT["V7"] / cuts(w, w8, 0.078, 0.032))
        points = sorted(m7_points[x])
        for low, high in zip(points, points[1:]):
            resistor(("M7", x, low), ("M7", x, high), SHEET["M7"] * (high - low) / w)

    # Top cells, spread over the M7 crossings outside the slices
    outside = [node(("M7", x, y)) for x, _ in m7 for y, _ in m8
               if not any(x0 <= x <= x0 + SLICE_SIZE[0] and y0 <= y <= y0 + SLICE_SIZE[1]
                          for x0, y0 in slices.values())]
    for key in outside:
        current[key] += TOP_MA / len(outside)

    # M8 straps, joined to every M9 strap
    for y, w8 in m8:
        points = sorted({x for x, _ in m7} | {x for x, _ in m9})
        for left, right in zip(points, points[1:]):
            resistor(("M8", left, y), ("M8", right, y), SHEET["M8"] * (right - left) / w8)
        for x, w9 in m9:
            resistor(("M8", x, y), ("M9", x, y), CUT["V8"] / cuts(w9, w8, 0.114, 0.04))

    # M9 straps, with a source on every strap under a pad
    m9_points = defaultdict(set)
    sources = set()
    for x, _ in m9:
        m9_points[x] = {y for y, _ in m8}
    for pad_x, pad_y in pads:
        for x, _ in m9:
            if abs(x - pad_x) <= grid["pad"] / 2:
                m9_points[x].add(pad_y)
                sources.add(node(("M9", x, pad_y)))
    for x, w9 in m9:
        points = sorted(m9_points[x])
        for low, high in zip(points, points[1:]):
            resistor(("M9", x, low), ("M9", x, high), SHEET["M9"] * (high - low) / w9)
    return index, resistors, current, sources


def solve(count, resistors, current, sources):
    """Node drops in volts, by conjugate gradients with the sources held at zero"""
    first = np.array([r[0] for r in resistors])
    second = np.array([r[1] for r in resistors])
    conductance = np.array([1.0 / r[2] for r in resistors])
    held = np.zeros(count, bool)
    held[list(sources)] = True
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)

    def apply(vector):
        result = diagonal * vector - np.bincount(first, conductance * vector[second], count) \
            - np.bincount(second, conductance * vector[first], count)
        result[held] = vector[held]
        return result

    scale = np.where(held, 1.0, diagonal)
    load = np.zeros(count)
    for key, milliamps in current.items():
        load[key] += milliamps * 1e-3
    load[held] = 0.0
    drop = np.zeros(count)
    residual = load - apply(drop)
    step = residual / scale
    product = residual @ step
    for iteration in range(100000):
        mapped = apply(step)
        alpha = product / (step @ mapped)
        drop += alpha * step
        residual -= alpha * mapped
        if np.linalg.norm(residual) < 1e-12 * np.linalg.norm(load):
            return drop, iteration
        scaled = residual / scale
        following = residual @ scaled
        step = scaled + following / product * step
        product = following
    sys.exit("grid estimate: FAILED, the solver did not converge")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    grid = dict(GRID)
    if len(sys.argv) == 4:
        grid.update(json.load(open(sys.argv[3])))
    die, slices = read_def(sys.argv[1])
    pads = read_pads(sys.argv[2])
    index, resistors, current, sources = build(grid, die, slices, pads)
    print(f"grid estimate: {len(index)} nodes, {len(resistors)} resistors, {len(sources)} sources")
    drop, iterations = solve(len(index), resistors, current, sources)
    print(f"grid estimate: solved in {iterations} iterations")
    for layer in ("M6", "M7", "M8", "M9"):
        worst = max((drop[key], name) for name, key in index.items() if name[0] == layer)
        print(f"grid estimate: {layer} worst {worst[0] * 1e3:.2f} mV at x {worst[1][1]:.1f} y {worst[1][2]:.1f} um")
    worst = drop.max()
    print(f"grid estimate: worst drop {worst * 1e3:.2f} mV, {worst / 0.7 * 100:.2f}% of 0.7 V")


if __name__ == "__main__":
    main()
