# ============================================================================
# image.py
# Small layout picture of a placed database
# ============================================================================
"""Usage: openroad -python flow/image.py DATABASE PICTURE [PIXELS]"""

import struct
import sys
import zlib

import odb

BACKGROUND = (255, 255, 255)
DIE = (250, 235, 235)
CORE_LINE = (200, 170, 0)
PAD = (128, 128, 128)
MACRO = (50, 100, 170)
CELL = (210, 70, 40)
STRAP = (235, 215, 120)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 640

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = size / max(die.dx(), die.dy())
    pixels = bytearray(BACKGROUND * (size * size))

    def fill(box, colour, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(size - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(size - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                index = (y * size + x) * 3
                pixels[index:index + 3] = bytes(colour)

    fill(die, DIE)
    fill(block.getCoreArea(), CORE_LINE, outline=True)

    # Instances, cells first so that macros and pads stay visible
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and not master.getName().startswith("sg13g2_fill"):
            fill(inst.getBBox(), CELL)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.getName().startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
            fill(inst.getBBox(), PAD)

    # Top-level supply straps
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                if shape.getTechLayer().getName() in ("TopMetal1", "TopMetal2"):
                    fill(shape, STRAP)

    write_png(picture, size, size, pixels)


main()
