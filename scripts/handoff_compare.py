#!/usr/bin/env python3
# Top model against the routed top's port timing

import argparse
import sys

# Slacks past this size mean that no path was timed
UNTIMED = 1.0e6


def read(path):
    values = {}
    with open(path) as results:
        for line in results:
            port, quantity, value = line.split()
            values[(port, quantity)] = float(value)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("routed")
    parser.add_argument("model")
    args = parser.parse_args()

    routed = read(args.routed)
    model = read(args.model)
    failures = 0
    worst = 0.0
    for key in sorted(set(routed) | set(model)):
        port, quantity = key
        if key not in routed or key not in model:
            print(f"handoff: zc_top {args.corner} {port} {quantity}: FAIL, missing on one side")
            failures += 1
            continue
        if abs(routed[key]) > UNTIMED or abs(model[key]) > UNTIMED:
            print(f"handoff: zc_top {args.corner} {port} {quantity}: FAIL, not timed")
            failures += 1
            continue
        difference = model[key] - routed[key]
        worst = max(worst, abs(difference))
        verdict = "ok"
        if abs(difference) > args.tolerance:
            verdict = "FAIL"
            failures += 1
        print(f"handoff: zc_top {args.corner} {port} {quantity}: routed {routed[key]:.2f} ps, "
              f"model {model[key]:.2f} ps, difference {difference:+.2f} ps {verdict}")
    if not routed:
        print(f"handoff: zc_top {args.corner}: FAIL, no arcs compared")
        failures += 1
    print(f"handoff: zc_top {args.corner}: {len(routed)} arcs, largest difference {worst:.2f} ps "
          f"against {args.tolerance:g} ps, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
