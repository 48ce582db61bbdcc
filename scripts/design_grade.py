#!/usr/bin/env python3
# ==============================================================================
#  design_grade.py  Design descriptions of the faster grades
# ==============================================================================

"""Write each level's 900 MHz and 1000 MHz design descriptions from its
800 MHz one, or with --check fail where a committed one differs from what
it would write. Only the clock periods differ between the grades."""

import argparse
import json
import sys
from pathlib import Path

LEVELS = {
    "design.json": "mlse_slice",
    "designs/mlse_window.json": "mlse_window",
    "designs/mlse_group.json": "mlse_group",
}

GRADES = {
    "900mhz": {"clk": 1.111, "axi_clk": 2.222},
    "1000mhz": {"clk": 1.0, "axi_clk": 2.0},
}


def graded(text, grade):
    periods = GRADES[grade]
    design = json.loads(text)
    ports = [clock["port"] for clock in design["clocks"]]
    missing = [port for port in ports if port not in periods]
    if missing:
        raise ValueError(f"no {grade} period for clock {', '.join(missing)}")
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    indent = len(text.split("\n")[1]) - len(text.split("\n")[1].lstrip())
    return json.dumps(design, indent=indent) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--one", nargs=2, metavar=("SOURCE", "TARGET"),
                        help="write one file's description at --grade, such as a patched copy's")
    parser.add_argument("--grade", default="900mhz", choices=sorted(GRADES), help="grade of --one")
    args = parser.parse_args()
    root = Path(args.root)

    if args.one:
        source, target = (Path(name) for name in args.one)
        try:
            target.write_text(graded(source.read_text(), args.grade))
        except (OSError, ValueError, KeyError) as error:
            print(f"design-grade: {source}: {error}")
            return 1
        print(f"design-grade: wrote {target}")
        return 0

    stale = []
    for source, level in LEVELS.items():
        for grade in GRADES:
            target = f"designs/{level}_{grade}.json"
            try:
                text = graded((root / source).read_text(), grade)
            except (OSError, ValueError, KeyError) as error:
                print(f"design-grade: {source}: {error}")
                return 1
            path = root / target
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(target)
            else:
                path.write_text(text)
                print(f"design-grade: wrote {target}")
    for target in stale:
        print(f"design-grade: {target} differs from its 800 MHz description")
    if args.check:
        print("design-grade: " + ("FAIL" if stale else "PASS"))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
