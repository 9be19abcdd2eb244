#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("scm_tx", "scm")        # the partition first, since the top counts its total
TOLERANCE = 0.01                  # every recomputed total against report.json
SIDES = ("u_rx", "u_side")        # split into their parts by the second level
FULL_CLOCK = 0.9                  # registers clocked on at least this share of cycles
RARE_CHANGE = 0.01                # and changing on at most this share
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SCAN_PINS = {"SI", "SE"}

# Rows of their own, by the names that the flow gives its cells (flow/cts.tcl, flow/eco.tcl,
# flow/scan.tcl and the repair commands).
TREE_KINDS = [
    ("port buffers", re.compile(r"_port_buffer\d*$")),
    ("builder leaves", re.compile(r"^clkbuf_leaf_")),
    ("H-tree and roots", re.compile(r"^clkbuf_")),
    ("leaf copies", re.compile(r"^clock_leaf_copy_")),
    ("macro taps", re.compile(r"^macro_clock_buffer_")),
    ("delay buffers", re.compile(r"^(clock_delay_|delaybuf_)")),
]
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN = re.compile(r"^(scan_enable_tree_|scan_mode_tree_|scan_in_buffer_|scan_out_gate_)")


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def mw(watts):
    return watts * 1e3


def relative(a, b):
    return abs(a - b) / max(abs(b), 1e-12)


# TABLES
def table(headers, rows, title=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in text)) if text else len(headers[i])
              for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [f"**{title}**", ""]
    lines.append(rule)
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in text:
        cells = []
        for index, (cell, width) in enumerate(zip(row, widths)):
            cells.append(cell.ljust(width) if index == 0 else cell.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def heading(text, mark):
    print(text)
    print(mark * len(text))
    print()


def f3(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}%"


# LIBERTY
LIBERTY = re.compile(
    r'^\s*(?:(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]+?)"?\s*;'
    r'|(ff|latch|memory|statetable)\s*\()', re.M)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(need(path), "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    sources = {}
    for path in paths:
        text = read_text(path)
        cell = None
        pin = None
        for match in LIBERTY.finditer(text):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"pins": {}, "functions": {}, "flags": set()})
                sources[match.group(2)] = path
                pin = None
            elif cell is None:
                continue
            elif match.group(1):
                pin = match.group(2)
            elif match.group(3) == "direction" and pin:
                cell["pins"][pin] = match.group(4).strip()
            elif match.group(3) == "function" and pin:
                cell["functions"][pin] = match.group(4).strip()
            elif match.group(3) == "clock_gating_integrated_cell":
                cell["flags"].add("icg")
            elif match.group(5):
                cell["flags"].add(match.group(5))
    return cells, sources


def single_input_function(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
        return "inverter"
    return None


# Clock-pin energy of a macro, in pJ for a rising and a falling edge.
def clock_pin_energy(path, cell_name):
    text = read_text(path)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)"?', text)
    if not unit or not volts:
        raise Failure(f"{path} states no capacitance or voltage unit")
    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
    scale *= (float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)) ** 2
    start = re.search(r"cell\s*\(\s*\"?" + re.escape(cell_name) + r"\"?\s*\)", text)
    pin = re.search(r"pin\s*\(\s*\"?clk\"?\s*\)", text[start.end():]) if start else None
    if not pin:
        raise Failure(f"{path} has no pin clk in cell {cell_name}")
    body_start = start.end() + pin.end()
    body_end = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, body_start)
    body = text[body_start:body_end.start() if body_end else len(text)]
    energies = []
    for edge in ("rise_power", "fall_power"):
        values = []
        for group in re.finditer(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body):
            values += [float(value) for value in re.findall(r"[-\d.eE+]+", group.group(1))]
        if not values:
            raise Failure(f"{path}: pin clk of {cell_name} has no {edge}")
        if max(values) - min(values) > 0.01 * max(abs(max(values)), 1e-12):
            raise Failure(f"{path}: {edge} of clk in {cell_name} varies with slew, which this script does not model")
        energies.append(statistics.mean(values) * scale)
    return energies


# NETLIST
PIN = re.compile(r"\.(\w+)\s*\(")
TOKEN = re.compile(r"\\\S+|[^\s,{}]+")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def connections(text, where):
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return
        index = match.end()
        depth = 1
        while depth:
            if index >= len(text):
                raise Failure(f"{where}: unbalanced connection of pin {match.group(1)}")
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        body = text[match.end():index - 1]
        nets = [plain(token) for token in TOKEN.findall(body) if not re.match(r"^\d+'[bhdo]", token)]
        yield match.group(1), nets
        position = index


