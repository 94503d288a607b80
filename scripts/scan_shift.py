#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain tracing and shift simulation of a netlist
# ============================================================================
"""Trace every scan chain of a placed netlist and shift patterns through it.

    python3 scripts/scan_shift.py [DESIGN] [--out DIR] [--seed N]

DESIGN is a database (.odb), whose netlist is written by OpenROAD, or a
Verilog netlist (.v, .v.gz). Default: build/mhc/3_place.odb.
"""

import argparse
import gzip
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "benches" / "mhc_scan_shift_tb.sv"
BENCH_TOP = "mhc_scan_shift_tb"

CHAIN_CLOCKS = ["core_clk"] * 8 + ["apb_pclk"]
SCAN_ENABLE = "scan_en"
SIGNATURE_BITS = 64
THREADS = 4
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 300

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|SRAM|L|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's Liberty gives the clock gates no function, so read_liberty drops
# them. This model opens the latch while the clock is low, as the cell does.
CLOCK_GATE_MODEL = """module {name} (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);
  reg enable_latch;
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


def relative(path):
    try:
        return str(pathlib.Path(path).absolute().relative_to(REPOSITORY))
    except ValueError:
        return str(path)


def run_tool(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {relative(log)}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-8:])
        raise CheckError(f"{command[0]} ended with {result.returncode}, see {relative(log)}\n{tail}")
    return result.stdout


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """Flat structural Verilog as written by OpenROAD: one module of cells."""

    def __init__(self, text):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.stream = list(tokens(text))
        self.position = 0
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"netlist: expected '{expected}' near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        while self.take() != ";":
            pass
        while self.peek()[1] != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                bits = self.parse_range()
                while True:
                    name = self.take()
                    if bits:
                        self.widths[name] = bits
                    if keyword in ("input", "output", "inout"):
                        if bits:
                            for index in range(min(bits), max(bits) + 1):
                                self.ports[f"{name}[{index}]"] = keyword
                        else:
                            self.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.parse_bits()
                self.take("=")
                right = self.parse_bits()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.parse_instance(keyword)
        self.resolve_aliases()

    def parse_bits(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_bits()
                if self.take() == "}":
                    return bits
        if token[0] == "constant":
            self.take()
            return [token[1]]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse_instance(self, cell):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.parse_bits()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def resolve_aliases(self):
        def root(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net

        if self.aliases:
            for cell, pins in self.instances.values():
                for pin, net in pins.items():
                    pins[pin] = root(net)

    def connect(self, directions):
        """Driver of every net, from the cells' pin directions."""
        self.drivers = {}
        self.conflicts = []
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise CheckError(f"no model for cell {cell} ({name})")
            for pin, net in pins.items():
                direction = cell_pins.get(pin.split("[")[0])
                if direction is None:
                    raise CheckError(f"{name} connects {pin}, which {cell} does not have")
                if direction != "output" or "'" in net:
                    continue
                if net in self.drivers:
                    self.conflicts.append(net)
                self.drivers[net] = (name, pin)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

PORT_LINE = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\]\s*)?([\w\s,]*)")


def model_directions(text):
    directions = {}
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        pins = {}
        for line in module.group(2).splitlines():
            match = PORT_LINE.match(line)
            if match:
                for pin in re.findall(r"\w+", match.group(2)):
                    pins[pin] = match.group(1)
        directions[module.group(1)] = pins
    return directions


