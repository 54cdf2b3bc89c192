#!/usr/bin/env python3
"""Map the release 1.2 change onto spare cells of the routed release 1.1 layout.

The nets that the fix joins are found by function: each net of the layout netlist carries a
signature over 4096 random patterns (eco/cone_diff.py), and a tap is a net whose signature
equals that of a named expression of register outputs. Spare cells, the clock leaf, the scan
enable and the chain cut are found by place. The result is a list of pin connections for the
layout script, and the patched netlist is compared with the resynthesized one before any
layout work.
"""

import argparse
import re
import sys

from cone_diff import MASK, Design, leaf_pattern, read_liberty, read_netlist
from spare_check import register_ends

# Liberty's default_max_fanout for the cells of the kit
MAX_FANOUT = 8


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                places[match.group(1).replace('\\', '')] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def read_net_layers(path):
    """Routing layers of each net's wiring in the DEF."""
    layers = {}
    inside = False
    name = None
    for line in open(path):
        if line.startswith('NETS'):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*-\s+(\S+)', line)
        if match:
            name = match.group(1).replace('\\', '')
            layers[name] = set()
        if name is not None:
            layers[name].update(re.findall(r'\b(Metal\d|TopMetal\d)\b', line))
    return layers


# A net that the fix connects is routed again on Metal1 to Metal4 only, so a tap must not
# already have wiring above Metal4, or Metal5 would change.
HELD_LAYERS = {'Metal5', 'TopMetal1', 'TopMetal2'}


class Layout:

    def __init__(self, netlist, library, def_path):
        self.design = Design(*read_netlist(netlist), library)
        self.design.memo['scan_en'] = 0
        self.places = read_places(def_path)
        self.net_layers = read_net_layers(def_path)
        self.instances = self.design.instances
        self.library = library
        self.used = set()
        self.avoid = set()
        self.added_loads = {}

    def register(self, pattern):
        names = [name for name, (master, _) in self.instances.items()
                 if re.fullmatch(pattern, name) and self.library[master]['sequential']]
        if len(names) != 1:
            sys.exit(f'spare_map: {pattern} matches {names}')
        return names[0]

    def q(self, pattern):
        return leaf_pattern(f'Q:{self.register(pattern)}:Q:0')

    def pin_net(self, name, pin):
        return self.instances[name][1][pin][0]

    def loads(self, net):
        return [(name, pin) for name, pin, _ in self.design.loads.get(net, [])]

    def place_of_net(self, net):
        name = self.design.driver[net][0]
        return self.places[name]

    def low(self, net):
        return not (self.net_layers.get(net, set()) & HELD_LAYERS)

    def support(self, net):
        """Registers, macros and ports in a net's combinational fan-in."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            driver = self.design.driver.get(item)
            if driver is None or driver[0] == 'PORT':
                leaves.add(item)
                continue
            master, pins = self.instances[driver[0]]
            if self.design.is_leaf(master):
                leaves.add(driver[0])
                continue
            for pin, nets in pins.items():
                if self.design.direction(master, pin) != 'output':
                    stack.append(nets[0])
        return leaves

    def taps(self, value):
        return [net for net in self.design.driver
                if self.design.driver[net][0] != 'PORT' and not net.startswith('spare_')
                and self.design.net_value(net) == value]

    def span(self, net):
        """Half perimeter of a net's pins: what its routing again can disturb."""
        names = [self.design.driver[net][0]] + [name for name, _ in self.loads(net)]
        points = [self.places[name] for name in names if name in self.places]
        return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)

    def tap(self, value, near, what, support, extra=1):
        """Net of this value, with room for more loads, nearest the spare once its own span is
        counted, because the whole net is routed again. Its fan-in must lie within the given
        registers, since a gate that matches on every random pattern can still differ."""
        candidates = []
        for net in self.taps(value):
            if not self.support(net) <= support:
                continue
            count = len(self.loads(net)) + self.added_loads.get(net, 0) + extra
            if count <= MAX_FANOUT and self.low(net):
                x, y = self.place_of_net(net)
                candidates.append((abs(x - near[0]) + abs(y - near[1]) + self.span(net), net))
        if not candidates:
            sys.exit(f'spare_map: no net computes {what} with room for {extra} more loads')
        net = min(candidates)[1]
        self.added_loads[net] = self.added_loads.get(net, 0) + extra
        return net

    def groups(self):
        result = {}
        for name in self.instances:
            match = re.fullmatch(r'spare_(\d+)_(flop_)?\d+', name)
            if match:
                result.setdefault(int(match.group(1)), []).append(name)
        return result

    def free_spare(self, master, near):
        best = None
        for group, names in self.groups().items():
            for name in names:
                if self.instances[name][0] != master or name in self.used:
                    continue
                x, y = self.places[name]
                distance = abs(x - near[0]) + abs(y - near[1])
                if best is None or distance < best[0]:
                    best = (distance, name)
        if best is None:
            sys.exit(f'spare_map: no free {master}')
        self.used.add(best[1])
        return best[1]

    def group_spares(self, group, masters):
        """Free spares of one group, one for each master listed."""
        chosen = []
        for master in masters:
            names = [name for name in self.groups()[group]
                     if self.instances[name][0] == master and name not in self.used | self.avoid]
            if not names:
                sys.exit(f'spare_map: group {group} has no free {master}')
            self.used.add(sorted(names)[0])
            chosen.append(sorted(names)[0])
        return chosen

    def ties_low(self, group):
        """A used spare leaves its group's tie nets, which are then routed again, so those nets
        must have no wiring above Metal4 either."""
        return all(self.low(f'spare_{group}_{level}') for level in ('low', 'high'))

    def nearest_group(self, near):
        best = None
        for group, names in self.groups().items():
            if not self.ties_low(group):
                continue
            x, y = self.places[names[0]]
            distance = abs(x - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, group)
        return best[1]

    def cone_cells(self, net, depth):
        cells = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = self.design.driver.get(item)
                if driver is None or driver[0] == 'PORT':
                    continue
                name = driver[0]
                master, pins = self.instances[name]
                if self.design.is_leaf(master):
                    continue
                cells.add(name)
                for pin, nets in pins.items():
                    if self.design.direction(master, pin) == 'input':
                        following.extend(nets)
            frontier = following
        return cells


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def clock_root(layout, net):
    """First net above a clock leaf that no clock buffer drives."""
    while True:
        name = layout.design.driver[net][0]
        if name == 'PORT':
            return net
        master = layout.instances[name][0]
        if not re.match(r'sg13g2_(buf|inv)_\d+$', master):
            return net
        net = layout.instances[name][1]['A'][0]