def read_netlist(path):
    text = read_text(path)
    netlist = {"masters": {}, "pins": {}, "inputs": set(), "outputs": set()}
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        declared = DECLARATION.match(statement)
        if declared:
            for name in re.split(r"\s*,\s*", declared.group(5).strip()):
                bits = [name]
                if declared.group(2):
                    low, high = sorted((int(declared.group(3)), int(declared.group(4))))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                side = netlist["inputs"] if declared.group(1) == "input" else netlist["outputs"]
                side.update(bits)
            continue
        if statement.startswith("assign"):
            raise Failure(f"{path}: assign statements are not handled ({statement[:60]})")
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: statement {number} cannot be parsed: {statement[:80]}")
        name = plain(match.group(2))
        if name in netlist["masters"]:
            raise Failure(f"{path}: instance {name} appears twice")
        netlist["masters"][name] = match.group(1)
        netlist["pins"][name] = list(connections(match.group(3), f"{path}: {name}"))
    return netlist


# SIGN-OFF FILES
def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not valid JSON ({error})")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    return figures


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise Failure(f"{path}: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields where 6 are expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure is not a number: {fields[2:]}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Failure(f"{path}:{number}: a power figure is negative or not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: activity line cannot be parsed")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: activity figures are not numbers")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


# The activity covers the run between +so_from_ns and +so_to_ns, or the whole run without them.
def read_window(activity_dir, figures):
    command = need(activity_dir / "run.log.cmd").read_text()
    log = need(activity_dir / "run.log").read_text()
    if "BENCH PASS" not in log:
        raise Failure(f"{activity_dir / 'run.log'} does not report BENCH PASS")
    start = re.search(r"\+so_from_ns=([\d.]+)", command)
    stop = re.search(r"\+so_to_ns=([\d.]+)", command)
    end = re.search(r"^SIGNOFF reset \S+ ([\d.]+)", log, re.M)
    clock = re.search(r"^SIGNOFF clock clk ([\d.]+) (\d+)", log, re.M)
    if not end or not clock:
        raise Failure(f"{activity_dir / 'run.log'} gives no end time or clk count")
    begin = float(start.group(1)) if start else 0.0
    finish = float(stop.group(1)) if stop else float(end.group(1))
    window = finish - begin
    if relative(window, figures["workload_ns"]) > 1e-6:
        raise Failure(f"window {window} ns differs from workload_ns {figures['workload_ns']}")
    period = float(clock.group(1))
    cycles = int(clock.group(2))
    # The partition's clock stops while its clock gate is closed, so it may count fewer cycles.
    if cycles * period > window + 2 * period:
        raise Failure(f"{cycles} clk cycles of {period} ns do not fit into the window of {window} ns")
    source = "run.log.cmd" if start or stop else "the whole run, as run.log.cmd sets no +so_from_ns or +so_to_ns"
    return {"begin": begin, "end": finish, "window": window, "period": period, "cycles": cycles, "source": source}


def read_macro_mw(checkout, level):
    path = need(checkout / "signoff" / f"{level}.toml")
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    values = settings.get("power", {}).get("macro_mw", {})
    if not values:
        raise Failure(f"{path} has no [power] macro_mw")
    return values


def liberty_paths(power_dir):
    script = need(power_dir / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not found:
        raise Failure(f"{power_dir / 'power.tcl'} names no Liberty files")
    paths = []
    for name in re.findall(r'"([^"]+)"', found.group(1)):
        path = Path(name)
        if not path.is_file() and (power_dir / path.name).is_file():
            path = power_dir / path.name
        paths.append(need(path))
    return paths


# UNITS
def module_path(name):
    return name.rsplit(".", 1)[0] if "." in name else None


def unit_of(path):
    parts = [re.sub(r"(\[\d+\])+$", "", part) for part in path.split(".")]
    if parts[0] in SIDES and len(parts) > 1:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def common_prefix(names):
    if not names:
        return ""
    low, high = min(names), max(names)
    size = 0
    while size < min(len(low), len(high)) and low[size] == high[size]:
        size += 1
    return low[:size]


def register_group(name):
    stem = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]", "", stem)