def cell_models(netlist, out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    library = pathlib.Path(flow_home, "platforms", "asap7", "lib", "NLDM")
    used = {cell for cell, pins in netlist.instances.values()}
    flavours = {KIT_CELL.match(cell).group(2) for cell in used if KIT_CELL.match(cell)}
    unknown = flavours - set(FLAVOURS)
    if unknown:
        raise CheckError(f"cells of flavour {' '.join(sorted(unknown))} have no Liberty here")

    liberty = []
    for flavour in sorted(flavours):
        for group in LIBERTY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {FLAVOURS[flavour]} Liberty under {library}")
            liberty.append(str(found[-1]))
    kit_models = out / "kit_cells.v"
    run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty)}; "
              f"write_verilog -noattr {kit_models}"], out / "kit_cells.log", 300)

    macro_models = sorted((REPOSITORY / "models").glob("*.v"))
    text = kit_models.read_text() + "".join(path.read_text() for path in macro_models)
    directions = model_directions(text)

    # Clock gates and physical cells, which the Liberty leaves out
    extra = []
    for cell in sorted(used - set(directions)):
        base = KIT_CELL.match(cell).group(1) if KIT_CELL.match(cell) else ""
        if CLOCK_GATE.match(base):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
        elif PHYSICAL.match(base):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for cell {cell}")
    extra_models = out / "extra_cells.v"
    extra_models.write_text("\n".join(extra))
    directions.update(model_directions(extra_models.read_text()))
    return [kit_models, extra_models] + macro_models, directions


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------


def base_cell(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else cell


def trace_source(netlist, net, through_gates):
    """Port behind a net, through buffers, inverters and optionally clock gates."""
    inversions = 0
    for _ in range(64):
        if "'" in net:
            return None, f"tied to {net}"
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"undriven (net {net})"
        name, pin = driver
        if name == "port":
            return pin, inversions
        cell, pins = netlist.instances[name]
        base = base_cell(cell)
        if BUFFER.match(base):
            net = pins.get("A")
        elif INVERTER.match(base):
            net = pins.get("A")
            inversions += 1
        elif through_gates and CLOCK_GATE.match(base):
            net = pins.get("CLK")
        else:
            return None, f"driven by {name} ({base})"
        if net is None:
            return None, f"open at the input of {name}"
    return None, "behind more than 64 buffers"


def trace_chain(netlist, index):
    """Walk back from scan_out[index] to a scan_in port."""
    chain = {"index": index, "flops": [], "inversions": 0, "start": None, "problems": []}
    net = f"scan_out[{index}]"
    if netlist.ports.get(net) != "output":
        chain["problems"].append(f"port {net} is missing")
        return chain
    visited = set()
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            chain["problems"].append(f"net {net} has no driver")
            return chain
        name, pin = driver
        if name == "port":
            chain["start"] = pin
            break
        if name in visited:
            chain["problems"].append(f"loop through {name}")
            return chain
        visited.add(name)
        cell, pins = netlist.instances[name]
        base = base_cell(cell)
        if BUFFER.match(base):
            net = pins.get("A")
        elif INVERTER.match(base):
            net = pins.get("A")
            chain["inversions"] += 1
        elif SCAN_FLOP.match(base) and pin == "QN":
            chain["flops"].append(name)
            chain["inversions"] += 1
            net = pins.get("SI")
            if net is None or "'" in net:
                chain["problems"].append(f"{name}/SI is {'tied' if net else 'open'}")
                return chain
        else:
            chain["problems"].append(f"net {net} is driven by {name}/{pin} ({base})")
            return chain
        if net is None:
            chain["problems"].append(f"input of {name} is open")
            return chain
    chain["flops"].reverse()
    if chain["start"] != f"scan_in[{index}]":
        chain["problems"].append(f"starts at port {chain['start']}, not scan_in[{index}]")
    return chain


def check_structure(netlist):
    chains = [trace_chain(netlist, index) for index in range(len(CHAIN_CLOCKS))]
    owner = {}
    for chain in chains:
        clocks = {}
        for flop in chain["flops"]:
            if flop in owner:
                chain["problems"].append(f"{flop} is also in chain {owner[flop]}")
            owner[flop] = chain["index"]
            clock_net = netlist.instances[flop][1].get("CLK")
            clock, _ = trace_source(netlist, clock_net, True) if clock_net else (None, "")
            clocks.setdefault(clock or "untraced", []).append(flop)
        expected = CHAIN_CLOCKS[chain["index"]]
        for clock, flops in sorted(clocks.items()):
            if clock != expected:
                chain["problems"].append(f"{len(flops)} flops on {clock}, first {flops[0]}")

    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(base_cell(cell))]
    outside = [name for name in scan_flops if name not in owner]

    # Scan enable of every scan flop and clock gate
    enable_problems = []
    gates = 0
    for name, (cell, pins) in netlist.instances.items():
        base = base_cell(cell)
        if not (SCAN_FLOP.match(base) or CLOCK_GATE.match(base)):
            continue
        gates += bool(CLOCK_GATE.match(base))
        net = pins.get("SE")
        source, detail = trace_source(netlist, net, False) if net else (None, "open")
        if source is None:
            enable_problems.append(f"{name}/SE is {detail}")
        elif source != SCAN_ENABLE:
            enable_problems.append(f"{name}/SE comes from port {source}")
        elif detail % 2:
            enable_problems.append(f"{name}/SE is {SCAN_ENABLE} inverted")
    return chains, scan_flops, outside, enable_problems, gates


