#!/usr/bin/env python3
# ==============================================================================
#  power_units.py  Power of a sign-off run by class, unit and register
# ==============================================================================
"""Usage: power_units.py RUN_DIR [--registers N] [--clock-mhz F]

RUN_DIR is the output folder of a sign-off run that ran the power check.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["clock", "sequential", "combinational", "macro", "pad",
           "internal", "switching", "leakage"]

# Cells that the layout adds, by name, and the flattened logic of synthesis
ADDED = [
    (re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)"), "(physical cells)"),
    (re.compile(r"^(clkbuf|clkload|clknet|clk_)"), "(clock tree)"),
    (re.compile(r"^hold\d+$"), "(hold buffers)"),
    (re.compile(r"^(rebuffer|split|load_slew|input\d|output\d|wire\d|max_length|max_cap)"), "(repair buffers)"),
    (re.compile(r"^spare_"), "(spare cells)"),
    (re.compile(r"^_\d+_$"), "(logic of synthesis, flattened)"),
]

REGISTER = re.compile(r"^(?P<bus>.+?)(\[\d+\])?\$_\w+$")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(instance, depth):
    for pattern, name in ADDED:
        if pattern.match(instance):
            return name
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        match = REGISTER.match(instance)
        return "(port registers)" if match else "(other cells)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power value")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            pin = match["pin"].replace("\\", "")
            rates[pin] = float(match["rate"])
    if not rates:
        fail(f"{path}: no activity")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--registers", type=int, default=8)
    parser.add_argument("--clock-mhz", type=float, default=800.0)
    arguments = parser.parse_args()

    report_path = arguments.run / "report.json"
    instances_path = arguments.run / "power" / "instances.tsv"
    activity_path = arguments.run / "activity" / "activity.tcl"
    for path in (report_path, instances_path, activity_path):
        if not path.is_file():
            fail(f"{path} is missing")

    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw figure")
    rows = read_instances(instances_path)
    rates = read_activity(activity_path)

    # By class, as the run gives it
    total = figures["power_mw"]
    print(f"Power of {figures.get('name', arguments.run.name)}: {total:.2f} mW")
    print()
    print(f"{'Class':<16}{'mW':>10}{'Share':>9}")
    for name in CLASSES:
        key = f"{name}_power_mw"
        if key not in figures:
            fail(f"{report_path} has no {key} figure")
        print(f"{name:<16}{figures[key]:>10.2f}{100 * figures[key] / total:>8.1f}%")

    # By unit, with the macros' Liberty power apart
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    macro_cells = defaultdict(lambda: [0, 0.0])
    for instance, cell, internal, switching, leakage, power in rows:
        unit = unit_of(instance, arguments.depth)
        entry = units[unit]
        if cell.startswith("fake"):
            entry[1] += 1
            entry[3] += power
            macro_cells[cell][0] += 1
            macro_cells[cell][1] += power
        else:
            entry[0] += 1
            entry[2] += power
    liberty_macros = sum(power for _, power in macro_cells.values())
    assumed = figures["macro_power_mw"] - 1000 * liberty_macros
    print()
    print(f"{'Unit':<40}{'Cells':>8}{'Logic mW':>10}{'Macros':>8}{'Macro mW':>10}{'Total mW':>10}")
    for unit, (cells, macros, logic, macro) in sorted(units.items(), key=lambda item: -(item[1][2] + item[1][3])):
        if cells + macros == 0 or (logic + macro) * 1000 < 0.0005 and unit == "(physical cells)":
            continue
        print(f"{unit:<40}{cells:>8}{1000 * logic:>10.3f}{macros:>8}{1000 * macro:>10.3f}{1000 * (logic + macro):>10.3f}")
    print(f"{'assumed macro power (limits)':<40}{'':>8}{'':>10}{'':>8}{assumed:>10.3f}{assumed:>10.3f}")
    print()
    print(f"{'Macro':<24}{'Count':>6}{'Liberty mW each':>17}")
    for cell, (count, power) in sorted(macro_cells.items()):
        print(f"{cell:<24}{count:>6}{1000 * power / count:>17.3f}")

    # Widest registers and the toggle rate of their outputs per clock cycle
    registers = defaultdict(lambda: [0, 0.0, 0.0])
    per_cycle = 1e6 * arguments.clock_mhz
    for instance, cell, internal, switching, leakage, power in rows:
        if not cell.startswith(("DFF", "SDF")):
            continue
        match = REGISTER.match(instance)
        bus = match["bus"] if match else instance
        bus = re.sub(r"\[\d+\]", "[*]", bus)
        rate = max((rates.get(f"{instance}.{pin}", 0.0) for pin in ("Q", "QN")), default=0.0)
        entry = registers[bus]
        entry[0] += 1
        entry[1] += rate / per_cycle
        entry[2] += power
    print()
    print(f"{'Register':<56}{'Bits':>6}{'Toggles/cycle':>15}{'mW':>8}")
    widest = sorted(registers.items(), key=lambda item: (-item[1][0], item[0]))[:arguments.registers]
    for bus, (bits, toggles, power) in widest:
        print(f"{bus:<56}{bits:>6}{toggles / bits:>15.3f}{1000 * power:>8.3f}")


if __name__ == "__main__":
    main()
