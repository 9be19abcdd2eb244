#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

LIMIT = 32.0                      # SLVT share of cells, percent
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Masters of every instance of the block, one count a line.
MASTER_LIST = """
read_db {database}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{name count}} $counts {{
  puts "MASTER $name $count"
}}
"""


def netlist_masters(path):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                masters[match.group(1)] += 1
    return masters


def database_masters(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(MASTER_LIST.format(database=path))
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True)
    masters = Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            masters[fields[1]] += int(fields[2])
    if result.returncode != 0 or not masters:
        sys.exit(f"check_vt: FAIL, openroad could not list the cells of {path}\n{result.stderr[-2000:]}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="database (.odb) or netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        sys.exit(f"check_vt: FAIL, {arguments.design} does not exist")
    if arguments.design.suffix == ".odb":
        masters = database_masters(arguments.design)
    else:
        masters = netlist_masters(arguments.design)

    # COUNT
    # Macros, the partition and physical-only cells (taps, fill, decaps) are left out.
    flavors = Counter()
    physical = 0
    others = 0
    for master, count in masters.items():
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += count
        elif match:
            flavors[match.group(1)] += count
        else:
            others += count
    cells = sum(flavors.values())
    if cells == 0:
        sys.exit(f"check_vt: FAIL, no standard cells in {arguments.design}")

    share = 100.0 * flavors["SL"] / cells
    for suffix, name in FLAVORS.items():
        print(f"{name:5} {flavors[suffix]:7} {100.0 * flavors[suffix] / cells:6.2f}%")
    print(f"cells {cells:7} (left out: {physical} physical-only, {others} macros and blocks)")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"check_vt: {verdict}, SLVT {share:.2f}% of cells (limit {arguments.limit:g}%) in {arguments.design}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
