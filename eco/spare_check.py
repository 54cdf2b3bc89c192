#!/usr/bin/env python3
"""Register-level compare of gate netlists by random patterns, for the metal-only ECO.

changes:  which register inputs and output ports of the new synthesized netlist compute
          something other than in the old one, and which registers are new or gone.
          The ECO script must patch exactly these.
compare:  every register input and output port of the patched layout netlist against the
          new synthesized netlist. A used spare flop is compared under the name that the
          synthesized netlist gives its register (--rename LAYOUT=SYNTH).

Each register output, macro output and input port is a leaf with its own 4096 random bits,
scan_en is 0, and the gates are evaluated from their Liberty functions (eco/cone_diff.py).
A difference in any bit is a difference; equal signatures are no proof, which is the
sign-off's equiv check.
"""

import argparse
import re
import sys

from cone_diff import Design, leaf_pattern, read_liberty, read_netlist

# Inputs of a register that carry its function; clock and scan pins are the layout's own
DATA_PINS = ('D', 'RESET_B', 'SET_B')


def register_ends(design, rename):
    """Signature of each register data input and each output port, by a name common to both netlists."""
    ends = {}
    for name, (master, pins) in design.instances.items():
        cell = design.library[master]
        if not cell['sequential'] or master.startswith('RM_') or 'lgcp' in master:
            continue
        for pin in DATA_PINS:
            if pin in pins:
                ends[(rename.get(name, name), pin)] = design.net_value(pins[pin][0])
    for port, direction in design.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            ends[('PORT', port)] = design.net_value(port)
    return ends


def load(path, library, rename):
    ports, instances = read_netlist(path)
    design = Design(ports, instances, library)
    design.memo['scan_en'] = 0
    # A renamed register's output is the leaf of its synthesized name
    for layout_name, synth_name in rename.items():
        if layout_name not in instances:
            sys.exit(f'spare_check: {layout_name} is not in {path}')
        for net in instances[layout_name][1].get('Q', []):
            design.memo[net] = leaf_pattern(f'Q:{synth_name}:Q:0')
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['changes', 'compare'])
    parser.add_argument('--old', required=True, help='changes: old synthesized netlist; compare: patched layout netlist')
    parser.add_argument('--new', required=True, help='the new synthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--rename', action='append', default=[], help='LAYOUT=SYNTH register name')
    parser.add_argument('--expect', action='append', default=[],
                        help='changes: a register (regular expression) that must be among the changes')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    rename = dict(item.split('=', 1) for item in args.rename)
    old = load(args.old, library, rename)
    new = load(args.new, library, {})
    old_ends = register_ends(old, rename)
    new_ends = register_ends(new, {})

    only_old = sorted(set(old_ends) - set(new_ends))
    only_new = sorted(set(new_ends) - set(old_ends))
    changed = sorted(key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key])

    lines = [f'mode: {args.mode}',
             f'register inputs and ports compared: {len(set(old_ends) & set(new_ends))}']
    lines += [f'only in {args.old}: {name}/{pin}' for name, pin in only_old]
    lines += [f'only in {args.new}: {name}/{pin}' for name, pin in only_new]
    lines += [f'changed: {name}/{pin}' for name, pin in changed]
    failed = False
    if args.mode == 'compare':
        failed = bool(only_old or only_new or changed)
        lines.append('result: ' + ('DIFFERENT' if failed else 'EQUAL SIGNATURES'))
    else:
        touched = {name for name, _ in changed + only_new + only_old}
        for pattern in args.expect:
            if not any(re.fullmatch(pattern, name) for name in touched):
                lines.append(f'missing expected change: {pattern}')
                failed = True
        for name in sorted(touched):
            if not any(re.fullmatch(pattern, name) for pattern in args.expect):
                lines.append(f'unexpected change: {name}')
                failed = True
        lines.append('result: ' + ('UNEXPECTED' if failed else 'AS EXPECTED'))
    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
