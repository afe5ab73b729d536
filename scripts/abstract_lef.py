# ----------------------------------------------------------------------------
# abstract_lef.py  Block abstract with antenna data and full obstructions
# ----------------------------------------------------------------------------
# Usage: python3 abstract_lef.py RAW.lef DESIGN.def TECH.lef OUT.lef CELL.lef...
#
# laypnr's abstract gives the pin shapes. This script writes the abstract
# that the chip reads:
#
#   - pins as laypnr drew them, checked against the layer and edge that the
#     plan gives each side;
#   - antenna data of every signal pin, computed here from the routed DEF and
#     the cells' LEF: gate area on the port net, diffusion area of its
#     drivers and diodes, and the metal and cut area that the block drew on
#     the net, layer by layer;
#   - obstructions over the L on every layer from Metal1 to TopMetal1 and
#     their vias, cut back only around the pins, so that the chip routes
#     nothing over the block below TopMetal2; TopVia2 and TopMetal2 stay
#     free for the chip's straps and their vias onto the TopMetal1 pins;
#   - the L itself on the OVERLAP layer.
#
# Runs in KLayout's Python ($PYTHON_EXE), whose Region merges shapes.

import re
import sys
from collections import defaultdict

import klayout.db as kdb

raw_lef, def_file, tech_lef, out_lef = sys.argv[1:5]
cell_lefs = sys.argv[5:]
errors = []

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

layers = []
layer_type = {}
layer_width = {}
layer_spacing = {}
layer_thickness = {}
vias = {}
with open(tech_lef) as handle:
    text = handle.read()
for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
    name, body = match.group(1), match.group(2)
    kind = re.search(r"\bTYPE\s+(\w+)", body).group(1)
    layers.append(name)
    layer_type[name] = kind
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if width:
        layer_width[name] = float(width.group(1))
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+([\d.]+)", body, re.S)
    if spacing:
        layer_spacing[name] = float(spacing.group(1))
    elif table:
        layer_spacing[name] = float(table.group(1))
    thickness = re.search(r"\bTHICKNESS\s+([\d.]+)", body)
    if thickness:
        layer_thickness[name] = float(thickness.group(1))
for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
    shapes = []
    current = None
    for line in match.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT":
            shapes.append((current, tuple(float(value) for value in words[1:5])))
    vias[match.group(1)] = shapes

routing = [name for name in layers if layer_type[name] == "ROUTING"]
cuts = [name for name in layers if layer_type[name] == "CUT" and name != "Cont"]
block_routing = routing[: routing.index("TopMetal1") + 1]
block_cuts = cuts[: cuts.index("TopVia1") + 1]

# ----------------------------------------------------------------------------
# Cell antenna data
# ----------------------------------------------------------------------------

gate_area = {}
diff_area = {}
for path in cell_lefs:
    with open(path) as handle:
        text = handle.read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
            key = (macro.group(1), pin.group(1))
            gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2))]
            diffs = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin.group(2))]
            # One value a layer may be given; the gate is the same on each
            if gates:
                gate_area[key] = max(gates)
            if diffs:
                diff_area[key] = max(diffs)

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die_points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                       re.search(r"DIEAREA(.*?);", text).group(1))]
if len(die_points) == 2:
    (x0, y0), (x1, y1) = die_points
    die_points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
outline = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in die_points]))
die_box = outline.bbox()

masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0), re.M))

ports = {}
pins_section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
for block in re.split(r"\n\s*-\s+", pins_section)[1:]:
    name = block.split()[0]
    net = re.search(r"\+\s+NET\s+(\S+)", block).group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block).group(1)
    use = re.search(r"\+\s+USE\s+(\w+)", block)
    ports[name] = (net, direction, use.group(1) if use else "SIGNAL")

signal_nets = {net: name for name, (net, direction, use) in ports.items() if use not in ("POWER", "GROUND")}
nets_section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
del text

net_text = {}
for block in re.split(r"\n\s*-\s+", nets_section)[1:]:
    name = block.split(None, 1)[0]
    if name in signal_nets:
        net_text[name] = block


def to_dbu(value, previous):
    return previous if value == "*" else int(value)


