#!/usr/bin/env python3
# ============================================================================
# cone_equiv.py  Register next-state equivalence between two netlists
# ============================================================================

import argparse
import fnmatch
import glob
import gzip
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from liberty_reader import LibertyError, first_group

MAX_THREADS = 4
SHOWN       = 5
CONSTANT    = {"0": "<const 0>", "1": "<const 1>", "x": "<const x>"}
SIDES       = ("left", "right")


class CheckError(Exception):
    pass


class ConeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

LIBERTY_TABLE = re.compile(r'\b(?:values|index_[1-3])\s*\((?:[^()"]|"[^"]*")*\)\s*;?')
LIBERTY_CELL  = re.compile(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)
LIBERTY_TYPE  = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')


def liberty_group(text, where):
    """The first group statement of the text, its tables left out for speed"""
    try:
        return first_group(LIBERTY_TABLE.sub(" ", text), where)
    except LibertyError as error:
        raise CheckError(str(error)) from None


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'()*&+|^]))")


def parse_function(text):
    """Liberty boolean expression as a tree: inversion, then XOR, AND, OR"""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"unreadable function {text!r}")
        position = match.end()
        name, constant, mark = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif mark:
            tokens.append(("mark", mark))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def starts_operand():
        kind, value = peek()
        return kind in ("var", "const") or value in ("(", "!")

    def unary():
        nonlocal index
        kind, value = peek()
        if value == "!":
            index += 1
            return ("not", unary())
        if kind in ("var", "const"):
            index += 1
            node = (kind, value)
        elif value == "(":
            index += 1
            node = disjunction()
            if peek()[1] != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            index += 1
        else:
            raise ValueError(f"unexpected {value!r} in {text!r}")
        while peek()[1] == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = unary()
        while peek()[1] == "^":
            index += 1
            node = ("xor", node, unary())
        return node

    def conjunction():
        nonlocal index
        node = exclusive()
        while True:
            if peek()[1] in ("*", "&"):
                index += 1
            elif not starts_operand():
                return node
            node = ("and", node, exclusive())

    def disjunction():
        nonlocal index
        node = conjunction()
        while peek()[1] in ("+", "|"):
            index += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def support(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            support(child, found)
    return found


def truth_rows(tree, inputs):
    """On-set rows of the function over the given inputs, first input leftmost"""
    rows = []
    for code in range(1 << len(inputs)):
        bits = [(code >> (len(inputs) - 1 - k)) & 1 for k in range(len(inputs))]
        if evaluate(tree, dict(zip(inputs, bits))):
            rows.append("".join(str(bit) for bit in bits))
    return rows


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.kind = "combinational"
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.broken = {}
        self.state = None


def bus_bits(name, bounds):
    first, last = bounds
    step = -1 if first >= last else 1
    return [f"{name}[{i}]" for i in range(first, last + step, step)]


def type_bounds(body):
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*?)\"?\s*;", body))
    if "bit_from" not in attributes or "bit_to" not in attributes:
        return None
    return int(attributes["bit_from"]), int(attributes["bit_to"])


def build_cell(group, types, source):
    cell = Cell(group.args[0], source)
    local_types = dict(types)
    for kind in group.all("type"):
        if "bit_from" in kind.attributes and "bit_to" in kind.attributes:
            local_types[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))

    for pin in group.all("pin"):
        direction = pin.attributes.get("direction")
        for name in pin.args:
            if direction == "internal":
                continue
            cell.directions[name] = direction
            if direction in ("output", "inout") and "function" in pin.attributes:
                try:
                    cell.functions[name] = parse_function(pin.attributes["function"])
                except ValueError as error:
                    cell.broken[name] = str(error)

    for bus in group.all("bus"):
        name = bus.args[0]
        bounds = local_types.get(bus.attributes.get("bus_type"))
        if bounds is None:
            cell.broken[name] = f"bus {name} has no known bus_type"
            continue
        cell.buses[name] = bus_bits(name, bounds)
        for bit in cell.buses[name]:
            cell.directions[bit] = bus.attributes.get("direction")

    flops, latches = group.all("ff"), group.all("latch")
    if group.all("memory") or group.attributes.get("is_macro_cell") == "true":
        cell.kind = "macro"
    elif "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock_gate"
    elif flops or latches:
        cell.kind = "register" if flops else "latch"
        state = (flops or latches)[0]
        if len(flops) + len(latches) != 1 or len(state.args) != 2:
            cell.kind = "unsupported"
        else:
            entry = "next_state" if flops else "data_in"
            try:
                cell.state = {
                    "variables": tuple(state.args),
                    "next": parse_function(state.attributes.get(entry, "")),
                    "clock": state.attributes.get("clocked_on" if flops else "enable", ""),
                    "asynchronous": any(key in state.attributes for key in ("clear", "preset")),
                }
            except ValueError as error:
                cell.kind = "unsupported"
                cell.broken["state"] = str(error)
    elif group.all("statetable"):
        cell.kind = "statetable"
    return cell


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return Path(path).read_text(errors="replace")


