# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of jota_erb at the slow corner
# ----------------------------------------------------------------------------
# Run from the repository root: gatesyn tools/synth.tcl

source flow/settings.tcl

# An ECO's patched copy of the RTL synthesizes from its own folder
# (SYNTH_ROOT holds rtl/files.f) into SYNTH_OUT.
set rtl_root [expr {[info exists ::env(SYNTH_ROOT)] ? $::env(SYNTH_ROOT) : "."}]
set out_dir [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "$build_dir/synth"}]
file mkdir $out_dir
set_thread_count $thread_count

# Libraries
# The standard cells come first, since the first library sets the units.
foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_lef $tech_lef $cell_lef {*}$macro_lefs
set_dont_use $dont_use_cells
# The library bars the clock gate, which the RTL instantiates.
unset_dont_use $clock_gate
set_tie_cells -high $tie_high -low $tie_low

# Sources
set sources {}
foreach line [split [string trim [read [set list [open $rtl_root/rtl/files.f]]]] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
        set path [string trim $line]
        lappend sources [expr {$rtl_root eq "." ? $path : [file join $rtl_root $path]}]
    }
}
close $list
# The layout level's defines choose the ring memories' organization.
set define_args {}
foreach define $rtl_defines {
    lappend define_args -define $define
}
read_rtl -top $design {*}$define_args {*}$sources

# Registers
# Every register of the RTL keeps its name, kind and polarity, so that the
# signoff register comparison and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir constraints constraints/jota_erb.func.sdc

# Clock gates
# Instantiated gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate"]

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$design.synth.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/paths.txt
