#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gates.py  Clock gates read as load enables, on one proof unit
# ----------------------------------------------------------------------------
"""Usage: gates.py UNIT.json MODULE NAME TIED OUT.json OUT.report.json

UNIT.json holds MODULE, flattened below its clock gates. The module is
written to OUT.json as NAME with
  - the ports in TIED (comma-separated) held at 0,
  - every other cell instance (macros, and the units below the top) cut
    out: its inputs become outputs of the module, its outputs inputs,
  - every sg13g2_slgcp_1 removed, and each register on its GCLK clocked by
    its CLK and loading only when GATE | SCE,
  - names kept on ports and registers only, so that the equivalence pairs
    registers and outputs and nothing else.
It exits 1, with a FAIL line, when a gate's output reaches anything but a
rising-edge register clock pin, or a register's clock is not a port of the
module.
"""
import json
import re
import sys

from names import bit_names

GATE = "sg13g2_slgcp_1"

# Register cells: the enable-capable type of each, and its pins
ENABLED = {
    "$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
    "$sdff": "$sdffce", "$dffsr": "$dffsre",
    "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe",
    "$sdffe": "$sdffce", "$sdffce": "$sdffce", "$dffsre": "$dffsre",
}
CLOCKLESS_STATE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
                   "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}

failures = []


