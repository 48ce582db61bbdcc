# ==============================================================================
#  scan_netlist.py  Connectivity of structural Verilog netlists, flattened
# ==============================================================================

import re
from pathlib import Path


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)


def tokens(text, path):
    """(kind, value, line) of every token of a text."""
    out = []
    position, line = 0, 1
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                value = value[1:]
                kind = "ident"
            out.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return out


def constant_bits(text, path, line):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        if text.isdigit():
            value = int(text)
            return [str((value >> i) & 1) for i in range(31, -1, -1)]
        raise NetlistError(f"{path}:{line}: constant {text!r}")
    width = int(match[1]) if match[1] else 32
    base = match[2].lower()
    digits = match[3].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"{path}:{line}: constant {text!r}")
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(width - 1, -1, -1)]
        return bits
    step = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * step)
        else:
            value = int(digit, 16)
            bits.extend(str((value >> i) & 1) for i in range(step - 1, -1, -1))
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []          # port names in header order
        self.directions = {}     # port -> input / output / inout
        self.ranges = {}         # net or port -> (msb, lsb), absent for scalars
        self.instances = []      # (cell, name, {pin: [bits]}, line)
        self.assigns = []        # ([lhs bits], [rhs bits], line)

    def bits_of(self, name):
        """Bits of a whole net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits_of(port)


class Parser:
    def __init__(self, path, text=None):
        self.path = str(path)
        if text is None:
            text = Path(path).read_text(errors="replace")
        self.tokens = tokens(text, self.path)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def line(self):
        return self.peek()[2]

    def error(self, message):
        raise NetlistError(f"{self.path}:{self.line()}: {message}")

    # --- module structure ------------------------------------------------

    def modules(self, ports_only=False):
        found = {}
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value in ("module", "macromodule"):
                module = self.module(ports_only)
                found[module.name] = module
            elif value == "`timescale" or value.startswith("`"):
                self.error(f"compiler directive {value!r}")
            else:
                if ports_only:
                    self.index += 1
                    continue
                self.error(f"unexpected {value!r} outside a module")
        return found

    def range_(self):
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        if not (msb.isdigit() and lsb.isdigit()):
            self.error(f"range [{msb}:{lsb}] is not numeric")
        return int(msb), int(lsb)

    def module(self, ports_only):
        self.take()
        name = self.take()[1]
        module = Module(name, self.path)
        if self.peek()[1] == "#":
            self.error("parameterized module")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            while self.peek()[1] != ")":
                value = self.peek()[1]
                if value in ("input", "output", "inout"):
                    direction = self.take()[1]
                    continue
                if value in ("wire", "reg", "logic", "signed"):
                    self.take()
                    continue
                if value == "[":
                    bounds = self.range_()
                    pending_range = bounds
                    port = self.take()[1]
                    module.ranges[port] = pending_range
                else:
                    port = self.take()[1]
                module.ports.append(port)
                if direction:
                    module.directions[port] = direction
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if kind == "end":
                self.error(f"module {name} has no endmodule")
            if value == "endmodule":
                self.take()
                break
            if ports_only:
                if value in ("input", "output", "inout"):
                    self.declaration(module)
                else:
                    self.skip_statement()
                continue
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "ident":
                self.instance(module)
            else:
                self.error(f"unexpected {value!r} in module {name}")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {name} has no direction")
        return module

    def skip_statement(self):
        """Skips a behavioural statement of a model, up to its ';' or 'end'."""
        depth = 0
        while True:
            kind, value, line = self.take()
            if value in ("begin", "case", "fork"):
                depth += 1
            elif value in ("end", "endcase", "join"):
                depth -= 1
                if depth <= 0:
                    return
            elif value == ";" and depth == 0:
                return
            if self.peek()[1] == "endmodule" and depth == 0:
                return

    def declaration(self, module):
        keyword = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bounds = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == "=":
                self.error("declaration with an initial value")
            if self.peek()[1] == "[":
                self.error("array declaration")
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.error(f"unexpected {separator!r} in a declaration")

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    inner = self.expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error(f"unexpected {separator!r} in a concatenation")
        if kind == "number":
            self.take()
            return ["1'b" + bit for bit in constant_bits(value, self.path, line)]
        if kind == "ident":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = self.take()[1]
                if self.peek()[1] == ":":
                    self.take(":")
                    second = self.take()[1]
                    self.take("]")
                    msb, lsb = int(first), int(second)
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
                self.take("]")
                if not first.isdigit():
                    self.error(f"index {first!r}")
                return [f"{value}[{first}]"]
            return module.bits_of(value)
        self.error(f"cannot read expression at {value!r}")

    def assign(self, module):
        line = self.line()
        self.take("assign")
        lhs = self.expression(module)
        self.take("=")
        rhs = self.expression(module)
        if len(lhs) != len(rhs):
            if len(rhs) > len(lhs) and all(bit.startswith("1'b") for bit in rhs):
                rhs = rhs[-len(lhs):]
            else:
                self.error(f"assign of {len(rhs)} bits to {len(lhs)}")
        module.assigns.append((lhs, rhs, line))
        separator = self.take()[1]
        if separator != ";":
            self.error("assign with more than one target")

    def instance(self, module):
        line = self.line()
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.error(f"instance of {cell} with parameters")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.error(f"instance array {name}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {name} of {cell}: connection by order")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))


def read_netlists(paths):
    """{module name: Module} of every netlist file; a module defined twice fails."""
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"{path}: no such netlist")
        for name, module in Parser(path).modules().items():
            if name in found:
                raise NetlistError(f"{path}: module {name} is also in {found[name].path}")
            found[name] = module
    return found


def read_models(paths):
    """{module name: Module with ports and directions} of model files.

    Only the header and the port declarations of each module are read, so
    the models may hold any behavioural code."""
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"{path}: no such model file")
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                                 text, re.S):
            name, header, body = match[1].lstrip("\\"), match[3], match[4]
            module = Module(name, str(path))
            declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*"
                                     r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
            if re.search(r"\b(input|output|inout)\b", header):
                direction, bounds = None, None
                for item in header.split(","):
                    item = item.strip()
                    parsed = declaration.match(item)
                    if parsed:
                        direction = parsed[1]
                        bounds = (int(parsed[3]), int(parsed[4])) if parsed[2] else None
                        item = parsed[5].strip()
                    if not re.fullmatch(r"\w+", item) or direction is None:
                        raise NetlistError(f"{path}: model {name}: cannot read port {item!r}")
                    module.ports.append(item)
                    module.directions[item] = direction
                    if bounds:
                        module.ranges[item] = bounds
            else:
                module.ports = [port.strip() for port in header.split(",") if port.strip()]
                for statement in body.split(";"):
                    parsed = declaration.match(statement)
                    if not parsed:
                        continue
                    for port in parsed[5].split(","):
                        port = port.strip()
                        module.directions[port] = parsed[1]
                        if parsed[2]:
                            module.ranges[port] = (int(parsed[3]), int(parsed[4]))
            for port in module.ports:
                if port not in module.directions:
                    raise NetlistError(f"{path}: model {name}: port {port} has no direction")
            found.setdefault(name, module)
    return found


# ------------------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------------------

class Flat:
    """Leaf instances of a top module, with pins on global nets.

    nets: global net id -> list of (instance index, pin, direction)
    leaves: list of (hierarchical name, cell, {pin: net id})
    top_ports: {port bit: net id}, with the top's port directions
    """

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.parent = []
        self.names = {}
        self.constants = {}
        self.leaves = []
        self.pin_nets = []
        self.top_ports = {}
        self.top_directions = {}
        module = modules[top]
        scope = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                net = self.net(scope, "", bit)
                self.top_ports[bit] = net
                self.top_directions[bit] = module.directions[port]
        self.flatten(module, "", scope, set())
        self.finish()

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        parent = self.parent
        root = net
        while parent[root] != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a in self.constant_roots():
                a, b = b, a
            self.parent[a] = b

    def constant_roots(self):
        return {self.find(net) for net in self.constants.values()}

    def net(self, scope, prefix, bit):
        if bit.startswith("1'b"):
            if bit not in self.constants:
                self.constants[bit] = self.new()
                self.names[self.constants[bit]] = bit
            return self.constants[bit]
        if bit not in scope:
            scope[bit] = self.new()
            self.names[scope[bit]] = prefix + bit
        return scope[bit]

    def flatten(self, module, prefix, scope, stack):
        if module.name in stack:
            raise NetlistError(f"module {module.name} instantiates itself")
        stack = stack | {module.name}
        for lhs, rhs, line in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(self.net(scope, prefix, left), self.net(scope, prefix, right))
        for cell, name, pins, line in module.instances:
            full = prefix + name
            if cell in self.modules:
                inner = self.modules[cell]
                inner_scope = {}
                for pin, bits in pins.items():
                    if pin not in inner.directions:
                        raise NetlistError(f"{module.path}:{line}: {cell} has no port {pin}")
                    port_bits = inner.port_bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{module.path}:{line}: {len(bits)} bits on port {pin} "
                                           f"of {cell}, which has {len(port_bits)}")
                    for outer, inner_bit in zip(bits, port_bits):
                        inner_net = self.net(inner_scope, full + "/", inner_bit)
                        self.union(inner_net, self.net(scope, prefix, outer))
                self.flatten(inner, full + "/", inner_scope, stack)
                continue
            if cell not in self.cells:
                raise NetlistError(f"{module.path}:{line}: no model of cell {cell} (instance {name})")
            model = self.cells[cell]
            connected = {}
            for pin, bits in pins.items():
                if pin not in model.directions:
                    raise NetlistError(f"{module.path}:{line}: cell {cell} has no pin {pin}")
                width = len(model.port_bits(pin))
                if bits and len(bits) != width:
                    raise NetlistError(f"{module.path}:{line}: {len(bits)} bits on pin {pin} of {cell}")
                for index, (bit, pin_bit) in enumerate(zip(bits, model.port_bits(pin))):
                    connected[pin_bit] = self.net(scope, prefix, bit)
            self.leaves.append((full, cell, connected))

    def finish(self):
        """Resolves every pin to its root net and lists each net's pins."""
        self.nets = {}
        self.leaf_pins = []
        for index, (name, cell, connected) in enumerate(self.leaves):
            model = self.cells[cell]
            resolved = {}
            for pin, net in connected.items():
                root = self.find(net)
                resolved[pin] = root
                base = pin.split("[")[0]
                self.nets.setdefault(root, []).append((index, pin, model.directions[base]))
            self.leaf_pins.append(resolved)
        self.top_ports = {bit: self.find(net) for bit, net in self.top_ports.items()}
        self.constant_nets = {self.find(net): bit for bit, net in self.constants.items()}

    def net_name(self, net):
        for bit, root in self.top_ports.items():
            if root == net:
                return bit
        if net in self.constant_nets:
            return self.constant_nets[net]
        return self.names.get(net, f"net{net}")