def load_liberty(patterns, wanted):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"Liberty pattern {pattern} matches no file")
        files.extend(path for path in found if path not in files)

    cells = {}
    for path in files:
        text = read_text(path)
        types = {}
        for match in LIBERTY_TYPE.finditer(text):
            bounds = type_bounds(match.group(2))
            if bounds:
                types[match.group(1)] = bounds
        starts = list(LIBERTY_CELL.finditer(text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            group = liberty_group(text[match.start():end], f"{Path(path).name} cell {name}")
            cells[name] = build_cell(group, types, Path(path).name)
    return files, cells


def state_model(cell, held):
    """Data pin, polarity and outputs of a state cell, with S the data sampled last"""
    state = cell.state
    first, second = state["variables"]
    tree = state["next"]
    fixed = {pin: value for pin, value in held.items() if pin in cell.directions}
    free = sorted(support(tree) - set(fixed))
    if not free or len(free) > 8:
        raise ConeError(f"{cell.name}: next state {free} cannot be reduced to a data pin")

    depends = []
    for pin in free:
        others = [other for other in free if other != pin]
        for code in range(1 << len(others)):
            values = dict(fixed)
            values.update({other: (code >> k) & 1 for k, other in enumerate(others)})
            values[pin] = 0
            low = evaluate(tree, values)
            values[pin] = 1
            if evaluate(tree, values) != low:
                depends.append(pin)
                break
    if len(depends) != 1:
        held_text = " ".join(f"{pin}={value}" for pin, value in sorted(fixed.items())) or "no pin held"
        raise ConeError(f"{cell.name}: next state depends on {depends or 'nothing'} with {held_text}")
    data = depends[0]
    values = dict(fixed)
    values.update({pin: 0 for pin in free})
    polarity = evaluate(tree, values)

    # Outputs as functions of S, where the first state variable is S ^ polarity
    outputs = {}
    for pin, function in cell.functions.items():
        names = support(function)
        if not names <= {first, second}:
            raise ConeError(f"{cell.name}: output {pin} depends on {sorted(names - {first, second})}")
        table = []
        for sample in (0, 1):
            variable = sample ^ polarity
            table.append(evaluate(function, {first: variable, second: 1 - variable}))
        outputs[pin] = tuple(table)
    return data, polarity, outputs


# ----------------------------------------------------------------------------
# Verilog reader
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<mark>[()\[\]{}.,;:=#])
""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "signed",
            "parameter", "localparam", "defparam", "supply0", "supply1", "tri"}


class Stream:
    def __init__(self, text, where):
        self.where = where
        self.text = text
        self.tokens = self._tokens()
        self.ahead = next(self.tokens, None)

    def _tokens(self):
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                yield "id", value[1:]
            elif kind == "name":
                yield ("keyword" if value in KEYWORDS else "id"), value
            else:
                yield kind, value
        if position != len(self.text):
            line = self.text.count("\n", 0, position) + 1
            raise CheckError(f"{self.where}:{line}: unreadable text {self.text[position:position + 40]!r}")

    def peek(self):
        return self.ahead or ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.where}: file ends early")
        if value is not None and token[1] != value:
            raise CheckError(f"{self.where}: expected {value!r}, found {token[1]!r}")
        self.ahead = next(self.tokens, None)
        return token

    def identifier(self):
        kind, value = self.take()
        if kind != "id":
            raise CheckError(f"{self.where}: expected a name, found {value!r}")
        return value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    if base == "d":
        if not digits.isdigit():
            return [CONSTANT["x"]] * (int(width) if width else 32)
        digits = format(int(digits), "b")
        base = "b"
    size = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend("x" * size)
        else:
            bits.extend(format(int(digit, 16), f"0{size}b"))
    width = int(width) if width else max(len(bits), 32)
    bits = (["0"] * max(0, width - len(bits)) + bits)[-width:]
    return [CONSTANT[bit] for bit in bits]


def parse_expression(stream):
    kind, value = stream.take()
    if value == "{":
        if stream.peek()[0] == "integer":
            count = int(stream.take()[1])
            if stream.peek()[1] == "{":
                inner = parse_expression(stream)
                stream.take("}")
                return ("repeat", count, inner)
            items = [("bits", constant_bits(f"32'd{count}"))]
            if stream.peek()[1] == ",":
                stream.take()
            else:
                stream.take("}")
                return ("concat", items)
        else:
            items = []
        while True:
            items.append(parse_expression(stream))
            if stream.take()[1] == "}":
                return ("concat", items)
    if kind == "number":
        return ("bits", constant_bits(value))
    if kind == "integer":
        return ("bits", constant_bits(f"32'd{value}"))
    if kind != "id":
        raise CheckError(f"{stream.where}: unexpected {value!r} in an expression")
    if stream.peek()[1] == "[":
        stream.take()
        high = int(stream.take()[1])
        low = high
        if stream.peek()[1] == ":":
            stream.take()
            low = int(stream.take()[1])
        stream.take("]")
        return ("ref", value, (high, low))
    return ("ref", value, None)


def resolve(expression, module):
    kind = expression[0]
    if kind == "bits":
        return list(expression[1])
    if kind == "concat":
        return [bit for item in expression[1] for bit in resolve(item, module)]
    if kind == "repeat":
        return resolve(expression[2], module) * expression[1]
    name, select = expression[1], expression[2]
    if select is None:
        bounds = module.ranges.get(name)
        return bus_bits(name, bounds) if bounds else [name]
    return bus_bits(name, select)


def parse_range(stream):
    stream.take("[")
    high = int(stream.take()[1])
    stream.take(":")
    low = int(stream.take()[1])
    stream.take("]")
    return high, low


def skip_statement(stream):
    while stream.take()[1] != ";":
        pass


def parse_module(stream):
    module = Module(stream.identifier())
    if stream.peek()[1] == "#":
        raise CheckError(f"{stream.where}: parameterised module {module.name} is not a netlist")
    if stream.peek()[1] == "(":
        stream.take()
        while stream.peek()[1] != ")":
            kind, value = stream.take()
            if kind == "keyword":
                raise CheckError(f"{stream.where}: ANSI port declarations in {module.name} are not read")
            if kind == "id":
                module.ports.append(value)
        stream.take(")")
    stream.take(";")

    while True:
        kind, value = stream.take()
        if value == "endmodule":
            return module

        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            bounds = None
            while stream.peek()[1] in ("signed", "wire", "reg"):
                stream.take()
            if stream.peek()[1] == "[":
                bounds = parse_range(stream)
            while True:
                name = stream.identifier()
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                if bounds:
                    module.ranges[name] = bounds
                if value in ("supply0", "supply1"):
                    module.assigns.append((("ref", name, None), ("bits", [CONSTANT[value[-1]]])))
                if stream.peek()[1] == "=":
                    stream.take()
                    module.assigns.append((("ref", name, None), parse_expression(stream)))
                if stream.take()[1] == ";":
                    break
            continue

        if value == "assign":
            while True:
                target = parse_expression(stream)
                stream.take("=")
                module.assigns.append((target, parse_expression(stream)))
                if stream.take()[1] == ";":
                    break
            continue

        if value in ("parameter", "localparam", "defparam"):
            skip_statement(stream)
            continue

        if kind != "id":
            raise CheckError(f"{stream.where}: unexpected {value!r} in module {module.name}")

        # Cell instance
        cell = value
        if stream.peek()[1] == "#":
            stream.take()
            depth = 0
            while True:
                mark = stream.take()[1]
                depth += {"(": 1, ")": -1}.get(mark, 0)
                if depth == 0:
                    break
        name = stream.identifier()
        if stream.peek()[1] == "[":
            raise CheckError(f"{stream.where}: instance array {name} is not read")
        stream.take("(")
        connections = []
        while stream.peek()[1] != ")":
            if stream.peek()[1] == ",":
                stream.take()
                continue
            if stream.peek()[1] != ".":
                raise CheckError(f"{stream.where}: positional connections on {name} are not read")
            stream.take(".")
            pin = stream.identifier()
            stream.take("(")
            expression = None
            if stream.peek()[1] != ")":
                expression = parse_expression(stream)
            stream.take(")")
            connections.append((pin, expression))
        stream.take(")")
        stream.take(";")
        module.instances.append((cell, name, connections))


def read_netlist(path, top):
    if not Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    stream = Stream(Path(path).read_text(errors="replace"), Path(path).name)
    modules = {}
    while stream.peek()[0] != "end":
        kind, value = stream.take()
        if value != "module":
            raise CheckError(f"{stream.where}: expected 'module', found {value!r}")
        module = parse_module(stream)
        modules[module.name] = module
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    return modules[top], set(modules) - {top}


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top, side):
        self.path = path
        self.side = side
        self.module, self.submodules = read_netlist(path, top)
        self.cell_types = {cell for cell, _, _ in self.module.instances}

    def connect(self, cells):
        module = self.module
        self.instances = {}
        self.driver = {}
        self.conflicts = {}
        self.foreign = {}

        def drive(net, source):
            if net in CONSTANT.values():
                return
            if net in self.driver:
                self.conflicts.setdefault(net, [self.driver[net]]).append(source)
            else:
                self.driver[net] = source

        for name, direction in module.directions.items():
            if direction == "input":
                for bit in resolve(("ref", name, None), module):
                    drive(bit, ("port", bit))

        for target, source in module.assigns:
            targets, sources = resolve(target, module), resolve(source, module)
            if len(targets) != len(sources):
                raise CheckError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
            for lhs, rhs in zip(targets, sources):
                drive(lhs, ("assign", rhs))

        for cell_name, name, connections in module.instances:
            if name in self.instances:
                raise CheckError(f"{self.path}: instance {name} appears twice")
            cell = cells.get(cell_name)
            pins = {}
            for pin, expression in connections:
                if expression is None:
                    continue
                bits = resolve(expression, module)
                if cell is not None and pin in cell.buses:
                    names = cell.buses[pin]
                    if len(names) != len(bits):
                        raise CheckError(f"{self.path}: {name} pin {pin} has {len(bits)} bits, "
                                         f"the Liberty bus has {len(names)}")
                    pins.update(zip(names, bits))
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif cell is None:
                    pins.update((f"{pin}[{k}]", bit) for k, bit in enumerate(bits))
                else:
                    raise CheckError(f"{self.path}: {name} pin {pin} takes {len(bits)} bits")
            self.instances[name] = (cell_name, pins)
            for pin, net in pins.items():
                if cell is None:
                    self.foreign.setdefault(net, (name, cell_name))
                elif cell.directions.get(pin) in ("output", "inout"):
                    drive(net, ("cell", name, pin))
        module.instances = None