def clock_domain(layout, net):
    """Clock above the leaf's buffers and clock gates: the output of its controller's multiplexer."""
    while True:
        name = layout.design.driver[net][0]
        if name == 'PORT':
            return net
        master, pins = layout.instances[name]
        if re.match(r'sg13g2_(buf|inv)_\d+$', master):
            net = pins['A'][0]
        elif 'gcp' in master:
            net = pins['CLK'][0]
        else:
            return net


def scan_successor(layout, net):
    """Flop whose scan input the net reaches through buffers and inverters, if any."""
    frontier = [net]
    found = []
    while frontier:
        item = frontier.pop()
        for name, pin in layout.loads(item):
            master = layout.instances[name][0]
            if pin == 'SCD':
                found.append(name)
            elif re.match(r'sg13g2_(buf|inv|dlygate\w+)_\d+$', master):
                frontier.append(layout.pin_net(name, 'Y' if 'inv' in master else 'X'))
    if len(found) > 1:
        sys.exit(f'spare_map: net {net} reaches {len(found)} scan inputs')
    return found[0] if found else None


def trace_chains(layout):
    """Scan chains from scan_in[k], as lists of flop names."""
    chains = {}
    for port in sorted(layout.design.ports):
        match = re.fullmatch(r'scan_in\[(\d+)\]', port)
        if not match:
            continue
        flops = []
        name = scan_successor(layout, port)
        while name is not None:
            flops.append(name)
            name = scan_successor(layout, layout.pin_net(name, 'Q'))
        chains[int(match.group(1))] = flops
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='netlist of the routed release 1.1 layout')
    parser.add_argument('--def', dest='def_path', required=True, help='its DEF, for the places')
    parser.add_argument('--new', required=True, help='the resynthesized patched netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--edits', required=True, help='connections for the layout script (Tcl)')
    parser.add_argument('--report', required=True)
    parser.add_argument('--avoid', nargs='*', default=[],
                        help='spare cells whose pins the held wiring shuts in, as the router found')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = Layout(args.layout, library, args.def_path)
    layout.avoid = set(args.avoid)
    report = []

    # Register outputs that the fix reads
    core_reset = layout.q(r'u_rst_core\.u_sync\.stage2\$.*')
    bus_write = layout.q(r'u_ring\.bus_write\$.*')
    access = layout.q(r'u_ring\.access\$.*')
    commit_pending = layout.q(r'u_sched\.u_table\.commit_pending\$.*')
    bus_data_0 = layout.q(r'u_ring\.bus_data\[0\]\$.*')
    bus_data_1 = layout.q(r'u_ring\.bus_data\[1\]\$.*')
    address = [layout.q(rf'u_ring\.bus_address\[{bit}\]\$.*') for bit in range(8)]

    # The registers behind them, which bound a tapped net's fan-in
    core_flop = {layout.register(r'u_rst_core\.u_sync\.stage2\$.*')}
    strobe_support = core_flop | {layout.register(pattern) for pattern in (
        r'u_ring\.bus_write\$.*', r'u_ring\.access\$.*', r'u_sched\.u_table\.commit_pending\$.*')}
    address_support = {layout.register(rf'u_ring\.bus_address\[{bit}\]\$.*') for bit in range(8)}

    def address_is(value):
        result = MASK
        for bit in range(8):
            result &= address[bit] if (value >> bit) & 1 else ~address[bit] & MASK
        return result

    write_strobe = access & bus_write & ~core_reset & ~commit_pending & MASK
    edits = []
    new_nets = []

    def connect(name, pin, net):
        edits.append((name, pin, net))

    # Read held in reset: the hold of a write in reset or during a pending copy, extended to
    # every read in reset
    access_flop = layout.register(r'u_ring\.access\$.*')
    acknowledge_flop = layout.register(r'u_ring\.acknowledge\$.*')
    hold = ~(bus_write & (core_reset | commit_pending)) & MASK
    next_state_cells = (layout.cone_cells(layout.pin_net(access_flop, 'D'), 3)
                        | layout.cone_cells(layout.pin_net(acknowledge_flop, 'D'), 3))
    hold_pins = []
    for name in sorted(next_state_cells):
        master, pins = layout.instances[name]
        for pin, nets in pins.items():
            # Synthesis may fold access into the hold, which matters only while access is 1, so
            # the pin must also be on the gate that forms the done term
            value = layout.design.net_value(nets[0])
            outputs = [layout.design.net_value(out[0]) for out_pin, out in pins.items()
                       if layout.design.direction(master, out_pin) == 'output']
            done = access & hold & MASK
            if (layout.design.direction(master, pin) == 'input' and value & access == hold & access
                    and (done in outputs or ~done & MASK in outputs)):
                hold_pins.append((name, pin, nets[0]))
    # core_rst itself, from the reset flop or a buffer of it, since the random patterns cannot
    # tell it from a gate that differs from it only on rare inputs
    def reset_tap(near):
        candidates = []
        nets = [layout.pin_net(layout.register(r'u_rst_core\.u_sync\.stage2\$.*'), 'Q')]
        while nets:
            net = nets.pop()
            count = len(layout.loads(net)) + layout.added_loads.get(net, 0) + 1
            if count <= MAX_FANOUT and layout.low(net):
                x, y = layout.place_of_net(net)
                candidates.append((abs(x - near[0]) + abs(y - near[1]) + layout.span(net), net))
            for name, pin in layout.loads(net):
                master, pins = layout.instances[name]
                if re.match(r'sg13g2_buf_\d+$', master):
                    nets.append(pins['X'][0])
        if not candidates:
            sys.exit('spare_map: no buffer of core_rst has room for another load')
        net = min(candidates)[1]
        layout.added_loads[net] = layout.added_loads.get(net, 0) + 1
        return net

    # Either the hold is one net, which a mux turns off in reset (A1 stays on the group's
    # tie-low), or it sits inside the gate of the done term, whose output the mux then forces
    # off in reset instead
    done = access & hold & MASK
    if hold_pins and len({net for _, _, net in hold_pins}) == 1:
        hold_net = hold_pins[0][2]
        moved = hold_pins
        group = layout.nearest_group(layout.place_of_net(hold_net))
        (hold_mux,) = layout.group_spares(group, ['sg13g2_mux2_1'])
    else:
        done_nets = set()
        for name in next_state_cells:
            master, pins = layout.instances[name]
            if re.match(r'sg13g2_(buf|inv)_\d+$', master):
                continue
            for pin, nets in pins.items():
                if (layout.design.direction(master, pin) == 'output'
                        and layout.design.net_value(nets[0]) in (done, ~done & MASK)):
                    done_nets.add(nets[0])
        if len(done_nets) != 1:
            sys.exit(f'spare_map: neither one hold net {hold_pins} nor one done net {sorted(done_nets)}')
        hold_net = done_nets.pop()
        moved = [(name, pin, hold_net) for name, pin in layout.loads(hold_net)]
        group = layout.nearest_group(layout.place_of_net(hold_net))
        (hold_mux,) = layout.group_spares(group, ['sg13g2_mux2_1'])
        if layout.design.net_value(hold_net) == ~done & MASK:
            connect(hold_mux, 'A1', f'spare_{group}_high')
    layout.added_loads[hold_net] = 1 - len(moved)
    connect(hold_mux, 'A0', hold_net)
    connect(hold_mux, 'S', reset_tap(layout.places[hold_mux]))
    connect(hold_mux, 'X', 'eco2_read_hold')
    new_nets.append('eco2_read_hold')
    for name, pin, _ in moved:
        connect(name, pin, 'eco2_read_hold')
    report.append(f'read hold: {hold_mux} (group {group}) on {hold_net}, moves {len(moved)} pins: '
                  + ' '.join(f'{name}/{pin}' for name, pin, _ in moved))

    # RESET_SEEN clear: the ERR_CTRL write strobe and decode of the overflow clear, with bus_data[1]
    overflow_clear = write_strobe & address_is(0x07) & bus_data_0
    clear_gates = [net for net in layout.taps(~overflow_clear & MASK)]
    if len(clear_gates) != 1:
        sys.exit(f'spare_map: the overflow clear is not one gate: {clear_gates}')
    clear_name = layout.design.driver[clear_gates[0]][0]
    clear_master, clear_pins = layout.instances[clear_name]
    if not clear_master.startswith('sg13g2_nand4'):
        sys.exit(f'spare_map: the overflow clear is a {clear_master}, not a NAND4')
    factors = [nets[0] for pin, nets in sorted(clear_pins.items())
               if layout.design.direction(clear_master, pin) == 'input'
               and layout.design.net_value(nets[0]) != bus_data_0]
    strobe = [net for net in factors if layout.design.net_value(net) == write_strobe]
    decode = [net for net in factors if net not in strobe]
    if len(strobe) != 1 or len(decode) != 2:
        sys.exit(f'spare_map: the overflow clear has no strobe and two decode inputs: {factors}')
    near = centre([layout.place_of_net(net) for net in factors])
    group = layout.nearest_group(near)
    clear_nand, keep_gate, seen_nand = layout.group_spares(
        group, ['sg13g2_nand3_1', 'sg13g2_o21ai_1', 'sg13g2_nand2_1'])
    # The clear is the AND of the strobe, both decode halves and bus_data[1]: three go into the
    # NAND3, and the fourth joins the O21AI inverted, from the first factor that has such a net.
    factor_values = [('the write strobe', write_strobe, strobe_support),
                     ('an ERR_CTRL decode half', layout.design.net_value(decode[0]), layout.support(decode[0])),
                     ('an ERR_CTRL decode half', layout.design.net_value(decode[1]), layout.support(decode[1])),
                     ('bus_data[1]', bus_data_1, {layout.register(r'u_ring\.bus_data\[1\]\$.*')})]
    inverted = None
    for index, (_, value, support) in enumerate(reversed(factor_values)):
        index = len(factor_values) - 1 - index
        candidates = [tap for tap in layout.taps(~value & MASK)
                      if layout.low(tap) and len(layout.loads(tap)) < MAX_FANOUT
                      and layout.support(tap) <= support]
        if candidates:
            inverted = index
            break
    if inverted is None:
        sys.exit('spare_map: no factor of the clear has an inverted net to tap')
    others = [entry for index, entry in enumerate(factor_values) if index != inverted]
    for pin, (what, value, support) in zip(['A', 'B', 'C'], others):
        connect(clear_nand, pin, layout.tap(value, layout.places[clear_nand], what, support))
    connect(clear_nand, 'Y', 'eco2_clear_n')
    connect(keep_gate, 'A1', 'eco2_clear_n')
    connect(keep_gate, 'A2', layout.tap(~factor_values[inverted][1] & MASK, layout.places[keep_gate],
                                        factor_values[inverted][0] + ' inverted', factor_values[inverted][2]))
    connect(keep_gate, 'B1', 'eco2_reset_seen')
    connect(keep_gate, 'Y', 'eco2_seen_kept_n')
    connect(seen_nand, 'A', 'eco2_seen_kept_n')
    connect(seen_nand, 'B', layout.tap(~core_reset & MASK, layout.places[seen_nand], 'core_rst inverted', core_flop))
    connect(seen_nand, 'Y', 'eco2_seen_next')
    new_nets += ['eco2_clear_n', 'eco2_seen_kept_n', 'eco2_seen_next']
    report.append(f'RESET_SEEN next state: group {group}: {clear_nand} {keep_gate} {seen_nand}')

    # RESET_SEEN flop on a clock leaf of the ring node's core side, with room for one more sink,
    # nearest both that leaf and its next-state gate, since its D wire is a core-cycle path
    root = clock_root(layout, layout.pin_net(access_flop, 'CLK'))
    leaves = set()
    for name, (master, pins) in layout.instances.items():
        if name.startswith('u_ring.') and library[master]['sequential'] and 'CLK' in pins:
            net = pins['CLK'][0]
            if clock_root(layout, net) == root and len(layout.loads(net)) < MAX_FANOUT and layout.low(net):
                leaves.add(net)
    best = None
    sx, sy = layout.places[seen_nand]
    for net in sorted(leaves):
        x, y = layout.place_of_net(net)
        for group, names in layout.groups().items():
            if not layout.ties_low(group):
                continue
            for name in names:
                if layout.instances[name][0] == 'sg13g2_sdfrbpq_1' and name not in layout.used | layout.avoid:
                    fx, fy = layout.places[name]
                    distance = abs(fx - x) + abs(fy - y) + abs(fx - sx) + abs(fy - sy)
                    if best is None or distance < best[0]:
                        best = (distance, net, name)
    if best is None:
        sys.exit('spare_map: no clock leaf of the ring node has room for another sink')
    _, leaf, seen_flop = best
    layout.used.add(seen_flop)
    connect(seen_flop, 'CLK', leaf)
    connect(seen_flop, 'D', 'eco2_seen_next')
    connect(seen_flop, 'Q', 'eco2_reset_seen')
    new_nets.append('eco2_reset_seen')
    report.append(f'RESET_SEEN flop: {seen_flop} on {leaf} ({len(layout.loads(leaf))} sinks before), '
                  f'{best[0]:.0f} um from its clock driver and next-state gate together')

    # Scan enable from the nearest buffer with room on the test-mode gate's tree
    flop_place = layout.places[seen_flop]
    gate = next(name for name in layout.instances if name.startswith('u_scan_enable'))
    gate_net = layout.instances[gate][1]['X'][0]
    enables = []
    for name, (master, pins) in layout.instances.items():
        if 'SCE' in pins and not name.startswith('spare_'):
            net = pins['SCE'][0]
            source = net
            inverted = False
            while source in layout.design.driver and layout.design.driver[source][0] != 'PORT':
                driver = layout.design.driver[source][0]
                kind = re.match(r'sg13g2_(buf|inv)_\d+$', layout.instances[driver][0])
                if not kind:
                    break
                inverted ^= kind.group(1) == 'inv'
                source = layout.instances[driver][1]['A'][0]
            if source == gate_net and not inverted and len(layout.loads(net)) < MAX_FANOUT and layout.low(net):
                x, y = layout.place_of_net(net)
                enables.append((abs(x - flop_place[0]) + abs(y - flop_place[1]), net))
    enable = min(enables)[1]
    connect(seen_flop, 'SCE', enable)
    report.append(f'scan enable: {enable}')

    # Chain cut between the two neighbouring flops that lie nearest, in the last of the shortest
    # core chains, so that the longer chains come last as in a fresh stitch, which the
    # testbench's scan test expects
    chains = trace_chains(layout)
    domain = clock_domain(layout, layout.pin_net(access_flop, 'CLK'))
    core_chains = {index: flops for index, flops in chains.items()
                   if all(clock_domain(layout, layout.pin_net(flop, 'CLK')) == domain for flop in flops)}
    shortest = min(len(flops) for flops in core_chains.values())
    target = max(index for index, flops in core_chains.items() if len(flops) == shortest)
    best = None
    for index, flops in core_chains.items():
        if index != target:
            continue
        for before, after in zip(flops, flops[1:]):
            if not layout.low(layout.pin_net(before, 'Q')):
                continue
            (bx, by), (ax, ay) = layout.places[before], layout.places[after]
            distance = abs(bx - flop_place[0]) + abs(by - flop_place[1]) + abs(ax - flop_place[0]) + abs(ay - flop_place[1])
            if best is None or distance < best[0]:
                best = (distance, index, before, after)
    _, chain, before, after = best
    connect(seen_flop, 'SCD', layout.pin_net(before, 'Q'))
    connect(after, 'SCD', 'eco2_reset_seen')
    lengths = {index: len(flops) + (1 if index == chain else 0) for index, flops in chains.items()}
    core_lengths = [lengths[index] for index in core_chains]
    if max(core_lengths) - min(core_lengths) > 1:
        sys.exit(f'spare_map: core chains unbalanced: {core_lengths}')
    report.append(f'chain {chain}: {seen_flop} between {before} and {after}')
    for index in sorted(chains):
        flops = list(chains[index])
        if index == chain:
            flops.insert(flops.index(after), seen_flop)
        report.append(f'Scan: chain {index}, {len(flops)} flops, from {flops[0]} to {flops[-1]}')

    # STATUS bit 14: RESET_SEEN into the holding register when STATUS is read
    # The holding flop's next state is an O21AI, and the read path, the block's worst setup
    # path, enters it on one pin. RESET_SEEN joins on the pins that carry the hold of the old
    # value, so the read path gains no stage. Synthesis builds it in one of two ways:
    # - read path on B1, (~holding[14], load) on the OR side: a mux feeds both OR inputs with
    #   ~holding[14] when there is no load, and with the NAND3 of load, STATUS select and
    #   RESET_SEEN when there is;
    # - read path and ~load on the OR side, the NAND of holding[14] and ~load on B1: a mux feeds
    #   B1 with that NAND when there is no load, and with the NAND2 of STATUS select and
    #   RESET_SEEN when there is.
    holding_flop = layout.register(r'u_ring\.holding\[14\]\$.*')
    holding = layout.q(r'u_ring\.holding\[14\]\$.*')
    load = access & ~bus_write & MASK
    status_select = address_is(0x01) & ~core_reset & MASK
    next_gate = layout.design.driver[layout.pin_net(holding_flop, 'D')][0]
    next_master, next_pins = layout.instances[next_gate]
    if not next_master.startswith('sg13g2_o21ai'):
        sys.exit(f'spare_map: the holding bit 14 next state is a {next_master}, not an O21AI')
    or_side = {pin: next_pins[pin][0] for pin in ('A1', 'A2')}
    kept_net = [net for net in or_side.values() if layout.design.net_value(net) == ~holding & MASK]
    load_net = [net for net in or_side.values() if layout.design.net_value(net) == load]
    unload_net = [net for net in or_side.values() if layout.design.net_value(net) == ~load & MASK]
    hold_b = layout.design.net_value(next_pins['B1'][0]) == ~(holding & ~load) & MASK
    near = layout.places[next_gate]
    group = layout.nearest_group(near)
    if len(kept_net) == 1 and len(load_net) == 1:
        status_nand, status_mux = layout.group_spares(group, ['sg13g2_nand3_1', 'sg13g2_mux2_1'])
        layout.added_loads[load_net[0]] = layout.added_loads.get(load_net[0], 0) + 1
        connect(status_nand, 'A', load_net[0])
        connect(status_nand, 'B', layout.tap(status_select, layout.places[status_nand], 'the STATUS select', address_support | core_flop))
        connect(status_nand, 'C', 'eco2_reset_seen')
        connect(status_nand, 'Y', 'eco2_status_seen_n')
        connect(status_mux, 'S', load_net[0])
        connect(status_mux, 'A0', kept_net[0])
        connect(status_mux, 'A1', 'eco2_status_seen_n')
        connect(status_mux, 'X', 'eco2_holding_14_kept')
        connect(next_gate, 'A1', 'eco2_holding_14_kept')
        connect(next_gate, 'A2', 'eco2_holding_14_kept')
        pins_moved = 'A1 and A2'
    elif len(unload_net) == 1 and hold_b:
        status_nand, status_mux = layout.group_spares(group, ['sg13g2_nand2_1', 'sg13g2_mux2_1'])
        layout.added_loads[unload_net[0]] = layout.added_loads.get(unload_net[0], 0) + 1
        connect(status_nand, 'A', layout.tap(status_select, layout.places[status_nand], 'the STATUS select', address_support | core_flop))
        connect(status_nand, 'B', 'eco2_reset_seen')
        connect(status_nand, 'Y', 'eco2_status_seen_n')
        connect(status_mux, 'S', unload_net[0])
        connect(status_mux, 'A0', 'eco2_status_seen_n')
        connect(status_mux, 'A1', next_pins['B1'][0])
        connect(status_mux, 'X', 'eco2_holding_14_kept')
        connect(next_gate, 'B1', 'eco2_holding_14_kept')
        pins_moved = 'B1'
    else:
        sys.exit('spare_map: the holding bit 14 next state is an O21AI of neither known form')
    new_nets += ['eco2_status_seen_n', 'eco2_holding_14_kept']
    report.append(f'STATUS bit 14: group {group}: {status_nand} {status_mux} into {next_gate} {pins_moved}')

    # Apply to the netlist and compare with the resynthesized one
    for name, pin, net in edits:
        layout.instances[name][1][pin] = [net]
    patched = Design(layout.design.ports, layout.instances, library)
    patched.memo['scan_en'] = 0
    new = Design(*read_netlist(args.new), library)
    new.memo['scan_en'] = 0
    seen_register = [name for name in new.instances if re.fullmatch(r'u_ring\.reset_seen\$.*', name)]
    if len(seen_register) != 1:
        sys.exit(f'spare_map: the resynthesized netlist has {seen_register} for reset_seen')
    patched.memo['eco2_reset_seen'] = leaf_pattern(f'Q:{seen_register[0]}:Q:0')
    rename = {seen_flop: seen_register[0]}
    old_ends = register_ends(patched, rename)
    new_ends = register_ends(new, {})
    spare_ends = {key for key in old_ends if key[0].startswith('spare_')}
    differ = sorted(key for key in set(old_ends) | set(new_ends)
                    if key not in spare_ends and old_ends.get(key) != new_ends.get(key))
    report.append(f'register inputs and ports compared with the resynthesized netlist: {len(new_ends)}')
    for name, pin in differ:
        report.append(f'different: {name}/{pin}')

    touched = sorted({net for _, _, net in edits})
    high = [net for net in touched if net not in new_nets and not layout.low(net)]
    if high:
        sys.exit(f'spare_map: these nets have wiring above Metal4: {high}')
    report.append(f'spare cells used: {len(layout.used)}')
    report.append(f'nets connected: {len(touched)} ({len(new_nets)} new)')
    with open(args.edits, 'w') as out:
        out.write('# Generated by eco/spare_map.py from the release 1.1 layout netlist\n')
        out.write('set eco_spares {' + ' '.join(sorted(layout.used)) + '}\n')
        out.write('set eco_new_nets {' + ' '.join(new_nets) + '}\n')
        out.write('set eco_seen_flop ' + seen_flop + '\n')
        out.write('set eco_edits {\n')
        for name, pin, net in edits:
            out.write(f'  {{{{{name}}} {pin} {{{net}}}}}\n')
        out.write('}\n')
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    if differ:
        sys.exit('spare_map: the patched netlist differs from the resynthesized one')


if __name__ == '__main__':
    main()
