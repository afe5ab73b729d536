#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_def.py  Join an ECO's routed nets to the held layout
# ----------------------------------------------------------------------------
"""Write the ECO's DEF: the connected DEF (every wire but the touched
nets' as in release 1.1), with each touched net's entry and any new via
taken from the DEF in which only those nets were routed.

    splice_def.py CONNECT.def ROUTED.def TOUCHED.txt OUT.def
"""

import re
import sys


def sections(text, name):
    """Start and end offsets of a DEF section's body."""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not match:
        sys.exit(f"splice_def: no {name} section")
    end = text.index(f"\nEND {name}\n", match.end())
    return match, end


def entries(text, name):
    """Entries of a section, by name, each from '- ' to its closing ';'."""
    match, end = sections(text, name)
    body = text[match.end():end + 1]
    found = {}
    order = []
    for entry in re.finditer(r"^ *- (\S+) .*?;\n", body, re.M | re.S):
        found[entry.group(1)] = entry.group(0)
        order.append(entry.group(1))
    if len(order) != int(match.group(1)):
        sys.exit(f"splice_def: {name} declares {match.group(1)} entries, {len(order)} read")
    return found, order


def main():
    connect_path, routed_path, touched_path, out_path = sys.argv[1:5]
    connect = open(connect_path).read()
    routed = open(routed_path).read()
    touched = [line.strip() for line in open(touched_path) if line.strip()]

    # Nets
    nets, order = entries(connect, "NETS")
    routed_nets, _ = entries(routed, "NETS")
    for name in touched:
        if name not in nets or name not in routed_nets:
            sys.exit(f"splice_def: touched net {name} is missing from a DEF")
        nets[name] = routed_nets[name]
    match, end = sections(connect, "NETS")
    body = "".join(nets[name] for name in order)
    connect = connect[:match.end()] + body + connect[end + 1:]

    # Vias that the router defined for the touched nets
    vias, via_order = entries(connect, "VIAS")
    routed_vias, routed_via_order = entries(routed, "VIAS")
    added = [name for name in routed_via_order if name not in vias]
    for name in routed_via_order:
        if name in vias and vias[name] != routed_vias[name]:
            sys.exit(f"splice_def: via {name} differs between the DEFs")
    match, end = sections(connect, "VIAS")
    body = "".join(vias[name] for name in via_order) + "".join(routed_vias[name] for name in added)
    connect = (connect[:match.start()] + f"VIAS {len(via_order) + len(added)} ;\n" + body
               + connect[end + 1:])

    open(out_path, "w").write(connect)
    print(f"splice_def: {len(touched)} nets from {routed_path}, {len(added)} new vias")


if __name__ == "__main__":
    main()
