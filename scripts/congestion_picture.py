# ----------------------------------------------------------------------------
# congestion_picture.py  Global-route congestion around the notch's corner
# ----------------------------------------------------------------------------
# $PYTHON_EXE scripts/congestion_picture.py --out PNG --window X0 Y0 X1 Y1
#     --panel LABEL MAP DEF [--panel ...]
# MAP is the congestion map of the route stage (build/jota_erb/7_route_reports/
# congestion_map.csv) and DEF the layout it was routed on. Each panel gives a
# row of two maps: horizontal layers (Metal3, Metal5) and vertical layers
# (Metal2, Metal4). A gcell's colour is its usage over the router's capacity
# on those layers, blocked tracks included; a red frame marks a gcell where a
# layer overflows (usage over capacity). Blue bands are the TopMetal1 straps, whose via stacks run
# down to the rails; grey is the notch, dark grey the SRAMs.

import argparse
import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")

# Colour bins of usage over capacity
BINS = [
    (0.50, "#d8e8d0", "under 50%"),
    (0.80, "#f2e38c", "50 to 80%"),
    (0.95, "#f0a54a", "80 to 95%"),
    (1.00, "#d9603b", "95 to 100%"),
    (9.99, "#8b1a1a", "full"),
]


def read_map(path, window):
    """Capacity and usage per gcell and layer inside the window."""
    x0, y0, x1, y1 = window
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            gx0, gy0, gx1, gy1 = (float(row[k]) for k in ("x0", "y0", "x1", "y1"))
            if gx1 <= x0 or gx0 >= x1 or gy1 <= y0 or gy0 >= y1:
                continue
            entry = cells.setdefault((gx0, gy0, gx1, gy1), {})
            entry[row["layer"]] = (float(row["capacity"]), float(row["usage"]))
    return cells


def read_def(path):
    """Die polygon, TopMetal1 pin boxes and SRAM boxes of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
    # A supply pin's port holds its shapes relative to the port's place
    straps = []
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for port in pins.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for a, b, c, d in re.findall(r"LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            straps.append(((x + int(a)) / units, (y + int(b)) / units, (x + int(c)) / units, (y + int(d)) / units))
    sizes = {}
    for master in set(re.findall(r"(RM_IHPSG13_\w+)", text)):
        lef = open(os.path.join(SRAM_LEF, master + ".lef")).read()
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
        sizes[master] = (float(width), float(height))
    macros = []
    for master, x, y in re.findall(r"- \S+ (RM_IHPSG13_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        width, height = sizes[master]
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, straps, macros


def colour_of(ratio):
    for limit, colour, _ in BINS:
        if ratio < limit:
            return colour
    return BINS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--panel", nargs=3, action="append", metavar=("LABEL", "MAP", "DEF"), required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()
    x0, y0, x1, y1 = args.window
    span_x, span_y = x1 - x0, y1 - y0
    gap = 0.12 * span_x
    row_gap = 0.28 * span_y

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    def box(name, dx, dy, bx0, by0, bx1, by1):
        bx0, by0, bx1, by1 = max(bx0, x0), max(by0, y0), min(bx1, x1), min(by1, y1)
        if bx1 > bx0 and by1 > by0:
            top.shapes(layer(name)).insert(db.DBox(bx0 - x0 + dx, by0 - y0 + dy, bx1 - x0 + dx, by1 - y0 + dy))

    # Text as polygons, so that it scales with the picture
    generator = db.TextGenerator.default_generator()

    def text(dx, dy, string, height=0.03 * span_y):
        region = generator.text(string, layout.dbu, height / generator.dheight())
        top.shapes(layer("text")).insert(region.moved(db.Vector(round(dx / layout.dbu), round(dy / layout.dbu))))

    for row, (label, map_path, def_path) in enumerate(args.panel):
        cells = read_map(map_path, args.window)
        die, straps, macros = read_def(def_path)
        die_x = max(x for x, _ in die)
        die_y = max(y for _, y in die)
        overflow_total = 0
        for column, (title, names) in enumerate((("horizontal, Metal3 and 5", HORIZONTAL),
                                                 ("vertical, Metal2 and 4", VERTICAL))):
            dx = column * (span_x + gap)
            dy = -row * (span_y + row_gap)
            for (gx0, gy0, gx1, gy1), entry in cells.items():
                capacity = sum(entry.get(name, (0, 0))[0] for name in names)
                usage = sum(entry.get(name, (0, 0))[1] for name in names)
                if capacity <= 0:
                    continue
                box("bin " + colour_of(usage / capacity), dx, dy, gx0, gy0, gx1, gy1)
                overflow = sum(max(0.0, entry[name][1] - entry[name][0]) for name in names if name in entry)
                overflow_total += overflow
                if overflow > 0:
                    box("overflow", dx, dy, gx0, gy0, gx1, gy1)
            # The notch: the bounding box's south-east quarter
            box("notch", dx, dy, die_x / 2, 0, die_x, die_y / 2)
            for macro in macros:
                box("macro", dx, dy, *macro)
            for strap in straps:
                box("strap", dx, dy, *strap)
            text(dx, dy + span_y + 0.03 * span_y, f"{label}, {title}")
        text(0, -row * (span_y + row_gap) - 0.09 * span_y,
             f"{label}: global-route overflow in this window {overflow_total:.0f}")

    # Legend
    legend_y = -(len(args.panel) - 1) * (span_y + row_gap) - 0.22 * span_y
    for index, (_, colour, name) in enumerate(BINS):
        lx = index * 0.4 * span_x
        top.shapes(layer("bin " + colour)).insert(db.DBox(lx, legend_y, lx + 0.05 * span_x, legend_y + 0.05 * span_x))
        text(lx + 0.07 * span_x, legend_y, name)
    text(0, legend_y - 0.10 * span_x,
         f"window x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um; gcells 7.2 um; "
         "blue: TopMetal1 straps and their via stacks; grey: notch; dark grey: SRAM")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"notch": ("#b0b0b0", 0), "macro": ("#505050", 0), "strap": ("#2050d0", 1),
              "overflow": ("#ff0000", 1), "text": ("#000000", 0)}
    for name, index in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        if name.startswith("bin "):
            colour, pattern = name[4:], 0
        else:
            colour, pattern = styles[name]
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 2 if name == "overflow" else 1
        view.insert_layer(view.end_layers(), node)
    # Draw order: bins, notch, macros, straps, overflow frames, text
    bbox = top.dbbox()
    margin = 0.03 * span_x
    view.zoom_box(db.DBox(bbox.left - margin, bbox.bottom - margin, bbox.right + margin, bbox.top + margin))
    height = int(args.width * (bbox.height() + 2 * margin) / (bbox.width() + 2 * margin))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
