# ----------------------------------------------------------------------------
# settings.tcl  Shared settings of the layout stages
# ----------------------------------------------------------------------------

# Design
# The RTL's top is jota_erb at every layout level; each level builds in a
# folder of its own (flow/grade.tcl reads the level).
set design       jota_erb
set flow_sdc     constraints/jota_erb.flow.sdc
# Threads: 8 in every recorded run; BACKEND_THREADS lowers it for a trial
# run beside others (results of the router depend on the count).
set thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 8}]

# Grade and layout level
source [file join [file dirname [info script]] grade.tcl]
set build_dir    build/$layout_level

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Macros
# The window and reorder master (window_master) is the level's.
set table_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $window_master $table_master]

# Views
set tech_lef   $platform_dir/lef/sg13g2_tech.lef
set cell_lef   $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters {string cat $sram_dir/lef/$master.lef}]

set corners {slow typ fast}
set corner_suffix(slow) {stdcell slow_1p08V_125C sram slow_1p08V_125C}
set corner_suffix(typ)  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
set corner_suffix(fast) {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}

proc corner_libs {corner} {
    array set suffix $::corner_suffix($corner)
    set libs [list $::platform_dir/lib/sg13g2_stdcell_$suffix(stdcell).lib]
    foreach master $::macro_masters {
        lappend libs $::sram_dir/lib/${master}_$suffix(sram).lib
    }
    return $libs
}

# Cells
# The platform bars the clock gates, but the RTL instantiates sg13g2_slgcp_1
# and scan needs sg13g2_dllrq_1 as lockup latch, so only these stay barred.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set site           CoreSite
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_cell    sg13g2_dllrq_1
set clock_port_names {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk}

# Boundary buffers
# doc/plan.rst, section "Boundary buffers", derives the cell and the reach
# (Manhattan distance from a pin's centre to its buffer's centre).
set port_buffer_cell  sg13g2_buf_4
set port_buffer_reach 25.0
set clock_gate     sg13g2_slgcp_1

# Floorplan
set utilization     0.52
# Each level's outline and notch stand in its file under flow/levels.
# jota_erb's was fixed at RTL freeze (commit dfe86af) from that netlist at
# 52% utilization; later RTL changes fill it a little more and move no edge.
set frozen_outline  $::level_outline
set notch_size      $::level_notch
# The RapidIO PCS's slot, W x H in um: jota_erb's notch, which every
# level's notch must hold (doc/plan.rst, section "Compact derivative")
set pcs_slot        {1202.88 1296.54}
# The notch's inner corner {x y} in um (W/2 and H/2 at jota_erb)
proc notch_corner {} {
    list [expr {[lindex $::frozen_outline 0] - [lindex $::notch_size 0]}] [lindex $::notch_size 1]
}
set core_margin     9.6
set macro_halo      40.0
set macro_channel   80.0
set notch_clearance 120.0
set notch_pin_inset 0.3
set row_height      3.78
set site_width      0.48
set io_layer_vertical   Metal2
set io_layer_horizontal Metal3
set signal_layers   Metal1-Metal5
set track_pitch_x   0.48
set track_pitch_y   0.42

# Power grid
# doc/plan.rst, section 3, derives the TopMetal1 straps and their via
# stacks from the power and IR budget.
set rail_width        0.44
set strap_m5_width    3.0
set strap_tm1_width   2.0
set strap_tm1_pitch   192.0
set chip_tm2_width    10.0
set chip_tm2_pitch    100.0

# Spare cells
# Clusters on a lattice whose points lie spare_pitch apart along x plus y;
# every register must lie within spare_reach of a cluster (doc/plan.rst,
# section 8).
set spare_pitch 200.0
set spare_reach 250.0

# Decaps
# Total that the route stage places, in nF at the typical corner. The
# plan, section 10.6, derives it from the charge of an edge at which every
# clock gate is open and from release 2.1's mean current at both grades:
# 2.65 nF at 120 MHz, rounded up (runs so_i2 of jota_erb and jota_erb_133).
set decap_total_nf 2.7

# Placement and routing estimates
set place_density      0.62
set routing_adjustment 0.3
set setup_margin       0.0

# Stage helpers
proc load_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {name} {
    load_views
    read_db $::build_dir/$name.odb
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
    set_thread_count $::thread_count
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
