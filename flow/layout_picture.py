import struct
import sys
import zlib

import odb

UNIT_COLOURS = [
    ("u_qr", (214, 96, 77)),
    ("u_fit", (67, 147, 195)),
    ("u_beam_mac", (90, 174, 97)),
    ("u_buffer", (153, 112, 171)),
    ("u_ring", (230, 171, 2)),
    ("u_passthru", (102, 102, 102)),
]
OTHER_COLOUR = (170, 170, 170)
SRAM_COLOUR = (40, 40, 90)
PIN_COLOUR = (220, 0, 0)


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(odb_path, png_path, height=900):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = height / die.dy()
    width = int(die.dx() * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour, blend=1.0):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                at = (y * width + x) * 3
                for channel in range(3):
                    pixels[at + channel] = int(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    # standard cells by unit, lightly so that density shows
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        name = inst.getName()
        colour = next((rgb for prefix, rgb in UNIT_COLOURS if name.startswith(prefix)), OTHER_COLOUR)
        fill(inst.getBBox(), colour, 0.6)

    # SRAMs and pins on top
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), SRAM_COLOUR)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin() - 3000, box.yMin() - 3000, box.xMax() + 3000, box.yMax() + 3000)
                fill(grown, PIN_COLOUR)

    png(png_path, width, height, pixels)
    print(f"layout picture {png_path}: {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
