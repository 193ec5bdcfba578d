#!/usr/bin/env python3
"""What a top asks of each east output beyond the tile's own hold timing.

usage: east_hold.py TILE.json TOP.json [TOP.json ...]

Each file holds the timer's worst hold path to every east output at one mode and corner
(scripts/east_hold.tcl), with the mean clock arrival that its output delays stand for beside
it in FILE.mean: the tile alone at its pins, a top at its ports. The ask of a bit is the
tile's own slack less the top's slack without the top's hold buffers, whose cell and output
wire delays are taken out of the top's path. It is what the tile must hold back beyond its
own timing so that the top pads nothing, and it splits into

  offset       the top's mean arrival after the tile pin's and the tile's own mean arrival
  derates      the 5% derates on the top's reference (late) and on its trunk to the tile pin
               (early), less the tile's own late derate on its reference, common path
               credit included
  top path     the top's port buffer and wires from the tile pin to its port (subtracted)
  views        the tile's own arrival at its pin less the arc that its view gives at the top
"""

import json
import re
import sys
from collections import defaultdict

PS = 1e12
UNCERTAINTY = 8.0
DERATE_EARLY = 0.95
HOLD_CELL = re.compile(r"^(eco_)?hold\d*$")
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane$")
PARTS = ("offset", "derates", "top_path", "views", "ask")


def checks_of(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"east_hold: no checks in {path}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit(f"east_hold: {path} holds no paths")
    return checks


def mean_of(path):
    try:
        return float(open(path + ".mean").read())
    except (OSError, ValueError):
        sys.exit(f"east_hold: no mean arrival in {path}.mean")


def stats(values):
    return f"{min(values):7.1f} {sum(values) / len(values):7.1f} {max(values):7.1f}"


def tile_ends(path):
    ends = {}
    for check in checks_of(path):
        ends[check["endpoint"].split("/")[-1]] = {
            "slack": check["slack"] * PS,
            "required": check["required_time"] * PS,
            "arrival": check["data_arrival_time"] * PS,
        }
    return ends


def top_end(check):
    points = check["source_path"]
    tile_pin = None
    lane = None
    for point in points:
        found = LANE.search(point.get("instance", ""))
        if found:
            lane = int(found.group(1))
            tile_pin = point
    if tile_pin is None or not check["source_clock_path"]:
        return None
    hold_delay = 0.0
    hold_cells = 0
    for index, point in enumerate(points[:-1]):
        if not HOLD_CELL.match(point.get("instance", "")) or point["pin"].endswith("/A"):
            continue
        # from the hold cell's input to the next pin: the cell and its output wire
        hold_delay += (points[index + 1]["arrival"] - points[index - 1]["arrival"]) * PS
        hold_cells += 1
    clock_pin = check["source_clock_path"][-1]["arrival"] * PS
    at_pin = tile_pin["arrival"] * PS
    return {
        "lane": lane,
        "pin": tile_pin["pin"].split("/")[-1],
        "slack": check["slack"] * PS,
        "required": check["required_time"] * PS,
        "clock_pin": clock_pin,
        "arc": at_pin - clock_pin,
        "top_path": check["data_arrival_time"] * PS - at_pin - hold_delay,
        "hold_delay": hold_delay,
        "hold_cells": hold_cells,
    }


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    tile = tile_ends(sys.argv[1])
    tile_mean = mean_of(sys.argv[1])
    print(f"tile alone: {len(tile)} east pins, slack {stats([end['slack'] for end in tile.values()])} ps "
          f"(min mean max), mean arrival {tile_mean:.1f} ps")
    failed = False
    for top_file in sys.argv[2:]:
        top_mean = mean_of(top_file)
        by_lane = defaultdict(list)
        missing = 0
        for check in checks_of(top_file):
            end = top_end(check)
            if end is None or end["pin"] not in tile:
                missing += 1
                continue
            own = tile[end["pin"]]
            nominal = end["clock_pin"] / DERATE_EARLY
            end["offset"] = top_mean - nominal - tile_mean
            end["derates"] = (end["required"] - UNCERTAINTY - top_mean) + (nominal - end["clock_pin"]) \
                - (own["required"] - UNCERTAINTY - tile_mean)
            end["views"] = own["arrival"] - end["arc"]
            end["ask"] = own["slack"] - (end["slack"] - end["hold_delay"])
            by_lane[end["lane"]].append(end)
        print(f"\n{top_file}: {sum(len(v) for v in by_lane.values())} ends, {missing} without a tile pin, "
              f"mean arrival {top_mean:.1f} ps")
        print(f"{'lane':>4} {'bits':>4} {'hold cells':>10} {'offset':>7} {'derates':>7} {'top path':>8} "
              f"{'views':>7} {'ask min':>7} {'ask mean':>8} {'ask max':>7}")
        every = defaultdict(list)
        for lane in sorted(by_lane):
            ends = by_lane[lane]
            for name in PARTS:
                every[name] += [end[name] for end in ends]
            worst = max(ends, key=lambda end: end["ask"])
            ask = [end["ask"] for end in ends]
            print(f"{lane:4d} {len(ends):4d} {sum(end['hold_cells'] for end in ends):10d} "
                  f"{worst['offset']:7.1f} {worst['derates']:7.1f} {worst['top_path']:8.1f} {worst['views']:7.1f} "
                  f"{min(ask):7.1f} {sum(ask) / len(ask):8.1f} {max(ask):7.1f}")
        print("parts at each lane's worst bit; over all bits (min mean max):")
        for name in PARTS:
            print(f"  {name:9s} {stats(every[name])} ps")
        if missing:
            print(f"FAIL east_hold: {missing} ends of {top_file} have no tile pin timed alone")
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
