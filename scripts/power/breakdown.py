#!/usr/bin/env python3
# usage: breakdown.py POWER_DIR NETLIST OUT_DIR [--monitor DIR]

import argparse
import collections
import json
import os
import re
import statistics
import sys

# Register groups by instance name, the first match wins. A label's {0} takes the rule's first
# capture, and a group whose registers sit on several clocks is split by clock later.
GROUP_RULES = [
    (r"^u_sched\.u_window\.g_entry\[\d+\]\.entry\[", "window_entries"),
    (r"^u_sched\.u_window\.", "window_valid"),
    (r"^u_sched\.u_table\.shadow_", "table_shadow"),
    (r"^u_sched\.u_table\.(?:active_\w+|settle|head_switch)\[", "table_active"),
    (r"^u_sched\.u_table\.segment_", "table_lookup"),
    (r"^u_sched\.u_table\.commit_pending", "table_commit"),
    (r"^u_sched\.g_lane\[(\d+)\]\.", "lane{0}"),
    (r"^u_sched\.u_(\w+)\.", "{0}"),
    (r"^u_stage\.", "stage"),
    (r"^u_frames\.", "frames"),
    (r"^u_ring\.", "ring"),
    (r"^u_link_fifo\.", "link_fifo"),
    (r"^u_link_tx\.", "link_tx"),
    (r"^u_occ_(\w+?)\.", "occ_{0}"),
    (r"^u_rst_", "reset_sync"),
    (r"^spare_", "spares"),
    (r"^u_(\w+?)\.", "{0}"),
]

# instances added by the layout, by name prefix
LAYOUT_PREFIXES = ["rebuffer", "hold", "load_slew", "fanout", "max_cap", "max_length", "wire", "split",
                   "clone", "remap", "input", "output", "port_buffer_stitch", "scan_out_buffer"]

# The clock controllers pass the free clock in functional mode, so their gates do not make a
# register group gated.
CONTROLLER = re.compile(r"^u_occ_")

PHYSICAL = re.compile(r"fill|decap|antenna|tap", re.IGNORECASE)
BUFFER = re.compile(r"_(buf|inv|dlygate\w*)_\d+$")
DELAY = re.compile(r"_dlygate")
MUX = re.compile(r"_mux2_\d+$")
TIE = re.compile(r"_tie(hi|lo)$")
OTHER = "other (not a clock pin)"

LEGEND = """\
Which figures are measured
Sign-off measured the power of every instance (instances.tsv) and the switching activity it used
(activity.tcl). The unit and class tables, the power of each leaf buffer, and flop_mw, sram_mw
and gate_mw in groups.tsv are sums of those rows, so they are measured too. The leaf shares are
derived. Each clkbuf_leaf buffer's power is split over the clock pins it drives in proportion to
their Liberty pin capacitance, and a gate's share passes on to the registers behind it. The
buffer's wire load is shared the same way, since the netlist gives no wire lengths. total_mw
includes the leaf share and is derived as well. Enable rates (GCLK over CLK transitions), clock
fractions and Q toggle rates are derived from the measured activity. Load rates, condition rates
and rtl_enable_rate were measured separately, by the RTL monitor on the same testbench run."""


def sig(value):
    if value is None:
        return ""
    return f"{value:.3g}"


def milli(value):
    return sig(value * 1e3)


def fail(message):
    sys.exit(f"breakdown: FAIL: {message}")


# inputs

def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
            rows.append(row)
    return rows


