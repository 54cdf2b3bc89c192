#!/usr/bin/env python3
"""Picture of the global router's congestion report over the macro outlines.

Usage: congestion_map.py DEF CONGESTION_REPORT OUTPUT.png LEF...
"""

import re
import struct
import sys
import zlib

import numpy


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.lstrip().startswith("- ") and " RM_" in line:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise SystemExit("congestion_map: no DIEAREA in " + path)
    return die, macros


def read_congestion(path):
    boxes = []
    congestion = 0
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()) + (congestion,))
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_file, report_file, output = sys.argv[1:4]
    sizes = read_macro_sizes(sys.argv[4:])
    (die_width, die_height), macros = read_def(def_file, sizes)
    boxes = read_congestion(report_file)

    # One pixel is 2 um
    scale = 0.5
    width = int(die_width * scale) + 1
    height = int(die_height * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixels(x0, y0, x1, y1):
        return (slice(max(0, height - int(y1 * scale) - 1), height - int(y0 * scale)),
                slice(int(x0 * scale), int(x1 * scale) + 1))

    # Macros in grey, outlines darker
    for x0, y0, x1, y1 in macros:
        rows, columns = pixels(x0, y0, x1, y1)
        image[rows, columns] = (205, 205, 205)
        image[rows.start, columns] = image[rows.stop - 1, columns] = (90, 90, 90)
        image[rows, columns.start] = image[rows, columns.stop - 1] = (90, 90, 90)

    # Over-capacity gcells from yellow to red by tracks over
    for x0, y0, x1, y1, over in boxes:
        level = min(over, 8) / 8.0
        image[pixels(x0, y0, x1, y1)] = (255, int(220 * (1.0 - level)), 0)

    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(output, image)
    print(f"congestion_map: {len(boxes)} gcell edges over capacity, {len(macros)} macros, {output}")


if __name__ == "__main__":
    main()
