# ----------------------------------------------------------------------------
# decap_metal1_short.py  Bad input for scripts/decap_metal1.py
# ----------------------------------------------------------------------------
# klayout -zz -r tests/cases/decap_metal1_short.py -rd folder=DIR
# Writes DIR/decap_metal1_short.gds: one sg13g2_decap_8 from the kit's cell
# library in a top cell jota_erb, with a routed Metal1 wire across its
# middle (a short) and a second one 0.1 um east of its VDD finger (M1.b).
# scripts/decap_metal1.py must exit 1 on it.

import os

import pya

folder = globals()["folder"]
os.makedirs(folder, exist_ok=True)
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = pya.Layout()
layout.read(library)
decap = layout.cell("sg13g2_decap_8")
top = layout.create_cell("jota_erb")
top.insert(pya.CellInstArray(decap.cell_index(), pya.Trans(0, 0)))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.Box(-1000, 1600, 5000, 1760))
top.shapes(metal1).insert(pya.Box(2255, 2600, 2415, 3400))
for cell in list(layout.each_cell()):
    if cell.cell_index() not in (top.cell_index(), decap.cell_index()) and cell.parent_cells() == 0:
        cell.delete()
layout.write(os.path.join(folder, "decap_metal1_short.gds"))
