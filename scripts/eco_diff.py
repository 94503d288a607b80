#!/usr/bin/env python3
# ============================================================================
# eco_diff.py  Functional netlist difference for a routed database
# ============================================================================
"""Find what a patched synthesis changes and the cells that build it.

    python3 scripts/eco_diff.py patch BASE_SYNTH PATCHED_SYNTH DATABASE_JSON \\
        --liberty FILE... --out DIR [--hold PORT=VALUE] [--inserted PATTERN]
    python3 scripts/eco_diff.py check PATCHED_SYNTH DATABASE_JSON [--prove ECO_DIFF_JSON] \\
        --liberty FILE... --out DIR [--hold PORT=VALUE] [--inserted PATTERN]

BASE_SYNTH and PATCHED_SYNTH are flat netlists from flow/synth.tcl, and
DATABASE_JSON is the base database as written by scripts/eco_dump.py.
'patch' writes DIR/eco_patch.tcl for flow/eco.tcl and DIR/eco_diff.json.
'check' compares every register, macro pin and output port of the patched
netlist with a database after the ECO, on vectors other than the patch's.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import math
import pathlib
import random
import re
import subprocess
import sys

# Each vector has segments in which every input is 1 with the probability
# given, so that wide compares, which random halves almost never make
# equal, are exercised: an 8-bit equality holds in 1/256 of the plain bits
# and in about half of those at 1/32.
SEGMENT_BITS = 2048
SEGMENT_ODDS = [(1, 1), (1, 1), (1, 3), (0, 3), (1, 5), (0, 5)]
VECTOR_BITS = SEGMENT_BITS * len(SEGMENT_ODDS)
BALANCE_BITS = 24
PLACEMENT_PASSES = 30
INVERTER_MASTER = "INVx1_ASAP7_75t_L"
TIE_MASTERS = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}
SCAN_FLOP = re.compile(r"^SDFH(x\d)(_ASAP7_75t_\w+)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d(_ASAP7_75t_\w+)$")
DELAY_CELL = re.compile(r"^HB\d")

sys.setrecursionlimit(100000)


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_expression(text):
    """Liberty Boolean function as Python source over a dict of vectors."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"Liberty function '{text}' cannot be read at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = set()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()})"
        term = parse_primary()
        while peek() == "'":
            take()
            term = f"(~{term})"
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise EcoError(f"Liberty function '{text}' has unbalanced parentheses")
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"Liberty function '{text}' has '{token}' where a term belongs")
        names.add(token)
        return f"v[{token!r}]"

    source = parse_or()
    if index != len(tokens):
        raise EcoError(f"Liberty function '{text}' has trailing '{tokens[index]}'")
    function = eval(f"lambda v, mask: ({source}) & mask")
    function.source = source
    return function, names


class CellModel:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.state = None
        self.stateful = False

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def combinational(self):
        outputs = self.outputs()
        return not self.stateful and bool(outputs) and all(pin in self.functions for pin in outputs)

    @property
    def register(self):
        return self.state is not None


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    models = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            lines = stream.read().splitlines()
        stack = []
        cell = None
        pin = None
        state = None
        for line in lines:
            group = GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = CellModel(argument)
                    models[argument] = cell
                elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                    pin = argument
                elif kind == "ff" and cell is not None:
                    state = [name.strip() for name in argument.split(",")]
                elif kind in ("latch", "statetable") and cell is not None:
                    cell.stateful = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack[-1] in ("pin", "bus") and pin is not None:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = compile_expression(value)
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                    elif stack[-1] == "ff" and key == "next_state":
                        cell.state = (state[0], state[1], compile_expression(value))
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            for _ in range(opened):
                stack.append("")
            for _ in range(closed):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
    for model in models.values():
        if model.state is not None:
            model.stateful = True
            first, second, (next_state, names) = model.state
            probe = {name: 0 for name in names}
            if "D" not in model.directions:
                raise EcoError(f"flop {model.name} has no D pin")
            probe["D"] = 1
            positive = next_state(probe, 1) == 1
            model.state = (first, second, next_state, names, positive)
    return models


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


