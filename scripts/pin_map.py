#!/usr/bin/env python3
# Pin map of a routed block by edge

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.S | re.M)


def read_def(path):
    """The die and the signal pins of a DEF: {name: (direction, layer, x, y)} in um."""
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for match in PIN.finditer(section):
        name, body = match.groups()
        if "+ SPECIAL" in body or re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", body).group(1).lower()
        layer = re.search(r"\+ LAYER (\w+)", body).group(1)
        x, y = (int(value) / units for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body).groups())
        pins[name] = (direction, layer, x, y)
    return die, pins


def edge_of(die, x, y, reach=1.0):
    """The die edge that a pin stands on, within reach um."""
    x0, y0, x1, y1 = die
    for edge, distance in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if distance <= reach:
            return edge
    return None


def group_name(name):
    """Each copy's ROP or L2 channel as one group, the register port as one, and any other bus without its bit."""
    channel = re.match(r"^((?:rop|l2p)\d+_(?:ev|fill_req|fill|wr|rd|rsp))_", name)
    if channel:
        return channel.group(1) + "_*"
    if name.startswith("pll_ctrl_"):
        return "pll_ctrl_*"
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"pin map: FAIL cannot read {args.def_file}: {error}")
        return 1
    if not pins:
        print(f"pin map: FAIL no signal pin in {args.def_file}")
        return 1

    # Gather each group by edge
    groups = defaultdict(lambda: {"pins": 0, "low": None, "high": None, "layers": set(), "directions": set()})
    stray = []
    for name, (direction, layer, x, y) in pins.items():
        edge = edge_of(die, x, y)
        if edge is None:
            stray.append(name)
            continue
        along = x if edge in ("north", "south") else y
        group = groups[(edge, group_name(name))]
        group["pins"] += 1
        group["low"] = along if group["low"] is None else min(group["low"], along)
        group["high"] = along if group["high"] is None else max(group["high"], along)
        group["layers"].add(layer)
        group["directions"].add(direction)
    if stray:
        print(f"pin map: FAIL {len(stray)} pins off the die's edges, such as {', '.join(sorted(stray)[:5])}")
        return 1

    # Print the table, edge by edge and along each edge
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} signal pins")
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = sorted(groups.items(), key=lambda item: (order[item[0][0]], item[1]["low"], item[0][1]))
    header = ("edge", "pins", "layers", "direction", "count", "from (um)", "to (um)")
    table = [header]
    for (edge, name), group in rows:
        table.append((edge, name, ", ".join(sorted(group["layers"])), ", ".join(sorted(group["directions"])),
                      str(group["pins"]), f"{group['low']:.3f}", f"{group['high']:.3f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
