# ----------------------------------------------------------------------------
# decap_metal1.py  Decap Metal1 against the routed Metal1 of a GDS
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/decap_metal1.py -rd gds=GDS -rd top=TOP
# Counts the overlaps (shorts) and the gaps under 0.18 um (rule M1.b) between
# the Metal1 of every decap inside its rails and the top cell's own Metal1,
# the router's wires. The rails, 0.44 um wide and longer than 10 um, are
# left out on both sides. Exits 1 on an overlap or a gap.

import sys

import pya

names = {key: globals()[key] for key in ("gds", "top")}
layout = pya.Layout()
layout.read(names["gds"])
top = layout.cell(names["top"])
if top is None:
    print(f"ERROR no cell {names['top']} in {names['gds']}")
    sys.exit(1)
metal1 = layout.layer(8, 0)
micron = round(1 / layout.dbu)

# Routed Metal1 without the rails
wires = pya.Region()
rails = 0
for shape in top.shapes(metal1).each():
    box = shape.bbox()
    if box.height() == round(0.44 * micron) and box.width() > 10 * micron:
        rails += 1
        continue
    wires.insert(shape.polygon)
wires.merge()

# Decap Metal1 between the rails, placed
fingers = pya.Region()
counts = {}
for name in ("sg13g2_decap_8", "sg13g2_decap_4"):
    cell = layout.cell(name)
    if cell is None:
        continue
    inside = pya.Region(cell.shapes(metal1)) & pya.Region(
        pya.Box(0, round(0.22 * micron), cell.bbox().right, round(3.56 * micron)))
    counts[name] = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            fingers.insert(inside.transformed(instance.cplx_trans))
            counts[name] += 1
fingers.merge()

overlaps = (fingers & wires).count()
gaps = fingers.separation_check(wires, round(0.18 * micron)).count()
print(f"decaps: {', '.join(f'{n} {c}' for n, c in counts.items()) or 'none'}")
print(f"routed Metal1: {wires.count()} polygons ({rails} rails left out)")
print(f"decap Metal1 overlapping routed Metal1: {overlaps}")
print(f"decap Metal1 under 0.18 um from routed Metal1: {gaps}")
if not counts:
    print("ERROR no decap cell in the layout")
    sys.exit(1)
if overlaps or gaps:
    sys.exit(1)
