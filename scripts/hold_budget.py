#!/usr/bin/env python3
"""Split the hold requirement of the west inputs at FF into its parts.

usage: hold_budget.py REPORT.json [--margin PS] [--allowance PS]

REPORT.json holds the timer's worst hold path from each west input to each of its ends
(report_checks -format json). For each path the requirement is the capture clock against
the reference that the input delay counts from, the register's hold time (or the tile's
hold arc where the path ends at a tile pin) and the uncertainty; the data side is the
input's drive, each cell and each wire. The margin and allowance that the repair added are
settings, printed beside them.
"""

import argparse
import json
import re
import sys
from collections import defaultdict


def stats(values):
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{sum(values) / len(values):.1f}", f"{max(values):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--margin", type=float)
    parser.add_argument("--allowance", type=float, default=0.0)
    args = parser.parse_args()

    text = open(args.report).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"hold_budget: no checks in {args.report}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit(f"hold_budget: {args.report} holds no paths")

    parts = defaultdict(list)
    cells = defaultdict(list)
    chains = defaultdict(int)
    for check in checks:
        ps = 1e12
        reference = check["source_clock_path"][-1]["arrival"] * ps if check["source_clock_path"] else 0.0
        capture = check["target_clock_path"][-1]["arrival"] * ps
        hold_time = -check["margin"] * ps
        required = check["required_time"] * ps
        uncertainty = required - capture - hold_time + check.get("crpr", 0.0) * ps
        parts["capture clock against the reference"].append(capture - reference)
        parts["hold time or tile hold arc"].append(hold_time)
        parts["uncertainty"].append(uncertainty)
        parts["credit for common clock path"].append(check.get("crpr", 0.0) * ps)
        points = check["source_path"]
        parts["input delay and drive"].append(points[0]["arrival"] * ps - reference)
        wire = 0.0
        count = 0
        for previous, point in zip(points, points[1:]):
            delay = (point["arrival"] - previous["arrival"]) * ps
            if previous.get("instance") and previous["instance"] == point.get("instance"):
                name = point["instance"].split("/")[-1]
                level = "tile " if "/" in point["instance"] else ""
                role = "hold cell" if re.match(r"^(eco_)?hold\d*$", name) else "port buffer" \
                    if re.match(r"^input\d*$", name) else "other cell"
                role = level + role
                cells[(role, point["cell"])].append(delay)
                if role.endswith("hold cell"):
                    count += 1
            else:
                wire += delay
        parts["wires"].append(wire)
        chains[count] += 1
        parts["slack"].append(check["slack"] * ps)

    print(f"hold of {len(checks)} west input paths at FF, ps (min, mean, max)")
    print(f"{'part':<38} {'min':>7} {'mean':>7} {'max':>7}")
    for name in ["capture clock against the reference", "hold time or tile hold arc", "uncertainty",
                 "credit for common clock path", "input delay and drive", "wires", "slack"]:
        print(f"{name:<38} {stats(parts[name])[0]:>7} {stats(parts[name])[1]:>7} {stats(parts[name])[2]:>7}")
    if args.margin is not None:
        print(f"{'repair margin (setting)':<38} {args.margin:>7.1f}")
        print(f"{'allowance (setting)':<38} {args.allowance:>7.1f}")
    print(f"{'cell':<38} {'count':>7} {'mean':>7}")
    for (role, cell), delays in sorted(cells.items()):
        label = f"{role} {cell.replace('_ASAP7_75t_L', '')}"
        print(f"{label:<38} {len(delays):>7} {sum(delays) / len(delays):>7.1f}")
    print("paths by hold cells on them: " + ", ".join(f"{n}: {chains[n]}" for n in sorted(chains)))


if __name__ == "__main__":
    main()
