#!/usr/bin/env python3
# ==============================================================================
#  check_floorplan.py  Layouts against the floorplan, revision and scan targets
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Targets of the specification, by revision of the outline
TARGETS = {
    "A": {"utilization": 50.0, "channel": 12.0},
    "B": {"utilization": 56.0, "channel": 10.0, "height_share": 0.92},
}
WEST_STRIP = 3.0
CHAIN_LIMIT = 600
PARTITION_TOP_LAYER = 6
SLICE_TOP_LAYER = 7
FACING_DEPTH = 10.0

SRAMS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32")
PARTITIONS = ("mlse_group", "mlse_window")
SETTINGS = ["outline_revision", "group_size", "window_size", "slice_size", "window_origin",
            "group_origins", "pin_pitch", "group_pin_first", "side_pin_limit", "channel_limit",
            "utilization_limit", "macro_halo", "strip_gap", "east_strip", "north_strip",
            "die_area", "core_area", "signal_layers", "clock_layers", "grid_pin_layer",
            "scan_domains", "scan_max", "sync_pattern"]


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

SETTINGS_SCRIPT = r"""
set env(BUILD_DIR) [lindex $argv 0]
source [lindex $argv 1]
source [lindex $argv 2]
foreach name [lrange $argv 3 end] {
  if {[info exists $name]} {
    puts "$name\t[list {*}[set $name]]"
  }
}
"""


def tcl_list(text):
    """Elements of a Tcl list, with braces kept on nested lists."""
    items, depth, current, started = [], 0, "", False
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
        elif char.isspace() and depth == 0:
            if started or current:
                items.append(current)
            current, started = "", False
        else:
            current += char
    if started or current:
        items.append(current)
    return items


