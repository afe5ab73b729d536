#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_fault.py  One fault in a GDS copy
# ----------------------------------------------------------------------------
"""Usage: gds_fault.py IN.gds OUT.gds metal1_shape_added|gds_truncated

Run with the Python that has the klayout module.
"""

import sys

import klayout.db as db

source, out, kind = sys.argv[1:4]

if kind == "gds_truncated":
    # Cut at half its length, inside the top cell
    data = open(source, "rb").read()
    open(out, "wb").write(data[:len(data) // 2])
    print(f"FAULT {kind}: {len(data) // 2} of {len(data)} bytes")
elif kind == "metal1_shape_added":
    # A 2 x 0.16 um rectangle on Metal1 (8/0) at the top cell's middle
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    centre = top.bbox().center()
    box = db.DBox(0, 0, 2.0, 0.16).moved(centre.x * layout.dbu, centre.y * layout.dbu)
    top.shapes(layout.layer(8, 0)).insert(box)
    layout.write(out)
    print(f"FAULT {kind}: {box} on 8/0 in {top.name}")
else:
    raise SystemExit(f"FAULT unknown kind {kind}")