# ----------------------------------------------------------------------------
# Patterns and simulation
# ----------------------------------------------------------------------------


def make_patterns(cycles, longest, seed):
    """A random signature, a walking one through the longest chain, then 0101."""
    patterns = []
    for index in range(len(CHAIN_CLOCKS)):
        generator = random.Random(seed * 100 + index)
        signature = [generator.randint(0, 1) for _ in range(SIGNATURE_BITS)]
        walking = [0] * longest
        walking[(1 + 5 * index) % longest] = 1
        alternating = [(bit + index) % 2 for bit in range(cycles)]
        patterns.append((signature + walking + alternating)[:cycles])
    return patterns


def simulate(models, netlist_file, patterns, cycles, out, seed):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    pattern_file = out / "patterns.mem"
    with open(pattern_file, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(patterns)))) + "\n")

    # Optimization is left off the C++ build: at this size it halves the build
    # time, and the shift itself runs in well under a second either way.
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", BENCH_TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(objects), "-o", "shift_sim", f"-I{BENCH.parent}", str(BENCH), str(netlist_file)]
    command += [str(path) for path in models]
    run_tool(command, out / "build.log", BUILD_TIMEOUT_S)

    # Flops start from random values, so an unfilled chain shows no pattern
    output = run_tool([str(objects / "shift_sim"), f"+patterns={pattern_file}", f"+cycles={cycles}",
                       f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                      out / "simulation.log", RUN_TIMEOUT_S)
    lines = output.splitlines()
    if "DONE" not in lines:
        raise CheckError(f"the shift bench did not finish, see {relative(out / 'simulation.log')}")
    observed = [[] for _ in patterns]
    for line in lines:
        if line.startswith("OUT "):
            bits = line.split()[2]
            for index in range(len(patterns)):
                observed[index].append(bits[len(bits) - 1 - index])
    if any(len(stream) != cycles for stream in observed):
        raise CheckError("the shift bench printed fewer cycles than it was given")
    return observed


def expected_stream(pattern, length, inverting, cycles):
    return "".join(str(pattern[cycle - length] ^ inverting) for cycle in range(length, cycles))


def identify(stream, patterns, cycles):
    """Which pattern a scan_out shows, and after how many cycles."""
    for index, pattern in enumerate(patterns):
        for inverting in (0, 1):
            signature = "".join(str(bit ^ inverting) for bit in pattern[:SIGNATURE_BITS])
            delay = stream.find(signature)
            if delay >= 0 and stream[delay:] == expected_stream(pattern, 0, inverting, cycles - delay):
                return index, delay, inverting
    return None


def describe(stream, patterns, cycles):
    shown = identify(stream, patterns, cycles)
    if shown is None:
        return "it shows no input's pattern"
    source, delay, inverting = shown
    return f"it shows scan_in[{source}] after {delay} cycles, {'inverted' if inverting else 'not inverted'}"


def compare(chain, observed, patterns, cycles):
    length = len(chain["flops"])
    inverting = chain["inversions"] % 2
    seen = "".join(observed[chain["index"]])
    expected = expected_stream(patterns[chain["index"]], length, inverting, cycles)
    window = seen[length:]
    wrong = [offset for offset in range(len(expected)) if window[offset] != expected[offset]]
    if not wrong:
        return None
    first = wrong[0]
    return (f"{len(wrong)} of {len(expected)} bits wrong, first at cycle {length + first} "
            f"(saw {window[first]}, expected {expected[first]}); {describe(seen, patterns, cycles)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def write_netlist(database, out):
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not installed")
    netlist_file = out / f"{database.stem}.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist_file}\n")
    netlist_file.unlink(missing_ok=True)
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
             out / "write_netlist.log", 300)
    if not netlist_file.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {relative(database)}")
    return netlist_file


