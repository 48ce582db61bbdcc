#!/usr/bin/env python3
# ==============================================================================
#  reset_check.py  File list and verdict of the four-state reset check
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser(description="File list and verdict of the four-state reset check")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("--rtl", nargs="+", required=True)
    files.add_argument("--models", nargs="*", default=[])
    files.add_argument("--bench", required=True)
    files.add_argument("--root", help="folder of a copy that holds rtl/")
    files.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--expect-unknown", help="the output that a deliberate bug leaves unknown")
    args = parser.parse_args()
    return write_files(args) if args.command == "files" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
