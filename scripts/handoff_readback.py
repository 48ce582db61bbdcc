#!/usr/bin/env python3
# ==============================================================================
#  handoff_readback.py  Hand-off views read back against each other
# ==============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

CORNERS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
SRAM_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32")
LABEL_DATATYPE = 2
METAL_DATATYPES = (0, 251)


class ReadbackError(Exception):
    pass


def say(message):
    print(f"handoff-readback: {message}")


def need(path, what):
    if not path.is_file():
        raise ReadbackError(f"missing {what}: {path}")
    return path


# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

def read_lef(path, level):
    """Size and pins of the level's macro: {name: {direction, use, rects: [(layer, box)]}}."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(need(path, "abstract LEF").read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != level:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
        elif words[0] == "OBS":
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ReadbackError(f"{path}:{number}: unreadable RECT")
            pin["rects"].append((layer, box))
    if size is None:
        raise ReadbackError(f"{path}: no MACRO {level} with a SIZE")
    if not pins:
        raise ReadbackError(f"{path}: MACRO {level} has no pins")
    return size, pins


# ------------------------------------------------------------------------------
# Liberty timing view
# ------------------------------------------------------------------------------

def read_liberty(path, level):
    """Cell name, nominal voltage, bit pins with directions and the clock pin's insertion delay."""
    text = need(path, "Liberty view").read_text()
    library = re.search(r'^library\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    if not library or not voltage:
        raise ReadbackError(f"{path}: no library name or nom_voltage")
    if cells != [level]:
        raise ReadbackError(f"{path}: cells {cells}, expected exactly one named {level}")

    widths = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text, re.M):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        widths[name] = (int(bit_from.group(1)), int(bit_to.group(1)))

    pins = {}
    bus_direction = None
    for match in re.finditer(r'^(\s*)(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        kind, name = match.group(2), match.group(3)
        after = text[match.end():match.end() + 400]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", after, re.M)
        if kind == "bus":
            bus_direction = direction.group(1) if direction else None
            continue
        pins[name] = direction.group(1) if direction else bus_direction
    for name, direction in pins.items():
        if direction is None:
            raise ReadbackError(f"{path}: pin {name} has no direction")

    insertion = None
    clock = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if clock:
        tree = re.search(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([^\"]+)\"",
                         clock.group(1))
        if tree:
            values = [float(value) for value in tree.group(1).split(",")]
            insertion = values[len(values) // 2]
    return {"library": library.group(1), "voltage": float(voltage.group(1)), "pins": pins,
            "widths": widths, "insertion": insertion}


# ------------------------------------------------------------------------------
# views: LEF against Liberty, corners against each other
# ------------------------------------------------------------------------------

def check_views(handoff, level, wrapper):
    folder = handoff / level
    size, lef_pins = read_lef(folder / f"{level}.lef", level)
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    say(f"{level}: LEF {size[0]:g} x {size[1]:g} um, {len(signal_pins)} signal pins, supplies {' '.join(supplies)}")
    faults = []
    if supplies != ["VDD", "VSS"]:
        faults.append(f"supply pins {supplies}, expected VDD and VSS")
    outside = [(name, layer, rect) for name, pin in sorted(lef_pins.items()) for layer, rect in pin["rects"]
               if rect[0] < 0 or rect[1] < 0 or rect[2] > size[0] or rect[3] > size[1]]
    for name, layer, rect in outside[:5]:
        faults.append(f"pin {name}: {layer} shape {rect} reaches past the macro's SIZE")
    if len(outside) > 5:
        faults.append(f"{len(outside) - 5} more pin shapes past the macro's SIZE")

    views = {}
    for corner, volts in CORNERS.items():
        view = read_liberty(folder / f"{level}_{corner}.lib", level)
        views[corner] = view
        if abs(view["voltage"] - volts) > 1e-6:
            faults.append(f"{corner} view: nom_voltage {view['voltage']:g} V, the {corner} corner is {volts:g} V")
        for name in sorted(set(view["pins"]) - set(signal_pins)):
            faults.append(f"{corner} view: {name} is in Liberty, not in the LEF")
        for name in sorted(set(signal_pins) - set(view["pins"])):
            faults.append(f"{corner} view: {name} is in the LEF, not in Liberty")
        for name in sorted(set(view["pins"]) & set(signal_pins)):
            if view["pins"][name] != signal_pins[name]["direction"]:
                faults.append(f"{corner} view: {name} is {view['pins'][name]} in Liberty, "
                              f"{signal_pins[name]['direction']} in the LEF")
        say(f"{level}: {corner} view {view['library']}, {view['voltage']:g} V, {len(view['pins'])} pins, "
            f"clk insertion {view['insertion']} ps")

    insertions = [views[corner]["insertion"] for corner in ("fast", "typical", "slow")]
    if None in insertions:
        faults.append("a view has no clock tree arc on clk")
    elif not insertions[0] < insertions[1] < insertions[2]:
        faults.append("clk insertion delay is not fast < typical < slow: "
                      + ", ".join(f"{value:g}" for value in insertions) + " ps")

    if wrapper:
        write_wrapper(wrapper, level, views["slow"], signal_pins)
    return faults


def write_wrapper(path, level, view, signal_pins):
    """One instance of the level whose ports are its own, for a timing session on the model."""
    buses = {}
    singles = []
    for name in sorted(signal_pins):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    declarations = []
    connections = []
    for name in singles:
        declarations.append(f"  {signal_pins[name]['direction']} {name};")
        connections.append(f"    .{name}({name})")
    for name, bits in sorted(buses.items()):
        direction = signal_pins[f"{name}[{bits[0]}]"]["direction"]
        declarations.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
        connections.append(f"    .{name}({name})")
    ports = ", ".join(singles + sorted(buses))
    lines = [f"// Generated by scripts/handoff_readback.py from the {level} views",
             f"module {level}_readback ({ports});", *declarations, "",
             f"  {level} u_{level} (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# gds: stream against the LEF
# ------------------------------------------------------------------------------

def check_gds(handoff, level):
    import klayout.db as db

    folder = handoff / level
    size, lef_pins = read_lef(folder / f"{level}.lef", level)
    layout = db.Layout()
    layout.read(str(need(folder / f"{level}.gds", "GDS")))
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}, expected exactly one named {level}"]
    top = layout.top_cells()[0]
    unit = layout.dbu

    box = top.dbbox()
    expected = db.DBox(0, 0, size[0], size[1])
    say(f"{level}: GDS outline {box}, LEF {expected}")
    if abs(box.left) > unit or abs(box.bottom) > unit or abs(box.right - size[0]) > unit \
            or abs(box.top - size[1]) > unit:
        faults.append(f"GDS outline {box} differs from the LEF's {expected}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    placeholders = [name for name in empty if name in SRAM_MASTERS]
    if placeholders:
        say(f"{level}: note: the SRAM cells {' '.join(placeholders)} are empty, as the kit's SRAMs have no layout")
    others = [name for name in empty if name not in SRAM_MASTERS]
    if others:
        faults.append(f"{len(others)} empty cells in the GDS, first {others[:5]}")

    labels = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in top.shapes(layer_index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((info.layer, shape.text_pos.to_dtype(unit)))

    metal_numbers = {f"M{index}": index * 10 if index > 1 else 19 for index in range(1, 10)}
    checked = 0
    for name, pin in sorted(lef_pins.items()):
        found = labels.get(name, [])
        pin_layers = {metal_numbers.get(layer) for layer, _ in pin["rects"]}
        if not any(number in pin_layers for number, _ in found):
            faults.append(f"pin {name}: no label on its layer in the GDS")
        elif pin["use"] not in ("POWER", "GROUND"):
            inside = any(number == metal_numbers.get(layer) and
                         rect[0] - unit <= point.x <= rect[2] + unit and rect[1] - unit <= point.y <= rect[3] + unit
                         for number, point in found for layer, rect in pin["rects"])
            if not inside:
                faults.append(f"pin {name}: label outside the LEF's pin shape")
        for layer, rect in pin["rects"]:
            number = metal_numbers.get(layer)
            if number is None:
                faults.append(f"pin {name}: unknown layer {layer}")
                continue
            box = db.DBox(*rect).to_itype(unit)
            drawn = db.Region()
            for datatype in METAL_DATATYPES:
                index = layout.find_layer(number, datatype)
                if index is not None:
                    drawn.insert(top.begin_shapes_rec_touching(index, box))
            if not (db.Region(box) - drawn).is_empty():
                faults.append(f"pin {name}: {layer} shape {rect} not fully drawn in the GDS")
            checked += 1
    for name in sorted(set(labels) - set(lef_pins)):
        faults.append(f"label {name} in the GDS names no LEF pin")
    say(f"{level}: {len(lef_pins)} LEF pins, {checked} pin shapes against the GDS, {len(labels)} labels")
    return faults


# ------------------------------------------------------------------------------
# damage: bad copies of a hand-off for the check's own cases
# ------------------------------------------------------------------------------

def damage(source, target, case, level):
    if target.exists():
        shutil.rmtree(target)
    for folder in sorted(path for path in source.iterdir() if path.is_dir() and path.name != "work"):
        (target / folder.name).mkdir(parents=True)
        for file in folder.iterdir():
            (target / folder.name / file.name).symlink_to(file.resolve())
    folder = target / level

    def replace(name, text):
        path = folder / name
        path.unlink()
        path.write_text(text)

    if case == "lef_pin":
        text = (source / level / f"{level}.lef").read_text()
        pin = re.search(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)
        replace(f"{level}.lef", text[:pin.start()] + text[pin.end():])
        say(f"{case}: LEF pin {pin.group(1)} of {level} removed")
    elif case == "fast_is_slow":
        text = (source / level / f"{level}_slow.lib").read_text()
        replace(f"{level}_fast.lib", text.replace(f"{level}_slow", f"{level}_fast"))
        say(f"{case}: the fast view of {level} is the slow one renamed")
    elif case == "cell_name":
        for corner in CORNERS:
            text = (source / level / f"{level}_{corner}.lib").read_text()
            replace(f"{level}_{corner}.lib", re.sub(rf'cell\s*\(\s*"{level}"', f'cell ("{level}_old"', text))
        say(f"{case}: the Liberty cell of {level} renamed {level}_old")
    elif case == "gds_shift":
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(source / level / f"{level}.gds"))
        layout.top_cells()[0].transform(db.DTrans(db.DVector(0.0, 1.0)))
        (folder / f"{level}.gds").unlink()
        layout.write(str(folder / f"{level}.gds"))
        say(f"{case}: the GDS of {level} moved 1 um north")
    else:
        raise ReadbackError(f"unknown case {case}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("--handoff", type=Path, required=True)
    views.add_argument("--level", required=True)
    views.add_argument("--wrapper")
    gds = commands.add_parser("gds")
    gds.add_argument("--handoff", type=Path, required=True)
    gds.add_argument("--level", required=True)
    bad = commands.add_parser("damage")
    bad.add_argument("--handoff", type=Path, required=True)
    bad.add_argument("--out", type=Path, required=True)
    bad.add_argument("--case", required=True)
    bad.add_argument("--level", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "damage":
            damage(arguments.handoff, arguments.out, arguments.case, arguments.level)
            return 0
        if arguments.command == "views":
            faults = check_views(arguments.handoff, arguments.level, arguments.wrapper)
        else:
            faults = check_gds(arguments.handoff, arguments.level)
    except (ReadbackError, OSError, ValueError, AttributeError) as error:
        faults = [f"{type(error).__name__}: {error}"]
    for fault in faults[:40]:
        say(f"{arguments.level}: {fault}")
    if len(faults) > 40:
        say(f"{arguments.level}: {len(faults) - 40} more faults")
    verdict = "FAIL" if faults else "PASS"
    print(f"HANDOFF {arguments.command.upper()} {arguments.level} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
