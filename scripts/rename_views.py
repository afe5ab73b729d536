#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_views.py  The hand-off views under the level's own cell name
# ----------------------------------------------------------------------------
# Usage ($PYTHON_EXE, which has the klayout module):
#   rename_views.py FINAL_DIR OLD NEW OUT_DIR [--fault CASE]
#
# Both layouts of the block come from one RTL top, so the derivative's views
# carry the cell name jota_erb. A chip that reads both layouts needs one of
# them under another name. This script writes the views of FINAL_DIR with
# the cell OLD named NEW: the GDS top cell, the LEF macro, the Liberty
# library and cell, the netlists' module, the SPEF design and the SDC
# views' current_design. Files OLD.* become NEW.*; the SDC views, already
# named after the level, keep their names.
#
# Each file is then checked against its source: text views differ only in
# the renamed lines, each rename found exactly as often as expected, and
# the old name left nowhere; the GDS has one top cell NEW and, with that
# cell named OLD again in memory, equals the source layout in every cell. --fault runs
# the check on a bad copy (lib_cell_kept: one Liberty view keeps its old
# cell name; gds_shape_moved: one shape of the top cell moved by 5 nm),
# which it must fail.

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"rename views: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Rename rules of the text views
# ----------------------------------------------------------------------------
# Each rule: a pattern of one line with the old name in group 'name', and
# how many lines must match it in one file.
def rules_for(kind, old):
    name = rf"(?P<name>{re.escape(old)})"
    if kind == "lef":
        return [(rf"^MACRO {name}$", 1), (rf"^  FOREIGN {name} ", 1), (rf"^END {name}$", 1)]
    if kind == "lib":
        return [(rf"^library \({name}(?P<rest>_(func|shift)_(slow|typ|fast))\) \{{$", 1),
                (rf'^  cell \("{name}"\) \{{$', 1)]
    if kind == "v":
        return [(rf"^module {name} \(", 1)]
    if kind == "spef":
        return [(rf'^\*DESIGN "{name}"$', 1)]
    if kind == "sdc":
        return [(rf"^current_design {name}$", 1)]
    raise ValueError(kind)


def rename_text(source, target, kind, old, new, keep_first=False):
    """Write target with the rules applied; keep_first leaves the first
    match of the last rule unchanged (a fault case)."""
    rules = [(re.compile(pattern), count) for pattern, count in rules_for(kind, old)]
    found = [0] * len(rules)
    lines = open(source).read().split("\n")
    out = []
    for line in lines:
        for number, (pattern, _) in enumerate(rules):
            match = pattern.search(line)
            if match:
                found[number] += 1
                if not (keep_first and number == len(rules) - 1 and found[number] == 1):
                    line = line[:match.start("name")] + new + line[match.end("name"):]
                break
        out.append(line)
    with open(target, "w") as channel:
        channel.write("\n".join(out))
    return found


def check_text(source, target, kind, old, new):
    """The renamed file differs from its source only on the rules' lines,
    each rule matched as often as expected, and no whole-word old name is
    left."""
    before = open(source).read().split("\n")
    after = open(target).read().split("\n")
    if len(before) != len(after):
        fail(f"{target}: {len(after)} lines against {len(before)} in {source}")
    rules = [(re.compile(pattern.replace(re.escape(old), re.escape(new), 1)), count)
             for pattern, count in rules_for(kind, old)]
    renamed = [0] * len(rules)
    for number, (line_before, line_after) in enumerate(zip(before, after), 1):
        if line_before == line_after:
            continue
        hits = [index for index, (pattern, _) in enumerate(rules) if pattern.search(line_after)]
        if not hits or line_after.replace(new, old, 1) != line_before:
            fail(f"{target}:{number}: a change that is no rename of {old}: {line_after[:100]}")
        renamed[hits[0]] += 1
    for (pattern, count), got in zip(rules, renamed):
        if got != count:
            fail(f"{target}: {got} lines renamed by '{pattern.pattern}', {count} expected")
    leftover = re.compile(rf"(?<![A-Za-z0-9_]){re.escape(old)}(?![A-Za-z0-9_])")
    for number, line in enumerate(after, 1):
        if leftover.search(line):
            fail(f"{target}:{number}: the old name {old} is left: {line[:100]}")
    return sum(renamed)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def rename_gds(source, target, old, new, fault=None):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != old:
        fail(f"{source}: top cells {[cell.name for cell in tops]}, not the one cell {old}")
    if layout.cell(new) is not None:
        fail(f"{source}: a cell named {new} exists already")
    top = tops[0]
    top.name = new
    if fault == "gds_shape_moved":
        for layer in layout.layer_indexes():
            shapes = top.shapes(layer)
            if shapes.size():
                shape = next(iter(shapes.each()))
                shapes.transform(shape, db.Trans(db.Vector(5, 0)))
                break
    layout.write(target)


