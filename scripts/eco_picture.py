#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py  Picture of the wiring that a metal-only change moved
# ----------------------------------------------------------------------------
# Usage: eco_picture.py BASE.gds ECO.gds ECO.def TOUCHED.txt OUT.png
# Run with the Python that has the klayout module ($PYTHON_EXE).

import re
import sys

import klayout.db as db
import klayout.lay as lay

base_path, eco_path, def_path, touched_path, out_path = sys.argv[1:6]

# Window: the wiring of the touched nets in the ECO's DEF, and a margin
touched = {line.strip() for line in open(touched_path) if line.strip()}
text = open(def_path).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
xs, ys = [], []
for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
    if entry.group(1) not in touched:
        continue
    wiring = re.sub(r"RECT\s*\([^)]*\)", "", entry.group(2))
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wiring):
        if x != "*":
            xs.append(int(x))
        if y != "*":
            ys.append(int(y))
if not xs or not ys:
    sys.exit(f"eco picture: FAIL no wiring of the touched nets in {def_path}")
margin = 20 * dbu
window = db.DBox((min(xs) - margin) / dbu, (min(ys) - margin) / dbu, (max(xs) + margin) / dbu, (max(ys) + margin) / dbu)

# Changed shapes per layer, within the window
layers = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
colours = {"Metal1": 0x3070ff, "Metal2": 0xff3030, "Metal3": 0x20a020, "Metal4": 0xc020c0, "Metal5": 0xe08000}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def flat(layout, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_overlapping(index, box.to_itype(layout.dbu)))
    region.merge()
    return region


base_layout = read(base_path)
eco_layout = read(eco_path)
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("eco")
counts = {}
for name, layer in layers.items():
    base = flat(base_layout, layer, window)
    eco = flat(eco_layout, layer, window)
    added = eco - base
    removed = base - eco
    top.shapes(picture.layer(100 + layer[0], 1)).insert(added)
    top.shapes(picture.layer(100 + layer[0], 2)).insert(removed)
    counts[name] = (added.count(), removed.count())

# Spare cells in use, as outlines
spare_layer = picture.layer(200, 0)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
used = set()
for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
    if entry.group(1).startswith("spare_"):
        continue
    used.update(re.findall(r"\(\s*(spare_\d+_\S+)\s+\S+\s*\)", entry.group(2)))
for match in re.finditer(r"^\s*-\s+(spare_\d+_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.S | re.M):
    if match.group(1) in used:
        x, y = int(match.group(2)), int(match.group(3))
        top.shapes(spare_layer).insert(db.Box(x, y, x + 2400, y + 3780))

# Drawing
picture.write("/tmp/eco_picture.gds")
view = lay.LayoutView()
view.load_layout("/tmp/eco_picture.gds", True)
view.clear_layers()
for name, layer in layers.items():
    for datatype, fill in ((1, colours[name]), (2, 0x909090)):
        props = lay.LayerPropertiesNode()
        props.source = f"{100 + layer[0]}/{datatype}@1"
        props.fill_color = fill
        props.frame_color = fill
        props.dither_pattern = 0 if datatype == 1 else 5
        view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "200/0@1"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(window)
view.max_hier()
view.save_image(out_path, 1200, int(1200 * window.height() / window.width()))
summary = ", ".join(f"{name} +{added} -{removed}" for name, (added, removed) in counts.items())
print(f"eco picture: wrote {out_path}, window {window}, {len(used)} spare cells in use; polygons {summary}")
