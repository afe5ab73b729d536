#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# decap_trial.sh  Kit DRC of a routed layout filled with decaps
# ----------------------------------------------------------------------------
# scripts/decap_trial.sh ROUTED_ODB OUT_DIR [after_route|plain]
# scripts/decap_trial.sh FLOW_GDS OUT_DIR
# A routed database is filled here, with decaps first (after_route) or
# plain fill alone; a GDS of the flow is checked as it stands.
set -euo pipefail

input=$1
out=$2
decaps=${3:-after_route}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
masters="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
rm -rf "$out"
mkdir -p "$out"

# Fill and DEF
if [[ $input == *.gds ]]; then
    cp "$input" "$out/jota_erb.gds"
else
    TRIAL_IN=$input TRIAL_DIR=$out TRIAL_DECAPS=$decaps \
        laypnr -exit scripts/decap_trial.tcl 2>&1 | tee "$out/fill.log"
    test -s "$out/jota_erb.def"

    # GDS, merged as the flow merges it
    lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
    gds="$platform/gds/sg13g2_stdcell.gds"
    for master in $masters; do
        lefs="$lefs $sram/lef/$master.lef"
        gds="$gds $sram/gds/$master.gds"
    done
    klayout -zz -r flow/gds_merge.py \
        -rd def="$out/jota_erb.def" -rd out="$out/jota_erb.gds" -rd top=jota_erb \
        -rd lyt="$platform/sg13g2.lyt" -rd map="$platform/sg13g2.map" \
        -rd lefs="$lefs" -rd gds="$gds" 2>&1 | grep -v '^Warning: No mapping' | tee "$out/gds.log"
fi
test -s "$out/jota_erb.gds"

# Kit's main deck, four processes unless DRC_PROCESSES says fewer; density
# is left to the chip, as in sign-off
start=$(date +%s)
status=0
"$PYTHON_EXE" "$deck/run_drc.py" --path="$out/jota_erb.gds" --topcell=jota_erb \
    --run_dir="$out/drc" --mp="${DRC_PROCESSES:-4}" --disable_extra_rules --no_density 2>&1 | tee "$out/drc.log" || status=$?
echo "drc: $(( $(date +%s) - start )) s, exit $status" | tee -a "$out/drc.log"

# Markers by rule, place and the cells under them
klayout -zz -r scripts/drc_markers.py -rd gds="$out/jota_erb.gds" -rd top=jota_erb \
    -rd reports="$out/drc" -rd out="$out/drc_markers.txt" 2>&1 | tee "$out/markers.log" || status=1
exit $status
