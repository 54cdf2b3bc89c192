#!/usr/bin/env python3
"""Compare two synthesized netlists endpoint by endpoint and write the changed fan-in cones."""

import argparse
import hashlib
import random
import re
import sys

# Liberty pin directions

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {'pins': {}, 'sequential': False, 'function': {}}
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                cells[cell]['pins'][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                cells[cell]['function'][pin] = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                cells[cell]['sequential'] = True
    return cells


# Flat gate-level netlist

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for statement in body.split(';'):
        statement = statement.strip()
        match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$', statement, re.S)
        if match:
            for name in match.group(5).split(','):
                name = name.strip()
                if match.group(2):
                    high = int(match.group(3))
                    low = int(match.group(4))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f'{name}[{bit}]'] = match.group(1)
                else:
                    ports[name] = match.group(1)
    if re.search(r'\bassign\b', body):
        sys.exit('cone_diff: assign statements are not handled')
    instances = {}
    pattern = re.compile(r'(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ('input', 'output', 'inout', 'wire', 'reg'):
            continue
        name = match.group(2).lstrip('\\')
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)', match.group(3).strip(), re.S):
            pins[connection.group(1)] = split_nets(connection.group(2))
        instances[name] = (master, pins)
    return ports, instances


def split_nets(text):
    text = text.strip()
    if text == '':
        return []
    if text.startswith('{'):
        items = [item.strip() for item in text[1:-1].split(',')]
    else:
        items = [text]
    nets = []
    for item in items:
        item = item.strip()
        if item.startswith('\\'):
            item = item[1:].strip()
        nets.append(item)
    return nets


# Endpoint functions as random-pattern signatures
# Two endpoints with equal signatures are taken as unchanged. Sign-off's equivalence check
# later proves the patched layout against the new netlist, so a wrong guess here cannot pass.

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), 'big')
    return random.Random(seed).getrandbits(WIDTH)


OPERATORS = {'!': '~', '*': '&', '+': '|', '^': '^', '(': '(', ')': ')'}
COMPILED = {}


def evaluate(function, values):
    if function not in COMPILED:
        tokens = re.findall(r'[A-Za-z_][\w]*|[!*+^()]|[01]', function)
        text = ''
        for token in tokens:
            if token in OPERATORS:
                text += OPERATORS[token]
            elif token == '1':
                text += 'MASK'
            elif token == '0':
                text += '0'
            else:
                text += f'values["{token}"]'
        COMPILED[function] = compile(text, function, 'eval')
    return eval(COMPILED[function], {'MASK': MASK}, {'values': values}) & MASK



