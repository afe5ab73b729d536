# ----------------------------------------------------------------------------
# drc_markers.py  DRC markers by rule, with the cells under each
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/drc_markers.py -rd gds=GDS -rd top=TOP
#     -rd reports=DIR -rd out=FILE
# Exits 1 if a marker stands or no report is found, so that a run that
# wrote nothing is never read as clean. klayout passes on sys.exit(1) but
# not a message given to sys.exit, so errors are printed first.

import glob
import os
import sys

import pya

names = {key: globals()[key] for key in ("gds", "top", "reports", "out")}
layout = pya.Layout()
layout.read(names["gds"])
top = layout.cell(names["top"])
if top is None:
    print(f"ERROR no cell {names['top']} in {names['gds']}")
    sys.exit(1)
lines = []

# Block pins
# The flow's map writes each pin of the block on its metal's drawing
# datatype (0) and on the pin datatype (2); the deck reads the drawing one.
for number, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1")):
    pin_index = layout.find_layer(number, 2)
    if pin_index is None:
        continue
    pins = pya.Region(top.shapes(pin_index))
    if pins.is_empty():
        continue
    drawing = pya.Region(top.shapes(layout.layer(number, 0)))
    uncovered = pins - drawing
    lines.append(f"pins {name}: {pins.count()} shapes on {number}/2, {uncovered.count()} not on {number}/0")

# Markers
# run_drc.py writes one report per table and merges them into one *_full
# report at the end; the merged one alone is read where it exists.
reports = sorted(glob.glob(os.path.join(names["reports"], "**", "*.lyrdb"), recursive=True))
merged = [path for path in reports if path.endswith("_full.lyrdb")]
reports = merged or reports
if not reports:
    print(f"ERROR no .lyrdb report under {names['reports']}")
    sys.exit(1)
metal1 = pya.Region(top.shapes(layout.layer(8, 0)))
total = 0
for path in reports:
    database = pya.ReportDatabase("")
    database.load(path)
    lines.append(f"report {os.path.relpath(path, names['reports'])}")
    for category in database.each_category():
        count = category.num_items()
        if count == 0:
            continue
        total += count
        lines.append(f"rule {category.name()}: {count}")
        masters = {}
        wired = 0
        shown = 0
        for item in database.each_item_per_category(category.rdb_id()):
            # The deep mode reports a marker inside a cell once, in the
            # cell's own coordinates.
            owner = database.cell_by_id(item.cell_id()).name()
            box = pya.DBox()
            for value in item.each_value():
                if value.is_box():
                    box += value.box()
                elif value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_edge():
                    box += value.edge().bbox()
            if owner != names["top"]:
                masters[f"inside {owner}"] = masters.get(f"inside {owner}", 0) + 1
                if shown < 12:
                    lines.append(f"    at ({box.center().x:.3f}, {box.center().y:.3f}) um of cell {owner}")
                    shown += 1
                continue
            search = box.to_itype(layout.dbu).enlarged(1)
            under = sorted({layout.cell(instance.cell_index).name
                            for instance in top.each_touching_inst(search)})
            for master in under:
                masters[master] = masters.get(master, 0) + 1
            routed = not (metal1 & pya.Region(search)).is_empty()
            wired += routed
            if shown < 12:
                lines.append(f"    at ({box.center().x:.3f}, {box.center().y:.3f}) um"
                             f"  cells: {' '.join(under) or '-'}"
                             f"  routed Metal1: {'yes' if routed else 'no'}")
                shown += 1
        ranked = sorted(masters.items(), key=lambda pair: -pair[1])[:8]
        lines.append(f"    cells under the markers: {', '.join(f'{m} {n}' for m, n in ranked)}")
        lines.append(f"    top-cell markers touching routed Metal1: {wired} of {count}")

lines.append(f"markers: {total}")
with open(names["out"], "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
if total:
    sys.exit(1)
