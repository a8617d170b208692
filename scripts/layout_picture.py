# Placed layout picture

import struct
import sys
import zlib

import odb

WIDTH = 960

UNIT_COLOURS = [
    ("u_loader", (230, 159, 0)),
    ("u_prefetch", (240, 200, 80)),
    ("u_inner", (86, 180, 233)),
    ("u_middle", (0, 158, 115)),
    ("u_outer", (213, 94, 0)),
    ("u_reorder", (204, 121, 167)),
    ("u_perm", (120, 120, 220)),
    ("u_qpp", (120, 120, 220)),
    ("u_gather", (120, 120, 220)),
    ("u_seq", (200, 40, 40)),
    ("u_regs", (150, 60, 150)),
    ("u_counters", (150, 60, 150)),
    ("u_cg_", (0, 0, 0)),
]
OTHER = (170, 170, 170)
MACRO = (40, 60, 120)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour_of(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix) or ("." + prefix) in name[:12]:
            return colour
    return OTHER


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(y0, 0), min(y1, height)):
            start = (y * WIDTH + max(x0, 0)) * 3
            end = (y * WIDTH + min(x1, WIDTH)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    # Draw the core, the cells by unit, then the macros
    fill(block.getCoreArea(), CORE)
    counted = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        fill(instance.getBBox(), colour_of(instance.getName()))
        counted += 1
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            fill(instance.getBBox(), MACRO)
    write_png(picture_path, pixels, WIDTH, height)
    print("layout picture: %d cells drawn, %d x %d pixels, %s" % (counted, WIDTH, height, picture_path))


main()
