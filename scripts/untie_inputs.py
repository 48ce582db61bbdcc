#!/usr/bin/env python3
# ==============================================================================
#  untie_inputs.py  Cells with joined inputs mapped to smaller cells
# ==============================================================================

"""Rewrite a synthesized netlist in place: a single-output cell with two or
more inputs on one net becomes the kit cell of the same threshold voltage
that computes the same function of the distinct nets, where there is one.
Series transistors that switch together are slower than the library arcs
that the sign-off times them by. The drive strength is kept where the kit
has it. A cell whose reduced function has no match stays and is counted.
Every rewrite is listed in the report."""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"^(?P<base>\w+?)(?P<drive>x\w+)?_ASAP7_75t_(?P<flavour>R|L|SL)$")
MAX_INPUTS = 6


class LibraryError(Exception):
    pass


def read_library(path):
    """{cell: (area, [input pins], output pin, function)} of single-output combinational cells."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk)
        area = re.search(r"\barea\s*:\s*([\d.]+)", chunk)
        if not name or not area:
            continue
        if re.search(r"\b(ff|latch|statetable)\s*\(", chunk):
            continue
        inputs, outputs = [], []
        for pin, body in re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', chunk, re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            if not direction:
                continue
            if direction[1] == "input":
                inputs.append(pin)
            elif direction[1] == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                outputs.append((pin, function[1] if function else None))
        if len(outputs) != 1 or outputs[0][1] is None or not inputs or len(inputs) > MAX_INPUTS:
            continue
        if "^" in outputs[0][1]:
            continue
        cells[name[1]] = (float(area[1]), inputs, outputs[0][0], outputs[0][1])
    return cells


def truth_table(function, order):
    """Truth table of a Liberty function as an integer, with input order[i] on bit i of the row."""
    rows = 1 << len(order)
    mask = (1 << rows) - 1
    words = {}
    for index, pin in enumerate(order):
        words[pin] = sum(1 << row for row in range(rows) if row >> index & 1)

    def word(match):
        if match[0] not in words:
            raise LibraryError(f"function names an unknown pin {match[0]}: {function}")
        return str(words[match[0]])

    expression = re.sub(r"[A-Za-z_]\w*", word, function)
    expression = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\d\s&|~()]", expression):
        raise LibraryError(f"function not read: {function}")
    return eval(expression, {"__builtins__": {}}) & mask  # noqa: S307


def catalogue(cells, dont_use):
    """{(flavour, inputs, table): [(area, cell, pin order)]} over every allowed cell and pin order."""
    found = {}
    for cell, (area, inputs, _, function) in cells.items():
        match = KIT_CELL.match(cell)
        if not match or any(fnmatch.fnmatchcase(cell, pattern) for pattern in dont_use):
            continue
        for order in itertools.permutations(inputs):
            table = truth_table(function, order)
            found.setdefault((match["flavour"], len(inputs), table), []).append((area, cell, order))
    return found


def choose(candidates, original):
    """The candidate of the original's drive if any, else the smallest."""
    drive = KIT_CELL.match(original)["drive"]
    same = [entry for entry in candidates if KIT_CELL.match(entry[1])["drive"] == drive]
    return min(same or candidates)


INSTANCE = re.compile(r"^(?P<indent>[ \t]*)(?P<cell>\w+_ASAP7_75t_(?:R|L|SL))\s+(?P<name>\\\S+\s|[\w$]+)\s*\((?P<body>.*?)\);",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the kit, once a file")
    parser.add_argument("--dont-use", default="", help="cell patterns never chosen")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            cells.update(read_library(path))
        if not cells:
            raise LibraryError("no combinational cell in the libraries")
        found = catalogue(cells, args.dont_use.split())
    except (OSError, LibraryError) as error:
        print(f"untie-inputs: {error}")
        return 1

    text = Path(args.netlist).read_text()
    rewritten, kept, lines = Counter(), Counter(), []

    def rewrite(match):
        cell = match["cell"]
        if cell not in cells:
            return match[0]
        _, inputs, output, function = cells[cell]
        pins = dict(PIN.findall(match["body"]))
        nets = [pins.get(pin) for pin in inputs]
        if None in nets or "" in nets or len(set(nets)) == len(nets):
            return match[0]
        distinct = list(dict.fromkeys(nets))
        variable = {pin: f"n{distinct.index(net)}" for pin, net in zip(inputs, nets)}
        merged = re.sub(r"[A-Za-z_]\w*", lambda name: variable.get(name[0], name[0]), function)
        table = truth_table(merged, [f"n{index}" for index in range(len(distinct))])
        flavour = KIT_CELL.match(cell)["flavour"]
        candidates = found.get((flavour, len(distinct), table))
        if not candidates:
            kept[cell] += 1
            return match[0]
        _, new_cell, new_order = choose(candidates, cell)
        rewritten[f"{cell} -> {new_cell}"] += 1
        lines.append(f"{match['name'].strip()} {cell} -> {new_cell}")
        indent = match["indent"]
        body = [f"{indent}  .{output}({pins[output]})"]
        body += [f"{indent}  .{pin}({net})" for pin, net in zip(new_order, distinct)]
        return f"{indent}{new_cell} {match['name']} (\n" + ",\n".join(body) + f"\n{indent});"

    text = INSTANCE.sub(rewrite, text)
    Path(args.netlist).write_text(text)

    summary = [f"# Cells with joined inputs in {args.netlist} (scripts/untie_inputs.py)",
               f"# {sum(rewritten.values())} rewritten, {sum(kept.values())} kept without a match", ""]
    summary += [f"{count:6d}  {change}" for change, count in sorted(rewritten.items())]
    summary += [f"{count:6d}  {cell} kept" for cell, count in sorted(kept.items())]
    Path(args.report).write_text("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
