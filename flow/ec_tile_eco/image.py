#!/usr/bin/env python3
# ============================================================================
# image.py : picture of the ECO tile with the change's cells marked
# ============================================================================
"""Draws the placed cells of a DEF, fill left out, with the cells that the
change added in red and the others in grey, on the core's outline."""

import re
import struct
import sys
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as sink:
        sink.write(b"\x89PNG\r\n\x1a\n")
        sink.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        sink.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        sink.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        raise SystemExit("usage: image.py DEF CELLS.txt WIDTH OUT.png LEF...")
    def_path, cells_path, width, out_path = sys.argv[1:5]
    sizes = lef_sizes(sys.argv[5:])
    added = {line.split()[1].replace("[", "\\[").replace("]", "\\]")
             for line in open(cells_path) if line.startswith("added ")}
    added |= {name.replace("\\", "") for name in added}

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    scale = int(width) / ((x2 - x1) / units)
    image_width = int(width)
    image_height = int(round((y2 - y1) / units * scale))
    pixels = numpy.zeros((image_height, image_width, 3), dtype=numpy.uint8)

    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    boxes = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        if name.startswith("FILLER_") or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        left = (int(x) - x1) / units * scale
        bottom = (int(y) - y1) / units * scale
        columns = slice(int(left), max(int(left) + 1, int(left + cell_width * scale)))
        rows = slice(image_height - max(int(bottom) + 1, int(bottom + cell_height * scale)), image_height - int(bottom))
        boxes.append((name in added, rows, columns))

    # Red over grey, so that a change's cell stays visible beside its neighbours
    for new, rows, columns in boxes:
        if not new:
            pixels[rows, columns] = (110, 110, 110)
    marked = 0
    for new, rows, columns in boxes:
        if new:
            pixels[rows, columns] = (230, 40, 40)
            marked += 1
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = (255, 255, 255)

    write_png(out_path, pixels)
    print(f"image: {marked} added cells marked, {image_width} x {image_height} pixels")


if __name__ == "__main__":
    main()
