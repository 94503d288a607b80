# ============================================================================
# layer_rc_fit.py  Wire resistance and capacitance per layer, fitted to extraction
# ============================================================================
#
#   openroad -no_init -no_splash -exit -python scripts/layer_rc_fit.py \
#       DATABASE SPEF [--out FILE] [--nets N]
#
# DATABASE is a routed database and SPEF its extraction at one corner (the
# finish stage's or flow/extract.tcl's). For every routed signal net of two
# to eight pins the script sums the routed length on each layer and the cuts
# of each via layer from the database, and reads the net's total
# capacitance (ground and coupling) and the sum of its resistors from the
# SPEF. A least-squares fit then gives, for each layer, the capacitance and
# resistance per micron that explain those totals, and a resistance per cut
# for each via layer, beside the figures that the flow's estimates use
# (the platform's setRC.tcl). Nets of one pin or over eight pins, clock
# nets and nets without wires are left out; the report says how many.
#
# The sum of a net's resistors is its total wire resistance, the figure that
# a per-layer estimate multiplies out, not the resistance of one path.

import argparse
import re
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("--out", default=None)
    parser.add_argument("--nets", type=int, default=30000, help="nets used at most, the first by name")
    return parser.parse_args()


def wire_lengths(wire, microns):
    """Routed length per layer (um) and cuts per via layer of one wire."""
    lengths = {}
    cuts = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / microns
            previous = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            cut = bottom.getUpperLayer().getName()
            cuts[cut] = cuts.get(cut, 0) + 1
            top = via.getTopLayer().getName()
            layer = top if layer == bottom.getName() else bottom.getName()
    return lengths, cuts


def read_spef(file_name, wanted):
    """Total capacitance (fF) and resistor sum (ohm) of the wanted nets."""
    names = {}
    totals = {}
    c_scale = None
    r_scale = None
    scales = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    in_map = False
    with open(file_name) as stream:
        for line in stream:
            if in_map:
                match = re.match(r"^\*(\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
                else:
                    continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * scales[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * scales[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key[1:], key) if key.startswith("*") else key
                net = name if name in wanted else None
                if net is not None:
                    totals[net] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{file_name} has no *C_UNIT or *R_UNIT line")
    return totals


def platform_figures(tech):
    """The estimate's per-layer figures, as the platform's setRC.tcl sets them."""
    figures = {}
    import os
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "setRC.tcl")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line.strip())
            if match:
                # kohm/um and pF/um in the platform's units (ps, fF after its scale)
                figures[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line.strip())
            if match:
                figures[match.group(1)] = (float(match.group(2)) * 1e3, None)
    return figures


def main():
    args = arguments()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    microns = block.getDbUnitsPerMicron()

    rows = {}
    skipped = {"clock or supply": 0, "pins out of range": 0, "no wires": 0}
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            skipped["clock or supply"] += 1
            continue
        pins = len(net.getITerms()) + len(net.getBTerms())
        if pins < 2 or pins > 8:
            skipped["pins out of range"] += 1
            continue
        wire = net.getWire()
        if wire is None:
            skipped["no wires"] += 1
            continue
        # The database escapes bus brackets in some names, the SPEF map in others
        rows[net.getName().replace("\\", "")] = wire_lengths(wire, microns)
        if len(rows) >= args.nets:
            break
    if not rows:
        fail("no routed signal net of two to eight pins in the database")

    totals = read_spef(args.spef, set(rows))
    missing = [name for name in rows if name not in totals]
    names = [name for name in rows if name in totals]
    if len(names) < 100:
        fail(f"only {len(names)} of {len(rows)} nets found in {args.spef}")

    lengths = numpy.array([[rows[name][0].get(layer, 0.0) for layer in LAYERS] for name in names])
    cuts = numpy.array([[rows[name][1].get(cut, 0) for cut in CUTS] for name in names], dtype=float)
    capacitance = numpy.array([totals[name][0] for name in names])
    resistance = numpy.array([totals[name][1] for name in names])

    # Layers that carry under 0.5% of the length are left out of the fit
    share = lengths.sum(axis=0) / lengths.sum()
    fitted = [index for index, value in enumerate(share) if value >= 0.005]
    c_fit, *_ = numpy.linalg.lstsq(lengths[:, fitted], capacitance, rcond=None)
    r_matrix = numpy.hstack([lengths[:, fitted], cuts])
    r_fit, *_ = numpy.linalg.lstsq(r_matrix, resistance, rcond=None)

    c_model = lengths[:, fitted] @ c_fit
    r_model = r_matrix @ r_fit
    platform = platform_figures(tech)
    c_platform = lengths @ numpy.array([platform.get(layer, (0.0, 0.0))[1] or 0.0 for layer in LAYERS])
    r_platform = lengths @ numpy.array([platform.get(layer, (0.0, 0.0))[0] for layer in LAYERS]) + \
        cuts @ numpy.array([platform.get(cut, (0.0, 0.0))[0] for cut in CUTS])

    lines = []
    lines.append(f"database {args.database}")
    lines.append(f"parasitics {args.spef}")
    lines.append(f"nets fitted {len(names)}; left out: " +
                 ", ".join(f"{count} {reason}" for reason, count in skipped.items()) +
                 f", {len(missing)} not in the SPEF")
    lines.append("")
    lines.append("layer  share   C fit fF/um  C platform  ratio   R fit ohm/um  R platform  ratio")
    for position, index in enumerate(fitted):
        layer = LAYERS[index]
        c_base = platform.get(layer, (0.0, 0.0))[1] or float("nan")
        r_base = platform.get(layer, (0.0, 0.0))[0] or float("nan")
        lines.append(f"{layer:5s}  {100 * share[index]:4.1f}%  {c_fit[position]:11.4f}  {c_base:10.4f}  "
                     f"{c_fit[position] / c_base:5.2f}   {r_fit[position]:12.2f}  {r_base:10.2f}  "
                     f"{r_fit[position] / r_base:5.2f}")
    for position, cut in enumerate(CUTS):
        value = r_fit[len(fitted) + position]
        base = platform.get(cut, (0.0, 0.0))[0] or float("nan")
        lines.append(f"{cut:5s}  cuts {int(cuts[:, position].sum()):7d}                                 "
                     f"{value:12.2f}  {base:10.2f}  {value / base:5.2f}   ohm per cut")
    lines.append("")
    lines.append("totals over the fitted nets        extracted      fit   platform")
    lines.append(f"capacitance (fF)              {capacitance.sum():13.1f} {c_model.sum():8.1f} {c_platform.sum():10.1f}")
    lines.append(f"resistance (kohm)             {resistance.sum() / 1e3:13.1f} {r_model.sum() / 1e3:8.1f} "
                 f"{r_platform.sum() / 1e3:10.1f}")
    residual_c = numpy.median(numpy.abs(c_model - capacitance) / numpy.maximum(capacitance, 1e-3))
    residual_r = numpy.median(numpy.abs(r_model - resistance) / numpy.maximum(resistance, 1e-3))
    lines.append(f"median error per net: capacitance {100 * residual_c:.1f}%, resistance {100 * residual_r:.1f}%")
    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)


main()
