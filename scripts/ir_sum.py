#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT = 3.0


# static drop of each rail, in percent of the supply, from the items drop/NET of the ir check
def rail_drops(path):
    try:
        with open(path) as report:
            checks = json.load(report).get("checks", {})
    except (OSError, ValueError) as error:
        raise ValueError(f"{path} cannot be read ({error.__class__.__name__})")
    ir = checks.get("ir")
    if ir is None:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(.+)", item.get("name", ""))
        value = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path} has no drop per rail (ir check {ir.get('status', 'unknown')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    levels = {}
    for name, path in (("tile", options.tile), ("top", options.top)):
        try:
            levels[name] = rail_drops(path)
        except ValueError as error:
            print(f"FAIL ir_sum: {error}")
            return 1

    rails = sorted(set(levels["tile"]) | set(levels["top"]))
    worst = None
    for rail in rails:
        if rail not in levels["tile"] or rail not in levels["top"]:
            print(f"FAIL ir_sum: rail {rail} is reported at one level only")
            return 1
        total = levels["tile"][rail] + levels["top"][rail]
        print(f"{rail}: tile {levels['tile'][rail]:.3f}% + top {levels['top'][rail]:.3f}% = {total:.3f}%")
        if worst is None or total > worst[1]:
            worst = (rail, total)
    verdict = "PASS" if worst[1] <= LIMIT else "FAIL"
    print(f"{verdict} ir_sum: {worst[0]} {worst[1]:.3f}% (limit {LIMIT:.0f}% per rail)")
    return verdict == "FAIL"


if __name__ == "__main__":
    sys.exit(main())
