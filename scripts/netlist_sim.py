# Gate-level netlists, Liberty functions and bit-parallel simulation

import gzip
import hashlib
import re
from pathlib import Path

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class NetlistError(Exception):
    pass


# Liberty

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.register = None
        self.latch = None
        self.gate_enable = None
        self.gate_test = None
        self.gate_output = None
        self.integrated_gate = False

    @property
    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    @property
    def kind(self):
        if self.integrated_gate:
            return "gate"
        if self.register:
            return "register"
        if self.latch:
            return "latch"
        if not self.outputs:
            return "empty"
        if all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "box"


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
WANTED = {"direction", "function", "clock", "next_state", "clocked_on", "clear", "preset", "data_in", "enable",
          "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin",
          "bus_type", "bit_from", "bit_to"}


def read_liberty(paths, cells=None):
    # Keep only what the simulation needs: directions, functions and the storage groups
    library = {} if cells is None else cells
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        types = {}
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for text in handle:
                for line in statements(text):
                    cell = read_statement(line, stack, cell, types, library, path)
    return library


PIECE = re.compile(r"[^{};]*[{};]|[^{};]+$")


def statements(line):
    # Most lines of a Liberty file hold one statement; split the others at their braces and semicolons
    if line.count("{") + line.count("}") + line.count(";") <= 1:
        return [line]
    return [piece for piece in PIECE.findall(line.rstrip("\n")) if piece.strip()]


def read_statement(line, stack, cell, types, library, path):
    if "{" in line:
        match = GROUP.match(line)
        kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
        stack.append([kind, name, {}])
        if kind == "cell" and len(stack) == 2:
            cell = LibraryCell(name)
        return cell
    if "}" in line:
        if not stack:
            raise NetlistError(f"{path}: unbalanced braces")
        closing = stack.pop()
        finish_group(closing, stack, cell, types)
        if closing[0] == "cell" and len(stack) == 1:
            library.setdefault(cell.name, cell)
            cell = None
        return cell
    if ":" in line and stack:
        match = ATTRIBUTE.match(line)
        if match and match.group(1) in WANTED:
            stack[-1][2][match.group(1)] = match.group(2).strip('"').strip()
    return cell


def finish_group(group, stack, cell, types):
    kind, name, attributes = group
    parent = stack[-1][0] if stack else ""
    if kind == "type":
        if "bit_from" in attributes and "bit_to" in attributes:
            types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        return
    if cell is None:
        return
    if kind == "cell":
        if "clock_gating_integrated_cell" in attributes:
            cell.integrated_gate = True
        return
    if kind in ("pin", "bus") and parent in ("cell", "bus"):
        if kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise NetlistError(f"cell {cell.name}: bus {name} has unknown type {bus_type}")
            cell.buses[name] = types[bus_type]
            low, high = sorted(types[bus_type])
            pins = [f"{name}[{index}]" for index in range(low, high + 1)]
        elif parent == "bus":
            return
        else:
            pins = [name]
        direction = attributes.get("direction")
        for pin in pins:
            if direction:
                cell.directions[pin] = direction
            if attributes.get("clock") == "true":
                cell.clock_pins.add(pin)
        if kind == "pin":
            if "function" in attributes:
                cell.functions[name] = attributes["function"]
            if attributes.get("clock_gate_enable_pin") == "true":
                cell.gate_enable = name
            if attributes.get("clock_gate_test_pin") == "true":
                cell.gate_test = name
            if attributes.get("clock_gate_out_pin") == "true":
                cell.gate_output = name
        return
    if kind == "ff":
        state, inverse = [part.strip() for part in name.split(",")]
        cell.register = dict(attributes, state=state, inverse=inverse)
    elif kind == "latch":
        state, inverse = [part.strip() for part in name.split(",")]
        cell.latch = dict(attributes, state=state, inverse=inverse)


# Liberty expressions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def expression_tokens(text):
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, other = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif other and not other.isspace():
            tokens.append(("op", other))
    return tokens


def to_python(text):
    # Liberty precedence, highest first: ' and !, ^, & * and juxtaposition, | +
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        kind, value = peek()
        if kind == "op" and value == "!":
            take()
            return f"(~{primary()})"
        if kind == "op" and value == "(":
            take()
            inner = disjunction()
            if peek() != ("op", ")"):
                raise NetlistError(f"unbalanced parentheses in {text!r}")
            take()
            result = f"({inner})"
        elif kind == "name":
            take()
            result = f"p[{value!r}]"
        elif kind == "constant":
            take()
            result = "ONE" if value == "1" else "ZERO"
        else:
            raise NetlistError(f"cannot read {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "&*":
                take()
                result = f"({result} & {exclusive()})"
            elif kind in ("name", "constant") or (kind == "op" and value in "!("):
                result = f"({result} & {exclusive()})"
            else:
                return result

    def disjunction():
        result = conjunction()
        while peek()[0] == "op" and peek()[1] in "|+":
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"cannot read {text!r} past token {position}")
    return result


