#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
SET_SUFFIXES = "lef|gds|v|lib|spef|sdc"
# the timer's warnings that a name or a list matches nothing
UNMATCHED = re.compile(r"^Warning (138|349|351|354|361|363|366|471): |^Warning \d+: .*not found")
PARASITICS = {"signoff": "sign-off's SPEF", "flow": "hand-off SPEF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL handoff: cannot read sign-off's report {path} ({error}); run the sign-off of that level first")
        sys.exit(1)


# Sign-off names its inputs by the paths of its configuration, so a file is found there by its
# folder and name, wherever the hand-off took it from.
def same(args):
    report = read_report(args.report)
    inputs = {Path(*Path(key).parts[-2:]): digest for key, digest in report.get("inputs", {}).items()}
    failed = False
    for path in args.files:
        key = Path(*Path(path).parts[-2:])
        if key not in inputs:
            print(f"FAIL handoff: {args.report} lists no {key} among its inputs")
            failed = True
        elif not Path(path).is_file() or sha256(path) != inputs[key]:
            print(f"FAIL handoff: {path} is not the {key} that {args.report} was made from")
            failed = True
    if failed:
        sys.exit(1)
    print(f"handoff: {report.get('name')} was signed off ({report.get('verdict')}) on these {len(args.files)} files")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def manifest(args):
    folder = Path(args.folder)
    designs = "|".join(re.escape(design) for design in args.designs)
    names = re.compile(rf"^({designs})(_\w+)?\.({SET_SUFFIXES})$")
    files = sorted(path for path in folder.iterdir() if names.match(path.name))
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    listed = args.designs[-1]
    if len(args.designs) > 1:
        listed = f"{', '.join(args.designs[:-1])} and {listed}"
    print(f"# hand-off set of {listed}, {len(files)} files")
    print(f"# commit {git('rev-parse', 'HEAD').strip()}")
    print(f"# checkout {'clean' if not changed else f'not clean, {len(changed)} paths changed or new'}")
    for path in files:
        print(f"{sha256(path)}  {path.name}")


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        word, value = line.split()
        values[word] = float(value)
    return values


def compare(args):
    designs, modes, corners = args.designs.split(), args.modes.split(), args.corners.split()
    parasitics = args.parasitics.split()
    results = Path(args.results)
    failures = []
    notes = []
    rows = []
    for design in designs:
        figures = read_report(Path(args.signoff) / design / "report.json").get("figures", {})
        for mode in modes:
            for corner in corners:
                upper = corner.upper()
                read = {}
                for source in parasitics:
                    stem = f"{design}.{mode}.{corner}.{source}"
                    label = f"{design} {mode} {upper} with {PARASITICS[source]}"
                    log = results / f"{stem}.log"
                    result = results / f"{stem}.txt"
                    if log.is_file():
                        for line in log.read_text(errors="replace").splitlines():
                            if UNMATCHED.search(line):
                                failures.append(f"{label}: {line}")
                    if not result.is_file():
                        failures.append(f"{label}: no result, see {log}")
                        continue
                    read[source] = read_result(result)
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{upper}_ns"
                    if key not in figures:
                        failures.append(f"{design}: sign-off's report has no {key}")
                        continue
                    reference = figures[key] * 1000
                    row = [design, mode, upper, check, f"{reference:.3f}"]
                    for source in parasitics:
                        if source not in read:
                            row += ["-", "-"]
                            continue
                        difference = read[source][check] - reference
                        row += [f"{read[source][check]:.3f}", f"{difference:+.3f}"]
                        where = f"{design} {mode} {upper} {check}"
                        if source in args.judged and abs(difference) > TOLERANCE_PS:
                            failures.append(f"{where} with {PARASITICS[source]} is {difference:+.3f} ps from sign-off")
                        elif source not in args.judged:
                            notes.append((abs(difference), difference, where, source))
                    rows.append(row)

    header = ["design", "mode", "corner", "slack", "sign-off"]
    for source in parasitics:
        header += [PARASITICS[source], "diff"]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print("worst slacks in ps, read back from the hand-off constraints, against sign-off's report")
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if index < 4 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    window = []
    for design in designs:
        for corner in corners:
            result = results / f"{design}.func.{corner}.signoff.txt"
            values = read_result(result) if result.is_file() else {}
            figures = [f"{name.replace('_', ' ')} {values[name]:.1f}" for name in
                       ("west_setup", "west_hold", "east_setup", "east_hold") if name in values]
            if figures:
                window.append(f"window: {design} func {corner.upper()}, worst slack in ps: " + ", ".join(figures))
    for line in window:
        print(line)
    for _, difference, where, source in sorted(notes, reverse=True)[:1]:
        print(f"note: the {PARASITICS[source]} is not judged; it gives slacks up to {difference:+.3f} ps from "
              f"sign-off's ({where})")
    for failure in failures:
        print(f"FAIL handoff: {failure}")
    if failures:
        sys.exit(1)
    judged = len(rows) * len([source for source in parasitics if source in args.judged])
    print(f"PASS handoff: {judged} slacks within {TOLERANCE_PS:g} ps of sign-off, no unmatched name")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("same")
command.add_argument("report")
command.add_argument("files", nargs="+")
command.set_defaults(run=same)
command = commands.add_parser("manifest")
command.add_argument("folder")
command.add_argument("designs", nargs="+")
command.set_defaults(run=manifest)
command = commands.add_parser("compare")
command.add_argument("--results", required=True)
command.add_argument("--signoff", required=True)
command.add_argument("--designs", required=True)
command.add_argument("--modes", required=True)
command.add_argument("--corners", required=True)
command.add_argument("--parasitics", required=True)
command.add_argument("--judged", nargs="+", required=True)
command.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)
