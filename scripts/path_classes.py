#!/usr/bin/env python3
"""Sorts timing endpoints into the path classes of doc/plan.rst, "Release 2.0 speed grade".

Reads the endpoint files that scripts/flat_timing.tcl (ENDPOINTS_FILE) and
scripts/stage_endpoints.tcl write, one line per endpoint under their margin: check, slack in
ps, startpoint, endpoint, clock arrival at the launching and the capturing register in ps or -.
Prints for each file and class the count of endpoints, the worst slack, the worst path, and the
mean launch and capture arrival of the class's register-to-register paths.

Every line must parse and every endpoint must fall into exactly one class; a line that does not,
or a file that is missing, ends the run with exit status 1.

Usage: scripts/path_classes.py FILE [FILE ...]
"""
import re
import sys
from pathlib import Path

# Each class: name, description, test on (start, end) with bit indices removed. The first
# class whose test holds takes the endpoint.
PARTITION = "u_tx/"


def in_partition(name):
    return name.startswith(PARTITION)


def is_port(name):
    return "/" not in name and "." not in name


def mac(start, end):
    return ".u_array." in end and ".u_array." in start


def bank_read(start, end):
    return "u_gain_banks." in start and ".u_macro/" in start or (
        "u_gain_banks." in start and ("u_array." in end or "operand" in end))


def arbiter(start, end):
    gate_enable = end.endswith("/ENA") or ".u_macro/" in end
    return gate_enable or start.startswith("u_packer.hold") or "u_gain_port" in start


def neck(start, end):
    return in_partition(start) != in_partition(end) and not is_port(start) and not is_port(end)


def stream(start, end):
    units = ("u_interpolator.", "u_interp.", "u_corner_turn.", "u_packer.", "u_regs.")
    return is_port(start) or is_port(end) or any(unit in start or unit in end for unit in units)


CLASSES = [
    ("neck", "clamped nets through the neck of the L (one end in the partition, one outside)", neck),
    ("mac", "MAC columns of both arrays (left or right element to byte product, and on to the sums)", mac),
    ("arbiter", "arbiter's check and grant, and the hold, to the SRAM ce, address and clock gate enables", arbiter),
    ("bank_read", "gain bank read through its bank mux to an array column", bank_read),
    ("stream", "interpolators, corner-turn buffer, packer, registers and port paths", stream),
]

LINE = re.compile(r"^(setup|hold) (-?[0-9.]+) (\S+) (\S+) (\S+) (\S+)$")


def general(name):
    return re.sub(r"\[[0-9]+\]", "[]", name)


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    failed = False
    for path in map(Path, paths):
        if not path.is_file():
            print(f"path_classes: {path} is missing")
            failed = True
            continue
        table = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            found = LINE.match(line)
            if not found:
                print(f"path_classes: {path}:{number}: line not understood: {line}")
                failed = True
                continue
            check, slack, start, end, launch, capture = found.groups()
            slack = float(slack)
            start_general, end_general = general(start), general(end)
            names = [name for name, _, test in CLASSES if test(start_general, end_general)]
            if check == "hold":
                names = ["hold"]
            if not names:
                print(f"path_classes: {path}:{number}: no class for {start} -> {end}")
                failed = True
                continue
            entry = table.setdefault(names[0], {"count": 0, "worst": None, "launch": [], "capture": []})
            entry["count"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
            if launch != "-" and capture != "-":
                entry["launch"].append(float(launch))
                entry["capture"].append(float(capture))
        print(f"{path.name}: {sum(entry['count'] for entry in table.values())} endpoints")
        for name in [name for name, _, _ in CLASSES] + ["hold"]:
            if name not in table:
                print(f"  {name:10s} 0")
                continue
            entry = table[name]
            slack, start, end = entry["worst"]
            arrivals = ""
            if entry["launch"]:
                launch = sum(entry["launch"]) / len(entry["launch"])
                capture = sum(entry["capture"]) / len(entry["capture"])
                arrivals = f", mean launch {launch:.1f} ps, capture {capture:.1f} ps"
            print(f"  {name:10s} {entry['count']:5d} worst {slack:7.1f} ps{arrivals}")
            print(f"  {'':10s} {start} -> {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
