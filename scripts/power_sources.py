#!/usr/bin/env python3
# Power sources of the top's sign-off

import argparse
import re
import sys
import tomllib
from pathlib import Path

BLOCK = re.compile(r"^sources\.VDD = \[.*?^sources\.VSSPLL = .*?$\n", re.S | re.M)


def points_text(sources):
    """The sources as the sign-off configuration's TOML lines, five points a line."""
    lines = []
    for net in ("VDD", "VSS"):
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            lines.append("    " + ", ".join(points[start:start + 5]) + ",")
        lines.append("]")
    for net in ("VDDPLL", "VSSPLL"):
        points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[net])
        lines.append(f"sources.{net} = [{points}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", type=Path, required=True, help="the floorplan's power_sources.toml")
    parser.add_argument("--config", type=Path, required=True, help="the top's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="write the record's sources into the configuration")
    args = parser.parse_args()

    try:
        record = tomllib.loads(args.record.read_text())["sources"]
        config_text = args.config.read_text()
        config = tomllib.loads(config_text)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power sources: FAIL cannot read the sources: {error}")
        return 1
    match = BLOCK.search(config_text)
    if not match:
        print(f"power sources: FAIL no sources block from VDD to VSSPLL in {args.config}")
        return 1

    # Write the floorplan's feed points into the configuration
    if args.write:
        args.config.write_text(config_text[:match.start()] + points_text(record) + config_text[match.end():])
        print(f"power sources: {args.config} now holds the points of {args.record}")
        return 0

    # Compare each supply's points, to the floorplan's 1 nm
    failed = 0
    for net in sorted(set(record) | set(config)):
        wanted = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in record.get(net, []))
        given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in config.get(net, []))
        if wanted == given:
            print(f"power sources: {net} ok, {len(given)} points as the floorplan records")
        else:
            failed += 1
            missing = len(set(wanted) - set(given))
            extra = len(set(given) - set(wanted))
            print(f"power sources: {net} FAILED, {len(given)} points against the floorplan's {len(wanted)}, "
                  f"{missing} missing and {extra} not in the floorplan")
    if failed:
        print(f"power sources: FAIL, run scripts/power_sources.py --write to copy {args.record} into {args.config}")
        return 1
    print("power sources: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