def liberty_paths(power_dir):
    # sign-off's power script names the typical-corner libraries it read
    paths = []
    script = os.path.join(power_dir, "power.tcl")
    if os.path.exists(script):
        found = re.search(r"set ::so::libs \[list (.*?)\]\s*$", open(script).read(), re.MULTILINE)
        if found:
            paths = re.findall(r'"([^"]+)"', found.group(1))
    paths += [os.path.join(power_dir, name) for name in sorted(os.listdir(power_dir)) if name.endswith(".lib")]
    unique = []
    for path in paths:
        if path not in unique and os.path.exists(path):
            unique.append(path)
    return unique


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^{};]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "ff": False, "gate": False, "memory": False})
                elif cell is not None and group in ("ff", "ff_bank"):
                    cell["ff"] = True
                elif cell is not None and group == "memory":
                    cell["memory"] = True
                elif cell is not None and group in ("pin", "bus") and pin is None:
                    pin = cell["pins"].setdefault(name, {"direction": None, "capacitance": None, "clock": False})
            elif match.group(0) == "}":
                if stack:
                    group = stack.pop()
                    if group in ("pin", "bus") and not any(g in ("pin", "bus") for g in stack):
                        pin = None
                    elif group == "cell":
                        cell = None
            elif cell is not None:
                value = value.strip()
                if attribute == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and attribute == "direction":
                    pin["direction"] = value
                elif pin is not None and attribute == "capacitance" and pin["capacitance"] is None:
                    pin["capacitance"] = float(value)
                elif pin is not None and attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    pin["clock"] = True
    return cells


def scan_connection(text, start):
    # Escaped names run to the next white space and may hold brackets and parentheses.
    depth = 1
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return text[start:index]
        index += 1
    raise ValueError("unbalanced connection")


