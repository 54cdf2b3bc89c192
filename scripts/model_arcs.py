#!/usr/bin/env python3
"""Worst arc of each port group in a block timing model (Liberty), at the table's first entry.

Usage: model_arcs.py VIEW.lib [VIEW.lib ...]

For every input group the setup and hold constraints against its clock, for every output
group the clock-to-output delay, each at the smallest slew and load of its table (the first
value), the worst over the group's pins and over rise and fall. Groups are the port name up to
its first underscore (cmd, servo, fmt, disp, link, ring), with cmd_ready, disp_req and the
link inputs apart. It stops on a view whose groups it cannot find.
"""
import re
import sys

GROUPS = [
    ("cmd_ready", r"cmd_ready$"),
    ("disp_req", r"disp_req$"),
    ("cmd", r"cmd_"),
    ("servo", r"servo_"),
    ("fmt", r"fmt_"),
    ("disp", r"disp_"),
    ("link", r"link_"),
    ("ring", r"ring_"),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    return None


def first_value(block):
    m = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)', block)
    if not m:
        raise SystemExit("model_arcs: a table without values")
    return float(m.group(1))


def arcs(path):
    text = open(path).read()
    worst = {}
    pins = list(re.finditer(r'\n    pin\("?([^")]+)"?\)\s*\{', text))
    if not pins:
        raise SystemExit(f"model_arcs: no pins in {path}")
    for i, m in enumerate(pins):
        pin = m.group(1)
        group = group_of(pin)
        if group is None:
            continue
        end = pins[i + 1].start() if i + 1 < len(pins) else len(text)
        body = text[m.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        for t in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            arc = t.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else "combinational"
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                label = (group + " inputs" if group == "link" else group) + " " + kind.split("_")[0]
                tables = re.findall(r"(?:rise|fall)_constraint\([^)]*\)\s*\{[^}]*\}", arc)
            elif direction == "output" and kind == "rising_edge":
                label = group + " clock to output"
                tables = re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*\}", arc)
            else:
                continue
            if not tables:
                raise SystemExit(f"model_arcs: {pin} {kind} has no table")
            value = max(first_value(b) for b in tables)
            if label not in worst or value > worst[label][0]:
                worst[label] = (value, pin)
    if not worst:
        raise SystemExit(f"model_arcs: no arcs found in {path}")
    return worst


results = [arcs(p) for p in sys.argv[1:]]
if not results:
    raise SystemExit(__doc__)
labels = sorted(set().union(*results))
print("%-28s" % "arc" + "".join("%22s" % p.split("/")[-2] for p in sys.argv[1:]))
for label in labels:
    cells = []
    for r in results:
        cells.append("%10.3f %-11s" % (r[label][0], r[label][1][:11]) if label in r else "%22s" % "-")
    print("%-28s" % label + "".join(cells))
