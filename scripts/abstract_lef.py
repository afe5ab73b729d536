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
#     the net, layer by layer; per layer where a gate joins the pin only on
#     a layer above the pin's own (see "Antenna model" below);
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

# ----------------------------------------------------------------------------
# Antenna model
# ----------------------------------------------------------------------------
# The LEF 5.8 process antenna model takes each layer's ratio when that layer
# is etched: only that layer and the layers and vias below it exist, so a
# gate is charged by the metal that reaches it through that layer and below.
# A block pin carries the block's share of that figure for the chip's check.
# The pin's part of its net on a layer is here the metal that the pin reaches
# through that layer and below; a cut layer takes the part of the metal
# layer under it, since the metal above is not there yet.
#
#   - Where every gate and diffusion on the net joins the pin's part on the
#     pin's own layer (the usual case: a buffer at the pin), the pin gets one
#     ANTENNAGATEAREA and one ANTENNADIFFAREA for all layers, and the whole
#     net's metal on each layer. The chip reaches nothing of the pin below
#     the pin's layer, and the whole net's metal is never less than the
#     pin's part. This is the output of the earlier generator, kept as it
#     was.
#   - Otherwise a gate or diffusion joins the pin only on a higher layer,
#     through a bridge that the block's router put in. One value for all
#     layers would charge the chip's and the block's lower metal to a gate
#     that is not yet connected when that metal is etched. The pin gets the
#     LEF 5.8 form ANTENNAGATEAREA value LAYER name on every layer, metal
#     and cut, from the lowest at which a gate joins the pin's part up to
#     TopMetal2, each with the gate area joined at or below it, and no gate
#     area below that layer. Diffusion is given the same way. The partial
#     metal, side and cut areas of each layer are those of the pin's part
#     on that layer. The kit's SRAM abstracts give their gate and metal
#     area per layer in the same form. The LEF/DEF Language Reference was
#     not at hand when this was written. The router's antenna check was
#     seen to read the form this way: a layer's own value, none summed,
#     and no gate below the lowest layer given (run record of the abstract
#     trial, section 5.4).
#
# The block's own cumulative ratio on the gate's side of a bridge (LEF's
# ANTENNAMAXAREACAR) is not written: the block's own antenna check covers
# it, and the chip's check sees only the pin's side.


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------


def read_technology(path):
    """Layers in order, their type, width, spacing, thickness, and the vias."""
    with open(path) as handle:
        text = handle.read()
    tech = {"layers": [], "type": {}, "width": {}, "spacing": {}, "thickness": {}, "vias": {}}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        tech["layers"].append(name)
        tech["type"][name] = re.search(r"\bTYPE\s+(\w+)", body).group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            tech["width"][name] = float(width.group(1))
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+([\d.]+)", body, re.S)
        if spacing:
            tech["spacing"][name] = float(spacing.group(1))
        elif table:
            tech["spacing"][name] = float(table.group(1))
        thickness = re.search(r"\bTHICKNESS\s+([\d.]+)", body)
        if thickness:
            tech["thickness"][name] = float(thickness.group(1))
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
        tech["vias"][match.group(1)] = lef_shapes(match.group(2))

    # Metal layers and the cut above each: cuts[i] joins routing[i] and routing[i + 1]
    tech["routing"] = [name for name in tech["layers"] if tech["type"][name] == "ROUTING"]
    tech["cuts"] = [name for name in tech["layers"] if tech["type"][name] == "CUT" and name != "Cont"]
    tech["block_routing"] = tech["routing"][: tech["routing"].index("TopMetal1") + 1]
    tech["block_cuts"] = tech["cuts"][: tech["cuts"].index("TopVia1") + 1]
    return tech


def lef_shapes(body):
    """(layer, box in um) of each RECT in a LEF geometry body."""
    shapes = []
    current = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT":
            shapes.append((current, tuple(float(value) for value in words[1:5])))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            shapes.append((current, words[0]))
    return shapes


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------


