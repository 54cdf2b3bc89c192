#!/usr/bin/env python3
"""Splice the router's wiring of an ECO's changed nets into the full DEF."""

import argparse
import os
import re
import sys

ROUTING_LAYERS = {'Metal1', 'Metal2', 'Metal3', 'Metal4'}
CUT_LAYERS = {'Via1', 'Via2', 'Via3'}
WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
SPECIAL_WIRING_PARTS = {'SHAPE', 'MASK', 'RECT', 'POLYGON', 'VIA'}


class SpliceError(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


# Technology LEF

def read_lef(path, units):
    widths = {}
    routing = set()
    vias = {}
    block = None
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ('PROPERTYDEFINITIONS', 'UNITS'):
                block = keyword
                name = keyword
            elif keyword in ('LAYER', 'VIA', 'VIARULE', 'NONDEFAULTRULE', 'SITE', 'MACRO') and len(words) > 1:
                block = keyword
                name = words[1]
                if block == 'VIA':
                    vias[name] = set()
            continue
        if keyword == 'END' and len(words) > 1 and words[1] == name:
            block = None
            continue
        if block == 'LAYER':
            if keyword == 'TYPE' and words[1].rstrip(';') == 'ROUTING':
                routing.add(name)
            match = re.match(r'\s*WIDTH\s+([\d.]+)\s*;', line)
            if match:
                widths[name] = round(float(match.group(1)) * units)
        elif block == 'VIA' and keyword == 'LAYER':
            vias[name].add(words[1].rstrip(';'))
    return {layer: widths[layer] for layer in routing}, vias


# DEF sections and entries

class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path, newline='').readlines()
        self.units = 1000
        self.sections = {}
        start = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS' and len(words) > 3:
                self.units = int(words[3])
            elif words[0] in ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS') \
                    and len(words) > 1 and words[1] != ';':
                start[words[0]] = index + 1
            elif words[0] == 'END' and len(words) > 1 and words[1] in start:
                self.sections[words[1]] = (start[words[1]], index)
        self.nets = self.entries('NETS')
        self.special = self.entries('SPECIALNETS')

    def section_text(self, name):
        if name not in self.sections:
            return ''
        first, last = self.sections[name]
        return ''.join(self.lines[first:last])

    # Each entry runs from its '- name' line to the line that ends in ';'.
    def entries(self, section):
        found = {}
        if section not in self.sections:
            return found
        first, last = self.sections[section]
        index = first
        while index < last:
            line = self.lines[index]
            if not line.lstrip().startswith('- '):
                index += 1
                continue
            begin = index
            while not self.lines[index].rstrip().endswith(';'):
                index += 1
                if index >= last:
                    raise SpliceError(f'{self.path}: entry at line {begin + 1} does not end')
            index += 1
            entry = Entry(self.lines[begin:index], begin)
            found[unescape(entry.name)] = entry
        return found


class Entry:
    def __init__(self, lines, first):
        self.lines = lines
        self.first = first
        self.text = ''.join(lines)
        tokens = self.text.split()
        self.name = tokens[1]
        self.pins = []
        index = 2
        while index < len(tokens) and tokens[index] == '(':
            close = tokens.index(')', index)
            self.pins.append(tuple(unescape(word) for word in tokens[index + 1:close]))
            index = close + 1
        self.pins.sort()
        self.attributes = []
        self.wiring = []
        while index < len(tokens) and tokens[index] == '+':
            keyword = tokens[index + 1]
            index += 2
            end = index
            while end < len(tokens) and tokens[end] != ';':
                if tokens[end] == '+' and tokens[end + 1] not in SPECIAL_WIRING_PARTS:
                    break
                end += 1
            if keyword in WIRING:
                self.wiring.extend(tokens[index:end])
            else:
                self.attributes.append((keyword, tokens[index:end]))
            index = end

    def rule(self):
        for keyword, values in self.attributes:
            if keyword == 'NONDEFAULTRULE':
                return values[0]
        return None

    # Wiring lines as written, from '+ ROUTED' to the next attribute or the end
    def wiring_lines(self):
        begin = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if len(words) > 1 and words[0] == '+' and words[1] in WIRING:
                begin = index
            elif begin is not None and words and words[0] == '+':
                return self.lines[begin:index]
        if begin is None:
            return []
        return self.lines[begin:]


def statements(tokens):
    current = []
    for token in tokens:
        if token == 'NEW':
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def points_and_items(words):
    """Points as (x, y, extension), other words as they are, '*' filled in."""
    index = 0
    last = None
    while index < len(words):
        if words[index] == '(':
            close = words.index(')', index)
            values = words[index + 1:close]
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            yield ('point', x, y, extension)
            index = close + 1
        elif words[index] == 'RECT':
            values = [int(value) for value in words[index + 2:index + 6]]
            yield ('rect', *values)
            index += 7
        elif words[index] == 'MASK':
            index += 2
        else:
            yield ('word', words[index])
            index += 1


