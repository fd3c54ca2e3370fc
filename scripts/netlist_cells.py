#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
# dff.v repeats three flops of the sequential file in a simpler form
SKIPPED = {"dff.v", "README.md"}
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

# Delay of every flop and latch output, in ns. Without the specify blocks the clock tree switches in
# zero time, and a flop deep in the tree could then take its neighbour's new output on the same edge,
# depending on the order in which the simulator runs the gates.
STORAGE_DELAY = "0.01"

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)

# Text allowed between the cells: comments and directives
EXTRA = re.compile(r"//[^\n]*|/\*.*?\*/|`(timescale|celldefine|endcelldefine|ifdef|else|endif|define)\b[^\n]*", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    # Read the kit's RVT models
    files = sorted(path for path in args.kit.glob("*.v") if path.name not in SKIPPED)
    if not files:
        sys.exit(f"cells: no models in {args.kit}")
    modules = []
    primitives = {}
    for path in files:
        text = path.read_text()
        leftover = EXTRA.sub("", BLOCK.sub("", text))
        if leftover.strip():
            sys.exit(f"cells: {path.name}: cannot read '{leftover.strip().splitlines()[0][:60]}'")
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                # Each file carries the same primitives inside guards, so keep the first copy alone.
                if primitives.setdefault(name, match.group(0)) != match.group(0):
                    sys.exit(f"cells: {path.name}: primitive {name} differs from an earlier copy")
            elif not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"cells: {path.name}: module {name} is not an RVT cell")
            else:
                body = match.group(0)
                if STORAGE.match(name):
                    body, count = OUTPUT.subn(rf"\1buf #{STORAGE_DELAY} (\2, \3);", body)
                    if count != 1:
                        sys.exit(f"cells: {path.name}: no single output buffer in {name}")
                modules.append((name, body))
        print(f"cells: {path.name} read")

    # Write one copy of each module for every threshold flavour, since the
    # models differ only in timing, which the simulation leaves out.
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for flavour in FLAVOURS:
            for name, text in modules:
                renamed = name[: -len("R")] + flavour
                out.write("`celldefine\n" + text.replace(name, renamed, 1) + "\n`endcelldefine\n\n")
    print(f"cells: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
