#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  Design description of the ECO's patched copy
# ----------------------------------------------------------------------------
"""Print design.json with its RTL, model and bench paths in the copy."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