# ----------------------------------------------------------------------------
# Cone extraction
# ----------------------------------------------------------------------------

class Cone:
    def __init__(self, root):
        self.root = root
        self.tables = []
        self.cells = set()
        self.cuts = {}
        self.nets = set()
        self.inputs = {}

    def table(self, inputs, output, rows):
        self.tables.append((list(inputs), output, rows))
        self.inputs[output] = list(inputs)

    def cut(self, net, name, outputs):
        self.cuts[name] = net
        key = ("cut", name)
        self.tables.append(([key], net, [str(sample) for sample in (0, 1) if outputs[sample]]))
        self.inputs[net] = []


def state_of(cell, instance, held, cache):
    if cell.name not in cache:
        try:
            cache[cell.name] = state_model(cell, held)
        except ConeError as error:
            cache[cell.name] = error
    model = cache[cell.name]
    if isinstance(model, ConeError):
        raise ConeError(f"{instance}: {model}")
    return model


def extract(netlist, cells, root, held, cache, tolerant=False):
    """Fan-in of one net back to register, macro, port and constant cut points"""
    cone = Cone(root)
    queue = [root]
    seen = {root}
    while queue:
        net = queue.pop()
        cone.nets.add(net)
        try:
            inputs = define(netlist, cells, net, cone, held, cache)
        except ConeError:
            if tolerant:
                continue
            raise
        for source in inputs:
            if source not in seen:
                seen.add(source)
                queue.append(source)
    if not tolerant:
        check_loops(cone)
    return cone


