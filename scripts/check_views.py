#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the final netlist and DEF
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

import odb

CORNERS        = ("ss", "tt", "ff")
MODES          = ("func", "shift")
BLOCK_LAYERS   = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
KEEPOUT_LAYERS = ("M1", "M2", "M3")
TOP            = "mhc"

# Clock-to-output is compared at the table entry nearest the 10 fF port load
LOAD_INDEX = 3

ROOT     = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# ----------------------------------------------------------------------------
# Netlist and DEF
# ----------------------------------------------------------------------------


def netlist_ports(path):
    with open(path) as stream:
        text = stream.read()
    body = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not body:
        sys.exit(f"check_views: {path} has no module {TOP}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", re.MULTILINE)
    for direction, high, low, name in declaration.findall(body.group(1)):
        if high == "":
            ports[name] = direction
            continue
        first, last = sorted((int(high), int(low)))
        for bit in range(first, last + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def def_layer_blockages(path):
    units = None
    inside = False
    blockages = {}
    rectangle = re.compile(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            match = rectangle.search(line) if inside else None
            if match:
                layer = match.group(1)
                box = tuple(int(value) / units for value in match.groups()[1:])
                blockages.setdefault(layer, []).append(box)
    return blockages


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------


def tech_lef():
    with open(SETTINGS) as stream:
        settings = stream.read()
    name = re.search(r"^set tech_lef\s+\$lef_dir/(\S+)", settings, re.MULTILINE).group(1)
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", name)


def same_box(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def check_abstract(folder, ports, keepout):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef())
    library = odb.read_lef(database, os.path.join(folder, "mhc.lef"))
    master = library.findMaster(TOP) if library else None
    if master is None:
        fail(f"mhc.lef does not read with the tech LEF or has no macro {TOP}")
        return set()
    dbu = database.getTech().getDbUnitsPerMicron()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu

    pins = {}
    supplies = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies.add(mterm.getName())
            continue
        layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()}
        pins[mterm.getName()] = layers
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    bare = sorted(name for name, layers in pins.items() if not layers)
    if missing:
        fail(f"mhc.lef lacks {len(missing)} ports of the netlist, {missing[:5]}")
    if extra:
        fail(f"mhc.lef has {len(extra)} pins that the netlist lacks, {extra[:5]}")
    if bare:
        fail(f"{len(bare)} pins of mhc.lef have no shape, {bare[:5]}")
    pin_layers = sorted(set().union(*pins.values())) if pins else []
    print(f"abstract   {width:.3f} x {height:.3f} um, {len(pins)} signal pins on {' '.join(pin_layers)}, "
          f"supplies {' '.join(sorted(supplies))}")

    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        obstructions.setdefault(layer, []).append(
            (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for layer in BLOCK_LAYERS:
        if layer not in obstructions:
            fail(f"mhc.lef has no obstruction on {layer}")
    for layer in KEEPOUT_LAYERS:
        expected = keepout.get(layer, [])
        if len(expected) != 1:
            fail(f"the DEF holds {len(expected)} blockages on {layer}, not one keep-out")
            continue
        region = expected[0]
        if not same_box(region[2:], (width, height)):
            fail(f"the keep-out on {layer} at {region} does not reach the northeast corner")
        if not any(same_box(box, region) for box in obstructions.get(layer, [])):
            fail(f"mhc.lef has no keep-out obstruction on {layer} at {region}")
        else:
            print(f"keep-out   {layer} {region[0]:.3f} {region[1]:.3f} {region[2]:.3f} {region[3]:.3f}")
    return supplies


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------


def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children), comments removed."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^()]*)\)\s*;|(\}))')
    root = ("library", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        else:
            stack.pop()
    if text[position:].strip():
        raise ValueError(f"cannot parse near: {text[position:position + 60]!r}")
    return root


def model_pins(path):
    with open(path) as stream:
        library = liberty_groups(stream.read())[3][0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == TOP]
    if not cells:
        raise ValueError(f"no cell {TOP}")
    pins = {}
    groups = list(cells[0][3])
    while groups:
        group = groups.pop(0)
        if group[0] == "bus":
            groups.extend(group[3])
        elif group[0] == "pin":
            pins[group[1]] = group
    return library[1], pins


def values(group):
    numbers = group[2].get("values", "").replace('"', "").replace("\\", "")
    return [float(value) for value in numbers.split(",") if value.strip()]


def clock_to_output(pin):
    """{(clock, edge, table): [delays]} for the pin's clock-to-output arcs."""
    arcs = {}
    for timing in pin[3]:
        if timing[0] != "timing" or timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing[3]:
            if table[0] in ("cell_rise", "cell_fall"):
                key = (timing[2].get("related_pin"), timing[2]["timing_type"], table[0])
                arcs[key] = values(table)
    return arcs


# write_timing_model lists the supply pins as plain inputs, so those of the
# abstract are accepted beside the netlist's ports.
def check_models(folder, ports, supplies):
    arcs = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"mhc_{corner}.lib")
        try:
            name, pins = model_pins(path)
        except (OSError, ValueError, IndexError) as error:
            fail(f"mhc_{corner}.lib does not parse: {error}")
            continue
        if name != f"mhc_{corner}":
            fail(f"mhc_{corner}.lib names its library {name}")
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - supplies)
        if missing:
            fail(f"mhc_{corner}.lib lacks {len(missing)} ports, {missing[:5]}")
        if extra:
            fail(f"mhc_{corner}.lib has {len(extra)} pins that the netlist lacks, {extra[:5]}")
        outputs = [name for name, direction in ports.items() if direction == "output"]
        arcs[corner] = {(name,) + key: delays for name in outputs if name in pins
                        for key, delays in clock_to_output(pins[name]).items()}
        without = [name for name in outputs if name in pins and not clock_to_output(pins[name])]
        if without:
            fail(f"mhc_{corner}.lib has {len(without)} outputs without a clock-to-output arc, {without[:5]}")
    if len(arcs) != len(CORNERS):
        return

    # Every arc must grow from the fast to the typical to the slow corner, at
    # every load, or a model carries another corner's delays.
    print(f"{'corner':<8}{'arcs':>6}{'clock-to-output at 11.52 fF (ps)':>36}")
    for corner in CORNERS:
        delays = [table[LOAD_INDEX] for table in arcs[corner].values()]
        print(f"{corner:<8}{len(delays):>6}{min(delays):>17.1f} to {max(delays):>7.1f}")
    for faster, slower in (("ff", "tt"), ("tt", "ss")):
        if set(arcs[faster]) != set(arcs[slower]):
            fail(f"mhc_{faster}.lib and mhc_{slower}.lib differ in their clock-to-output arcs")
            continue
        crossed = [key for key in arcs[faster]
                   if any(fast >= slow for fast, slow in zip(arcs[faster][key], arcs[slower][key]))]
        if crossed:
            fail(f"{len(crossed)} clock-to-output arcs of mhc_{faster}.lib are not faster than mhc_{slower}.lib, "
                 f"{crossed[:3]}")
        ratios = [arcs[slower][key][LOAD_INDEX] / arcs[faster][key][LOAD_INDEX] for key in arcs[faster]]
        print(f"{slower} over {faster}: {min(ratios):.2f} to {max(ratios):.2f}")


# ----------------------------------------------------------------------------
# OpenSTA
# ----------------------------------------------------------------------------

# Every model reads into one session, and each mode's constraints read on
# the final netlist with the slow kit views, naming nothing that is absent.
STA_SCRIPT = """
source flow/settings.tcl
foreach corner {%(corners)s} {
  read_liberty %(folder)s/mhc_$corner.lib
  set cell [get_lib_cells mhc_$corner/mhc]
  puts "model mhc_$corner [llength [get_lib_pins mhc_$corner/mhc/*]] pins"
}
foreach file [dict get $liberty_files slow] {
  read_liberty $file
}
read_verilog %(folder)s/mhc.v
link_design mhc
foreach mode {%(modes)s} {
  puts "CONSTRAINTS $mode"
  read_sdc -echo %(folder)s/mhc_$mode.sdc
  puts "clocks [llength [all_clocks]] in $mode"
  puts "END $mode"
}
"""


def check_sta(folder):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STA_SCRIPT % {"corners": " ".join(CORNERS), "modes": " ".join(MODES), "folder": folder})
    environment = dict(os.environ, BUILD_DIR=folder, RANKS=os.environ.get("RANKS", "8"))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name], cwd=ROOT,
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "Error" in output:
        errors = [line for line in output.splitlines() if "Error" in line]
        fail(f"OpenSTA stopped reading the views: {errors[:3]}")
        return
    for line in output.splitlines():
        if line.startswith("model") or line.startswith("clocks"):
            print(line)
    for mode in MODES:
        section = re.search(rf"^CONSTRAINTS {mode}$(.*?)^END {mode}$", output, re.MULTILINE | re.DOTALL)
        if not section:
            fail(f"OpenSTA did not read mhc_{mode}.sdc")
            continue
        warnings = [line for line in section.group(1).splitlines() if "Warning" in line]
        if warnings:
            fail(f"mhc_{mode}.sdc gives {len(warnings)} warnings on the netlist, {warnings[:3]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -no_init -no_splash -exit -python scripts/check_views.py BUILD_DIR")
    folder = os.path.abspath(sys.argv[1])
    ports = netlist_ports(os.path.join(folder, "mhc.v"))
    print(f"netlist    {len(ports)} port bits")
    supplies = check_abstract(folder, ports, def_layer_blockages(os.path.join(folder, "6_final.def")))
    check_models(folder, ports, supplies)
    check_sta(folder)
    if failures:
        print(f"FAIL: {len(failures)} faults in the views of {folder}")
        sys.exit(1)
    print(f"PASS: views of {folder}")


if __name__ == "__main__":
    main()