NET_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def nets_of(expression):
    return [token.lstrip("\\").replace(" ", "") for token in NET_TOKEN.findall(expression) if "'" not in token]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "output", "inout", "assign", "supply0", "supply1"):
            continue
        if head == "input":
            width = re.match(r"^input\s*(?:\[(\d+):(\d+)\])?", statement)
            for name in nets_of(statement[width.end():]):
                inputs.add(name)
                if width.group(1):
                    low, high = sorted((int(width.group(1)), int(width.group(2))))
                    inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\(", statement)
        if not match:
            continue
        body = statement[match.end():]
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
            if pin_match.start() > 0 and body[pin_match.start() - 1] not in " \t\n,(":
                continue
            try:
                pins[pin_match.group(1)] = nets_of(scan_connection(body, pin_match.end()))
            except ValueError:
                continue
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, inputs


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def read_tsv(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join("" if value is None else str(value) for value in row) + "\n")


# names

def group_of(name):
    for pattern, label in GROUP_RULES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "other"


def unit_of(name, cell, info):
    if PHYSICAL.search(cell) or re.match(r"^(FILLER|TAP|ANTENNA|PHY)_", name):
        return "physical (fill, antenna, taps)", "physical"
    if name.startswith("clkbuf"):
        return "clock tree buffers (clkbuf*)", "clock"
    if CONTROLLER.match(name):
        return name.split(".")[0], "clock controller"
    if info and info["gate"]:
        return "clock gates and copies", "clock"
    if name.startswith("spare_"):
        return "spares", "spare"
    prefix = re.match(r"^([a-z_]+?)_?\d+$", name)
    if prefix and prefix.group(1) in LAYOUT_PREFIXES:
        return f"layout: {prefix.group(1)}", "layout"
    match = re.match(r"^u_sched\.(g_lane\[\d+\]\.u_lane|[^.\[]+)", name)
    if match:
        return f"u_sched.{match.group(1)}", "design"
    match = re.match(r"^(u_[^.\[$]+)", name)
    if match:
        return match.group(1), "design"
    if re.match(r"^_\d+_$", name):
        return "synthesis logic (unnamed)", "logic"
    return re.sub(r"\d+", "N", name), "other"


def logical_gate(name, gate_names):
    match = re.match(r"^(.*)_\d+$", name)
    if match and match.group(1) in gate_names:
        return match.group(1)
    return name


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# clock network

class ClockNetwork:
    def __init__(self, instances, inputs, cells):
        self.instances = instances
        self.inputs = inputs
        self.cells = cells
        self.driver = {name: (None, name) for name in inputs}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.direction(cell, pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        self.traced = {}
        self.buffers = set()

    def direction(self, cell, pin):
        info = self.cells.get(cell)
        if info and pin in info["pins"] and info["pins"][pin]["direction"]:
            return info["pins"][pin]["direction"]
        return "output" if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "ZN") else "input"

    def info(self, name):
        return self.cells.get(self.instances[name][0])

    def clock_pin(self, name):
        cell, pins = self.instances[name]
        info = self.cells.get(cell)
        if info:
            for pin, attributes in info["pins"].items():
                if attributes["clock"] and pin in pins:
                    return pin
        return next((pin for pin in ("CLK", "A_CLK", "CLK_N") if pin in pins), None)

    def is_clock_pin(self, name, pin):
        info = self.info(name)
        if info and pin in info["pins"]:
            return info["pins"][pin]["clock"]
        return pin in ("CLK", "A_CLK", "B_CLK", "CLK_N")

    def capacitance(self, name, pin):
        info = self.info(name)
        if info and pin in info["pins"]:
            return info["pins"][pin]["capacitance"]
        return None

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def output(self, name):
        cell, pins = self.instances[name]
        return next((self.net(name, pin) for pin in pins if self.direction(cell, pin) == "output"), None)

    def trace(self, net):
        # Walks up to the clock port through buffers, gates and the controllers' muxes. The mux is
        # followed on A1, the functional clock. Any other driver, such as the tie cell of a spare
        # flop, leaves the pin unclocked.
        if net in self.traced:
            return self.traced[net]
        path = []
        gates = []
        root = "unclocked"
        current = net
        while current is not None and len(path) + len(gates) < 200:
            name, pin = self.driver.get(current, (None, None))
            if name is None:
                root = pin if pin in self.inputs else "unclocked"
                break
            cell = self.instances[name][0]
            info = self.cells.get(cell)
            if info and info["gate"]:
                gates.append(name)
                current = self.net(name, self.clock_pin(name))
            elif BUFFER.search(cell):
                path.append(name)
                current = next((self.net(name, p) for p in self.instances[name][1]
                                if self.direction(cell, p) != "output"), None)
            elif MUX.search(cell):
                path.append(name)
                current = self.net(name, "A1")
            else:
                break
        result = (root, gates, path)
        self.traced[net] = result
        self.buffers.update(name for name in path if BUFFER.search(self.instances[name][0]))
        return result


# breakdown

class Breakdown:
    def __init__(self, power_dir, netlist, monitor):
        self.power_dir = power_dir
        table_path = os.path.join(power_dir, "instances.tsv")
        activity_path = os.path.join(os.path.dirname(power_dir), "activity", "activity.tcl")
        for path in (table_path, activity_path, netlist):
            if not os.path.exists(path):
                fail(f"missing {path}")

        self.rows = read_instances(table_path)
        self.libraries = liberty_paths(power_dir)
        self.cells = read_liberty(self.libraries)
        self.instances, inputs = read_netlist(netlist)
        self.activity = read_activity(activity_path)
        self.network = ClockNetwork(self.instances, inputs, self.cells)
        self.power = {row["instance"]: row for row in self.rows}
        self.total = sum(row["total_w"] for row in self.rows)
        if not self.rows or not self.instances or not self.activity:
            fail("empty power table, netlist or activity")

        self.figures = {}
        report = os.path.join(os.path.dirname(power_dir), "report.json")
        if os.path.exists(report):
            self.figures = json.load(open(report)).get("figures", {})
        if "power_mw" in self.figures and abs(self.total * 1e3 - self.figures["power_mw"]) > 1e-3 * self.figures["power_mw"]:
            fail(f"instances add up to {milli(self.total)} mW, sign-off reports {sig(self.figures['power_mw'])} mW")

        self.loads = {}
        self.rtl_gates = {}
        self.monitor_source = ""
        if monitor:
            self.loads = {row["group"]: row for row in read_tsv(os.path.join(monitor, "load_rates.tsv"))}
            self.rtl_gates = {row["gate"]: float(row["enable_rate"])
                              for row in read_tsv(os.path.join(monitor, "gate_enables_rtl.tsv"))}
            source = os.path.join(monitor, "load_rates_source.txt")
            self.monitor_source = open(source).read().strip() if os.path.exists(source) else monitor
            if not self.loads:
                fail(f"no load rates in {monitor}")

        self.find_registers()
        self.attribute_leaves()

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}")

    def find_registers(self):
        cells = self.cells
        self.flops = [name for name, (cell, _) in self.instances.items()
                      if cells.get(cell, {}).get("ff") and not cells[cell]["gate"]]
        self.gates = sorted(name for name, (cell, _) in self.instances.items() if cells.get(cell, {}).get("gate"))
        self.macros = [name for name, (cell, _) in self.instances.items()
                       if cells.get(cell, {}).get("memory") or cell.startswith("RM_")]
        self.gate_names = set(self.gates)

        # The netlist and the power table must describe the same layout
        missing = [name for name in self.flops + self.gates + self.macros if name not in self.power]
        unmatched = [row["instance"] for row in self.rows if row["instance"] not in self.instances
                     and (cells.get(row["cell"], {}).get("ff") or cells.get(row["cell"], {}).get("gate")
                          or row["cell"].startswith("RM_"))]
        if not self.flops or missing or unmatched:
            for name in (missing + unmatched)[:5]:
                print(f"breakdown: not in both inputs: {name}", file=sys.stderr)
            fail(f"{len(self.flops)} registers in the netlist, {len(missing)} registers, gates or SRAMs missing"
                 f" from the power table and {len(unmatched)} missing from the netlist")

        network = self.network
        self.root = {}
        self.nearest_gate = {}
        self.behind = collections.defaultdict(list)
        for name in self.flops:
            root, gates, _ = network.trace(network.net(name, network.clock_pin(name)))
            self.root[name] = root
            functional = [gate for gate in gates if not CONTROLLER.match(gate)]
            self.nearest_gate[name] = functional[0] if functional else None
            for gate in gates:
                self.behind[gate].append(name)
        for name in self.gates + self.macros:
            network.trace(network.net(name, network.clock_pin(name)))

        # groups, split by clock where a group spans several
        base = {name: group_of(name) for name in self.flops}
        roots = collections.defaultdict(set)
        for name in self.flops:
            roots[base[name]].add(self.root[name])
        self.group = {name: f"{base[name]}.{self.root[name]}" if len(roots[base[name]]) > 1 else base[name]
                      for name in self.flops}
        self.group.update({name: f"{group_of(name)}.sram" for name in self.macros})

    def gate_destinations(self, gate):
        behind = self.behind[gate]
        counts = collections.Counter(self.group[name] for name in behind if self.nearest_gate[name] == gate)
        counts = counts or collections.Counter(self.group[name] for name in behind)
        amount = sum(counts.values())
        return {group: count / amount for group, count in counts.items()} if amount else {OTHER: 1.0}

    def destinations(self, net, depth=0):
        # Sinks share a driver's power by pin capacitance, unknown ones at the median.
        network = self.network
        shares = collections.Counter()
        sinks = network.sinks.get(net, [])
        known = [network.capacitance(name, pin) for name, pin in sinks]
        fallback = statistics.median([value for value in known if value]) if any(known) else 1.0
        weights = [value or fallback for value in known]
        for (name, pin), weight in zip(sinks, weights):
            fraction = weight / sum(weights)
            cell = self.instances[name][0]
            clock = network.is_clock_pin(name, pin)
            if clock and name in self.group:
                shares[self.group[name]] += fraction
            elif clock and name in self.gate_names:
                for group, part in self.gate_destinations(name).items():
                    shares[group] += fraction * part
            elif (BUFFER.search(cell) or MUX.search(cell)) and depth < 20:
                for group, part in self.destinations(network.output(name), depth + 1).items():
                    shares[group] += fraction * part
            else:
                shares[OTHER] += fraction
        return shares

    def attribute_leaves(self):
        self.leaves = sorted(name for name in self.instances if name.startswith("clkbuf_leaf") and name in self.power)
        self.leaf_share = collections.Counter()
        self.leaf_rows = []
        for name in self.leaves:
            net = self.network.output(name)
            shares = self.destinations(net) if net else {OTHER: 1.0}
            watts = self.power[name]["total_w"]
            for group, part in shares.items():
                self.leaf_share[group] += watts * part
            listed = ", ".join(f"{group} {part:.2f}" for group, part in sorted(shares.items(), key=lambda item: -item[1])[:4])
            self.leaf_rows.append([name, self.instances[name][0], self.network.trace(net)[0] if net else "",
                                   len(self.network.sinks.get(net, [])), milli(watts), listed])
        leaf_watts = sum(self.power[name]["total_w"] for name in self.leaves)
        if abs(sum(self.leaf_share.values()) - leaf_watts) > 1e-6 * max(leaf_watts, 1e-12):
            fail("leaf shares do not add up to the leaf buffers' power")

    # tables

    def class_of(self, name, cell):
        info = self.cells.get(cell)
        if PHYSICAL.search(cell):
            return "fill and antenna"
        if (info and info["memory"]) or cell.startswith("RM_"):
            return "SRAM macros"
        if info and info["gate"]:
            return "clock gates"
        if info and info["ff"]:
            return "flops"
        if name in self.network.buffers or name.startswith("clkbuf"):
            return "clock buffers"
        if DELAY.search(cell):
            return "delay cells"
        if BUFFER.search(cell):
            return "other buffers and inverters"
        if TIE.search(cell):
            return "tie cells"
        return "logic"

    def summed(self, key_of):
        result = {}
        for row in self.rows:
            entry = result.setdefault(key_of(row), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                entry[index + 1] += row[key]
        return dict(sorted(result.items(), key=lambda item: -item[1][4]))

    def power_rows(self, result, extra=lambda key: []):
        return [[key] + extra(key) + [count, milli(internal), milli(switching), milli(leakage), milli(watts),
                                      sig(100 * watts / self.total)]
                for key, (count, internal, switching, leakage, watts) in result.items()]

    def gate_tables(self):
        rows = []
        groups = {}
        for name in self.gates:
            clock_rate = self.rate(name, self.network.clock_pin(name))
            gated_rate = self.rate(name, "GCLK")
            enable = gated_rate / clock_rate if clock_rate and gated_rate is not None else None
            logical = logical_gate(name, self.gate_names)
            behind = sorted(self.gate_destinations(name))
            rtl = self.rtl_gates.get(logical)
            rows.append([name, logical, ",".join(behind), len(self.behind[name]), sig(clock_rate), sig(gated_rate),
                         sig(enable), sig(rtl), milli(self.power[name]["total_w"])])
            entry = groups.setdefault(pattern_of(logical), {"instances": 0, "flops": 0, "groups": set(), "watts": 0.0,
                                                           "enables": collections.defaultdict(list), "rtl": {}})
            entry["instances"] += 1
            entry["flops"] += len(self.behind[name])
            entry["groups"].update(behind)
            entry["watts"] += self.power[name]["total_w"]
            entry["enables"][logical].append(enable)
            if rtl is not None:
                entry["rtl"][logical] = rtl

        summary = []
        for pattern, entry in groups.items():
            # The mean weighs every logical gate once, however many copies the tree builder made.
            enables = [value for values in entry["enables"].values() for value in values if value is not None]
            means = [statistics.mean(v for v in values if v is not None)
                     for values in entry["enables"].values() if any(v is not None for v in values)]
            rtl = list(entry["rtl"].values())
            summary.append([pattern, ",".join(sorted(entry["groups"])), len(entry["enables"]), entry["instances"],
                            entry["flops"], sig(statistics.mean(means)) if means else "",
                            sig(min(enables)) if enables else "", sig(max(enables)) if enables else "",
                            sig(statistics.mean(rtl)) if rtl else "", milli(entry["watts"])])
        return rows, summary

    def group_table(self):
        members = collections.defaultdict(list)
        for name in self.flops + self.macros:
            members[self.group[name]].append(name)
        gate_watts = collections.Counter()
        for name in self.gates:
            if not CONTROLLER.match(name):
                for group, part in self.gate_destinations(name).items():
                    gate_watts[group] += self.power[name]["total_w"] * part
        clock_rate = {root: self.activity.get(root) for root in set(self.root.values())}

        rows = []
        totals = {}
        for group in sorted(set(members) | set(self.leaf_share)):
            registers = [name for name in members.get(group, []) if name not in self.macros]
            macros = [name for name in members.get(group, []) if name in self.macros]
            flop_watts = sum(self.power[name]["total_w"] for name in registers)
            macro_watts = sum(self.power[name]["total_w"] for name in macros)
            clocks = sorted({self.root[name] for name in registers}
                            or {self.network.trace(self.network.net(name, self.network.clock_pin(name)))[0]
                                for name in macros})
            gated = sorted({pattern_of(logical_gate(self.nearest_gate[name], self.gate_names))
                            for name in registers if self.nearest_gate[name]})

            fractions = []
            toggles = []
            for name in registers:
                transitions = clock_rate.get(self.root[name])
                clock = self.rate(name, self.network.clock_pin(name))
                output = self.rate(name, "Q")
                if transitions and clock is not None:
                    fractions.append(clock / transitions)
                if transitions and output is not None:
                    toggles.append(output / (transitions / 2))

            load = self.loads.get(group)
            within = ""
            if load and toggles:
                # A group changes in at least as many cycles as its busiest bit and in at most the
                # sum over its bits. Two cycles of slack cover the ends of the two runs.
                measured = float(load["load_rate"])
                slack = 2.0 / max(int(load["cycles"]), 1)
                within = "yes" if max(toggles) - slack <= measured <= sum(toggles) + slack else "no"

            share = self.leaf_share.get(group, 0.0)
            watts = flop_watts + macro_watts + share + gate_watts[group]
            fraction = statistics.mean(fractions) if fractions else None
            totals[group] = (len(registers), flop_watts, share, gate_watts[group], macro_watts, watts, fraction, within)
            rows.append([
                group, ",".join(clocks), ",".join(gated) or "-", len(registers), milli(flop_watts),
                sig(flop_watts * 1e6 / len(registers)) if registers else "", milli(macro_watts) if macros else "",
                milli(share), milli(gate_watts[group]), milli(watts), sig(fraction),
                sig(sum(toggles)) if toggles else "", sig(max(toggles)) if toggles else "",
                load["bits"] if load else "", sig(float(load["load_rate"])) if load else "",
                load["condition"] if load else "",
                sig(float(load["condition_rate"])) if load and load["condition_rate"] else "", within,
            ])
        return rows, totals

    def write(self, out_dir):
        os.makedirs(out_dir, exist_ok=True)
        power_header = ["instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]

        kinds = {}
        def unit(row):
            name, kind = unit_of(row["instance"], row["cell"], self.cells.get(row["cell"]))
            kinds[name] = kind
            return name
        by_unit = self.summed(unit)
        by_class = self.summed(lambda row: self.class_of(row["instance"], row["cell"]))
        write_tsv(os.path.join(out_dir, "units.tsv"), ["unit", "kind"] + power_header,
                  self.power_rows(by_unit, lambda key: [kinds[key]]))
        write_tsv(os.path.join(out_dir, "classes.tsv"), ["class"] + power_header, self.power_rows(by_class))
        write_tsv(os.path.join(out_dir, "leaf_buffers.tsv"),
                  ["leaf_buffer", "cell", "clock", "sinks", "total_mw", "shares"], self.leaf_rows)

        gate_rows, gate_summary = self.gate_tables()
        write_tsv(os.path.join(out_dir, "gates.tsv"),
                  ["gate", "logical_gate", "groups_behind", "flops_behind", "clk_transitions_per_s",
                   "gclk_transitions_per_s", "enable_rate", "rtl_enable_rate", "total_mw"], gate_rows)
        write_tsv(os.path.join(out_dir, "gate_groups.tsv"),
                  ["gated_group", "groups_behind", "gates", "instances", "flops_behind", "enable_rate_mean",
                   "enable_rate_min", "enable_rate_max", "rtl_enable_rate_mean", "total_mw"], gate_summary)

        group_rows, totals = self.group_table()
        write_tsv(os.path.join(out_dir, "groups.tsv"),
                  ["group", "clock", "gated_by", "flops", "flop_mw", "flop_uw_each", "sram_mw", "leaf_share_mw",
                   "gate_mw", "total_mw", "clock_fraction", "q_toggles_per_cycle", "max_bit_toggle_rate",
                   "monitor_bits", "load_rate", "load_condition", "condition_rate", "within_toggle_bounds"],
                  group_rows)

        text = self.summary(by_unit, by_class, gate_summary, totals)
        with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
            handle.write(text)
        print(text, end="")

    def summary(self, by_unit, by_class, gate_summary, totals):
        total = self.total
        figures = self.figures
        leaf_watts = sum(self.power[name]["total_w"] for name in self.leaves)
        tree_watts = sum(row["total_w"] for row in self.rows if row["instance"].startswith("clkbuf"))
        reached = sum(value for group, value in self.leaf_share.items() if group != OTHER)

        lines = [f"Power of {self.power_dir}", ""]
        lines.append(f"Total {milli(total)} mW over {len(self.rows)} instances"
                     + (f", sign-off's figure {sig(figures['power_mw'])} mW" if "power_mw" in figures else ""))
        if figures:
            lines.append("Sign-off's own groups: " + ", ".join(
                f"{key.replace('_power_mw', '')} {sig(figures[key])} mW" for key in
                ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if key in figures))
        lines.append("")

        lines.append("By class (measured):")
        for key, (count, _, _, _, watts) in by_class.items():
            lines.append(f"  {key:32s} {count:7d} {milli(watts):>9s} mW {sig(100 * watts / total):>7s} %")
        lines.append("")
        lines.append("By unit, the fifteen largest (measured):")
        for key, (count, _, _, _, watts) in list(by_unit.items())[:15]:
            lines.append(f"  {key:32s} {count:7d} {milli(watts):>9s} mW {sig(100 * watts / total):>7s} %")
        lines.append("")
        lines.append(f"Clock tree buffers take {milli(tree_watts)} mW, of which {len(self.leaves)} leaf buffers take"
                     f" {milli(leaf_watts)} mW. Of the leaf power, {sig(100 * reached / leaf_watts) if leaf_watts else '0'}"
                     " % goes to register, gate or SRAM clock pins.")
        lines.append("")

        lines.append("Register groups, the twenty largest by flop, leaf, gate and SRAM power (mW):")
        lines.append(f"  {'group':20s} {'flops':>6s} {'flop':>7s} {'leaf':>7s} {'gate':>7s} {'sram':>7s} {'total':>7s}"
                     f" {'clock':>8s} {'load':>8s}")
        for group, (count, flop, share, gate, macro, watts, fraction, _) in sorted(
                totals.items(), key=lambda item: -item[1][5])[:20]:
            load = self.loads.get(group)
            lines.append(f"  {group:20s} {count:6d} {milli(flop):>7s} {milli(share):>7s} {milli(gate):>7s}"
                         f" {milli(macro):>7s} {milli(watts):>7s} {sig(fraction):>8s}"
                         f" {sig(float(load['load_rate'])) if load else '':>8s}")
        lines.append("  (clock = fraction of the free clock's edges that reach the flops, from the activity;"
                     " load = load rate from the RTL monitor)")
        checked = [values[7] for values in totals.values() if values[7]]
        if checked:
            lines.append(f"  {checked.count('yes')} of {len(checked)} monitored groups have a load rate between their"
                         " busiest bit's toggle rate and the sum of their bits' toggle rates in the activity.")
        lines.append("")

        lines.append("Clock gates, enable rate = GCLK / CLK transitions in the activity:")
        for row in gate_summary:
            lines.append(f"  {row[0]}: {row[2]} gates in {row[3]} instances over {row[4]} flops, mean {row[5]}"
                         f" (min {row[6]}, max {row[7]})" + (f", RTL monitor {row[8]}" if row[8] else ""))
        if self.loads:
            lines.append("")
            lines.append(f"Load rates from the RTL monitor ({self.monitor_source}):")
            for group, load in self.loads.items():
                condition = f", {load['condition']} {sig(float(load['condition_rate']))}" if load["condition_rate"] else ""
                lines.append(f"  {group:20s} {load['clock']:9s} {sig(float(load['load_rate']))}{condition}")
        lines.append("")
        lines.append(LEGEND)
        lines.append("")
        lines.append("Liberty: " + ", ".join(self.libraries))
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--monitor", help="folder with load_rates.tsv and gate_enables_rtl.tsv")
    args = parser.parse_args()
    Breakdown(os.path.abspath(args.power_dir), args.netlist, args.monitor).write(args.out_dir)


if __name__ == "__main__":
    main()
