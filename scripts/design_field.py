#!/usr/bin/env python3
# ==============================================================================
#  design_field.py  One field of a design description, for make
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Prints a field of design.json: lists as words, or one entry a line.")
    parser.add_argument("design", help="design.json or designs/NAME.json")
    parser.add_argument("field", help="dotted key, such as files or bench.plusargs")
    parser.add_argument("--lines", action="store_true", help="one list entry a line")
    args = parser.parse_args()

    value = json.load(open(args.design))
    for key in args.field.split("."):
        if not isinstance(value, dict) or key not in value:
            sys.exit(f"design_field: {args.design} has no {args.field}")
        value = value[key]
    if value is None:
        return
    if isinstance(value, list):
        print(("\n" if args.lines else " ").join(str(item) for item in value))
    else:
        print(value)


if __name__ == "__main__":
    main()