def read_netlist(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def run(arguments):
    start = time.monotonic()
    design = arguments.design.absolute()
    if not design.is_file():
        raise CheckError(f"no such file {relative(design)}")
    out = arguments.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not installed")
    if not BENCH.is_file():
        raise CheckError(f"missing bench {relative(BENCH)}")

    # Netlist and connectivity
    netlist_file = write_netlist(design, out) if design.suffix == ".odb" else design
    netlist = Netlist(read_netlist(netlist_file))
    models, directions = cell_models(netlist, out)
    netlist.connect(directions)
    cells = sum(not PHYSICAL.match(base_cell(cell)) for cell, pins in netlist.instances.values())
    print(f"netlist {relative(netlist_file)}: {cells} cells without taps, {len(netlist.instances)} instances")
    if netlist.conflicts:
        raise CheckError(f"{len(netlist.conflicts)} nets have two drivers, first {netlist.conflicts[0]}")

    # Structure
    chains, scan_flops, outside, enable_problems, gates = check_structure(netlist)
    longest = max([len(chain["flops"]) for chain in chains] + [1])
    cycles = 2 * longest + SIGNATURE_BITS

    # Shift
    patterns = make_patterns(cycles, longest, arguments.seed)
    built = time.monotonic()
    observed = simulate(models, netlist_file, patterns, cycles, out, arguments.seed)
    print(f"shift: {cycles} cycles at scan_en 1 with both resets inactive, "
          f"built and run in {time.monotonic() - built:.0f} s")

    # Results
    passed = failed = 0
    print(f"{'chain':<6}{'clock':<10}{'flops':>6}  {'parity':<15}{'ports':<28}result")
    for chain in chains:
        index = chain["index"]
        problems = list(chain["problems"])
        if chain["start"] is not None:
            mismatch = compare(chain, observed, patterns, cycles)
            if mismatch:
                problems.append(f"shift: {mismatch}")
        else:
            seen = "".join(observed[index])
            problems.append(f"shift: no length to judge against, {describe(seen, patterns, cycles)}")
        parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        ports = f"{chain['start'] or '?'} -> scan_out[{index}]"
        verdict = "PASS" if not problems else "FAIL"
        print(f"{index:<6}{CHAIN_CLOCKS[index]:<10}{len(chain['flops']):>6}  {parity:<15}{ports:<28}{verdict}")
        for problem in problems:
            print(f"      {problem}")
        passed += not problems
        failed += bool(problems)

    total = sum(len(chain["flops"]) for chain in chains)
    if outside or not scan_flops:
        failed += 1
        print(f"FAIL {len(outside)} of {len(scan_flops)} scan flops are in no chain"
              + (f", first {outside[0]}" if outside else ""))
    else:
        passed += 1
        print(f"PASS all {len(scan_flops)} scan flops are in a chain ({total} traced)")
    if enable_problems:
        failed += 1
        print(f"FAIL {len(enable_problems)} SE pins are not driven by {SCAN_ENABLE}, first {enable_problems[0]}")
    else:
        passed += 1
        print(f"PASS {SCAN_ENABLE} drives SE of {len(scan_flops)} scan flops and {gates} clock gates")
    print(f"run time {time.monotonic() - start:.0f} s")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", nargs="?", type=pathlib.Path,
                        default=REPOSITORY / os.environ.get("BUILD_DIR", "build/mhc") / "3_place.odb")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "build" / "checks" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        passed, failed = run(arguments)
    except CheckError as error:
        print(f"FAIL {error}")
        passed, failed = 0, 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
