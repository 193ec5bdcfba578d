#!/usr/bin/env python3
"""Count the hold buffers of a routed level by stage, by cell and by interface.

usage: hold_buffers.py --level lane|array --netlist FINAL.v [--macro-lef TILE.lef]
                       --stage NAME=STAGE.def ... [--per-bit PATTERN=BITS ...]

A hold buffer is a cell that hold repair inserted: its name starts with hold or eco_hold.
Its stage is the first stage whose DEF holds it. Its interface follows from the chain of
buffers that it sits in: where the chain starts (a port, a tile pin or a cell output) and
what it ends at (ports, tile pins or cell pins).
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
HOLD_NAME = re.compile(r"^(eco_)?hold\d*$")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")

CHAIN_IN = re.compile(r"^(req_in_|frame_in|rsp_in_|rpt_in_|rst_in_n)")
CHAIN_OUT = re.compile(r"^(req_out_|frame_out|rsp_out_|rpt_out_|rst_out_n)")
SCAN = re.compile(r"^scan_")
INTERFACES = ["west inputs", "east outputs", "register port", "chain hops", "scan shift", "internal"]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (master, {pin: net})}, and the ports with their directions."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"hold_buffers: no module in {path}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[unescape(name)] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = unescape(net)
            if net:
                connections[pin] = net
        instances[unescape(name)] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    if not instances:
        sys.exit(f"hold_buffers: no instances read from {path}")
    return instances, ports, assigns


def read_macro_pins(path):
    """{macro: {pin: direction}} from a LEF."""
    macros = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            macros[macro][pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return macros


def stage_names(path):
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
                names.add(unescape(match.group(1)).replace("\\", ""))
    if not names:
        sys.exit(f"hold_buffers: no components read from {path}")
    return names


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def port_widths(path):
    """Bits of each vector port declared in the netlist."""
    widths = {}
    for high, low, name in re.findall(r"^\s*(?:input|output)\s*\[(\d+):(\d+)\]\s*(\w+)\s*;", open(path).read(), re.M):
        widths[name] = abs(int(high) - int(low)) + 1
    return widths


def east_lane(net, widths):
    """Lane of an east output bit, from the bits of fec_data per bit of fec_valid."""
    found = re.match(r"(\w+)\[(\d+)\]$", net)
    if not found or not widths.get("fec_valid"):
        sys.exit(f"hold_buffers: can't place east output {net} in a lane")
    per_lane = widths[found.group(1)] // widths["fec_valid"]
    return int(found.group(2)) // per_lane


class Graph:
    def __init__(self, instances, ports, assigns, macro_pins):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = macro_pins.get(master)
            for pin, net in pins.items():
                if directions is not None:
                    output = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.driver[net] = (name, pin, master)
                else:
                    self.loads[net].append((name, pin, master))
        self.input_ports = {p for p, d in ports.items() if d == "input"}
        self.output_ports = {p for p, d in ports.items() if d == "output"}
        self.macros = set(macro_pins)
        for left, right in assigns:
            self.loads[unescape(right)].append(("", unescape(left), "port"))

    def is_buffer(self, name, master):
        return bool(BUFFER_MASTER.match(master)) and master not in self.macros

    def is_port_net(self, net, ports):
        return net in ports or port_base(net) in ports

    def origin(self, name):
        """Where the chain into a buffer starts: ('port', net) or ('pin', inst, pin, master)."""
        seen = set()
        while name not in seen:
            seen.add(name)
            master, pins = self.instances[name]
            net = pins.get("A")
            if net is None:
                return ("none",)
            if self.is_port_net(net, self.input_ports) and net not in self.driver:
                return ("port", net)
            if net not in self.driver:
                return ("none",)
            source, pin, source_master = self.driver[net]
            if not self.is_buffer(source, source_master):
                return ("pin", source, pin, source_master)
            name = source
        return ("none",)

    def sinks(self, name):
        """Pins and ports at the end of the buffers that follow a buffer."""
        found = []
        todo = [name]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.instances[current][1].get("Y")
            if net is None:
                continue
            if self.is_port_net(net, self.output_ports):
                found.append(("port", net))
            for load, pin, master in self.loads.get(net, []):
                if master == "port":
                    found.append(("port", pin))
                elif self.is_buffer(load, master):
                    todo.append(load)
                else:
                    found.append(("pin", load, pin, master))
        return found


def interface(level, origin, sinks, macros):
    port_in = port_base(origin[1]) if origin[0] == "port" else None
    port_outs = [port_base(s[1]) for s in sinks if s[0] == "port"]
    pins = [s for s in sinks if s[0] == "pin"]
    if port_in and port_in.startswith("ffe_"):
        return "west inputs"
    if any(p.startswith("fec_") for p in port_outs):
        return "east outputs"
    if level == "array" and ((port_in and port_in.startswith("reg_")) or any(p.startswith("reg_") for p in port_outs)):
        return "register port"
    if level == "lane":
        if (port_in and CHAIN_IN.match(port_in)) or any(CHAIN_OUT.match(p) for p in port_outs):
            return "chain hops"
    else:
        from_tile = origin[0] == "pin" and origin[3] in macros and CHAIN_OUT.match(origin[2])
        to_tile = any(s[3] in macros and CHAIN_IN.match(s[2]) for s in pins)
        if from_tile or to_tile:
            return "chain hops"
    scan_sinks = [s for s in pins if s[2] == "SI" or s[3] in macros and SCAN.match(s[2])]
    if (port_in and SCAN.match(port_in)) or any(SCAN.match(p) for p in port_outs) \
            or (origin[0] == "pin" and origin[3] in macros and SCAN.match(origin[2])) \
            or (origin[0] == "pin" and origin[3].startswith("DLL")) \
            or (pins and len(scan_sinks) == len(pins)):
        return "scan shift"
    return "internal"


def table(title, rows, columns):
    widths = [max(len(str(c)), *(len(str(r[i])) for r in rows)) for i, c in enumerate(columns)]
    print(title)
    print("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(columns, widths))))
    for row in rows:
        print("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "array"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-lef")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF, in flow order")
    args = parser.parse_args()

    macro_pins = read_macro_pins(args.macro_lef) if args.macro_lef else {}
    instances, ports, assigns = read_netlist(args.netlist)
    graph = Graph(instances, ports, assigns, macro_pins)
    stages = []
    for entry in args.stage:
        name, path = entry.split("=", 1)
        stages.append((name, stage_names(path)))
    if not stages:
        sys.exit("hold_buffers: name the stage DEFs with --stage")

    ports_width = port_widths(args.netlist)
    hold = sorted(n for n in instances if HOLD_NAME.match(n))
    by_stage = Counter()
    by_cell = defaultdict(Counter)
    by_interface = defaultdict(Counter)
    west_per_port = Counter()
    east_per_lane = Counter()
    for name in hold:
        master = instances[name][0]
        stage = next((s for s, names in stages if name in names), "unknown")
        origin = graph.origin(name)
        sinks = graph.sinks(name)
        kind = interface(args.level, origin, sinks, graph.macros)
        by_stage[stage] += 1
        by_cell[stage][master] += 1
        by_interface[kind][stage] += 1
        if kind == "west inputs":
            west_per_port[origin[1]] += 1
        if kind == "east outputs" and args.level == "array":
            for lane in sorted({east_lane(s[1], ports_width) for s in sinks if s[0] == "port" and s[1].startswith("fec_")}):
                east_per_lane[lane] += 1

    stage_order = [s for s, _ in stages] + (["unknown"] if by_stage["unknown"] else [])
    masters = sorted({m for c in by_cell.values() for m in c})
    print(f"hold buffers of {args.netlist}: {len(hold)}")
    print()
    table("by stage and cell", [[s] + [by_cell[s][m] for m in masters] + [by_stage[s]] for s in stage_order]
          + [["total"] + [sum(by_cell[s][m] for s in stage_order) for m in masters] + [len(hold)]],
          ["stage"] + [m.replace("_ASAP7_75t_L", "") for m in masters] + ["all"])
    table("by interface and stage", [[k] + [by_interface[k][s] for s in stage_order] + [sum(by_interface[k].values())]
                                     for k in INTERFACES],
          ["interface"] + stage_order + ["all"])
    west_ports = [p for p in ports if p.startswith("ffe_")]
    if west_per_port:
        counts = Counter(west_per_port.values())
        print("west input bits by hold buffers in their chain: "
              + ", ".join(f"{n}: {counts[n]}" for n in sorted(counts)))
    print(f"west input ports read: {len(west_ports)} declarations")
    if args.level == "array":
        lanes = ports_width.get("fec_valid", 0)
        print(f"east output hold buffers by lane ({lanes} lanes): "
              + (", ".join(f"{lane}: {east_per_lane[lane]}" for lane in sorted(east_per_lane)) or "none"))
    if by_stage["unknown"]:
        sys.exit(f"hold_buffers: {by_stage['unknown']} hold buffers are in no stage's DEF")


if __name__ == "__main__":
    main()
