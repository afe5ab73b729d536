# ----------------------------------------------------------------------------
# offgrid_vertices.py  Vertices off the 5 nm grid on one layer of a cell
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/offgrid_vertices.py -rd gds=GDS -rd cell=NAME
#     -rd layer=8/2
# Counts the hull vertices of every shape under the cell, in the cell's own
# coordinates, that lie off the kit's 5 nm drawing grid.

import sys

import pya

names = {key: globals()[key] for key in ("gds", "cell", "layer")}
layout = pya.Layout()
layout.read(names["gds"])
cell = layout.cell(names["cell"])
if cell is None:
    print(f"ERROR no cell {names['cell']} in {names['gds']}")
    sys.exit(1)
number, datatype = (int(part) for part in names["layer"].split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    print(f"ERROR no layer {names['layer']} in {names['gds']}")
    sys.exit(1)
grid = int(round(0.005 / layout.dbu))

shapes = 0
off_grid = {}
iterator = cell.begin_shapes_rec(index)
while not iterator.at_end():
    shape = iterator.shape()
    if not shape.is_text():
        shapes += 1
        polygon = shape.polygon.transformed(iterator.trans())
        for point in polygon.each_point_hull():
            if point.x % grid or point.y % grid:
                owner = iterator.cell().name
                off_grid[owner] = off_grid.get(owner, 0) + 1
    iterator.next()

print(f"{names['cell']} {names['layer']}: {shapes} shapes, {sum(off_grid.values())} vertices off the 5 nm grid")
for owner, count in sorted(off_grid.items()):
    print(f"    {count} in {owner}")
