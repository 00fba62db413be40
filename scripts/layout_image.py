#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py
# Placement density picture of a DSU stage DEF
# ----------------------------------------------------------------------------

"""Draw a placed DEF as a PNG: cell area density in grey, macros in blue,
pins in red, with the core outline. Usage:

    python3 scripts/layout_image.py LAYOUT.def IMAGE.png LEF [LEF ...]
"""

import re
import struct
import sys
import zlib

WIDTH = 1200


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        cells.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units, match.group(5)))
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
            pins.append((float(match.group(1)) / units, float(match.group(2)) / units))
    return die, cells, pins


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    layout, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lefs)
    die, cells, pins = read_def(layout)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    area = [0.0] * (WIDTH * height)
    pixels = bytearray([255] * (WIDTH * height * 3))

    # Cell area per pixel
    blocks = []
    for master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"layout_image: no LEF size for {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if width * tall > 10000:
            blocks.append((x, y, x + width, y + tall))
            continue
        column = min(WIDTH - 1, int((x + width / 2 - die[0]) * scale))
        row = min(height - 1, int((y + tall / 2 - die[1]) * scale))
        area[row * WIDTH + column] += width * tall
    full = 1.0 / (scale * scale)
    for index, value in enumerate(area):
        shade = 255 - int(min(1.0, value / full) * 200)
        pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))

    # Macros, pins and the die outline
    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((y0 - die[1]) * scale)), min(height, int((y1 - die[1]) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(WIDTH, int((x1 - die[0]) * scale) + 1)):
                index = row * WIDTH + column
                pixels[index * 3:index * 3 + 3] = bytes(colour)
    for x0, y0, x1, y1 in blocks:
        fill(x0, y0, x1, y1, (150, 180, 230))
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            fill(*edge, (30, 60, 150))
    for x, y in pins:
        fill(x - 4, y - 4, x + 4, y + 4, (200, 30, 30))
    for edge in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                 (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(*edge, (0, 0, 0))

    # Rows run upwards in the image
    flipped = bytearray()
    for row in range(height - 1, -1, -1):
        flipped += pixels[row * WIDTH * 3:(row + 1) * WIDTH * 3]
    write_png(image, flipped, WIDTH, height)
    print(f"layout_image: {len(cells)} instances, {len(blocks)} macros, {len(pins)} pins -> {image}")


if __name__ == "__main__":
    main()
