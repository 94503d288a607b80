# ============================================================================
# layout_picture.py  PNG of a database, cells coloured by unit
# ============================================================================
# Run as: openroad -python scripts/layout_picture.py DATABASE PICTURE [BASE]
# With BASE, a database that DATABASE was changed from (an ECO's base),
# cells that BASE lacks or whose master changed are drawn in magenta, grown
# by half a micron so that they show, and every other cell in dark grey.

import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3.0

UNIT_COLOURS = {
    "u_insert": (230, 80, 80),
    "u_stack":  (80, 160, 240),
    "u_status": (240, 200, 60),
    "u_drain":  (160, 90, 220),
    "u_apb":    (90, 220, 120),
    "u_cull":   (250, 140, 40),
    "u_intake": (240, 110, 200),
    "u_launch": (120, 230, 230),
}
OTHER_CELL   = (200, 200, 200)
CLOCK_CELL   = (255, 255, 255)
CLOCK_PREFIXES = ("clkbuf", "clkpad", "delaybuf", "clkload")
MACRO        = (200, 230, 150)
ROW          = (55, 55, 55)
CORE         = (40, 40, 40)
BACKGROUND   = (24, 24, 24)
HARD_BLOCK   = (20, 60, 20)
SOFT_BLOCK   = (70, 70, 140)
PIN          = (255, 255, 255)
BASE_CELL    = (90, 90, 90)
CHANGED_CELL = (255, 60, 255)


def cell_masters(database_path):
    database = odb.read_db(odb.dbDatabase.create(), database_path)
    return {instance.getName(): instance.getMaster().getName()
            for instance in database.getChip().getBlock().getInsts()}


def main(database_path, picture_path, base_path=None):
    base = cell_masters(base_path) if base_path else None
    database = odb.read_db(odb.dbDatabase.create(), database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * PIXELS_PER_UM) + 1
    height = int(die.yMax() / dbu * PIXELS_PER_UM) + 1
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(box, colour, grow=0):
        x0 = max(0, int((box.xMin() - grow) / dbu * PIXELS_PER_UM))
        x1 = min(width - 1, int((box.xMax() + grow) / dbu * PIXELS_PER_UM))
        y0 = max(0, int((box.yMin() - grow) / dbu * PIXELS_PER_UM))
        y1 = min(height - 1, int((box.yMax() + grow) / dbu * PIXELS_PER_UM))
        span = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = ((height - 1 - y) * width + x0) * 3
            pixels[start:start + len(span)] = span

    # Outline, rows and blockages
    fill(block.getCoreArea(), CORE)
    for row in block.getRows():
        fill(row.getBBox(), ROW)
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), SOFT_BLOCK if blockage.isSoft() else HARD_BLOCK)

    # Macros and cells
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            fill(instance.getBBox(), MACRO)
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        if base is not None:
            changed = base.get(instance.getName()) != master.getName()
            fill(instance.getBBox(), CHANGED_CELL if changed else BASE_CELL, grow=dbu // 2 if changed else 0)
            continue
        name = instance.getName().replace("\\", "")
        if name.startswith(CLOCK_PREFIXES):
            fill(instance.getBBox(), CLOCK_CELL)
            continue
        unit = name.split(".")[0]
        fill(instance.getBBox(), UNIT_COLOURS.get(unit, OTHER_CELL))

    # Signal pins
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            fill(pin.getBBox(), PIN, grow=dbu // 3)

    # PNG stream
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(picture_path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"wrote {picture_path} ({width} x {height})")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -python scripts/layout_picture.py DATABASE PICTURE [BASE]")
    main(*sys.argv[1:])
