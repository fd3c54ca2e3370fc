#!/usr/bin/env python3
# GDS read-back of a hand-off level against its LEF

import argparse
import re
import sys

import klayout.db as db


def read_lef(path, top):
    """Size and pin names of one macro."""
    size = None
    pins = set()
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", top]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pins.add(words[1])
            elif inside and words[:2] == ["END", top]:
                break
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = []

    size, pins = read_lef(args.lef, args.top)
    if size is None:
        print(f"handoff: {args.top} GDS: FAIL, no macro {args.top} in {args.lef}")
        return 1

    # Read the layout and find its top cell
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(args.top)
    if cell is None:
        print(f"handoff: {args.top} GDS: FAIL, no cell {args.top}, top cells {tops}")
        return 1
    if tops != [args.top]:
        failures.append(f"top cells {tops}")

    # Compare the bounding box with the LEF outline, to a database unit
    box = cell.dbbox()
    if (abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu
            or abs(box.width() - size[0]) > layout.dbu or abs(box.height() - size[1]) > layout.dbu):
        failures.append(f"bounding box {box}, LEF size {size[0]} x {size[1]}")

    # Find a label for every pin of the LEF
    labels = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = sorted(pins - labels, key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)])
    if missing:
        shown = ", ".join(missing[:10]) + (f" and {len(missing) - 10} more" if len(missing) > 10 else "")
        failures.append(f"{len(missing)} LEF pins without a label: {shown}")

    print(f"handoff: {args.top} GDS: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(pins) - len(missing)} of {len(pins)} LEF pins labelled")
    for failure in failures:
        print(f"handoff: {args.top} GDS: FAIL, {failure}")
    if failures:
        return 1
    print(f"handoff: {args.top} GDS: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