def read_settings(setup, build, revision):
    script = Path(build) / ".settings.tcl"
    script.write_text(SETTINGS_SCRIPT)
    output = subprocess.run(
        ["tclsh", str(script), str(build), str(ROOT / "flow/common/pins.tcl"), str(setup)] + SETTINGS,
        capture_output=True, text=True, check=True, env=dict(os.environ, REVISION=revision)).stdout
    script.unlink()
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def numbers(value):
    return [float(item) for item in tcl_list(value)]


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    """Size, class and pin directions and boxes of each macro of a LEF file."""
    name = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "boxes": defaultdict(list)}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = words[1]
        elif words[0] == "RECT" and pin is not None:
            masters[name]["boxes"][pin].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def kit_masters():
    masters = {}
    for flavour in ("R", "L", "SL"):
        read_lef(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef", masters)
    for sram in SRAMS:
        read_lef(PLATFORM / "lef" / f"{sram}.lef", masters)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x), int(count_y),
                               int(step_x) / units, int(step_y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section[1].split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pin = {"net": unescape(head[2]), "layers": [], "boxes": [], "special": "+ SPECIAL" in entry,
               "direction": direction[1] if direction else "INPUT"}
        for layer, x1, y1, x2, y2 in re.findall(
                r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            pin["layers"].append(layer)
            pin["boxes"].append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            pin["x"], pin["y"] = int(placed[1]) / units, int(placed[2]) / units
        design["pins"][unescape(head[1])] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section[1]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section[1].split(" ;\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(head[1])] = terms
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(master):
    """The vertical edge, 'west' or 'east', that holds every signal pin of an SRAM in R0."""
    width = master["size"][0]
    edges = set()
    for pin, boxes in master["boxes"].items():
        if pin in ("VDD", "VSS"):
            continue
        for x1, _, x2, _ in boxes:
            edges.add("west" if x1 < width / 2 else "east")
    return edges.pop() if len(edges) == 1 else None


def facing(master, orient):
    edge = pin_edge(master)
    mirrored = orient in ("FN", "S")
    if edge is None:
        return None
    if mirrored:
        return "east" if edge == "west" else "west"
    return edge


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match[1]) if match else 0


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = defaultdict(list)
        self.figures = {}

    def fail(self, rule, text):
        self.failures[rule].append(text)

    def print(self):
        for name, value in self.figures.items():
            print(f"{self.level}: {name} {value}")
        for rule, texts in sorted(self.failures.items()):
            for text in texts[:10]:
                print(f"{self.level}: FAIL {rule}: {text}")
            if len(texts) > 10:
                print(f"{self.level}: FAIL {rule}: {len(texts) - 10} more")
        verdict = "PASS" if not self.failures else "FAIL"
        print(f"{self.level}: {verdict}")


def check_outline(report, level, design, settings):
    size = {"mlse_group": "group_size", "mlse_window": "window_size", "mlse_slice": "slice_size"}[level]
    width, height = numbers(settings[size])
    x1, y1, x2, y2 = design["die"]
    if abs(x2 - x1 - width) > 1e-3 or abs(y2 - y1 - height) > 1e-3:
        report.fail("outline", f"die {x2 - x1:g} x {y2 - y1:g} um, the outline is {width:g} x {height:g}")


def core_box(design):
    x_low = min(row[0] for row in design["rows"])
    y_low = min(row[1] for row in design["rows"])
    x_high = max(row[0] + row[2] * row[4] for row in design["rows"])
    y_high = max(row[1] + row[3] * max(row[5], 0.27) for row in design["rows"])
    return x_low, y_low, x_high, y_high


def check_utilization(report, level, design, masters, revision, prefix=""):
    x1, y1, x2, y2 = core_box(design)
    core = (x2 - x1) * (y2 - y1)
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"] == "CORE SPACER":
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core
    report.figures[f"{prefix}core_um2"] = f"{core:.1f}"
    report.figures[f"{prefix}cells_um2"] = f"{cells:.1f}"
    report.figures[f"{prefix}macros_um2"] = f"{macros:.1f}"
    report.figures[f"{prefix}utilization_pct"] = f"{utilization:.1f}"
    limit = TARGETS[revision]["utilization"]
    if level in PARTITIONS and utilization > limit:
        report.fail("utilization", f"{level} {utilization:.1f}% of the core, over {limit:g}%")


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is not None and master["class"].startswith("BLOCK"):
            boxes[name] = placed_box(component, master["size"])
    return boxes


def check_keepouts(report, design, masters, settings):
    halo = float(settings["macro_halo"]) - 1e-3
    strip_gap = float(settings.get("strip_gap", settings["macro_halo"])) - 1e-3
    boxes = macro_boxes(design, masters)
    x1, y1, x2, y2 = design["die"]
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2:
            report.fail("keepout", f"{name} lies outside the die")
        for other in names[index + 1:]:
            second = boxes[other]
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                report.fail("keepout", f"{name} overlaps {other}")
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK"):
            continue
        cell = placed_box(component, master["size"])
        for macro, box in boxes.items():
            west = strip_gap if design["components"][macro]["master"] == "mlse_window" else halo
            if (cell[0] < box[2] + halo and box[0] - west < cell[2]
                    and cell[1] < box[3] + halo and box[1] - halo < cell[3]):
                report.fail("keepout", f"{name} stands within the keep-out of {macro}")


def side_of(pin, die):
    x1, y1, x2, y2 = die
    x, y = pin["x"], pin["y"]
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else None


def expected_side(level, name):
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "mlse_group":
        if base.startswith(("smp_", "tbl_")):
            return "west"
        if base.startswith("dec_"):
            return "east"
        return "north"
    if level == "mlse_window":
        if base.startswith("in_"):
            return "west"
        if base.startswith(("cfg_", "sts_")):
            return "north"
        return "east"
    if base.startswith("in_"):
        return "west"
    if base.startswith("out_"):
        return "east"
    if base.startswith(("s_axi_", "axi_")):
        return "north"
    return "south"


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def facing_pin(design, masters, instance, name):
    """Centre y of an instance's pin, from its abstract, or None without one."""
    component = design["components"].get(instance)
    boxes = masters.get(component["master"], {}).get("boxes", {}).get(name) if component else None
    if not boxes:
        return None
    x1, y1, x2, y2 = boxes[0]
    return component["y"] + (y1 + y2) / 2


def check_pins(report, level, design, masters, settings):
    die = design["die"]
    limit = float(settings["side_pin_limit"])
    origins = dict(zip(tcl_list(settings["group_origins"])[0::2],
                       [numbers(item) for item in tcl_list(settings["group_origins"])[1::2]]))
    group_height = numbers(settings["group_size"])[1]
    window_height = numbers(settings["window_size"])[1]
    highest_group = max(origin[1] for origin in origins.values())
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if "x" not in pin:
            report.fail("pins", f"{name} is not placed")
            continue
        side = side_of(pin, die)
        wanted = expected_side(level, name)
        if side != wanted:
            report.fail("pins", f"{name} on the {side or 'inside'} edge, wanted {wanted}")
            continue
        if side not in ("west", "east"):
            continue
        y = pin["y"]
        if level == "mlse_window" and name.startswith(("smp_start", "smp_data")):
            group = bit_of(name) if name.startswith("smp_start") else bit_of(name) // 64
            bottom = origins[f"u_group{group}"][1]
            if not bottom <= y <= bottom + group_height:
                report.fail("pins", f"{name} at {y:.2f} um is not level with u_group{group}")
        if level == "mlse_window" and name.startswith("in_") and y >= limit:
            report.fail("pins", f"{name} at {y:.2f} um, over {limit:g}")
        if level == "mlse_slice":
            span = window_height if side == "west" else highest_group + group_height
            if y >= limit or y > span:
                report.fail("pins", f"{name} at {y:.2f} um, over {limit:g} or beyond the partitions")
        if level == "mlse_slice" and name.startswith("in_"):
            window_y = facing_pin(design, masters, "u_window", name)
            if window_y is not None and abs(window_y - y) > 1e-3:
                report.fail("pins", f"{name} at {y:.3f} um faces u_window/{name} at {window_y:.3f} um")


def check_orientation(report, level, design, masters):
    boxes = macro_boxes(design, masters)
    die = design["die"]
    srams = {name: box for name, box in boxes.items()
             if design["components"][name]["master"] in SRAMS}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is not None and not master["class"].startswith("BLOCK") and not component["master"].startswith("TAPCELL"):
            cells.append((component["x"], component["y"]))
    centre = (die[0] + die[2]) / 2

    for name, box in sorted(srams.items()):
        component = design["components"][name]
        direction = facing(masters[component["master"]], component["orient"])
        if direction is None:
            report.fail("orientation", f"{name}: pins not on one vertical edge")
            continue

        # Logic must stand in front of the pin edge, with no macro or die edge in the way
        if direction == "east":
            front = (box[2], box[1], box[2] + FACING_DEPTH, box[3])
        else:
            front = (box[0] - FACING_DEPTH, box[1], box[0], box[3])
        if front[0] < die[0] - 1e-3 or front[2] > die[2] + 1e-3:
            report.fail("orientation", f"{name} faces the {direction} die edge")
        for other, second in boxes.items():
            if other != name and front[0] < second[2] and second[0] < front[2] and front[1] < second[3] and second[1] < front[3]:
                report.fail("orientation", f"{name} faces {other} within {FACING_DEPTH:g} um")
        if not any(front[0] <= x <= front[2] and front[1] <= y <= front[3] for x, y in cells):
            report.fail("orientation", f"{name} faces no logic")

        middle = (box[0] + box[2]) / 2
        master = component["master"]
        if level == "mlse_window" and master == "fakeregfile_128x64":
            toward = "east" if middle < centre else "west"
            if direction != toward:
                report.fail("orientation", f"{name} faces {direction}, away from the lane logic")
        if level == "mlse_group" and master == "fakeregfile_64x64" and direction != "east":
            report.fail("orientation", f"{name} faces {direction}, not the decision logic at the east edge")

    if level == "mlse_group":
        survivors = sorted((box[0], name) for name, box in srams.items()
                           if design["components"][name]["master"] == "fakeregfile_128x64")
        if len(survivors) == 2:
            west, east = survivors[0][1], survivors[1][1]
            west_facing = facing(masters["fakeregfile_128x64"], design["components"][west]["orient"])
            east_facing = facing(masters["fakeregfile_128x64"], design["components"][east]["orient"])
            if (west_facing, east_facing) != ("east", "west"):
                report.fail("orientation", f"survivor banks {west} and {east} do not face each other")
        else:
            report.fail("orientation", f"{len(survivors)} survivor banks, not 2")

    if level == "mlse_window":
        for name, box in srams.items():
            if design["components"][name]["master"] == "fakeram7_256x32":
                height = die[3] - die[1]
                if not (0.25 * height <= (box[1] + box[3]) / 2 <= 0.75 * height):
                    report.fail("orientation", f"{name} is not in the middle band")

    if level == "mlse_slice":
        for name, box in boxes.items():
            if design["components"][name]["orient"] != "N":
                report.fail("orientation", f"{name} is turned ({design['components'][name]['orient']})")


def check_limits(report, settings, revision):
    """The outline file's revision and limits against the specification's."""
    if settings.get("outline_revision", revision) != revision:
        report.fail("outline", f"the flow's outline is revision {settings['outline_revision']}, "
                               f"not {revision}")
    for name, target, rule, unit in (("utilization_limit", "utilization", "utilization", "%"),
                                     ("channel_limit", "channel", "channels", " um")):
        if name in settings and float(settings[name]) > TARGETS[revision][target]:
            report.fail(rule, f"the flow's {name} is {settings[name]}{unit}, "
                              f"over {TARGETS[revision][target]:g}{unit} in revision {revision}")


def check_channels(report, level, design, settings, revision):
    if level != "mlse_slice":
        return
    limit = TARGETS[revision]["channel"]
    components = design["components"]
    window = components.get("u_window")
    groups = [components[name] for name in components if re.fullmatch(r"u_group\d", name)]
    if window is None or len(groups) != 4:
        report.fail("channels", "u_window and u_group0 to u_group3 are not all placed")
        return
    window_width, window_height = numbers(settings["window_size"])
    group_width, group_height = numbers(settings["group_size"])
    die = design["die"]
    west = min(group["x"] for group in groups) - (window["x"] + window_width)
    east = die[2] - float(settings["east_strip"]) - max(group["x"] + group_width for group in groups)
    top = max(max(group["y"] + group_height for group in groups), window["y"] + window_height)
    north = die[3] - float(settings["north_strip"]) - top
    strip = window["x"] - die[0]
    report.figures["channels_um"] = f"west strip {strip:.3f} west {west:.3f} east {east:.3f} north {north:.3f}"
    if strip < WEST_STRIP - 1e-3 or strip > WEST_STRIP + 0.05:
        report.fail("channels", f"west strip {strip:.3f} um, not {WEST_STRIP:g}")
    for side, width in (("west", west), ("east", east), ("north", north)):
        if width > limit + 0.05 or width < 0:
            report.fail("channels", f"{side} channel {width:.3f} um, over {limit:g}")
    ordered = sorted(groups, key=lambda group: group["y"])
    for lower, upper in zip(ordered, ordered[1:]):
        gap = upper["y"] - lower["y"] - group_height
        if gap < 0 or gap > 4.05:
            report.fail("channels", f"groups {gap:.3f} um apart, not 4")


def check_layers(report, level, design, settings):
    limit = SLICE_TOP_LAYER if level == "mlse_slice" else PARTITION_TOP_LAYER
    for name in ("signal_layers", "clock_layers"):
        top = max(layer_number(layer) for layer in settings[name].split("-"))
        if top > limit:
            report.fail("layers", f"{name} {settings[name]} goes above M{limit}")
    if layer_number(settings["grid_pin_layer"]) != limit:
        report.fail("layers", f"supply pins on {settings['grid_pin_layer']}, not M{limit}")
    used = {layer for pin in design["pins"].values() for layer in pin["layers"]} | design["special_layers"]
    for layer in sorted(used):
        if layer_number(layer) > limit:
            report.fail("layers", f"{layer} is used, above M{limit}")


def check_scan(report, level, design, masters, settings):
    components = design["components"]
    drivers = {}
    sinks = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
            elif inst in components:
                direction = masters.get(components[inst]["master"], {}).get("pins", {}).get(pin, "INPUT")
            else:
                continue
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))

    def kind(inst):
        return components[inst]["master"] if inst in components else ""

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            master = kind(source)
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def next_scan(net, visited=0):
        """Scan inputs and output ports behind a net, through buffers."""
        found = []
        for inst, pin in sinks.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif visited < 8 and re.match(r"(BUF|HB|INV|CKINV)", kind(inst)):
                found.extend(next_scan(net_of.get((inst, "Y")), visited + 1))
        return [item for item in found if item[0] != "PIN" or item[1].startswith("scan_out")]

    def tied_low(inst, pin):
        driver = drivers.get(net_of.get((inst, pin)))
        return driver is not None and kind(driver[0]).startswith("TIELO")

    # Spare flops for metal-only changes hold no state: data, scan input and
    # scan enable tied low
    flops = {name for name, component in components.items()
             if "SI" in masters.get(component["master"], {}).get("pins", {})}
    spares = {name for name in flops if name.startswith("spare_")
              and all(tied_low(name, pin) for pin in ("D", "SI", "SE"))}
    report.figures["spare_flops"] = str(len(spares))
    flops -= spares
    plain = sorted(name for name, component in components.items()
                   if re.match(r"DFF|DHL|DLL", component["master"]))
    for name in plain:
        report.fail("scan", f"{name} ({components[name]['master']}) is not a scan flop")

    sync_pattern = settings.get("sync_pattern", "")
    on_chain = set()
    lengths = []
    for domain in tcl_list(settings["scan_domains"]):
        clock, first, count = tcl_list(domain)
        for chain in range(int(first), int(first) + int(count)):
            port = f"scan_in[{chain}]"
            net = design["pins"].get(port, {}).get("net")
            members = []
            ended = None
            while net is not None and len(members) <= len(flops):
                found = next_scan(net)
                scan_inputs = [item for item in found if item[0] != "PIN"]
                outputs = [item for item in found if item[0] == "PIN"]
                if len(scan_inputs) > 1:
                    report.fail("scan", f"chain {chain} forks after {len(members)} flops")
                    break
                if scan_inputs:
                    flop = scan_inputs[0][0]
                    if flop in on_chain or flop in members:
                        report.fail("scan", f"chain {chain} reaches {flop} twice")
                        break
                    members.append(flop)
                    net = net_of.get((flop, "QN"))
                    continue
                ended = outputs[0][1] if outputs else None
                break
            if ended != f"scan_out[{chain}]":
                report.fail("scan", f"chain {chain} ends at {ended or 'no port'}, not scan_out[{chain}]")
            on_chain.update(members)
            lengths.append(len(members))
            if len(members) > CHAIN_LIMIT:
                report.fail("scan", f"chain {chain} holds {len(members)} flops, over {CHAIN_LIMIT}")
            clocks = {clock_of(flop) for flop in members}
            if len(clocks) > 1:
                report.fail("scan", f"chain {chain} mixes the clocks {', '.join(sorted(str(c) for c in clocks))}")
            elif clocks and clocks != {clock}:
                report.fail("scan", f"chain {chain} runs on {clocks.pop()}, not {clock}")
            if members and sync_pattern and fnmatch.fnmatchcase(members[-1], sync_pattern):
                report.fail("scan", f"chain {chain} ends on the synchronizer stage {members[-1]}")
    for flop in sorted(flops - on_chain):
        report.fail("scan", f"{flop} is on no chain")
    report.figures["scan_chains"] = " ".join(str(length) for length in lengths)
    if int(settings["scan_max"]) > CHAIN_LIMIT:
        report.fail("scan", f"the flow allows chains of {settings['scan_max']} flops")


