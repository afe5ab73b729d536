# ----------------------------------------------------------------------------
# gds_merge.py  Final DEF merged with the cell and SRAM layouts
# ----------------------------------------------------------------------------

import re
import sys

import pya

names = {key: globals()[key] for key in ("def", "out", "top", "lyt", "map", "lefs", "gds")}
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.map_file = names["map"]
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.macro_resolution_mode = 1
# Only the LEFs named here: the DEF's folder also holds the block's own
# abstracts, which define the top as a macro once more.
options.lefdef_config.read_lef_with_def = False

# Layout of the design, with the library cells left empty
layout = pya.Layout()
layout.read(names["def"], options)
top = layout.cell(names["top"])
if top is None:
    sys.exit(f"ERROR no cell {names['top']} in {names['def']}")
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# Cell and SRAM layouts fill the empty cells by name
for path in names["gds"].split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(names["top"])
result_top.copy_tree(top)

errors = 0

# The SRAM libraries hold empty placeholder cells of the bit array
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+")
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.fullmatch(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != names["top"] and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

# TopMetal2 belongs to the chip
for datatype in range(0, 64):
    index = result.find_layer(134, datatype)
    if index is None:
        continue
    shapes = result_top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"ERROR {count} shapes on TopMetal2 (134/{datatype})")
        errors += 1

if errors:
    sys.exit(1)
result.write(names["out"])
print(f"wrote {names['out']}")
