#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=#]"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LATCH_LOW = re.compile(r"^DLL")
LATCH_HIGH = re.compile(r"^DHL")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        return ["const_x"] * int(width or 1)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return ["const_%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("%s: unexpected end of file" % self.path)
        if expected is not None and token != expected:
            raise SyntaxError("%s: expected %r, found %r near token %d" % (self.path, expected, token, self.position))
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(self.name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, self.name(token))

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.name(self.take())
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise SyntaxError("%s: parameters on instance of %s are not supported" % (self.path, master))
        name = self.name(self.take())
        self.take("(")
        pins = []
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise SyntaxError("%s: %s %s connects pins by order, which is not supported" % (self.path, master, name))
            pin = self.name(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ["%s[%d]" % (name, bit) for bit in bit_range(high, low)]
        if name in module.ranges:
            return ["%s[%d]" % (name, bit) for bit in bit_range(*module.ranges[name])]
        return [name]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def port_bits(module, port):
    if port in module.ranges:
        return ["%s[%d]" % (port, bit) for bit in bit_range(*module.ranges[port])]
    return [port]


class Design:
    """The block flattened to nets and leaf cells."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.index = {}
        self.cells = []
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.loads = defaultdict(list)
        for number, (master, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                self.loads[pins[pin]].append((number, pin))

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.index[key]

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def net(self, prefix, bit, bound):
        if bit.startswith("const_"):
            return self.node(bit)
        if bit in bound:
            return bound[bit]
        return self.node(prefix + bit)

    def flatten(self, module, prefix, bound):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(self.net(prefix, first, bound), self.net(prefix, second, bound))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, bits in pins:
                    wanted = port_bits(child, pin)
                    if len(wanted) != len(bits):
                        raise ValueError("%s%s: pin %s has %d bits, %d connected" % (prefix, name, pin, len(wanted), len(bits)))
                    for port_bit, bit in zip(wanted, bits):
                        inner[port_bit] = self.net(prefix, bit, bound)
                self.flatten(child, prefix + name + "/", inner)
            else:
                nets = {}
                for pin, bits in pins:
                    for offset, bit in enumerate(bits):
                        key = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                        nets[key] = self.net(prefix, bit, bound)
                self.cells.append((master, prefix + name, nets))

    def port(self, name):
        return self.find(self.node(name)) if name in self.index else None


def spread(design, root, depths=None):
    """Nets reached from a root through buffers, inverters and clock gates, with their parity."""
    reached = {root: 0}
    if depths is not None:
        depths[root] = 0
    pending = [root]
    while pending:
        net = pending.pop()
        for number, pin in design.loads.get(net, ()):
            master, _, pins = design.cells[number]
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins.get("Y")
                parity = reached[net] ^ (1 if INVERTER.match(master) else 0)
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = pins.get("GCLK")
                parity = reached[net]
            else:
                continue
            if output is not None and output not in reached:
                reached[output] = parity
                if depths is not None:
                    depths[output] = depths[net] + 1
                pending.append(output)
    return reached


def next_stops(design, net, scan_outputs):
    """Scan pins reached from a net through buffers and inverters."""
    stops = []
    for reached, parity in spread(design, net).items():
        if reached in scan_outputs:
            stops.append(("port", scan_outputs[reached], parity))
        for number, pin in design.loads.get(reached, ()):
            master = design.cells[number][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", number, parity))
            elif (LATCH_LOW.match(master) or LATCH_HIGH.match(master)) and pin == "D":
                stops.append(("latch", number, parity))
    return stops


def domain_of(cell_pins, clocks):
    clock_net = cell_pins.get("CLK")
    for name, reached in clocks.items():
        if clock_net in reached:
            return name, reached[clock_net]
    return None, None


def trace(design, chain, scan_outputs, enable, clocks, depths):
    result = {"chain": chain, "length": 0, "parity": 0, "latches": 0, "domains": defaultdict(int),
              "first": "-", "last": "-", "flops": set(), "errors": [], "depths": set(), "later": []}
    net = design.port("scan_in[%d]" % chain)
    if net is None:
        result["errors"].append("no port scan_in[%d]" % chain)
        return result
    previous_domain = None
    previous_depth = None
    while True:
        stops = next_stops(design, net, scan_outputs)
        if not stops:
            result["errors"].append("broken after %d flops: nothing scans from %s" % (result["length"], result["last"]))
            return result
        if len(stops) > 1:
            result["errors"].append("forks after %d flops into %d scan pins" % (result["length"], len(stops)))
            return result
        kind, where, parity = stops[0]
        result["parity"] ^= parity
        if kind == "port":
            if where != chain:
                result["errors"].append("reaches scan_out[%d] instead" % where)
            if result["length"] == 0:
                result["errors"].append("holds no flop")
            return result
        master, name, pins = design.cells[where]
        if where in result["flops"]:
            result["errors"].append("loops back to %s" % name)
            return result
        domain, clock_parity = domain_of(pins, clocks)
        if kind == "latch":
            result["latches"] += 1
            if domain is None:
                result["errors"].append("latch %s is clocked by no clock port" % name)
            elif domain != previous_domain:
                result["errors"].append("latch %s is clocked by %s, not by the flop before it" % (name, domain))
            elif bool(LATCH_HIGH.match(master)) != bool(clock_parity):
                result["errors"].append("latch %s is open while its clock is high, so it passes the new bit" % name)
            previous_domain = None
            previous_depth = None
            net = pins.get("Q")
        else:
            if enable.get(pins.get("SE")) != 0:
                result["errors"].append("flop %s has SE off scan_en" % name)
            if domain is None:
                result["errors"].append("flop %s is clocked by no clock port" % name)
            elif clock_parity:
                result["errors"].append("flop %s is clocked on the falling edge" % name)
            if previous_domain is not None and domain != previous_domain:
                result["errors"].append("crosses from %s to %s at %s without a lockup latch" % (previous_domain, domain, name))
            # A flop clocked later than the one before it races in a simulation without delays.
            depth = depths.get(pins.get("CLK"))
            result["depths"].add(depth)
            if previous_depth is not None and depth is not None and depth > previous_depth:
                result["later"].append(name)
            previous_depth = depth
            previous_domain = domain
            result["domains"][domain] += 1
            result["flops"].add(where)
            result["length"] += 1
            result["parity"] ^= 1
            if result["first"] == "-":
                result["first"] = name
            result["last"] = name
            net = pins.get("QN")
        if net is None:
            result["errors"].append("%s drives nothing" % name)
            return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", default="huila_tm")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, help="chain table for the testbench ($readmemh)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        with open(path) as netlist:
            modules.update(Parser(netlist.read(), path).modules())
    if args.top not in modules:
        sys.exit("FAIL no module %s in %s" % (args.top, " ".join(args.netlists)))
    design = Design(modules, args.top)

    scan_outputs = {}
    for chain in range(args.chains):
        net = design.port("scan_out[%d]" % chain)
        if net is not None:
            scan_outputs[net] = chain
    enable_port = design.port("scan_en")
    enable = spread(design, enable_port) if enable_port is not None else {}
    depths = {}
    clocks = {name: spread(design, design.port(name), depths) for name in ("clk", "apb_clk") if design.port(name) is not None}

    results = [trace(design, chain, scan_outputs, enable, clocks, depths) for chain in range(args.chains)]

    scan_flops = {number for number, cell in enumerate(design.cells) if SCAN_FLOP.match(cell[0])}
    other_flops = [cell[1] for cell in design.cells if FLOP.match(cell[0]) and not SCAN_FLOP.match(cell[0])]
    chained = set()
    shared = set()
    for result in results:
        shared |= chained & result["flops"]
        chained |= result["flops"]
    unchained = sorted(design.cells[number][1] for number in scan_flops - chained)

    lines = ["cells %d, scan flops %d, other flops %d" % (len(design.cells), len(scan_flops), len(other_flops)), ""]
    lines.append("%-5s %6s %6s %7s %7s %7s %7s  %-5s %s" % (
        "chain", "length", "parity", "clk", "apb_clk", "latches", "buffers", "state", "first ... last"))
    failed = 0
    with open(args.table, "w") as table:
        for result in results:
            state = "FAIL" if result["errors"] else "PASS"
            failed += bool(result["errors"])
            known = sorted(depth for depth in result["depths"] if depth is not None)
            buffers = "%d-%d" % (known[0], known[-1]) if known else "-"
            lines.append("%-5d %6d %6d %7d %7d %7d %7s  %-5s %s ... %s" % (
                result["chain"], result["length"], result["parity"], result["domains"]["clk"],
                result["domains"]["apb_clk"], result["latches"], buffers, state, result["first"], result["last"]))
            for error in result["errors"]:
                lines.append("      chain %d %s" % (result["chain"], error))
            if result["later"]:
                lines.append("      chain %d note: %d flops are clocked through more buffers than the flop before them, "
                             "such as %s, and race in a simulation without delays" % (
                                 result["chain"], len(result["later"]), result["later"][0]))
            word = (0 if result["errors"] else 1 << 31) | (result["parity"] << 16) | result["length"]
            table.write("%08x\n" % word)
    lines.append("")
    if unchained:
        lines.append("FAIL %d scan flops lie on no chain, such as %s" % (len(unchained), ", ".join(unchained[:5])))
    if shared:
        lines.append("FAIL %d scan flops lie on two chains" % len(shared))
    if other_flops:
        lines.append("note: flops without scan: %s" % ", ".join(sorted(other_flops)[:8]))
    lines.append("trace: %d of %d chains traced, %d scan flops on chains" % (args.chains - failed, args.chains, len(chained)))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or unchained or shared else 0


if __name__ == "__main__":
    sys.exit(main())