# LEVEL ANALYSIS
class Level:
    def __init__(self, build, checkout, name, partition_figures):
        self.name = name
        signoff = build / "signoff" / name
        self.figures = read_report(signoff / "report.json")
        power_log = need(signoff / "power" / "power.log").read_text()
        if "SCRIPT FINISHED" not in power_log or re.search(r"^Error", power_log, re.M):
            raise Failure(f"{signoff / 'power' / 'power.log'} does not end cleanly")
        self.rows = read_instances(signoff / "power" / "instances.tsv")
        self.activity = read_activity(signoff / "activity" / "activity.tcl")
        self.window = read_window(signoff / "activity", self.figures)
        self.libs, self.lib_sources = read_liberty(liberty_paths(signoff / "power"))
        self.netlist = read_netlist(signoff / "layout" / "final.v")
        self.macro_mw = read_macro_mw(checkout, name)
        self.partition_figures = partition_figures
        self.check_instances(signoff / "layout")
        self.connect()
        self.classify()
        self.attribute()

    def cell(self, inst):
        master = self.netlist["masters"][inst]
        if master not in self.libs:
            raise Failure(f"{self.name}: no Liberty view of {master} ({inst})")
        return self.libs[master]

    def check_instances(self, layout):
        path = need(layout / "final.def")
        count = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^COMPONENTS (\d+) ;", line)
                if found:
                    count = int(found.group(1))
                    break
        if count is None:
            raise Failure(f"{path} gives no COMPONENTS count")
        if count != len(self.rows):
            raise Failure(f"{self.name}: instances.tsv has {len(self.rows)} rows, the layout {count} instances")
        masters = self.netlist["masters"]
        for inst, master in masters.items():
            if inst not in self.rows:
                raise Failure(f"{self.name}: {inst} of the netlist has no row in instances.tsv")
            if self.rows[inst][0] != master:
                raise Failure(f"{self.name}: {inst} is {master} in the netlist and {self.rows[inst][0]} in instances.tsv")
        for inst, row in self.rows.items():
            if inst not in masters and not PHYSICAL.match(row[0]):
                raise Failure(f"{self.name}: {inst} ({row[0]}) of instances.tsv is not in the netlist")

    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for inst, pins in self.netlist["pins"].items():
            cell = self.cell(inst)
            for pin, nets in pins:
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{self.name}: {inst} connects pin {pin}, which its Liberty view lacks")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (inst, pin)
                        self.outputs[inst].append(net)
                    else:
                        self.loads[net].append((inst, pin))
                        self.inputs[inst].append((pin, net))

    def classify(self):
        self.kind = {}
        self.tree_kind = {}
        self.gate_of = {}
        partition = {"scm": "scm_tx"}.get(self.name)
        clocks = [key[len("period_"):-len("_ns")] for key in self.figures
                  if re.match(r"^period_\w+_ns$", key) and key != "period_ns"]
        if not clocks:
            raise Failure(f"{self.name}: report.json names no clock period")

        # Clock network, from each clock port through buffers, inverters and gates.
        self.clock_sinks = {}
        stack = [(port, port, None) for port in clocks]
        while stack:
            net, port, gate = stack.pop()
            for inst, pin in self.loads.get(net, ()):
                cell = self.cell(inst)
                if "icg" in cell["flags"] and pin == "CLK":
                    self.kind[inst] = "clock gate"
                    stack += [(out, port, inst) for out in self.outputs[inst]]
                elif single_input_function(cell):
                    self.kind[inst] = "clock buffer"
                    stack += [(out, port, gate) for out in self.outputs[inst]]
                else:
                    self.clock_sinks[(inst, pin)] = (port, gate)
                    if gate is not None:
                        self.gate_of[inst] = gate

        for inst in self.rows:
            master = self.rows[inst][0]
            if inst not in self.netlist["masters"]:
                self.kind[inst] = "fill and tap"
                continue
            cell = self.cell(inst)
            if inst in self.kind:
                pass
            elif "memory" in cell["flags"]:
                self.kind[inst] = "sram"
            elif master == partition:
                self.kind[inst] = "partition"
            elif "icg" in cell["flags"]:
                self.kind[inst] = "clock gate"
            elif cell["flags"] & {"ff", "latch"}:
                self.kind[inst] = "register"
            elif HOLD.match(inst):
                self.kind[inst] = "hold buffer"
            elif PORT_BUFFER.match(inst):
                self.kind[inst] = "port buffer"
            elif SCAN.match(inst):
                self.kind[inst] = "scan"
            else:
                self.kind[inst] = "logic"
        for inst, kind in self.kind.items():
            if kind == "clock buffer":
                self.tree_kind[inst] = next((label for label, pattern in TREE_KINDS if pattern.search(inst)),
                                            "other clock-net cells")

    # Units of registers, macros and gates come from their names, those of other cells from
    # the name of the net they drive, else from the registers that their output reaches, else
    # from the registers that feed them.
    def attribute(self):
        self.unit = {}
        self.rule = {}
        for inst, kind in self.kind.items():
            path = module_path(inst)
            if kind in ("sram", "register", "logic") and path:
                self.unit[inst] = unit_of(path)
                self.rule[inst] = "instance name"
        gated = defaultdict(Counter)
        for sink, gate in self.gate_of.items():
            if self.unit.get(sink):
                gated[gate][self.unit[sink]] += 1
        for inst, kind in self.kind.items():
            if kind == "clock gate":
                units = gated.get(inst)
                self.unit[inst] = max(sorted(units), key=units.get) if units else (
                    unit_of(module_path(inst)) if module_path(inst) else None)
        self.fanout_memo = {}
        self.fanin_memo = {}
        for inst, kind in self.kind.items():
            if kind not in ("logic", "register") or inst in self.unit:
                continue
            named = [unit_of(module_path(net)) for net in self.outputs[inst] if module_path(net)]
            if named:
                self.unit[inst] = Counter(named).most_common(1)[0][0]
                self.rule[inst] = "output net name"
                continue
            for rule, reach in (("fanout registers", self.fanout), ("fanin registers", self.fanin)):
                shares = Counter()
                nets = self.outputs[inst] if rule == "fanout registers" else [net for _, net in self.inputs[inst]]
                for net in nets:
                    shares.update(reach(net))
                if shares:
                    self.unit[inst] = max(sorted(shares), key=shares.get)
                    self.rule[inst] = rule
                    break
            else:
                self.rule[inst] = "unattributed"

    def endpoint(self, inst, pin):
        kind = self.kind.get(inst)
        if kind == "register":
            return ("stop", None) if pin in SCAN_PINS or pin == "CLK" else ("unit", self.unit.get(inst))
        if kind == "sram":
            return ("unit", self.unit.get(inst)) if pin != "clk" else ("stop", None)
        if kind == "clock gate":
            return ("unit", self.unit.get(inst)) if pin == "ENA" else ("stop", None)
        if kind in ("partition", "clock buffer", "fill and tap"):
            return ("stop", None)
        return ("through", None)

    def source(self, inst):
        kind = self.kind.get(inst)
        if kind in ("register", "sram"):
            return ("unit", self.unit.get(inst))
        if kind in ("logic", "hold buffer", "port buffer", "scan"):
            return ("through", None)
        return ("stop", None)

    # Share of a net's fanout or fanin that ends in each unit: every load (or driver input)
    # counts once, and a cell in between passes on the shares of its own nets.
    def fanout(self, net):
        return self.walk(net, self.fanout_memo, self.forward)

    def fanin(self, net):
        return self.walk(net, self.fanin_memo, self.backward)

    def forward(self, net):
        for inst, pin in self.loads.get(net, ()):
            what, unit = self.endpoint(inst, pin)
            yield what, unit, self.outputs[inst]

    def backward(self, net):
        driver = self.drivers.get(net)
        if driver:
            what, unit = self.source(driver[0])
            yield what, unit, [other for _, other in self.inputs[driver[0]]]

    def walk(self, start, memo, step):
        stack = [(start, False)]
        busy = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            if not expanded:
                busy.add(net)
                stack.append((net, True))
                for what, _, nets in step(net):
                    if what == "through":
                        stack += [(other, False) for other in nets if other not in memo and other not in busy]
                continue
            shares = Counter()
            for what, unit, nets in step(net):
                if what == "unit" and unit:
                    shares[unit] += 1.0
                elif what == "through":
                    below = Counter()
                    for other in nets:
                        below.update(memo.get(other, {}))
                    total = sum(below.values())
                    for key, value in below.items():
                        shares[key] += value / total
            memo[net] = shares
        return memo[start]

    # FIGURES
    def power(self, inst):
        return self.rows[inst][1:]

    def total(self, insts):
        sums = [0.0, 0.0, 0.0]
        for inst in insts:
            for index, value in enumerate(self.power(inst)):
                sums[index] += value
        return sums

    def srams(self):
        return sorted(inst for inst, kind in self.kind.items() if kind == "sram")

    def fixed_sram_mw(self):
        total = 0.0
        for inst in self.srams():
            master = self.rows[inst][0]
            if master not in self.macro_mw:
                raise Failure(f"{self.name}: signoff/{self.name}.toml gives no macro_mw for {master}")
            total += self.macro_mw[master]
        return total

    def partition_mw(self):
        count = sum(1 for kind in self.kind.values() if kind == "partition")
        if count and self.partition_figures is None:
            raise Failure(f"{self.name}: holds a partition whose report was not read")
        return count * (self.partition_figures["power_mw"] if count else 0.0)

    def rate(self, pin):
        if pin not in self.activity:
            raise Failure(f"{self.name}: activity.tcl has no activity for {pin}")
        return self.activity[pin]

    def frequency(self):
        return 1e9 / self.window["period"]


