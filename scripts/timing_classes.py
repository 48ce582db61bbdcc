#!/usr/bin/env python3
# ==============================================================================
#  timing_classes.py  Endpoint slack of a sign-off run by path class
# ==============================================================================

"""Group the endpoint slacks that a sign-off run's timer wrote
(RUN/timing/MODE/CORNER/sta.tsv) into the path classes of the speed grade's
timing plan, and print for each class its worst slack, its endpoints and
those that miss. The first class whose start and end patterns match takes
an endpoint. A line that can't be read, or an endpoint that no class takes,
fails the script."""

import argparse
import re
import sys
from pathlib import Path

PORT = r"[a-z_]+(\[\d+\])?"

# Classes of each level: name, start pattern, end pattern
CLASSES = {
    "mlse_group": [
        ("add-compare-select loop", r"u_trellis\.(pm_q|acs_first)", r"u_trellis\.pm_q"),
        ("branch metrics and neighbour decisions", r"u_trellis\.", r"u_trellis\."),
        ("table fan-out to trellises", r"u_tables\.", r"u_trellis\."),
        ("table registers", r".", r"u_tables\."),
        ("survivor store and traceback", r".", r"u_traceback|u_survivors"),
        ("reorder buffer", r".", r"u_reorder"),
        ("ports", r".", r"."),
    ],
    "mlse_window": [
        ("LMS update and table memory", r".", r"u_lms"),
        ("input stage and window buffer", r".", r"u_input|u_buffer"),
        ("readers and sample channels", r"u_reader", r"."),
        ("readers and sample channels", r".", r"u_reader"),
        ("control", r".", r"u_control|^[a-z_]+_q(\[\d+\])?\$"),
        ("ports", r".", r"."),
    ],
    "mlse_slice": [
        ("register file reads", r".", r"u_regs\."),
        ("statistics counters", r".", r"u_stats\."),
        ("merge and east outputs", r".", r"u_merge|^out_"),
        ("AXI slave and crossing", r".", r"u_axi|^s_axi"),
        ("partition boundaries", r"^u_(group\d|window)/", r"."),
        ("partition boundaries", r".", r"^u_(group\d|window)/"),
        ("west inputs", r"^in_", r"."),
        ("other top logic", r".", r"."),
    ],
}


def read_slacks(path, side):
    slacks = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: a slack line with {len(fields)} fields")
            if fields[1] != side:
                continue
            slacks.append((float(fields[4]), fields[5], fields[6]))
    if not slacks:
        raise ValueError(f"{path}: no {side} slack lines")
    return slacks


def classify(level, slacks):
    table = {}
    for slack, end, start in slacks:
        for name, start_pattern, end_pattern in CLASSES[level]:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                worst, count, missing = table.get(name, (slack, 0, 0))
                table[name] = (min(worst, slack), count + 1, missing + (slack < 0))
                break
        else:
            raise ValueError(f"no class takes the endpoint {end} (from {start})")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--hold", action="store_true", help="hold slack instead of setup")
    args = parser.parse_args()

    facts = Path(args.run) / "timing" / args.mode / args.corner / "sta.tsv"
    try:
        table = classify(args.level, read_slacks(facts, "min" if args.hold else "max"))
    except (OSError, ValueError) as error:
        print(f"timing-classes: {error}")
        return 1

    check = "hold" if args.hold else "setup"
    print(f"{args.level} {check} {args.mode} {args.corner} ({facts})")
    print(f"  {'class':42s} {'worst (ps)':>10s} {'endpoints':>10s} {'missing':>8s}")
    for name, (worst, count, missing) in sorted(table.items(), key=lambda item: item[1][0]):
        print(f"  {name:42s} {worst * 1000:10.1f} {count:10d} {missing:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