# ------------------------------------------------------------------------------
# Revision B against revision A
# ------------------------------------------------------------------------------

def edge_pins(design):
    """Signal pins as {name: (edge, x, y, layers, boxes)}."""
    found = {}
    for name, pin in design["pins"].items():
        if pin["special"] or "x" not in pin:
            continue
        found[name] = (side_of(pin, design["die"]), pin["x"], pin["y"],
                       tuple(pin["layers"]), tuple(pin["boxes"]))
    return found


def describe(entry):
    side, x, y, layers, boxes = entry
    width = max(box[2] - box[0] for box in boxes) if boxes else 0.0
    height = max(box[3] - box[1] for box in boxes) if boxes else 0.0
    return f"{side or 'inside'} ({x:.3f}, {y:.3f}) {'/'.join(layers) or 'no layer'} {width:.3f} x {height:.3f}"


def check_revision_pins(report, reference, design):
    old = edge_pins(reference)
    new = edge_pins(design)
    for name in sorted(set(old) - set(new)):
        report.fail("pins", f"{name} is missing")
    for name in sorted(set(new) - set(old)):
        report.fail("pins", f"{name} is not a pin of revision A")

    # West, east and south pins keep place, layer and size
    kept = 0
    for name, entry in sorted(old.items()):
        if entry[0] == "north" or name not in new:
            continue
        moved = new[name]
        same = (moved[0] == entry[0] and moved[3] == entry[3] and moved[4] == entry[4]
                and abs(moved[1] - entry[1]) < 1e-4 and abs(moved[2] - entry[2]) < 1e-4)
        if same:
            kept += 1
        else:
            report.fail("pins", f"{name} is {describe(moved)}, in revision A {describe(entry)}")
    report.figures["pins_kept"] = str(kept)

    # North pins keep their order along the edge
    def north_order(pins):
        return [name for name, entry in sorted(pins.items(), key=lambda item: (item[1][1], item[0]))
                if entry[0] == "north"]

    old_north = north_order(old)
    new_north = north_order(new)
    report.figures["north_pins"] = str(len(new_north))
    if old_north != new_north:
        for index, (first, second) in enumerate(zip(old_north + [None] * len(new_north),
                                                    new_north + [None] * len(old_north))):
            if first != second:
                report.fail("north_order", f"north pin {index} is {second or 'missing'}, "
                                           f"in revision A {first or 'none'}")
                break


