#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

FLOP = "$_DFF_P_"
GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}
COVERS = {
    "$_BUF_": ["1"],
    "$_NOT_": ["0"],
    "$_AND_": ["11"],
    "$_NAND_": ["0-", "-0"],
    "$_OR_": ["1-", "-1"],
    "$_NOR_": ["00"],
    "$_XOR_": ["10", "01"],
    "$_XNOR_": ["00", "11"],
    "$_ANDNOT_": ["10"],
    "$_ORNOT_": ["1-", "-0"],
    "$_MUX_": ["1-0", "-11"],
}
FUNCTIONS = {
    "$_BUF_": lambda a: a,
    "$_NOT_": lambda a: 1 - a,
    "$_AND_": lambda a, b: a & b,
    "$_NAND_": lambda a, b: 1 - (a & b),
    "$_OR_": lambda a, b: a | b,
    "$_NOR_": lambda a, b: 1 - (a | b),
    "$_XOR_": lambda a, b: a ^ b,
    "$_XNOR_": lambda a, b: 1 - (a ^ b),
    "$_ANDNOT_": lambda a, b: a & (1 - b),
    "$_ORNOT_": lambda a, b: a | (1 - b),
    "$_MUX_": lambda a, b, s: b if s else a,
}
IGNORED = {"$scopeinfo"}


