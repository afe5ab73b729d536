#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derive_patch.py  Changed cones and reused nets of an ECO
# ----------------------------------------------------------------------------
"""Compare release 1.1's final netlist with the patched RTL's synthesis.

    derive_patch.py BASE.v PATCHED.v NETS.txt [ECO.v REGISTERS.txt]

Both netlists are cut at registers, latches and macros, whose outputs and
the ports are given the same random values in both. Ports and registers of
the register file are biased so that reads and writes of its words occur.
The script prints:

- the registers whose next state differs (the changed cones), and those
  that the patch adds;
- for each term of the patch in NETS.txt (term, net, polarity), the nets of
  release 1.1 that carry the term's function, and whether the chosen net is
  one of them.

With ECO.v (the ECO's final netlist) and the list of spare registers that
became RTL registers (REGISTERS.txt, written by eco/eco1.tcl), it compares every register's next
state there with the patched synthesis. Random vectors find a difference;
they prove nothing, and the equivalence check is the proof.
"""

import hashlib
import os
import random
import re
import sys

WIDTH = 4096
LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = re.compile(r"^sg13g2_(s?dfr\w*|dll\w*|dlh\w*)$")
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------------


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def read_functions():
    text = open(LIBERTY).read()
    functions = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            if function and direction and direction.group(1) == "output":
                pins[pin.group(1)] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
        functions[match.group(1)] = pins
    return functions


def free_value(key):
    seed = int(hashlib.sha256(key.encode()).hexdigest()[:16], 16)
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    """Bit-parallel values of a netlist's nets over WIDTH vectors."""

    def __init__(self, path, functions, given):
        self.cells = read_netlist(path)
        self.functions = functions
        self.given = given
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or cell.startswith("RM_") and "DOUT" in pin:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = {"1'b0": 0, "1'b1": MASK}

    def net(self, name):
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net not in self.driver:
                self.value[net] = self.given.get(net, free_value("port:" + net))
                stack.pop()
                continue
            name_, pin = self.driver[net]
            cell, pins = self.cells[name_]
            if cell.startswith("RM_") or REGISTER.match(cell):
                key = f"q:{name_}"
                value = self.given.get(key, free_value(key))
                self.value[net] = ~value & MASK if pin == "Q_N" else value
            elif cell == "sg13g2_tielo":
                self.value[net] = 0
            elif cell == "sg13g2_tiehi":
                self.value[net] = MASK
            elif "lgcp" in cell:
                self.value[net] = free_value("gate:" + name_)
            else:
                inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
                missing = [n for n in inputs.values() if n not in self.value]
                if missing:
                    stack.extend(missing)
                    continue
                env = {p: self.value[n] for p, n in inputs.items()}
                self.value[net] = eval(self.functions[cell][pin], {}, env) & MASK
            stack.pop()
        return self.value[name]

    def registers(self):
        # The scan stitch's lockup latches are not in a synthesized netlist.
        return {name: pins for name, (cell, pins) in self.cells.items()
                if REGISTER.match(cell) and "D" in pins
                and not name.startswith("spare_") and not name.startswith("scan_lockup_")}

    def next_state(self, register):
        return self.net(self.cells[register][1]["D"])


# ----------------------------------------------------------------------------
# Biased inputs: AHB-Lite transfers to words 0, 8 and 9
# ----------------------------------------------------------------------------


def lanes(values, width):
    bits = [0] * width
    for lane, value in enumerate(values):
        for bit in range(width):
            if value >> bit & 1:
                bits[bit] |= 1 << lane
    return bits


def biased_inputs(seed):
    draw = random.Random(seed)
    given = {"scan_en": 0, "test_mode": 0}

    def bus(key, values, width, register=False):
        for bit, value in enumerate(lanes(values, width)):
            given[f"q:{key.format(bit)}" if register else key.format(bit)] = value

    bus("ahb_haddr[{}]", [draw.choice([0, 0, 0x20, 0x24, draw.getrandbits(13), draw.getrandbits(7)])
                          for _ in range(WIDTH)], 13)
    bus("ahb_hsize[{}]", [draw.choice([2, 2, 2, draw.getrandbits(3)]) for _ in range(WIDTH)], 3)
    for port, share in (("ahb_hsel", 0.85), ("ahb_hready", 0.85), ("ahb_htrans[1]", 0.85), ("ahb_hwrite", 0.3)):
        given[port] = lanes([int(draw.random() < share) for _ in range(WIDTH)], 1)[0]
    bus("u_regs.phase[{}]$_DFFE_PP0P_", [draw.choice([0, 1, 1, 6, draw.getrandbits(3)]) for _ in range(WIDTH)],
        3, register=True)
    bus("u_regs.write_index[{}]$_DFFE_PP0P_", [draw.choice([8, 9, 8, 9, 0, draw.getrandbits(5)])
                                               for _ in range(WIDTH)], 5, register=True)
    given["q:u_regs.write_index_valid$_DFFE_PP0P_"] = lanes([int(draw.random() < 0.8) for _ in range(WIDTH)], 1)[0]
    return given


# ----------------------------------------------------------------------------
# Terms of the patch, from the RTL of erb_regs and erb_retx
# ----------------------------------------------------------------------------


