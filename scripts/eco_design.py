#!/usr/bin/env python3
# ==============================================================================
#  eco_design.py  Design description of a patched copy
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

# Keys whose paths the copy may hold
PATH_KEYS = [("files",), ("inc",), ("model",), ("bench", "files"), ("bench", "inc"), ("bench", "data")]


def rewrite(value, root):
    if isinstance(value, list):
        return [rewrite(item, root) for item in value]
    if isinstance(value, str) and (root / value).exists():
        return str(root / value)
    return value


def main():
    parser = argparse.ArgumentParser(description="Points a copy's design.json at the copy's own files.")
    parser.add_argument("root", help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()

    root = Path(args.root)
    path = root / "design.json"
    design = json.load(open(path))
    moved = 0
    for keys in PATH_KEYS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key) or {}
        if keys[-1] not in holder or holder[keys[-1]] is None:
            continue
        before = json.dumps(holder[keys[-1]])
        holder[keys[-1]] = rewrite(holder[keys[-1]], root)
        moved += before != json.dumps(holder[keys[-1]])

    # Every RTL file must come from the copy, or the patch missed the tree
    outside = [name for name in design["files"] if not name.startswith(str(root) + "/")]
    if outside:
        print(f"eco_design: RTL files outside the copy: {', '.join(outside)}")
        return 1
    json.dump(design, open(path, "w"), indent=2)
    print(f"eco_design: {path} names the copy's files ({moved} keys changed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