def check_gds(source, target, old, new):
    before = db.Layout()
    before.read(source)
    after = db.Layout()
    after.read(target)
    tops = after.top_cells()
    if len(tops) != 1 or tops[0].name != new:
        fail(f"{target}: top cells {[cell.name for cell in tops]}, not the one cell {new}")
    if after.cell(old) is not None:
        fail(f"{target}: a cell named {old} is left")
    if after.cells() != before.cells():
        fail(f"{target}: {after.cells()} cells against {before.cells()} in {source}")
    # The comparison pairs cells by name, so the top cell takes its old name
    # again in memory: then the two layouts must be equal in every cell
    tops[0].name = old
    equal = db.LayoutDiff().compare(before, after, db.LayoutDiff.Silent)
    if not equal:
        fail(f"{target}: shapes or instances differ from {source}")
    return after.cells()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_dir")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out_dir")
    parser.add_argument("--fault", choices=["lib_cell_kept", "gds_shape_moved"])
    options = parser.parse_args()
    old, new = options.old, options.new
    if old == new or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", new):
        fail(f"no new name: {new}")
    os.makedirs(options.out_dir, exist_ok=True)

    # Step 1: the list of views, each of which must exist
    final = options.final_dir
    views = [("lef", f"{old}.lef"), ("v", f"{old}.v"), ("v", f"{old}.sim.v")]
    views += [("lib", f"{old}.{mode}.{corner}.lib") for mode in ("func", "shift")
              for corner in ("slow", "typ", "fast")]
    views += [("spef", f"{old}.{corner}.spef") for corner in ("slow", "typ", "fast")]
    sdc = sorted(os.path.basename(path) for path in glob.glob(os.path.join(final, "*.sdc")))
    if len(sdc) != 2:
        fail(f"{final}: {len(sdc)} SDC views, two expected (func and shift)")
    views += [("sdc", name) for name in sdc]
    for _, name in views + [("gds", f"{old}.gds")]:
        if not os.path.isfile(os.path.join(final, name)):
            fail(f"{final}: {name} is missing")

    # Step 2: text views renamed and checked
    lines = 0
    first_lib = True
    for kind, name in views:
        target_name = new + name[len(old):] if name.startswith(old + ".") else name
        source = os.path.join(final, name)
        target = os.path.join(options.out_dir, target_name)
        keep = options.fault == "lib_cell_kept" and kind == "lib" and first_lib
        if kind == "lib":
            first_lib = False
        rename_text(source, target, kind, old, new, keep_first=keep)
        lines += check_text(source, target, kind, old, new)
        print(f"rename views: {target_name}: renamed and checked")

    # Step 3: GDS renamed and checked
    gds_source = os.path.join(final, f"{old}.gds")
    gds_target = os.path.join(options.out_dir, f"{new}.gds")
    rename_gds(gds_source, gds_target, old, new, options.fault)
    cells = check_gds(gds_source, gds_target, old, new)
    print(f"rename views: {new}.gds: top cell renamed, {cells} cells, shapes and instances equal")
    print(f"rename views: pass, {len(views) + 1} views of {old} written as {new} "
          f"({lines} renamed lines) in {options.out_dir}")


if __name__ == "__main__":
    main()
