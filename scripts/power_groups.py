#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Workload power by register group and clock gate
# ----------------------------------------------------------------------------
"""Usage: power_groups.py RUN_FOLDER OUT_FOLDER [--run NAME] [--excerpt-mw MW]
                       [--candidates FILE] [--goal-mw MW]

RUN_FOLDER is a sign-off run folder. It must hold report.json,
power/instances.tsv, activity/activity.tcl and layout/final.v. OUT_FOLDER
gets power_groups.rst and one CSV file per table. Exit 1 on any input that
cannot be read in full.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP_CELL = re.compile(r"^sg13g2_sdfrbpq_\d+$")
GATE_CELL = re.compile(r"^sg13g2_slgcp_\d+$")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
LATCH_CELL = re.compile(r"^sg13g2_dllrq_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
ANTENNA_CELL = re.compile(r"^sg13g2_antennanp$")
MACRO_CELL = re.compile(r"^RM_")
TREE_OUTPUT = ("X", "Y")

# Output pins of the kit's cells; a net's loads are its other pins
CELL_OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}

# Ungated groups smaller than this keep their enable multiplexers
GATE_GROUP_MIN = 8

# Change share under which a group counts as rarely loaded
RARE_SHARE = 0.05

# A flop whose clock pin toggles less than this share of its domain's clock
# is gated; the margin covers the clock's last half period after the run ends
GATED_BELOW = 0.995

# A flop whose Q changes in fewer cycles than this has steady data
STEADY_SHARE = 0.01


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    if not path.is_file():
        fail(f"{path}: missing")
    figures = json.loads(path.read_text()).get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    kinds = {}
    for kind in ("power", "clock_power", "sequential_power", "combinational_power",
                 "macro_power", "leakage_power", "internal_power", "switching_power"):
        value = figures.get(f"{kind}_mw")
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {kind}_mw")
        kinds[kind] = float(value)
    workload = figures.get("workload_ns")
    if not isinstance(workload, (int, float)) or workload <= 0:
        fail(f"{path}: no figure workload_ns")
    return kinds, float(workload)


def read_instances(path):
    if not path.is_file():
        fail(f"{path}: missing")
    instances = {}
    with path.open() as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure: {line.strip()[:80]}")
            instances[fields[0]] = (fields[1], *watts)
    if not instances:
        fail(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The table ends in a short loop that applies it; that loop is not data
TAIL_LINES = 12


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """Return {pin or port name: (transitions per second, duty)}."""
    if not path.is_file():
        fail(f"{path}: missing")
    activity = {}
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    loop = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if loop is None or len(lines) - loop > TAIL_LINES:
        fail(f"{path}: the closing loop is missing or longer than {TAIL_LINES} lines")
    for number, line in enumerate(lines[:loop], start=1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unparsed figure: {line[:80]}")
        activity[tcl_unescape(match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


CELL_STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Return cells {name: (cell, {pin: net})}, loads {net: [(name, pin)]} and drivers {net: name}."""
    if not path.is_file():
        fail(f"{path}: missing")
    cells, loads, drivers = {}, defaultdict(list), {}
    for cell, name, body in CELL_STATEMENT.findall(path.read_text()):
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN_CONNECTION.findall(body) if net}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if cell.startswith("sg13g2_") and pin in CELL_OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no cells")
    return cells, loads, drivers


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

def clock_ports(cells, drivers):
    """The ports at the roots of the flops' clock nets, found back through buffers and gates."""
    ports = set()
    for name, (cell, pins) in cells.items():
        if not FLOP_CELL.match(cell):
            continue
        net = pins.get("CLK")
        while net in drivers:
            driver_cell, driver_pins = cells[drivers[net]]
            if TREE_CELL.match(driver_cell):
                net = driver_pins.get("A")
            elif GATE_CELL.match(driver_cell):
                net = driver_pins.get("CLK")
            else:
                break
        if net is not None and net not in drivers:
            ports.add(net)
    if not ports:
        fail("no flop's clock reaches a port")
    return sorted(ports)