# SECTIONS
def groups(level):
    heading(f"{level.name}: power by group", "-")
    group_of = {"sram": "macros", "partition": "macros", "clock gate": "clock", "clock buffer": "clock",
                "register": "sequential"}
    members = defaultdict(list)
    for inst, kind in level.kind.items():
        members[group_of.get(kind, "combinational")].append(inst)
    sums = {group: level.total(insts) for group, insts in members.items()}
    fixed = level.fixed_sram_mw()
    partition = level.partition_mw()
    everything = level.total(level.rows)
    recomputed = {
        "total": mw(sum(everything)) + fixed + partition,
        "macros": mw(sum(sums.get("macros", [0.0]))) + fixed + partition,
        "clock": mw(sum(sums.get("clock", [0.0]))),
        "sequential": mw(sum(sums.get("sequential", [0.0]))),
        "combinational": mw(sum(sums.get("combinational", [0.0]))),
        "internal": mw(everything[0]),
        "switching": mw(everything[1]),
        "leakage": mw(everything[2]),
    }
    keys = {"total": "power_mw", "macros": "macro_power_mw", "clock": "clock_power_mw",
            "sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
            "internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw"}
    rows = []
    failed = []
    for name, key in keys.items():
        reported = level.figures[key]
        difference = relative(recomputed[name], reported)
        rows.append([name, f3(reported), f3(recomputed[name]), f"{100 * difference:.2f}%"])
        if difference > TOLERANCE:
            failed.append(f"{name} {recomputed[name]:.3f} mW against {reported:.3f} mW")
    table(["figure", "report.json (mW)", "recomputed (mW)", "difference"], rows,
          "Sign-off figures against instances.tsv")
    if failed:
        raise Failure(f"{level.name}: recomputed power differs from report.json by more than 1%: " + "; ".join(failed))

    rows = []
    for group in ("macros", "clock", "sequential", "combinational"):
        internal, switching, leakage = (mw(value) for value in sums.get(group, [0.0, 0.0, 0.0]))
        rows.append([f"{group} (Liberty)" if group == "macros" else group, len(members[group]),
                     f3(internal), f3(switching), f3(leakage), f3(internal + switching + leakage)])
    if fixed:
        rows.append([f"SRAM estimate ({len(level.srams())} x macro_mw)", "", "", "", "", f3(fixed)])
    if partition:
        rows.append(["partition scm_tx (its own run)", "", "", "", "", f3(partition)])
    rows.append(["total", len(level.rows), f3(mw(everything[0])), f3(mw(everything[1])), f3(mw(everything[2])),
                 f3(recomputed["total"])])
    table(["group", "instances", "internal", "switching", "leakage", "total (mW)"], rows,
          "Groups split into internal, switching and leakage power")


