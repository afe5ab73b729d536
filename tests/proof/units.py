#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# units.py  Proof units of the changed modules, with their test inputs
# ----------------------------------------------------------------------------
"""Usage: units.py OLD.json NEW.json CHANGED_MODULES OUT.txt

A unit is an instance of the top whose subtree holds a module that
changed, and the top itself when jota_erb changed. Each line of OUT.txt is
INSTANCE OLD_MODULE NEW_MODULE OLD_TIED NEW_TIED, where TIED lists the
unit's inputs that the top drives from scan_en or test_mode ('-' for none).
Exits 1 with a FAIL line when a changed module is not in the new design or
a unit is missing from one release.
"""
import json
import sys

TEST_PORTS = ("scan_en", "test_mode")


def load(path):
    modules = json.load(open(path))["modules"]
    return modules, modules["jota_erb"]


def definition(module_name):
    return module_name.split("$", 1)[0]


def subtree(modules, module_name):
    found = {definition(module_name)}
    for cell in modules[module_name]["cells"].values():
        if cell["type"] in modules and not cell["type"].startswith("$"):
            found |= subtree(modules, cell["type"])
    return found


def tied_inputs(top, cell):
    test_bits = {b for p in TEST_PORTS if p in top["ports"] for b in top["ports"][p]["bits"]}
    tied = []
    for pin, sig in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input" and sig and all(b in test_bits for b in sig):
            tied.append(pin)
    return ",".join(sorted(tied)) or "-"


def main():
    old_path, new_path, changed_path, out_path = sys.argv[1:5]
    changed = set(open(changed_path).read().split())
    old_modules, old_top = load(old_path)
    new_modules, new_top = load(new_path)
    failures = []
    lines = []
    covered = set()
    for instance in sorted(new_top["cells"]):
        new_cell = new_top["cells"][instance]
        if new_cell["type"] not in new_modules or new_cell["type"].startswith("$"):
            continue
        inside = subtree(new_modules, new_cell["type"])
        if not inside & changed:
            continue
        covered |= inside & changed
        old_cell = old_top["cells"].get(instance)
        if old_cell is None or old_cell["type"] not in old_modules:
            failures.append(f"unit {instance} has no instance in release 2.0")
            continue
        lines.append(f"{instance} {old_cell['type']} {new_cell['type']} "
                     f"{tied_inputs(old_top, old_cell)} {tied_inputs(new_top, new_cell)}")
    if "jota_erb" in changed:
        covered.add("jota_erb")
        lines.append(f"jota_erb jota_erb jota_erb {','.join(TEST_PORTS)} {','.join(TEST_PORTS)}")
    for module in sorted(changed - covered):
        failures.append(f"changed module {module} is not in the design of release 2.1")
    open(out_path, "w").write("".join(line + "\n" for line in lines))
    for message in failures:
        print(f"FAIL {message}")
    sys.exit(1 if failures else 0)


main()
