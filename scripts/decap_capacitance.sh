#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# decap_capacitance.sh  Supply capacitance of the kit's decap cells
# ----------------------------------------------------------------------------
# Small-signal capacitance between VDD and VSS of sg13g2_decap_4 and
# sg13g2_decap_8, from the kit's cell netlist and MOS models, at the
# typical and slow corners and 120 MHz. Prints one line a cell and corner.
# scripts/decap_capacitance.sh [CELL...]
set -euo pipefail

cells=${*:-sg13g2_decap_4 sg13g2_decap_8}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/.spiceinit" "$work/"

for corner in "typ mos_tt 1.20 25" "slow mos_ss 1.08 125"; do
    read -r name models supply temperature <<<"$corner"
    for cell in $cells; do
        cat > "$work/deck.cir" <<DECK
* $cell between its supply pins, $name corner
.lib cornerMOSlv.lib $models
.include sg13g2_stdcell.spice
.temp $temperature
Vsupply vdd 0 dc $supply ac 1
Xcell vdd 0 $cell
.control
ac lin 1 120e6 120e6
let capacitance = imag(-i(Vsupply)) / (2 * 3.14159265 * 120e6)
print capacitance
.endc
.end
DECK
        value=$(cd "$work" && PDK=ihp-sg13g2 ngspice -b deck.cir 2>&1 | awk '/^capacitance =/ {print $3}' || true)
        if [[ -z "$value" ]]; then
            echo "ERROR no capacitance for $cell at $name" >&2
            exit 1
        fi
        printf "%-16s %-5s %5s V %4s C  %6.2f fF\n" "$cell" "$name" "$supply" "$temperature" \
            "$(awk -v c="$value" 'BEGIN {print c * 1e15}')"
    done
done