def expression_pins(text):
    return sorted({value for kind, value in expression_tokens(text) if kind == "name"})


_compiled = {}


def compile_function(text):
    if text not in _compiled:
        _compiled[text] = eval(f"lambda p, ONE, ZERO: {to_python(text)}")
    return _compiled[text]


def evaluate(text, pins, width):
    ones = np.full(width, ALL_ONES, dtype=np.uint64)
    zeros = np.zeros(width, dtype=np.uint64)
    value = compile_function(text)(pins, ones, zeros)
    return np.broadcast_to(value, (width,)).astype(np.uint64) if np.ndim(value) == 0 else value


def truth_table(text, pins):
    # Output of a function for every combination of its pins, as an integer
    count = len(pins)
    patterns = np.arange(1 << count, dtype=np.uint64)
    values = {pin: np.array([-(int(patterns[row]) >> index & 1) & 0xFFFFFFFFFFFFFFFF for row in range(1 << count)],
                            dtype=np.uint64) for index, pin in enumerate(pins)}
    result = evaluate(text, values, 1 << count)
    return sum(1 << row for row in range(1 << count) if int(result[row]) & 1)


# Verilog netlists

STATEMENT_END = re.compile(r";")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)
REFERENCE = re.compile(rf"^({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^(\d*)'[bB]([01]+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.top = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.read()

    def bits(self, text):
        # Expand a connection into single-bit net names, most significant first
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"{self.path}: cannot read {text[:60]}")
            result = []
            for part in split_top(text[1:-1]):
                result += self.bits(part)
            return result
        constant = CONSTANT.match(text)
        if constant:
            width = int(constant.group(1) or len(constant.group(2)))
            digits = constant.group(2).rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        match = REFERENCE.match(text)
        if not match:
            raise NetlistError(f"{self.path}: cannot read connection {text[:60]}")
        name, high, low = plain(match.group(1)), match.group(2), match.group(3)
        if high is None:
            if name in self.ranges and self.ranges[name] is not None:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        msb, lsb = int(high), int(low)
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read(self):
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules; a flat netlist has exactly one")
        body = text[text.index("module") + len("module"):]
        end = body.rfind("endmodule")
        if end < 0:
            raise NetlistError(f"{self.path}: no endmodule")
        statements = body[:end].split(";")
        header = statements[0]
        self.top = header.split("(")[0].strip()
        pending = []
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                span = (int(high), int(low)) if high is not None else None
                for name in split_top(names):
                    name = plain(name.strip())
                    self.ranges[name] = span
                    if kind in ("input", "output"):
                        bits = self.bits(name) if span else [name]
                        (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            pending.append(statement)
        for statement in pending:
            assign = ASSIGN.match(statement)
            if assign:
                left, right = self.bits(assign.group(1)), self.bits(assign.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths: {statement[:80]}")
                self.assigns += list(zip(left, right))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{self.path}: cannot read statement {statement[:80]}")
            master, name, connections = plain(match.group(1)), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    pins[pin] = bits
            self.instances.append(Instance(name, master, pins))


def split_top(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def instance_pins(instance, cell):
    # Single-bit pin names of an instance, with a bus pin expanded as the library numbers it
    result = {}
    for pin, net in instance.pins.items():
        if isinstance(net, list):
            if pin not in cell.buses:
                raise NetlistError(f"{instance.name}: pin {pin} of {cell.name} is not a bus")
            msb, lsb = cell.buses[pin]
            step = -1 if msb >= lsb else 1
            indexes = list(range(msb, lsb + step, step))
            if len(indexes) != len(net):
                raise NetlistError(f"{instance.name}: bus {pin} has {len(net)} bits, the library {len(indexes)}")
            for index, bit in zip(indexes, net):
                result[f"{pin}[{index}]"] = bit
        else:
            result[pin] = net
    return result


# Free inputs shared by name between netlists

BUS_BIT = re.compile(r"\[\d+\]")


def free_values(keys, words, seed):
    """Random words for each key, the same for every netlist that names the key.

    The first quarter of the words is plain random. In the others each bus (the bits of one
    port, or the registers of one vector, found by their names without the bit index) takes
    one probability of a 1 per word, out of 1/64, 1/4, 1/2, 3/4 and 63/64, so that a full or
    empty count, a zero address field and the like turn up among the patterns."""
    keys = sorted(set(keys))
    generator = np.random.default_rng(seed)
    draws = [generator.integers(0, 2**64, size=(len(keys), words), dtype=np.uint64) for _ in range(6)]
    rarely = draws[0] & draws[1] & draws[2] & draws[3] & draws[4] & draws[5]
    mostly = draws[0] | draws[1] | draws[2] | draws[3] | draws[4] | draws[5]
    choices = np.stack([rarely, draws[0] & draws[1], draws[0], draws[0] | draws[1], mostly])
    buses = sorted({BUS_BIT.sub("", key) for key in keys})
    bus_index = {bus: index for index, bus in enumerate(buses)}
    levels = generator.integers(0, 5, size=(len(buses), words))
    levels[:, :words // 4] = 2
    rows = np.array([bus_index[BUS_BIT.sub("", key)] for key in keys], dtype=np.int64)
    chosen = levels[rows]
    table = np.take_along_axis(choices, chosen[np.newaxis, :, :], axis=0)[0]
    return {key: table[row] for row, key in enumerate(keys)}


def key_seed(text):
    return int(hashlib.sha256(text.encode()).hexdigest()[:16], 16)


# Simulation

class Simulation:
    """Values of every net of a netlist from shared free inputs.

    Registers are cut: each register's state is a free input under its instance name, in the
    polarity of the data it stores, and its next state is an endpoint. Clock-gate outputs and
    macro outputs are free inputs too. Inputs named in held are constant."""

    def __init__(self, netlist, library, held=None, skip=None):
        self.netlist = netlist
        self.library = library
        self.held = dict(held or {})
        self.skip = skip or (lambda instance: False)
        self.drivers = {}
        self.loads = {}
        self.sources = {}
        self.registers = {}
        self.gates = {}
        self.boxes = {}
        self.logic = []
        self.values = {}
        self.classify()

    def classify(self):
        missing = set()
        for port in self.netlist.inputs:
            self.sources[port] = ("port", port)
            self.drivers[port] = ("port", port)
        for instance in self.netlist.instances:
            cell = self.library.get(instance.master)
            if cell is None:
                # Fill, decap and tap cells have no Liberty view and no signal pin
                if instance.pins:
                    missing.add(instance.master)
                continue
            if cell.kind == "empty" or self.skip(instance):
                continue
            pins = instance_pins(instance, cell)
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers: {self.drivers[net]} and {instance.name}/{pin}")
                    self.drivers[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))
            if cell.kind == "logic":
                self.logic.append((instance, cell, pins))
            elif cell.kind in ("register", "latch"):
                self.registers[instance.name] = (instance, cell, pins)
            elif cell.kind == "gate":
                self.gates[instance.name] = (instance, cell, pins)
            else:
                self.boxes[instance.name] = (instance, cell, pins)
        if missing:
            raise NetlistError(f"no library cell for {', '.join(sorted(missing)[:8])}")
        for left, right in self.netlist.assigns:
            self.drivers.setdefault(left, ("assign", right))

    def storage(self, cell):
        return cell.register or cell.latch

    def data_polarity(self, cell):
        # Does the storage variable hold the data (0) or its complement (1)? Scan enable and
        # every other pin but the data pin are taken at 0.
        storage = self.storage(cell)
        text = storage.get("next_state") or storage.get("data_in")
        values = {pin: np.zeros(1, dtype=np.uint64) for pin in expression_pins(text)}
        values[self.data_pin(cell)] = np.full(1, ALL_ONES, dtype=np.uint64)
        return 0 if int(evaluate(text, values, 1)[0]) & 1 else 1

    def data_pin(self, cell):
        storage = self.storage(cell)
        text = storage.get("next_state") or storage.get("data_in")
        pins = expression_pins(text)
        if "D" in pins:
            return "D"
        if len(pins) == 1:
            return pins[0]
        raise NetlistError(f"cannot tell the data pin of {cell.name} from {text!r}")

    def free_keys(self):
        keys = [f"port:{port}" for port in self.netlist.inputs if port not in self.held]
        keys += [f"state:{name}" for name in self.registers]
        keys += [f"gate:{name}" for name in self.gates]
        for name, (instance, cell, pins) in self.boxes.items():
            keys += [f"box:{name}/{pin}" for pin in pins if cell.directions.get(pin) == "output"]
        return keys

    def run(self, free, words):
        ones = np.full(words, ALL_ONES, dtype=np.uint64)
        zeros = np.zeros(words, dtype=np.uint64)
        values = {"1'b1": ones, "1'b0": zeros}
        for port in self.netlist.inputs:
            values[port] = (ones if self.held[port] else zeros) if port in self.held else free[f"port:{port}"]
        self.polarity = {}
        for name, (instance, cell, pins) in self.registers.items():
            storage = self.storage(cell)
            inverted = self.data_polarity(cell)
            self.polarity[name] = inverted
            state = free[f"state:{name}"]
            variables = {storage["state"]: state ^ (ones if inverted else zeros),
                         storage["inverse"]: ~(state ^ (ones if inverted else zeros))}
            for pin, text in cell.functions.items():
                if pin in pins and cell.directions.get(pin) == "output":
                    values[pins[pin]] = evaluate(text, variables, words)
        for name, (instance, cell, pins) in self.gates.items():
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = free[f"gate:{name}"]
        for name, (instance, cell, pins) in self.boxes.items():
            for pin, net in pins.items():
                if cell.directions.get(pin) == "output":
                    values[net] = free[f"box:{name}/{pin}"]
        self.values = values
        self.settle(ones, zeros, words)

    def settle(self, ones, zeros, words):
        values = self.values
        assigned = dict(self.netlist.assigns)
        pending = {}
        waiting = {}
        for index, (instance, cell, pins) in enumerate(self.logic):
            needed = {pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in values}
            pending[index] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(index)
        ready = [index for index, count in pending.items() if count == 0]
        for left, right in assigned.items():
            if right in values:
                ready.append(left)
            else:
                waiting.setdefault(right, []).append(left)
        done = 0
        while ready:
            item = ready.pop()
            produced = []
            if isinstance(item, str):
                values[item] = values[assigned[item]]
                produced.append(item)
            else:
                instance, cell, pins = self.logic[item]
                done += 1
                inputs = {}
                for pin in cell.inputs:
                    net = pins.get(pin)
                    if net is None:
                        raise NetlistError(f"{instance.name}: input {pin} is unconnected")
                    inputs[pin] = values[net]
                for pin, text in cell.functions.items():
                    net = pins.get(pin)
                    if net is not None:
                        values[net] = evaluate(text, inputs, words)
                        produced.append(net)
            for net in produced:
                for follower in waiting.pop(net, []):
                    if isinstance(follower, str):
                        ready.append(follower)
                        continue
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        if done != len(self.logic):
            stuck = [self.logic[index][0].name for index, count in pending.items() if count > 0][:5]
            raise NetlistError(f"{len(self.logic) - done} cells never settled (a loop or an undriven input), such as {', '.join(stuck)}")

    def endpoints(self):
        # Next state of each register, enable of each clock gate, each macro input and each output port
        result = {}
        for name, (instance, cell, pins) in self.registers.items():
            storage = self.storage(cell)
            text = storage.get("next_state") or storage.get("data_in")
            inputs = {pin: self.values[net] for pin, net in pins.items() if net in self.values}
            for pin in expression_pins(text):
                if pin not in inputs:
                    raise NetlistError(f"{name}: pin {pin} of {cell.name} is unconnected")
            value = evaluate(text, inputs, self.width)
            if self.polarity[name]:
                value = ~value
            result[name] = (value, [(name, self.data_pin(cell))])
            for kind in ("clear", "preset"):
                if kind in storage:
                    pins_used = expression_pins(storage[kind])
                    value = evaluate(storage[kind], inputs, self.width)
                    # A clear of the complement sets the data
                    label = {("clear", 0): "reset", ("preset", 0): "set", ("clear", 1): "set", ("preset", 1): "reset"}[(kind, self.polarity[name])]
                    result[f"{name}/{label}"] = (value, [(name, pin) for pin in pins_used])
        for name, (instance, cell, pins) in self.gates.items():
            enable = self.values[pins[cell.gate_enable]]
            if cell.gate_test and cell.gate_test in pins:
                enable = enable | self.values[pins[cell.gate_test]]
            result[f"{name}/{cell.gate_enable}"] = (enable, [(name, cell.gate_enable)])
        for name, (instance, cell, pins) in self.boxes.items():
            for pin, net in pins.items():
                if cell.directions.get(pin) == "input" and pin not in cell.clock_pins:
                    result[f"{name}/{pin}"] = (self.values[net], [(name, pin)])
        for port in self.netlist.outputs:
            if port not in self.values:
                raise NetlistError(f"output {port} is undriven")
            result[f"port:{port}"] = (self.values[port], [("port", port)])
        return result

    @property
    def width(self):
        return len(self.values["1'b1"])
