"""Small PNG of a database (openroad -python flow/check/layout_png.py DATABASE IMAGE [WIDTH])."""
import struct
import sys
import zlib

import numpy
import odb

BACKGROUND = (18, 18, 24)
DIE = (90, 90, 100)
CELL = (70, 110, 170)
FLOP = (230, 150, 40)
PHYSICAL = (45, 55, 70)
MACRO = (40, 120, 70)
PIN_EDGE = (250, 250, 120)
BLOCKAGE = (150, 30, 30)
PIN = (240, 240, 240)


# OpenROAD's save_image fails without a display here (GUI-0078), so the
# picture is drawn from the database and written as a plain RGB PNG.
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def pin_edge(inst):
    """Side of a macro that holds its signal pins, from their placed shapes."""
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distance = {
        "west": abs(x - box.xMin()),
        "east": abs(box.xMax() - x),
        "south": abs(y - box.yMin()),
        "north": abs(box.yMax() - y),
    }
    return min(distance, key=distance.get)


class Canvas:
    def __init__(self, die, width):
        self.x0 = die.xMin()
        self.y0 = die.yMin()
        self.scale = width / die.dx()
        self.height = max(1, int(round(die.dy() * self.scale)))
        self.image = numpy.zeros((self.height, width, 3), dtype=numpy.uint8)
        self.image[:, :] = BACKGROUND

    def box(self, x1, y1, x2, y2, color, outline=False):
        left = int((x1 - self.x0) * self.scale)
        right = max(left + 1, int((x2 - self.x0) * self.scale))
        top = self.height - max(1, int((y2 - self.y0) * self.scale))
        bottom = self.height - int((y1 - self.y0) * self.scale)
        bottom = max(bottom, top + 1)
        if outline:
            self.image[top:bottom, left:left + 1] = color
            self.image[top:bottom, right - 1:right] = color
            self.image[top:top + 1, left:right] = color
            self.image[bottom - 1:bottom, left:right] = color
        else:
            self.image[top:bottom, left:right] = color


def main():
    database, image_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    canvas = Canvas(die, width)
    canvas.box(die.xMin(), die.yMin(), die.xMax(), die.yMax(), DIE, outline=True)

    # Standard cells, flops highlighted
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            color = PHYSICAL
        elif master.isSequential():
            color = FLOP
        else:
            color = CELL
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

    # Blockages and keep-outs
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKAGE)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKAGE, outline=True)

    # Macros with a bar on their pin edge
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), DIE, outline=True)
        bar = max(1, int(2 / canvas.scale))
        edge = pin_edge(inst)
        if edge == "west":
            canvas.box(box.xMin(), box.yMin(), box.xMin() + bar, box.yMax(), PIN_EDGE)
        elif edge == "east":
            canvas.box(box.xMax() - bar, box.yMin(), box.xMax(), box.yMax(), PIN_EDGE)
        elif edge == "south":
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMin() + bar, PIN_EDGE)
        elif edge == "north":
            canvas.box(box.xMin(), box.yMax() - bar, box.xMax(), box.yMax(), PIN_EDGE)

    # Block pins
    mark = max(1, int(1.5 / canvas.scale))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            canvas.box(box.xMin() - mark, box.yMin() - mark, box.xMax() + mark, box.yMax() + mark, PIN)

    write_png(image_path, canvas.image)
    print(f"{image_path}: {width} x {canvas.height} px")


main()