def check_height(report, reference, design, revision):
    old_height = reference["die"][3] - reference["die"][1]
    new_height = design["die"][3] - design["die"][1]
    share = TARGETS[revision].get("height_share", 1.0)
    report.figures["height_share_pct"] = f"{100.0 * new_height / old_height:.2f}"
    if new_height > share * old_height + 1e-6:
        report.fail("height", f"the die is {new_height:.3f} um tall, over {100 * share:g}% "
                              f"of revision A's {old_height:.3f} um")


def check_revision(reference, build, stage, slice_setup, masters, revision):
    report = Report("revision")
    design = read_def(Path(build) / "mlse_slice" / f"{stage}.def")
    reference_design = read_def(Path(reference) / "mlse_slice" / f"{stage}.def")
    check_revision_pins(report, reference_design, design)
    check_height(report, reference_design, design, revision)
    for level in PARTITIONS:
        path = Path(build) / level / f"{stage}.def"
        if not path.exists():
            report.fail("utilization", f"{path} is missing")
            continue
        check_utilization(report, level, read_def(path), masters, revision, f"{level}_")
    settings = read_settings(slice_setup, Path(build) / "mlse_slice", revision)
    check_limits(report, settings, revision)
    check_channels(report, "mlse_slice", design, settings, revision)
    return report


