#!/usr/bin/env python3
# Wrapper netlist around a level's timing model

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_ports import read_ports  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose port list the model has")
    parser.add_argument("--top", required=True, help="module and model cell name")
    parser.add_argument("--out", required=True, help="wrapper to write")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    lines = [f"module {args.top}_model ("]
    lines.append(",\n".join(f"    {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, span in ports:
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"    {direction}{width} {name};")
    connections = ",\n".join(f"        .{name}({name})" for name, _, _ in ports)
    lines.append(f"    {args.top} u_top (\n{connections}\n    );")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff: wrapper of {len(ports)} ports in {args.out}")


if __name__ == "__main__":
    main()
