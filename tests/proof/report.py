#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report.py  Verdict of one proof unit, one line per gated group
# ----------------------------------------------------------------------------
"""Usage: report.py UNIT GOLD.report.json GATE.report.json EQUIV_STATUS SEQUENTIAL OUT.txt

SEQUENTIAL is the sequential proof's result: 'not-run', 'proven',
'failed <evidence>' or 'undecided <evidence>'. Writes the unit's lines to
OUT.txt and exits 0 only when the unit is proven.
"""
import json
import re
import sys


def natural(text):
    """Sort key that puts entry 9 before entry 10."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    unit, gold_path, gate_path, status_path, sequential, out_path = sys.argv[1:7]
    gold = json.load(open(gold_path))
    gate = json.load(open(gate_path))
    faults = list(gold["failures"]) + list(gate["failures"])

    # ------------------------------------------------------------------
    # Ports and register pairs
    # ------------------------------------------------------------------
    for port in sorted(set(gold["ports"]) | set(gate["ports"])):
        if gold["ports"].get(port) != gate["ports"].get(port):
            faults.append(f"port {port}: release 2.0 {gold['ports'].get(port)}, release 2.1 {gate['ports'].get(port)}")
    gold_registers = gold["registers"]
    gate_registers = gate["registers"]
    for name in sorted(set(gold_registers) - set(gate_registers)):
        faults.append(f"register {name} of release 2.0 has no partner in release 2.1")
    registered_enables = sorted(set(gate_registers) - set(gold_registers))
    for name in registered_enables:
        if name not in gate["enable_sources"]:
            faults.append(f"register {name} of release 2.1 has no partner and feeds no gate's enable")
    for name in sorted(set(gold_registers) & set(gate_registers)):
        if gold_registers[name] != gate_registers[name]:
            faults.append(f"register {name}: clock or reset differ ({gold_registers[name]} against {gate_registers[name]})")

    # ------------------------------------------------------------------
    # Register-matched equivalence
    # ------------------------------------------------------------------
    try:
        status = open(status_path).read()
    except OSError:
        status = ""
    unproven = set()
    total = re.search(r"Found (\d+) \$equiv cells", status)
    if total is None:
        faults.append(f"no equivalence status in {status_path}")
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])?", status):
        unproven.add(match.group(1) + (f"[{match.group(2)}]" if match.group(2) else ""))
    matched_proven = total is not None and "Equivalence successfully proven!" in status

    needs_sequential = bool(unproven) or bool(registered_enables)
    if needs_sequential and sequential == "not-run":
        faults.append("the sequential proof did not run")
    if needs_sequential:
        method = "sequential proof from reset"
        proven = sequential == "proven" and not faults
    else:
        method = "register-matched induction"
        proven = matched_proven and not faults

    # ------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------
    lines = []
    verdict = "proven" if proven else ("undecided" if sequential.startswith("undecided") and not faults else "failed")
    pairs = len(set(gold_registers) & set(gate_registers))
    lines.append(f"unit {unit}: {verdict} by {method}; {pairs} register bits paired, "
                 f"{len(unproven)} not closed by register matching, sequential proof {sequential}")
    for message in faults:
        lines.append(f"  fault: {message}")
    for group, data in sorted(gate["gates"].items(), key=lambda item: natural(item[0])):
        bits = data["registers"]
        open_bits = [b for b in bits if b in unproven]
        if proven:
            result = "proven"
        elif open_bits and sequential.startswith("failed"):
            result = "failed"
        elif open_bits:
            result = "undecided" if sequential.startswith("undecided") else "failed"
        else:
            result = "undecided (unit not proven)"
        first = bits[0] if bits else "none"
        lines.append(f"  group {unit}.{group}: {result}; {len(bits)} bits from {first}, clock {data['clock']}"
                     + (f", {len(open_bits)} bits open after register matching" if open_bits else ""))
    for name in registered_enables:
        result = "proven equal to the old load condition" if proven else verdict
        lines.append(f"  registered enable {unit}.{name}: {result}")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if proven else 1)


main()
