#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

LEVELS = ("tm_queue", "tm_flow", "huila_tm")
PARTITIONS = ("tm_queue", "tm_flow")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "bist", "shift")

# Port budgets of the specification at SS in func: the time outside the block, with the
# period and setup uncertainty of the port's clock. Every port delay counts from the mean
# clock arrival at the block's registers. The model's arcs count from the clock pin and carry
# no derate, so an input's setup plus the mean arrival, and an output's clock to output less
# the mean arrival, must each fit in the period less the uncertainty and the outside time.
BUDGETS = (
    ("north", re.compile(r"^(arr_|vrd_)"), "clk", 470.0),
    ("south", re.compile(r"^(dep|hl)[0-3]_"), "clk", 530.0),
    ("APB", re.compile(r"^apb_p"), "apb_clk", 4000.0),
)
PERIODS = {"clk": 1176.0, "apb_clk": 10000.0}
SETUP_UNCERTAINTY = 35.0
# the load that the constraints put on every output, fF, to which the pin's own is added
OUTPUT_LOAD = 10.0
BLOCK_LAYERS = ["M%d" % number for number in range(1, 10)]
# the LEF's size and the Liberty area are both rounded to 0.001
AREA_TOLERANCE = 0.01

failures = []
# hand-off files replaced by others, by name, for the failing cases
replaced = {}


