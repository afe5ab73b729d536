#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# density_report.sh  The kit's density rules on a level's layout, reported
# ----------------------------------------------------------------------------
# Usage, from the repository root: scripts/density_report.sh LEVEL [CORES]
#                                  scripts/density_report.sh --report RUN_FOLDER
# The block leaves metal and active fill to the chip, so the sign-off
# configurations do not run the kit's density rules (decks.density is
# unset). This script writes a copy of the level's configuration whose
# shared settings differ only in decks.density = true (build/density/,
# generated, not committed), runs the sign-off's drc check alone, and lists
# each density rule that the layout breaks, with its markers. It judges
# nothing about density: it fails only where the run did not complete or
# its report cannot be read, or where the report shows that the density
# rules did not run.
set -euo pipefail

# The report of a run: every drc item, with the density rules apart
report() {
    python3 - "$1/report.json" <<'PYTHON'
import json, sys
path = sys.argv[1]
try:
    drc = json.load(open(path))["checks"]["drc"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"density report: FAIL no drc check in {path} ({error})")
if any("density was not checked" in note for note in drc.get("notes", [])):
    sys.exit(f"density report: FAIL the run left the density rules out ({path})")
items = drc.get("items", [])
if not items:
    sys.exit(f"density report: FAIL no drc items in {path}")
print(f"density report: drc {drc.get('status')}, {len(items)} items ({path})")
for item in items:
    print(f"    {item.get('status', '?'):5} {item.get('name', '?')}: {item.get('text', '')[:200]}")

# The global density of each layer whose global rule fails, from the deck's
# marker database (its ratio is over the bounding box, notch included)
import os, re
import xml.etree.ElementTree as ET
markers = os.path.join(os.path.dirname(path), "drc", "density.lyrdb")
try:
    root = ET.parse(markers).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"density report: FAIL no density markers in {markers} ({error})")
print("density report: global density of each layer under its global rule (bounding box)")
for marker in root.find("items").findall("item"):
    rule = (marker.findtext("category") or "").strip("'")
    values = [value.text or "" for value in marker.find("values").findall("value")]
    if not any("Global Density Violation" in value for value in values):
        continue
    ratio = [re.search(r"ratio_percent\s*:\s*([0-9.]+)", value) for value in values]
    ratio = [match.group(1) for match in ratio if match]
    if not ratio:
        sys.exit(f"density report: FAIL {markers}: no ratio for the global marker of {rule}")
    print(f"    {rule:8} {ratio[0]:>7} %")
PYTHON
}

if [ "${1:-}" = --report ]; then
    report "${2:?usage: density_report.sh --report RUN_FOLDER}"
    exit $?
fi

level=${1:?usage: density_report.sh LEVEL [CORES]}
cores=${2:-4}
config=signoff/$level.toml
common=signoff/jota_erb.common.toml
[ -f "$config" ] || { echo "density report: FAIL no configuration $config"; exit 1; }
grep -q '^\[decks\]$' "$common" || { echo "density report: FAIL $common has no [decks] table"; exit 1; }
if grep -q '^density *=' "$common"; then
    echo "density report: FAIL $common sets density already"
    exit 1
fi

# Step 1: the configuration copy, the density rules switched on
out=build/density
mkdir -p "$out"
sed 's/^\[decks\]$/[decks]\ndensity = true/' "$common" > "$out/jota_erb.common.toml"
sed "s|\"$common\"|\"$out/jota_erb.common.toml\"|" "$config" > "$out/${level}_density.toml"
if diff -q "$config" "$out/${level}_density.toml" > /dev/null; then
    echo "density report: FAIL the copy of $config still reads $common"
    exit 1
fi
signoff validate "$out/${level}_density.toml"

# Step 2: the drc check alone, in a folder of its own; its verdict is
# expected to fail on density, so only its report is read
signoff run "$out/${level}_density.toml" --only drc -j "$cores" --out "$out/$level" > "$out/${level}_density.log" 2>&1 || true
report "$out/$level"