def natural(text):
    """Sort key that puts entry 9 before entry 10."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def fail(message):
    failures.append(message)


def param(cell, key, default=None):
    value = cell["parameters"].get(key)
    if value is None:
        return default
    return int(value, 2)


def main():
    unit_json, module_name, name, tied, out_json, out_report = sys.argv[1:7]
    design = json.load(open(unit_json))
    module = design["modules"][module_name]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]
    next_bit = 1 + max([b for net in netnames.values() for b in net["bits"] if isinstance(b, int)] +
                       [b for c in cells.values() for s in c["connections"].values() for b in s if isinstance(b, int)] +
                       [1])

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_cell(cell_name, cell_type, parameters, directions, connections):
        cells[cell_name] = {"hide_name": 1, "type": cell_type, "attributes": {},
                            "parameters": {k: format(v, "032b") for k, v in parameters.items()},
                            "port_directions": directions, "connections": connections}

    def replace_bits(mapping):
        for cell in cells.values():
            for pin, sig in cell["connections"].items():
                cell["connections"][pin] = [mapping.get(b, b) for b in sig]
        for net in netnames.values():
            net["bits"] = [mapping.get(b, b) for b in net["bits"]]
        for port in ports.values():
            port["bits"] = [mapping.get(b, b) for b in port["bits"]]

    # ------------------------------------------------------------------
    # Step 1: test inputs held at 0 (function mode)
    # ------------------------------------------------------------------
    for port in [p for p in tied.split(",") if p]:
        if port not in ports or ports[port]["direction"] != "input":
            fail(f"{name}: port {port} to hold at 0 is not an input")
            continue
        replace_bits({b: "0" for b in ports[port]["bits"]})
        del ports[port]

    # ------------------------------------------------------------------
    # Step 2: instances cut out at their pins
    # ------------------------------------------------------------------
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"].startswith("$") or cell["type"] == GATE:
            continue
        for pin, sig in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            # a test input held at 0 stays out of the comparison
            if direction == "input" and all(b == "0" for b in sig):
                continue
            if direction not in ("input", "output"):
                fail(f"{name}: pin {cell_name}.{pin} has no direction")
                continue
            ports[f"{cell_name}.{pin}"] = {
                "direction": "output" if direction == "input" else "input", "bits": sig}
        del cells[cell_name]

    # ------------------------------------------------------------------
    # Step 3: where each bit goes
    # ------------------------------------------------------------------
    input_bits = {b for p in ports.values() if p["direction"] == "input" for b in p["bits"]}
    output_bits = {b for p in ports.values() if p["direction"] == "output" for b in p["bits"]}
    driver = {}
    sinks = {}
    for cell_name, cell in cells.items():
        for pin, sig in cell["connections"].items():
            for index, bit in enumerate(sig):
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][pin] == "output":
                    driver[bit] = (cell_name, pin)
                else:
                    sinks.setdefault(bit, []).append((cell_name, pin, index))

    names = bit_names(module)

    def bit_name(bit):
        return names.get(bit, f"bit{bit}")

    registers = {n: c for n, c in cells.items() if c["type"] in ENABLED}
    for cell_name, cell in cells.items():
        if cell["type"] in CLOCKLESS_STATE:
            fail(f"{name}: {cell['type']} {cell_name} is state outside the registers the proof pairs")

    # ------------------------------------------------------------------
    # Step 4: each gate checked and removed; its registers take its enable
    # ------------------------------------------------------------------
    gates = {}
    gate_enables = []
    for cell_name in sorted(c for c in cells if cells[c]["type"] == GATE):
        cell = cells[cell_name]
        group = cell_name[:-len(".u_cell")] if cell_name.endswith(".u_cell") else cell_name
        clock = cell["connections"]["CLK"][0]
        gate_enable = cell["connections"]["GATE"][0]
        test_enable = cell["connections"]["SCE"][0]
        gated = cell["connections"]["GCLK"][0]
        gate_enables.append(gate_enable)
        if clock not in input_bits:
            fail(f"{name}: gate {group} takes its clock from {bit_name(clock)}, not from a clock port")
        if gated in output_bits:
            fail(f"{name}: gate {group} drives a port")
        clocked = []
        for sink_cell, pin, _ in sinks.get(gated, []):
            target = cells[sink_cell]
            if sink_cell in registers and pin == "CLK" and param(target, "CLK_POLARITY") == 1:
                clocked.append(sink_cell)
            else:
                fail(f"{name}: gate {group} reaches {target['type']} {sink_cell} pin {pin}, not a rising-edge register clock")
        if not clocked:
            fail(f"{name}: gate {group} clocks no register")
        del cells[cell_name]

        # load enable = GATE | SCE; SCE is 0 in function mode
        if test_enable == "0":
            load = gate_enable
        else:
            load = new_bits(1)[0]
            add_cell(f"$proof$load${group}", "$or",
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                     {"A": "input", "B": "input", "Y": "output"},
                     {"A": [gate_enable], "B": [test_enable], "Y": [load]})

        members = []
        for register_name in clocked:
            register = registers[register_name]
            width = param(register, "WIDTH")
            kind = register["type"]
            register["connections"]["CLK"] = [clock]
            enable = load
            old_enable = register["connections"].get("EN")
            if old_enable is not None:
                if param(register, "EN_POLARITY") == 0:
                    inverted = new_bits(1)[0]
                    add_cell(f"$proof$en_not${register_name}", "$not",
                             {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                             {"A": "input", "Y": "output"}, {"A": old_enable, "Y": [inverted]})
                    old_enable = [inverted]
                if kind == "$sdffe":
                    # reset had priority over the old enable; behind a gate
                    # it too waits for the gate
                    reset = register["connections"]["SRST"]
                    if param(register, "SRST_POLARITY") == 0:
                        inverted = new_bits(1)[0]
                        add_cell(f"$proof$srst_not${register_name}", "$not",
                                 {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                                 {"A": "input", "Y": "output"}, {"A": reset, "Y": [inverted]})
                        reset = [inverted]
                    either = new_bits(1)[0]
                    add_cell(f"$proof$srst_or${register_name}", "$or",
                             {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                             {"A": "input", "B": "input", "Y": "output"},
                             {"A": old_enable, "B": reset, "Y": [either]})
                    old_enable = [either]
                both = new_bits(1)[0]
                add_cell(f"$proof$en_and${register_name}", "$and",
                         {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": "input", "B": "input", "Y": "output"},
                         {"A": old_enable, "B": [load], "Y": [both]})
                enable = both
            register["type"] = ENABLED[kind]
            register["parameters"]["EN_POLARITY"] = format(1, "032b")
            register["port_directions"]["EN"] = "input"
            register["connections"]["EN"] = [enable]
            members.extend(bit_name(b) for b in register["connections"]["Q"][:width])
        gates[group] = {"clock": bit_name(clock), "registers": sorted(members, key=natural)}

    # ------------------------------------------------------------------
    # Step 5: every register clocked straight from a port
    # ------------------------------------------------------------------
    for register_name, register in registers.items():
        clock = register["connections"]["CLK"][0]
        if clock not in input_bits:
            fail(f"{name}: register {bit_name(register['connections']['Q'][0])} is clocked by "
                 f"{bit_name(clock)}, which is neither a clock port nor a clock gate")

    # ------------------------------------------------------------------
    # Step 6: register table and the registers behind each gate's enable
    # ------------------------------------------------------------------
    register_bits = {}
    for register_name, register in registers.items():
        connections = register["connections"]
        reset = None
        if "ARST" in connections:
            reset = ["ARST", bit_name(connections["ARST"][0]), param(register, "ARST_POLARITY")]
        elif "ALOAD" in connections:
            reset = ["ALOAD", bit_name(connections["ALOAD"][0]), param(register, "ALOAD_POLARITY")]
        for bit in connections["Q"]:
            register_bits[bit_name(bit)] = {
                "clock": bit_name(connections["CLK"][0]),
                "polarity": param(register, "CLK_POLARITY"),
                "reset": reset}

    # Registers in the combinational fan-in of each gate's enable: a
    # register of one release alone must be one of these
    q_bits = {b: n for n, c in registers.items() for b in c["connections"]["Q"]}
    enable_sources = set()
    seen = set()
    stack = [b for b in gate_enables if isinstance(b, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in q_bits:
            enable_sources.add(bit_name(bit))
            continue
        source = driver.get(bit)
        if source is None:
            continue
        cell = cells.get(source[0])
        if cell is None:
            continue
        for pin, sig in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(b for b in sig if isinstance(b, int))

    # ------------------------------------------------------------------
    # Step 7: names kept on ports and registers only
    # ------------------------------------------------------------------
    for net_name in list(netnames):
        net = netnames[net_name]
        if net_name in ports:
            continue
        if net.get("hide_name", 0) or not any(b in q_bits for b in net["bits"] if isinstance(b, int)):
            del netnames[net_name]
    for port_name, port in ports.items():
        netnames.setdefault(port_name, {"hide_name": 0, "bits": port["bits"], "attributes": {}})

    out = {"creator": "tests/proof/gates.py", "modules": {name: module}}
    json.dump(out, open(out_json, "w"))
    report = {"unit": module_name, "gates": gates, "registers": register_bits,
              "enable_sources": sorted(enable_sources), "failures": failures,
              "ports": {p: [v["direction"], len(v["bits"])] for p, v in ports.items()}}
    json.dump(report, open(out_report, "w"), indent=1)
    for message in failures:
        print(f"FAIL {message}")
    print(f"{name}: {len(gates)} gates, {sum(len(g['registers']) for g in gates.values())} gated register bits, "
          f"{len(register_bits)} register bits, {len(failures)} faults")
    sys.exit(1 if failures else 0)


main()