def segment(start, end, width, default_extension, net):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width // 2
    if extension1 is None:
        extension1 = default_extension
    if extension2 is None:
        extension2 = default_extension
    if (x1, y1) > (x2, y2):
        (x1, y1, extension1), (x2, y2, extension2) = (x2, y2, extension2), (x1, y1, extension1)
    if y1 == y2 and x1 != x2:
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    if x1 == x2 and y1 != y2:
        return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
    raise SpliceError(f'net {net}: segment ({x1} {y1}) ({x2} {y2}) is neither horizontal nor vertical')


class Layout:
    """Layers, widths and vias of the technology and of one DEF."""

    def __init__(self, lef_widths, lef_vias, design):
        self.widths = lef_widths
        self.vias = dict(lef_vias)
        self.via_text = {}
        self.rules = {}
        for entry in design.entries('VIAS').values():
            tokens = entry.text.split()
            layers = set()
            for index, token in enumerate(tokens):
                if token == 'LAYERS':
                    layers.update(tokens[index + 1:index + 4])
                elif token in ('RECT', 'POLYGON'):
                    layers.add(tokens[index + 1])
            self.vias[unescape(entry.name)] = layers
            self.via_text[unescape(entry.name)] = entry.text
        for entry in design.entries('NONDEFAULTRULES').values():
            tokens = entry.text.split()
            rule = {}
            for index, token in enumerate(tokens):
                if token == 'LAYER' and tokens[index + 2] == 'WIDTH':
                    rule[tokens[index + 1]] = int(tokens[index + 3])
            self.rules[entry.name] = rule

    def via_layers(self, name, net):
        if name not in self.vias:
            raise SpliceError(f'net {net}: via {name} is defined neither in the LEF nor in the DEF')
        return self.vias[name]

    def other_layer(self, via, layer, net):
        routing = [name for name in self.via_layers(via, net) if name in self.widths and name != layer]
        if len(routing) != 1:
            raise SpliceError(f'net {net}: via {via} does not join {layer} to one other layer')
        return routing[0]

    def regular_shapes(self, entry):
        """Rectangles and vias of regular wiring, as the database holds them."""
        rects = set()
        vias = set()
        layers = set()
        rule = self.rules.get(entry.rule(), {}) if entry.rule() else {}
        for words in statements(entry.wiring):
            layer = words[0]
            index = 1
            taper = False
            if words[index] == 'TAPER':
                taper = True
                index += 1
            elif words[index] == 'TAPERRULE':
                raise SpliceError(f'net {entry.name}: TAPERRULE is not read')
            if words[index] == 'STYLE':
                raise SpliceError(f'net {entry.name}: STYLE is not read')
            last = None
            for item in points_and_items(words[index:]):
                width = self.widths[layer] if taper or layer not in rule else rule[layer]
                layers.add(layer)
                if item[0] == 'point':
                    if last is not None and last[0] == layer:
                        rects.add((layer, *segment(last[1], item[1:], width, width // 2, entry.name)))
                    last = (layer, item[1:])
                elif item[0] == 'rect':
                    x, y = last[1][0], last[1][1]
                    rects.add((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
                else:
                    via = item[1]
                    if via == 'VIRTUAL':
                        raise SpliceError(f'net {entry.name}: VIRTUAL points are not read')
                    vias.add((via, last[1][0], last[1][1]))
                    layers.update(self.via_layers(via, entry.name))
                    layer = self.other_layer(via, layer, entry.name)
                    last = (layer, last[1])
        return rects, vias, layers

    def special_shapes(self, entry):
        """Rectangles and vias of special wiring: paths of a given width with flush ends."""
        rects = set()
        vias = set()
        for words in statements(entry.wiring):
            if words[0] == '+':
                raise SpliceError(f'net {entry.name}: special wiring + {words[1]} is not read')
            layer = words[0]
            width = int(words[1])
            index = 2
            while index < len(words) and words[index] == '+':
                index += 3
            last = None
            for item in points_and_items(words[index:]):
                if item[0] == 'point':
                    if last is not None:
                        rects.add((layer, *segment(last, item[1:], width, 0, entry.name)))
                    last = item[1:]
                elif item[0] == 'word' and item[1] in ('DO', 'BY', 'STEP'):
                    raise SpliceError(f'net {entry.name}: via arrays in special wiring are not read')
                elif item[0] == 'word' and not item[1].lstrip('-').isdigit():
                    vias.add((item[1], last[0], last[1]))
        return rects, vias


# Area equality of two sets of rectangles on one layer

def covered(target, rects):
    x1, y1, x2, y2 = target
    clipped = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in rects
               if a < x2 and c > x1 and b < y2 and d > y1]
    xs = sorted({x1, x2} | {value for rect in clipped for value in (rect[0], rect[2])})
    ys = sorted({y1, y2} | {value for rect in clipped for value in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(a <= left and c >= right and b <= bottom and d >= top for a, b, c, d in clipped):
                return False
    return True


def same_area(first, second):
    for layer in {rect[0] for rect in first | second}:
        mine = {rect[1:] for rect in first if rect[0] == layer}
        theirs = {rect[1:] for rect in second if rect[0] == layer}
        for rect in mine - theirs:
            if not covered(rect, theirs):
                return False
        for rect in theirs - mine:
            if not covered(rect, mine):
                return False
    return True


# Checks

def check_unlisted(full, routed, listed, full_layout, routed_layout):
    """Every net that is not listed holds the same pins and wiring in both files."""
    faults = []
    for section in ('COMPONENTS', 'PINS'):
        if full.section_text(section) != routed.section_text(section):
            faults.append(f'{section} section differs')
    full_names = set(full.nets) | set(full.special)
    routed_names = set(routed.nets) | set(routed.special)
    for name in sorted(full_names ^ routed_names):
        faults.append(f'net {name} is in one file only')
    for name in sorted((full_names & routed_names) - listed):
        if name in full.special:
            if name not in routed.special or full.special[name].text != routed.special[name].text:
                faults.append(f'special net {name} differs')
            continue
        entry = full.nets[name]
        other = routed.nets.get(name)
        if other is None or other.pins != entry.pins:
            faults.append(f'net {name}: pins differ')
            continue
        rects, vias, _ = full_layout.regular_shapes(entry)
        routed_rects, routed_vias, _ = routed_layout.regular_shapes(other)
        if name in routed.special:
            special_rects, special_vias = routed_layout.special_shapes(routed.special[name])
            routed_rects |= special_rects
            routed_vias |= special_vias
        if vias != routed_vias or (rects != routed_rects and not same_area(rects, routed_rects)):
            faults.append(f'net {name}: wiring differs')
    return faults


def check_listed(full, routed, listed, full_layout, routed_layout):
    faults = []
    for name in sorted(listed):
        if name not in full.nets or name not in routed.nets:
            faults.append(f'net {name} is not in the NETS of both files')
            continue
        entry = full.nets[name]
        other = routed.nets[name]
        if entry.pins != other.pins or entry.attributes != other.attributes:
            faults.append(f'net {name}: pins or attributes differ')
        if entry.wiring:
            faults.append(f'net {name} already has wiring in {full.path}')
        if name in routed.special:
            faults.append(f'net {name} has special wiring in {routed.path}')
        if not other.wiring:
            faults.append(f'net {name} has no wiring in {routed.path}')
            continue
        _, vias, layers = routed_layout.regular_shapes(other)
        outside = layers - ROUTING_LAYERS - CUT_LAYERS
        if outside:
            faults.append(f'net {name} has wiring on {" ".join(sorted(outside))}')
        for via in sorted({via[0] for via in vias}):
            if via in routed_layout.via_text and routed_layout.via_text[via] != full_layout.via_text.get(via):
                faults.append(f'net {name}: via {via} is not defined in {full.path}')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--full', required=True, help='full DEF, the changed nets without wiring')
    parser.add_argument('--routed', required=True, help="the router's scratch DEF")
    parser.add_argument('--nets', required=True, help='changed nets, one a line')
    parser.add_argument('--out', required=True, help='full DEF with the new wiring')
    parser.add_argument('--lef', help='technology LEF; default $PLATFORM_DIR/lef/sg13g2_tech.lef')
    args = parser.parse_args()
    lef = args.lef
    if lef is None:
        if 'PLATFORM_DIR' not in os.environ:
            parser.error('--lef or PLATFORM_DIR is needed')
        lef = os.path.join(os.environ['PLATFORM_DIR'], 'lef', 'sg13g2_tech.lef')

    try:
        listed = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
        full = Def(args.full)
        routed = Def(args.routed)
        widths, vias = read_lef(lef, full.units)
        full_layout = Layout(widths, vias, full)
        routed_layout = Layout(widths, vias, routed)
        faults = check_listed(full, routed, listed, full_layout, routed_layout)
        faults += check_unlisted(full, routed, listed, full_layout, routed_layout)
    except SpliceError as error:
        sys.exit(f'splice: {error}')
    if faults:
        for fault in faults[:50]:
            print(f'splice: {fault}', file=sys.stderr)
        if len(faults) > 50:
            print(f'splice: and {len(faults) - 50} more', file=sys.stderr)
        sys.exit(f'splice: {len(faults)} faults, nothing written')

    # Full text with the new wiring after each listed net's own pins and attributes
    replaced = {}
    for name in listed:
        entry = full.nets[name]
        head = entry.lines[:-1] + [entry.lines[-1].rstrip('\r\n').rstrip(' ;') + '\n']
        wiring = routed.nets[name].wiring_lines()
        wiring[-1] = wiring[-1].rstrip('\r\n').rstrip(' ;') + ' ;\n'
        replaced[entry.first] = (len(entry.lines), head + wiring)
    with open(args.out, 'w', newline='') as out:
        index = 0
        while index < len(full.lines):
            if index in replaced:
                count, lines = replaced[index]
                out.writelines(lines)
                index += count
            else:
                out.write(full.lines[index])
                index += 1
    print(f'splice: {len(listed)} nets spliced into {args.out}')


if __name__ == '__main__':
    main()