def define(netlist, cells, net, cone, held, cache):
    for value, name in CONSTANT.items():
        if net == name:
            if value == "x":
                raise ConeError("an x or z constant is in the cone")
            cone.table([], net, ["1"] if value == "1" else [])
            return []
    source = netlist.driver.get(net)
    if net in netlist.conflicts:
        drivers = ", ".join(str(item[1]) for item in netlist.conflicts[net][:SHOWN])
        raise ConeError(f"net {net} has {len(netlist.conflicts[net])} drivers ({drivers})")
    if source is None:
        if net in netlist.foreign:
            instance, cell_name = netlist.foreign[net]
            hint = " (a module of the netlist, which is not flattened)" if cell_name in netlist.submodules else ""
            raise ConeError(f"net {net} meets {instance}, cell {cell_name} has no Liberty model{hint}")
        raise ConeError(f"net {net} has no driver")

    if source[0] == "port":
        cone.cut(net, f"port:{source[1]}", (0, 1))
        return []
    if source[0] == "assign":
        cone.table([source[1]], net, ["1"])
        return [source[1]]

    instance, pin = source[1], source[2]
    cell_name, pins = netlist.instances[instance]
    cell = cells[cell_name]
    if cell.kind == "macro":
        cone.cut(net, f"macro:{instance}/{pin}", (0, 1))
        return []
    if cell.kind in ("register", "latch"):
        _, _, outputs = state_of(cell, instance, held, cache)
        if pin not in outputs:
            raise ConeError(f"{instance} ({cell_name}) pin {pin} has no function of the state")
        cone.cut(net, f"reg:{instance}", outputs[pin])
        return []
    if cell.kind == "unsupported":
        raise ConeError(f"{instance} ({cell_name}) has a state model that is not read: {cell.broken}")
    if cell.kind == "clock_gate":
        raise ConeError(f"clock gate {instance} ({cell_name}) drives {net} inside the D cone; "
                        f"a clock gate belongs on a clock path only")
    if pin in cell.broken:
        raise ConeError(f"{instance} ({cell_name}) pin {pin}: {cell.broken[pin]}")
    function = cell.functions.get(pin)
    if function is None:
        raise ConeError(f"{instance} ({cell_name}) pin {pin} has no function in the Liberty")

    names = [name for name in cell.directions if name in support(function)]
    unknown = support(function) - set(names)
    if unknown:
        raise ConeError(f"{cell_name} function of {pin} names unknown pins {sorted(unknown)}")
    missing = [name for name in names if name not in pins]
    if missing:
        raise ConeError(f"{instance} ({cell_name}) input {' '.join(missing)} is not connected")
    inputs = [pins[name] for name in names]
    cone.cells.add(instance)
    cone.table(inputs, net, truth_rows(function, names))
    return inputs


