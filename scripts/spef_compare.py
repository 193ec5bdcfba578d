#!/usr/bin/env python3
"""Net-by-net comparison of two extractions of one layout: the flow's parasitics against
sign-off's.

For every net in both files it sums the resistors (the wire and via resistance of the net's
tree) and takes the total capacitance, ground and coupling. The clock nets are those that the
layout's DEF marks USE CLOCK; every clock net is compared, and the signal nets in full or in a
sample (every Nth net by name). The check passes when every clock net agrees within the limit
in both figures. Nets whose figures lie under a floor (0.5 ohm, 0.01 fF) are too small for a
ratio and are compared against the floor instead.

    spef_compare.py --def LAYOUT.def --flow FLOW.spef --signoff SIGNOFF.spef [--limit-pct 1]
        [--sample N] [--show K] [--name NAME]

The last line is 'PASS extraction NAME: ...' or 'FAIL extraction NAME: ...'. A file that can't
be read, a clock net missing from either file, or a layout without clock nets fails.
"""
import argparse
import re
import sys

R_FLOOR = 0.5     # ohm
C_FLOOR = 1e-5    # pF, 0.01 fF

C_SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def plain(name):
    """A net name without SPEF escapes, so that both files' names meet."""
    return name.replace("\\", "")


def read_spef(path):
    """Net name: [resistance in ohm, capacitance in pF, resistors, capacitors]."""
    nets = {}
    names = {}
    divider = "/"
    c_scale = r_scale = None
    section = None
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise SpefError(f"can't read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head.startswith("*") and not head[1:].isdigit() or head == "*NAME_MAP":
                if head == "*DIVIDER":
                    divider = words[1]
                elif head == "*C_UNIT":
                    c_scale = float(words[1]) * C_SCALE[words[2].upper()]
                elif head == "*R_UNIT":
                    r_scale = float(words[1]) * R_SCALE[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    if c_scale is None or r_scale is None:
                        raise SpefError(f"{path}:{number}: a net before the units")
                    name = names.get(words[1], words[1])
                    current = [0.0, float(words[2]) * c_scale, 0, 0]
                    nets[plain(name).replace(divider, "/")] = current
                    section = "net"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head in ("*CONN", "*INDUC"):
                    section = head[1:].lower()
                elif head == "*END":
                    current = None
                    section = None
                continue
            if section == "map":
                if len(words) != 2:
                    raise SpefError(f"{path}:{number}: unparsed name map line")
                names[words[0]] = words[1]
            elif section == "res":
                if current is None or len(words) != 4:
                    raise SpefError(f"{path}:{number}: unparsed resistor line")
                current[0] += float(words[3]) * r_scale
                current[2] += 1
            elif section == "cap":
                if current is None or len(words) not in (3, 4):
                    raise SpefError(f"{path}:{number}: unparsed capacitor line")
                current[3] += 1
    if not nets:
        raise SpefError(f"{path} holds no net")
    return nets


def clock_nets(path):
    """Names of the nets that the DEF's NETS section marks USE CLOCK."""
    found = set()
    inside = False
    name = None
    try:
        stream = open(path)
    except OSError as error:
        raise SpefError(f"can't read {path}: {error}")
    with stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = plain(match.group(1))
            if "+ USE CLOCK" in line and name:
                found.add(name)
    return found


def difference(flow, signoff, floor):
    """Relative difference, or against the floor for small figures."""
    return (flow - signoff) / max(abs(signoff), floor)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--sample", type=int, default=1, help="compare every Nth signal net")
    parser.add_argument("--show", type=int, default=8, help="nets shown for each kind")
    parser.add_argument("--name", default="layout")
    args = parser.parse_args()
    limit = args.limit_pct / 100.0
    try:
        clocks = clock_nets(args.def_)
        flow = read_spef(args.flow)
        signoff = read_spef(args.signoff)
    except (SpefError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL extraction {args.name}: {error}")
        return 1
    print(f"flow's parasitics: {args.flow}, {len(flow)} nets")
    print(f"sign-off's parasitics: {args.signoff}, {len(signoff)} nets")
    if not clocks:
        print(f"FAIL extraction {args.name}: the layout marks no clock net")
        return 1
    missing = sorted(name for name in clocks if name not in flow or name not in signoff)
    signals = sorted(name for name in set(flow) & set(signoff) if name not in clocks)[::max(1, args.sample)]
    only = len(set(flow) ^ set(signoff))

    faults = []
    for kind, names in (("clock", sorted(clocks - set(missing))), ("signal", signals)):
        rows = []
        for name in names:
            r_flow, c_flow = flow[name][:2]
            r_so, c_so = signoff[name][:2]
            dr = difference(r_flow, r_so, R_FLOOR)
            dc = difference(c_flow, c_so, C_FLOOR)
            rows.append((max(abs(dr), abs(dc)), name, r_flow, r_so, dr, c_flow, c_so, dc))
        rows.sort(reverse=True)
        if not rows:
            continue
        worst_r = max(rows, key=lambda row: abs(row[4]))
        worst_c = max(rows, key=lambda row: abs(row[7]))
        over = sum(1 for row in rows if row[0] > limit)
        total_r = (sum(row[2] for row in rows), sum(row[3] for row in rows))
        total_c = (sum(row[5] for row in rows), sum(row[6] for row in rows))
        print(f"{kind} nets: {len(rows)} compared, {over} beyond {args.limit_pct:g}%; "
              f"resistance summed {total_r[0]:.1f} against {total_r[1]:.1f} ohm, "
              f"capacitance summed {1e3 * total_c[0]:.2f} against {1e3 * total_c[1]:.2f} fF; "
              f"largest resistance difference {100 * worst_r[4]:+.2f}% ({worst_r[1]}), "
              f"largest capacitance difference {100 * worst_c[7]:+.2f}% ({worst_c[1]})")
        print(f"  {'net':50s} {'R flow':>10s} {'R sign-off':>10s} {'dR':>8s} {'C flow fF':>10s} {'C s-o fF':>10s} {'dC':>8s}")
        for _, name, r_flow, r_so, dr, c_flow, c_so, dc in rows[:args.show]:
            print(f"  {name[:50]:50s} {r_flow:10.2f} {r_so:10.2f} {100 * dr:+7.2f}% "
                  f"{1e3 * c_flow:10.3f} {1e3 * c_so:10.3f} {100 * dc:+7.2f}%")
        if kind == "clock" and over:
            faults.append(f"{over} of {len(rows)} clock nets differ by more than {args.limit_pct:g}% "
                          f"(largest {100 * rows[0][0]:.2f}% on {rows[0][1]})")
    if missing:
        faults.append(f"{len(missing)} clock nets are missing from an extraction, {missing[0]} first")
    if only:
        print(f"note: {only} nets are in one extraction only")
    if faults:
        print(f"FAIL extraction {args.name}: " + "; ".join(faults))
        return 1
    print(f"PASS extraction {args.name}: {len(clocks)} clock nets within {args.limit_pct:g}% "
          f"in resistance and capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
