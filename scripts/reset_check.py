#!/usr/bin/env python3
# ==============================================================================
#  reset_check.py  File lists, netlist bad case and reset check verdict
# ==============================================================================

import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_netlist  # noqa: E402
import scan_shift  # noqa: E402

SIGNALS = ["out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
           "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "out_data while out_valid is low"]

LINES = [
    re.compile(r"^\S+:\d+: warning: .*$"),
    re.compile(r"^reset check: .*$"),
    re.compile(r"^UNKNOWN \[cycle \d+\] \S+( while out_valid is low)? = \S+$"),
    re.compile(r"^UNKNOWN \.\.\. further ones counted only$"),
    re.compile(r"^  (known|UNKNOWN)  .*$"),
    re.compile(r"^ERROR: tb/mlse_reset_check_tb\.sv:\d+: RESET CHECK FAIL.*$"),
    re.compile(r"^FATAL: tb/mlse_reset_check_tb\.sv:\d+: RESET CHECK FAIL: watchdog.*$"),
    re.compile(r"^\s+Time: \d+\s+Scope: mlse_reset_check_tb\.\S+$"),
    re.compile(r"^RESET CHECK (PASS|FAIL)\b.*$"),
    re.compile(r"^\s*$"),
]


def write_files(args):
    root = Path(args.root) if args.root else None
    rtl = [path for path in args.rtl]
    package = [path for path in rtl if Path(path).name.endswith("_pkg.sv")]
    ordered = package + [path for path in rtl if path not in package]
    entries = []
    for path in ordered:
        if root is not None and path.startswith("rtl/"):
            path = str(root / path)
        entries.append(path)
    entries += args.models + [args.bench]
    missing = [path for path in entries if not Path(path).is_file()]
    if missing:
        print(f"reset-check: missing {', '.join(missing)}")
        return 1
    if not any(Path(path).name == "mlse_slice.sv" for path in entries):
        print("reset-check: no rtl/mlse_slice.sv among the RTL files")
        return 1
    Path(args.out).write_text("\n".join(entries) + "\n")
    print(f"reset-check: {len(entries)} files in {args.out}")
    return 0


def judge(args):
    path = Path(args.log)
    if not path.is_file():
        print(f"reset-check: no log {path}")
        return 1
    lines = path.read_text(errors="replace").splitlines()
    unparsed = [line for line in lines if not any(pattern.match(line) for pattern in LINES)]
    summary = {}
    for line in lines:
        match = re.match(r"^  (known|UNKNOWN)\s+(.+?) in (all )?\d+", line)
        if match:
            summary[match[2]] = match[1]
    verdict = [line for line in lines if line.startswith("RESET CHECK ")]
    status = args.status
    print(f"reset-check: simulator exit status {status}" + (" (time-out)" if status == 124 else ""))
    for signal in SIGNALS:
        print(f"  {summary.get(signal, 'not reported'):12s} {signal}")

    problems = []
    if unparsed:
        problems.append(f"{len(unparsed)} lines not understood, first: {unparsed[0]!r}")
    if status == 124:
        problems.append("the simulation timed out")
    if any("watchdog" in line for line in lines):
        problems.append("the bench's watchdog ended the run")

    if args.expect_unknown:
        # Seen failing on a deliberate bug: failed, for the planted reason
        wanted = args.expect_unknown
        if status == 0:
            problems.append("the simulator exited 0 on the deliberate bug")
        if summary.get(wanted) != "UNKNOWN":
            problems.append(f"{wanted} is not reported unknown")
        if not verdict or not verdict[-1].startswith("RESET CHECK FAIL"):
            problems.append("the bench did not end with RESET CHECK FAIL")
        if problems:
            for problem in problems:
                print(f"reset-check-bad: {problem}")
            print("RESET CHECK BAD CASE NOT CAUGHT")
            return 1
        print(f"reset-check-bad: the check fails on the deliberate bug, with {wanted} unknown")
        print("RESET CHECK BAD CASE CAUGHT")
        return 0

    if status != 0:
        problems.append(f"the simulator exited with status {status}")
    missing = [signal for signal in SIGNALS if signal not in summary]
    if missing:
        problems.append(f"no verdict for {', '.join(missing)}")
    unknown = [signal for signal in SIGNALS if summary.get(signal) == "UNKNOWN"]
    if unknown:
        problems.append(f"unknown after reset: {', '.join(unknown)}")
    if not verdict or not verdict[-1].startswith("RESET CHECK PASS"):
        problems.append("the bench did not end with RESET CHECK PASS")
    for problem in problems:
        print(f"reset-check: {problem}")
    if problems:
        print("RESET CHECK FAIL")
        return 1
    print(verdict[-1])
    return 0


# ------------------------------------------------------------------------------
# Routed netlists
# ------------------------------------------------------------------------------

TOP = "mlse_slice"


def netlist_files(args):
    out = Path(args.out)
    support_path = out.parent / "support_cells.v"
    for stale in (out, support_path):
        stale.unlink(missing_ok=True)
    missing = [path for path in args.netlists + args.models + [args.bench] if not Path(path).is_file()]
    if missing:
        print(f"reset-check: missing {', '.join(missing)}")
        return 1
    try:
        modules = scan_netlist.read_netlists(args.netlists)
        cells = scan_netlist.read_models(args.models)
    except scan_netlist.NetlistError as error:
        print(f"reset-check: {error}")
        return 1
    if TOP not in modules:
        print(f"reset-check: no module {TOP} in {', '.join(args.netlists)}")
        return 1

    # Clock gates and physical cells, as the scan shift check models them
    used = scan_shift.used_cells(modules)
    support_path.write_text(scan_shift.support_models(cells, used))
    cells.update(scan_netlist.read_models([support_path]))
    undefined = sorted(cell for cell in used if cell not in cells)
    if undefined:
        print(f"reset-check: {len(undefined)} instantiated modules have no model or netlist, first {undefined[0]}")
        return 1

    entries = args.netlists + args.models + [str(support_path), args.bench]
    out.write_text("\n".join(entries) + "\n")
    counts = {name: len(module.instances) for name, module in modules.items()}
    print("reset-check: netlists of " + ", ".join(f"{name} ({count} instances)" for name, count in counts.items()))
    print(f"reset-check: {len(entries)} files in {out}")
    return 0


class TopNetlist:
    """Drivers and loads of every net of the top module. Pins of the
    partitions, whose directions are not read, count as loads."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for index, (cell, name, pins, line) in enumerate(module.instances):
            directions = cells[cell].directions if cell in cells else {}
            for pin, bits in pins.items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))
        self.aliases = {}
        for lhs, rhs, line in module.assigns:
            for target, source in zip(lhs, rhs):
                self.aliases[target] = source
                self.loads.setdefault(source, []).append((None, target))

    def cell(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def pins(self, index):
        return self.module.instances[index][2]

    def direction(self, index, pin):
        model = self.cells.get(self.cell(index))
        return model.directions.get(pin) if model else None

    def inputs(self, index):
        return [(pin, bits[0]) for pin, bits in self.pins(index).items()
                if len(bits) == 1 and self.direction(index, pin) == "input"]

    def outputs(self, index):
        return [bits[0] for pin, bits in self.pins(index).items()
                if len(bits) == 1 and self.direction(index, pin) == "output"]

    def is_flop(self, index):
        model = self.cells.get(self.cell(index))
        return model is not None and "CLK" in model.directions and "D" in model.directions

    def is_logic(self, index):
        cell = self.cell(index)
        return (cell in self.cells and not self.is_flop(index) and not scan_shift.CLOCK_GATE.match(cell)
                and self.inputs(index) != [])

    def inversion(self, index):
        cell = self.cell(index)
        if scan_shift.BUFFER.match(cell):
            return 0
        if scan_shift.INVERTER.match(cell):
            return 1
        return None

    def register_behind(self, net):
        """The flop that drives a net through buffers and inverters, or None."""
        for _ in range(64):
            net = self.aliases.get(net, net)
            if net not in self.drivers:
                return None
            index = self.drivers[net][0]
            if self.is_flop(index):
                return index
            if self.inversion(index) is None:
                return None
            net = self.pins(index)["A"][0]
        return None

    def reset_tree(self, port):
        """{net: inversion} of a port and of every buffer and inverter behind it."""
        tree = {port: 0}
        queue = deque([port])
        while queue:
            net = queue.popleft()
            for index, pin in self.loads.get(net, []):
                if index is None:
                    following, inversion = pin, 0
                else:
                    inversion = self.inversion(index)
                    if inversion is None or pin != "A":
                        continue
                    following = self.outputs(index)[0]
                if following not in tree:
                    tree[following] = tree[net] ^ inversion
                    queue.append(following)
        return tree

    def own_logic(self, flop, boundary):
        """Cells of the D input's cone, up to the boundary nets, whose every
        output load is the flop or another such cell."""
        cone = set()
        queue = deque([self.pins(flop)["D"][0]])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            net = self.aliases.get(net, net)
            if net in boundary or net not in self.drivers:
                continue
            index = self.drivers[net][0]
            if not self.is_logic(index) or index in cone:
                continue
            cone.add(index)
            for pin, source in self.inputs(index):
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        own = set()
        changed = True
        while changed:
            changed = False
            for index in cone - own:
                loads = [load for net in self.outputs(index) for load in self.loads.get(net, [])]
                if loads and all(load == (flop, "D") or load[0] in own for load in loads):
                    own.add(index)
                    changed = True
        return own


def cut_reset(args):
    text = Path(args.netlist).read_text(errors="replace").splitlines(keepends=True)
    try:
        modules = scan_netlist.Parser(args.netlist, "".join(text)).modules()
        cells = scan_netlist.read_models(args.models)
    except scan_netlist.NetlistError as error:
        print(f"reset-check: {error}")
        return 1
    if TOP not in modules:
        print(f"reset-check: no module {TOP} in {args.netlist}")
        return 1
    module = modules[TOP]
    for port in (args.output, args.reset):
        if port not in module.directions:
            print(f"reset-check: {TOP} has no port {port}")
            return 1
    top = TopNetlist(module, cells)

    flop = top.register_behind(args.output)
    if flop is None:
        print(f"reset-check: {args.output} is not driven by a flop through buffers")
        return 1
    tree = top.reset_tree(args.reset)
    own = top.own_logic(flop, tree)
    cuts = sorted((index, pin, net) for index in own for pin, net in top.inputs(index) if net in tree)
    if not cuts:
        print(f"reset-check: {args.reset} reaches no cell of its own in the D input of {top.name(flop)}")
        return 1

    # Tie each pin to the value it has with the reset released
    for index, pin, net in cuts:
        value = int(args.released) ^ tree[net]
        first = module.instances[index][3] - 1
        last = first
        while ";" not in text[last]:
            last += 1
        statement = "".join(text[first:last + 1])
        edited, count = re.subn(rf"([(,]\s*\.{pin}\s*\()[^()]*(\))", rf"\g<1>1'b{value}\g<2>", statement)
        if count != 1:
            print(f"reset-check: cannot find pin {pin} of {top.name(index)} at {args.netlist}:{first + 1}")
            return 1
        text[first:last + 1] = [edited] + [""] * (last - first)
        print(f"reset-check: {top.name(index)}.{pin} ({top.cell(index)}) on {net} tied to 1'b{value}")

    header = (f"// {TOP} of {args.netlist} with the reset of {top.name(flop)} "
              f"({args.output}) cut from {args.reset}\n")
    Path(args.out).write_text(header + "".join(text))
    print(f"reset-check: {args.output} is driven by {top.name(flop)}; "
          f"{len(cuts)} reset pins of its own logic tied off in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="File lists, netlist bad case and verdict of the four-state reset check")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("--rtl", nargs="+", required=True)
    files.add_argument("--models", nargs="*", default=[])
    files.add_argument("--bench", required=True)
    files.add_argument("--root", help="folder of a copy that holds rtl/")
    files.add_argument("--out", required=True)
    netlists = commands.add_parser("netlist-files")
    netlists.add_argument("--netlists", nargs="+", required=True, help="the top's netlist, then its partitions'")
    netlists.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    netlists.add_argument("--bench", required=True)
    netlists.add_argument("--out", required=True)
    cutting = commands.add_parser("cut-reset")
    cutting.add_argument("--netlist", required=True, help="the top's netlist")
    cutting.add_argument("--models", nargs="+", required=True, help="cell models")
    cutting.add_argument("--output", required=True, help="the output whose register loses its reset")
    cutting.add_argument("--reset", required=True, help="the reset input port")
    cutting.add_argument("--released", choices=["0", "1"], required=True, help="the reset port's value when released")
    cutting.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--expect-unknown", help="the output that a deliberate bug leaves unknown")
    args = parser.parse_args()
    actions = {"files": write_files, "netlist-files": netlist_files, "cut-reset": cut_reset, "judge": judge}
    return actions[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
