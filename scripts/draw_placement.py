import struct
import sys
import zlib

boxes_file, image_file = sys.argv[1], sys.argv[2]
width = 700
colours = {
    "macro": (190, 190, 190),
    "logic": (40, 80, 200),
    "buffer": (240, 150, 0),
    "register": (210, 40, 40),
}

rows = [line.split() for line in open(boxes_file)]
die = next(row for row in rows if row[0] == "die")
die_x0, die_y0, die_x1, die_y1 = map(int, die[1:5])
scale = width / (die_x1 - die_x0)
height = int((die_y1 - die_y0) * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour, frame=False):
    left = max(0, int((x0 - die_x0) * scale))
    right = min(width - 1, int((x1 - die_x0) * scale))
    bottom = max(0, int((y0 - die_y0) * scale))
    top = min(height - 1, int((y1 - die_y0) * scale))
    for y in range(bottom, top + 1):
        row = pixels[height - 1 - y]
        for x in range(left, right + 1):
            if frame and y not in (bottom, top) and x not in (left, right):
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


# macros first, cells over them
for kind in ("macro", "logic", "buffer", "register"):
    for row in rows:
        if row[0] == kind:
            x0, y0, x1, y1 = map(int, row[1:5])
            fill(x0, y0, x1, y1, colours[kind])
            if kind == "macro":
                fill(x0, y0, x1, y1, (90, 90, 90), frame=True)
fill(die_x0, die_y0, die_x1, die_y1, (0, 0, 0), frame=True)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
