#!/usr/bin/env python3
# ==============================================================================
#  run_bench.py  Runs the testbench once for each plusarg entry
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\$error|\$fatal")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def main():
    parser = argparse.ArgumentParser(description="Runs a built bench for each plusarg entry of design.json.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True, help="folder for one log a run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        command = [str(Path(args.binary).resolve()), *plusargs.split(), f"+period_ns={period}"]
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n", -1
        (logs / f"{name}.log").write_text(text)
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        good = code == 0 and last.strip() == "BENCH PASS" and not FAILURE.search(text)
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:40s} {time.time() - start:6.1f} s  {'' if good else last[:80]}")

    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
