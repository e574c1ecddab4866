#!/usr/bin/env python3
"""Break a routed layout's standard cells, their area and their power down by kind and by unit."""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

UNITS = ("u_bank0", "u_bank1", "u_tracker", "u_req_in", "u_arb", "u_rsp_out", "u_inv", "u_mem",
         "u_dbk_out", "u_csr", "u_clk_rst")
GROUPS = [
    ("bank pipelines", ("u_bank0", "u_bank1")),
    ("tracker", ("u_tracker",)),
    ("request pool", ("u_req_in", "u_arb")),
    ("egress", ("u_rsp_out", "u_inv", "u_mem", "u_dbk_out")),
    ("register block", ("u_csr",)),
    ("clock and reset", ("u_clk_rst",)),
    ("top", ("top",)),
]
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCK_PORT = "clk"
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
TOLERANCE = 0.001

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
AND_OR = re.compile(r"^(AND|OR|AO|OA)\d")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
REGISTER_KINDS = [
    (re.compile(r"\$_DFF_[PN]_$"), "plain"),
    (re.compile(r"\$_DFFE_[PN][PN]_$"), "enable"),
    (re.compile(r"\$_SDFF_[PN][PN][01]_$"), "sync reset"),
    (re.compile(r"\$_SDFFC?E_[PN][PN][01][PN]_$"), "sync reset, enable"),
]

STATEMENT_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
STATEMENT_DECLARE = re.compile(r"^\s*(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
STATEMENT_ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PIN_CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s(){},\\]*)\s*\)\s*(,|$)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# LEF

def read_lef(paths):
    """Area and signal pin directions of every macro, and the width of each bus pin."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO ") and len(words) > 1:
                    name, pin = words[1], None
                    macros[name] = {"area": None, "pins": {}, "buses": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin, direction, use = words[1], "INPUT", "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            macros[name]["pins"][pin] = direction
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, macro in macros.items():
        if macro["area"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
        for pin in list(macro["pins"]):
            match = BIT.match(pin)
            if match:
                base, bit = match.group(1), int(match.group(2))
                macro["buses"][base] = max(macro["buses"].get(base, 0), bit + 1)
    return macros


# NETLIST

class Netlist:
    def __init__(self, path, macros):
        with open(path) as handle:
            text = handle.read()
        modules = list(re.finditer(r"^\s*module\s+([^\s(]+)", text, re.M))
        if len(modules) != 1:
            raise InputError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0].group(1)
        start = modules[0].start()
        end = text.rfind("endmodule")
        if end < start:
            raise InputError(f"{path}: no endmodule")

        self.ports = {}
        self.ranges = {}
        self.parent = {}
        self.instances = {}
        self.physical = {}
        statements = text[start:end].split(";")
        line = text.count("\n", 0, start) + 1
        for number, statement in enumerate(statements):
            first = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
            line += statement.count("\n")
            if number == 0 or not statement.strip():
                continue
            try:
                self.parse(statement, macros)
            except InputError as error:
                raise InputError(f"{path}:{first}: {error}: {' '.join(statement.split())[:160]}") from None

        self.index(macros)

    def parse(self, statement, macros):
        match = STATEMENT_DECLARE.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                if not re.fullmatch(r"\S+", name):
                    raise InputError("cannot parse declaration")
                bits = [name]
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                    bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
            return
        match = STATEMENT_ASSIGN.match(statement)
        if match:
            self.join(unescape(match.group(1)), unescape(match.group(2)))
            return
        match = STATEMENT_INSTANCE.match(statement)
        if not match:
            raise InputError("cannot parse statement")
        cell, name, text = match.group(1), unescape(match.group(2)), match.group(3)
        if cell not in macros:
            raise InputError(f"cell {cell} of {name} has no LEF macro")
        if name in self.instances or name in self.physical:
            raise InputError(f"instance {name} appears twice")
        if PHYSICAL.match(cell):
            self.physical[name] = cell
            return
        pins = {}
        position = 0
        while text[position:].strip():
            connection = PIN_CONNECTION.match(text, position)
            if not connection or (not connection.group(3) and text[connection.end():].strip()):
                raise InputError(f"cannot parse the pins of {name}")
            position = connection.end()
            pins.update(self.expand(cell, name, connection.group(1), connection.group(2), macros[cell]))
        self.instances[name] = (cell, pins)

    def expand(self, cell, name, pin, net, macro):
        """One net a pin bit; constants and open pins are left out."""
        if pin in macro["buses"]:
            width = macro["buses"][pin]
            if net.startswith("{"):
                items = net[1:-1].split(",")
            else:
                base = unescape(net)
                if base not in self.ranges:
                    raise InputError(f"bus pin {pin} of {name} is connected to {base}, which has no range")
                high, low = self.ranges[base]
                step = -1 if high >= low else 1
                items = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            if len(items) != width:
                raise InputError(f"bus pin {pin} of {name} has {width} bits, connected to {len(items)}")
            connections = zip((f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)), items)
        else:
            if pin not in macro["pins"]:
                raise InputError(f"cell {cell} has no pin {pin} in its LEF macro")
            connections = [(pin, net)]
        result = {}
        for bit_pin, item in connections:
            item = unescape(item)
            if item and "'" not in item:
                result[bit_pin] = item
        return result

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def index(self, macros):
        """Driver and loads of every net, and each instance's input and output nets."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for name, (cell, pins) in self.instances.items():
            directions = macros[cell]["pins"]
            inputs, outputs = {}, {}
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise InputError(f"net {net} has more than one driver, {name}/{pin} among them")
                    outputs[pin] = net
                    self.driver[net] = (name, pin)
                else:
                    inputs[pin] = net
                    self.loads[net].append((name, pin))
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def cell(self, name):
        return self.instances[name][0]

    def driver_instances(self, name):
        for net in self.inputs[name].values():
            driver = self.driver.get(net)
            if driver and driver[0] is not None:
                yield driver[0]

    def load_instances(self, name):
        for net in self.outputs[name].values():
            for load, _ in self.loads.get(net, ()):
                if load is not None:
                    yield load

    def single_output(self, name):
        outputs = list(self.outputs[name].values())
        return outputs[0] if len(outputs) == 1 else None

    def single_input(self, name):
        inputs = list(self.inputs[name].values())
        return inputs[0] if len(inputs) == 1 else None


