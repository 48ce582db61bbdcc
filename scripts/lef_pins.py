#!/usr/bin/env python3
# ==============================================================================
#  lef_pins.py  Outline and pin shapes of abstracts against a release
# ==============================================================================
"""Usage:
    lef_pins.py write LEF... > TABLE        outline and pin shapes as a table
    lef_pins.py compare TABLE LEF...        fails on any outline or pin that differs
"""

import re
import sys
from pathlib import Path

HEADER = "# macro\tpin\tdirection\tlayer\tx0\ty0\tx1\ty1"


def fail(message):
    print(f"lef_pins: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    """Rows of (macro, pin, direction, layer, x0, y0, x1, y1); SIZE as pin '(outline)'."""
    rows = []
    macro = pin = direction = layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and macro:
            if len(words) < 4 or words[2] != "BY":
                fail(f"{path}:{number}: unparsed SIZE")
            rows.append((macro, "(outline)", "-", "-", "0", "0", coordinate(words[1]), coordinate(words[3].rstrip(";"))))
        elif keyword == "PIN" and macro:
            pin, direction, layer = words[1], "-", None
        elif keyword == "DIRECTION" and pin:
            direction = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER" and pin and not in_obs:
            layer = words[1]
        elif keyword == "RECT" and pin and not in_obs:
            numbers = [word for word in words[1:] if word != ";"]
            if layer is None or len(numbers) != 4 or not all(re.fullmatch(r"-?[\d.]+", n) for n in numbers):
                fail(f"{path}:{number}: unparsed RECT")
            rows.append((macro, pin, direction, layer, *[coordinate(n) for n in numbers]))
        elif keyword == "END" and len(words) > 1:
            if pin and words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
                in_obs = False
        elif keyword == "END" and in_obs:
            in_obs = False
    if not any(row[1] == "(outline)" for row in rows):
        fail(f"{path}: no MACRO with a SIZE")
    return rows


def coordinate(text):
    return ("%.4f" % float(text)).rstrip("0").rstrip(".")


def key(row):
    return tuple(row)


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("write", "compare"):
        fail(__doc__.strip())

    if sys.argv[1] == "write":
        print(HEADER)
        for path in sys.argv[2:]:
            for row in sorted(read_lef(path), key=key):
                print("\t".join(row))
        return

    table = Path(sys.argv[2])
    released = set()
    for number, line in enumerate(table.read_text().splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{table}:{number}: {len(fields)} fields")
        try:
            released.add((*fields[:4], *[coordinate(n) for n in fields[4:]]))
        except ValueError:
            fail(f"{table}:{number}: unparsed coordinate")
    if not released:
        fail(f"{table}: no rows")

    built = set()
    for path in sys.argv[3:]:
        built.update(read_lef(path))
    macros = {row[0] for row in built}
    released = {row for row in released if row[0] in macros}
    if {row[0] for row in released} != macros:
        fail(f"the table has no rows for {sorted(macros - {row[0] for row in released})}")

    missing = sorted(released - built)
    extra = sorted(built - released)
    for row in missing[:20]:
        print("released, not built: " + " ".join(row))
    for row in extra[:20]:
        print("built, not released: " + " ".join(row))
    pins = len({(row[0], row[1]) for row in built if row[1] != "(outline)"})
    if missing or extra:
        print(f"lef_pins: FAIL, {len(missing)} released and {len(extra)} built shapes differ "
              f"({', '.join(sorted(macros))})")
        sys.exit(1)
    print(f"lef_pins: PASS, {len(macros)} outlines and {pins} pins ({len(built) - len(macros)} shapes) "
          f"as released")


if __name__ == "__main__":
    main()
