#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# idle_window.sh  Quiet windows of a bench run, for the idle power figure
# ----------------------------------------------------------------------------
# Usage: [DESIGN_JSON=design_compact.json] idle_window.sh CHECKOUT MODELS.sv OUT_FOLDER [PLUSARGS...]
# CHECKOUT is the project's root whose RTL and bench run; MODELS.sv holds the
# macro models of a sign-off run (its bench/models.sv). DESIGN_JSON names
# the level's design description (default design.json), whose files and
# defines build the RTL. Prints the quiet windows of 10 us or more; fails
# where the run does not pass or has none.
set -euo pipefail

checkout=$(realpath "$1")
models=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+test=workload +period_ns=8.333)
probe=$(realpath "$(dirname "$0")/idle_window.sv")
mkdir -p "$out"

# Build: the bench as the sign-off builds it, with the probe bound in
cd "$checkout"
design_json=${DESIGN_JSON:-design.json}
[ -f "$design_json" ] || { echo "idle window: FAIL no design description $design_json"; exit 1; }
sources=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
# The level's defines (the derivative's ring organization), as the sign-off passes them
defines=$(python3 -c 'import json,sys; print(" ".join("-D"+d for d in (json.load(open(sys.argv[1])).get("defines") or [])))' "$design_json")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --binary -j 4 \
    --top-module jota_erb_tb -o bench --x-initial unique --x-assign unique \
    $defines -Imodel -Itb -Irtl -I. "$models" $sources model/erb_ref_pkg.sv tb/jota_erb_tb.sv "$probe" \
    > "$out/build.log" 2>&1 || { echo "idle window: FAIL build, see $out/build.log"; exit 1; }

# Run
"$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" > "$out/run.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$out/run.log"; then
    echo "idle window: FAIL the run does not pass, see $out/run.log"
    exit 1
fi
if ! grep '^IDLE_WINDOW' "$out/run.log"; then
    echo "idle window: FAIL no quiet window of 10 us or more in the run"
    exit 1
fi