def units(level):
    heading(f"{level.name}: power by unit", "-")
    own_rows = {"clock buffer": "clock tree buffers", "clock gate": "clock gates", "hold buffer": "hold buffers",
                "port buffer": "port buffers", "scan": "scan enable trees and scan ports",
                "fill and tap": "fill and tap cells"}
    units = defaultdict(lambda: {"cells": 0, "sram": 0.0, "register": 0.0, "other": 0.0})
    for inst, kind in level.kind.items():
        if kind == "partition":
            continue
        power = sum(level.power(inst))
        if kind in own_rows:
            key = own_rows[kind]
        elif level.unit.get(inst):
            key = level.unit[inst]
        else:
            key = "unattributed"
        units[key]["cells"] += 1
        units[key]["sram" if kind == "sram" else "register" if kind == "register" else "other"] += power
    total = level.figures["power_mw"]
    named = sorted((key for key in units if key not in own_rows.values() and key != "unattributed"),
                   key=lambda key: -sum(units[key][part] for part in ("sram", "register", "other")))
    rows = []
    for key in named + [value for value in own_rows.values() if value in units] + (
            ["unattributed"] if "unattributed" in units else []):
        entry = units[key]
        power = mw(entry["sram"] + entry["register"] + entry["other"])
        rows.append([key, entry["cells"], f3(mw(entry["sram"])), f3(mw(entry["register"])), f3(mw(entry["other"])),
                     f3(power), percent(power / total)])
    fixed = level.fixed_sram_mw()
    if fixed:
        rows.append(["SRAM estimate (macro_mw)", "", "", "", "", f3(fixed), percent(fixed / total)])
    partition = level.partition_mw()
    if partition:
        rows.append(["u_tx (partition, its own run)", "", "", "", "", f3(partition), percent(partition / total)])
    summed = sum(mw(sum(value for part, value in entry.items() if part != "cells")) for entry in units.values())
    summed += fixed + partition
    rows.append(["total", sum(entry["cells"] for entry in units.values()), "", "", "", f3(summed), percent(summed / total)])
    if relative(summed, total) > TOLERANCE:
        raise Failure(f"{level.name}: units add up to {summed:.3f} mW, report.json gives {total:.3f} mW")
    table(["unit", "cells", "SRAM (mW)", "registers (mW)", "other cells (mW)", "total (mW)", "share"], rows,
          "Units (SRAM and register power by instance name, other cells by the rules below)")

    rules = Counter(level.rule.get(inst) for inst in level.rule)
    power = defaultdict(float)
    for inst, rule in level.rule.items():
        power[rule] += mw(sum(level.power(inst)))
    rows = [[rule, rules[rule], f3(power[rule])] for rule in
            ("instance name", "output net name", "fanout registers", "fanin registers", "unattributed") if rules[rule]]
    table(["rule", "cells", "power (mW)"], rows, "How registers, macros and logic cells were attributed")
    print("A unit is the first level of the hierarchy, and the second within u_rx and u_side, with generate "
          "indices dropped. A cell with a hierarchical instance name belongs to its unit. A flat cell belongs "
          "to the unit that names the net it drives, else to the unit that most of its fanout reaches through "
          "other logic (register data pins, SRAM inputs and clock gate enables count, scan pins do not), else "
          "to the unit of the registers and SRAMs that feed it. Clock tree cells, clock gates, hold buffers, "
          "port buffers, scan trees and fill or tap cells have rows of their own.")
    print()