# POWER AND TIMING

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:6] != expected:
            raise InputError(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], tuple(float(value) * 1000 for value in fields[2:6]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse power row") from None
    return power


def read_hold(folder):
    """Smallest hold slack of every endpoint over all modes and corners, and where it occurs."""
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise InputError(f"missing timing table {path}")
            checks = 0
            with open(path) as handle:
                for line in handle:
                    if not line.startswith("slack\tmin\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 6 or fields[2] not in ("hold", "output hold"):
                        continue
                    try:
                        slack = float(fields[4])
                    except ValueError:
                        raise InputError(f"{path}: cannot parse slack in {line.strip()[:120]}") from None
                    checks += 1
                    if fields[5] not in worst or slack < worst[fields[5]][0]:
                        worst[fields[5]] = (slack, f"{mode} {corner}")
            if not checks:
                raise InputError(f"{path} holds no hold checks")
    return worst


# CLASSIFICATION

def trace_clock(netlist):
    """Clock tree cells and sinks from the clock port, each with the clock gates above it."""
    tree, gates, sinks, others = {}, {}, {}, []
    if CLOCK_PORT not in netlist.ports:
        raise InputError(f"netlist has no port {CLOCK_PORT}")
    stack = [(netlist.find(CLOCK_PORT), ())]
    seen = set()
    while stack:
        net, above = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, ()):
            if name is None:
                others.append(pin)
                continue
            cell = netlist.cell(name)
            output = netlist.single_output(name)
            if (BUFFER.match(cell) or INVERTER.match(cell)) and output:
                tree[name] = above
                stack.append((output, above))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                gates[name] = above
                stack.append((netlist.outputs[name]["GCLK"], above + (name,)))
            elif (REGISTER.match(cell) and pin == "CLK") or (MACRO.match(cell) and pin in MACRO_CLOCK_PINS):
                sinks[(name, pin)] = above
            else:
                others.append(f"{name}/{pin}")
    return tree, gates, sinks, others


def assign_units(netlist):
    """Unit of every instance from its name, or from its drivers, or from its first load."""
    unit = {}
    pending = []
    for name, (cell, _) in netlist.instances.items():
        if "." in name:
            first = name.split(".")[0]
            unit[name] = first if first in UNITS else "top"
        elif REGISTER.match(cell) or MACRO.match(cell):
            unit[name] = "top"
        else:
            pending.append(name)

    # nearest named drivers, by vote over the inputs
    frontier = pending
    while frontier:
        resolved = {}
        for name in frontier:
            votes = Counter(unit[driver] for driver in netlist.driver_instances(name) if driver in unit)
            if votes:
                resolved[name] = votes.most_common(1)[0][0]
        unit.update(resolved)
        frontier = {load for name in resolved for load in netlist.load_instances(name) if load not in unit}

    # cells driven from ports or ties
    frontier = [name for name in pending if name not in unit]
    while frontier:
        resolved = {}
        for name in frontier:
            for load in netlist.load_instances(name):
                if load in unit:
                    resolved[name] = unit[load]
                    break
        unit.update(resolved)
        frontier = {driver for name in resolved for driver in netlist.driver_instances(name) if driver not in unit}

    for name in pending:
        unit.setdefault(name, "top")
    return unit


def tree_units(netlist, tree, gates, sinks, unit):
    """A clock-tree cell belongs to the unit of every sink below it, or to top where units share it."""
    below = defaultdict(set)
    for name, pin in sinks:
        net = netlist.instances[name][1][pin]
        while True:
            driver = netlist.driver.get(net)
            if not driver or driver[0] is None:
                break
            if driver[0] in tree:
                below[driver[0]].add(unit[name])
                net = netlist.single_input(driver[0])
            elif driver[0] in gates:
                net = netlist.inputs[driver[0]]["CLK"]
            else:
                break
    for name in tree:
        unit[name] = next(iter(below[name])) if len(below[name]) == 1 else "top"


def origin(name):
    """Name prefix of a flow-added cell, or synthesis for the cells synthesis named."""
    if "." in name or name.startswith("_"):
        return "synthesis"
    match = re.match(r"([A-Za-z]+(?:_[A-Za-z]+)*?)(?:_?\d|$)", name)
    return match.group(1) if match else "synthesis"


def register_kind(name):
    for pattern, kind in REGISTER_KINDS:
        if pattern.search(name):
            return kind
    return "other"


def cell_kind(name, cell, tree, gates):
    if REGISTER.match(cell):
        return "scan flip-flops" if cell.startswith("SDF") else "flip-flops"
    if name in gates:
        return "clock gates"
    if name in tree:
        return "clock-tree buffers" if BUFFER.match(cell) else "clock-tree inverters"
    if TIE.match(cell):
        return "tie cells"
    if name.startswith("hold") and BUFFER.match(cell):
        return "hold buffers"
    if BUFFER.match(cell):
        return f"buffers, {origin(name)}"
    if INVERTER.match(cell):
        return "inverters"
    return "other logic"


def source_class(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven"
    name, pin = driver
    if name is None:
        return "port"
    cell = netlist.cell(name)
    if MACRO.match(cell):
        return "macro"
    if REGISTER.match(cell):
        return f"register {pin}"
    if INVERTER.match(cell):
        return "inverter"
    if BUFFER.match(cell):
        return "buffer"
    if AND_OR.match(cell):
        return "AND/OR/AO/OA gate"
    if TIE.match(cell):
        return "tie cell"
    return "other gate"


def load_class(netlist, name, pin):
    if name is None:
        return "port"
    cell = netlist.cell(name)
    if REGISTER.match(cell):
        if pin == "CLK":
            return "clock pins"
        return {"D": "register D", "SI": "register SI", "SE": "register SE"}.get(pin, "register other")
    if MACRO.match(cell):
        return "clock pins" if pin in MACRO_CLOCK_PINS else "macro"
    if CLOCK_GATE.match(cell) and pin == "CLK":
        return "clock pins"
    return "other logic"


LOAD_ORDER = ["register D", "register SI", "register SE", "register other", "other logic", "port", "macro",
              "clock pins"]


def forward(netlist, net, through):
    """Pins reached from a net through the cells that the test accepts, as (instance or None, pin)."""
    reached = []
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, ()):
            if name is not None and through(netlist.cell(name)):
                stack.extend(netlist.outputs[name].values())
            else:
                reached.append((name, pin))
    return reached


def backward(netlist, net):
    """Driver reached from a net back through buffers."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return driver
        name = driver[0]
        if BUFFER.match(netlist.cell(name)) and netlist.single_input(name):
            net = netlist.single_input(name)
            continue
        return driver
    return None


def is_buffer(cell):
    return bool(BUFFER.match(cell))


def is_logic(cell):
    return not (REGISTER.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell))


def hold_class(netlist, start, ends):
    def is_macro(name):
        return name is not None and MACRO.match(netlist.cell(name))

    def is_register(name):
        return name is not None and REGISTER.match(netlist.cell(name))

    if (start and is_macro(start[0])) or any(is_macro(name) for name, _ in ends):
        return "memory pins"
    if any(is_register(name) and pin == "SI" for name, pin in ends):
        return "scan path"
    if (start and start[0] is None) or any(name is None for name, _ in ends):
        return "port path"
    if any(is_register(name) and pin == "D" for name, pin in ends):
        return "register data"
    return "other"


class Design:
    """Every cell of the layout with its kind, unit, area and power."""

    def __init__(self, netlist, macros, power):
        self.netlist = netlist
        self.tree, self.gates, self.sinks, self.clock_others = trace_clock(netlist)
        self.unit = assign_units(netlist)
        tree_units(netlist, self.tree, self.gates, self.sinks, self.unit)
        self.area = {name: macros[cell]["area"] for name, (cell, _) in netlist.instances.items()}
        self.power = {name: power[name][1] for name in netlist.instances}
        self.kinds = {name: cell_kind(name, cell, self.tree, self.gates)
                      for name, (cell, _) in netlist.instances.items() if not MACRO.match(cell)}
        self.standard = [name for name in netlist.instances if name in self.kinds]
        self.macros = [name for name in netlist.instances if name not in self.kinds]
        self.registers = [name for name in self.standard if REGISTER.match(netlist.cell(name))]
        self.clock = {sink[0]: above for sink, above in self.sinks.items()}

    def tally(self, names):
        result = Tally()
        for name in names:
            result.add(self.area[name], self.power[name])
        return result

    def cell(self, name):
        return self.netlist.cell(name)


# REPORT

class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, area, power):
        self.cells += 1
        self.area += area
        for index, value in enumerate(power):
            self.power[index] += value

    def figures(self, area_digits=1, power_digits=3):
        return ([str(self.cells), f"{self.area:.{area_digits}f}"]
                + [f"{value:.{power_digits}f}" for value in self.power])

    @property
    def total(self):
        return self.power[3]


FIGURES = ["cells", "area (um2)", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]
TSV_HEADER = ["table", "kind", "unit", "detail", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw",
              "total_mw"]


class Report:
    def __init__(self):
        self.lines = []
        self.rows = []

    def heading(self, title):
        self.lines += [title, "-" * len(title), ""]

    def text(self, paragraph):
        self.lines += [paragraph, ""]

    def table(self, title, header, rows):
        self.lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            self.lines.append(f"   * - {row[0]}")
            self.lines += [f"     - {cell}" for cell in row[1:]]
        self.lines.append("")

    def record(self, table, kind, unit, detail, tally):
        self.rows.append([table, kind, unit, detail] + tally.figures(3, 6))


def bold(row):
    return [f"**{cell}**" if cell else cell for cell in row]


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def report_kinds(report, design, power):
    by_kind = defaultdict(list)
    for name in design.standard:
        by_kind[design.kinds[name]].append(name)
    order = ["scan flip-flops", "flip-flops", "clock-tree buffers", "clock-tree inverters", "clock gates",
             "hold buffers"]
    order += sorted((kind for kind in by_kind if kind.startswith("buffers, ")), key=lambda kind: -len(by_kind[kind]))
    order += ["inverters", "tie cells", "other logic"]
    total = design.tally(design.standard)

    report.heading("Standard cells by kind")
    report.text("Buffers outside the clock tree that are not hold fixes are split by the prefix of their "
                "instance name, which tells the step that added them. Buffers named by synthesis are listed "
                "as synthesis.")
    rows = []
    for kind in order:
        if kind == "flip-flops" and not by_kind[kind]:
            continue
        figures = design.tally(by_kind[kind])
        report.record("kind", kind, "all", "", figures)
        rows.append([kind] + figures.figures() + [share(figures.total, total.total)])
    report.record("kind", "standard cells", "all", "", total)
    rows.append(bold(["standard cells"] + total.figures() + ["100%"]))
    report.table("Standard cells by kind", ["kind"] + FIGURES + ["share of power"], rows)

    table_cells = sum(values[3] for cell, values in power.values() if not MACRO.match(cell))
    table_macros = sum(values[3] for cell, values in power.values() if MACRO.match(cell))
    report.text(f"The power table sums to {table_cells:.3f} mW over its standard-cell rows (taps and fillers "
                f"included) and to {table_macros:.3f} mW over the macros. The cells above sum to "
                f"{total.total:.3f} mW.")

    rows = []
    for cell in sorted({design.cell(name) for name in design.macros}):
        figures = design.tally(name for name in design.macros if design.cell(name) == cell)
        report.record("macro", cell, "all", "", figures)
        rows.append([cell] + figures.figures())
    report.table("Macros", ["macro"] + FIGURES, rows)

    counts = Counter(re.match(r"[A-Z]*", design.cell(name)).group() for name in design.standard)
    report.text(f"By cell name, the layout has {counts['INV']} INV cells, {counts['CKINVDC']} CKINVDC cells and "
                f"{counts['BUF']} BUF cells. The BUF cells include the clock tree's "
                f"{len(by_kind['clock-tree buffers'])} buffers and the {len(by_kind['hold buffers'])} hold "
                f"buffers, and the inverters above are the INV and CKINVDC cells outside the clock tree.")
    return total, table_cells


def unit_rows(group, units):
    """Group and unit columns, name and units of each row: the group's sum first where it has several units."""
    if len(units) > 1:
        yield [group, ""], group, units
    for unit in units:
        yield [group if len(units) == 1 else "", unit], unit, (unit,)


def styled(label, row):
    return bold(row) if not label[1] else row


def gating_row(report, design, label, row_name, units):
    members = [name for name in design.registers if units is None or design.unit[name] in units]
    gated = design.tally(name for name in members if design.clock.get(name))
    ungated = design.tally(name for name in members if not design.clock.get(name))
    clocking = design.tally(name for name in list(design.tree) + list(design.gates)
                            if units is None or design.unit[name] in units)
    report.record("clock gating", "registers", row_name, "gated", gated)
    report.record("clock gating", "registers", row_name, "ungated", ungated)
    report.record("clock gating", "clock tree and gates", row_name, "", clocking)
    return label + [str(len(members)), str(gated.cells), share(gated.cells, len(members)),
                    f"{gated.power[0]:.3f}", f"{gated.total:.3f}", f"{ungated.power[0]:.3f}",
                    f"{ungated.total:.3f}", str(clocking.cells), f"{clocking.total:.3f}"]


def report_clock(report, design):
    registers = design.registers
    macro_sinks = {key: above for key, above in design.sinks.items() if MACRO.match(design.cell(key[0]))}
    untraced = [name for name in registers if name not in design.clock]

    report.heading("Clock tree")
    report.text(f"The clock is traced from port ``{CLOCK_PORT}`` through buffers, inverters and clock gates "
                f"(CLK to GCLK). It reaches {len(registers) - len(untraced)} of {len(registers)} register clock "
                f"pins and {len(macro_sinks)} macro clock pins. A register is gated when at least one clock "
                f"gate lies between it and the port.")
    tree = design.tree

    def part(buffers, gated):
        return [name for name, above in tree.items()
                if is_buffer(design.cell(name)) == buffers and bool(above) == gated]

    rows = []
    for label, names in [("buffers above every gate", part(True, False)), ("buffers below a gate", part(True, True)),
                         ("inverters above every gate", part(False, False)),
                         ("inverters below a gate", part(False, True)), ("clock gates", list(design.gates))]:
        figures = design.tally(names)
        report.record("clock tree", label, "all", "", figures)
        rows.append([label] + figures.figures())
    report.table("Clock tree cells", ["part"] + FIGURES, rows)

    # gates grouped by name with their indices taken out
    registers_below = defaultdict(list)
    for name in registers:
        for gate in design.clock.get(name, ()):
            registers_below[gate].append(name)
    tree_below = defaultdict(list)
    for name, above in tree.items():
        for gate in above:
            tree_below[gate].append(name)
    macros_below = Counter(gate for above in macro_sinks.values() for gate in above)
    patterns = defaultdict(list)
    for name in design.gates:
        patterns[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    rows = []
    for pattern, members in sorted(patterns.items()):
        behind = [register for gate in members for register in registers_below[gate]]
        tree_cells = [cell for gate in members for cell in tree_below[gate]]
        nested = sum(1 for gate in members if design.gates[gate])
        rows.append([pattern, str(len(members)), str(nested), str(len(behind)),
                     str(sum(macros_below[gate] for gate in members)), str(len(tree_cells)),
                     f"{design.tally(members).total:.3f}", f"{design.tally(tree_cells).total:.3f}",
                     f"{design.tally(behind).total:.3f}"])
    report.table("Clock gates, grouped by instance name",
                 ["gate", "gates", "behind another gate", "registers behind", "macro clock pins behind",
                  "tree cells behind", "gates (mW)", "tree cells (mW)", "registers (mW)"], rows)

    rows = []
    for group, units in GROUPS:
        for label, name, members in unit_rows(group, units):
            rows.append(styled(label, gating_row(report, design, label, name, members)))
    rows.append(bold(gating_row(report, design, ["all", ""], "all", None)))
    report.table("Registers behind a clock gate, by unit",
                 ["group", "unit", "registers", "gated", "share gated", "gated internal (mW)", "gated (mW)",
                  "ungated internal (mW)", "ungated (mW)", "tree cells and gates", "tree and gates (mW)"], rows)
    report.text("Clock-tree cells take the unit of the sinks below them, and the trunk that feeds several "
                "units is counted under top. The registers' internal power is mostly the power of their "
                "clock pins.")
    gated_macros = sum(1 for above in macro_sinks.values() if above)
    others = sorted(design.clock_others)
    report.text(f"{gated_macros} of {len(macro_sinks)} macro clock pins are behind a clock gate. Registers "
                f"whose clock was not reached from the port: {len(untraced)}. Other pins on the clock network: "
                f"{len(others)}" + (f" ({', '.join(others[:6])})." if others else "."))


def report_registers(report, design):
    report.heading("Registers by unit and kind")
    report.text("The kind is read from the synthesis suffix of the register's name: plain (``$_DFF_P_``), "
                "with an enable (``$_DFFE_PP_``), with a synchronous reset (``$_SDFF_PP0_``) and with both "
                "(``$_SDFFE_PP0P_``). Registers with an enable that are not behind a clock gate are the "
                "candidates for clock gating.")
    kind_names = ["plain", "enable", "sync reset", "sync reset, enable", "other"]
    kinds = {name: register_kind(name) for name in design.registers}
    rows = []
    for unit in [unit for _, units in GROUPS for unit in units] + ["all"]:
        for kind in kind_names:
            names = [name for name in design.registers
                     if kinds[name] == kind and unit in ("all", design.unit[name])]
            if not names:
                continue
            gated = design.tally(name for name in names if design.clock.get(name))
            ungated = design.tally(name for name in names if not design.clock.get(name))
            report.record("registers", kind, unit, "gated", gated)
            report.record("registers", kind, unit, "ungated", ungated)
            row = [unit, kind, str(gated.cells), f"{gated.total:.3f}", str(ungated.cells), f"{ungated.total:.3f}"]
            rows.append(bold(row) if unit == "all" else row)
    report.table("Registers by unit, kind and clock gating",
                 ["unit", "kind", "gated", "gated (mW)", "ungated", "ungated (mW)"], rows)

    rows = []
    for unit in [unit for _, units in GROUPS for unit in units]:
        names = [name for name in design.registers if design.unit[name] == unit]
        counts = {kind: [0, 0] for kind in kind_names[:4]}
        for name in names:
            if kinds[name] in counts:
                counts[kinds[name]][0 if design.clock.get(name) else 1] += 1
        candidates = design.tally(name for name in names if "enable" in kinds[name] and not design.clock.get(name))
        rows.append([unit, str(len(names))] + [f"{gated} / {ungated}" for gated, ungated in counts.values()]
                    + [str(candidates.cells), f"{candidates.total:.3f}"])
        report.record("registers", "enable, not gated", unit, "candidates", candidates)
    candidates = design.tally(name for name in design.registers
                              if "enable" in kinds[name] and not design.clock.get(name))
    report.record("registers", "enable, not gated", "all", "candidates", candidates)
    rows.append(bold(["all", str(len(design.registers)), "", "", "", "", str(candidates.cells),
                      f"{candidates.total:.3f}"]))
    report.table("Registers by unit, counted gated / ungated",
                 ["unit", "registers", "plain", "enable", "sync reset", "sync reset, enable",
                  "enable, not gated", "enable, not gated (mW)"], rows)
    report.text(f"{candidates.cells} registers have an enable and no clock gate in front of them. They draw "
                f"{candidates.total:.3f} mW, of which {candidates.power[0]:.3f} mW is internal.")


def report_inverters(report, design):
    netlist = design.netlist
    inverters = [name for name in design.standard if design.kinds[name] == "inverters"]
    report.heading("Inverters")
    report.text("Inverters outside the clock tree, by the cell that drives their input and by the pins that "
                "their output reaches, followed through buffers.")
    sources = {name: source_class(netlist, netlist.single_input(name)) for name in inverters}
    reaches = {}
    for name in inverters:
        loads = forward(netlist, netlist.single_output(name), is_buffer)
        found = {load_class(netlist, load, pin) for load, pin in loads}
        reaches[name] = " + ".join(kind for kind in LOAD_ORDER if kind in found) or "nothing"
    for label, classes in [("input from", sources), ("output to", reaches)]:
        rows = []
        for kind, _ in Counter(classes.values()).most_common():
            figures = design.tally(name for name in inverters if classes[name] == kind)
            report.record("inverters", label, "all", kind, figures)
            rows.append([kind] + figures.figures())
        report.table(f"Inverters by {label.split()[0]}", [label] + FIGURES, rows)

    pairs = defaultdict(list)
    for name in inverters:
        pairs[(sources[name], reaches[name])].append(name)
    rows = []
    for (source, target), names in sorted(pairs.items(), key=lambda item: -len(item[1]))[:12]:
        rows.append([source, target, str(len(names)), f"{design.tally(names).total:.3f}"])
    report.table("Most common inverter positions", ["input from", "output to", "cells", "total (mW)"], rows)


def checked(hold, pins):
    """Worst hold slack and view of each pin that has a hold check."""
    endpoints = (pin if name is None else f"{name}/{pin}" for name, pin in pins)
    return [hold[endpoint] for endpoint in endpoints if endpoint in hold]


def report_hold(report, design, hold):
    netlist = design.netlist
    report.heading("Hold buffers")
    report.text("Each hold buffer is followed forward through further buffers to the pins it serves and "
                "backward through buffers to the cell or port that starts its path. Its class is the first "
                "that applies: memory pins (a macro input at the end or a macro output at the start), scan "
                "path (a register SI pin at the end), port path (an input port at the start or an output port "
                "at the end), register data (a register D pin at the end), other. The worst view is the mode "
                "and corner of the smallest hold slack over its endpoints. A hold buffer that reaches only "
                "logic has no endpoint of its own, so its path is followed on through that logic to the "
                "endpoints, and its class is marked beyond logic. The slack of a buffer whose own endpoints have "
                "no hold check is taken in the same way.")
    views = [f"{mode} {corner}" for mode in MODES for corner in CORNERS] + ["no check"]
    buffers = [name for name in design.standard if design.kinds[name] == "hold buffers"]
    classes, worst = {}, {}
    unclassified = Counter()
    for name in buffers:
        start = backward(netlist, netlist.single_input(name))
        ends = forward(netlist, netlist.single_output(name), is_buffer)
        kind = hold_class(netlist, start, ends)
        checks = checked(hold, ends)
        if kind == "other" or not checks:
            beyond = forward(netlist, netlist.single_output(name), is_logic)
            checks = checks or checked(hold, beyond)
        if kind == "other":
            kind = hold_class(netlist, start, beyond)
            kind = "other" if kind == "other" else f"{kind}, beyond logic"
            if kind == "other":
                unclassified.update(load_class(netlist, load, pin) for load, pin in beyond)
        classes[name] = kind
        worst[name] = min(checks) if checks else (None, "no check")

    order = ["memory pins", "scan path", "port path", "register data"]
    order += [f"{kind}, beyond logic" for kind in order] + ["other"]
    rows = []
    for kind in order + ["all"]:
        names = [name for name in buffers if kind in ("all", classes[name])]
        if not names:
            continue
        counts = Counter(worst[name][1] for name in names)
        slacks = [worst[name][0] for name in names if worst[name][0] is not None]
        for view in views:
            figures = design.tally(name for name in names if worst[name][1] == view)
            report.record("hold buffers", kind, "all", view, figures)
        row = [kind, str(len(names))] + [str(counts[view]) for view in views]
        row += [f"{min(slacks):.3f}" if slacks else "-", f"{design.tally(names).total:.3f}"]
        rows.append(bold(row) if kind == "all" else row)
    report.table("Hold buffers by path class and worst mode and corner",
                 ["class", "buffers"] + views + ["worst slack (ns)", "total (mW)"], rows)
    if unclassified:
        report.text("The buffers of class other reach "
                    + ", ".join(f"{count} {kind} pins" for kind, count in unclassified.most_common()) + ".")


def report_units(report, design):
    report.heading("Combinational logic by unit")
    report.text("Combinational logic is every standard cell that is not a register, a clock-tree cell, a clock "
                "gate or a tie cell, so it includes buffers, hold buffers and inverters. Cells named by the flow "
                "take the unit of the cells that drive them (the most common unit over their inputs, followed "
                "back through further such cells), and cells driven only from ports or ties take the unit of "
                "their first load.")
    clocking = ("clock-tree buffers", "clock-tree inverters", "clock gates")
    parts = {name: "registers" if REGISTER.match(design.cell(name)) else
             "clock" if design.kinds[name] in clocking else
             "tie" if design.kinds[name] == "tie cells" else "logic" for name in design.standard}
    logic = [name for name in design.standard if parts[name] == "logic"]
    rows = []
    for group, units in GROUPS:
        for label, row_name, members in unit_rows(group, units):
            figures = design.tally(name for name in logic if design.unit[name] in members)
            report.record("logic", "combinational", row_name, "", figures)
            rows.append(styled(label, label + figures.figures()))
    figures = design.tally(logic)
    report.record("logic", "combinational", "all", "", figures)
    rows.append(bold(["all", ""] + figures.figures()))
    report.table("Combinational logic by unit", ["group", "unit"] + FIGURES, rows)

    rows = []
    for unit in [unit for _, units in GROUPS for unit in units]:
        members = [name for name in design.standard if design.unit[name] == unit]
        whole = design.tally(members)
        report.record("unit", "standard cells", unit, "", whole)
        split = [design.tally(name for name in members if parts[name] == part).total
                 for part in ("registers", "clock", "logic")]
        rows.append([unit, str(whole.cells), f"{whole.area:.1f}"] + [f"{value:.3f}" for value in split]
                    + [f"{whole.total:.3f}"])
    report.table("Standard cells by unit",
                 ["unit", "cells", "area (um2)", "registers (mW)", "clock tree and gates (mW)",
                  "combinational (mW)", "total (mW)"], rows)


def report_threshold(report, design, total):
    report.heading("Leakage by threshold voltage")
    flavours = {}
    for name in design.standard:
        match = THRESHOLD.search(design.cell(name))
        flavours[name] = VT_NAMES[match.group(1)] if match else "other"
    rows = []
    for flavour in ["LVT", "RVT", "SLVT", "other"]:
        figures = design.tally(name for name in design.standard if flavours[name] == flavour)
        if not figures.cells:
            continue
        report.record("threshold", flavour, "all", "", figures)
        rows.append([flavour, str(figures.cells), share(figures.cells, total.cells), f"{figures.area:.1f}",
                     f"{figures.power[2]:.4f}", share(figures.power[2], total.power[2]), f"{figures.total:.3f}"])
    report.table("Standard cells by threshold voltage",
                 ["flavour", "cells", "share of cells", "area (um2)", "leakage (mW)", "share of leakage",
                  "total (mW)"], rows)


def fail(message):
    print(f"area_power: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--timing", required=True, help="sign-off timing folder with MODE/CORNER/sta.tsv")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="report in reStructuredText")
    parser.add_argument("--tsv", required=True, help="the report's figures, one row a group of cells")
    args = parser.parse_args()

    started = time.time()
    for path in [args.netlist, args.power] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not os.path.isdir(args.timing):
        fail(f"missing timing folder {args.timing}")
    try:
        macros = read_lef(args.lef)
        netlist = Netlist(args.netlist, macros)
        power = read_power(args.power)
        hold = read_hold(args.timing)
    except (InputError, OSError) as error:
        fail(str(error))
    print(f"area_power: read {len(netlist.instances)} cells and macros, and {len(netlist.physical)} taps and "
          f"fillers, in {time.time() - started:.1f} s")

    missing = [name for name in netlist.instances if name not in power]
    if missing:
        fail(f"{len(missing)} cells have no row in {args.power}, {missing[0]} first")
    changed = [name for name, (cell, _) in netlist.instances.items() if power[name][0] != cell]
    if changed:
        fail(f"{len(changed)} cells differ between the netlist and the power table, {changed[0]} first")
    try:
        design = Design(netlist, macros, power)
    except InputError as error:
        fail(str(error))

    report = Report()
    title = f"Area and power of {netlist.top}"
    report.lines += ["=" * len(title), title, "=" * len(title), ""]
    report.text("This report is generated by ``scripts/area_power.py`` (``make area-power``); edit the script, not the report.")
    report.text(f"The routed netlist ``{args.netlist}`` contains {len(design.standard)} standard cells and "
                f"{len(design.macros)} macros, besides {len(netlist.physical)} tap and filler cells. Area is the "
                f"LEF size of each cell, and power is the sign-off run's per-instance table ``{args.power}``. "
                f"Hold slacks are the smallest over modes {', '.join(MODES)} and corners {', '.join(CORNERS)} "
                f"in ``{args.timing}``. Taps, fillers and decaps are left out of every count, and macros are "
                f"left out of the standard-cell totals.")
    total, table_cells = report_kinds(report, design, power)
    print(f"area_power: standard-cell power {total.total:.4f} mW over the cells, {table_cells:.4f} mW in the "
          f"power table")
    if abs(total.total - table_cells) > TOLERANCE * table_cells:
        fail(f"standard-cell power differs from the power table by more than {100 * TOLERANCE:.1f}%")
    report_clock(report, design)
    report_registers(report, design)
    report_inverters(report, design)
    report_hold(report, design, hold)
    report_units(report, design)
    report_threshold(report, design, total)

    with open(args.out, "w") as handle:
        handle.write("\n".join(report.lines))
    with open(args.tsv, "w") as handle:
        handle.write("\t".join(TSV_HEADER) + "\n")
        for row in report.rows:
            handle.write("\t".join(row) + "\n")
    print(f"area_power: {len(design.standard)} standard cells, {total.total:.3f} mW, report in {args.out} "
          f"after {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