def trace_clocks(clocks, cells, loads):
    """Walk each clock port's tree to its flops, gates and macro pins.

    Returns sink {flop: (clock, gate or None)}, gate {gate: (clock, parent gate)}
    and tree {buffer: (clock, gate above or None)}. A clock net that reaches any
    other cell input fails, since its load would go uncounted.
    """
    sinks, gates, tree, macro_pins = {}, {}, {}, defaultdict(list)
    for clock in clocks:
        stack = [(clock, None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if TREE_CELL.match(cell) and pin == "A":
                    tree[name] = (clock, gate)
                    stack += [(pins[out], gate) for out in TREE_OUTPUT if out in pins]
                elif GATE_CELL.match(cell) and pin == "CLK":
                    gates[name] = (clock, gate)
                    stack.append((pins["GCLK"], name))
                elif FLOP_CELL.match(cell) and pin == "CLK":
                    sinks[name] = (clock, gate)
                elif LATCH_CELL.match(cell) and pin == "GATE_N":
                    # Scan lockup latches: clock sinks outside every register group
                    macro_pins[name].append((pin, clock, gate))
                elif MACRO_CELL.match(cell):
                    macro_pins[name].append((pin, clock, gate))
                elif ANTENNA_CELL.match(cell) and pin == "A":
                    # An antenna diode loads the net and drives nothing;
                    # its power is in the table of cells, outside the groups
                    continue
                else:
                    fail(f"clock {clock} reaches {cell} {name} pin {pin}, which the tree walk does not know")
    return sinks, gates, tree, macro_pins


def sinks_below(clocks, cells, loads):
    """Count the flop and macro clock pins below every tree cell and gate."""
    counts = {}

    def count(net):
        total = 0
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if TREE_CELL.match(cell) and pin == "A":
                below = sum(count(pins[out]) for out in TREE_OUTPUT if out in pins)
            elif GATE_CELL.match(cell) and pin == "CLK":
                below = count(pins["GCLK"])
            else:
                total += 1
                continue
            counts[name] = below
            total += below
        return total

    sys.setrecursionlimit(100000)
    for clock in clocks:
        count(clock)
    return counts


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def register_name(instance):
    """Drop the synthesis suffix ($_DFFE_PP0P_) from a flop's name."""
    return re.sub(r"\$_\w+_$", "", instance)


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def word_of(name):
    """The name with its last index folded: the flops one gate would close."""
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def pin(activity, instance, pin_name):
    key = f"{instance}.{pin_name}"
    if key not in activity:
        fail(f"no activity for pin {key}")
    return activity[key]


def analyse(run_folder):
    kinds, workload_ns = read_report(run_folder / "report.json")
    instances = read_instances(run_folder / "power/instances.tsv")
    activity = read_activity(run_folder / "activity/activity.tcl")
    cells, loads, drivers = read_netlist(run_folder / "layout/final.v")

    # Domain clocks, cycles per second from the port's transitions
    clock_rate = {}
    for clock in clock_ports(cells, drivers):
        if clock not in activity:
            fail(f"no activity for clock port {clock}")
        clock_rate[clock] = activity[clock][0] / 2
        if clock_rate[clock] <= 0:
            fail(f"clock port {clock} never toggles in the workload")

    sinks, gates, tree, macro_pins = trace_clocks(clock_rate, cells, loads)
    below = sinks_below(clock_rate, cells, loads)

    # Tree share: each buffer's power split evenly over the sinks below it
    parent_of = {}
    for name in list(tree) + list(gates) + list(sinks):
        cell, pins = cells[name]
        parent_of[name] = drivers.get(pins["A" if name in tree else "CLK"])

    def share_above(name):
        total, node = 0.0, parent_of.get(name)
        while node is not None and (node in tree or node in gates):
            total += power_of(node) / max(below.get(node, 1), 1)
            node = parent_of.get(node)
        return total

    def power_of(name):
        if name not in instances:
            fail(f"{name} is in the netlist but not in the power table")
        return instances[name][4]

    # Flops
    flops = []
    for name, (cell, pins) in cells.items():
        if not FLOP_CELL.match(cell):
            continue
        if name not in instances:
            fail(f"flop {name} is not in the power table")
        clk_rate = pin(activity, name, "CLK")[0]
        q_rate = pin(activity, name, "Q")[0]
        if name not in sinks:
            clock_net = pins.get("CLK", "")
            driver = drivers.get(clock_net)
            if driver is None or not TIE_CELL.match(cells[driver][0]):
                fail(f"flop {name} has a clock that is neither a clock port's tree nor a tie cell")
            flops.append(dict(name=name, group="(spare, clock tied off)", unit="(spare)", word=name,
                              clock="none", gate=None, power_w=power_of(name), gated=False,
                              change=0.0, enable=False, tree_w=0.0))
            continue
        clock, gate = sinks[name]
        register = register_name(name)
        flops.append(dict(
            name=name, group=fold(register), unit=unit_of(register), word=word_of(register),
            clock=clock, gate=gate, power_w=power_of(name),
            gated=clk_rate < GATED_BELOW * 2 * clock_rate[clock],
            change=q_rate / clock_rate[clock],
            enable="$_DFFE_" in name or "$_SDFFE" in name or "$_DFFSRE_" in name,
            tree_w=share_above(name)))
    if not flops:
        fail("no flops in the netlist")

    return dict(kinds=kinds, workload_ns=workload_ns, clock_rate=clock_rate,
                instances=instances, activity=activity, cells=cells, loads=loads, sinks=sinks,
                gates=gates, tree=tree, below=below, flops=flops, power_of=power_of,
                macro_pins=macro_pins)


def group_rows(flops):
    groups = defaultdict(list)
    for flop in flops:
        groups[flop["group"]].append(flop)
    rows = []
    for group, members in groups.items():
        power = sum(flop["power_w"] for flop in members)
        rows.append(dict(
            unit=members[0]["unit"], group=group,
            clock="/".join(sorted({flop["clock"] for flop in members})),
            flops=len(members), power_mw=power * 1e3, per_flop_uw=power / len(members) * 1e6,
            gated_share=sum(flop["gated"] for flop in members) / len(members),
            behind_gate=sum(flop["gate"] is not None for flop in members) / len(members),
            enable_share=sum(flop["enable"] for flop in members) / len(members),
            change_max=max(flop["change"] for flop in members),
            change_mean=sum(flop["change"] for flop in members) / len(members),
            words=len({flop["word"] for flop in members}),
            tree_mw=sum(flop["tree_w"] for flop in members) * 1e3))
    rows.sort(key=lambda row: -row["power_mw"])
    return rows


def unit_rows(data, flops):
    units = defaultdict(lambda: dict(flops=0, gated=0, flop_w=0.0, all_w=0.0))
    for flop in flops:
        unit = units[flop["unit"]]
        unit["flops"] += 1
        unit["gated"] += flop["gated"]
        unit["flop_w"] += flop["power_w"]
    for name, figures in data["instances"].items():
        if "." in name:
            unit = name.split(".", 1)[0]
            if unit in units:
                units[unit]["all_w"] += figures[4]
    rows = [dict(unit=unit, flops=figures["flops"], gated_share=figures["gated"] / figures["flops"],
                 flop_mw=figures["flop_w"] * 1e3, unit_mw=figures["all_w"] * 1e3)
            for unit, figures in units.items()]
    rows.sort(key=lambda row: -row["unit_mw"])
    return rows


def gate_rows(data, flops):
    """One row per gate group: the gates whose flops fold to the same groups."""
    behind = defaultdict(list)
    for flop in flops:
        if flop["gate"] is not None:
            behind[flop["gate"]].append(flop)
    groups = defaultdict(list)
    for gate, (clock, parent) in data["gates"].items():
        members = behind.get(gate, [])
        macros = [name for name, pins in data["macro_pins"].items() if any(entry[2] == gate for entry in pins)]
        key = ", ".join(sorted({flop["group"] for flop in members} | {fold(name) for name in macros})) or "(no sinks)"
        gate_pin, gclk = pin(data["activity"], gate, "GATE"), pin(data["activity"], gate, "GCLK")
        groups[key].append(dict(gate=gate, clock=clock, flops=len(members), duty=gate_pin[1],
                                open_share=gclk[0] / (2 * data["clock_rate"][clock]),
                                power_w=data["power_of"](gate)))
    rows = []
    for key, members in groups.items():
        rows.append(dict(
            registers=key, gate_cells=fold(members[0]["gate"]),
            clock="/".join(sorted({gate["clock"] for gate in members})),
            gates=len(members), flops=sum(gate["flops"] for gate in members),
            duty_mean=sum(gate["duty"] for gate in members) / len(members),
            duty_max=max(gate["duty"] for gate in members),
            open_mean=sum(gate["open_share"] for gate in members) / len(members),
            gate_uw=sum(gate["power_w"] for gate in members) / len(members) * 1e6))
    rows.sort(key=lambda row: -row["flops"])
    return rows


def flop_cost(data, flops):
    """Measured cost of a clocked flop with steady data, per domain."""
    costs = {}
    for clock in data["clock_rate"]:
        steady = [flop for flop in flops if flop["clock"] == clock and not flop["gated"]
                  and flop["change"] < STEADY_SHARE]
        if steady:
            costs[clock] = dict(
                flops=len(steady),
                own_uw=sum(flop["power_w"] for flop in steady) / len(steady) * 1e6,
                tree_uw=sum(flop["tree_w"] for flop in steady) / len(steady) * 1e6)
    return costs


def gate_costs_uw(data):
    """A closed gate's own power per domain: the median over its gates open under 10%."""
    closed = defaultdict(list)
    for gate, (clock, _) in data["gates"].items():
        if pin(data["activity"], gate, "GATE")[1] < 0.10:
            closed[clock].append(data["power_of"](gate))
    costs = {clock: sorted(powers)[len(powers) // 2] * 1e6 for clock, powers in closed.items()}
    if not costs:
        fail("no clock gate under 10% enable duty in the run, so no measured gate cost")
    # A domain without gates of its own takes the dearest measured one
    for clock in data["clock_rate"]:
        costs.setdefault(clock, max(costs.values()))
    return costs


def gates_needed(row):
    """One gate per word, and at least one per 16 flops where the name keeps no word index."""
    return max(row["words"], -(-row["flops"] // 16))


def saving_rows(groups, gate_uw):
    """Ungated groups of GATE_GROUP_MIN flops or more, with what a gate would save."""
    rows = []
    for row in groups:
        if row["gated_share"] > 0 or row["flops"] < GATE_GROUP_MIN or row["clock"] not in gate_uw:
            continue
        # The largest bit's change share is a lower bound of the group's load share
        open_share = row["change_max"]
        gates = gates_needed(row)
        saving = row["power_mw"] * (1 - open_share) - gates * gate_uw[row["clock"]] * 1e-3
        rows.append(dict(row, gates=gates, saving_mw=saving,
                         saving_tree_mw=saving + row["tree_mw"] * (1 - open_share),
                         closed_flops=row["flops"] * (1 - open_share)))
    rows.sort(key=lambda row: -row["saving_mw"])
    return rows


def read_candidates(path):
    """Rows of category, use (candidate or kept) and fnmatch patterns of register groups."""
    if not path.is_file():
        fail(f"{path}: missing")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(";")
        if len(fields) != 3 or fields[1].strip() not in ("candidate", "kept") or not fields[2].split():
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        entries.append((fields[0].strip(), fields[1].strip(), fields[2].split()))
    return entries


def matches(name, pattern):
    """Glob match in which only * is special, since group names hold brackets."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def candidate_rows(groups, savings, entries):
    """Sums per category; groups that match no entry and load rarely become 'others found'."""
    by_group = {row["group"]: row for row in savings}
    taken, rows = set(), []
    for category, use, patterns in entries:
        members = [row for row in groups if any(matches(row["group"], pattern) for pattern in patterns)]
        for pattern in patterns:
            if not any(matches(row["group"], pattern) for row in groups):
                rows.append(dict(category=category, use=use, group=pattern, flops=0, power_mw=0.0,
                                 change_max=0.0, change_mean=0.0, gates=0, closed_flops=0.0,
                                 saving_mw=0.0, saving_tree_mw=0.0, note="no such group in the run"))
        for row in members:
            taken.add(row["group"])
            if use == "kept":
                rows.append(dict(row, category=category, use=use, gates=0, closed_flops=0.0, saving_mw=0.0,
                                 saving_tree_mw=0.0, note="kept ungated"))
                continue
            if row["group"] not in by_group:
                rows.append(dict(row, category=category, use=use, gates=0, closed_flops=0.0, saving_mw=0.0,
                                 saving_tree_mw=0.0, note="gated already, or under 8 flops"))
                continue
            rows.append(dict(by_group[row["group"]], category=category, use=use, note=""))
    for row in savings:
        if row["group"] not in taken and row["change_max"] < RARE_SHARE:
            rows.append(dict(row, category="others found", use="candidate", note=""))
    return rows


def flop_cost(data, flops):
    """Measured cost of a clocked flop with steady data, per domain."""
    costs = {}
    for clock in data["clock_rate"]:
        steady = [flop for flop in flops if flop["clock"] == clock and not flop["gated"]
                  and flop["change"] < STEADY_SHARE]
        if steady:
            costs[clock] = dict(
                flops=len(steady),
                own_uw=sum(flop["power_w"] for flop in steady) / len(steady) * 1e6,
                tree_uw=sum(flop["tree_w"] for flop in steady) / len(steady) * 1e6)
    return costs


def port_rows(data):
    """Ports other than clocks that toggle in the workload: none in an idle window."""
    rows = []
    for name, (rate, duty) in data["activity"].items():
        if "." in name or name in data["clock_rate"]:
            continue
        if rate > 0:
            rows.append(dict(port=name, rate=rate, duty=duty))
    rows.sort(key=lambda row: row["port"])
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def rst_table(columns, rows):
    """Simple reStructuredText table; columns are (title, key, format)."""
    cells = [[title for title, _, _ in columns]]
    for row in rows:
        cells.append([form.format(row[key]) if key in row else str(row.get(key, "")) for _, key, form in columns])
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_csv(path, columns, rows):
    with path.open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow([key for _, key, _ in columns])
        for row in rows:
            # Shares stay fractions in the CSV files
            writer.writerow(["{:.5f}".format(row[key]) if "%" in form else form.format(row[key])
                             for _, key, form in columns])


GROUP_COLUMNS = [("Unit", "unit", "{}"), ("Register group", "group", "{}"), ("Clock", "clock", "{}"),
                 ("Flops", "flops", "{}"), ("Power (mW)", "power_mw", "{:.3f}"),
                 ("Per flop (uW)", "per_flop_uw", "{:.2f}"), ("Gated", "gated_share", "{:.0%}"),
                 ("Enable", "enable_share", "{:.0%}"),
                 ("Change max", "change_max", "{:.2%}"), ("Change mean", "change_mean", "{:.2%}")]
GROUP_CSV = GROUP_COLUMNS + [("Behind a gate", "behind_gate", "{:.3f}"), ("Words", "words", "{}"),
                             ("Tree (mW)", "tree_mw", "{:.4f}")]
UNIT_COLUMNS = [("Unit", "unit", "{}"), ("Flops", "flops", "{}"), ("Gated", "gated_share", "{:.0%}"),
                ("Flop power (mW)", "flop_mw", "{:.3f}"), ("Unit power (mW)", "unit_mw", "{:.3f}")]
GATE_COLUMNS = [("Registers behind", "registers", "{}"), ("Gate cells", "gate_cells", "{}"),
                ("Clock", "clock", "{}"), ("Gates", "gates", "{}"), ("Flops", "flops", "{}"),
                ("Enable duty mean", "duty_mean", "{:.2%}"), ("Enable duty max", "duty_max", "{:.2%}"),
                ("Per gate (uW)", "gate_uw", "{:.2f}")]
GATE_CSV = GATE_COLUMNS + [("Open share (GCLK)", "open_mean", "{:.4f}")]
SAVING_COLUMNS = [("Register group", "group", "{}"), ("Clock", "clock", "{}"), ("Flops", "flops", "{}"),
                  ("Enable", "enable_share", "{:.0%}"), ("Gates", "gates", "{}"),
                  ("Power (mW)", "power_mw", "{:.3f}"), ("Change max", "change_max", "{:.2%}"),
                  ("Saving (mW)", "saving_mw", "{:.3f}"), ("With tree (mW)", "saving_tree_mw", "{:.3f}")]
SAVING_CSV = SAVING_COLUMNS + [("Closed flops", "closed_flops", "{:.1f}")]
CANDIDATE_COLUMNS = [("Category", "category", "{}"), ("Register group", "group", "{}"), ("Flops", "flops", "{}"),
                     ("Change max", "change_max", "{:.2%}"), ("Closed flops", "closed_flops", "{:.0f}"),
                     ("Saving (mW)", "saving_mw", "{:.3f}"), ("With tree (mW)", "saving_tree_mw", "{:.3f}"),
                     ("Note", "note", "{}")]
CATEGORY_COLUMNS = [("Category", "category", "{}"), ("Groups", "groups", "{}"), ("Flops", "flops", "{}"),
                    ("Closed flops", "closed_flops", "{:.0f}"), ("Saving (mW)", "saving_mw", "{:.3f}"),
                    ("With tree (mW)", "saving_tree_mw", "{:.3f}")]
KIND_COLUMNS = [("Kind", "kind", "{}"), ("Power (mW)", "mw", "{:.3f}"), ("Share", "share", "{:.1%}")]
COST_COLUMNS = [("Clock", "clock", "{}"), ("Flops", "flops", "{}"), ("Own (uW)", "own_uw", "{:.3f}"),
                ("Tree share (uW)", "tree_uw", "{:.3f}"), ("Closed gate (uW)", "gate_uw", "{:.3f}")]
PORT_COLUMNS = [("Port", "port", "{}"), ("Transitions per s", "rate", "{:.4g}"), ("Duty", "duty", "{:.3f}")]


def marked(name, body):
    """A table between comment lines, which a record can include by start-after and end-before."""
    return f".. begin {name}\n\n{body}\n\n.. end {name}"


def rest_row(rest, excerpt_mw):
    flops = max(sum(row["flops"] for row in rest), 1)
    power = sum(row["power_mw"] for row in rest)
    return dict(unit="(rest)", group=f"{len(rest)} groups at or under {excerpt_mw} mW", clock="",
                flops=sum(row["flops"] for row in rest), power_mw=power, per_flop_uw=power * 1e3 / flops,
                gated_share=sum(row["gated_share"] * row["flops"] for row in rest) / flops,
                enable_share=sum(row["enable_share"] * row["flops"] for row in rest) / flops,
                change_max=max(row["change_max"] for row in rest),
                change_mean=sum(row["change_mean"] * row["flops"] for row in rest) / flops)


def category_rows(candidates):
    sums = {}
    for row in candidates:
        if row["use"] == "kept":
            continue
        entry = sums.setdefault(row["category"], dict(category=row["category"], groups=0, flops=0, closed_flops=0.0,
                                                      saving_mw=0.0, saving_tree_mw=0.0))
        entry["groups"] += row["flops"] > 0
        for key in ("flops", "closed_flops", "saving_mw", "saving_tree_mw"):
            entry[key] += row[key]
    rows = list(sums.values())

    def total(name, members):
        row = dict(category=name, groups=sum(entry["groups"] for entry in members))
        for key in ("flops", "closed_flops", "saving_mw", "saving_tree_mw"):
            row[key] = sum(entry[key] for entry in members)
        return row

    named = [row for row in rows if row["category"] != "others found"]
    others = [row for row in rows if row["category"] == "others found"]
    return named + [total("named categories", named)] + others + [total("all", rows)]


def report(data, run_name, out_folder, excerpt_mw, candidates_path, goal_mw):
    flops = data["flops"]
    groups = group_rows(flops)
    units = unit_rows(data, flops)
    gates = gate_rows(data, flops)
    gate_uw = gate_costs_uw(data)
    costs = [dict(clock=clock, gate_uw=gate_uw[clock], **cost) for clock, cost in flop_cost(data, flops).items()]
    savings = saving_rows(groups, gate_uw)
    ports = port_rows(data)
    kinds = data["kinds"]
    kind_rows = [dict(kind=kind, mw=kinds[key], share=kinds[key] / kinds["power"]) for kind, key in
                 (("total", "power"), ("clock", "clock_power"), ("sequential", "sequential_power"),
                  ("combinational", "combinational_power"), ("macro", "macro_power"),
                  ("leakage (in the above)", "leakage_power"))]

    out_folder.mkdir(parents=True, exist_ok=True)
    write_csv(out_folder / "kinds.csv", KIND_COLUMNS, kind_rows)
    write_csv(out_folder / "units.csv", UNIT_COLUMNS, units)
    write_csv(out_folder / "groups.csv", GROUP_CSV, groups)
    write_csv(out_folder / "gates.csv", GATE_CSV, gates)
    write_csv(out_folder / "savings.csv", SAVING_CSV, savings)
    write_csv(out_folder / "flop_cost.csv", COST_COLUMNS, costs)
    write_csv(out_folder / "ports.csv", PORT_COLUMNS, ports)

    shown = [row for row in groups if row["power_mw"] > excerpt_mw]
    rest = [row for row in groups if row["power_mw"] <= excerpt_mw]
    if rest:
        shown.append(rest_row(rest, excerpt_mw))
    rare = [row for row in savings if row["change_max"] < RARE_SHARE]
    clocks = ", ".join(f"{clock} {rate / 1e6:.3f} MHz" for clock, rate in data["clock_rate"].items())
    title = f"Power by register group, run {run_name}"
    text = [title, "=" * len(title), "",
            f"Generated by scripts/power_groups.py from the sign-off run folder of {run_name}; not edited by hand.",
            "",
            f"Run {run_name}: workload window {data['workload_ns']:.1f} ns, clocks measured at the ports: {clocks}. "
            f"Flops {len(flops)}, clock gates {len(data['gates'])}, clock tree buffers {len(data['tree'])}.",
            "",
            "Power by kind, typical corner, from the run's figures.",
            "",
            marked("kinds", rst_table(KIND_COLUMNS, kind_rows)),
            "",
            "Ports other than the clocks that toggle in the window.",
            "",
            marked("ports", rst_table(PORT_COLUMNS, ports) if ports else "None."),
            "",
            "Power by unit. Unit power sums every cell named under the unit; the clock tree's buffers are at the top level.",
            "",
            marked("units", rst_table(UNIT_COLUMNS, units)),
            "",
            f"Register groups above {excerpt_mw} mW of flop power. Gated is the share of flops whose clock pin toggles "
            "less than the domain clock. Enable is the share that synthesis built with a load enable. Change is the "
            "share of domain clock cycles in which a flop's Q changes (largest bit and mean); it is a lower bound of "
            "the load share, since a load of an equal value changes nothing.",
            "",
            marked("groups", rst_table(GROUP_COLUMNS, shown)),
            "",
            "Clock gates, grouped by the registers behind them. Enable duty is the share of time the GATE pin is high, "
            "which is the share of cycles in which the gate is open.",
            "",
            marked("gates", rst_table(GATE_COLUMNS, gates) if gates else "None."),
            "",
            "Measured cost of a clocked flop with steady data: mean power of the ungated flops whose Q changes in under "
            f"{STEADY_SHARE:.0%} of cycles, and their share of the clock tree, each buffer's power split evenly over the "
            "sinks below it. A closed gate costs the median power of the domain's gates open under 10%.",
            "",
            marked("costs", rst_table(COST_COLUMNS, costs)),
            "",
            f"Ungated groups of {GATE_GROUP_MIN} or more flops, ranked by the power a gate would save: flop power "
            "times (1 - largest change share), less the closed gates' power (one gate a word, at least one a 16 flops). "
            "With tree adds the tree share of the closed flops. Both are upper bounds, since the change share is a "
            "lower bound of the load share. The top 30:",
            "",
            marked("savings", rst_table(SAVING_COLUMNS, savings[:30])),
            "",
            f"Ungated groups of {GATE_GROUP_MIN} or more flops whose largest change share is under {RARE_SHARE:.0%}: "
            f"{len(rare)} groups, {sum(row['flops'] for row in rare)} flops, saving at most "
            f"{sum(row['saving_mw'] for row in rare):.3f} mW ({sum(row['saving_tree_mw'] for row in rare):.3f} mW "
            "with the tree share).",
            ""]

    if candidates_path is not None:
        candidates = candidate_rows(groups, savings, read_candidates(candidates_path))
        categories = category_rows(candidates)
        write_csv(out_folder / "candidates.csv", CANDIDATE_COLUMNS, candidates)
        write_csv(out_folder / "categories.csv", CATEGORY_COLUMNS, categories)
        text += [f"Candidate groups from {candidates_path.name}, and others found: ungated groups of "
                 f"{GATE_GROUP_MIN} or more flops under {RARE_SHARE:.0%} change that no entry names.",
                 "",
                 marked("candidates", rst_table(CANDIDATE_COLUMNS, candidates)),
                 "",
                 "Sums per category.",
                 "",
                 marked("categories", rst_table(CATEGORY_COLUMNS, categories)),
                 ""]
    if goal_mw is not None:
        cut = kinds["power"] - goal_mw
        core = next((cost for cost in costs if cost["clock"] == "core_clk"), None)
        if core is None:
            fail("no steady ungated core_clk flop, so no measured cost a flop")
        own = core["own_uw"] - core["gate_uw"] / GATE_GROUP_MIN
        text += [f"Goal {goal_mw} mW: the cut is {cut:.3f} mW. A core_clk flop closed in every cycle saves "
                 f"{own:.3f} uW of its own power net of its share of a gate of {GATE_GROUP_MIN} "
                 f"({own + core['tree_uw']:.3f} uW with its whole tree share), so the cut needs "
                 f"{cut * 1e3 / own:.0f} such flops ({cut * 1e3 / (own + core['tree_uw']):.0f} with the tree share).",
                 ""]
    (out_folder / "power_groups.rst").write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Workload power by register group and clock gate")
    parser.add_argument("run_folder", type=Path)
    parser.add_argument("out_folder", type=Path)
    parser.add_argument("--run", default=None, help="run name for the output")
    parser.add_argument("--excerpt-mw", type=float, default=0.05, help="groups shown in the excerpt")
    parser.add_argument("--candidates", type=Path, default=None, help="category;use;patterns file")
    parser.add_argument("--goal-mw", type=float, default=None, help="power goal, for the flops it needs")
    args = parser.parse_args()
    try:
        data = analyse(args.run_folder)
        report(data, args.run or args.run_folder.name, args.out_folder, args.excerpt_mw, args.candidates, args.goal_mw)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"power groups: FAIL {error}", file=sys.stderr)
        return 1
    print(f"power groups: wrote {args.out_folder}/power_groups.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
