# ----------------------------------------------------------------------------
# arrays.py  Array bits of both releases in the order of their elements
# ----------------------------------------------------------------------------
# Usage: arrays.py GOLD.json GATE.json   (rewrites both in place)
"""Registers written one element of an array at a time are named
``$driver$X[k]``. An unpacked array lays element 0 at the top bits of its
flattened net and a packed [K-1:0] one at the bottom, so where both
releases write array X element by element and lay an element at
different bits, both nets are laid out again with element k at bits k*W
to k*W+W-1. The pairing by name then pairs the same element in both. An
array that either release writes whole, or that both lay out alike, keeps
its flattened order."""

import json
import re
import sys

from names import REGISTER_TYPES


def element_drivers(module):
    """{array net: {element: Q bits}} for arrays written element by element."""
    elements = {}
    for cell_name, cell in module["cells"].items():
        match = re.fullmatch(r"\$driver\$(.+)\[(\d+)\]", cell_name)
        if cell["type"] in REGISTER_TYPES and match and match.group(1) in module["netnames"]:
            elements.setdefault(match.group(1), {})[int(match.group(2))] = cell["connections"]["Q"]
    complete = {}
    for net_name, parts in elements.items():
        net = module["netnames"][net_name]
        widths = {len(q) for q in parts.values()}
        if len(widths) != 1 or net.get("offset", 0) != 0:
            continue
        if sorted(parts) != list(range(len(parts))):
            continue
        if sorted(b for q in parts.values() for b in q) != sorted(net["bits"]):
            continue
        complete[net_name] = parts
    return complete


def main():
    paths = sys.argv[1:3]
    designs = [json.load(open(p)) for p in paths]
    modules = [next(iter(d["modules"].values())) for d in designs]
    drivers = [element_drivers(m) for m in modules]
    for net_name in sorted(set(drivers[0]) & set(drivers[1])):
        if len(drivers[0][net_name]) != len(drivers[1][net_name]):
            continue
        # Each element's place in its flattened net; where both releases
        # agree, the nets already pair element for element
        places = [[sorted(m["netnames"][net_name]["bits"].index(b) for b in parts[k]) for k in range(len(parts))]
                  for m, parts in zip(modules, (drivers[0][net_name], drivers[1][net_name]))]
        if places[0] == places[1]:
            continue
        for module, parts in zip(modules, (drivers[0][net_name], drivers[1][net_name])):
            module["netnames"][net_name]["bits"] = [b for k in range(len(parts)) for b in parts[k]]
        print(f"array {net_name}: {len(drivers[0][net_name])} elements laid out in element order in both")
    for path, design in zip(paths, designs):
        json.dump(design, open(path, "w"))


main()
