#!/usr/bin/env python3
import bisect
import re
import sys
from pathlib import Path

import klayout.db

SUPPLY_PORTS = {"VDD", "VDD_TX", "VSS"}
MODES = ["tx_on", "tx_off", "scan_shift"]
CORNERS = ["SS", "TT", "FF"]
COMPARED_CORNERS = ["SS", "FF"]
NOTCH_FRACTION = 0.6

# Liberty arcs against the routed database, in ps (derived in doc/handoff.rst)
ARC_TOLERANCE = 2.0
# Self-contained SDC against the project SDC, in ps (the SDC keeps three decimals)
SDC_TOLERANCE = 0.01
# Clock tree paths against the flat netlist, in ps. The views count the partition's registers
# through its own view, made with an ideal edge at its clk pin. Flat, that pin has 11 ps of slew
# from the transmit clock gate at SS, which makes those registers 3.2 ps later.
TREE_TOLERANCE = 5.0
CLOCK_PORTS = ["clk", "ring_clk"]

# Interfaces in the order of the report
GROUPS = [
    ("gain stream", r"gain_"),
    ("coefficients", r"coef_"),
    ("power control", r"pwr_"),
    ("register ring", r"ring_(in|out)_"),
    ("test", r"scan_"),
    ("resets", r"(rst_n|ring_rst_n)$"),
]

handoff_dir = Path(sys.argv[1])
check_dir = Path(sys.argv[2])
liberty_override = Path(sys.argv[3]) if len(sys.argv) > 3 else None
failures = []
report = []


def fail(message):
    failures.append(message)
    report.append("FAIL " + message)


def facts(name):
    path = check_dir / name
    rows = [line.rstrip("\n").split("\t") for line in path.open()]
    if not rows or rows[-1] != ["end"]:
        raise SystemExit(f"check_views: {path} is incomplete")
    return rows[:-1]


def group_of(port):
    for label, pattern in GROUPS:
        if re.match(pattern, port):
            return label
    return "other"


def port_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# LIBERTY
def read_liberty(path):
    pins = {}
    stack = []
    for line in path.open():
        text = line.strip()
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", text)
        if opening:
            stack.append((opening.group(1), opening.group(2).strip('"'), {}))
            continue
        if text.startswith("}"):
            kind, name, attributes = stack.pop()
            if kind == "pin":
                pins[name] = attributes
            elif kind == "timing":
                stack[-1][2].setdefault("timing", []).append(attributes)
            elif stack:
                stack[-1][2][kind] = attributes
            continue
        table = re.match(r'(index_1|values)\("([^"]*)"\);', text)
        if table and stack:
            stack[-1][2][table.group(1)] = [float(value) for value in table.group(2).split(",")]
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
    return pins


def table_value(table, load):
    index = table.get("index_1")
    values = table["values"]
    if not index:
        return values[0]

    # Linear between the two nearest points, and along the end segment outside them
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_figures(pins, loads):
    figures = {}
    for port, pin in pins.items():
        for timing in pin.get("timing", []):
            kind = timing.get("timing_type")
            clock = timing.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in timing:
                        figures[(port, check, edge)] = (clock, table_value(timing[f"{edge}_constraint"], 0))
            elif kind == "rising_edge":
                load = float(pin.get("capacitance", 0)) + loads.get(port, 0.0)
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in timing:
                        figures[(port, "clock to output", edge)] = (clock, table_value(timing[f"cell_{edge}"], load))
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                fail(f"{port} has an arc of type {kind}, which the comparison does not know")
    return figures