def sram_gating(level):
    heading(f"{level.name}: SRAM clock gating", "-")
    window = level.window
    print(f"Window: {window['begin']:.3f} to {window['end']:.3f} ns ({window['source']}), "
          f"{window['cycles']:,} clk cycles of {window['period']} ns by run.log.")
    print()
    rows = []
    now_total = predicted_total = 0.0
    cycles = window["window"] / window["period"]
    for inst in level.srams():
        master = level.rows[inst][0]
        rise, fall = clock_pin_energy(level.lib_sources[master], master)
        ce_rate, ce = level.rate(f"{inst}.ce_in")
        we_rate, we = level.rate(f"{inst}.we_in")
        clock_rate, _ = level.rate(f"{inst}.clk")
        if we > ce + 1e-3:
            raise Failure(f"{level.name}: {inst} has we_in high ({we:.4f}) longer than ce_in ({ce:.4f})")
        internal = level.power(inst)[0]
        clock_now = (rise + fall) * 1e-12 * clock_rate / 2
        accessed = ce * cycles
        clock_after = min(clock_now, (rise + fall) * 1e-12 * accessed / (window["window"] * 1e-9))
        predicted = internal - clock_now + clock_after
        now_total += internal
        predicted_total += predicted
        clocked = clock_rate * window["window"] * 1e-9 / 2
        rows.append([inst, master, f"{ce:.4f}", f"{we:.4f}", f"{(ce - we) * cycles:,.0f}", f"{we * cycles:,.0f}",
                     f"{max(clocked - accessed, 0.0):,.0f}", f3(mw(internal)), f"{rise:.3f}/{fall:.3f}",
                     f3(mw(predicted)), f3(mw(internal - predicted))])
    rows.append(["total", "", "", "", "", "", "", f3(mw(now_total)), "", f3(mw(predicted_total)),
                 f3(mw(now_total - predicted_total))])
    table(["instance", "macro", "ce duty", "we duty", "reads", "writes", "idle", "internal now (mW)",
           "clk pJ rise/fall", "gated (mW)", "saving (mW)"], rows, "Each SRAM clocked only on cycles with ce_in set")
    print("Reads, writes and idle are cycles of the window. Idle cycles are those on which clk ran without "
          "ce_in. The gated figure keeps the internal power of every other pin and replaces that of clk with "
          "its energy per edge times two edges for every cycle with ce_in set. The clock gate's own power and "
          "the change in switching power of the SRAM clock nets are left out.")
    print()
    level.sram_saving_mw = mw(now_total - predicted_total)