def net_geometry(name, block):
    """Metal per routing layer and cuts per via layer of one routed net."""
    metal = defaultdict(kdb.Region)
    cut = defaultdict(kdb.Region)
    if "NONDEFAULTRULE" in block:
        errors.append(f"net {name} has a non-default rule, whose widths this script does not read")
    routed = block.split("+ ROUTED", 1)
    if len(routed) < 2:
        return metal, cut
    for segment in re.split(r"\bNEW\b", routed[1]):
        segment = segment.split("+ USE")[0].replace(";", " ")
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        if layer not in layer_width:
            errors.append(f"net {name}: unknown layer {layer}")
            continue
        half = int(round(layer_width[layer] * dbu / 2))
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = to_dbu(values[0], points[-1][0] if points else None)
                y = to_dbu(values[1], points[-1][1] if points else None)
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = points[-1]
                metal[layer].insert(kdb.Box(x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in vias or word.upper() in {key.upper() for key in vias}:
                via_name = next(key for key in vias if key.upper() == word.upper())
                x, y = points[-1]
                for via_layer, (left, bottom, right, top) in vias[via_name]:
                    box = kdb.Box(int(round(x + left * dbu)), int(round(y + bottom * dbu)),
                                  int(round(x + right * dbu)), int(round(y + top * dbu)))
                    if layer_type.get(via_layer) == "CUT":
                        cut[via_layer].insert(box)
                    else:
                        metal[via_layer].insert(box)
                index += 1
            else:
                errors.append(f"net {name}: unread route element {word}")
                index += 1
        # Wire segments, extended by half their width at both ends
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            box = kdb.Box(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
            metal[layer].insert(box)
    return metal, cut


antenna = {}
unconnected = set()
for net, port in signal_nets.items():
    block = net_text.get(net)
    if block is None:
        errors.append(f"port {port}: net {net} not found in the DEF")
        continue
    metal, cut = net_geometry(net, block)
    gates = 0.0
    diffs = 0.0
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
        if instance == "PIN":
            continue
        master = masters.get(instance)
        if master is None:
            errors.append(f"port {port}: instance {instance} not in COMPONENTS")
            continue
        gates += gate_area.get((master, pin), 0.0)
        diffs += diff_area.get((master, pin), 0.0)
    area = {}
    side = {}
    for layer, region in metal.items():
        region.merge()
        area[layer] = region.area() / dbu ** 2
        side[layer] = region.perimeter() / dbu * layer_thickness.get(layer, 0.0)
    cut_area = {layer: region.merged().area() / dbu ** 2 for layer, region in cut.items()}
    antenna[port] = (gates, diffs, area, side, cut_area)
    if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", block.split("+")[0])) == 1:
        unconnected.add(port)

# ----------------------------------------------------------------------------
# Abstract of laypnr: header, pins
# ----------------------------------------------------------------------------

with open(raw_lef) as handle:
    raw = handle.read()
macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", raw, re.S | re.M)
top = macro.group(1)
pin_blocks = {}
for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\n", macro.group(2), re.S | re.M):
    pin_blocks[match.group(1)] = match.group(2)
header = re.search(r"^(.*?)^  PIN", macro.group(2), re.S | re.M).group(1)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", header)
width_um, height_um = float(size.group(1)), float(size.group(2))


def port_shapes(body):
    shapes = []
    for port in re.findall(r"PORT\n(.*?)END", body, re.S):
        current = None
        for line in port.splitlines():
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                current = words[1]
            elif words and words[0] == "RECT":
                shapes.append((current, tuple(float(value) for value in words[1:5])))
    return shapes


# The pins of the abstract and of the DEF are the same set
for name in sorted(set(ports) ^ set(pin_blocks)):
    errors.append(f"pin {name} is in {'the DEF' if name in ports else 'the abstract'} only")

# Plan: Metal2 on the north edge and the notch's horizontal edge, Metal3 on
# the west edge and the notch's vertical edge; notch pins 0.3 um back.
half_width, half_height = width_um / 2, height_um / 2
edges = {
    "north": ("Metal2", lambda b: abs(b[3] - height_um) < 1e-3),
    "west": ("Metal3", lambda b: abs(b[0]) < 1e-3),
    "notch horizontal": ("Metal2", lambda b: b[0] >= half_width and abs(b[1] - (half_height + 0.3)) < 1e-3),
    "notch vertical": ("Metal3", lambda b: b[3] <= half_height and abs(b[2] - (half_width - 0.3)) < 1e-3),
}
side_count = defaultdict(int)
pin_edge = {}
for name, body in pin_blocks.items():
    if name not in ports or ports[name][2] in ("POWER", "GROUND"):
        continue
    shapes = port_shapes(body)
    found = [edge for edge, (layer, test) in edges.items()
             if shapes and all(shape_layer == layer and test(box) for shape_layer, box in shapes)]
    if len(found) != 1:
        errors.append(f"pin {name} is on no edge of the plan: {shapes}")
    else:
        side_count[found[0]] += 1
        pin_edge[name] = found[0]
for name in ("VDD", "VSS"):
    shapes = port_shapes(pin_blocks.get(name, ""))
    if not shapes or any(layer != "TopMetal1" for layer, _ in shapes):
        errors.append(f"supply pin {name} has shapes off TopMetal1 or none")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------


def um_box(box):
    return kdb.Box(*(int(round(value * dbu)) for value in box))


# A notch pin stands back from the notch's edge, so its keep-out runs on to
# that edge: otherwise a strip of obstruction under the minimum spacing is
# left between pin and notch, and the chip's wire cannot reach the pin.
def reach_edge(name, box):
    x0, y0, x1, y1 = box
    if pin_edge.get(name) == "notch horizontal":
        return (x0, half_height, x1, y1)
    if pin_edge.get(name) == "notch vertical":
        return (x0, y0, half_width, y1)
    return box


obstructions = {}
for layer in block_routing + block_cuts:
    keep_out = kdb.Region()
    if layer in block_routing:
        bloat = int(round(layer_spacing.get(layer, 0.0) * dbu))
        for name, body in pin_blocks.items():
            for shape_layer, box in port_shapes(body):
                if shape_layer == layer:
                    keep_out.insert(um_box(reach_edge(name, box)).enlarged(bloat, bloat))
    region = (outline - keep_out).merged()
    rectangles = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if kdb.Polygon(box).area() != piece.area():
                errors.append(f"obstruction on {layer} is not rectilinear")
            rectangles.append(box)
    obstructions[layer] = rectangles

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def fmt(value):
    return f"{value:.6f}"


def um(value):
    return f"{value / dbu:g}"


lines = ["# Generated by scripts/abstract_lef.py from the routed DEF and laypnr's abstract",
         "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
         f"    DATABASE MICRONS {int(dbu)} ;", "END UNITS", "", f"MACRO {top}"]
# Mirrored placements (MY for the second instance) are allowed
lines += [line for line in header.splitlines() if line.strip()]
if not any("SYMMETRY" in line for line in lines):
    lines.insert(lines.index(next(line for line in lines if "CLASS" in line)) + 1, "  SYMMETRY X Y ;")
for name in sorted(pin_blocks, key=lambda text: (ports.get(text, ("", "", ""))[2] in ("POWER", "GROUND"), text)):
    body = pin_blocks[name]
    lines.append(f"  PIN {name}")
    kept = [line for line in body.splitlines() if line.strip() and not line.strip().startswith("ANTENNA")]
    geometry_start = next(index for index, line in enumerate(kept) if line.strip() == "PORT")
    lines += kept[:geometry_start]
    if name in antenna:
        gates, diffs, area, side, cut_area = antenna[name]
        for layer in block_routing:
            if area.get(layer, 0.0) > 0:
                lines.append(f"    ANTENNAPARTIALMETALAREA {fmt(area[layer])} LAYER {layer} ;")
        for layer in block_routing:
            if side.get(layer, 0.0) > 0:
                lines.append(f"    ANTENNAPARTIALMETALSIDEAREA {fmt(side[layer])} LAYER {layer} ;")
        for layer in block_cuts:
            if cut_area.get(layer, 0.0) > 0:
                lines.append(f"    ANTENNAPARTIALCUTAREA {fmt(cut_area[layer])} LAYER {layer} ;")
        if diffs > 0:
            lines.append(f"    ANTENNADIFFAREA {fmt(diffs)} ;")
        if gates > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"    ANTENNAGATEAREA {fmt(gates)} ;")
        # A pin whose net goes nowhere in the block carries no antenna data
        direction = ports[name][1]
        if name in unconnected:
            print(f"abstract: pin {name} is connected to nothing inside the block")
        elif direction == "INPUT" and gates <= 0:
            errors.append(f"input {name} reaches no gate")
        elif direction == "OUTPUT" and diffs <= 0:
            errors.append(f"output {name} has no driver diffusion")
        elif not area:
            errors.append(f"pin {name} has no metal drawn on its net")
    lines += kept[geometry_start:]
    lines.append(f"  END {name}")
lines.append("  OBS")
lines.append("    LAYER OVERLAP ;")
for polygon in outline.each():
    points = " ".join(f"{um(point.x)} {um(point.y)}" for point in polygon.each_point_hull())
    lines.append(f"      POLYGON {points} ;")
for layer in block_routing + block_cuts:
    lines.append(f"    LAYER {layer} ;")
    for box in obstructions[layer]:
        lines.append(f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
lines.append("  END")
lines.append(f"END {top}")
lines.append("END LIBRARY")

if errors:
    for error in errors:
        print(f"abstract: FAIL {error}")
    sys.exit(1)
with open(out_lef, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Summary
inputs = [name for name in antenna if ports[name][1] == "INPUT" and name not in unconnected]
outputs = [name for name in antenna if ports[name][1] == "OUTPUT"]
print(f"abstract: {len(antenna)} signal pins ({len(inputs)} in, {len(outputs)} out), "
      + ", ".join(f"{count} {edge}" for edge, count in sorted(side_count.items())))
print(f"abstract: gate area on inputs {min(antenna[n][0] for n in inputs):.4f} to "
      f"{max(antenna[n][0] for n in inputs):.4f} um2, driver diffusion on outputs "
      f"{min(antenna[n][1] for n in outputs):.4f} to {max(antenna[n][1] for n in outputs):.4f} um2")
largest = max(antenna, key=lambda n: sum(antenna[n][2].values()))
print(f"abstract: most metal on a port net {sum(antenna[largest][2].values()):.2f} um2 ({largest})")
print(f"abstract: obstructions on {', '.join(block_routing + block_cuts)}; none on "
      f"{', '.join(layer for layer in routing + cuts if layer not in block_routing + block_cuts)}")
print(f"abstract: wrote {out_lef}")