def check_loops(cone):
    state = {}
    for start in cone.inputs:
        if start in state:
            continue
        stack = [(start, iter(cone.inputs.get(start, [])))]
        state[start] = "open"
        while stack:
            net, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[net] = "done"
                stack.pop()
                continue
            if state.get(child) == "open":
                raise ConeError(f"combinational loop through net {child}")
            if child not in state:
                state[child] = "open"
                stack.append((child, iter(cone.inputs.get(child, []))))


def constant_value(cone):
    """Value of a cone that has no cut point, None otherwise"""
    if cone.cuts:
        return None
    tables = {output: (inputs, rows) for inputs, output, rows in cone.tables}
    values = {}

    def value(net, depth=0):
        if net not in values:
            if net not in tables or depth > 200:
                return None
            inputs, rows = tables[net]
            bits = [value(item, depth + 1) for item in inputs]
            if None in bits:
                return None
            values[net] = int("".join(str(bit) for bit in bits) in rows or (not inputs and rows == ["1"]))
        return values[net]

    return value(cone.root)


# ----------------------------------------------------------------------------
# BLIF and ABC
# ----------------------------------------------------------------------------

def blif_names(cuts):
    names = {}
    used = set()
    for cut in sorted(cuts):
        base = "c_" + re.sub(r"[^A-Za-z0-9_]", "_", cut)[:80]
        name = base
        count = 1
        while name in used:
            count += 1
            name = f"{base}_{count}"
        used.add(name)
        names[cut] = name
    return names