def clock_gates(level):
    heading(f"{level.name}: clock gates and clock tree", "-")
    enable_root = {}
    for inst, kind in level.kind.items():
        if kind != "clock gate":
            continue
        net = next((net for pin, net in level.inputs[inst] if pin == "ENA"), None)
        while net in level.drivers and single_input_function(level.cell(level.drivers[net][0])) == "buffer":
            net = next(other for _, other in level.inputs[level.drivers[net][0]])
        enable_root[inst] = net
    families = defaultdict(list)
    for inst, root in enable_root.items():
        families[root].append(inst)

    registers = defaultdict(list)
    for (inst, pin), (port, gate) in level.clock_sinks.items():
        if level.kind.get(inst) == "register":
            registers[gate].append(inst)

    def enabled(inst):
        gclk = level.rate(f"{inst}.GCLK")[0]
        clk = level.rate(f"{inst}.CLK")[0]
        return gclk / clk if clk else 0.0

    rows = []
    by_unit = defaultdict(lambda: {"families": 0, "gates": 0, "registers": 0, "weighted": 0.0, "power": 0.0})
    for root, gates in families.items():
        driven = [register for gate in gates for register in registers.get(gate, [])]
        groups = Counter(register_group(register) for register in driven)
        weights = [(len(registers.get(gate, [])) or 1, enabled(gate)) for gate in gates]
        share = sum(weight * value for weight, value in weights) / sum(weight for weight, _ in weights)
        power = mw(sum(level.total(gates)))
        if groups:
            label = groups.most_common(1)[0][0]
            prefix = re.sub(r"[^.\]]*$", "", common_prefix(driven)).rstrip(".")
            if len(prefix) > len(label.rsplit(".", 1)[0]) and "[" in prefix[len(label.rsplit(".", 1)[0]):]:
                label = prefix
            if len(groups) > 1:
                label += f" and {len(groups) - 1} more"
        else:
            label = ", ".join(sorted({sink for (sink, _), (_, gate) in level.clock_sinks.items() if gate in gates}))
        unit = level.unit.get(gates[0]) or "unattributed"
        bits = [int(found.group(1)) for found in (re.search(r"\[(\d+)\]_reg$", name) for name in driven) if found]
        span = f" bits {min(bits)} to {max(bits)}" if bits else ""
        rows.append([label, unit, len(gates), len(driven), percent(share), f3(power), span])
        entry = by_unit[unit]
        entry["families"] += 1
        entry["gates"] += len(gates)
        entry["registers"] += len(driven)
        entry["weighted"] += share * max(len(driven), 1)
        entry["power"] += power
    ungated = defaultdict(int)
    for register in registers.get(None, []):
        ungated[level.unit.get(register) or "unattributed"] += 1
    unit_rows = []
    for unit in sorted(set(by_unit) | set(ungated), key=lambda key: -by_unit[key]["power"] if key in by_unit else 0):
        entry = by_unit.get(unit)
        if entry:
            unit_rows.append([unit, entry["families"], entry["gates"], entry["registers"],
                              percent(entry["weighted"] / max(entry["registers"], 1)), ungated.get(unit, 0),
                              f3(entry["power"])])
        else:
            unit_rows.append([unit, 0, 0, 0, "", ungated[unit], f3(0.0)])
    table(["unit", "families", "gates", "gated registers", "enabled", "ungated registers", "gate power (mW)"],
          unit_rows, "Clock gates by unit (enabled: GCLK toggle rate over CLK, weighted by registers)")
    labels = Counter(row[0] for row in rows)
    rows = [[row[0] + (row[6] if labels[row[0]] > 1 else ""), *row[1:6]] for row in rows]
    rows.sort(key=lambda row: -float(row[5]))
    table(["family (registers driven)", "unit", "gates", "registers", "enabled", "power (mW)"], rows,
          "Clock gate families (a synthesis gate and its copies, found by their common enable)")

    # Register clock pins: registers without data activity give the energy of a clock edge.
    samples = []
    for register in (inst for inst, kind in level.kind.items() if kind == "register"):
        clock = level.activity.get(f"{register}.CLK", (0.0, 0.0))[0]
        quiet = all(level.activity.get(f"{register}.{pin}", (1.0, 0.0))[0] == 0.0 for pin in ("D", "QN", "SI"))
        if clock > 0 and quiet:
            samples.append(level.power(register)[0] / clock)
    if not samples:
        raise Failure(f"{level.name}: no register without data activity to measure its clock-pin energy")
    energy = statistics.median(samples)
    level.register_clock_energy = energy

    tree = defaultdict(list)
    for inst, kind in level.kind.items():
        if kind == "clock buffer":
            tree[level.tree_kind[inst]].append(inst)
        elif kind == "clock gate":
            tree["clock gates"].append(inst)
    rows = []
    summed = 0.0
    for label in [label for label, _ in TREE_KINDS] + ["other clock-net cells", "clock gates"]:
        if label not in tree:
            continue
        internal, switching, leakage = (mw(value) for value in level.total(tree[label]))
        summed += internal + switching + leakage
        rows.append([label, len(tree[label]), f3(internal), f3(switching), f3(leakage),
                     f3(internal + switching + leakage)])
    rows.append(["clock tree total", sum(len(insts) for insts in tree.values()), "", "", "", f3(summed)])
    register_pins = sum(level.activity.get(f"{inst}.CLK", (0.0, 0.0))[0]
                        for inst, kind in level.kind.items() if kind == "register")
    rows.append([f"register clock pins (in sequential, {energy * 1e15:.3f} fJ an edge)",
                 sum(1 for kind in level.kind.values() if kind == "register"),
                 f3(mw(energy * register_pins)), "", "", f3(mw(energy * register_pins))])
    sram_pins = 0.0
    for inst in level.srams():
        master = level.rows[inst][0]
        rise, fall = clock_pin_energy(level.lib_sources[master], master)
        sram_pins += (rise + fall) * 1e-12 * level.rate(f"{inst}.clk")[0] / 2
    rows.append(["SRAM clock pins (in macros)", len(level.srams()), f3(mw(sram_pins)), "", "", f3(mw(sram_pins))])
    if relative(summed, level.figures["clock_power_mw"]) > TOLERANCE:
        raise Failure(f"{level.name}: clock tree adds up to {summed:.3f} mW, report.json gives "
                      f"{level.figures['clock_power_mw']:.3f} mW")
    table(["clock power", "cells", "internal", "switching", "leakage", "total (mW)"], rows,
          "Clock tree by kind (switching power of a net counts at its driver)")

    # Registers clocked on nearly every cycle whose value rarely changes.
    frequency = level.frequency()
    rare = defaultdict(lambda: [0, 0.0, 0.0])
    for register in (inst for inst, kind in level.kind.items() if kind == "register"):
        clock = level.activity.get(f"{register}.CLK", (0.0, 0.0))[0]
        changes = level.activity.get(f"{register}.QN", (0.0, 0.0))[0] / 2
        if clock >= FULL_CLOCK * 2 * frequency and changes <= RARE_CHANGE * frequency:
            entry = rare[level.unit.get(register) or "unattributed"]
            entry[0] += 1
            entry[1] += energy * clock
            entry[2] += energy * max(clock - 2 * changes, 0.0)
    rows = [[unit, count, f3(mw(now)), f3(mw(saved))]
            for unit, (count, now, saved) in sorted(rare.items(), key=lambda item: -item[1][1])]
    rows.append(["total", sum(entry[0] for entry in rare.values()), f3(mw(sum(entry[1] for entry in rare.values()))),
                 f3(mw(sum(entry[2] for entry in rare.values())))])
    level.rare_saving_mw = mw(sum(entry[2] for entry in rare.values()))
    table(["unit", "registers", "clock pins now (mW)", "at most saved (mW)"], rows,
          f"Registers clocked on {percent(FULL_CLOCK)} or more of cycles whose output changes on "
          f"{percent(RARE_CHANGE)} or fewer")


