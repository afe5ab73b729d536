# ----------------------------------------------------------------------------
# check_gds_labels.py  Every pin of the abstract labelled in the GDS
# ----------------------------------------------------------------------------
# Usage: klayout -zz -r check_gds_labels.py -rd gds=GDS -rd lef=LEF -rd top=TOP
#
# The chip's LVS finds the block's ports by the text on each metal's pin
# label layer (datatype 25), over a shape of the pin layer (datatype 2).
# Each pin of the abstract needs one such label with its name inside one of
# its own shapes.

import re
import sys

import pya

# Pin and label layers of the kit's map, by metal
PIN_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"gds labels: FAIL no cell {top} in {gds}")
    sys.exit(1)
dbu = layout.dbu

# Pins of the abstract
with open(lef) as handle:
    text = handle.read()
pins = {}
for match in re.finditer(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\n", text, re.S | re.M):
    shapes = []
    current = None
    for line in match.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            current = words[1]
        elif words and words[0] == "RECT":
            left, bottom, right, upper = (float(value) for value in words[1:5])
            shapes.append((current, pya.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(upper / dbu))))
    pins[match.group(1)] = shapes

# Labels and pin shapes in the GDS, by metal
labels = {}
pin_shapes = {}
for metal, number in PIN_LAYERS.items():
    label_index = layout.find_layer(number, LABEL_DATATYPE)
    if label_index is not None:
        for shape in cell.shapes(label_index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    region = pya.Region()
    if pin_index is not None:
        # Pins are drawn in the top cell; the cells' own pin shapes do not count
        region = pya.Region(cell.shapes(pin_index))
    pin_shapes[metal] = region

failures = []
for name, shapes in sorted(pins.items()):
    found = [(metal, position) for metal, position in labels.get(name, [])
             if any(layer == metal and box.contains(position) for layer, box in shapes)]
    if not found:
        failures.append(f"pin {name} has no label on its pin layer inside its shape")
        continue
    for layer, box in shapes:
        if (pin_shapes[layer] & pya.Region(box)).area() < box.area():
            failures.append(f"pin {name}: shape {box} on {layer} is not fully drawn on the pin layer")
            break
extra = sorted(set(labels) - set(pins))
for name in extra:
    failures.append(f"label {name} names no pin of the abstract")

for text in failures:
    print(f"gds labels: FAIL {text}")
count = sum(len(value) for value in labels.values())
print(f"gds labels: {len(pins)} pins, {count} labels on {', '.join(PIN_LAYERS)}; "
      + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
