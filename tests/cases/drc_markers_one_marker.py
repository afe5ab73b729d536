# ----------------------------------------------------------------------------
# drc_markers_one_marker.py  Bad input for scripts/drc_markers.py
# ----------------------------------------------------------------------------
# klayout -zz -r tests/cases/drc_markers_one_marker.py -rd folder=DIR
# Writes DIR/one_marker.gds, two Metal1 wires 0.1 um apart in a top cell
# jota_erb, and DIR/reports/one_marker.lyrdb with one M1.b marker between
# them. scripts/drc_markers.py must exit 1 on it, and on DIR/empty, which
# holds no report.

import os

import pya

folder = globals()["folder"]
os.makedirs(os.path.join(folder, "reports"), exist_ok=True)
os.makedirs(os.path.join(folder, "empty"), exist_ok=True)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jota_erb")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.Box(0, 0, 1000, 160))
top.shapes(metal1).insert(pya.Box(0, 260, 1000, 420))
layout.write(os.path.join(folder, "one_marker.gds"))

database = pya.ReportDatabase("one_marker")
category = database.create_category("M1.b")
cell = database.create_cell("jota_erb")
item = database.create_item(cell.rdb_id(), category.rdb_id())
item.add_value(pya.DBox(0, 0.16, 1.0, 0.26))
database.save(os.path.join(folder, "reports", "one_marker.lyrdb"))