def hold_and_leakage(level):
    heading(f"{level.name}: hold buffers and leakage", "-")
    hold = [inst for inst, kind in level.kind.items() if kind == "hold buffer"]
    paths = defaultdict(list)
    for inst in hold:
        ends = set()
        stack = list(level.outputs[inst])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in level.netlist["outputs"]:
                ends.add("output port")
            for load, pin in level.loads.get(net, ()):
                kind = level.kind.get(load)
                if kind in ("hold buffer", "port buffer"):
                    stack += level.outputs[load]
                elif kind == "register":
                    ends.add("scan input (SI)" if pin == "SI" else f"register {pin}")
                elif kind == "sram":
                    ends.add("SRAM input")
                else:
                    ends.add(kind)
        paths[" and ".join(sorted(ends)) or "nothing"].append(inst)
    rows = []
    for label, insts in sorted(paths.items(), key=lambda item: -len(item[1])):
        internal, switching, leakage = (mw(value) for value in level.total(insts))
        rows.append([label, len(insts), f3(internal), f3(switching), f"{leakage * 1e3:.2f}",
                     f3(internal + switching + leakage)])
    internal, switching, leakage = (mw(value) for value in level.total(hold))
    rows.append(["all hold buffers", len(hold), f3(internal), f3(switching), f"{leakage * 1e3:.2f}",
                 f3(internal + switching + leakage)])
    table(["hold buffers ending at", "cells", "internal (mW)", "switching (mW)", "leakage (uW)", "total (mW)"],
          rows, "Hold buffers (holdN, from repair_timing -hold in the tree, global route and ECO stages)")

    flavors = defaultdict(list)
    for inst, (master, *_) in level.rows.items():
        kind = level.kind[inst]
        if kind in ("sram", "partition"):
            flavors["macros (typical view)"].append(inst)
            continue
        if kind == "fill and tap":
            flavors["fill and tap"].append(inst)
            continue
        match = FLAVOR.search(master)
        flavors[FLAVOR_NAMES[match.group(1)] if match else "other"].append(inst)
    total = mw(level.total(level.rows)[2])
    rows = []
    for label in ("SLVT", "LVT", "RVT", "other", "macros (typical view)", "fill and tap"):
        if label in flavors:
            leakage = mw(level.total(flavors[label])[2])
            rows.append([label, len(flavors[label]), f"{leakage * 1e3:.1f}", percent(leakage / total if total else 0)])
    rows.append(["total", len(level.rows), f"{total * 1e3:.1f}", "100.0%"])
    table(["cells", "instances", "leakage at TT (uW)", "share"], rows,
          "Leakage at TT by threshold voltage (instances.tsv)")


def workload(level):
    if level.name != "scm":
        return
    heading("scm: workload phases", "-")
    window = level.window
    cycles = window["window"] / window["period"]
    tap = level.figures.get("bench_tap_period_cycles")
    last_rate, _ = level.rate("coef_last")
    taps = last_rate * window["window"] * 1e-9 / 2
    _, active = level.rate("pwr_tx_active")
    rows = [["taps sent (coef_last pulses)", f"{taps:,.0f}"],
            ["cycles with coefficients sent", f"{taps * tap:,.0f} ({percent(taps * tap / cycles)})" if tap else "-"],
            ["pwr_tx_active duty", percent(active)]]
    table(["workload figure", "value"], rows, "What the workload does in its window")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off build.")
    parser.add_argument("build", type=Path, help="folder holding scm/, scm_tx/ and signoff/")
    parser.add_argument("--checkout", type=Path, default=Path(__file__).resolve().parent.parent,
                        help="checkout whose signoff/*.toml give macro_mw")
    arguments = parser.parse_args()
    try:
        for part in ("scm", "scm_tx", "signoff/scm", "signoff/scm_tx"):
            if not (arguments.build / part).is_dir():
                raise Failure(f"{arguments.build / part} is missing")
        levels = {}
        for name in LEVELS:
            partition = levels["scm_tx"].figures if name == "scm" else None
            levels[name] = Level(arguments.build, arguments.checkout, name, partition)
        for section in (groups, units, sram_gating, clock_gates, hold_and_leakage, workload):
            for name in LEVELS:
                section(levels[name])
        heading("Release after SRAM clock gating", "-")
        saving_tx = levels["scm_tx"].sram_saving_mw
        saving_top = levels["scm"].sram_saving_mw
        rows = [["scm_tx", f3(levels["scm_tx"].figures["power_mw"]), f3(saving_tx),
                 f3(levels["scm_tx"].figures["power_mw"] - saving_tx)],
                ["scm (scm_tx included)", f3(levels["scm"].figures["power_mw"]), f3(saving_top + saving_tx),
                 f3(levels["scm"].figures["power_mw"] - saving_top - saving_tx)]]
        table(["level", "now (mW)", "SRAM gating saves (mW)", "predicted (mW)"], rows, "Predicted totals")
    except Failure as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
