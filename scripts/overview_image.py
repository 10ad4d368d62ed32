#!/usr/bin/env python3
"""Overview picture, second half: draws the text file of
scripts/overview_dump.tcl as a PNG, with no library beyond Python's own.

Colours: SRAMs grey, ingress blue, deskew orange, adaptation green, FIFO
purple, mapper red, clock and reset unit yellow, hold buffers light grey,
clock buffers and gates black, other cells pale; the clock trunk (its
first levels) thick black lines, the other clock buffers and gates thin
dark grey lines; the lines from the last buffers to the registers are
left out, since the registers' colours show where each unit's leaves are.

Usage: overview_image.py DUMP.txt OUT.png [pixels per um]
"""
import struct
import sys
import zlib

COLOURS = {
    "sram": (150, 150, 150),
    "ingress": (70, 120, 220),
    "deskew": (240, 150, 40),
    "adaptation": (60, 170, 80),
    "fifo": (150, 90, 200),
    "mapper": (210, 60, 60),
    "clocks": (230, 210, 40),
    "hold": (205, 205, 205),
    "clock": (0, 0, 0),
    "other": (235, 225, 200),
}
BACKGROUND = (255, 255, 255)
LINES = {"trunk": (0, 0, 0), "branch": (60, 60, 60), "leaf": (120, 120, 120)}
# Leaf lines (to the registers) are left out unless asked for
DRAWN = ("branch", "trunk")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: overview_image.py DUMP.txt OUT.png [pixels per um]")
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
    insts, clocks, die = [], [], None
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 5:
                die = [float(v) for v in fields[1:]]
            elif fields[0] == "inst" and len(fields) == 6 and fields[1] in COLOURS:
                insts.append((fields[1], [float(v) for v in fields[2:]]))
            elif fields[0] == "clock" and len(fields) == 6 and fields[1] in LINES:
                clocks.append((fields[1], [float(v) for v in fields[2:]]))
            else:
                sys.exit(f"{sys.argv[1]}:{number}: line not understood: {line.strip()}")
    if die is None or not insts:
        sys.exit(f"{sys.argv[1]}: no die line or no instances")
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            row = pixels[height - 1 - y]
            row[3 * x:3 * x + 3] = bytes(colour)

    def fill(box, colour):
        x0, y0 = int((box[0] - die[0]) * scale), int((box[1] - die[1]) * scale)
        x1 = max(x0, int((box[2] - die[0]) * scale) - 1)
        y1 = max(y0, int((box[3] - die[1]) * scale) - 1)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                put(x, y, colour)

    def line(points, colour, thick):
        x0, y0 = int((points[0] - die[0]) * scale), int((points[1] - die[1]) * scale)
        x1, y1 = int((points[2] - die[0]) * scale), int((points[3] - die[1]) * scale)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            for dx in range(thick):
                for dy in range(thick):
                    put(x + dx, y + dy, colour)

    # Cells first, clock cells over them, then the leaf lines and the trunk
    order = {"sram": 0, "clock": 2}
    for kind, box in sorted(insts, key=lambda item: order.get(item[0], 1)):
        fill(box, COLOURS[kind])
    for level in DRAWN:
        for kind, points in clocks:
            if kind == level:
                line(points, LINES[level], 3 if level == "trunk" else 1)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(sys.argv[2], "wb") as handle:
        handle.write(png)
    print(f"{sys.argv[2]}: {width} x {height} px, {len(insts)} instances, {len(clocks)} clock lines")


if __name__ == "__main__":
    main()
