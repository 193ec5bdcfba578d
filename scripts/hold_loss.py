#!/usr/bin/env python3
"""Loss of hold slack at FF from one stage's estimate to the final extraction.

usage: hold_loss.py --final FINAL.txt --stage NAME=SLACK.txt=STAGE.def ... [--near PS] [--ends PATTERN]

Each slack file is one end a line (end, slack in ps, hold buffers on its path), as
hold_stage_slack.tcl writes them. An end counts when its final path holds no hold buffer
that the stage's DEF lacks, so that no later repair moved it; the loss is the stage's slack
less the final one, positive where the final extraction is worse. Ends whose stage slack
lies above PS (default 30) are left out, since no margin is spent on them. PATTERN keeps
only the ends whose name matches it (fnmatch), such as the east outputs.
"""

import argparse
import fnmatch
import re
import sys


def read_slack(path):
    ends = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) not in (2, 3):
            sys.exit(f"hold_loss: {path}:{number}: unparsed line")
        ends[words[0]] = (float(words[1]), words[2].split(",") if len(words) == 3 else [])
    if not ends:
        sys.exit(f"hold_loss: {path} holds no ends")
    return ends


def def_names(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"^\s*-\s+(\S+)\s", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    if not names:
        sys.exit(f"hold_loss: no components read from {path}")
    return names


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=SLACK.txt=STAGE.def")
    parser.add_argument("--near", type=float, default=30.0)
    parser.add_argument("--ends", default="*")
    args = parser.parse_args()

    final = read_slack(args.final)
    print(f"{'stage':<22} {'ends':>6} {'mean':>7} {'p50':>7} {'p95':>7} {'p99':>7} {'max':>7} {'min':>7}")
    for entry in args.stage:
        name, slack_file, stage_def = entry.split("=")
        stage = read_slack(slack_file)
        present = def_names(stage_def)
        losses = []
        for end, (slack, _) in stage.items():
            if end not in final or slack > args.near or not fnmatch.fnmatchcase(end, args.ends):
                continue
            final_slack, buffers = final[end]
            if any(buffer and buffer not in present for buffer in buffers):
                continue
            losses.append(slack - final_slack)
        if not losses:
            print(f"{name:<22} {0:>6}")
            continue
        print(f"{name:<22} {len(losses):>6} {sum(losses) / len(losses):>7.1f} {percentile(losses, 0.5):>7.1f} "
              f"{percentile(losses, 0.95):>7.1f} {percentile(losses, 0.99):>7.1f} {max(losses):>7.1f} {min(losses):>7.1f}")


if __name__ == "__main__":
    main()