def rtl_terms(given, patched):
    def q(name):
        return given.get(f"q:{name}", free_value(f"q:{name}"))

    def port(name):
        return given.get(name, free_value("port:" + name))

    def inv(value):
        return ~value & MASK

    def equal(bits, value):
        result = MASK
        for bit, signal in enumerate(bits):
            result &= signal if value >> bit & 1 else inv(signal)
        return result

    address = [port(f"ahb_haddr[{bit}]") for bit in range(13)]
    size = [port(f"ahb_hsize[{bit}]") for bit in range(3)]
    phase = [q(f"u_regs.phase[{bit}]$_DFFE_PP0P_") for bit in range(3)]
    write_index = [q(f"u_regs.write_index[{bit}]$_DFFE_PP0P_") for bit in range(5)]
    index = address[2:7]
    below_20 = 0
    for value in range(20):
        below_20 |= equal(index, value)
    plain = equal(address[7:13], 0) & below_20
    stat = equal(address[7:13], 1)
    table = inv(address[12]) & address[11] | address[12] & inv(address[11])
    completing = equal(phase, 0) | equal(phase, 1) | equal(phase, 6)
    transfer = port("ahb_hsel") & port("ahb_htrans[1]") & port("ahb_hready") & completing
    bad = inv(equal(size, 2)) | address[0] | address[1]
    read_load = transfer & inv(bad) & inv(port("ahb_hwrite")) & inv(table) & inv(stat)
    write_phase = equal(phase, 1) & q("u_regs.write_index_valid$_DFFE_PP0P_")
    fab_edge_next = inv(q("u_regs.fab_phase$_DFF_PP0_") ^ q("u_regs.phase_seen$_DFF_PP0_"))
    return {
        "event_resync": patched.next_state("u_retx.irq_event[6]$_DFF_PP0_"),
        "fab_edge_next_n": inv(fab_edge_next),
        "write_status": write_phase & equal(write_index, 8),
        "write_enable": write_phase & equal(write_index, 9),
        "read_load_n": inv(read_load),
        "select_id_n": inv(plain & equal(index, 0)),
        "select_status": plain & equal(index, 8),
        "select_enable": plain & equal(index, 9),
        "hwdata_6": port("ahb_hwdata[6]"),
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def main():
    base_path, patched_path, nets_path = sys.argv[1:4]
    eco_path = sys.argv[4] if len(sys.argv) > 5 else None
    register_map = {}
    if eco_path:
        for line in open(sys.argv[5]):
            if line.strip():
                spare, register = line.split()
                register_map[spare] = register
    functions = read_functions()
    given = biased_inputs(11)
    base = Netlist(base_path, functions, given)
    patched = Netlist(patched_path, functions, given)
    failed = 0

    # Changed cones
    base_registers = base.registers()
    patched_registers = patched.registers()
    added = sorted(set(patched_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(patched_registers))
    changed = sorted(name for name in patched_registers if name in base_registers
                     and patched.next_state(name) != base.next_state(name))
    print(f"registers: {len(base_registers)} in release 1.1, {len(patched_registers)} patched")
    for name in added:
        print(f"  added    {name}")
    for name in removed:
        print(f"  removed  {name}")
    for name in changed:
        print(f"  changed  {name}")

    # Reused nets
    for net in list(base.driver):
        base.net(net)
    by_value = {}
    for net, value in base.value.items():
        by_value.setdefault(value, []).append(net)
    terms = rtl_terms(given, patched)
    print("terms:")
    for line in open(nets_path):
        if not line.strip() or line.startswith("#"):
            continue
        term, net = line.split()[:2]
        if term not in terms:
            print(f"  {term}: no such term")
            failed += 1
            continue
        carriers = sorted(by_value.get(terms[term], []))
        ok = net in carriers
        failed += not ok
        print(f"  {term:16s} {net:12s} {'carries it' if ok else 'DOES NOT carry it'}; "
              f"nets with the function: {' '.join(carriers[:8])}{' ...' if len(carriers) > 8 else ''}")

    # The ECO's netlist against the patched synthesis
    if eco_path:
        eco_given = dict(given)
        for spare, register in register_map.items():
            eco_given[f"q:{spare}"] = given.get(f"q:{register}", free_value(f"q:{register}"))
        eco = Netlist(eco_path, functions, eco_given)
        eco_by_function = {}
        for name, (cell, pins) in eco.cells.items():
            if REGISTER.match(cell) and "D" in pins:
                eco_by_function[register_map.get(name, name)] = eco.next_state(name)
        missing = [name for name in patched_registers if name not in eco_by_function]
        differ = [name for name in patched_registers
                  if name in eco_by_function and eco_by_function[name] != patched.next_state(name)]
        print(f"eco netlist: {len(patched_registers) - len(missing)} registers paired, {len(missing)} missing, "
              f"{len(differ)} with another next state than the patched synthesis")
        for name in missing[:20]:
            print(f"  missing  {name}")
        failed += len(missing)
        for name in differ[:20]:
            print(f"  differs  {name}")
        failed += len(differ)
    print("derive_patch: " + ("PASS" if failed == 0 else f"FAIL, {failed} faults"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
