#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# miter_prep.py  Both releases of one unit made ready for the miter
# ----------------------------------------------------------------------------
"""Usage: miter_prep.py GOLD.json GATE.json GOLD.report.json GATE.report.json OUT_FOLDER

Writes OUT_FOLDER/gold.json and gate.json, each with
  - output proof_registers: the registers of both releases, in one order,
  - registers with an asynchronous reset starting at their reset value,
  - registers without reset loaded in the first step from input
    proof_init_N, which both releases share, so they start at any value,
    but alike,
  - every reset input held asserted in the first two steps,
and prints 1 when the unit has more than one clock (else 0).
"""
import json
import os
import sys

from names import bit_names


def prepare(path, paired, initial_inputs):
    design = json.load(open(path))
    (name, module), = design["modules"].items()
    cells = module["cells"]
    names = bit_names(module)
    next_bit = 1 + max(b for c in cells.values() for s in c["connections"].values() for b in s if isinstance(b, int))
    by_name = {}
    clocks = set()

    # the first step: a free-running register that starts at 1
    first = next_bit
    next_bit += 1
    cells["$proof$first"] = {"hide_name": 1, "type": "$ff", "attributes": {},
                             "parameters": {"WIDTH": format(1, "032b")},
                             "port_directions": {"D": "input", "Q": "output"},
                             "connections": {"D": ["0"], "Q": [first]}}
    module["netnames"]["proof_first"] = {"hide_name": 0, "bits": [first], "attributes": {"init": "1"}}

    # reset held in the first two steps: registers without reset load once
    # while the reset is on, as they do in the block's minimum reset
    second = next_bit
    held = next_bit + 1
    next_bit += 2
    cells["$proof$second"] = {"hide_name": 1, "type": "$ff", "attributes": {},
                              "parameters": {"WIDTH": format(1, "032b")},
                              "port_directions": {"D": "input", "Q": "output"},
                              "connections": {"D": [first], "Q": [second]}}
    module["netnames"]["proof_second"] = {"hide_name": 0, "bits": [second], "attributes": {"init": "0"}}
    cells["$proof$held"] = {"hide_name": 1, "type": "$or", "attributes": {},
                            "parameters": {k: format(v, "032b") for k, v in
                                           {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}.items()},
                            "port_directions": {"A": "input", "B": "input", "Y": "output"},
                            "connections": {"A": [first], "B": [second], "Y": [held]}}
    input_bits = {b for p in module["ports"].values() if p["direction"] == "input" for b in p["bits"]}
    resets = {}
    for cell in cells.values():
        for pin, polarity in (("ARST", "ARST_POLARITY"), ("ALOAD", "ALOAD_POLARITY")):
            bit = cell["connections"].get(pin, [None])[0]
            if bit in input_bits:
                resets[bit] = str(int(cell["parameters"][polarity], 2))
    forced = {}
    for bit, level in resets.items():
        forced[bit] = next_bit
        cells[f"$proof$reset_{bit}"] = {"hide_name": 1, "type": "$mux", "attributes": {},
                                         "parameters": {"WIDTH": format(1, "032b")},
                                         "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                                         "connections": {"A": [bit], "B": [level], "S": [held], "Y": [next_bit]}}
        next_bit += 1
    for cell_name, cell in cells.items():
        if cell_name.startswith("$proof$reset_"):
            continue
        for pin, sig in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                cell["connections"][pin] = [forced.get(b, b) for b in sig]

    for cell_name, cell in list(cells.items()):
        if "Q" not in cell["connections"] or cell["type"] == "$ff":
            continue
        connections = cell["connections"]
        clocks.add(connections["CLK"][0])
        q = connections["Q"]
        for bit in q:
            by_name[names.get(bit, f"bit{bit}")] = bit
        if cell["type"] in ("$adff", "$adffe"):
            start = cell["parameters"]["ARST_VALUE"][::-1]
        elif cell["type"] in ("$aldff", "$aldffe") and all(b in ("0", "1") for b in connections["AD"]):
            start = "".join(connections["AD"])
        elif cell["type"] in ("$dff", "$dffe"):
            # no reset: any start, the same in both releases
            inputs = []
            for bit in q:
                label = names.get(bit, f"bit{bit}")
                inputs.append(initial_inputs.setdefault(label, f"proof_init_{len(initial_inputs)}"))
            for index, input_name in enumerate(inputs):
                if input_name not in module["ports"]:
                    module["ports"][input_name] = {"direction": "input", "bits": [next_bit]}
                    module["netnames"][input_name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                    next_bit += 1
            cell["type"] = "$aldff" if cell["type"] == "$dff" else "$aldffe"
            cell["parameters"]["ALOAD_POLARITY"] = format(1, "032b")
            cell["port_directions"]["ALOAD"] = "input"
            cell["port_directions"]["AD"] = "input"
            connections["ALOAD"] = [first]
            connections["AD"] = [module["ports"][i]["bits"][0] for i in inputs]
            continue
        else:
            sys.exit(f"FAIL miter_prep: register {cell_name} of type {cell['type']} has no start value")
        # registers with reset start in reset (start holds bit 0 first)
        for index, bit in enumerate(q):
            module["netnames"][f"proof_start_{cell_name}_{index}"] = {
                "hide_name": 0, "bits": [bit], "attributes": {"init": start[index]}}

    missing = [n for n in paired if n not in by_name]
    if missing:
        sys.exit(f"FAIL miter_prep: {name} has no register {missing[0]}")
    module["ports"]["proof_registers"] = {"direction": "output", "bits": [by_name[n] for n in paired]}
    return design, len(clocks)


def main():
    gold_path, gate_path, gold_report, gate_report, out = sys.argv[1:6]
    gold_registers = json.load(open(gold_report))["registers"]
    gate_registers = json.load(open(gate_report))["registers"]
    paired = sorted(set(gold_registers) & set(gate_registers))
    initial_inputs = {}
    gold, gold_clocks = prepare(gold_path, paired, initial_inputs)
    gate, gate_clocks = prepare(gate_path, paired, initial_inputs)

    # every initial-value input on both sides, so the miter's ports match
    for design in (gold, gate):
        (module,) = design["modules"].values()
        next_bit = 1 + max(b for c in module["cells"].values() for s in c["connections"].values() for b in s if isinstance(b, int))
        for input_name in initial_inputs.values():
            if input_name not in module["ports"]:
                module["ports"][input_name] = {"direction": "input", "bits": [next_bit]}
                next_bit += 1
    os.makedirs(out, exist_ok=True)
    json.dump(gold, open(os.path.join(out, "gold.json"), "w"))
    json.dump(gate, open(os.path.join(out, "gate.json"), "w"))
    print(1 if max(gold_clocks, gate_clocks) > 1 else 0)


main()
