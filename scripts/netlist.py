# ==============================================================================
#  netlist.py  Cell instances of structural Verilog netlists
# ==============================================================================

import re
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MACROS = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def modules(path):
    """{module: Counter of instantiated cell or module names} of one netlist file."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found, current = {}, None
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        if header:
            current = header[1]
            found[current] = Counter()
            continue
        if current is None:
            continue
        instance = re.match(r"(\\\S+|\$?[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
        if instance and instance[1] not in KEYWORDS:
            found[current][instance[1]] += 1
    if not found:
        raise NetlistError(f"{path}: no module")
    return found


def top_of(found, path):
    """The one module that no other module of the file instantiates."""
    used = {name for cells in found.values() for name in cells}
    tops = [name for name in found if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} top modules ({', '.join(tops) or 'none'})")
    return tops[0]


def flat_cells(found, top):
    """Counter of leaf cells under the top, with inner modules of the file flattened."""
    total = Counter()
    for name, count in found[top].items():
        if name in found:
            for leaf, inner in flat_cells(found, name).items():
                total[leaf] += inner * count
        else:
            total[name] += count
    return total


def kind_of(cell, levels=()):
    """One of: level, macro, physical, buffer, tie, flop, latch, clock_gate, logic, generic, unknown."""
    if cell in levels:
        return "level"
    if MACROS.match(cell):
        return "macro"
    if cell.startswith("$") or cell.startswith("\\$"):
        return "generic"
    match = KIT_CELL.match(cell)
    if not match:
        return "unknown"
    base = match["base"]
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "clock_gate"
    return "logic"


def flavour_of(cell):
    match = KIT_CELL.match(cell)
    return FLAVOURS[match["flavour"]] if match else None


# Output pins of the kit's cells; every other pin of a kit cell is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def strip_name(name):
    """A Verilog name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def connections(path):
    """Ports {name: direction} and instances [(cell, name, {pin: net})] of a flat netlist's one module."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    ports, instances, aliases = {}, [], {}
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement or statement.startswith("module"):
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, re.S)
        if declaration:
            for name in declaration[5].split(","):
                name = strip_name(name)
                if declaration[2]:
                    high, low = int(declaration[3]), int(declaration[4])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration[1]
                else:
                    ports[name] = declaration[1]
            continue
        if re.match(r"(wire|reg|assign|supply0|supply1|tri)\b", statement):
            if statement.startswith("assign"):
                # A port driven straight from an inner net takes that net's
                # name; a constant is a tie with no cell
                alias = re.match(r"assign\s+(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s|[\w$]+(?:\s*\[\d+\])?|\d*'[bhd]\w+)\s*$", statement)
                if not alias:
                    raise NetlistError(f"{path}: assign statement not read ({statement[:60]})")
                if "'" not in alias[2]:
                    aliases[strip_name(alias[2]).replace(" ", "")] = strip_name(alias[1]).replace(" ", "")
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise NetlistError(f"{path}: unread statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance[3]):
            if net.strip().startswith("{"):
                # A concatenation lists the bus from its highest bit down
                parts = [part for part in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = strip_name(part)
            else:
                pins[pin] = strip_name(net) if net.strip() else None
        instances.append((instance[1], strip_name(instance[2]), pins))
    for _, _, pins in instances:
        for pin, net in pins.items():
            if net in aliases:
                pins[pin] = aliases[net]
    return ports, instances
