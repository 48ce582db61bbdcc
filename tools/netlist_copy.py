#!/usr/bin/env python3
# ==============================================================================
#  netlist_copy.py  Netlist copy without scan outputs and physical cells
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def statements(text):
    """The netlist cut into statements, each with its closing semicolon or keyword."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pieces = re.split(r"(;|\bendmodule\b)", text)
    for body, end in zip(pieces[0::2], pieces[1::2] + [""]):
        if body.strip() or end:
            yield body.strip(), end


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist, turning ports into wires and dropping cells.")
    parser.add_argument("--remove-port", action="append", default=[], help="output port that becomes an inner wire")
    parser.add_argument("--drop-cells", action="append", default=[], help="pattern of cell names to leave out")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    kept, removed, dropped = [], set(), 0
    for body, end in statements(Path(args.source).read_text()):
        header = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", body, re.S)
        if header:
            ports = [port.strip() for port in header[2].split(",") if port.strip()]
            removed |= {port for port in ports if port in args.remove_port}
            ports = [port for port in ports if port not in args.remove_port]
            body = f"module {header[1]} (" + ",\n    ".join(ports) + ")"
        declaration = re.match(r"output\s+(\[[^\]]*\]\s*)?(\S+)$", body)
        if declaration and declaration[2] in args.remove_port:
            body = f"wire {declaration[1] or ''}{declaration[2]}"
        instance = re.match(r"(\\?\S+)\s+(\\\S+|\w+)\s*\(", body)
        if instance and not body.startswith(("module", "input", "output", "inout", "wire", "assign")):
            if any(fnmatch.fnmatchcase(instance[1], pattern) for pattern in args.drop_cells):
                dropped += 1
                continue
        kept.append(body + ("\n" if end == "endmodule" else "") + end)

    missing = set(args.remove_port) - removed
    if missing:
        sys.exit(f"netlist_copy: no port {', '.join(sorted(missing))} in {args.source}")
    Path(args.target).write_text("\n".join(kept) + "\n")
    print(f"netlist_copy: {len(removed)} ports made wires, {dropped} cells left out")


if __name__ == "__main__":
    main()
