# ----------------------------------------------------------------------------
# level.sh  The layout level's RTL build for the bench scripts
# ----------------------------------------------------------------------------
# Sourced from the repository root by tests/reset/run.sh, tests/outage/run.sh
# and tests/latency/check.sh. LEVEL is a layout level, jota_erb (the default)
# or jota_erb_compact; flow/levels/LEVEL.tcl gives its ring macro, its RTL
# defines and its sign-off levels, as it does for the Makefile. Sets:
#   level_models   the kit's cell and SRAM models, with the level's ring macro
#   level_defines  a +define+ option for each of the level's defines
#   level_designs  the design description of each sign-off level, whose
#                  first clock's period is that level's core period
#   level_suffix   empty at jota_erb, "-LEVEL" otherwise, for build folders

level=${LEVEL:-jota_erb}
level_file=flow/levels/$level.tcl
if [ ! -f "$level_file" ]; then
    echo "level: FAIL no layout level $level ($level_file is missing)"
    exit 1
fi

# One setting of the level file: 'set ::NAME {VALUE}' or 'set ::NAME VALUE'
level_setting() {
    sed -n "s/^set ::$1[[:space:]]*{*\([^}]*\)}*\$/\1/p" "$level_file"
}

window_master=$(level_setting window_master)
if [ -z "$window_master" ]; then
    echo "level: FAIL $level_file sets no window_master"
    exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
level_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/$window_master.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

level_defines=""
for define in $(level_setting rtl_defines); do
    level_defines="$level_defines +define+$define"
done

# Each sign-off level's design description, as its configuration names it
# (design.json where it names none)
level_designs=""
for signoff_level in $(level_setting signoff_levels); do
    config=signoff/$signoff_level.toml
    if [ ! -f "$config" ]; then
        echo "level: FAIL no configuration $config"
        exit 1
    fi
    design=$(sed -n 's/^design[[:space:]]*=[[:space:]]*"\([^"]*\)".*$/\1/p' "$config")
    level_designs="$level_designs ${design:-design.json}"
done
if [ -z "$level_designs" ]; then
    echo "level: FAIL $level_file names no sign-off level"
    exit 1
fi

if [ "$level" = jota_erb ]; then level_suffix=""; else level_suffix="-$level"; fi