def handoff_file(directory, level, name):
    return replaced.get(name, os.path.join(directory, level, name))


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def note(text):
    print(text)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/|\\\n", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as stream:
        tokens = LIBERTY_TOKEN.findall(LIBERTY_COMMENT.sub(" ", stream.read()))
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    # OpenSTA leaves the semicolon off the cell's area
                    if values and position + 1 < len(tokens) and tokens[position + 1] in ("(", ":"):
                        break
                    values.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(values)
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                child = Group(name, args)
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(group_body(child))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return group

    root = Group("file", [])
    group_body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def numbers(text):
    if isinstance(text, list):
        text = ",".join(text)
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def liberty_pins(cell):
    """Every bit of the cell as {name: (direction, pin group)}."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = (pin.attributes.get("direction", ""), pin)
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = (pin.attributes.get("direction", bus.attributes.get("direction", "")), pin)
    return pins


def table_value(library, table, load):
    """The largest value of a table, or its value at an output load for a load-indexed one."""
    values = numbers(table.attributes["values"])
    template = next((group for group in library.children("lu_table_template") if group.name() == table.name()), None)
    index = table.attributes.get("index_1") or (template.attributes.get("index_1") if template else None)
    variable = template.attributes.get("variable_1", "") if template else ""
    if load is None or not index or "capacitance" not in variable or "index_2" in table.attributes:
        return max(values)
    index = numbers(index)
    if len(index) != len(values):
        return max(values)
    if load <= index[0]:
        low, high = 0, 1
    elif load >= index[-1]:
        low, high = len(index) - 2, len(index) - 1
    else:
        high = next(position for position, value in enumerate(index) if value >= load)
        low = high - 1
    share = (load - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def arcs(library, pin, clock, kinds, tables, load):
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") not in kinds:
            continue
        for table in timing.groups:
            if table.kind in tables:
                found.append(table_value(library, table, load))
    return max(found) if found else None


# LEF

def parse_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    obstructions = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                layer = ""
            elif layer is not None and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif layer is not None and words[0] == "END":
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None and macro:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macro, size, pins, obstructions


# checks

def check_views(level, directory):
    lef_name = level + ".lef"
    macro, size, lef_pins, obstructions = parse_lef(handoff_file(directory, level, lef_name))
    if macro != level:
        fail("%s: %s holds macro %s" % (level, lef_name, macro))
    if size is None:
        fail("%s: %s has no SIZE" % (level, lef_name))
        return
    footprint = size[0] * size[1]
    # the block occupies every routing layer over its whole outline
    if level == "huila_tm":
        for layer in BLOCK_LAYERS:
            if (0.0, 0.0) + size not in obstructions.get(layer, []):
                fail("%s: %s does not block %s over the whole outline" % (level, lef_name, layer))
    pin_sets = {}
    for corner in CORNERS:
        lib_name = "%s_%s.lib" % (level, corner)
        library = parse_liberty(handoff_file(directory, level, lib_name))
        cells = [cell for cell in library.children("cell") if cell.name() == level]
        if len(cells) != 1:
            fail("%s: %s holds no cell %s" % (level, lib_name, level))
            continue
        cell = cells[0]
        pins = liberty_pins(cell)
        pin_sets[corner] = set(pins)
        for name in sorted(set(pins) - set(lef_pins)):
            fail("%s: pin %s in %s, not in the LEF" % (level, name, lib_name))
        for name in sorted(set(lef_pins) - set(pins)):
            fail("%s: pin %s in the LEF, not in %s" % (level, name, lib_name))
        for name in sorted(set(pins) & set(lef_pins)):
            lef_pin = lef_pins[name]
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            if pins[name][0] != lef_pin["direction"]:
                fail("%s: pin %s is %s in %s and %s in the LEF" % (level, name, pins[name][0], lib_name, lef_pin["direction"]))
        area = float(cell.attributes.get("area", "0").split()[0])
        if level == "huila_tm":
            if abs(area - footprint) > AREA_TOLERANCE:
                fail("%s: area %.3f um2 in %s, the LEF's %.3f by %.3f um is %.3f um2" % (
                    level, area, lib_name, size[0], size[1], footprint))
        elif corner == "SS":
            note("%s: %s gives the cells' area, %.3f um2, against the LEF's outline of %.3f um2 (not compared)" % (
                level, lib_name, area, footprint))
    if len({frozenset(pins) for pins in pin_sets.values()}) > 1:
        fail("%s: the corners' views have different pins" % level)
    signal = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    note("%s: LEF %.3f by %.3f um, %d pins (%d signal), the same in the views at %s" % (
        level, size[0], size[1], len(lef_pins), signal, ", ".join(sorted(pin_sets))))


def read_clocks(path):
    means = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                means[words[0]] = float(words[1])
    return means


def sdc_budgets(path):
    """-max input and output delays by port from a written SDC."""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+([-0-9.]+)\s.*-max.*\[get_ports \{([^}]+)\}\]")
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                for port in found.group(3).split():
                    delays[(found.group(1), port)] = float(found.group(2))
    return delays


def check_budgets(directory, clocks_path):
    library = parse_liberty(handoff_file(directory, "huila_tm", "huila_tm_SS.lib"))
    cell = next(cell for cell in library.children("cell") if cell.name() == "huila_tm")
    means = read_clocks(clocks_path)
    delays = sdc_budgets(handoff_file(directory, "huila_tm", "huila_tm_func.sdc"))
    for clock in PERIODS:
        if clock not in means:
            fail("huila_tm: no mean clock arrival of %s in %s" % (clock, clocks_path))
            return
    pins = liberty_pins(cell)
    for edge, pattern, clock, outside in BUDGETS:
        inside = PERIODS[clock] - SETUP_UNCERTAINTY - outside
        mean = means[clock]
        worst = None
        count = 0
        for name in sorted(pins):
            if not pattern.match(name):
                continue
            direction, pin = pins[name]
            if direction == "input":
                value = arcs(library, pin, clock, ("setup_rising",), ("rise_constraint", "fall_constraint"), None)
                kind = "setup"
                taken = None if value is None else value + mean
            else:
                load = OUTPUT_LOAD + float(pin.attributes.get("capacitance", "0"))
                value = arcs(library, pin, clock, ("rising_edge",), ("cell_rise", "cell_fall"), load)
                kind = "clock to output"
                taken = None if value is None else value - mean
            if taken is None:
                fail("huila_tm: %s has no %s arc from %s in huila_tm_SS.lib" % (name, kind, clock))
                continue
            count += 1
            if taken > inside:
                fail("huila_tm: %s takes %.1f ps inside the block (%s %.1f ps, %s mean arrival %.1f ps), over %.1f ps" % (
                    name, taken, kind, value, clock, mean, inside))
            if worst is None or taken > worst[0]:
                worst = (taken, name)
            side = "input" if direction == "input" else "output"
            if delays.get((side, name)) != outside:
                fail("huila_tm: huila_tm_func.sdc gives %s an %s delay of %s ps, not %.0f ps" % (
                    name, side, delays.get((side, name)), outside))
        if worst:
            note("huila_tm: %s, %d ports against %.1f ps inside (%.0f ps outside), worst %s at %.1f ps, margin %.1f ps" % (
                edge, count, inside, outside, worst[1], worst[0], inside - worst[0]))
        else:
            fail("huila_tm: no %s port in huila_tm_SS.lib" % edge)


def shape_sets(layout, cell):
    """A cell's shapes by layer, each as its polygon or text, and its instances."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = set()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found.add("text %s %s" % (shape.text.string, shape.text.trans))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                found.add(str(shape.polygon))
        if found:
            shapes["%d/%d" % (info.layer, info.datatype)] = found
    instances = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances["%s %s %s %s %d %d" % (layout.cell(instance.cell_index).name, array.trans, array.a, array.b, array.na, array.nb)] += 1
    return shapes, instances


