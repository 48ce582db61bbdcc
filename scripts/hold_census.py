#!/usr/bin/env python3
# ==============================================================================
#  hold_census.py  Hold buffers of a level by cause
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

HOLD = re.compile(r"^hold\d+$")
PARTITIONS = re.compile(r"^(mlse_window|mlse_group)$")
PARTITION_OUTPUTS = {"mlse_window": ("smp_", "tbl_", "sts_", "scan_out"), "mlse_group": ("dec_", "scan_out")}
CLOCK_PORTS = ("clk", "axi_clk")
CAUSES = ["scan", "partition outputs", "ports", "AXI crossing", "partition inputs", "memory inputs", "top registers"]
PARTITION_CAUSES = ["scan", "ports", "memory inputs", "registers"]


class Design:
    def __init__(self, path):
        self.ports, instances = netlist.connections(path)
        self.cells = {name: (cell, pins) for cell, name, pins in instances}
        self.driver, self.loads = {}, {}
        for name, (cell, pins) in self.cells.items():
            block = PARTITIONS.match(cell)
            memory = netlist.kind_of(cell) == "macro"
            for pin, net in pins.items():
                if net is None:
                    continue
                if block:
                    output = pin.startswith(PARTITION_OUTPUTS[cell])
                elif memory:
                    output = pin.startswith(("rdata_out", "rd_out"))
                else:
                    output = pin in netlist.OUTPUT_PINS
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        self.domains = {}

    def kind(self, name):
        if name == "port":
            return "port"
        cell = self.cells[name][0]
        return "partition" if PARTITIONS.match(cell) else netlist.kind_of(cell)

    def is_hold(self, name):
        return name != "port" and HOLD.match(name) and self.kind(name) == "buffer"

    def domain(self, flop):
        """Clock port behind a register's clock pin, through buffers, inverters and clock gates."""
        if flop in self.domains:
            return self.domains[flop]
        net = self.cells[flop][1].get("CLK")
        for _ in range(64):
            if net in CLOCK_PORTS:
                break
            name, pin = self.driver.get(net, (None, None))
            if name is None or name == "port":
                net = None
                break
            cell, pins = self.cells[name]
            net = pins.get("CLK") if netlist.kind_of(cell) == "clock_gate" else pins.get("A")
        self.domains[flop] = net if net in CLOCK_PORTS else "other"
        return self.domains[flop]

    def sources(self, net, limit=400):
        """Kinds at the start of the fan-in cone of a net: ports, partition outputs, register domains."""
        found, seen, front = set(), set(), [net]
        while front and len(seen) < limit:
            net = front.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            kind = self.kind(name)
            if kind == "port":
                found.add("port " + ("clock" if name in CLOCK_PORTS else "data"))
            elif kind in ("partition", "macro"):
                found.add(kind)
            elif kind == "flop":
                found.add("flop " + self.domain(name))
            elif kind in ("logic", "buffer", "tie"):
                front.extend(n for p, n in self.cells[name][1].items() if n and p not in netlist.OUTPUT_PINS)
        return found

    def sinks(self, net, limit=400):
        """Kinds at the end of the fan-out cone of a net: scan inputs, ports, partitions, register domains."""
        found, seen, front = set(), set(), [net]
        while front and len(seen) < limit:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "port":
                    found.add("port")
                elif kind == "partition":
                    found.add("partition")
                elif kind == "macro":
                    found.add("memory")
                elif kind == "flop":
                    found.add("scan" if pin == "SI" else "flop " + self.domain(name))
                elif kind in ("logic", "buffer"):
                    front.extend(n for p, n in self.cells[name][1].items() if n and p in netlist.OUTPUT_PINS)
        return found


def cause_of(sources, sinks):
    if sinks == {"scan"}:
        return "scan"
    if "partition" in sources:
        return "partition outputs"
    if "port data" in sources:
        return "ports"
    domains_in = {kind.split()[1] for kind in sources if kind.startswith("flop")}
    domains_out = {kind.split()[1] for kind in sinks if kind.startswith("flop")}
    if domains_in and domains_out and domains_in != domains_out:
        return "AXI crossing"
    if "partition" in sinks:
        return "partition inputs"
    if sinks == {"memory"}:
        return "memory inputs"
    return "registers"


def main():
    parser = argparse.ArgumentParser(description="Counts a level's hold buffers by the cause of the paths they delay.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.netlist)
    buffers = [name for name in design.cells if design.is_hold(name)]
    if not buffers:
        print(f"hold-census: no hold buffer in {args.netlist}")
        return 1

    # A chain of hold buffers is judged once, from the net ahead of its
    # first buffer to the loads behind its last
    counts, chains, cells = Counter(), Counter(), Counter()
    judged = set()
    for name in sorted(buffers):
        if name in judged:
            continue
        head = name
        while True:
            source, _ = design.driver.get(design.cells[head][1]["A"], (None, None))
            if source and source != "port" and design.is_hold(source) and source not in judged:
                head = source
            else:
                break
        chain, tail = [head], head
        while True:
            loads = design.loads.get(design.cells[tail][1]["Y"], [])
            nxt = [load for load, _ in loads if load != "port" and design.is_hold(load)]
            if len(loads) == 1 and nxt:
                tail = nxt[0]
                chain.append(tail)
            else:
                break
        judged.update(chain)
        cause = cause_of(design.sources(design.cells[head][1]["A"]), design.sinks(design.cells[tail][1]["Y"]))
        counts[cause] += len(chain)
        chains[cause] += 1
        for buffer in chain:
            cells[design.cells[buffer][0]] += 1

    # A top names its own registers apart from its partitions'
    top = any(PARTITIONS.match(cell) for cell, _ in design.cells.values())
    if top:
        counts["top registers"], chains["top registers"] = counts.pop("registers", 0), chains.pop("registers", 0)
    total = sum(counts.values())
    lines = [f"# Hold buffers of {args.netlist} by cause (scripts/hold_census.py)",
             f"# {total} buffers in {sum(chains.values())} chains; "
             + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())), "",
             f"{'cause':20s} {'buffers':>8s} {'chains':>7s} {'share':>7s}"]
    for cause in CAUSES if top else PARTITION_CAUSES:
        lines.append(f"{cause:20s} {counts[cause]:8d} {chains[cause]:7d} {100.0 * counts[cause] / total:6.1f}%")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
