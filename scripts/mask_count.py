#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_count.py  Layers changed between two GDS files
# ----------------------------------------------------------------------------
"""Usage: mask_count.py BASE.gds CHANGED.gds LAYER_PROPERTIES.lyp [RST_OUT]

Run with the Python that has the klayout module. Prints one row a layer
that differs (shapes only in the base, shapes only in the change, polygons
and area of their XOR) and writes the same table as reStructuredText.
"""

import collections
import hashlib
import itertools
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Failure(Exception):
    pass


# Layer names
def layer_names(lyp):
    names = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        raise Failure(f"{lyp}: no layer names")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


# Cell signatures
# A cell's signature on a layer hashes its own shapes and the placements of
# the cells below it that have shapes there. Equal signatures mean equal
# content; cells are matched by name.
class Signatures:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    def of(self, cell_index, layer):
        key = (cell_index, layer)
        if key in self.memo:
            return self.memo[key]
        cell = self.layout.cell(cell_index)
        items = sorted(str(shape) for shape in cell.shapes(layer).each())
        for inst in cell.each_inst():
            child = self.of(inst.cell_index, layer)
            if child is not None:
                items.append(f"{child} {placement(inst)}")
        signature = None
        if items:
            items.sort()
            signature = hashlib.sha256("\n".join(items).encode()).hexdigest()[:16]
        self.memo[key] = signature
        return signature


def placement(inst):
    text = str(inst.cplx_trans)
    if inst.is_regular_array():
        text += f" {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


# Items of one side
# The top cell's own shapes by their text, and its placements grouped by
# cell name. Placements are compared once; a layer then takes those of the
# cells that have shapes on it.
def top_shapes(top, layer):
    shapes = collections.defaultdict(list)
    if layer >= 0:
        for shape in top.shapes(layer).each():
            shapes[str(shape)].append(shape.bbox())
    return shapes


def top_placements(top):
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for inst in top.each_inst():
        groups[inst.cell.name][placement(inst)].append(inst.cell_inst)
    return groups


def one_side(mine, theirs):
    """Items of mine that theirs lacks."""
    extra = []
    for key, found in mine.items():
        count = len(found) - len(theirs.get(key, ()))
        if count > 0:
            extra.extend(found[:count])
    return extra


class Placements:
    def __init__(self, base, base_top, changed, changed_top):
        self.sides = ((base, top_placements(base_top)), (changed, top_placements(changed_top)))
        self.index = [{name: layout.cell_by_name(name) for name in groups} for layout, groups in self.sides]
        self.empty = collections.defaultdict(list)
        self.only = {}
        for name in set(self.sides[0][1]) | set(self.sides[1][1]):
            mine, theirs = self.sides[0][1].get(name, self.empty), self.sides[1][1].get(name, self.empty)
            self.only[name] = (one_side(mine, theirs), one_side(theirs, mine))

    def differing(self, layers, signatures):
        """Placements only on one side, as (removed boxes, added boxes)."""
        boxes = ([], [])
        for name, (removed, added) in self.only.items():
            found = [None, None]
            for side in (0, 1):
                cell = self.index[side].get(name)
                if cell is not None and layers[side] >= 0:
                    found[side] = signatures[side].of(cell, layers[side])
            if found == [None, None]:
                continue
            if found[0] == found[1]:
                lists = (removed, added)
            else:
                lists = tuple(list(itertools.chain(*self.sides[side][1].get(name, self.empty).values()))
                              if found[side] else [] for side in (0, 1))
            for side in (0, 1):
                layout = self.sides[side][0]
                boxes[side].extend(array.bbox_per_layer(layout, layers[side]) for array in lists[side])
        return boxes


def flat(layout, top, layer, search):
    if layer < 0:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, layer, search, False)
    return db.Region(iterator)


