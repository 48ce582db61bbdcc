#!/usr/bin/env python3
# ==============================================================================
#  vt_share.py  Share of SLVT cells in each level's netlist
# ==============================================================================

import argparse
import sys
from collections import Counter

from netlist import NetlistError, flat_cells, flavour_of, kind_of, modules, top_of

LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of each level by threshold voltage and "
                                     "fails where SLVT cells pass the limit.")
    parser.add_argument("netlists", nargs="+", help="one netlist a level; the level is its top module")
    parser.add_argument("--max-pct", type=float, default=LIMIT_PCT, help="largest SLVT share of a level's cells")
    args = parser.parse_args()

    found = {}
    try:
        for path in args.netlists:
            netlist = modules(path)
            top = top_of(netlist, path)
            found[top] = flat_cells(netlist, top)
    except (NetlistError, OSError) as error:
        sys.exit(f"vt_share: {error}")

    faults = []
    print(f"{'level':14s} {'cells':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT':>8s} {'SLVT %':>8s}")
    for level, cells in sorted(found.items()):
        flavours = Counter()
        for cell, count in cells.items():
            if kind_of(cell, set(found)) in ("level", "macro", "physical"):
                continue
            flavours[flavour_of(cell) or "other"] += count
        total = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / total if total else 0.0
        print(f"{level:14s} {total:8d} {flavours['LVT']:8d} {flavours['RVT']:8d} {flavours['SLVT']:8d} {share:8.1f}")
        if not total:
            faults.append(f"{level}: no standard cells")
        if share > args.max_pct:
            faults.append(f"{level}: SLVT share {share:.1f}% over {args.max_pct:g}%")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