class SiteError(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.macros = {}
        self.undefined = 0
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind.startswith("$") and kind not in GATES and kind != FLOP:
                raise SiteError(f"cell {name} is a {kind}, which the fault model does not know")
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1 and kind.startswith("$"):
                    raise SiteError(f"pin {pin} of {name} is {len(bits)} bits wide")
                pins[pin] = [self.constant(bit) for bit in bits]
                for bit in pins[pin]:
                    if isinstance(bit, str):
                        continue
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            self.cells[name] = (kind, pins)
            if not kind.startswith("$"):
                self.macros[name] = cell["port_directions"]

        self.inputs = {}
        self.outputs = set()
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.inputs[bit] = (name, index)
                else:
                    self.outputs.add(bit)

        self.names = module["netnames"]
        self.aliases = defaultdict(list)
        for name, net in self.names.items():
            if name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.aliases[bit].append(f"{name}[{index}]")

        self.flops = [name for name, (kind, _) in self.cells.items() if kind == FLOP]
        self.observed = set(self.outputs)
        for name in self.flops:
            self.observed.add(self.cells[name][1]["D"][0])

    # undefined bits become free inputs of their own
    def constant(self, bit):
        if bit in ("0", "1") or not isinstance(bit, str):
            return bit
        self.undefined += 1
        return f"x{self.undefined}"

    def gate(self, name):
        return self.cells[name][0] in GATES

    def output(self, name):
        return self.cells[name][1]["Y"][0]

    # a mapped netlist splits its nets into bits of their own
    def bit(self, name, index):
        if name not in self.names and f"{name}[{index}]" in self.names:
            name, index = f"{name}[{index}]", 0
        if name not in self.names:
            raise SiteError(f"no net {name}")
        bits = self.names[name]["bits"]
        if index >= len(bits) or isinstance(bits[index], str):
            raise SiteError(f"no bit {index} of {name}")
        return bits[index]

    # a mapped netlist names the flop instance after the register, and no net after its output
    def register(self, name, index):
        if name in self.names:
            cell = self.driver.get(self.bit(name, index), (None, None))[0]
            if cell is not None and self.cells[cell][0] == FLOP:
                return cell
        mark = f"\\{name}[{index}]$"
        cells = [cell for cell in self.flops if mark in cell]
        if len(cells) != 1:
            raise SiteError(f"{name}[{index}] is no register output, and {len(cells)} flops carry its name")
        return cells[0]

    def input_bit(self, name, index):
        for bit, port in self.inputs.items():
            if port == (name, index):
                return bit
        raise SiteError(f"no input port {name}[{index}]")

    def macro(self, pattern):
        found = [name for name in self.macros if re.search(pattern, name)]
        if len(found) != 1:
            raise SiteError(f"{len(found)} macros match {pattern}")
        return found[0]

    def pin(self, cell, pin, index=0):
        bits = self.cells[cell][1].get(pin)
        if bits is None or index >= len(bits):
            raise SiteError(f"{cell} has no pin {pin}[{index}]")
        return bits[index]

    # a register's own name reads best, then the shortest
    def alias(self, bit):
        names = self.aliases[bit]
        if not names:
            return None
        return min(names, key=lambda name: (not re.search(r"(_q|_reg)\[\d+\]$", name), len(name), name))

    def label(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        if self.aliases[bit]:
            return self.alias(bit)
        cell = self.driver.get(bit, (None, None))[0]
        if cell is None:
            return f"undriven net {bit}"
        kind, pins = self.cells[cell]
        if kind not in GATES:
            return f"{kind} output"
        operands = ", ".join(self.short_label(pins[pin][0]) for pin in GATES[kind])
        return f"{kind[2:-1].lower()}({operands})"

    def short_label(self, bit):
        if not isinstance(bit, str) and self.aliases[bit]:
            return self.alias(bit)
        return "..."

    def observer(self, bit):
        for cell, pin in self.loads[bit]:
            if self.cells[cell][0] == FLOP and pin == "D":
                instance = re.search(r"\\(\S+?)\$_", cell)
                if instance:
                    return "captured by " + instance.group(1)
                return "captured by " + self.label(self.pin(cell, "Q"))
        return "at output " + self.label(bit)

    # bits reached from some bits, step giving the next bits of each
    @staticmethod
    def walk(bits, step):
        seen = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit not in seen:
                seen.add(bit)
                stack.extend(next_bit for next_bit in step(bit) if not isinstance(next_bit, str))
        return seen

    def gate_driver(self, bit):
        cell = self.driver.get(bit, (None,))[0]
        return cell if cell is not None and self.gate(cell) else None

    # combinational cells behind some bits, up to registers, ports and macros
    def fanin(self, bits):
        def step(bit):
            cell = self.gate_driver(bit)
            if cell is None:
                return []
            kind, pins = self.cells[cell]
            return [pins[pin][0] for pin in GATES[kind]]

        reached = self.walk(bits, step)
        return {self.gate_driver(bit) for bit in reached} - {None}

    # combinational cells ahead of a bit, and the observed bits that they reach
    def fanout(self, bit):
        def step(bit):
            return [self.output(cell) for cell, _ in self.loads[bit] if self.gate(cell)]

        reached = self.walk([bit], step)
        cells = {cell for each in reached for cell, _ in self.loads[each] if self.gate(cell)}
        return cells, reached & self.observed

    def macro_pins(self, bit):
        cells, _ = self.fanout(bit)
        bits = {bit} | {self.output(cell) for cell in cells}
        return sum(1 for each in bits for cell, _ in self.loads[each] if cell in self.macros)

    def reached_registers(self, bit):
        cells, observed = self.fanout(bit)
        names = set()
        for bit in observed:
            for cell, pin in self.loads[bit]:
                if self.cells[cell][0] == FLOP and pin == "D":
                    names.update(self.aliases[self.pin(cell, "Q")])
            if bit in self.outputs:
                names.update(self.aliases[bit])
        return names


# fault sites, each as (cell, pin, value); pin Y is the cell's output

SCHEDULE_MACRO = r"^u_sched\.g_bank\[{}\]\..*u_macro$"
METER_MACRO = r"^u_meter\.u_banks\.g_macro\[{}\]\..*u_macro$"


# the one gate input, ahead of a sink, that a source bit drives
def entry(net, source, sink, what):
    cone = net.fanin([sink])
    hits = [(cell, name) for cell in cone for name in GATES[net.cells[cell][0]]
            if net.cells[cell][1][name][0] == source]
    if len(hits) != 1:
        raise SiteError(f"{len(hits)} gates take {what}")
    return hits[0], cone


def writer_leg(net, bank, pin, index, writer):
    macro = net.macro(SCHEDULE_MACRO.format(bank))
    target = net.pin(macro, pin, index)
    select = net.bit(f"u_sched.g_bank[{bank}].u_sram.wsel_q", writer)
    (cell, name), cone = entry(net, select, target, f"wsel_q[{writer}] ahead of {pin}[{index}]")
    kind = net.cells[cell][0]
    if kind == "$_OR_":
        return cell, name
    if kind != "$_AND_":
        raise SiteError(f"wsel_q[{writer}] enters {pin}[{index}] through a {kind}")

    # the writer's term is shared by the bits of a field, so the leg is its input to this pin's or
    term = net.output(cell)
    if term == target:
        return cell, "Y"
    legs = [(load, name) for load, name in net.loads[term] if load in cone]
    if len(legs) != 1:
        raise SiteError(f"the term of wsel_q[{writer}] has {len(legs)} loads ahead of {pin}[{index}]")
    return legs[0]


def access_leg(net, bank, pin, index, register, register_index):
    macro = net.macro(METER_MACRO.format(bank))
    source = net.bit(f"u_meter.u_banks.{register}", register_index)
    return entry(net, source, net.pin(macro, pin, index), f"{register}[{register_index}] ahead of {pin}[{index}]")[0]


# The leaf of a bank multiplexer is the first multiplexer at which one bank's word meets another
# bank's. A bypass on the macro output does not move it, because its other input is no bank's.
# The reader is told by the register on the leaf's select, or else by the registers it reaches.
def bank_leaf(net, macro_pattern, bank, index, select, registers):
    owners = defaultdict(set)
    for other in range(8):
        macro = net.macro(macro_pattern.format(other))
        start = net.pin(macro, "rdata_out", index)
        owners[start].add(other)
        for cell in net.fanout(start)[0]:
            owners[net.output(cell)].add(other)
    leaves = []
    for bit, banks in owners.items():
        if banks != {bank}:
            continue
        for cell, name in net.loads[bit]:
            kind, pins = net.cells[cell]
            if kind != "$_MUX_" or name == "S":
                continue
            other = pins["B" if name == "A" else "A"][0]
            if len(owners.get(other, ())) == 1 and owners[other] != {bank}:
                leaves.append((cell, name))
    found = []
    for cell, name in leaves:
        if select and not any(re.search(select, alias) for alias in net.aliases[net.pin(cell, "S")]):
            continue
        if registers and not any(re.search(registers, alias)
                                 for alias in net.reached_registers(net.output(cell))):
            continue
        found.append((cell, name))
    if len(found) != 1:
        raise SiteError(f"{len(found)} of {len(leaves)} bank multiplexer leaves of bank {bank} "
                        f"bit {index} match {select or registers}")
    return found[0]


def register_input(net, register, index):
    cell = net.register(register, index)
    data = net.pin(cell, "D")
    driver = net.driver.get(data, (None, None))[0]
    if driver is None or not net.gate(driver):
        raise SiteError(f"{register}[{index}] has no gate at its input")
    return driver, "Y"


def port_leg(net, register, index, port, port_index):
    data = net.pin(net.register(register, index), "D")
    source = net.input_bit(port, port_index)
    return entry(net, source, data, f"{port}[{port_index}] ahead of {register}[{index}]")[0]


WRITERS = ["admit lane", "port 0", "port 1", "port 2", "port 3"]

# bank, writer (0 admit lane, 1 + p port p), data bit, address bit
WRITES = [
    (0, 0, 3, 0),
    (1, 1, 28, 1),
    (2, 2, 50, 2),
    (3, 4, 20, 3),
    (4, 0, 40, 4),
    (5, 3, 45, 5),
    (6, 2, 35, 6),
    (7, 4, 61, 0),
]

# bank, pin, pin bit, access register, register bit, value
ACCESSES = [
    (0, "wdata_in", 5, "wdata_reg", 5, 0),
    (1, "waddr_in", 2, "waddr_reg", 2, 1),
    (2, "raddr_in", 4, "raddr_reg", 4, 0),
    (3, "ren_in", 0, "ren_q", 3, 0),
    (4, "wen_in", 0, "wen_q", 4, 0),
    (5, "wdata_in", 40, "wdata_reg", 40, 1),
    (6, "raddr_in", 0, "raddr_reg", 0, 1),
    (7, "waddr_in", 6, "waddr_reg", 6, 0),
]

# reader, macro pattern, bank, bit, register on the leaf's select, register reached, value
READS = [
    ("admit lane", SCHEDULE_MACRO, 1, 9, r"^u_sched\.u_admit\.data_bank\[0\]$", None, 0),
    ("port 2 lookup", SCHEDULE_MACRO, 5, 50, r"^u_sched\.g_port\[2\]\.u_port\.l2_bank_q\[0\]$", None, 1),
    ("sweeper", SCHEDULE_MACRO, 3, 47, r"^u_sched\.u_sweep\.data_bank\[0\]$", None, 0),
    ("return slot 0", SCHEDULE_MACRO, 6, 30, r"^u_sched\.u_return\.r2_bank_q\[0\]$", None, 1),
    ("window", SCHEDULE_MACRO, 0, 60, None, r"^u_cfg\.data_q\[", 0),
    ("access read", METER_MACRO, 2, 33, r"^u_meter\.u_banks\.read_select_q\[0\]$", None, 1),
    ("update read", METER_MACRO, 7, 0, r"^u_meter\.u_banks\.update_select_q\[0\]$", None, 0),
]


def pin_text(pin, index):
    return pin if pin in ("ren_in", "wen_in") else f"{pin}[{index}]"


def faults():
    for bank, writer, data, address in WRITES:
        who = WRITERS[writer]
        yield ("target", f"schedule bank {bank}, {who} leg of wdata_in[{data}], stuck-at-0",
               lambda net, b=bank, w=writer, d=data: (*writer_leg(net, b, "wdata_in", d, w), 0))
        yield ("target", f"schedule bank {bank}, {who} leg of waddr_in[{address}], stuck-at-1",
               lambda net, b=bank, w=writer, a=address: (*writer_leg(net, b, "waddr_in", a, w), 1))
        yield ("target", f"schedule bank {bank}, {who} leg of wen_in, stuck-at-0",
               lambda net, b=bank, w=writer: (*writer_leg(net, b, "wen_in", 0, w), 0))

    # a port writer drives the deficit field as zero, so bit 17 has a leg on the mask pin only
    yield ("target", "schedule bank 5, port 2 leg of wmask_in[17], stuck-at-0",
           lambda net: (*writer_leg(net, 5, "wmask_in", 17, 3), 0))
    yield ("target", "schedule bank 5, port 2 leg of wdata_in[45], stuck-at-1",
           lambda net: (*writer_leg(net, 5, "wdata_in", 45, 3), 1))

    for bank, pin, index, register, register_index, value in ACCESSES:
        yield ("target", f"metering bank {bank}, access leg {register}[{register_index}] of "
                         f"{pin_text(pin, index)}, stuck-at-{value}",
               lambda net, b=bank, p=pin, i=index, r=register, ri=register_index, v=value:
                   (*access_leg(net, b, p, i, r, ri), v))

    for reader, pattern, bank, index, select, registers, value in READS:
        side = "schedule" if pattern == SCHEDULE_MACRO else "metering"
        yield ("target", f"{side} {reader} bank multiplexer, bank {bank} leg of bit {index}, "
                         f"stuck-at-{value}",
               lambda net, p=pattern, b=bank, i=index, s=select, r=registers, v=value:
                   (*bank_leaf(net, p, b, i, s, r), v))

    # logic that scan observes today, which must be detected whatever the macros' surroundings
    yield ("control", "arrival length leg arr_data[9] of cycle2_length[3], stuck-at-0",
           lambda net: (*port_leg(net, "u_meter.cycle2_length", 3, "arr_data", 9), 0))
    yield ("control", "input gate of admit_wdata_q[17], stuck-at-1",
           lambda net: (*register_input(net, "u_sched.admit_wdata_q", 17), 1))
    yield ("control", "input gate of metering update_ren_q[2], stuck-at-0",
           lambda net: (*register_input(net, "u_meter.u_banks.update_ren_q", 2), 0))


# Every net on a macro input pin, stuck at either value at its driver. A net that drives several
# pins of the macro is one fault, and a pin tied to a constant has no logic to test.
def pin_nets(net):
    for macro in sorted(net.macros):
        short = re.sub(r"(\.u_sram)?\.g_words\d+\.u_macro$", "", macro)
        directions = net.macros[macro]
        seen = set()
        for pin in sorted(directions):
            if directions[pin] != "input" or pin in ("rclk", "wclk"):
                continue
            for index, bit in enumerate(net.cells[macro][1][pin]):
                if isinstance(bit, str) or bit in seen:
                    continue
                seen.add(bit)
                for value in (0, 1):
                    yield short, f"{short} {pin}[{index}], stuck-at-{value}", (bit, None, value)


# a miter of the good logic and the faulted copy of the fault's fanout, in one capture cycle
class Miter:
    def __init__(self, net, fault, fixed):
        site, pin, value = fault
        self.net = net
        start = site if pin is None else net.output(site)
        cone, observed = net.fanout(start)
        if pin is not None:
            cone.add(site)
        self.observed = sorted(observed)
        self.gates = []
        self.inputs = []
        self.constants = {}
        if not observed:
            return

        good = net.fanin(self.observed)
        faulty = cone & good
        stuck = start if pin in (None, "Y") else None

        def good_name(bit):
            if isinstance(bit, str):
                if bit in ("0", "1"):
                    return "c" + bit
                return bit
            return f"n{bit}"

        def faulty_name(bit):
            if bit == stuck:
                return f"c{value}"
            if not isinstance(bit, str) and net.driver.get(bit, (None,))[0] in faulty:
                return f"f{bit}"
            return good_name(bit)

        order = self.order(good)
        for gate in order:
            kind, pins = net.cells[gate]
            self.gates.append((good_name(pins["Y"][0]), kind, [good_name(pins[p][0]) for p in GATES[kind]]))
        for gate in order:
            kind, pins = net.cells[gate]
            if gate not in faulty or pins["Y"][0] == stuck:
                continue
            operands = [faulty_name(pins[p][0]) for p in GATES[kind]]
            if gate == site and pin is not None:
                operands[GATES[kind].index(pin)] = f"c{value}"
            self.gates.append((faulty_name(pins["Y"][0]), kind, operands))

        driven = {output for output, _, _ in self.gates}
        used = set()
        for _, _, operands in self.gates:
            used.update(operands)
        used.update(good_name(bit) for bit in self.observed)
        for name in sorted(used - driven):
            if name in ("c0", "c1"):
                continue
            bit = int(name[1:]) if name.startswith("n") else None
            port = net.inputs.get(bit)
            if port and port[0] in fixed:
                self.constants[name] = fixed[port[0]]
            else:
                self.inputs.append(name)
        self.pairs = [(good_name(bit), faulty_name(bit)) for bit in self.observed]

    # topological order of the good gates
    def order(self, cells):
        net = self.net
        done = set()
        result = []
        for root in sorted(cells):
            if root in done:
                continue
            stack = [(root, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in done:
                    continue
                if expanded:
                    done.add(cell)
                    result.append(cell)
                    continue
                stack.append((cell, True))
                kind, pins = net.cells[cell]
                for pin in GATES[kind]:
                    bit = pins[pin][0]
                    source = net.driver.get(bit, (None,))[0] if not isinstance(bit, str) else None
                    if source in cells and source not in done:
                        stack.append((source, False))
        return result

    def write_blif(self, path):
        with open(path, "w") as blif:
            blif.write(".model miter\n")
            for name in self.inputs:
                blif.write(f".inputs {name}\n")
            blif.write(".outputs differ\n")
            blif.write(".names c0\n.names c1\n1\n")
            for name, value in self.constants.items():
                blif.write(f".names {name}\n" + ("1\n" if value else ""))
            for output, kind, operands in self.gates:
                blif.write(f".names {' '.join(operands)} {output}\n")
                for cube in COVERS[kind]:
                    blif.write(f"{cube} 1\n")
            previous = "c0"
            for number, (good, faulty) in enumerate(self.pairs):
                blif.write(f".names {good} {faulty} d{number}\n10 1\n01 1\n")
                blif.write(f".names {previous} d{number} o{number}\n1- 1\n-1 1\n")
                previous = f"o{number}"
            blif.write(f".names {previous} differ\n1 1\n.end\n")

    # the solver's pattern, applied to both copies
    def differs(self, pattern):
        values = {"c0": 0, "c1": 1}
        values.update(self.constants)
        for name in self.inputs:
            values[name] = pattern.get(name, 0)
        for output, kind, operands in self.gates:
            values[output] = FUNCTIONS[kind](*(values[name] for name in operands))
        return [good for good, faulty in self.pairs if values[good] != values[faulty]]


def solve(miter, work, seconds):
    blif = os.path.join(work, "miter.blif")
    cex = os.path.join(work, "miter.cex")
    if os.path.exists(cex):
        os.remove(cex)
    miter.write_blif(blif)
    command = f"read_blif {blif}; strash; iprove; write_cex -n {cex}"
    try:
        run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "unresolved", f"no answer in {seconds} s"
    with open(os.path.join(work, "abc.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if "UNSATISFIABLE" in run.stdout:
        return "undetected", "redundant in test mode, proved"
    if "SATISFIABLE" not in run.stdout or not os.path.exists(cex):
        return "unresolved", "the solver gave no verdict, see " + work
    pattern = {}
    with open(cex) as handle:
        for line in handle:
            match = re.match(r"^(\S+)@0=([01])$", line.strip())
            if match:
                pattern[match.group(1)] = int(match.group(2))
    differing = miter.differs(pattern)
    if not differing:
        return "unresolved", "the solver's pattern does not reproduce, see " + work
    name = differing[0]
    return "detected", miter.net.observer(int(name[1:]))


# the miter and log of a detected pin net are dropped, as there are thousands of them
def judge(net, fault, fixed, work, seconds, keep=True):
    miter = Miter(net, fault, fixed)
    if not miter.observed:
        return "undetected", "no register or output in its fanout"
    os.makedirs(work, exist_ok=True)
    result, detail = solve(miter, work, seconds)
    if result == "detected" and not keep:
        shutil.rmtree(work)
    count = len(miter.observed)
    return result, detail + f", {len(miter.gates)} gates, {count} observed bit{'s' if count > 1 else ''}"


def site_text(net, cell, pin):
    if pin is None:
        return "net " + net.label(cell)
    where = "output" if pin == "Y" else "input " + pin
    text = f"{where} of a {net.cells[cell][0]}, net {net.label(net.pin(cell, pin))}"
    pins = net.macro_pins(net.output(cell))
    if pins:
        text += f", ahead of {pins} macro pin{'s' if pins > 1 else ''}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tm_flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--gates", action="store_true",
                        help="a mapped netlist, which keeps no writer legs or multiplexer leaves to find")
    parser.add_argument("--workers", type=int, default=int(os.environ.get("THREADS", "4")))
    arguments = parser.parse_args()

    start = time.time()
    shutil.rmtree(arguments.work, ignore_errors=True)
    fixed = {"test_mode": 1, "scan_en": 0}
    try:
        net = Netlist(arguments.netlist, arguments.top)
        for name in fixed:
            net.input_bit(name, 0)
    except SiteError as error:
        print(f"FAIL scan faults: {error}")
        sys.exit(1)
    lines = [f"scan faults of {arguments.top}: {len(net.cells)} cells, {len(net.flops)} registers cut, "
             f"{len(net.macros)} macros, test_mode 1, scan_en 0"]
    print(lines[0], flush=True)

    # named sites
    results = []
    for number, (kind, description, locate) in enumerate(faults()):
        if arguments.gates and kind == "target":
            continue
        work = os.path.join(arguments.work, f"fault{number:02d}")
        try:
            cell, pin, value = locate(net)
            site = site_text(net, cell, pin)
            result, detail = judge(net, (cell, pin, value), fixed, work, arguments.seconds)
        except SiteError as error:
            site = "-"
            result, detail = "not found", str(error)
        results.append((kind, result))
        line = f"{kind:8} {result.upper():11} {description}\n{'':20} site: {site}\n{'':20} {detail}"
        print(line, flush=True)
        lines.append(line)

    # pin nets, in parallel, with one line each in the report and the misses printed
    pins = list(pin_nets(net))
    with ThreadPoolExecutor(max_workers=arguments.workers) as pool:
        verdicts = list(pool.map(
            lambda job: judge(net, job[1][2], fixed, os.path.join(arguments.work, f"pin{job[0]:04d}"),
                              arguments.seconds, keep=False),
            enumerate(pins)))
    totals = defaultdict(lambda: [0, 0])
    for (macro, description, fault), (result, detail) in zip(pins, verdicts):
        results.append(("pin", result))
        totals[macro][0] += result == "detected"
        totals[macro][1] += 1
        line = f"{'pin':8} {result.upper():11} {description}: {detail}"
        lines.append(line)
        if result != "detected":
            print(line)
    for macro, (detected, count) in totals.items():
        line = f"pins     {macro}: {detected} of {count} pin-net faults detected"
        print(line)
        lines.append(line)

    counts = []
    for group, name in (("target", "target faults"), ("pin", "pin-net faults"), ("control", "controls")):
        verdicts = [result for kind, result in results if kind == group]
        if verdicts:
            counts.append(f"{verdicts.count('detected')} of {len(verdicts)} {name}")
    passed = all(result == "detected" for _, result in results)
    summary = (f"scan faults: {', '.join(counts)} detected, {time.time() - start:.0f} s: "
               f"{'PASS' if passed else 'FAIL'}")
    print(summary)
    lines.append(summary)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
