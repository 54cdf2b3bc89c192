#!/usr/bin/env python3
"""Picture of the metal-only ECO: its rerouted nets and used spare cells over the block.

Left, the whole die with the macros and every placed cell in grey; right, the ECO's area
enlarged. Wires are coloured by layer (Metal1 to Metal4), used spare cells are white boxes.
"""

import argparse
import re
import struct
import zlib

import numpy

COLOURS = {'Metal1': (80, 160, 255), 'Metal2': (255, 80, 80), 'Metal3': (80, 255, 120), 'Metal4': (255, 220, 60)}


def read_def(path, wanted):
    units = 1000
    die = None
    cells = []
    wires = {}
    section = None
    current = None
    layer = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(value) for value in re.findall(r'-?\d+', line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith('COMPONENTS'):
            section = 'components'
        elif line.startswith('NETS'):
            section = 'nets'
        elif line.startswith('END '):
            section = None
        elif section == 'components':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                cells.append((match.group(1).replace('\\', ''), match.group(2), int(match.group(3)), int(match.group(4))))
        elif section == 'nets':
            match = re.match(r'\s*-\s+(\S+)', line)
            if match:
                current = match.group(1).replace('\\', '')
                continue
            if current not in wanted:
                continue
            match = re.search(r'(?:ROUTED|NEW)\s+(\w+)', line)
            if not match:
                continue
            layer = match.group(1)
            points = []
            x = y = None
            for px, py in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', line):
                x = x if px == '*' else int(px)
                y = y if py == '*' else int(py)
                points.append((x, y))
            wires.setdefault(current, []).append((layer, points))
    return units, die, cells, wires


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)', line)
            if match and macro:
                sizes[macro] = (int(float(match.group(1)) * units), int(float(match.group(2)) * units))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 6)))
        out.write(chunk(b'IEND', b''))


class Panel:

    def __init__(self, image, left, size, window):
        self.image = image
        self.left = left
        self.size = size
        self.window = window

    def point(self, x, y):
        x0, y0, x1, y1 = self.window
        scale = self.size / max(x1 - x0, y1 - y0)
        column = self.left + int((x - x0) * scale)
        row = self.size - 1 - int((y - y0) * scale)
        return column, row

    def box(self, x0, y0, x1, y1, colour, fill=True):
        c0, r1 = self.point(x0, y0)
        c1, r0 = self.point(x1, y1)
        c0, c1 = max(c0, self.left), min(c1, self.left + self.size - 1)
        r0, r1 = max(r0, 0), min(r1, self.size - 1)
        if c0 > c1 or r0 > r1:
            return
        if fill:
            self.image[r0:r1 + 1, c0:c1 + 1] = colour
        else:
            self.image[r0:r1 + 1, [c0, c1]] = colour
            self.image[[r0, r1], c0:c1 + 1] = colour

    def line(self, a, b, colour, width):
        (c0, r0), (c1, r1) = self.point(*a), self.point(*b)
        steps = max(abs(c1 - c0), abs(r1 - r0), 1)
        for step in range(steps + 1):
            column = c0 + (c1 - c0) * step // steps
            row = r0 + (r1 - r0) * step // steps
            if self.left <= column < self.left + self.size and 0 <= row < self.size:
                self.image[max(row - width, 0):row + width + 1,
                           max(column - width, self.left):min(column + width + 1, self.left + self.size)] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--spares', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for the sizes')
    parser.add_argument('--size', type=int, default=900)
    args = parser.parse_args()

    wanted = {line.strip().replace('\\', '') for line in open(args.nets) if line.strip()}
    units, die, cells, wires = read_def(args.def_path, wanted)
    sizes = read_sizes(args.lef, units)
    missing = wanted - set(wires)
    if missing:
        raise SystemExit(f'nets_picture: no wiring for {sorted(missing)}')
    spares = [cell for cell in cells if cell[0] in args.spares]
    if len(spares) != len(args.spares):
        raise SystemExit('nets_picture: a spare cell is not in the DEF')

    # Window of the ECO, with a margin of 60 um
    xs = [x for net in wires.values() for _, points in net for x, _ in points]
    ys = [y for net in wires.values() for _, points in net for _, y in points]
    margin = 60 * units
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    size = args.size
    image = numpy.zeros((size, 2 * size + 10, 3), dtype=numpy.uint8)
    image[:, :] = (20, 20, 28)
    panels = [Panel(image, 0, size, die), Panel(image, size + 10, size, window)]
    for panel, cell_size, width in ((panels[0], 2000, 1), (panels[1], 3000, 2)):
        panel.box(*die, (60, 60, 70), fill=False)
        for name, master, x, y in cells:
            cell_width, cell_height = sizes[master]
            if master.startswith('RM_'):
                panel.box(x, y, x + cell_width, y + cell_height, (45, 45, 110))
            elif not master.startswith('sg13g2_fill'):
                panel.box(x, y, x + max(cell_width, cell_size), y + cell_height, (70, 70, 80))
        for net in wires.values():
            for layer, points in net:
                colour = COLOURS.get(layer, (255, 255, 255))
                for a, b in zip(points, points[1:]):
                    panel.line(a, b, colour, width)
        for name, master, x, y in spares:
            panel.box(x - 4000, y - 4000, x + 8000, y + 8000, (255, 255, 255), fill=False)
    panels[0].box(*window, (255, 255, 255), fill=False)
    write_png(args.out, image)
    print(f'nets_picture: {len(wires)} nets and {len(spares)} spare cells in {args.out}')


if __name__ == '__main__':
    main()