class Design:

    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = library[master]
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for index, net in enumerate(nets):
                    if direction == 'output':
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for port, direction in ports.items():
            if direction == 'input':
                self.driver[port] = ('PORT', port, 0)
        self.memo = {}

    def direction(self, master, pin):
        pins = self.library[master]['pins']
        if pin in pins:
            return pins[pin]
        raise KeyError(f'{master}/{pin} not in the Liberty')

    def is_leaf(self, master):
        cell = self.library[master]
        if cell['sequential'] or master.startswith('RM_'):
            return True
        return master.startswith('sg13g2_tie')

    def is_buffer(self, master):
        return re.match(r'sg13g2_buf_\d+$', master) is not None

    def net_value(self, net):
        """Value of a net over the random patterns, as one integer of WIDTH bits."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        if net not in self.driver:
            return leaf_pattern('U:' + net)
        name, pin, index = self.driver[net]
        if name == 'PORT':
            result = leaf_pattern('P:' + pin)
        else:
            master, pins = self.instances[name]
            if master.startswith('sg13g2_tiehi'):
                result = MASK
            elif master.startswith('sg13g2_tielo'):
                result = 0
            elif self.is_leaf(master):
                result = leaf_pattern(f'Q:{name}:{pin}:{index}')
            else:
                function = self.library[master]['function'][pin]
                values = {}
                for input_pin, input_nets in pins.items():
                    if self.direction(master, input_pin) != 'output':
                        values[input_pin] = self.net_value(input_nets[0])
                result = evaluate(function, values)
        self.memo[net] = result
        return result

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf(master) or master.startswith('sg13g2_tie'):
                continue
            for pin, nets in pins.items():
                if self.direction(master, pin) == 'output':
                    continue
                for index, net in enumerate(nets):
                    result[(name, pin, index)] = self.net_value(net)
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('PORT', port, 0)] = self.net_value(port)
        return result

    def cone(self, nets, cuts):
        cells = []
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or self.net_value(net) in cuts:
                leaves.add(net)
                continue
            name, pin, index = self.driver[net]
            if name == 'PORT' or self.is_leaf(self.instances[name][0]):
                leaves.add(net)
                continue
            if name not in cells:
                cells.append(name)
            master, pins = self.instances[name]
            for input_pin, input_nets in pins.items():
                if self.direction(master, input_pin) != 'output':
                    stack.extend(input_nets)
        return cells, leaves


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True, help='netlist written from the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--reuse-loads', type=int, default=2,
                        help='reuse an old gate only for a net with at most this many loads in the new cone')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Design(*read_netlist(args.old), library)
    new = Design(*read_netlist(args.new), library)
    for design in (old, new):
        design.memo['scan_en'] = 0
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    only_old = sorted(set(old_ends) - set(new_ends))
    only_new = sorted(set(new_ends) - set(old_ends))
    changed = sorted(key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key])
    if only_old or only_new:
        for key in only_old:
            print('only in the old netlist:', key)
        for key in only_new:
            print('only in the new netlist:', key)
        sys.exit('cone_diff: the endpoints differ, so the change is not a cone replacement')

    # New cone of every changed endpoint
    end_nets = []
    for name, pin, index in changed:
        if name == 'PORT':
            sys.exit(f'cone_diff: output port {pin} changed, which this script does not patch')
        end_nets.append(new.instances[name][1][pin][index])
    # Gates of the layout that compute a net of the new cone are reused as its inputs. They
    # are taken from the layout's own netlist, because repair and remapping in the flow change
    # what the synthesized gates compute, while the registers keep their names.
    layout = Design(*read_netlist(args.layout), library)
    for design in (old, new, layout):
        design.memo['scan_en'] = 0
    cuts = {}
    for net, (name, pin, index) in layout.driver.items():
        if name == 'PORT':
            continue
        master = layout.instances[name][0]
        if layout.is_leaf(master) or layout.is_buffer(master):
            continue
        value = layout.net_value(net)
        if value not in (0, MASK):
            cuts.setdefault(value, (name, pin))
    # A kept gate can't be resized in the layout, so a decoder that would fan out to many new
    # cells is copied with the cone instead.
    cone_cells, _ = new.cone(end_nets, {})
    cone_loads = {}
    for name in cone_cells:
        master, pins = new.instances[name]
        for pin, nets in pins.items():
            if new.direction(master, pin) != 'output':
                for net in nets:
                    cone_loads[net] = cone_loads.get(net, 0) + 1
    for net, count in cone_loads.items():
        if count > args.reuse_loads and net in new.driver and new.net_value(net) in cuts:
            del cuts[new.net_value(net)]
    cells, leaves = new.cone(end_nets, cuts)

    def source(net):
        value = new.net_value(net)
        if net in leaves and value in cuts and new.driver.get(net, ('PORT',))[0] != 'PORT':
            name, pin = cuts[value]
            return ('pin', name, pin)
        return leaf_source(new, net)

    def local(net):
        return args.prefix + re.sub(r'[^\w]', '_', net)

    with open(args.tcl, 'w') as out:
        out.write('# Generated by eco/cone_diff.py from the old and the new synthesized netlist\n')
        out.write('set eco_endpoints {\n')
        for (name, pin, index), net in zip(changed, end_nets):
            origin = source(net) if net in leaves else ('net', local(net))
            out.write(f'  {{{tcl_word(name)} {pin} {tcl_word(" ".join(origin))}}}\n')
        out.write('}\n')
        out.write('set eco_leaves {\n')
        for net in sorted(leaves):
            out.write(f'  {{{tcl_word(local(net))} {tcl_word(" ".join(source(net)))}}}\n')
        out.write('}\n')
        out.write('set eco_cells {\n')
        for name in cells:
            master, pins = new.instances[name]
            connections = ' '.join(f'{pin} {tcl_word(local(nets[0]))}' for pin, nets in sorted(pins.items()))
            out.write(f'  {{{tcl_word(local(name))} {master} {{{connections}}}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as out:
        out.write(f'endpoints compared: {len(new_ends)}\n')
        out.write(f'endpoints changed: {len(changed)}\n')
        for name, pin, index in changed:
            out.write(f'  {name}/{pin}\n')
        out.write(f'cone cells copied: {len(cells)}\n')
        reused = sum(1 for net in leaves if source(net)[1] in layout.instances
                     and not layout.is_leaf(layout.instances[source(net)[1]][0]))
        out.write(f'cone leaves: {len(leaves)}, of which gates of the layout: {reused}\n')
    print(open(args.report).read(), end='')


def leaf_source(design, net):
    if net in ("1'b0", "1'b1"):
        return ('const', net[-1])
    name, pin, index = design.driver[net]
    if name == 'PORT':
        return ('port', pin)
    master = design.instances[name][0]
    if master.startswith('sg13g2_tiehi'):
        return ('const', '1')
    if master.startswith('sg13g2_tielo'):
        return ('const', '0')
    width = len(design.instances[name][1][pin])
    if width > 1:
        return ('pin', name, f'{pin}[{width - 1 - index}]')
    return ('pin', name, pin)


if __name__ == '__main__':
    main()
