#!/usr/bin/env python3
"""IR drop of the slice and the top together, from their sign-off reports."""

import json
import re
import sys

LIMIT_PCT = 2.0
SHARED_RAILS = ("VDD", "VSS")


def drops(path):
    """Worst drop of each supply net in one sign-off report, in percent of the supply."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check in the report")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check lists no drop")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py SLICE_REPORT TOP_REPORT")
        return 2
    try:
        slice_drops = drops(sys.argv[1])
        top_drops = drops(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"ir sum: FAILED, {error}")
        return 1

    failures = 0
    for rail in sorted(set(slice_drops) | set(top_drops)):
        if rail in SHARED_RAILS and (rail not in slice_drops or rail not in top_drops):
            print(f"ir sum: {rail} FAILED, missing at one level")
            failures += 1
            continue
        total = slice_drops.get(rail, 0.0) + top_drops.get(rail, 0.0)
        verdict = "ok" if total <= LIMIT_PCT else "FAILED"
        print(f"ir sum: {rail} slice {slice_drops.get(rail, 0.0):.3f}% + top {top_drops.get(rail, 0.0):.3f}% "
              f"= {total:.3f}%, limit {LIMIT_PCT}% {verdict}")
        failures += verdict != "ok"
    if failures:
        print(f"ir sum: {failures} FAILED")
        return 1
    print("ir sum: all rails within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