# SDC
def read_sdc(path):
    text = path.read_text()
    periods = {name: float(period) for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
    uncertainty = {}
    for side, value, clock in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        uncertainty[(clock, side)] = float(value)
    loads = {port: float(value) for value, port in
             re.findall(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", text)}
    bounded = set(re.findall(r"set_max_delay[^\n]*\\\n\s*-from \[get_ports \{([^}]+)\}\]", text))
    bounded |= set(re.findall(r"set_max_delay[^\n]*-from \[get_ports \{([^}]+)\}\]", text))
    return periods, uncertainty, loads, bounded


# PORTS AND NETLIST
netlist_ports = None
for mode in MODES:
    for corner in CORNERS:
        rows = facts(f"netlist_{mode}_{corner}.tsv")
        ports = {row[1]: row[2] for row in rows if row[0] == "port"}
        lib_pins = {row[1]: row[2] for row in rows if row[0] == "lib_pin"}
        cells = [row[1] for row in rows if row[0] == "lib_cell"]
        unannotated = [row[1] for row in rows if row[0] == "unannotated"]
        loaded = [row[1] for row in rows if row[0] == "unannotated" and int(row[2]) > 0]
        if loaded:
            fail(f"scm_{mode}_{corner}: {len(loaded)} loaded drivers without parasitics, the first {loaded[0]}")
        view = f"scm_{mode}_{corner}.lib"
        if netlist_ports is None:
            netlist_ports = ports
        if cells != ["scm"]:
            fail(f"{view} holds the cells {cells}, not scm alone")
        missing = sorted(set(ports) - set(lib_pins), key=port_key)
        buses = {name.split("[")[0] for name in lib_pins if "[" in name}
        extra = sorted(set(lib_pins) - set(ports) - SUPPLY_PORTS - buses, key=port_key)
        turned = sorted((name for name in ports if name in lib_pins and lib_pins[name] != ports[name]), key=port_key)
        for label, names in (("no pin", missing), ("a pin without a port", extra), ("another direction", turned)):
            if names:
                fail(f"{view}: {len(names)} ports with {label}, the first {names[0]}")
report.append(f"Netlist, SPEF and self-contained SDC read in {len(MODES) * len(CORNERS)} sessions; {len(netlist_ports)} "
              f"signal ports, each with a pin of the same direction in all nine Liberty views; {len(unannotated)} drivers "
              f"without parasitics, none of them loaded.")

# CLOCK TREE PATHS
# Every clock pin of every view must hold both groups for both edges, the minimum no later than
# the maximum, and each figure within TREE_TOLERANCE of the flat netlist's earliest or latest
# arrival at a register or SRAM clock pin.
tree_rows = []
tree_worst = (0.0, "")
for mode in MODES:
    for corner in CORNERS:
        view = f"scm_{mode}_{corner}.lib"
        pins = read_liberty(handoff_dir / view)
        flat = {}
        for row in facts(f"netlist_{mode}_{corner}.tsv"):
            if row[0] != "tree":
                continue
            port, source_edge, side, edge, value, sink = row[1:7]
            if source_edge != edge:
                fail(f"{view}: {port} reaches {sink} inverted, which no clock tree path describes")
                continue
            flat[(port, side, edge)] = (float(value), sink)
        clock_pins = sorted({name for name, pin in pins.items() if pin.get("clock") == "true"} | set(CLOCK_PORTS))
        for port in clock_pins:
            groups = {}
            for timing in pins.get(port, {}).get("timing", []):
                kind = timing.get("timing_type", "")
                if kind.endswith("_clock_tree_path"):
                    groups[kind[:3]] = timing
            figures = {}
            for side in ("min", "max"):
                if side not in groups:
                    fail(f"{view}: {port} has no {side}_clock_tree_path")
                    continue
                for edge in ("rise", "fall"):
                    table = groups[side].get(f"cell_{edge}")
                    if not table or len(table.get("values", [])) != 1:
                        fail(f"{view}: {port} {side}_clock_tree_path has no scalar cell_{edge}")
                        continue
                    figures[(side, edge)] = table["values"][0]
            for edge in ("rise", "fall"):
                low, high = figures.get(("min", edge)), figures.get(("max", edge))
                if low is not None and high is not None and low > high:
                    fail(f"{view}: {port} min_clock_tree_path {low:.1f} ps above max_clock_tree_path {high:.1f} ps ({edge})")
                for side, value in (("min", low), ("max", high)):
                    if value is None:
                        continue
                    if (port, side, edge) not in flat:
                        fail(f"{view}: {port} reaches no register clock pin with a {edge} edge in the flat netlist")
                        continue
                    flat_value, sink = flat[(port, side, edge)]
                    if abs(value - flat_value) > tree_worst[0]:
                        tree_worst = (abs(value - flat_value), f"{view} {port} {side} {edge}")
                    if abs(value - flat_value) > TREE_TOLERANCE:
                        fail(f"{view}: {port} {side}_clock_tree_path {edge} {value:.1f} ps, flat netlist "
                             f"{flat_value:.1f} ps at {sink}")
            tree_rows.append((mode, corner, port, figures, flat))
report.append(f"Clock tree paths of {', '.join(CLOCK_PORTS)} in {len(MODES) * len(CORNERS)} views against the flat "
              f"netlist, tolerance {TREE_TOLERANCE} ps, largest difference {tree_worst[0]:.2f} ps ({tree_worst[1]}).")


# ABSTRACT AND LAYOUT
rows = facts("abstract.tsv")
width, height = (float(value) for value in next(row[1:] for row in rows if row[0] == "size"))
lef_pins = {}
for row in rows:
    if row[0] == "lef_pin":
        lef_pins.setdefault(row[1], {"direction": row[2], "shapes": []})["shapes"].append(
            (row[3], *(float(value) for value in row[4:8])))
notch = NOTCH_FRACTION * width
for row in rows:
    if row[0] == "obstruction":
        x1, y1, x2, y2 = (float(value) for value in row[2:6])
        if min(x2, width) - max(x1, notch) > 1e-3 and min(y2, height) - max(y1, notch) > 1e-3:
            fail(f"scm.lef: obstruction on {row[1]} reaches into the notch ({x1} {y1} {x2} {y2})")
for name, pin in lef_pins.items():
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if x2 > notch + 1e-3 and y2 > notch + 1e-3 and x1 < width and y1 < height:
            if x1 >= notch - 1e-3 and y1 >= notch - 1e-3:
                fail(f"scm.lef: pin {name} lies in the notch")
missing = sorted(set(netlist_ports) - set(lef_pins), key=port_key)
extra = sorted(set(lef_pins) - set(netlist_ports) - SUPPLY_PORTS, key=port_key)
turned = sorted((name for name in netlist_ports if name in lef_pins
                 and lef_pins[name]["direction"] != netlist_ports[name]), key=port_key)
for label, names in (("no LEF pin", missing), ("a LEF pin without a port", extra), ("another LEF direction", turned)):
    if names:
        fail(f"scm.lef: {len(names)} ports with {label}, the first {names[0]}")
if not SUPPLY_PORTS <= set(lef_pins):
    fail(f"scm.lef lacks the supply pins {sorted(SUPPLY_PORTS - set(lef_pins))}")

layout = klayout.db.Layout()
layout.read(str(handoff_dir / "scm.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["scm"]:
    fail(f"scm.gds has the top cells {tops}, not scm alone")
box = layout.top_cell().dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"scm.gds spans {box}, the LEF {width} by {height}")
labels = {}
for layer in layout.layer_indexes():
    for shape in layout.top_cell().each_shape(layer):
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append(shape.text.to_dtype(layout.dbu).position())
missing = sorted(set(lef_pins) - set(labels), key=port_key)
extra = sorted(set(labels) - set(lef_pins), key=port_key)
if missing or extra:
    fail(f"scm.gds: {len(missing)} LEF pins without a label, {len(extra)} labels without a LEF pin")
astray = [name for name, points in labels.items() if name in lef_pins and not all(
    any(x1 - 1e-3 <= point.x <= x2 + 1e-3 and y1 - 1e-3 <= point.y <= y2 + 1e-3
        for _, x1, y1, x2, y2 in lef_pins[name]["shapes"]) for point in points)]
if astray:
    fail(f"scm.gds: {len(astray)} labels lie outside their LEF pin, the first {sorted(astray, key=port_key)[0]}")
report.append(f"scm.lef: macro scm of {width:g} by {height:g} um, {len(lef_pins)} pins ({len(SUPPLY_PORTS)} supplies), "
              f"nothing in the notch above {notch:g} um. scm.gds: top cell {tops[0]}, {box.width():g} by {box.height():g} um, "
              f"{len(labels)} pin labels, each on its LEF pin.")

# SELF-CONTAINED SDC AGAINST THE PROJECT SDC
for corner in COMPARED_CORNERS:
    slacks = {}
    for source in ("project", "handoff"):
        for row in facts(f"timing_{source}_{corner}.tsv"):
            if row[0] == "slack" and row[1] == "signoff":
                slacks.setdefault(row[2], {})[source] = (float(row[3]), float(row[4]))
    worst = (0.0, "")
    for port, pair in slacks.items():
        if len(pair) != 2:
            fail(f"tx_on {corner}: {port} is timed by one SDC only")
            continue
        for project, handoff in zip(pair["project"], pair["handoff"]):
            if abs(project) > 1e20 or abs(handoff) > 1e20:
                if abs(project) != abs(handoff):
                    fail(f"tx_on {corner}: {port} is constrained by one SDC only")
                continue
            if abs(project - handoff) > worst[0]:
                worst = (abs(project - handoff), port)
    if worst[0] > SDC_TOLERANCE:
        fail(f"tx_on {corner}: port slack with the self-contained SDC differs by {worst[0]:.3f} ps at {worst[1]}")
    report.append(f"tx_on {corner}: {len(slacks)} port slacks, setup and hold, with scm_tx_on_{corner}.sdc against the "
                  f"project SDC and helper, largest difference {worst[0]:.3f} ps.")

# LIBERTY AGAINST THE ROUTED DATABASE
for corner in COMPARED_CORNERS:
    periods, uncertainty, loads, bounded = read_sdc(handoff_dir / f"scm_tx_on_{corner}.sdc")
    liberty_path = handoff_dir / f"scm_tx_on_{corner}.lib"
    if liberty_override and liberty_override.name == liberty_path.name:
        liberty_path = liberty_override
    liberty = liberty_figures(read_liberty(liberty_path), loads)

    # Worst over the timer's tags for each port, check and transition
    database = {}
    for row in facts(f"timing_handoff_{corner}.tsv"):
        if row[0] != "path":
            continue
        derating, port, direction, side, edge, clock, value = row[1:8]
        value = float(value)
        if clock not in periods:
            continue
        if direction == "input" and side == "max":
            check, figure = "setup", periods[clock] - uncertainty[(clock, "setup")] - value
        elif direction == "input":
            check, figure = "hold", value - uncertainty[(clock, "hold")]
        elif side == "max":
            check, figure = "clock to output", value
        else:
            check, figure = "earliest output", value
        key = (port, check, edge, derating)
        if key not in database or figure > database[key][1]:
            database[key] = (clock, figure)

    rows = []
    for port in sorted({key[0] for key in liberty} | {key[0] for key in database}, key=lambda name: (
            [label for label, _ in GROUPS].index(group_of(name)) if group_of(name) != "other" else 99, port_key(name))):
        if port in bounded:
            rows.append((port, "bounded", "", "", "", "", "not compared, set_max_delay from the port"))
            continue
        for check in ("setup", "hold", "clock to output"):
            worst = None
            for edge in ("rise", "fall"):
                in_liberty = (port, check, edge) in liberty
                in_database = (port, check, edge, "none") in database
                if not in_liberty and not in_database:
                    continue
                if in_liberty != in_database:
                    fail(f"tx_on {corner}: {port} {check} {edge} is only in the "
                         f"{'Liberty view' if in_liberty else 'database'}")
                    continue
                clock, lib_value = liberty[(port, check, edge)]
                db_clock, db_value = database[(port, check, edge, "none")]
                derated = database.get((port, check, edge, "signoff"), (None, float("nan")))[1]
                if clock != db_clock:
                    fail(f"tx_on {corner}: {port} {check} is on {clock} in the Liberty view and on {db_clock} in the database")
                difference = lib_value - db_value
                if worst is None or abs(difference) > abs(worst[4]):
                    worst = (clock, edge, lib_value, db_value, difference, derated)
            if worst is None:
                continue
            clock, edge, lib_value, db_value, difference, derated = worst
            verdict = "ok" if abs(difference) <= ARC_TOLERANCE else "FAIL"
            note = ""
            if check == "clock to output":
                earliest = max(value for key, (_, value) in database.items()
                               if key[0] == port and key[1] == "earliest output" and key[3] == "none")
                note = f"earliest {earliest:.1f}"
            rows.append((port, check, f"{edge} {clock}", f"{lib_value:.1f}", f"{db_value:.1f}", f"{difference:+.2f}",
                         f"{derated:.1f}", verdict, note))
            if verdict == "FAIL":
                fail(f"tx_on {corner}: {port} {check} {lib_value:.1f} ps in {liberty_path.name}, "
                     f"{db_value:.1f} ps in the database")

    compared = [row for row in rows if row[1] != "bounded"]
    report.append("")
    report.append(f"tx_on {corner}: {liberty_path.name} against the routed database, "
                  f"{len(compared)} port checks, tolerance {ARC_TOLERANCE} ps")
    report.append("")
    summary = {}
    for row in compared:
        key = (group_of(row[0]), row[1])
        if key not in summary or abs(float(row[5])) > abs(float(summary[key][5])):
            summary[key] = row
    report.append(f"{'interface':14} {'check':16} {'ports':>5} {'worst port':18} {'Liberty':>9} {'database':>9} {'diff':>7} {'with OCV':>9}")
    for (group, check), row in summary.items():
        count = sum(1 for other in compared if group_of(other[0]) == group and other[1] == check)
        report.append(f"{group:14} {check:16} {count:>5} {row[0]:18} {row[3]:>9} {row[4]:>9} {row[5]:>7} {row[6]:>9}")
    report.append("")
    report.append(f"{'port':18} {'check':16} {'edge clock':14} {'Liberty':>9} {'database':>9} {'diff':>7} {'with OCV':>9}  verdict")
    for row in rows:
        report.append(f"{row[0]:18} {row[1]:16} {row[2]:14} {row[3]:>9} {row[4]:>9} {row[5]:>7} {row[6]:>9}  "
                      + " ".join(row[7:]))

report.append("")
report.append("Clock tree paths (ps), view against the flat netlist's register and SRAM clock pins")
report.append("")
report.append(f"{'mode':11} {'corner':6} {'clock':9} {'min rise':>9} {'flat':>8} {'max rise':>9} {'flat':>8} "
              f"{'min fall':>9} {'flat':>8} {'max fall':>9} {'flat':>8}  latest flat sink")
for mode, corner, port, figures, flat in tree_rows:
    cells = []
    for edge in ("rise", "fall"):
        for side in ("min", "max"):
            value = figures.get((side, edge))
            cells.append(f"{value:9.1f}" if value is not None else f"{'missing':>9}")
            cells.append(f"{flat[(port, side, edge)][0]:8.1f}" if (port, side, edge) in flat else f"{'none':>8}")
    sink = flat.get((port, "max", "rise"), (0, ""))[1]
    report.append(f"{mode:11} {corner:6} {port:9} {' '.join(cells)}  {sink}")

report.append("")
report.append(f"check_views: {'FAIL, ' + str(len(failures)) + ' findings' if failures else 'PASS'}")
(check_dir / "check_views.rpt").write_text("\n".join(report) + "\n")
for line in report[:8] + failures[:20]:
    print(line)
print(report[-1])
sys.exit(1 if failures else 0)
