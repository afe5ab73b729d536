# ----------------------------------------------------------------------------
# bury_pin.py  Abstract with one pin under an obstruction
# ----------------------------------------------------------------------------
# Usage: python3 bury_pin.py IN.lef OUT.lef PIN
#
# Covers the pin's first shape, on its own layer, with an obstruction that
# reaches the minimum spacing beyond it on every side, also past the
# outline. The router can then reach the pin only through the obstruction.
# An obstruction that ends at the outline is not enough: the router takes
# obstructions over a pin's own shape as part of the pin, and enters it at
# the edge.

import re
import sys

in_lef, out_lef, pin = sys.argv[1:4]
spacing = 0.21
with open(in_lef) as handle:
    text = handle.read()

block = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
if block is None:
    sys.exit(f"bury_pin: no pin {pin} in {in_lef}")
shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block.group(1))
layer = shape.group(1)
x0, y0, x1, y1 = (float(value) for value in shape.group(2, 3, 4, 5))
cover = (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)
obstruction = "    LAYER %s ;\n      RECT %g %g %g %g ;\n" % ((layer,) + cover)
if text.count("\n  OBS\n") != 1:
    sys.exit(f"bury_pin: {in_lef} has no single OBS section")
text = text.replace("\n  OBS\n", "\n  OBS\n" + obstruction, 1)
with open(out_lef, "w") as handle:
    handle.write(text)
print(f"bury_pin: {pin} on {layer} under RECT {cover[0]:g} {cover[1]:g} {cover[2]:g} {cover[3]:g}")
