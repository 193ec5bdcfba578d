#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# cells of each threshold voltage, and instances of other modules
def count(path, block):
    kinds = Counter()
    blocks = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                if not PHYSICAL.match(match.group(1)):
                    kinds[match.group(2)] += 1
            elif block and re.match(rf"^\s*{block}\s+\S", line):
                blocks += 1
    return kinds, blocks


def share(kinds):
    total = sum(kinds.values())
    return 100.0 * kinds["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top")
    parser.add_argument("--block", default="dfe_lane")
    options = parser.parse_args()

    try:
        tile, _ = count(options.tile, None)
        top, copies = count(options.top, options.block) if options.top else (None, 0)
    except OSError as error:
        print(f"FAIL vt_share: {error.filename} cannot be read")
        return 1
    levels = [("tile", tile)]
    if options.top:
        flat = Counter(top)
        for kind, number in tile.items():
            flat[kind] += copies * number
        levels += [("top", top), (f"flat, {copies} tiles", flat)]

    over = []
    for name, kinds in levels:
        print(f"{name}: {kinds['SL']} SLVT of {sum(kinds.values())} cells, {share(kinds):.2f}%")
        if share(kinds) > LIMIT:
            over.append(f"{name} {share(kinds):.2f}%")
    worst = max(share(kinds) for name, kinds in levels)
    if over:
        print(f"FAIL vt_share: {', '.join(over)} SLVT (limit {LIMIT:.0f}%)")
        return 1
    if not options.top:
        print(f"FAIL vt_share: tile {share(tile):.2f}% SLVT (limit {LIMIT:.0f}%), but the top has no final netlist yet")
        return 1
    print(f"PASS vt_share: worst level {worst:.2f}% SLVT (limit {LIMIT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