# ------------------------------------------------------------------------------
# Levels and cases
# ------------------------------------------------------------------------------

def check_level(level, build, setup, masters, partition_lefs, revision, stage="placed"):
    report = Report(level)
    settings = read_settings(setup, build, revision)
    design = read_def(Path(build) / f"{stage}.def")
    for lef in partition_lefs:
        if Path(lef).exists():
            read_lef(lef, masters)
    for partition in PARTITIONS:
        if partition not in masters:
            size = {"mlse_group": "group_size", "mlse_window": "window_size"}[partition]
            masters[partition] = {"size": tuple(numbers(settings[size])), "class": "BLOCK",
                                  "pins": {}, "boxes": {}}
    check_outline(report, level, design, settings)
    check_limits(report, settings, revision)
    check_utilization(report, level, design, masters, revision)
    check_keepouts(report, design, masters, settings)
    check_pins(report, level, design, masters, settings)
    check_orientation(report, level, design, masters)
    check_channels(report, level, design, settings, revision)
    check_layers(report, level, design, settings)
    check_scan(report, level, design, masters, settings)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["mlse_group", "mlse_window", "mlse_slice"])
    parser.add_argument("--build", help="folder with the level's placed.def")
    parser.add_argument("--stage", default="placed",
                        help="stage whose DEF is checked, such as placed, cts or final")
    parser.add_argument("--revision", default="A", choices=sorted(TARGETS),
                        help="outline revision of the layouts")
    parser.add_argument("--reference", help="folder of revision A's layouts, whose slice pins "
                                             "the revision of --build must keep")
    parser.add_argument("--case", help="folder of levels, each with placed.def and setup.tcl, "
                                       "and for a revision case revision A's in reference")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every rule in the case's expected_failures fails")
    args = parser.parse_args()
    masters = kit_masters()

    if args.case:
        case = Path(args.case)
        failed = set()
        if (case / "reference").is_dir():
            report = check_revision(case / "reference", case, "placed", case / "mlse_slice" / "setup.tcl",
                                    masters, args.revision)
            report.print()
            failed = {f"revision:{rule}" for rule in report.failures}
        else:
            for folder in sorted(path for path in case.iterdir() if path.is_dir()):
                report = check_level(folder.name, folder, folder / "setup.tcl", dict(masters), [],
                                     args.revision)
                report.print()
                failed |= {f"{folder.name}:{rule}" for rule in report.failures}
        expected = set((case / "expected_failures").read_text().split())
        if not args.expect_fail:
            return 1 if failed else 0
        missed = sorted(expected - failed)
        for item in missed:
            print(f"case: {item} was expected to fail and passed")
        print(f"case: {len(expected) - len(missed)} of {len(expected)} expected failures seen")
        return 1 if missed else 0

    if args.reference:
        report = check_revision(args.reference, args.build, args.stage,
                                ROOT / "flow" / "mlse_slice" / "setup.tcl", masters, args.revision)
        report.print()
        return 1 if report.failures else 0

    build = Path(args.build)
    lefs = [build.parent / partition / f"{partition}.lef" for partition in PARTITIONS]
    report = check_level(args.level, build, ROOT / "flow" / args.level / "setup.tcl", masters,
                         lefs if args.level == "mlse_slice" else [], args.revision, args.stage)
    report.print()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
