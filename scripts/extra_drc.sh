#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# extra_drc.sh  The kit's extra DRC rules on a level's layout
# ----------------------------------------------------------------------------
# Usage, from the repository root: scripts/extra_drc.sh LEVEL [CORES]
#                                  scripts/extra_drc.sh --judge RUN_FOLDER
# The sign-off runs the kit's main deck; a release of over 10,000 cells
# leaves the extra rules out, and so does signoff/jota_erb.common.toml. This
# script writes a copy of the level's configuration whose shared settings
# differ only in decks.extra_rules = true (build/extra_drc/, generated, not
# committed) and runs the sign-off's drc check alone on the level's build.
# It signs nothing off: the verdict is PARTIAL at best, and the script
# passes only when the drc check passed with the extra rules read. --judge
# applies that judgment to the folder of an earlier run.
set -euo pipefail

# The judgment of a run, from its report.json: drc passed, and no note that
# the extra rules were left out (the sign-off writes one whenever it leaves
# them out). The deck item gives the number of rules that ran.
judge() {
    local run=$1
    python3 - "$run/report.json" <<'PYTHON'
import json, re, sys
path = sys.argv[1]
try:
    drc = json.load(open(path))["checks"]["drc"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"extra drc: FAIL no drc check in {path} ({error})")
if drc.get("status") != "pass":
    sys.exit(f"extra drc: FAIL drc is {drc.get('status')} in {path}")
if any("extra rules were not run" in note for note in drc.get("notes", [])):
    sys.exit(f"extra drc: FAIL the run left the extra rules out ({path})")
decks = [item["text"] for item in drc.get("items", []) if item.get("name") == "deck"]
count = re.search(r"ran (\d+) KLayout rules", decks[0]) if decks else None
if not count:
    sys.exit(f"extra drc: FAIL no rule count in the deck item of {path}")
print(f"extra drc: pass, {count.group(1)} KLayout rules, "
      f"{drc['figures']['drc_violations']['value']} markers ({path})")
PYTHON
}

if [ "${1:-}" = --judge ]; then
    judge "${2:?usage: extra_drc.sh --judge RUN_FOLDER}"
    exit $?
fi

level=${1:?usage: extra_drc.sh LEVEL [CORES]}
cores=${2:-4}
config=signoff/$level.toml
common=signoff/jota_erb.common.toml
[ -f "$config" ] || { echo "extra drc: FAIL no configuration $config"; exit 1; }
grep -q '^extra_rules = false$' "$common" \
    || { echo "extra drc: FAIL $common does not set extra_rules = false"; exit 1; }
grep -q "\"$common\"" "$config" \
    || { echo "extra drc: FAIL $config does not include $common"; exit 1; }

# Step 1: the configuration copy, the extra rules switched on
out=build/extra_drc
mkdir -p "$out"
sed 's/^extra_rules = false$/extra_rules = true/' "$common" > "$out/jota_erb.common.toml"
sed "s|\"$common\"|\"$out/jota_erb.common.toml\"|" "$config" > "$out/${level}_extra.toml"
if diff -q "$config" "$out/${level}_extra.toml" > /dev/null; then
    echo "extra drc: FAIL the copy of $config still reads $common"
    exit 1
fi
signoff validate "$out/${level}_extra.toml"

# Step 2: the drc check alone, in a folder of its own
log=$out/${level}_extra.log
signoff run "$out/${level}_extra.toml" --only drc -j "$cores" --out "$out/$level" 2>&1 | tee "$log"
judge "$out/$level"