def write_blif(path, model, cone, names):
    nets = {}

    def net_name(net):
        if isinstance(net, tuple):
            return names[net[1]]
        if net not in nets:
            nets[net] = f"n{len(nets)}"
        return nets[net]

    lines = [f".model {model}"]
    inputs = [names[cut] for cut in sorted(names)]
    for start in range(0, max(len(inputs), 1), 8):
        chunk = " ".join(inputs[start:start + 8])
        lines.append((".inputs " if start == 0 else "  ") + chunk + (" \\" if start + 8 < len(inputs) else ""))
    lines.append(".outputs next")
    for cut in sorted(names):
        lines.append(f"# {names[cut]} {cut}")
    for inputs_of, output, rows in cone.tables:
        lines.append(".names " + " ".join([net_name(item) for item in inputs_of] + [net_name(output)]))
        for row in rows:
            lines.append(f"{row} 1" if inputs_of else "1")
    lines.append(f".names {net_name(cone.root)} next")
    lines.append("1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


ABC_HEADER     = re.compile(r'^======== ABC command line ".*"$')
ABC_EQUIVALENT = re.compile(r"^Networks are equivalent(?: after structural hashing)?\.\s+Time =\s+[0-9.]+ sec$")
ABC_DIFFERENT  = re.compile(r"^Networks are NOT EQUIVALENT\.")
ABC_UNDECIDED  = re.compile(r"^Networks are UNDECIDED\.")


def run_abc(abc, script, folder, timeout):
    try:
        result = subprocess.run([abc, "-c", script], cwd=folder, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        return None, f"{abc} cannot be started"
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    if result.returncode != 0:
        return None, f"exit status {result.returncode}"
    lines = [line.rstrip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return lines, None


def prove(abc, folder, cec_seconds, bdd_seconds):
    """Equivalent only on an explicit answer: cec first, then a BDD of the miter"""
    started = time.time()

    # cec -T is a soft limit, so the process timeout is the real one
    lines, problem = None, "skipped"
    if cec_seconds > 0:
        lines, problem = run_abc(abc, f"cec -T {cec_seconds} left.blif right.blif", folder, cec_seconds)
    first = f"cec {problem}"
    if lines is not None:
        stray = [line for line in lines if not ABC_HEADER.match(line)]
        if any(ABC_DIFFERENT.match(line) for line in stray):
            detail = " | ".join(line[:160] for line in stray[1:3])
            return False, "cec", f"NOT EQUIVALENT: {detail}", time.time() - started
        if len(stray) == 1 and ABC_EQUIVALENT.match(stray[0]):
            return True, "cec", "", time.time() - started
        if any(ABC_UNDECIDED.match(line) for line in stray):
            first = "cec undecided"
        else:
            first = "cec unparsed: " + (" | ".join(stray[:2]) or "no answer")

    # BDD collapse of the miter, whose output must come back as constant 0
    miter = Path(folder) / "miter.blif"
    miter.unlink(missing_ok=True)
    script = "miter left.blif right.blif; collapse -B 10000000; write_blif miter.blif"
    lines, problem = run_abc(abc, script, folder, bdd_seconds)
    if lines is None:
        return False, "bdd", f"{first}; bdd {problem}", time.time() - started
    stray = [line for line in lines if not ABC_HEADER.match(line)]
    if stray:
        return False, "bdd", f"{first}; ABC unparsed: {' | '.join(stray[:2])}", time.time() - started
    if not miter.is_file():
        return False, "bdd", f"{first}; no miter written", time.time() - started
    verdict = miter_constant(miter.read_text())
    if verdict == "0":
        return True, "bdd", first, time.time() - started
    if verdict in ("1", "function"):
        verdict = "NOT EQUIVALENT: miter output is not constant 0"
    return False, "bdd", f"{first}; {verdict}", time.time() - started


def miter_constant(text):
    """'0' when the collapsed miter output is constant 0; a reason otherwise"""
    lines = [line.strip() for line in text.replace("\\\n", " ").splitlines()
             if line.strip() and not line.startswith("#")]
    outputs = [line.split()[1:] for line in lines if line.startswith(".outputs")]
    if len(outputs) != 1 or len(outputs[0]) != 1:
        return "miter file has no single output"
    output = outputs[0][0]
    for index, line in enumerate(lines):
        words = line.split()
        if words[0] == ".names" and words[-1] == output:
            rows = []
            for row in lines[index + 1:]:
                if row.startswith("."):
                    break
                rows.append(row)
            if len(words) != 2:
                return "function"
            if rows in ([], ["0"]):
                return "0"
            if rows == ["1"]:
                return "1"
            return f"unparsed miter rows {rows}"
    return "miter output has no .names"


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def held_pins(text):
    held = {}
    for item in text:
        pin, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold {item}: expected PIN=0 or PIN=1")
        held[pin] = int(value)
    return held


def registers(netlist, cells):
    found = {}
    for name, (cell_name, _) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is not None and cell.kind == "register":
            found[name] = cell_name
    return found


def matches(name, patterns):
    return [pattern for pattern in patterns if name == pattern or fnmatch.fnmatchcase(name, pattern)]


def compare_register(name, netlists, cells, held, cache):
    """Both cones of one register, or the reason they cannot be compared"""
    sides = {}
    for netlist in netlists:
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        if cell.state["asynchronous"]:
            raise ConeError(f"{netlist.side} cell {cell_name} has an asynchronous clear or preset")
        data, _, _ = state_of(cell, name, held, cache[netlist.side])
        if data not in pins:
            raise ConeError(f"{netlist.side} data pin {data} is not connected")
        cone = extract(netlist, cells, pins[data], held, cache[netlist.side])

        # Held pins must sit outside the D cone, or holding them would be unsound
        for pin in sorted(held):
            if pin not in cell.directions:
                continue
            if pin not in pins:
                raise ConeError(f"{netlist.side} {pin} pin is not connected")
            scan = extract(netlist, cells, pins[pin], held, cache[netlist.side], tolerant=True)
            if constant_value(scan) == 1 - held[pin]:
                raise ConeError(f"{netlist.side} {pin} pin is tied to {1 - held[pin]}, against the held value")
            shared = (scan.nets & cone.nets) | (set(scan.cuts) & set(cone.cuts))
            if shared:
                raise ConeError(f"{netlist.side} {pin} fan-in reaches the D cone at {sorted(shared)[0]}")
        sides[netlist.side] = (cell, data, cone)

    clocks = {side: sides[side][0].state["clock"].replace(" ", "") for side in SIDES}
    if clocks["left"] != clocks["right"]:
        raise ConeError(f"clock edge differs: {clocks['left']} against {clocks['right']}")
    left, right = set(sides["left"][2].cuts), set(sides["right"][2].cuts)
    if left != right:
        only_left = sorted(left - right)
        only_right = sorted(right - left)
        raise ConeError(f"cut points differ, left only {len(only_left)} {only_left[:SHOWN]}, "
                        f"right only {len(only_right)} {only_right[:SHOWN]}")
    return sides


def size_text(sides):
    if not sides:
        return "cells -/-  cut points -"
    left, right = sides["left"][2], sides["right"][2]
    return f"cells {len(left.cells)}/{len(right.cells)}  cut points {len(left.cuts)}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args, report):
    started = time.time()
    held = held_pins(args.hold)
    abc = shutil.which(args.abc)
    if abc is None:
        raise CheckError(f"{args.abc} not found")
    out = Path(args.out)
    folders = out / "cones"
    shutil.rmtree(folders, ignore_errors=True)
    folders.mkdir(parents=True)

    # Netlists and cell models
    netlists = [Netlist(args.left, args.top, "left"), Netlist(args.right, args.top, "right")]
    files, cells = load_liberty(args.liberty, netlists[0].cell_types | netlists[1].cell_types)
    for netlist in netlists:
        netlist.connect(cells)
    report.append(f"left     {args.left}")
    report.append(f"right    {args.right}")
    report.append(f"top      {args.top}")
    report.append(f"liberty  {len(files)} files, {len(cells)} cell models used")
    report.append(f"patterns {' '.join(args.register)}")
    held_text = ", ".join(f"{pin}={value}" for pin, value in sorted(held.items())) or "none"
    report.append(f"assumption: functional mode, pins held on every register cell: {held_text} "
                  f"(scan_en low, so SI is never sampled); every held pin of a compared register is "
                  f"checked to lie outside its D cone")
    report.append("assumption: register state S is the data sampled at the clock edge; "
                  "output polarity (QN = !S, Q = S) comes from the Liberty ff group")
    report.append("assumption: register, latch and macro outputs and input ports are cut points "
                  "matched by instance and pin name; tie cells and 1'b0/1'b1 are constants")
    report.append("")

    # Register selection
    found = [registers(netlist, cells) for netlist in netlists]
    failed = {}
    chosen = set()
    empty = []
    for pattern in args.register:
        hits = {name for table in found for name in table if matches(name, [pattern])}
        if not hits:
            empty.append(pattern)
        chosen |= hits
    for name in chosen:
        for netlist, table in zip(netlists, found):
            if name not in table:
                state = "is not a register" if name in netlist.instances else "is missing"
                failed[name] = (None, f"{netlist.side} netlist: {name} {state}")

    # Cones
    cache = {side: {} for side in SIDES}
    jobs = []
    ordered = sorted(chosen, key=natural_key)
    for index, name in enumerate(ordered):
        if name in failed:
            continue
        try:
            sides = compare_register(name, netlists, cells, held, cache)
        except ConeError as error:
            failed[name] = (None, str(error))
            continue
        folder = folders / f"{index:04d}_{re.sub(r'[^A-Za-z0-9_.]', '_', name)[:80]}"
        folder.mkdir(exist_ok=True)
        names = blif_names(sides["left"][2].cuts)
        for side in SIDES:
            write_blif(folder / f"{side}.blif", side, sides[side][2], names)
        (folder / "register.txt").write_text(name + "\n")
        jobs.append((name, folder, sides))

    # Proofs
    threads = max(1, min(args.threads, MAX_THREADS))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        answers = list(pool.map(lambda job: prove(abc, job[1], args.cec_seconds, args.bdd_seconds), jobs))

    proved = {}
    for (name, _, sides), (equal, method, note, seconds) in zip(jobs, answers):
        if equal:
            proved[name] = (sides, f"{method} {seconds:.1f} s", note)
        else:
            failed[name] = (sides, f"{method} {seconds:.1f} s: {note}")

    # Report
    width = max((len(name) for name in ordered), default=10)
    for name in ordered:
        if name in proved:
            sides, method, note = proved[name]
            extra = f"  after {note}" if note else ""
            report.append(f"PROVED  {name:<{width}}  {size_text(sides)}  {method}{extra}")
        else:
            sides, reason = failed[name]
            report.append(f"FAILED  {name:<{width}}  {size_text(sides)}  {reason}")
    for pattern in empty:
        report.append(f"FAILED  pattern {pattern} matches no register")
    report.append("")
    report.append(f"runtime {time.time() - started:.1f} s, {threads} threads")

    total = len(ordered)
    if failed or empty or not total:
        parts = [f"{len(failed)} of {total} registers failed"] if total else ["no register selected"]
        if empty:
            parts.append(f"{len(empty)} of {len(args.register)} patterns match no register")
        return False, "cone equiv: FAIL " + ", ".join(parts)
    return True, f"cone equiv: PASS {total} of {total} registers"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Prove register next-state functions equal in two netlists.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or glob patterns")
    parser.add_argument("--left", required=True, help="first gate-level netlist")
    parser.add_argument("--right", required=True, help="second gate-level netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", nargs="+", required=True, help="fnmatch patterns on instance names")
    parser.add_argument("--out", required=True, help="folder for report.txt and the cone files")
    parser.add_argument("--hold", nargs="*", default=["SE=0"], help="register pins held in functional mode")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--cec-seconds", type=int, default=10, help="cec limit per register, 0 to go straight to BDDs")
    parser.add_argument("--bdd-seconds", type=int, default=300, help="BDD limit per register")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    args = parser.parse_args()

    report = ["cone equiv  register next-state equivalence", ""]
    try:
        passed, verdict = run(args, report)
    except CheckError as error:
        passed, verdict = False, f"cone equiv: FAIL {error}"
    except Exception as error:
        passed, verdict = False, f"cone equiv: FAIL crash: {type(error).__name__}: {error}"
    report.append(verdict)

    text = "\n".join(report) + "\n"
    try:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        (Path(args.out) / "report.txt").write_text(text)
    except OSError as error:
        print(f"cone equiv: FAIL cannot write report: {error}")
        sys.exit(1)
    print(text, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
