#!/usr/bin/env python3
# ==============================================================================
#  equiv_job.py  Job file of the equivalence checker
# ==============================================================================

import argparse
import re
from pathlib import Path


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the checker's job for in/ref.v against in/net.v.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--findings", help="findings of the reference")
    parser.add_argument("--hints", action="append", default=[], help="folders of synthesis stages")
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # An x or an open case in the RTL lets the netlist take any value there.
    kinds = set()
    if args.findings and Path(args.findings).exists():
        kinds = {line.split()[0] for line in Path(args.findings).read_text().splitlines() if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        # The clocks are one synchronous pair; the crossings are judged elsewhere.
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines.append(f"budget_wall_s: {args.wall}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
