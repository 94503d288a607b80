#!/usr/bin/env python3
# ============================================================================
# eco_count.py  Cells added, moved and removed by an ECO
# ============================================================================
"""Compare a base database with its ECO database, cell by cell.

    openroad -no_init -no_splash -exit -python scripts/eco_count.py BASE.odb ECO.odb [LIMIT]

Cells are matched by name. A cell counts as moved when its origin or
orientation changed, and as resized when its master changed in place.
Added, moved and resized cells are held to LIMIT (default 400). Fill and tap
cells are counted apart and not held to it.
"""

import sys

import odb

CELL_LIMIT = 400
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}


def cells(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"eco_count: cannot read {path}")
    block = database.getChip().getBlock()
    result = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        result[instance.getName()] = (
            master.getName(),
            tuple(instance.getOrigin()),
            instance.getOrient(),
            master.getType() in PHYSICAL_TYPES,
        )
    return result


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    limit = int(sys.argv[3]) if len(sys.argv) == 4 else CELL_LIMIT
    base = cells(sys.argv[1])
    eco = cells(sys.argv[2])

    counts = {key: [0, 0] for key in ("added", "removed", "moved", "resized")}
    listed = {key: [] for key in counts}
    for name, (master, origin, orient, physical) in eco.items():
        kind = 1 if physical else 0
        if name not in base:
            counts["added"][kind] += 1
            listed["added"].append(f"{name} {master}")
            continue
        base_master, base_origin, base_orient, _ = base[name]
        if (origin, orient) != (base_origin, base_orient):
            counts["moved"][kind] += 1
            listed["moved"].append(name)
        elif master != base_master:
            counts["resized"][kind] += 1
            listed["resized"].append(f"{name} {base_master} -> {master}")
    for name, (master, _, _, physical) in base.items():
        if name not in eco:
            counts["removed"][1 if physical else 0] += 1
            listed["removed"].append(f"{name} {master}")

    print(f"{'':<10}{'cells':>8}{'fill, taps':>12}")
    for key, (logic, physical) in counts.items():
        print(f"{key:<10}{logic:>8}{physical:>12}")
    total = counts["added"][0] + counts["moved"][0] + counts["resized"][0]
    print(f"{'limited':<10}{total:>8}  (added, moved and resized; limit {limit})")
    for key in ("added", "moved", "resized", "removed"):
        logic = [line for line in listed[key] if not line.split()[-1].startswith(("FILLER", "TAPCELL"))]
        for line in logic[:200]:
            print(f"  {key:<8} {line}")
    if total > limit:
        sys.exit(f"eco_count: {total} cells added, moved or resized, over the limit of {limit}")


main()