def read_cells(paths):
    """Gate and diffusion area, pin shapes and size of every cell pin."""
    cells = {"gate": {}, "diff": {}, "shapes": {}, "size": {}}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            cells["size"][macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                key = (macro.group(1), pin.group(1))
                gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2))]
                diffs = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin.group(2))]
                # One value a layer may be given; the gate is the same on each
                if gates:
                    cells["gate"][key] = max(gates)
                if diffs:
                    cells["diff"][key] = max(diffs)
                cells["shapes"][key] = [shape for port in re.findall(r"PORT\n(.*?)END", pin.group(2), re.S)
                                        for shape in lef_shapes(port)]
    return cells


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------


def read_design(path, errors):
    """Outline, placed instances, signal ports with their shapes, port nets."""
    with open(path) as handle:
        text = handle.read()
    design = {}
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["dbu"] = dbu
    die_points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                           re.search(r"DIEAREA(.*?);", text).group(1))]
    if len(die_points) == 2:
        (x0, y0), (x1, y1) = die_points
        die_points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    design["outline"] = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in die_points]))
    # The notch's inner corner: the outline's one point inside its bounding
    # box (W/2, H/2 at jota_erb)
    xs, ys = [x for x, _ in die_points], [y for _, y in die_points]
    inner = [(x, y) for x, y in die_points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        errors.append(f"outline is no L with one notch: {die_points}")
        inner = [((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)]
    design["notch"] = (inner[0][0] / dbu, inner[0][1] / dbu)

    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    design["masters"] = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", components, re.M))
    design["placements"] = {name: (int(x), int(y), orient) for name, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
        components, re.M)}

    ports = {}
    pins_section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in re.split(r"\n\s*-\s+", pins_section)[1:]:
        name = block.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", block).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        ports[name] = (net, direction, use.group(1) if use else "SIGNAL", port_geometry(name, block, errors))
    design["ports"] = ports

    signal_nets = {net: name for name, (net, direction, use, shapes) in ports.items()
                   if use not in ("POWER", "GROUND")}
    nets_section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    design["signal_nets"] = signal_nets
    design["net_text"] = {}
    for block in re.split(r"\n\s*-\s+", nets_section)[1:]:
        name = block.split(None, 1)[0]
        if name in signal_nets:
            design["net_text"][name] = block
    return design


def port_geometry(name, block, errors):
    """(layer, Box) of a DEF port's shapes, placed; north orientation only."""
    shapes = []
    for port in re.split(r"\+\s+PORT\b", block)[1:] or [block]:
        boxes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not boxes:
            continue
        if place is None or place.group(3) != "N":
            errors.append(f"port {name}: placement {place.group(0) if place else 'none'} is not read by this script")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in boxes:
            shapes.append((layer, kdb.Box(x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    return shapes


# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------


def to_dbu(value, previous):
    return previous if value == "*" else int(value)


def net_geometry(name, block, tech, dbu, errors):
    """Metal per routing layer and cuts per via layer of one routed net."""
    metal = defaultdict(kdb.Region)
    cut = defaultdict(kdb.Region)
    vias = tech["vias"]
    via_names = {key.upper(): key for key in vias}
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
        if layer not in tech["width"]:
            errors.append(f"net {name}: unknown layer {layer}")
            continue
        half = int(round(tech["width"][layer] * dbu / 2))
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
            elif word.upper() in via_names:
                x, y = points[-1]
                for via_layer, shape in vias[via_names[word.upper()]]:
                    if not isinstance(shape, tuple):
                        errors.append(f"via {word}: {shape} shapes are not read by this script")
                        continue
                    left, bottom, right, top = shape
                    box = kdb.Box(int(round(x + left * dbu)), int(round(y + bottom * dbu)),
                                  int(round(x + right * dbu)), int(round(y + top * dbu)))
                    if tech["type"].get(via_layer) == "CUT":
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


def cell_pin_shapes(instance, pin, design, cells, errors):
    """(layer, Polygon) of one placed cell pin, in DEF units."""
    master = design["masters"][instance]
    placement = design["placements"].get(instance)
    if placement is None:
        errors.append(f"instance {instance} is not placed")
        return []
    x, y, orient = placement
    dbu = design["dbu"]
    width, height = (int(round(value * dbu)) for value in cells["size"][master])

    # The orientations that rows and macros of this block use
    flips = {"N": lambda u, v: (u, v), "FS": lambda u, v: (u, height - v),
             "S": lambda u, v: (width - u, height - v), "FN": lambda u, v: (width - u, v)}
    if orient not in flips:
        errors.append(f"instance {instance}: orientation {orient} is not read by this script")
        return []
    shapes = []
    for layer, box in cells["shapes"].get((master, pin), []):
        if not isinstance(box, tuple):
            errors.append(f"pin {pin} of {master}: {box} shapes are not read by this script")
            continue
        corners = [flips[orient](int(round(u * dbu)), int(round(v * dbu)))
                   for u, v in ((box[0], box[1]), (box[2], box[3]))]
        (u0, v0), (u1, v1) = corners
        shapes.append((layer, kdb.Polygon(kdb.Box(x + min(u0, u1), y + min(v0, v1),
                                                   x + max(u0, u1), y + max(v0, v1)))))
    if not shapes:
        errors.append(f"pin {pin} of {master} has no shape")
    return shapes


def pin_parts(metal, cut, port_shapes, cell_pins, tech):
    """The pin's part of its net when each routing layer is etched.

    Returns, for each routing layer, the metal polygons of that layer and the
    cut polygons of the via layer above it that the pin reaches through that
    layer and below, and the cell pins (instance, pin) in that part.
    """
    routing = tech["routing"]
    level = {layer: index for index, layer in enumerate(routing)}
    polygons = {layer: [polygon for polygon in metal[layer].merged().each()] for layer in metal}
    cut_polygons = {layer: [polygon for polygon in cut[layer].merged().each()] for layer in cut}

    # Nodes: metal polygons, cut polygons, cell pins and the port; each edge
    # exists from the etch of the highest metal layer that it touches.
    edges = []

    def touching(layer, shape):
        box = shape.bbox()
        return [("metal", layer, index) for index, polygon in enumerate(polygons.get(layer, []))
                if polygon.bbox().touches(box) and polygon.touches(shape)]

    for index, via_layer in enumerate(tech["cuts"]):
        for number, shape in enumerate(cut_polygons.get(via_layer, [])):
            for node in touching(routing[index], shape):
                edges.append((index + 1, ("cut", via_layer, number), node))
            for node in touching(routing[index + 1], shape):
                edges.append((index + 1, ("cut", via_layer, number), node))
    for layer, box in port_shapes:
        for node in touching(layer, kdb.Polygon(box)):
            edges.append((level[layer], ("port",), node))
    for key, shapes in cell_pins.items():
        for layer, shape in shapes:
            for node in touching(layer, shape):
                edges.append((level[layer], ("cell",) + key, node))
    edges.sort(key=lambda edge: edge[0])

    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    # Join the edges layer by layer and take the port's part after each
    parts = {}
    position = 0
    for index, layer in enumerate(routing):
        while position < len(edges) and edges[position][0] <= index:
            _, first, second = edges[position]
            parent[root(first)] = root(second)
            position += 1
        port_root = root(("port",))
        members = [node for node in list(parent) if root(node) == port_root]
        via_above = tech["cuts"][index] if index < len(tech["cuts"]) else None
        reached = {node[2] for node in members if node[0] == "metal" and node[1] == layer}
        cuts_above = []
        if via_above:
            below = [polygons[layer][number] for number in reached]
            cuts_above = [shape for shape in cut_polygons.get(via_above, [])
                          if any(polygon.bbox().touches(shape.bbox()) and polygon.touches(shape)
                                 for polygon in below)]
        parts[layer] = {
            "metal": [polygons[layer][number] for number in sorted(reached)],
            "cuts": cuts_above,
            "cells": {node[1:] for node in members if node[0] == "cell"},
        }
    return parts


def layer_area(polygons, dbu):
    return sum(polygon.area() for polygon in polygons) / dbu ** 2


def layer_side(polygons, dbu, thickness):
    return sum(polygon.perimeter() for polygon in polygons) / dbu * thickness


def whole_net_antenna(metal, cut, tech, dbu):
    """Metal, side and cut area per layer of the whole net."""
    area = {}
    side = {}
    for layer, region in metal.items():
        region.merge()
        area[layer] = region.area() / dbu ** 2
        side[layer] = region.perimeter() / dbu * tech["thickness"].get(layer, 0.0)
    cut_area = {layer: region.merged().area() / dbu ** 2 for layer, region in cut.items()}
    return area, side, cut_area


def cell_sum(kind, keys, design, cells):
    """Gate or diffusion area of some cell pins (instance, pin)."""
    return sum(cells[kind].get((design["masters"][instance], pin), 0.0) for instance, pin in keys)


# The chip's check sees a bridged gate from the joining layer up only. What
# the gate collects on its own side of the net below that layer is the
# block's, so it is reported here rather than written: the largest
# cumulative metal ratio of any gate below the joining layer, diodes not
# counted.
def gate_side_ratio(metal, cut, cell_pins, join, design, tech, cells):
    dbu = design["dbu"]
    below = tech["routing"][: tech["routing"].index(join)]
    worst = 0.0
    for key, shapes in cell_pins.items():
        if cell_sum("gate", [key], design, cells) <= 0:
            continue
        parts = pin_parts(metal, cut, [(layer, shape.bbox()) for layer, shape in shapes], cell_pins, tech)
        ratio = 0.0
        for layer in below:
            gate = cell_sum("gate", parts[layer]["cells"], design, cells)
            if gate > 0:
                ratio += layer_area(parts[layer]["metal"], dbu) / gate
        worst = max(worst, ratio)
    return worst


def pin_antenna(port, net, design, tech, cells, errors):
    """Antenna data of one port: totals, and per layer where a gate joins late."""
    block = design["net_text"][net]
    dbu = design["dbu"]
    metal, cut = net_geometry(net, block, tech, dbu, errors)
    connections = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
                   if instance != "PIN"]
    gates = 0.0
    diffs = 0.0
    cell_pins = {}
    for instance, pin in connections:
        master = design["masters"].get(instance)
        if master is None:
            errors.append(f"port {port}: instance {instance} not in COMPONENTS")
            continue
        gate = cells["gate"].get((master, pin), 0.0)
        diff = cells["diff"].get((master, pin), 0.0)
        gates += gate
        diffs += diff
        if gate > 0 or diff > 0:
            cell_pins[(instance, pin)] = cell_pin_shapes(instance, pin, design, cells, errors)
    area, side, cut_area = whole_net_antenna(metal, cut, tech, dbu)
    result = {"gates": gates, "diffs": diffs, "area": area, "side": side, "cut_area": cut_area,
              "unconnected": not connections, "per_layer": None}
    if not connections or not metal:
        return result

    # Where each gate and diffusion joins the pin
    port_shapes = design["ports"][port][3]
    if not port_shapes:
        errors.append(f"port {port} has no shape in the DEF")
        return result
    pin_layer = port_shapes[0][0]
    parts = pin_parts(metal, cut, port_shapes, cell_pins, tech)
    top = tech["block_routing"][-1]
    missing = set(cell_pins) - parts[top]["cells"]
    for instance, pin in sorted(missing):
        errors.append(f"port {port}: {instance}/{pin} is on the net but not reached from the pin")
    if missing or parts[pin_layer]["cells"] == set(cell_pins):
        return result

    # Gate and diffusion area, and the pin's part, on each layer; a cut
    # layer takes the part of the metal layer below it, and TopMetal2 and
    # TopVia2, where the block draws nothing, that of TopMetal1.
    routing = tech["routing"]
    per_layer = {"gate": {}, "diff": {}, "area": {}, "side": {}, "cut_area": {}}
    for index, layer in enumerate(routing):
        part = parts[layer]
        gate = cell_sum("gate", part["cells"], design, cells)
        diff = cell_sum("diff", part["cells"], design, cells)
        via_above = tech["cuts"][index] if index < len(tech["cuts"]) else None
        for name in [layer] + ([via_above] if via_above else []):
            if gate > 0:
                per_layer["gate"][name] = gate
            if diff > 0:
                per_layer["diff"][name] = diff
        if layer in tech["block_routing"]:
            per_layer["area"][layer] = layer_area(part["metal"], dbu)
            per_layer["side"][layer] = layer_side(part["metal"], dbu, tech["thickness"].get(layer, 0.0))
            if via_above in tech["block_cuts"]:
                per_layer["cut_area"][via_above] = layer_area(part["cuts"], dbu)
    per_layer["join"] = next(layer for layer in routing if layer in per_layer["gate"] or layer in per_layer["diff"])
    per_layer["gate_side"] = gate_side_ratio(metal, cut, cell_pins, per_layer["join"], design, tech, cells)
    result["per_layer"] = per_layer
    return result


def antenna_data(design, tech, cells, errors):
    antenna = {}
    for net, port in design["signal_nets"].items():
        if net not in design["net_text"]:
            errors.append(f"port {port}: net {net} not found in the DEF")
            continue
        antenna[port] = pin_antenna(port, net, design, tech, cells, errors)
    return antenna


# ----------------------------------------------------------------------------
# Abstract of laypnr: header, pins
# ----------------------------------------------------------------------------


def read_raw_abstract(path):
    with open(path) as handle:
        raw = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", raw, re.S | re.M)
    pin_blocks = {}
    for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\n", macro.group(2), re.S | re.M):
        pin_blocks[match.group(1)] = match.group(2)
    header = re.search(r"^(.*?)^  PIN", macro.group(2), re.S | re.M).group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", header)
    return {"top": macro.group(1), "pins": pin_blocks, "header": header,
            "width": float(size.group(1)), "height": float(size.group(2))}


def port_shapes(body, kinds=False):
    """RECT shapes of a LEF pin, or with kinds=True every shape read."""
    shapes = [shape for port in re.findall(r"PORT\n(.*?)END", body, re.S) for shape in lef_shapes(port)]
    return shapes if kinds else [(layer, box) for layer, box in shapes if isinstance(box, tuple)]


def pin_edges(abstract, ports, errors, notch):
    """The edge of the plan that each signal pin lies on; notch is the
    notch's inner corner in um."""
    # The pins of the abstract and of the DEF are the same set
    for name in sorted(set(ports) ^ set(abstract["pins"])):
        errors.append(f"pin {name} is in {'the DEF' if name in ports else 'the abstract'} only")

    # Plan: Metal2 on the north edge and the notch's horizontal edge, Metal3 on
    # the west edge and the notch's vertical edge; notch pins 0.3 um back.
    width_um, height_um = abstract["width"], abstract["height"]
    half_width, half_height = notch
    edges = {
        "north": ("Metal2", lambda b: abs(b[3] - height_um) < 1e-3),
        "west": ("Metal3", lambda b: abs(b[0]) < 1e-3),
        "notch horizontal": ("Metal2", lambda b: b[0] >= half_width and abs(b[1] - (half_height + 0.3)) < 1e-3),
        "notch vertical": ("Metal3", lambda b: b[3] <= half_height and abs(b[2] - (half_width - 0.3)) < 1e-3),
    }
    pin_edge = {}
    for name, body in abstract["pins"].items():
        for layer, kind in port_shapes(body, kinds=True):
            if not isinstance(kind, tuple):
                errors.append(f"pin {name}: {kind} shapes are not read by this script")
        if name not in ports or ports[name][2] in ("POWER", "GROUND"):
            continue
        shapes = port_shapes(body)
        found = [edge for edge, (layer, test) in edges.items()
                 if shapes and all(shape_layer == layer and test(box) for shape_layer, box in shapes)]
        if len(found) != 1:
            errors.append(f"pin {name} is on no edge of the plan: {shapes}")
        else:
            pin_edge[name] = found[0]
    for name in ("VDD", "VSS"):
        shapes = port_shapes(abstract["pins"].get(name, ""))
        if not shapes or any(layer != "TopMetal1" for layer, _ in shapes):
            errors.append(f"supply pin {name} has shapes off TopMetal1 or none")
    return pin_edge


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------


def obstructions(abstract, design, tech, pin_edge, errors):
    dbu = design["dbu"]
    half_width, half_height = design["notch"]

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

    result = {}
    for layer in tech["block_routing"] + tech["block_cuts"]:
        keep_out = kdb.Region()
        if layer in tech["block_routing"]:
            bloat = int(round(tech["spacing"].get(layer, 0.0) * dbu))
            for name, body in abstract["pins"].items():
                for shape_layer, box in port_shapes(body):
                    if shape_layer == layer:
                        keep_out.insert(um_box(reach_edge(name, box)).enlarged(bloat, bloat))
        region = (design["outline"] - keep_out).merged()
        rectangles = []
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if kdb.Polygon(box).area() != piece.area():
                    errors.append(f"obstruction on {layer} is not rectilinear")
                rectangles.append(box)
        result[layer] = rectangles
    return result


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def fmt(value):
    return f"{value:.6f}"


def antenna_lines(name, data, ports, tech, errors):
    """Antenna statements of one pin, in the order that LEF 5.8 gives them."""
    lines = []
    per_layer = data["per_layer"]
    area, side, cut_area = data["area"], data["side"], data["cut_area"]
    if per_layer:
        area, side, cut_area = per_layer["area"], per_layer["side"], per_layer["cut_area"]
    for layer in tech["block_routing"]:
        if area.get(layer, 0.0) > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {fmt(area[layer])} LAYER {layer} ;")
    for layer in tech["block_routing"]:
        if side.get(layer, 0.0) > 0:
            lines.append(f"    ANTENNAPARTIALMETALSIDEAREA {fmt(side[layer])} LAYER {layer} ;")
    for layer in tech["block_cuts"]:
        if cut_area.get(layer, 0.0) > 0:
            lines.append(f"    ANTENNAPARTIALCUTAREA {fmt(cut_area[layer])} LAYER {layer} ;")
    chip_layers = [layer for layer in tech["layers"] if layer in tech["routing"] + tech["cuts"]]
    if per_layer:
        for layer in chip_layers:
            if layer in per_layer["diff"]:
                lines.append(f"    ANTENNADIFFAREA {fmt(per_layer['diff'][layer])} LAYER {layer} ;")
        if per_layer["gate"]:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
        for layer in chip_layers:
            if layer in per_layer["gate"]:
                lines.append(f"    ANTENNAGATEAREA {fmt(per_layer['gate'][layer])} LAYER {layer} ;")
    else:
        if data["diffs"] > 0:
            lines.append(f"    ANTENNADIFFAREA {fmt(data['diffs'])} ;")
        if data["gates"] > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"    ANTENNAGATEAREA {fmt(data['gates'])} ;")

    # A pin whose net goes nowhere in the block carries no antenna data
    direction = ports[name][1]
    if data["unconnected"]:
        print(f"abstract: pin {name} is connected to nothing inside the block")
    elif direction == "INPUT" and data["gates"] <= 0:
        errors.append(f"input {name} reaches no gate")
    elif direction == "OUTPUT" and data["diffs"] <= 0:
        errors.append(f"output {name} has no driver diffusion")
    elif not data["area"]:
        errors.append(f"pin {name} has no metal drawn on its net")
    return lines


def abstract_text(abstract, design, tech, antenna, blocked, errors):
    dbu = design["dbu"]
    ports = design["ports"]

    def um(value):
        return f"{value / dbu:g}"

    lines = ["# Generated by scripts/abstract_lef.py from the routed DEF and laypnr's abstract",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"    DATABASE MICRONS {int(dbu)} ;", "END UNITS", "", f"MACRO {abstract['top']}"]
    # Mirrored placements (MY for the second instance) are allowed
    lines += [line for line in abstract["header"].splitlines() if line.strip()]
    if not any("SYMMETRY" in line for line in lines):
        lines.insert(lines.index(next(line for line in lines if "CLASS" in line)) + 1, "  SYMMETRY X Y ;")
    pin_blocks = abstract["pins"]
    for name in sorted(pin_blocks, key=lambda text: (ports.get(text, ("", "", ""))[2] in ("POWER", "GROUND"), text)):
        body = pin_blocks[name]
        lines.append(f"  PIN {name}")
        kept = [line for line in body.splitlines() if line.strip() and not line.strip().startswith("ANTENNA")]
        geometry_start = next(index for index, line in enumerate(kept) if line.strip() == "PORT")
        lines += kept[:geometry_start]
        if name in antenna:
            lines += antenna_lines(name, antenna[name], ports, tech, errors)
        lines += kept[geometry_start:]
        lines.append(f"  END {name}")
    lines.append("  OBS")
    lines.append("    LAYER OVERLAP ;")
    for polygon in design["outline"].each():
        points = " ".join(f"{um(point.x)} {um(point.y)}" for point in polygon.each_point_hull())
        lines.append(f"      POLYGON {points} ;")
    for layer in tech["block_routing"] + tech["block_cuts"]:
        lines.append(f"    LAYER {layer} ;")
        for box in blocked[layer]:
            lines.append(f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
    lines.append("  END")
    lines.append(f"END {abstract['top']}")
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def summary(antenna, ports, pin_edge, tech, out_lef):
    inputs = [name for name in antenna if ports[name][1] == "INPUT" and not antenna[name]["unconnected"]]
    outputs = [name for name in antenna if ports[name][1] == "OUTPUT"]
    side_count = defaultdict(int)
    for edge in pin_edge.values():
        side_count[edge] += 1
    print(f"abstract: {len(antenna)} signal pins ({len(inputs)} in, {len(outputs)} out), "
          + ", ".join(f"{count} {edge}" for edge, count in sorted(side_count.items())))
    print(f"abstract: gate area on inputs {min(antenna[n]['gates'] for n in inputs):.4f} to "
          f"{max(antenna[n]['gates'] for n in inputs):.4f} um2, driver diffusion on outputs "
          f"{min(antenna[n]['diffs'] for n in outputs):.4f} to {max(antenna[n]['diffs'] for n in outputs):.4f} um2")
    largest = max(antenna, key=lambda n: sum(antenna[n]["area"].values()))
    print(f"abstract: most metal on a port net {sum(antenna[largest]['area'].values()):.2f} um2 ({largest})")
    late = sorted(name for name in antenna if antenna[name]["per_layer"])
    print(f"abstract: antenna data per layer on {len(late)} pins, whose gates or diffusion join above "
          f"the pin's layer" + (":" if late else ""))
    for name in late:
        per_layer = antenna[name]["per_layer"]
        gate_side = (f"gate side's cumulative ratio below it {per_layer['gate_side']:.2f}"
                     if per_layer["gate"] else "no gate")
        print(f"abstract:   {name} from {per_layer['join']}, {gate_side}")
    routing, cuts = tech["routing"], tech["cuts"]
    blocked = tech["block_routing"] + tech["block_cuts"]
    print(f"abstract: obstructions on {', '.join(blocked)}; none on "
          f"{', '.join(layer for layer in routing + cuts if layer not in blocked)}")
    print(f"abstract: wrote {out_lef}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    raw_lef, def_file, tech_lef, out_lef = sys.argv[1:5]
    errors = []
    tech = read_technology(tech_lef)
    cells = read_cells(sys.argv[5:])
    design = read_design(def_file, errors)
    antenna = antenna_data(design, tech, cells, errors)
    abstract = read_raw_abstract(raw_lef)
    pin_edge = pin_edges(abstract, design["ports"], errors, design["notch"])
    blocked = obstructions(abstract, design, tech, pin_edge, errors)
    text = abstract_text(abstract, design, tech, antenna, blocked, errors)
    if errors:
        for error in errors:
            print(f"abstract: FAIL {error}")
        sys.exit(1)
    with open(out_lef, "w") as handle:
        handle.write(text)
    summary(antenna, design["ports"], pin_edge, tech, out_lef)


if __name__ == "__main__":
    main()