# Compare
def compare(base_path, changed_path, lyp):
    names = layer_names(lyp)
    base, base_top = read(base_path)
    changed, changed_top = read(changed_path)
    if base_top.name != changed_top.name:
        raise Failure(f"top cells differ: {base_top.name} and {changed_top.name}")
    dbu = base.dbu
    if abs(changed.dbu - dbu) > 1e-12:
        raise Failure(f"database units differ: {dbu} and {changed.dbu}")

    layers = sorted({(info.layer, info.datatype) for layout in (base, changed)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    signatures = (Signatures(base), Signatures(changed))
    placements = Placements(base, base_top, changed, changed_top)
    rows = []
    for layer, datatype in layers:
        base_layer = base.find_layer(layer, datatype)
        changed_layer = changed.find_layer(layer, datatype)
        base_layer = -1 if base_layer is None else base_layer
        changed_layer = -1 if changed_layer is None else changed_layer
        base_shapes, changed_shapes = top_shapes(base_top, base_layer), top_shapes(changed_top, changed_layer)
        removed_boxes = one_side(base_shapes, changed_shapes)
        added_boxes = one_side(changed_shapes, base_shapes)
        removed_cell_boxes, added_cell_boxes = placements.differing((base_layer, changed_layer), signatures)
        removed, added = len(removed_boxes), len(added_boxes)
        removed_cells, added_cells = len(removed_cell_boxes), len(added_cell_boxes)
        boxes = removed_boxes + added_boxes + removed_cell_boxes + added_cell_boxes
        name = names.get((layer, datatype), "unnamed")
        if not boxes:
            rows.append((name, f"{layer}/{datatype}", 0, 0, 0, 0, 0, 0.0))
            continue

        # XOR where the two differ: shapes touching the changed items are
        # the same on both sides elsewhere, so the local XOR is the whole one.
        search = db.Region([box for box in boxes if not box.empty()]).merged()
        difference = (flat(base, base_top, base_layer, search) ^ flat(changed, changed_top, changed_layer, search)).merged()
        rows.append((name, f"{layer}/{datatype}", removed, added, removed_cells, added_cells,
                     difference.count(), difference.area() * dbu * dbu))
    return base_top.name, rows


# Report
HEADS = ("Layer", "GDS", "Shapes removed", "Shapes added", "Cells removed", "Cells added",
         "XOR polygons", "XOR area (um2)")


def table(rows):
    cells = [(r[0], r[1], *(str(v) for v in r[2:7]), f"{r[7]:.3f}") for r in rows]
    widths = [max(len(h), *(len(c[i]) for c in cells)) for i, h in enumerate(HEADS)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(HEADS, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(cell, widths)).rstrip() for cell in cells]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    base_path, changed_path, lyp = sys.argv[1:4]
    try:
        top, rows = compare(base_path, changed_path, lyp)
    except (Failure, OSError, ElementTree.ParseError) as error:
        print(f"mask count: FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"mask count: FAIL {type(error).__name__}: {error}")
        raise

    changed = [r for r in rows if r[6] > 0]
    differing = [r for r in rows if any(r[2:6]) and r[6] == 0]
    print(f"mask count: {top}, {base_path} against {changed_path}")
    print("\n".join(table(changed) if changed else ["no layer differs in geometry"]))
    for row in differing:
        print(f"{row[0]} ({row[1]}): {row[2]} shapes and {row[4]} cells removed, {row[3]} and {row[5]} added, "
              "with no geometric difference (texts, or the same shapes drawn otherwise)")
    print(f"mask count: {len(changed)} of {len(rows)} layers changed"
          + (f" ({', '.join(r[0] for r in changed)})" if changed else ""))

    if len(sys.argv) == 5:
        out = [
            ".. Generated by scripts/mask_count.py; do not edit.",
            "",
            f"Layers of {changed_path} that differ from {base_path} ({len(changed)} of {len(rows)}):",
            "",
            *(table(changed) if changed else ["No layer differs."]),
            "",
        ]
        with open(sys.argv[4], "w") as channel:
            channel.write("\n".join(out))


if __name__ == "__main__":
    main()