class Design:
    """Flat netlist: cells with pin-to-net maps, and the nets of the ports."""

    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.boxes = {}
        self.dbu = 1000

    @staticmethod
    def key(name):
        return name.replace("\\", "")


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        number = 0
    else:
        number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_verilog(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    stream = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            stream.append(("name", escaped))
        elif constant is not None:
            stream.append(("constant", constant))
        elif name is not None:
            stream.append(("name", name))
        elif number is not None:
            stream.append(("number", number))
        else:
            stream.append(("symbol", symbol))
    position = 0
    widths = {}
    aliases = {}
    design = None

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream) or (expected is not None and stream[position][1] != expected):
            found = stream[position][1] if position < len(stream) else "the end"
            raise EcoError(f"{path}: expected '{expected}', found '{found}' at token {position}")
        position += 1
        return stream[position - 1]

    def parse_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def expand(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_bits():
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits += parse_bits()
                if take()[1] == "}":
                    return bits
        if kind == "constant":
            return constant_bits(value)
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                return expand(value, high, low)
            take("]")
            return [f"{value}[{high}]"]
        if value in widths:
            return expand(value, *widths[value])
        return [value]

    while peek() != "module":
        take()
    take("module")
    design = Design(take()[1])
    while take()[1] != ";":
        pass
    directions = {}
    while peek() != "endmodule":
        keyword = take()[1]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            bits = parse_range() if peek() == "[" else None
            while True:
                name = take()[1]
                if bits:
                    widths[name] = bits
                if keyword in ("input", "output", "inout"):
                    for bit in (expand(name, *bits) if bits else [name]):
                        directions[bit] = keyword
                if take()[1] == ";":
                    break
        elif keyword == "assign":
            left = parse_bits()
            take("=")
            right = parse_bits()
            take(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                aliases[target] = source
        else:
            name = take()[1]
            pins = {}
            take("(")
            while peek() != ")":
                if peek() == ",":
                    take()
                    continue
                take(".")
                pin = take()[1]
                take("(")
                bits = [] if peek() == ")" else parse_bits()
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            take(")")
            take(";")
            design.cells[name] = (keyword, pins)

    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for cell, pins in design.cells.values():
        for pin in pins:
            pins[pin] = root(pins[pin])
    for port, direction in directions.items():
        if direction == "input":
            design.inputs[port] = port
        elif direction == "output":
            design.outputs[port] = root(port)
    return design


def read_dump(path):
    with open(path) as stream:
        dump = json.load(stream)
    design = Design(dump["design"])
    design.dbu = dump["dbu"]
    for name, cell in dump["cells"].items():
        design.cells[name] = (cell["master"], dict(cell["pins"]))
        design.boxes[name] = cell["box"]
    for name, port in dump["ports"].items():
        if port["net"] is None:
            continue
        if port["direction"] == "input":
            design.inputs[name] = port["net"]
        elif port["direction"] == "output":
            design.outputs[name] = port["net"]
    return design


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

class Simulation:
    """Signatures of every net, over vectors drawn for each register, port
    and macro output by name, so that equal names draw equal vectors."""

    def __init__(self, design, models, salt, holds):
        self.design = design
        self.models = models
        self.salt = salt
        self.holds = holds
        self.bits = VECTOR_BITS
        self.mask = (1 << VECTOR_BITS) - 1
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.undriven = set()
        for name, (master, pins) in design.cells.items():
            model = models.get(master)
            if model is None:
                raise EcoError(f"{design.name}: no Liberty model for {master} ({name})")
            for pin, net in pins.items():
                direction = model.direction(pin)
                if direction is None:
                    raise EcoError(f"{design.name}: {name} connects {pin}, which {master} does not have")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        raise EcoError(f"{design.name}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, net in design.inputs.items():
            self.drivers[net] = ("", port)
        for port, net in design.outputs.items():
            self.loads.setdefault(net, []).append(("", port))

    def vector(self, key):
        generator = random.Random(f"{self.salt}:{key}")
        segment_mask = (1 << SEGMENT_BITS) - 1
        value = 0
        for index, (rare_value, words) in enumerate(SEGMENT_ODDS):
            bits = generator.getrandbits(SEGMENT_BITS)
            for _ in range(words - 1):
                if rare_value:
                    bits &= generator.getrandbits(SEGMENT_BITS)
                else:
                    bits |= generator.getrandbits(SEGMENT_BITS)
            value |= (bits & segment_mask) << (index * SEGMENT_BITS)
        return value

    def register_state(self, name, model):
        first, second, _, _, positive = model.state
        loaded = self.vector("register:" + Design.key(name))
        value = loaded if positive else ~loaded & self.mask
        return {first: value, second: ~value & self.mask}

    def constant(self, net):
        return self.mask if net == "1'b1" else 0

    def cell_inputs(self, name):
        master, pins = self.design.cells[name]
        model = self.models[master]
        return [net for pin, net in pins.items()
                if model.direction(pin) == "input" and not net.startswith("1'b")]

    def evaluate_cell(self, name):
        master, pins = self.design.cells[name]
        model = self.models[master]
        if model.register:
            env = self.register_state(name, model)
            for pin, net in pins.items():
                if model.direction(pin) == "output":
                    function, _ = model.functions[pin]
                    self.values[net] = function(env, self.mask)
            return
        if not model.combinational:
            for pin, net in pins.items():
                if model.direction(pin) == "output":
                    self.values[net] = self.vector(f"pin:{Design.key(name)}/{pin}")
            return
        env = {}
        for pin, net in pins.items():
            if model.direction(pin) == "input":
                env[pin] = self.constant(net) if net.startswith("1'b") else self.values[net]
        for pin, net in pins.items():
            if model.direction(pin) == "output":
                function, names = model.functions[pin]
                for missing in names - env.keys():
                    env[missing] = 0
                self.values[net] = function(env, self.mask)

    def value(self, net):
        if net.startswith("1'b"):
            return self.constant(net)
        if net in self.values:
            return self.values[net]
        pending = [net]
        active = set()
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.undriven.add(current)
                self.values[current] = 0
                pending.pop()
                continue
            name, pin = driver
            if name == "":
                if pin in self.holds:
                    self.values[current] = self.mask if self.holds[pin] else 0
                else:
                    self.values[current] = self.vector("port:" + pin)
                pending.pop()
                continue
            master = self.design.cells[name][0]
            model = self.models[master]
            if model.combinational:
                waiting = [net for net in self.cell_inputs(name) if net not in self.values]
                if waiting:
                    if current in active:
                        raise EcoError(f"{self.design.name}: combinational loop through {name}")
                    active.add(current)
                    pending.extend(waiting)
                    continue
            self.evaluate_cell(name)
            active.discard(current)
            pending.pop()
        return self.values[net]

    def endpoints(self, inserted):
        """Next state of each register, inputs of macros, latches and clock
        gates, and output ports, by name."""
        result = {}
        for name, (master, pins) in self.design.cells.items():
            model = self.models[master]
            key = Design.key(name)
            if model.register:
                _, _, next_state, names, positive = model.state
                env = self.register_state(name, model)
                for pin in names - env.keys():
                    net = pins.get(pin, "1'b0")
                    env[pin] = self.value(net)
                loaded = next_state(env, self.mask)
                result["register:" + key] = loaded if positive else ~loaded & self.mask
            elif not model.combinational:
                for pin, net in pins.items():
                    if model.direction(pin) == "input" and pin.split("[")[0] not in model.clocks:
                        result[f"pin:{key}/{pin}"] = self.value(net)
        for port, net in self.design.outputs.items():
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
                result["port:" + port] = self.value(net)
        return result


# The clock tree stage copies some clock gates next to their registers
# (clone_N_NAME). A copy must see what its original sees, and then stands
# for it; one that does not is reported under the original's name.
GATE_COPY = re.compile(r"^pin:clone_\d+_(.+)$")


def fold_gate_copies(endpoints):
    folded = {}
    problems = []
    for key, value in endpoints.items():
        match = GATE_COPY.match(key)
        if not match:
            folded[key] = value
            continue
        original = "pin:" + match.group(1)
        if original not in endpoints:
            problems.append(f"copy without its original: {key}")
        elif endpoints[original] != value:
            problems.append(f"copy differs from {original}: {key}")
    return folded, problems


def balanced(value, bits):
    ones = bin(value).count("1")
    return BALANCE_BITS <= ones <= bits - BALANCE_BITS


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, arguments, models):
        self.models = models
        self.prefix = arguments.prefix
        self.base = read_verilog(arguments.base)
        self.patched = read_verilog(arguments.patched)
        self.database = read_dump(arguments.database)
        holds = dict(arguments.hold)
        self.base_simulation = Simulation(self.base, models, "patch", holds)
        self.patched_simulation = Simulation(self.patched, models, "patch", holds)
        self.database_simulation = Simulation(self.database, models, "patch", holds)
        self.inserted = arguments.inserted
        self.new_cells = {}
        self.new_nets = []
        self.rewires = {}
        self.resolved = {}
        self.inverters = {}
        self.ties = {}
        self.new_flops = {}
        self.notes = []

    def cell_key_map(self, design):
        return {Design.key(name): name for name in design.cells}

    # Endpoints ---------------------------------------------------------------

    def compare_endpoints(self):
        base = self.base_simulation.endpoints(self.inserted)
        patched = self.patched_simulation.endpoints(self.inserted)
        database, copies = fold_gate_copies(self.database_simulation.endpoints(self.inserted))

        # The database must still be the base netlist, scan aside
        missing = sorted(set(base) - set(database))
        extra = sorted(set(database) - set(base))
        different = sorted(key for key in set(base) & set(database) if base[key] != database[key])
        if missing or extra or different or copies:
            lines = [f"  clock gate copy:         {line}" for line in copies[:10]]
            lines += [f"  missing in the database: {key}" for key in missing[:10]]
            lines += [f"  only in the database:    {key}" for key in extra[:10]]
            lines += [f"  differs:                 {key}" for key in different[:10]]
            raise EcoError("the database does not implement the base netlist "
                           f"({len(missing)} missing, {len(extra)} extra, {len(different)} different, "
                           f"{len(copies)} gate copies apart):\n"
                           + "\n".join(lines))

        self.changed = sorted(key for key in patched if key not in base or patched[key] != base[key])
        self.removed = sorted(key for key in base if key not in patched)
        for key in self.removed:
            if not key.startswith("register:"):
                raise EcoError(f"{key} is gone from the patched netlist; only registers can be removed")

    # Database index ----------------------------------------------------------

    def index_database(self):
        simulation = self.database_simulation
        design = self.database
        self.clock_cells = self.clock_network(design, simulation)
        self.index = {}
        for net, (name, pin) in simulation.drivers.items():
            if name and name in self.clock_cells:
                continue
            value = simulation.value(net)
            if not balanced(value, simulation.bits):
                continue
            rank = self.driver_rank(design, name)
            if value not in self.index or rank < self.index[value][0]:
                self.index[value] = (rank, net)

    def driver_rank(self, design, name):
        if name == "":
            return 0
        master = design.cells[name][0]
        model = self.models[master]
        if not model.combinational:
            return 0
        if DELAY_CELL.match(master):
            return 3
        if len(model.outputs()) == 1 and len([pin for pin, direction in model.directions.items()
                                              if direction == "input"]) == 1:
            return 2
        return 1

    def clock_network(self, design, simulation):
        """Cells that drive clock pins, back to the clock ports and gates."""
        cells = set()
        pending = []
        for name, (master, pins) in design.cells.items():
            model = self.models[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in model.clocks:
                    pending.append(net)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = simulation.drivers.get(net)
            if not driver or driver[0] == "":
                continue
            name = driver[0]
            cells.add(name)
            master, pins = design.cells[name]
            model = self.models[master]
            for pin, input_net in pins.items():
                if model.direction(pin) != "input" or input_net.startswith("1'b"):
                    continue
                if model.combinational or pin.split("[")[0] in model.clocks:
                    pending.append(input_net)
        return cells

    def clock_source(self, design, simulation, net):
        """Clock port or gate behind a clock pin's net, and its inversions."""
        inversions = 0
        for _ in range(200):
            driver = simulation.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "":
                return ("port:" + pin, inversions % 2)
            master, pins = design.cells[name]
            model = self.models[master]
            inputs = [input_net for input_pin, input_net in pins.items()
                      if model.direction(input_pin) == "input" and not input_net.startswith("1'b")]
            if not model.combinational or len(inputs) != 1:
                return (f"pin:{Design.key(name)}/{pin}", inversions % 2)
            function, _ = model.functions[pin]
            if function({name: 0 for name in model.directions}, 1) == 1:
                inversions += 1
            net = inputs[0]
        raise EcoError(f"{design.name}: clock path at {net} runs past 200 cells")

    # New logic ---------------------------------------------------------------

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, pins):
        name = f"{self.prefix}_cell_{len(self.new_cells)}"
        self.new_cells[name] = {"master": master, "pins": pins}
        return name

    def tie(self, value):
        if value not in self.ties:
            master, pin = TIE_MASTERS[value]
            net = self.new_net()
            self.add_cell(master, {pin: net})
            self.ties[value] = net
        return self.ties[value]

    def inverter(self, database_net):
        if database_net not in self.inverters:
            net = self.new_net()
            self.add_cell(INVERTER_MASTER, {"A": database_net, "Y": net})
            self.inverters[database_net] = net
        return self.inverters[database_net]

    def resolve(self, net):
        """Database or new net that carries the patched netlist's net."""
        if net.startswith("1'b"):
            return self.tie(int(net[-1]))
        if net in self.resolved:
            return self.resolved[net]
        simulation = self.patched_simulation
        value = simulation.value(net)
        driver = simulation.drivers.get(net)
        if driver is None:
            raise EcoError(f"patched netlist: net {net} has no driver")
        name, pin = driver
        model = self.models[self.patched.cells[name][0]] if name else None

        if name and model.register and Design.key(name) not in self.database_keys:
            result = self.new_flop(name)[pin]
        elif balanced(value, simulation.bits) and value in self.index:
            result = self.index[value][1]
        elif balanced(value, simulation.bits) and (~value & simulation.mask) in self.index:
            result = self.inverter(self.index[~value & simulation.mask][1])
        elif not name or not model.combinational:
            source = f"port {pin}" if not name else f"{name}/{pin}"
            raise EcoError(f"patched netlist: {net}, driven by {source}, has no net of the same "
                           "function in the database")
        else:
            master, pins = self.patched.cells[name]
            outputs = {pin: self.new_net() for pin, pin_net in pins.items()
                       if model.direction(pin) == "output"}
            for output_pin, new_net in outputs.items():
                self.resolved[pins[output_pin]] = new_net
            connections = dict(outputs)
            for input_pin, input_net in pins.items():
                if model.direction(input_pin) == "input":
                    connections[input_pin] = self.resolve(input_net)
            self.add_cell(master, connections)
            result = outputs[pin]
        self.resolved[net] = result
        return result

    def new_flop(self, name):
        """Scan twin of a register that the database lacks; its clock, scan
        enable and chain position follow later, once it has a place."""
        if name in self.new_flops:
            return self.new_flops[name]["outputs"]
        master, pins = self.patched.cells[name]
        match = PLAIN_FLOP.match(master)
        if not match:
            raise EcoError(f"new register {name} is a {master}, which has no scan twin")
        outputs = {pin: self.new_net() for pin in pins if self.models[master].direction(pin) == "output"}
        if "QN" not in outputs:
            outputs["QN"] = self.new_net()
        cell_name = database_name(Design.key(name))
        self.new_flops[name] = {"cell": cell_name, "master": f"SDFHx1{match.group(1)}", "outputs": outputs}
        for pin, net in outputs.items():
            if pin in pins:
                self.resolved[pins[pin]] = net
        connections = dict(outputs)
        self.new_cells[cell_name] = {"master": f"SDFHx1{match.group(1)}", "pins": connections}
        connections["D"] = self.resolve(pins["D"])
        return outputs

    def build(self):
        self.database_keys = self.cell_key_map(self.database)
        patched_keys = self.cell_key_map(self.patched)
        for key in self.changed:
            kind, _, item = key.partition(":")
            if kind == "register":
                name = patched_keys[item]
                if item in self.database_keys:
                    self.rewire(self.database_keys[item], "D", self.resolve(self.patched.cells[name][1]["D"]))
                else:
                    self.new_flop(name)
            elif kind == "pin":
                cell, _, pin = item.rpartition("/")
                if cell not in self.database_keys:
                    raise EcoError(f"{key}: the patched netlist adds a macro, latch or clock gate")
                net = self.patched.cells[patched_keys[cell]][1][pin]
                self.rewire(self.database_keys[cell], pin, self.resolve(net))
            elif kind == "port":
                self.rewire_port(item, self.resolve(self.patched.outputs[item]))

    def rewire(self, cell, pin, net):
        old = self.database.cells[cell][1].get(pin)
        if old != net:
            self.rewires[(cell, pin)] = net

    def rewire_port(self, port, net):
        old = self.database.outputs[port]
        driver = self.database_simulation.drivers.get(old)
        if not driver or not driver[0]:
            raise EcoError(f"output {port} has no driving cell in the database")
        name = driver[0]
        master, pins = self.database.cells[name]
        if self.driver_rank(self.database, name) != 2 or "A" not in pins:
            raise EcoError(f"output {port} is driven by {name} ({master}), not by a port buffer")
        self.rewire(name, "A", net)

    # Flops: clock, scan and removal ------------------------------------------

    def scan_successor(self, net):
        """The SI pin or scan output that the chain reaches from a flop's
        output net, through buffers and inverters, and the net there."""
        simulation = self.database_simulation
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for name, pin in simulation.loads.get(current, []):
                if name == "" and fnmatch.fnmatchcase(pin, "scan_out*"):
                    return ("", pin, current)
                if not name:
                    continue
                master, pins = self.database.cells[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    return (name, pin, current)
                if self.driver_rank(self.database, name) >= 2:
                    pending.extend(net for output_pin, net in pins.items()
                                   if self.models[master].direction(output_pin) == "output")
        return None

    def place_flops(self):
        design = self.database
        simulation = self.database_simulation
        scan_flops = {}
        for name, (master, pins) in design.cells.items():
            if SCAN_FLOP.match(master) and "CLK" in pins and name not in self.dead:
                source = self.clock_source(design, simulation, pins["CLK"])
                scan_flops.setdefault(source, []).append(name)
        used = set()
        for name, flop in self.new_flops.items():
            pins = self.patched.cells[name][1]
            source = self.clock_source(self.patched, self.patched_simulation, pins["CLK"])
            candidates = [candidate for candidate in scan_flops.get(source, []) if candidate not in used]
            if not candidates:
                raise EcoError(f"new register {name}: no scan flop of the database has its clock {source}")
            x, y = self.targets[flop["cell"]]
            neighbour = min(candidates, key=lambda candidate: math.dist((x, y), self.centre(candidate)))
            used.add(neighbour)
            neighbour_pins = design.cells[neighbour][1]
            connections = self.new_cells[flop["cell"]]["pins"]
            connections["CLK"] = neighbour_pins["CLK"]
            connections["SE"] = neighbour_pins["SE"]
            successor = self.scan_successor(neighbour_pins["QN"])
            if successor is None:
                raise EcoError(f"scan chain after {neighbour} reaches no SI pin or scan output")
            successor_cell, successor_pin, successor_net = successor
            connections["SI"] = successor_net
            if successor_cell:
                self.rewires[(successor_cell, successor_pin)] = connections["QN"]
            else:
                self.port_rewires[successor_pin] = connections["QN"]
            flop["clock_neighbour"] = neighbour
            self.notes.append(f"{flop['cell']} takes the clock net {neighbour_pins['CLK']} of {neighbour} "
                              f"and follows it in its scan chain")

    def remove_flops(self):
        keys = self.database_keys
        for key in self.removed:
            name = keys.get(key.partition(":")[2])
            if name is None:
                continue
            master, pins = self.database.cells[name]
            self.dead.add(name)
            if SCAN_FLOP.match(master):
                successor = self.scan_successor(pins["QN"])
                if successor is None:
                    raise EcoError(f"scan chain after removed {name} reaches no SI pin or scan output")
                successor_cell, successor_pin, _ = successor
                if successor_cell:
                    self.rewires[(successor_cell, successor_pin)] = pins["SI"]
                else:
                    self.port_rewires[successor_pin] = pins["SI"]

    # Dead cells ---------------------------------------------------------------

    def sweep(self):
        design = self.database
        simulation = self.database_simulation
        load_count = {net: len(loads) for net, loads in simulation.loads.items()}
        for (cell, pin), net in self.rewires.items():
            old = design.cells[cell][1].get(pin)
            if old is not None:
                load_count[old] -= 1
        for port in self.port_rewires:
            load_count[design.outputs[port]] -= 1
        for cell in self.new_cells.values():
            for pin, net in cell["pins"].items():
                if self.models[cell["master"]].direction(pin) == "input":
                    load_count[net] = load_count.get(net, 0) + 1
        queue = []
        for name in self.dead:
            for net in self.cell_input_nets(name):
                load_count[net] -= 1
                queue.append(net)
        for (cell, pin), net in self.rewires.items():
            old = design.cells[cell][1].get(pin)
            if old is not None:
                queue.append(old)
        for port in self.port_rewires:
            queue.append(design.outputs[port])
        while queue:
            net = queue.pop()
            if load_count.get(net, 0) > 0:
                continue
            driver = simulation.drivers.get(net)
            if not driver or not driver[0] or driver[0] in self.dead:
                continue
            name = driver[0]
            master, pins = design.cells[name]
            model = self.models[master]
            if not model.combinational or name in self.clock_cells:
                continue
            outputs = [output_net for pin, output_net in pins.items() if model.direction(pin) == "output"]
            if any(load_count.get(output_net, 0) > 0 for output_net in outputs):
                continue
            self.dead.add(name)
            for input_net in self.cell_input_nets(name):
                load_count[input_net] -= 1
                queue.append(input_net)

    def cell_input_nets(self, name):
        master, pins = self.database.cells[name]
        model = self.models[master]
        return [net for pin, net in pins.items()
                if model.direction(pin) == "input" and not net.startswith("1'b")]

    # Places ------------------------------------------------------------------

    def centre(self, name):
        box = self.database.boxes[name]
        return ((box[0] + box[2]) / 2 / self.database.dbu, (box[1] + box[3]) / 2 / self.database.dbu)

    def place(self):
        """Each new cell at the mean of its neighbours: database cells on its
        nets are fixed, new cells move, for a few passes."""
        simulation = self.database_simulation
        anchors = {}
        links = {}
        new_net_cells = {}
        for name, cell in self.new_cells.items():
            for pin, net in cell["pins"].items():
                new_net_cells.setdefault(net, []).append(name)
        rewired_loads = {}
        for (cell, pin), net in self.rewires.items():
            rewired_loads.setdefault(net, []).append(cell)
        for name, cell in self.new_cells.items():
            points = []
            for pin, net in cell["pins"].items():
                driver = simulation.drivers.get(net)
                if driver and driver[0] and driver[0] not in self.clock_cells:
                    points.append(self.centre(driver[0]))
                for load in rewired_loads.get(net, []):
                    points.append(self.centre(load))
                links.setdefault(name, set()).update(
                    other for other in new_net_cells.get(net, []) if other != name)
            anchors[name] = points
        every_point = [point for points in anchors.values() for point in points]
        if not every_point:
            raise EcoError("no new cell connects to the database")
        middle = (sum(point[0] for point in every_point) / len(every_point),
                  sum(point[1] for point in every_point) / len(every_point))
        targets = {name: (points[0] if points else middle) for name, points in anchors.items()}
        for _ in range(PLACEMENT_PASSES):
            for name in self.new_cells:
                points = anchors[name] + [targets[other] for other in links[name]]
                if points:
                    targets[name] = (sum(point[0] for point in points) / len(points),
                                     sum(point[1] for point in points) / len(points))
        self.targets = targets

    # Results -----------------------------------------------------------------

    def run(self):
        self.compare_endpoints()
        self.index_database()
        self.dead = set()
        self.port_rewires = {}
        self.build()
        self.remove_flops()
        self.place()
        self.place_flops()
        self.sweep()
        for name in list(self.dead):
            if name in self.clock_cells:
                raise EcoError(f"{name} is in the clock network and would be removed")

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        existing = set(self.database.cells)
        for name in self.new_cells:
            if name in existing and name not in self.dead:
                raise EcoError(f"new cell {name} is already in the database")
        lines = ["# Generated by scripts/eco_diff.py", ""]
        lines.append("set eco_new_nets {")
        lines += [f"  {tcl_word(net)}" for net in self.new_nets]
        lines.append("}")
        lines.append("")
        lines.append("set eco_new_cells {")
        for name, cell in self.new_cells.items():
            x, y = self.targets[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
            lines.append(f"  {{{tcl_word(name)} {cell['master']} {x:.3f} {y:.3f} {{{pins}}}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_rewires {")
        for (cell, pin), net in sorted(self.rewires.items()):
            lines.append(f"  {{{tcl_word(cell)} {pin} {tcl_word(net)}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_port_rewires {")
        for port, net in sorted(self.port_rewires.items()):
            lines.append(f"  {{{tcl_word(port)} {tcl_word(net)}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_dead_cells {")
        lines += [f"  {tcl_word(name)}" for name in sorted(self.dead)]
        lines.append("}")
        (directory / "eco_patch.tcl").write_text("\n".join(lines) + "\n")

        masters = {}
        for cell in self.new_cells.values():
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        report = {
            "changed_endpoints": self.changed,
            "removed_registers": self.removed,
            "new_flops":         sorted(flop["cell"] for flop in self.new_flops.values()),
            "new_cells":         len(self.new_cells),
            "new_masters":       masters,
            "rewired_pins":      len(self.rewires) + len(self.port_rewires),
            "dead_cells":        sorted(self.dead),
            "notes":             self.notes,
        }
        (directory / "eco_diff.json").write_text(json.dumps(report, indent=2) + "\n")
        print(f"{'changed endpoints':<22}{len(self.changed):>6}")
        for key in self.changed[:40]:
            print(f"  {key}")
        print(f"{'removed registers':<22}{len(self.removed):>6}")
        print(f"{'new cells':<22}{len(self.new_cells):>6}  ({len(self.new_flops)} flops)")
        print(f"{'rewired pins':<22}{len(self.rewires) + len(self.port_rewires):>6}")
        print(f"{'dead cells':<22}{len(self.dead):>6}")
        for note in self.notes:
            print(note)


def database_name(name):
    """A register's name as the database spells it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}]", text):
        raise EcoError(f"name {text} holds a brace")
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Check after the ECO
# ----------------------------------------------------------------------------

def check(arguments, models):
    holds = dict(arguments.hold)
    patched = read_verilog(arguments.patched)
    database = read_dump(arguments.database)
    failures = []
    for salt in ("check-a", "check-b"):
        expected = Simulation(patched, models, salt, holds).endpoints(arguments.inserted)
        seen, copies = fold_gate_copies(Simulation(database, models, salt, holds).endpoints(arguments.inserted))
        failures += [f"gate copy {line}" for line in copies]
        missing = sorted(set(expected) - set(seen))
        extra = sorted(set(seen) - set(expected))
        different = sorted(key for key in set(expected) & set(seen) if expected[key] != seen[key])
        failures += [f"missing   {key}" for key in missing]
        failures += [f"extra     {key}" for key in extra]
        failures += [f"differs   {key}" for key in different]
        print(f"vectors {salt}: {len(expected)} endpoints compared, {len(missing)} missing, "
              f"{len(extra)} extra, {len(different)} different")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "eco_check.txt").write_text("\n".join(sorted(set(failures))) + "\n")
    if failures:
        for line in sorted(set(failures))[:20]:
            print(line)
        raise EcoError(f"{len(set(failures))} endpoints differ between the patched netlist and the database")
    print("every endpoint of the patched netlist matches the database")
    if arguments.prove:
        with open(arguments.prove) as stream:
            endpoints = json.load(stream)["changed_endpoints"]
        prove(arguments, models, patched, database, endpoints)


# ----------------------------------------------------------------------------
# Proof of the changed endpoints
# ----------------------------------------------------------------------------

def cut_name(kind, key):
    return f"{kind}_{hashlib.sha1(key.encode()).hexdigest()[:16]}"


def verilog_expression(source, signals):
    text = re.sub(r"v\['([^']+)'\]", lambda match: signals[match.group(1)], source)
    text = re.sub(r"\bmask\b", "1'b1", text)
    return re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", text)


def cone_module(name, design, simulation, endpoints, holds):
    """The endpoints' logic as assignments, cut at registers, ports and
    macro outputs, whose inputs are named alike in every design."""
    models = simulation.models
    signals = {}
    inputs = set()
    assigns = []

    def register_variables(cell):
        model = models[design.cells[cell][0]]
        first, second, _, _, positive = model.state
        state = cut_name("register", Design.key(cell))
        inputs.add(state)
        return {first: state if positive else f"(~{state})", second: f"(~{state})" if positive else state}

    def signal(net):
        if net.startswith("1'b"):
            return net
        if net in signals:
            return signals[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in signals:
                pending.pop()
                continue
            driver = simulation.drivers.get(current)
            wire = f"w{len(signals)}"
            if driver is None:
                signals[current] = "1'b0"
                pending.pop()
                continue
            cell, pin = driver
            if cell == "":
                if pin in holds:
                    signals[current] = f"1'b{holds[pin]}"
                else:
                    signals[current] = cut_name("port", pin)
                    inputs.add(signals[current])
                pending.pop()
                continue
            master, pins = design.cells[cell]
            model = models[master]
            if model.register:
                function, _ = model.functions[pin]
                assigns.append(f"  assign {wire} = {verilog_expression(function.source, register_variables(cell))};")
                signals[current] = wire
                pending.pop()
                continue
            if not model.combinational:
                signals[current] = cut_name("pin", f"{Design.key(cell)}/{pin}")
                inputs.add(signals[current])
                pending.pop()
                continue
            waiting = [input_net for input_net in simulation.cell_inputs(cell) if input_net not in signals]
            if waiting:
                pending.extend(waiting)
                continue
            env = {input_pin: signal(input_net) for input_pin, input_net in pins.items()
                   if model.direction(input_pin) == "input"}
            function, names = model.functions[pin]
            for missing in names - env.keys():
                env[missing] = "1'b0"
            assigns.append(f"  assign {wire} = {verilog_expression(function.source, env)};")
            signals[current] = wire
            pending.pop()
        return signals[net]

    cells = {Design.key(cell): cell for cell in design.cells}
    outputs = []
    for key in endpoints:
        kind, _, item = key.partition(":")
        port = cut_name("endpoint", key)
        if kind == "register":
            cell = cells[item]
            master, pins = design.cells[cell]
            _, _, next_state, names, positive = models[master].state
            env = register_variables(cell)
            for pin in names - env.keys():
                env[pin] = signal(pins.get(pin, "1'b0"))
            expression = verilog_expression(next_state.source, env)
            outputs.append((port, expression if positive else f"(~{expression})"))
        elif kind == "pin":
            cell, _, pin = item.rpartition("/")
            outputs.append((port, signal(design.cells[cells[cell]][1][pin])))
        else:
            outputs.append((port, signal(design.outputs[item])))
    return inputs, assigns, outputs


def write_cone(path, name, inputs, assigns, outputs):
    ports = sorted(inputs) + [port for port, _ in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in sorted(inputs)]
    lines += [f"  output {port};" for port, _ in outputs]
    lines += [f"  wire w{index};" for index in range(len(assigns) + 1)]
    lines += assigns
    lines += [f"  assign {port} = {expression};" for port, expression in outputs]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def prove(arguments, models, patched, database, endpoints):
    holds = dict(arguments.hold)
    gold = cone_module("gold", patched, Simulation(patched, models, "prove", holds), endpoints, holds)
    gate = cone_module("gate", database, Simulation(database, models, "prove", holds), endpoints, holds)
    inputs = gold[0] | gate[0]
    write_cone(arguments.out / "eco_gold.v", "gold", inputs, gold[1], gold[2])
    write_cone(arguments.out / "eco_gate.v", "gate", inputs, gate[1], gate[2])
    script = (f"read_verilog {arguments.out / 'eco_gold.v'} {arguments.out / 'eco_gate.v'}; "
              "miter -equiv -flatten -make_outputs gold gate miter; "
              "hierarchy -top miter; sat -verify -prove trigger 0 miter")
    log = arguments.out / "eco_prove.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(f"proof of {len(endpoints)} changed endpoints over {len(inputs)} cut points: "
          f"{len(gold[1])} gates in the patched netlist, {len(gate[1])} in the database")
    if result.returncode != 0:
        raise EcoError(f"the changed endpoints are not proved equal, see {log}")
    print("the changed endpoints are proved equal")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def hold_setting(text):
    port, _, value = text.partition("=")
    if value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: expected PORT=0 or PORT=1")
    return port, int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["patch", "check"])
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--hold", action="append", type=hold_setting, default=[])
    parser.add_argument("--inserted", action="append", default=[])
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--prove", type=pathlib.Path,
                        help="check: eco_diff.json, whose changed endpoints are proved with Yosys")
    arguments = parser.parse_args()
    try:
        models = read_liberty(arguments.liberty)
        if arguments.mode == "patch":
            if len(arguments.netlists) != 3:
                parser.error("patch takes BASE_SYNTH PATCHED_SYNTH DATABASE_JSON")
            arguments.base, arguments.patched, arguments.database = arguments.netlists
            patch = Patch(arguments, models)
            patch.run()
            patch.write(arguments.out)
        else:
            if len(arguments.netlists) != 2:
                parser.error("check takes PATCHED_SYNTH DATABASE_JSON")
            arguments.patched, arguments.database = arguments.netlists
            check(arguments, models)
    except EcoError as error:
        sys.exit(f"eco_diff: {error}")


if __name__ == "__main__":
    main()
