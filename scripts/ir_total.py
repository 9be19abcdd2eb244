#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Static IR drop within 3% on VDD, VDD_TX and VSS at 1.25 times the sustained workload's power,
# with each SRAM at 2.5 mW at 1.0625 GHz (Serandite-SCM requirements, Targets, Supply), which is
# 2.83 mW at the 1.2 GHz of release 2.0. The drops of the two levels add, so the limit holds for
# their sum.
LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
SRAM_MW = 2.83
SRAM_PREFIX = "fakeram"

# Supplies of the sum, and whether the partition's own drop is added to the top's.
SUPPLIES = {"VDD": False, "VDD_TX": True, "VSS": True}

DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most [\d.]+\), (\d+(?:\.\d+)?) mV\b")
TOTAL = re.compile(r"^(\d+(?:\.\d+)?) mW on the run (\S+), mode (\S+), corner (\S+)")


class Missing(Exception):
    pass


def check(report, name):
    checks = report.get("checks")
    if not isinstance(checks, dict) or name not in checks:
        raise Missing(f"the report has no check {name}")
    return checks[name]


def item(report, check_name, item_name):
    for entry in check(report, check_name).get("items", []):
        if entry.get("name") == item_name:
            return entry
    raise Missing(f"check {check_name} has no item {item_name}")


def read_report(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not readable JSON ({error})")


def drop(report, net):
    text = item(report, "ir", f"drop/{net}").get("text", "")
    match = DROP.match(text)
    if not match:
        raise Missing(f"ir item drop/{net} has no drop figure: '{text}'")
    return float(match.group(1)), float(match.group(2))


# POWER CONDITION
# signoff's ir check runs at the workload's power as its power check found it, and takes no
# factor. power.macro_mw is added to each SRAM's own Liberty power, so every SRAM is at 2.83 mW
# or more. Scaling every current by 1.25 therefore bounds the drop at the required condition
# from above, since static drop is linear in each current and never falls when one rises.
def condition(report, name, configuration):
    match = TOTAL.match(item(report, "power", "total").get("text", ""))
    if not match:
        raise Missing(f"{name}: the power check does not say which run and power the drop rests on")
    if not configuration.is_file():
        raise Missing(f"{name}: {configuration} does not exist")
    try:
        macro_mw = tomllib.loads(configuration.read_text()).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{name}: {configuration} is not readable TOML ({error})")
    srams = set()
    for entry in check(report, "macros").get("items", []):
        kind = entry.get("name", "").partition("/")[2]
        if kind.startswith(SRAM_PREFIX):
            srams.add(kind)
    low = sorted(kind for kind in srams if macro_mw.get(kind, 0.0) < SRAM_MW)
    if not srams:
        raise Missing(f"{name}: the macros check lists no SRAM, so their power cannot be confirmed")
    if low:
        raise Missing(f"{name}: power.macro_mw in {configuration} is under {SRAM_MW} mW or missing for "
                      f"{', '.join(low)}, so {POWER_FACTOR} times the drop is no bound")
    power, run, mode, corner = match.groups()
    print(f"{name}: signoff's drop is at the workload's {float(power):.2f} mW ({run}, {mode}, {corner}) "
          f"without the factor {POWER_FACTOR}, each SRAM at its Liberty power plus power.macro_mw, "
          f"so the drops are scaled by {POWER_FACTOR}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path, nargs="?", default=Path("build/signoff/scm/report.json"))
    parser.add_argument("partition", type=Path, nargs="?", default=Path("build/signoff/scm_tx/report.json"))
    parser.add_argument("--config-dir", type=Path, default=Path("signoff"))
    parser.add_argument("--top-name", default="scm", help="name of the top's sign-off configuration")
    arguments = parser.parse_args()
    for argument in ("top", "partition"):
        path = getattr(arguments, argument)
        if path.is_dir():
            setattr(arguments, argument, path / "report.json")

    try:
        top = read_report(arguments.top)
        partition = read_report(arguments.partition)
        for report, name in ((top, arguments.top_name), (partition, "scm_tx")):
            if report.get("name") != name:
                raise Missing(f"the report for {name} is named {report.get('name')}")
            condition(report, name, arguments.config_dir / f"{name}.toml")

        # SUM
        print(f"{'supply':8} {'scm':>8} {'scm_tx':>8} {'sum':>8} {'x' + str(POWER_FACTOR):>8}  limit {LIMIT_PCT:g}%")
        worst = None
        for net, added in SUPPLIES.items():
            top_pct, top_mv = drop(top, net)
            partition_pct, partition_mv = drop(partition, net) if added else (0.0, 0.0)
            total = top_pct + partition_pct
            scaled = POWER_FACTOR * total
            own = f"{partition_pct:7.3f}%" if added else f"{'-':>8}"
            print(f"{net:8} {top_pct:7.3f}% {own} {total:7.3f}% {scaled:7.3f}%  "
                  f"({POWER_FACTOR * (top_mv + partition_mv):.2f} mV)")
            if worst is None or scaled > worst[1]:
                worst = (net, scaled)
    except Missing as error:
        print(f"ir_total: FAIL, {error}")
        return 1

    net, scaled = worst
    verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
    print(f"ir_total: {verdict}, worst {net} {scaled:.3f}% at {POWER_FACTOR} times the workload's power, "
          f"both levels added (limit {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