def check_gds(directory):
    import klayout.db as db

    merged = db.Layout()
    merged.read(handoff_file(directory, "huila_tm", "huila_tm.gds"))
    top = merged.cell("huila_tm")
    if top is None:
        fail("huila_tm.gds: no cell huila_tm")
        return
    netlist = open(handoff_file(directory, "huila_tm", "huila_tm.v")).read()
    top_module = re.search(r"^module huila_tm\b.*?^endmodule", netlist, re.S | re.M)
    placed = Counter()
    for instance in top.each_inst():
        placed[merged.cell(instance.cell_index).name] += instance.size()
    for partition in PARTITIONS:
        expected = len(re.findall(r"^\s*%s\s+\S+\s*\(" % partition, top_module.group(0), re.M)) if top_module else 0
        if placed[partition] != expected or not expected:
            fail("huila_tm.gds: %d instances of %s in huila_tm, the netlist has %d" % (placed[partition], partition, expected))
        own = db.Layout()
        own.read(handoff_file(directory, partition, partition + ".gds"))
        own_top = own.cell(partition)
        if own_top is None:
            fail("%s.gds: no cell %s" % (partition, partition))
            continue
        if merged.cell(partition) is None:
            fail("huila_tm.gds: no cell %s" % partition)
            continue
        called = set()
        pending = [partition]
        compared = 0
        shapes = 0
        differing = 0
        while pending:
            name = pending.pop()
            if name in called:
                continue
            called.add(name)
            own_cell = own.cell(name)
            merged_cell = merged.cell(name)
            if merged_cell is None:
                fail("huila_tm.gds: no cell %s, which %s.gds holds under %s" % (name, partition, partition))
                differing += 1
                continue
            own_shapes, own_instances = shape_sets(own, own_cell)
            merged_shapes, merged_instances = shape_sets(merged, merged_cell)
            compared += 1
            shapes += sum(len(found) for found in own_shapes.values())
            if own_instances != merged_instances:
                fail("huila_tm.gds: cell %s places %d instances, %d of them unlike %s.gds" % (
                    name, sum(merged_instances.values()), sum((merged_instances - own_instances).values()), partition))
                differing += 1
            for layer in sorted(set(own_shapes) | set(merged_shapes)):
                extra = merged_shapes.get(layer, set()) - own_shapes.get(layer, set())
                missing = own_shapes.get(layer, set()) - merged_shapes.get(layer, set())
                if extra or missing:
                    fail("huila_tm.gds: cell %s of %s on layer %s has %d shapes that %s.gds lacks and lacks %d of its" % (
                        name, partition, layer, len(extra), partition, len(missing)))
                    differing += 1
            for instance in own_cell.each_inst():
                pending.append(own.cell(instance.cell_index).name)
        verdict = "match" if not differing else "differ in %d places from" % differing
        note("huila_tm.gds: %s and the %d cells below it (%d shapes) %s %s.gds, %d placed" % (
            partition, compared - 1, shapes, verdict, partition, placed[partition]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--clocks", required=True, help="mean clock arrivals of the block at SS")
    parser.add_argument("--replace", action="append", default=[], help="NAME=PATH in place of the hand-off's file NAME")
    args = parser.parse_args()

    for item in args.replace:
        name, _, path = item.partition("=")
        replaced[name] = path

    missing = []
    for level in LEVELS:
        names = [level + ".gds", level + ".lef", level + ".v"] + ["%s_%s.lib" % (level, c) for c in CORNERS] + \
            ["%s_%s.spef" % (level, c) for c in CORNERS] + ["%s_%s.sdc" % (level, m) for m in MODES]
        missing += [handoff_file(args.handoff, level, name) for name in names
                    if not os.path.isfile(handoff_file(args.handoff, level, name))]
    for path in missing:
        fail("missing %s" % path)
    if missing:
        print("check_handoff: %d files missing" % len(missing))
        return 1

    for level in LEVELS:
        check_views(level, args.handoff)
    check_budgets(args.handoff, args.clocks)
    check_gds(args.handoff)

    print("check_handoff: %s, %d failures" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
