# ----------------------------------------------------------------------------
# single_gate.py  Abstract with one gate area for all layers
# ----------------------------------------------------------------------------
# Usage: python3 single_gate.py RAW.lef DESIGN.def TECH.lef OUT.lef CELL.lef...
#
# Writes the abstract as scripts/abstract_lef.py does, but every pin gets
# one gate and diffusion area for all layers and the whole net's metal, as
# the generator wrote them before it gave them per layer. Fails if no pin
# had per-layer data, since the case would then test nothing.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import abstract_lef  # noqa: E402

raw_lef, def_file, tech_lef, out_lef = sys.argv[1:5]
errors = []
tech = abstract_lef.read_technology(tech_lef)
cells = abstract_lef.read_cells(sys.argv[5:])
design = abstract_lef.read_design(def_file, errors)
antenna = abstract_lef.antenna_data(design, tech, cells, errors)

# Fold
folded = sorted(name for name, data in antenna.items() if data["per_layer"])
for name in folded:
    antenna[name]["per_layer"] = None
if not folded:
    sys.exit("single_gate: FAULT no pin has per-layer antenna data to fold")

abstract = abstract_lef.read_raw_abstract(raw_lef)
pin_edge = abstract_lef.pin_edges(abstract, design["ports"], errors, design["notch"])
blocked = abstract_lef.obstructions(abstract, design, tech, pin_edge, errors)
text = abstract_lef.abstract_text(abstract, design, tech, antenna, blocked, errors)
if errors:
    sys.exit("single_gate: FAULT the generator failed: " + "; ".join(errors))
with open(out_lef, "w") as handle:
    handle.write(text)
print(f"single_gate: one gate area for all layers on {len(folded)} pins: {', '.join(folded)}")
