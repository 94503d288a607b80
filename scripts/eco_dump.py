#!/usr/bin/env python3
# ============================================================================
# eco_dump.py  Cells, pins, nets and places of a database
# ============================================================================
"""Write a database's netlist and cell places as JSON for eco_diff.py.

    openroad -no_init -no_splash -exit -python scripts/eco_dump.py DATABASE OUTPUT

Names are the database's own, escapes included, so that the ECO patch can
find every net and cell by name.
"""

import json
import sys

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"eco_dump: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()

    cells = {}
    physical = 0
    for instance in block.getInsts():
        if instance.getMaster().getType() in PHYSICAL_TYPES:
            physical += 1
            continue
        box = instance.getBBox()
        pins = {}
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
        cells[instance.getName()] = {
            "master": instance.getMaster().getName(),
            "box":    [box.xMin(), box.yMin(), box.xMax(), box.yMax()],
            "status": instance.getPlacementStatus(),
            "pins":   pins,
        }

    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        ports[bterm.getName()] = {
            "direction": bterm.getIoType().lower(),
            "net":       net.getName() if net is not None else None,
        }

    die = block.getDieArea()
    result = {
        "design":   block.getName(),
        "dbu":      block.getDbUnitsPerMicron(),
        "die":      [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "cells":    cells,
        "ports":    ports,
    }
    with open(sys.argv[2], "w") as stream:
        json.dump(result, stream)
    print(f"eco_dump: {len(cells)} cells and {len(ports)} ports of {sys.argv[1]}, "
          f"{physical} fill and tap cells left out")


main()
