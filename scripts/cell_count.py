#!/usr/bin/env python3
# ==============================================================================
#  cell_count.py  Cells of each level and of the whole slice
# ==============================================================================

import argparse
import sys
import tomllib
from collections import Counter
from pathlib import Path

from netlist import NetlistError, flat_cells, kind_of, modules, top_of

SIZE_RATIO = 1.5
COLUMNS = ["cells", "logic", "buffers", "ties", "flops", "clock_gates", "macros"]


def counts(cells, levels):
    """Figures of one level's own cells; the blocks that it instantiates are counted apart."""
    kinds = Counter()
    for cell, count in cells.items():
        kinds[kind_of(cell, levels)] += count
    row = {
        "cells": sum(count for kind, count in kinds.items() if kind not in ("level", "macro", "physical")),
        "buffers": kinds["buffer"],
        "ties": kinds["tie"],
        "flops": kinds["flop"],
        "clock_gates": kinds["clock_gate"],
        "macros": kinds["macro"],
    }
    row["logic"] = row["cells"] - row["buffers"] - row["ties"]
    return row, kinds


def planned(limits, level):
    path = Path(limits) / f"{level}.limits.toml"
    if not path.exists():
        return None
    return tomllib.loads(path.read_text()).get("cells")


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of each level's netlist and of the slice, "
                                     "with each block counted once for every instance.")
    parser.add_argument("netlists", nargs="+", help="one netlist a level; the level is its top module")
    parser.add_argument("--limits", help="folder of LEVEL.limits.toml: fail where logic cells pass 1.5 times 'cells'")
    args = parser.parse_args()

    found, faults = {}, []
    try:
        for path in args.netlists:
            netlist = modules(path)
            top = top_of(netlist, path)
            found[top] = flat_cells(netlist, top)
    except (NetlistError, OSError) as error:
        sys.exit(f"cell_count: {error}")

    levels = set(found)
    rows, instances = {}, {}
    for level, cells in found.items():
        rows[level], kinds = counts(cells, levels)
        instances[level] = {cell: count for cell, count in cells.items() if cell in levels}
        for kind in ("generic", "unknown"):
            if kinds[kind]:
                names = sorted(cell for cell in cells if kind_of(cell, levels) == kind)
                faults.append(f"{level}: {kinds[kind]} {kind} cells ({', '.join(names[:5])})")

    # Copies of each level in the whole, from the level that nothing instantiates
    used = {name for inner in instances.values() for name in inner}
    tops = [level for level in found if level not in used]
    copies = Counter({level: 1 for level in tops})
    for _ in range(len(found)):
        update = Counter({level: 1 for level in tops})
        for parent, inner in instances.items():
            for child, count in inner.items():
                update[child] += copies[parent] * count
        copies = update

    header = f"{'level':14s} {'copies':>6s} " + " ".join(f"{name:>11s}" for name in COLUMNS)
    print(header)
    print("-" * len(header))
    whole = Counter()
    for level in sorted(found, key=lambda name: (copies[name], name)):
        row = rows[level]
        print(f"{level:14s} {copies[level]:6d} " + " ".join(f"{row[name]:11d}" for name in COLUMNS))
        for name in COLUMNS:
            whole[name] += row[name] * copies[level]
    print("-" * len(header))
    print(f"{'in all':14s} {'':6s} " + " ".join(f"{whole[name]:11d}" for name in COLUMNS))

    if args.limits:
        for level, row in rows.items():
            plan = planned(args.limits, level)
            if plan is not None and row["logic"] > SIZE_RATIO * plan:
                faults.append(f"{level}: {row['logic']} logic cells, over {SIZE_RATIO} times the planned {plan}")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
