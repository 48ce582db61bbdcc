#!/usr/bin/env python3
# ==============================================================================
#  scan_shift.py  Scan chains of a stitched netlist: trace, bench and verdict
# ==============================================================================

import argparse
import json
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_netlist  # noqa: E402

PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"

# Roles of kit cells by name
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan-shift: {message}")
    print(FAIL_LINE)
    sys.exit(1)


class Chains:
    def __init__(self, flat, max_length):
        self.flat = flat
        self.max_length = max_length
        self.errors = []
        self.drivers = {}
        for net, pins in flat.nets.items():
            for index, pin, direction in pins:
                if direction == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
        self.input_ports = {net: bit for bit, net in flat.top_ports.items()
                            if flat.top_directions[bit] == "input"}
        self.output_ports = {}
        for bit, net in flat.top_ports.items():
            if flat.top_directions[bit] == "output":
                self.output_ports.setdefault(net, []).append(bit)
        self.clock_cache = {}

    # --- cell roles ---------------------------------------------------------

    def cell(self, index):
        return self.flat.leaves[index][1]

    def name(self, index):
        return self.flat.leaves[index][0]

    def pins(self, index):
        return self.flat.leaf_pins[index]

    def is_scan_flop(self, index):
        model = self.flat.cells[self.cell(index)]
        return "SI" in model.directions and "SE" in model.directions and "CLK" in model.directions

    def is_plain_flop(self, index):
        cell = self.cell(index)
        model = self.flat.cells[cell]
        return (re.match(r"^DFF", cell) is not None or
                ("CLK" in model.directions and "D" in model.directions and "SI" not in model.directions
                 and not LATCH.match(cell) and not cell.startswith(("fake", "ICG"))))

    def is_spare_flop(self, index):
        """A spare flop for metal-only changes: its data, scan input and scan
        enable on a tie-low cell, so it holds no state of the design."""
        if not re.search(r"(^|[./])spare_[^./]*$", self.name(index)):
            return False
        pins = self.pins(index)
        for pin in ("D", "SI", "SE"):
            drivers = self.drivers.get(pins.get(pin), [])
            if len(drivers) != 1 or not self.cell(drivers[0][0]).startswith("TIELO"):
                return False
        return True

    def flop_output(self, index):
        pins = self.pins(index)
        if "QN" in self.flat.cells[self.cell(index)].directions:
            return pins.get("QN"), 1
        return pins.get("Q"), 0

    def pass_through(self, index):
        """(input pin, output pin, inversion) of a cell that a chain may cross."""
        cell = self.cell(index)
        if BUFFER.match(cell):
            return "A", "Y", 0
        if INVERTER.match(cell):
            return "A", "Y", 1
        if LATCH.match(cell):
            return "D", "Q", 0
        return None

    # --- clocks -------------------------------------------------------------

    def clock_port(self, net, depth=0):
        """Top input port behind a clock net, through buffers, inverters and clock gates."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        result = None
        if net in self.input_ports:
            result = self.input_ports[net]
        elif depth < 64:
            drivers = self.drivers.get(net, [])
            if len(drivers) == 1:
                index, pin = drivers[0]
                cell = self.cell(index)
                source = None
                if BUFFER.match(cell) or INVERTER.match(cell):
                    source = self.pins(index).get("A")
                elif CLOCK_GATE.match(cell) and pin == "GCLK":
                    source = self.pins(index).get("CLK")
                if source is not None:
                    result = self.clock_port(source, depth + 1)
        self.clock_cache[net] = result
        return result

    # --- chains -------------------------------------------------------------

    def reach(self, net):
        """Scan inputs and scan_out ports that a net reaches through pass-through cells.

        Returns [(kind, target, inversion, path)], kind 'flop' with a cell
        index or 'port' with a port bit."""
        found = []
        seen = {net}
        queue = deque([(net, 0, [])])
        while queue:
            current, inversion, path = queue.popleft()
            for bit in self.output_ports.get(current, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversion, path))
            for index, pin, direction in self.flat.nets.get(current, []):
                if direction != "input":
                    continue
                if pin == "SI" and self.is_scan_flop(index):
                    found.append(("flop", index, inversion, path))
                    continue
                crossing = self.pass_through(index)
                if crossing and pin == crossing[0]:
                    following = self.pins(index).get(crossing[1])
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inversion ^ crossing[2], path + [index]))
        return found

    def trace(self, port_index):
        """One chain from scan_in[port_index]: a dictionary of its figures."""
        flat = self.flat
        start_bit = f"scan_in[{port_index}]"
        chain = {"index": port_index, "flops": [], "clocks": [], "length": 0, "inversion": 0,
                 "end": None, "errors": [], "crossings": 0}
        net = flat.top_ports.get(start_bit)
        if net is None:
            chain["errors"].append(f"no port {start_bit}")
            return chain
        inversion = 0
        visited = set()
        while True:
            targets = self.reach(net)
            if not targets:
                where = chain["flops"][-1] if chain["flops"] else start_bit
                chain["errors"].append(f"broken after {where} ({len(chain['flops'])} flops): "
                                       f"net {flat.net_name(net)} reaches no scan input and no scan_out")
                break
            if len(targets) > 1:
                names = [self.name(t[1]) if t[0] == "flop" else t[1] for t in targets[:4]]
                chain["errors"].append(f"branches at net {flat.net_name(net)} after "
                                       f"{len(chain['flops'])} flops, into {', '.join(names)}")
                break
            kind, target, crossing_inversion, path = targets[0]
            inversion ^= crossing_inversion
            chain["crossings"] += len(path)
            if kind == "port":
                chain["end"] = target
                if target != f"scan_out[{port_index}]":
                    chain["errors"].append(f"ends on {target}, not on scan_out[{port_index}]")
                break
            if target in visited:
                chain["errors"].append(f"loops back to {self.name(target)}")
                break
            visited.add(target)
            chain["flops"].append(self.name(target))
            clock = self.clock_port(self.pins(target).get("CLK"))
            chain["clocks"].append(clock)
            output, output_inversion = self.flop_output(target)
            inversion ^= output_inversion
            if output is None:
                chain["errors"].append(f"flop {self.name(target)} has no output net")
                break
            net = output
        chain["length"] = len(chain["flops"])
        chain["inversion"] = inversion
        chain["visited"] = visited
        clocks = sorted({str(clock) for clock in chain["clocks"]})
        chain["clock_ports"] = clocks
        if "None" in clocks:
            unknown = [flop for flop, clock in zip(chain["flops"], chain["clocks"]) if clock is None]
            chain["errors"].append(f"{len(unknown)} flops with no clock port found behind CLK, first {unknown[0]}")
        if len([clock for clock in clocks if clock != "None"]) > 1:
            chain["errors"].append(f"mixes clocks {', '.join(clocks)}")
        if chain["length"] > self.max_length:
            chain["errors"].append(f"{chain['length']} flops, over the limit of {self.max_length}")
        if chain["length"] == 0 and not chain["errors"]:
            chain["errors"].append("holds no flop")
        return chain


def chain_ports(flat):
    """Indices of scan_in and scan_out bits of the top."""
    ins = sorted(int(bit[8:-1]) for bit in flat.top_ports if re.fullmatch(r"scan_in\[\d+\]", bit))
    outs = sorted(int(bit[9:-1]) for bit in flat.top_ports if re.fullmatch(r"scan_out\[\d+\]", bit))
    return ins, outs


# ------------------------------------------------------------------------------
# Stimulus and expected response
# ------------------------------------------------------------------------------

def stimulus(chains_count, cap):
    """Per chain k, the bits driven in each cycle: 0011 repeated over cap + 8
    cycles, then zeros with a single 1 (the walking one) at a place that
    differs by chain, and 0011 again at the end."""
    fill = cap + 8
    walk = fill + 4
    total = walk + chains_count + cap + 24
    streams = []
    for chain in range(chains_count):
        bits = []
        for cycle in range(total):
            if cycle < fill:
                bits.append("0011"[cycle % 4])
            elif cycle >= total - 16:
                bits.append("0011"[cycle % 4])
            else:
                bits.append("1" if cycle == walk + chain else "0")
        streams.append("".join(bits))
    return streams, total


def measure(stream, observed, max_lag):
    """(lag, inversion) with which observed equals the stream delayed, or None."""
    total = len(stream)
    for lag in range(0, max_lag + 1):
        for inversion in (0, 1):
            good = True
            for cycle in range(lag, total):
                want = stream[cycle - lag]
                if inversion:
                    want = "1" if want == "0" else "0"
                if observed[cycle] != want:
                    good = False
                    break
            if good:
                return lag, inversion
    return None


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def bench_text(level, module, ports, clocks, chains_count, total, period_ns):
    """A bench of the level's module: clocks, scan_en and test_mode at 1,
    resets inactive, other inputs 0; scan_in from stimulus.mem; scan_out
    printed at every falling edge before the next bits are driven."""
    half = period_ns / 2.0
    lines = [
        "// Generated by scripts/scan_shift.py: scan shift bench of " + level,
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  reg [{chains_count - 1}:0] stim [0:{total - 1}];",
        f"  reg [{chains_count - 1}:0] scan_in_r;",
        f"  wire [{chains_count - 1}:0] scan_out_w;",
        "  reg shift_clk;",
        "  integer cycle;",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.port_bits(port))
        if port == "scan_in":
            connections.append(f"    .scan_in(scan_in_r)")
        elif port == "scan_out":
            connections.append(f"    .scan_out(scan_out_w)")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] out_{port};")
            connections.append(f"    .{port}(out_{port})")
        elif port in clocks:
            connections.append(f"    .{port}(shift_clk)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"    .{port}({width}'b" + "1" * width + ")")
        elif re.search(r"rst_n$|resetn$|_n$", port):
            connections.append(f"    .{port}({width}'b" + "1" * width + ")")
        else:
            connections.append(f"    .{port}({width}'b0)")
    lines += [
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "  initial begin",
        "    shift_clk = 1'b0;",
        f"    forever #{half:g} shift_clk = ~shift_clk;",
        "  end",
        "  initial begin",
        "    $readmemb(\"stimulus.mem\", stim);",
        f"    scan_in_r = {chains_count}'b0;",
        f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
        "      @(negedge shift_clk);",
        "      $display(\"S %0d %b\", cycle, scan_out_w);",
        "      scan_in_r = stim[cycle];",
        "    end",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def support_models(flat_cells, used_cells):
    """Verilog for the cells that Liberty leaves without a model: clock gates
    (latch on the low phase, as the kit's cell) and physical-only cells."""
    text = ["// Generated by scripts/scan_shift.py: models that read_liberty does not write"]
    for cell in sorted(used_cells):
        if cell in flat_cells:
            continue
        if CLOCK_GATE.match(cell):
            text += [
                f"module {cell} (GCLK, ENA, SE, CLK);",
                "  output GCLK;",
                "  input ENA, SE, CLK;",
                "  reg enable_latched;",
                "  /* verilator lint_off LATCH */",
                "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;",
                "  /* verilator lint_on LATCH */",
                "  assign GCLK = CLK & enable_latched;",
                "endmodule",
            ]
        elif PHYSICAL.match(cell):
            text += [f"module {cell} ();", "endmodule"]
    return "\n".join(text) + "\n"


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def used_cells(modules):
    return {cell for module in modules.values() for cell, name, pins, line in module.instances
            if cell not in modules}


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "stimulus.mem", "scan_shift_tb.v", "support_cells.v", "files.f", "sim.log"):
        (out / stale).unlink(missing_ok=True)
    for path in args.netlist + args.models:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    try:
        modules = scan_netlist.read_netlists(args.netlist)
        if args.top not in modules:
            fail(f"no module {args.top} in {', '.join(args.netlist)}")
        cells = scan_netlist.read_models(args.models)
        support = support_models(cells, used_cells(modules))
        support_path = out / "support_cells.v"
        support_path.write_text(support)
        cells.update(scan_netlist.read_models([support_path]))
        flat = scan_netlist.Flat(modules, cells, args.top)
    except scan_netlist.NetlistError as error:
        fail(str(error))

    ins, outs = chain_ports(flat)
    if not ins or ins != list(range(len(ins))) or ins != outs:
        fail(f"scan ports of {args.top}: scan_in bits {ins[:1]}..{ins[-1:]}, scan_out bits {outs[:1]}..{outs[-1:]}")
    tracer = Chains(flat, args.max_length)
    chains = [tracer.trace(index) for index in ins]

    # Every flop on exactly one chain
    on_chain = {}
    for chain in chains:
        for index in chain["visited"]:
            on_chain.setdefault(index, []).append(chain["index"])
    errors = []
    scan_flops = [index for index in range(len(flat.leaves))
                  if tracer.is_scan_flop(index) and not tracer.is_spare_flop(index)]
    plain_flops = [index for index in range(len(flat.leaves)) if tracer.is_plain_flop(index)]
    off_chain = [index for index in scan_flops if index not in on_chain]
    shared = [index for index, where in on_chain.items() if len(where) > 1]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, first {tracer.name(off_chain[0])}")
    if shared:
        errors.append(f"{len(shared)} flops on several chains, first {tracer.name(shared[0])}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {tracer.name(plain_flops[0])} "
                      f"({tracer.cell(plain_flops[0])})")
    for chain in chains:
        for error in chain["errors"]:
            errors.append(f"chain {chain['index']}: {error}")

    clocks = sorted({clock for chain in chains for clock in chain["clock_ports"] if clock != "None"})
    module = modules[args.top]
    clock_inputs = [port for port in module.ports
                    if module.directions[port] == "input" and port in (args.clock or clocks)]
    if not clock_inputs:
        errors.append("no clock port found")

    print(f"scan-shift: {args.level}: {len(flat.leaves)} cells, {len(scan_flops)} scan flops, "
          f"{len(chains)} chains, clocks {', '.join(clock_inputs) or 'none'} at {args.period_ns:g} ns")
    for chain in chains:
        state = "ok" if not chain["errors"] else "FAULT"
        print(f"  chain {chain['index']:2d}  {chain['length']:4d} flops  clock {'/'.join(chain['clock_ports']) or '-':8s}"
              f"  {chain['inversion'] and 'inverting' or 'same    '}  {chain['crossings']:3d} buffers  {state}")

    cap = max([args.max_length] + [chain["length"] for chain in chains])
    streams, total = stimulus(len(chains), cap)
    rows = []
    for cycle in range(total):
        rows.append("".join(streams[k][cycle] for k in reversed(range(len(chains)))))
    (out / "stimulus.mem").write_text("\n".join(rows) + "\n")
    (out / "scan_shift_tb.v").write_text(bench_text(args.level, module, module.ports, clock_inputs,
                                                     len(chains), total, args.period_ns))
    record = {
        "level": args.level,
        "netlists": args.netlist,
        "cells": len(flat.leaves),
        "scan_flops": len(scan_flops),
        "cap": cap,
        "cycles": total,
        "max_length": args.max_length,
        "structural_errors": errors,
        "chains": [{key: chain[key] for key in ("index", "length", "inversion", "clock_ports", "end", "errors")}
                   for chain in chains],
        "streams": streams,
    }
    (out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    for error in errors:
        print(f"scan-shift: {error}")
    print(f"scan-shift: structure {'has ' + str(len(errors)) + ' faults' if errors else 'passes'}; "
          f"bench of {total} shift cycles in {out}")
    return 0


def judge(args):
    out = Path(args.out)
    record_path = out / "chains.json"
    if not record_path.is_file():
        fail(f"no {record_path}: run prepare first")
    record = json.loads(record_path.read_text())
    log_path = Path(args.log)
    if args.sim_status != 0:
        for path in (out / "build.log", log_path):
            if path.is_file():
                print(f"--- last lines of {path}")
                print("\n".join(path.read_text(errors="replace").splitlines()[-15:]))
        fail(f"the simulation exited with status {args.sim_status}"
             + (" (time-out)" if args.sim_status == 124 else ""))
    if not log_path.is_file():
        fail(f"no simulation log {log_path}")
    count = len(record["chains"])
    total = record["cycles"]
    observed = [None] * total
    done = False
    unparsed = []
    for line in log_path.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"S (\d+) ([01xXzZ]+)", line.strip())
        if match:
            cycle, bits = int(match[1]), match[2].lower()
            if len(bits) != count or cycle >= total or observed[cycle] is not None:
                unparsed.append(line)
                continue
            observed[cycle] = bits
        elif line.strip() == "SCAN SHIFT DONE":
            done = True
        elif re.match(r"^- (S i m u l a t i o n|Verilator:|scan_shift_tb\.v:\d+: Verilog \$finish)|^\s*$", line):
            continue
        elif re.match(r"^\S+\.(s?v|vh?):\d+: warning: ", line):
            continue
        else:
            unparsed.append(line)
    if unparsed:
        fail(f"{len(unparsed)} lines of {log_path} not understood, first: {unparsed[0]!r}")
    if not done:
        fail(f"the bench did not finish ({log_path} has no SCAN SHIFT DONE)")
    missing = [cycle for cycle in range(total) if observed[cycle] is None]
    if missing:
        fail(f"{len(missing)} shift cycles missing from {log_path}, first {missing[0]}")

    errors = list(record["structural_errors"])
    print(f"scan-shift: {record['level']}: {count} chains, {total} shift cycles simulated")
    for chain in record["chains"]:
        k = chain["index"]
        stream = record["streams"][k]
        seen = "".join(observed[cycle][count - 1 - k] for cycle in range(total))
        found = measure(stream, seen, record["cap"] + 40)
        length, inversion = chain["length"], chain["inversion"]
        if found is None:
            first = None
            for cycle in range(length, total):
                want = stream[cycle - length]
                if inversion:
                    want = "1" if want == "0" else "0"
                if seen[cycle] != want:
                    first = (cycle, seen[cycle], want)
                    break
            detail = f"first difference at cycle {first[0]}: {first[1]} for {first[2]}" if first else ""
            errors.append(f"chain {k}: scan_out shows the pattern at no length ({detail})")
            print(f"  chain {k:2d}  structure {length:4d}  shifted   ----  FAULT")
            continue
        lag, polarity = found
        state = "ok"
        if lag != length:
            errors.append(f"chain {k}: shifts through {lag} flops, the netlist has {length}")
            state = "FAULT"
        if polarity != inversion:
            errors.append(f"chain {k}: polarity {'inverted' if polarity else 'same'} against the netlist's "
                          f"{'inverted' if inversion else 'same'}")
            state = "FAULT"
        if chain["errors"]:
            state = "FAULT"
        print(f"  chain {k:2d}  structure {length:4d}  shifted {lag:4d}  "
              f"{'inverted' if polarity else 'same    '}  {state}")
    for error in errors:
        print(f"scan-shift: {error}")
    if errors:
        print(f"scan-shift: {record['level']}: {len(errors)} faults")
        print(FAIL_LINE)
        return 1
    lengths = [chain["length"] for chain in record["chains"]]
    print(f"scan-shift: {record['level']}: {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops, all shift the pattern with their length and polarity")
    print(PASS_LINE)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist: trace, bench and verdict")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the bench")
    first.add_argument("--level", required=True)
    first.add_argument("--top", help="top module (default: the level)")
    first.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
    first.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    first.add_argument("--out", required=True)
    first.add_argument("--max-length", type=int, default=600)
    first.add_argument("--period-ns", type=float, default=10.0)
    first.add_argument("--clock", nargs="*", help="clock ports (default: those behind the flops)")
    second = commands.add_parser("judge", help="check the simulation against the chains")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--sim-status", type=int, default=0)
    args = parser.parse_args()
    if args.command == "prepare":
        args.top = args.top or args.level
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
