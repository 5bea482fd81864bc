import os
import struct
import sys
import zlib

import numpy as np
import odb

# layout picture: standard cells coloured by their top-level unit, macros dark grey
colours = {
    "ingress_a": (230, 120, 40),
    "ingress_b": (240, 180, 60),
    "merge": (60, 160, 80),
    "engine": (60, 110, 200),
    "frame_path": (170, 70, 170),
    "park_out": (40, 170, 170),
    "replay_port": (120, 200, 220),
    "registers": (200, 60, 60),
    "ring_node": (140, 40, 40),
}
other = (150, 150, 150)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = float(os.environ.get("UM_PER_PIXEL", "0.4"))
width = int(die.dx() / unit / scale) + 1
height = int(die.dy() / unit / scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)

core = block.getCoreArea()
x0 = int((core.xMin() - die.xMin()) / unit / scale)
x1 = int((core.xMax() - die.xMin()) / unit / scale)
y0 = int((core.yMin() - die.yMin()) / unit / scale)
y1 = int((core.yMax() - die.yMin()) / unit / scale)
image[height - 1 - y1:height - y0, x0:x1] = (235, 235, 235)

for instance in block.getInsts():
    master = instance.getMaster()
    if not instance.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    box = instance.getBBox()
    left = int((box.xMin() - die.xMin()) / unit / scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) / unit / scale))
    bottom = int((box.yMin() - die.yMin()) / unit / scale)
    top = max(bottom + 1, int((box.yMax() - die.yMin()) / unit / scale))
    if master.isBlock():
        colour = (70, 70, 70)
    else:
        name = instance.getName().replace("\\", "")
        colour = colours.get(name.split("/")[0].split(".")[0], other)
    image[height - top:height - bottom, left:right] = colour

# worst paths, when a file from flow/worst_paths.tcl is given: a black line
# through the cells of each unit's worst setup path, with a square at its
# endpoint
if len(sys.argv) > 3:
    def centre(name):
        # the database keeps the brackets of a bus register's name escaped
        instance = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if instance is None:
            raise SystemExit(f"picture: no instance {name}")
        box = instance.getBBox()
        return ((box.xMin() + box.xMax()) / 2 - die.xMin()) / unit / scale, \
            ((box.yMin() + box.yMax()) / 2 - die.yMin()) / unit / scale

    paths = 0
    with open(sys.argv[3]) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 4:
                raise SystemExit(f"picture: unreadable path line: {line.strip()}")
            points = [centre(name) for name in fields[2:]]
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                steps = int(max(abs(xb - xa), abs(yb - ya))) + 1
                for t in np.linspace(0.0, 1.0, steps + 1):
                    x = int(xa + (xb - xa) * t)
                    y = height - 1 - int(ya + (yb - ya) * t)
                    image[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = (0, 0, 0)
            x, y = int(points[-1][0]), height - 1 - int(points[-1][1])
            image[max(0, y - 3):y + 4, max(0, x - 3):x + 4] = (0, 0, 0)
            paths += 1
    if paths == 0:
        raise SystemExit("picture: the path file holds no path")

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
