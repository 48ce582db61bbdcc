#!/usr/bin/env python3
# ==============================================================================
#  report_figure.py  One figure of a sign-off run's report
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Prints one figure of a sign-off run, and fails where the run has none.")
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("figure", help="such as power_mw")
    args = parser.parse_args()

    path = Path(args.run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"report_figure: {path}: {error}")
    value = report.get("figures", {}).get(args.figure)
    if not isinstance(value, (int, float)):
        sys.exit(f"report_figure: {path} has no {args.figure} (verdict {report.get('verdict')})")
    print(f"{Path(args.run).name:24s} {args.figure} {value:.3f}")


if __name__ == "__main__":
    main()
