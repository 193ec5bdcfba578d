#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
KEYWORDS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(module, name, msb=None, lsb=None):
    if msb is None:
        if name not in module.ranges:
            return [name]
        msb, lsb = module.ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r}")
        self.at += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass

    # one bit, a slice, a whole bus, a constant or a concatenation, as a list of bits
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bits_of(module, name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        return bits_of(module, name)

    def declaration(self, module, kind):
        while self.peek() in ("logic", "wire", "reg", "signed"):
            self.take()
        span = self.range()
        while True:
            name = name_of(self.take())
            if span:
                module.ranges[name] = span
            if kind in KEYWORDS:
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
            if self.peek() in KEYWORDS:
                return

    def header(self, module):
        self.take("(")
        while self.peek() != ")":
            token = self.peek()
            if token in KEYWORDS:
                self.take()
                self.declaration(module, token)
            else:
                self.take()
        self.take(")")
        self.take(";")

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(name_of(self.take()))
            if self.peek() == "#":
                self.skip_statement()
            else:
                self.header(module)
            while True:
                token = self.peek()
                if token == "endmodule":
                    self.take()
                    break
                if token in KEYWORDS or token in ("wire", "logic", "reg"):
                    self.take()
                    self.declaration(module, token)
                    if self.peek() == ";":
                        self.take(";")
                    else:
                        self.skip_statement()
                elif token == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.aliases += list(zip(left, right))
                elif token in ("always", "always_latch", "always_ff", "always_comb", "initial"):
                    break
                else:
                    master = name_of(self.take())
                    self.instance(module, master)
            found[module.name] = module
        return found


class Design:
    def __init__(self, netlists, cells):
        self.modules = {}
        for path in netlists:
            with open(path) as source:
                self.modules.update(Parser(source.read()).modules())
        self.cell_pins = {}
        for path in cells:
            with open(path) as source:
                text = strip_comments(source.read())
            for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)endmodule", text, flags=re.S):
                self.cell_pins[name] = dict(
                    (pin, kind) for kind, pin in re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(\w+)", body)
                )
        self.index = {}

    def connections(self, module):
        if module.name in self.index:
            return self.index[module.name]
        sinks = {}
        for master, name, pins in module.instances:
            if master in self.modules:
                inner = self.modules[master]
                for port, bits in pins.items():
                    if inner.directions.get(port) == "output":
                        continue
                    for port_bit, net in zip(bits_of(inner, port), bits):
                        sinks.setdefault(net, []).append((master, name, port_bit))
                continue
            directions = self.cell_pins.get(master)
            if directions is None:
                raise KeyError(f"{module.name}: no model for cell {master} ({name})")
            for pin, bits in pins.items():
                if bits and directions.get(pin) != "output":
                    sinks.setdefault(bits[0], []).append((master, name, pin))
        for left, right in module.aliases:
            sinks.setdefault(right, []).append(("assign", left, None))
        outputs = {bit for port, kind in module.directions.items() if kind == "output" for bit in bits_of(module, port)}
        pins_of = {name: pins for master, name, pins in module.instances}
        self.index[module.name] = (sinks, outputs, pins_of)
        return self.index[module.name]

    # next chain element reached from a net through buffers and inverters
    def next_element(self, module, net):
        sinks, outputs, pins_of = self.connections(module)
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out"):
                found.append(("port", net, None, inversions))
            for master, name, pin in sinks.get(net, []):
                if master == "assign":
                    stack.append((name, inversions))
                    continue
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", name, pin, inversions))
                    continue
                pins = self.cell_pins[master]
                inputs = [p for p, kind in pins.items() if kind == "input"]
                outputs_of_cell = [p for p, kind in pins.items() if kind == "output"]
                if "SI" in pins and pin == "SI":
                    found.append(("flop", name, master, inversions))
                elif set(pins) == {"D", "CLK", "Q"} and pin == "D":
                    found.append(("latch", name, master, inversions))
                elif len(inputs) == 1 and len(outputs_of_cell) == 1:
                    out_net = pins_of[name].get(outputs_of_cell[0], [None])[0]
                    if out_net is not None:
                        stack.append((out_net, inversions + master.startswith("INV")))
        return found

    def trace(self, module_name, start):
        module = self.modules[module_name]
        pins_of = self.connections(module)[2]
        net = start
        flops = inversions = latches = 0
        for _ in range(1000000):
            found = self.next_element(module, net)
            if len(found) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                raise ValueError(f"{module_name}: chain from {start} meets {where} after net {net}")
            kind, name, detail, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                return name, flops, inversions, latches
            if kind == "flop":
                flops += 1
                output = "QN" if "QN" in pins_of[name] else "Q"
                inversions += output == "QN"
                net = pins_of[name][output][0]
            elif kind == "latch":
                latches += 1
                net = pins_of[name]["Q"][0]
            else:
                master = next(m for m, n, p in module.instances if n == name)
                end, inner_flops, inner_inversions, inner_latches = self.trace(master, detail)
                flops += inner_flops
                inversions += inner_inversions
                latches += inner_latches
                port = end.split("[")[0]
                bits = dict(zip(bits_of(self.modules[master], port), pins_of[name][port]))
                net = bits[end]
        raise RuntimeError(f"{module_name}: chain from {start} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--package", required=True)
    options = parser.parse_args()

    try:
        design = Design(options.netlist, options.cells)
    except (OSError, SyntaxError, ValueError) as error:
        print(f"FAIL scan_shift: the netlists cannot be read ({error})")
        return 1
    lengths = []
    inverts = []
    for chain in range(options.chains):
        try:
            end, flops, inversions, latches = design.trace(options.top, f"scan_in[{chain}]")
        except (ValueError, KeyError) as error:
            print(f"FAIL scan_shift: chain {chain} cannot be traced: {error}")
            return 1
        if end != f"scan_out[{chain}]":
            print(f"FAIL scan_shift: scan_in[{chain}] leads to {end}")
            return 1
        print(f"chain {chain:2d}: {flops} flops, {latches} lockup latches, {inversions} inversions")
        lengths.append(flops)
        inverts.append(inversions % 2)

    with open(options.package, "w") as package:
        package.write("package scan_chains;\n")
        package.write(f"  localparam int CHAINS = {options.chains};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        package.write("endpackage\n")
    print(f"traced {options.chains} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
