# ----------------------------------------------------------------------------
# jota_erb.func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# Grade
# One netlist and one layout serve two grades: the specification's 120 MHz
# and the 133 MHz grade. The grade's periods come from one place: the
# sign-off configuration's mode vars CORE_PERIOD_NS and FAB_PERIOD_NS, or
# for the layout stages flow/settings.tcl, which aims at 133 MHz. Every
# bound below that follows a period is computed from them.
foreach name {CORE_PERIOD_NS FAB_PERIOD_NS} {
    if {![info exists ::$name]} {
        if {![info exists ::env($name)]} {
            error "jota_erb.func.sdc: $name is not set (the grade's period in ns)"
        }
        set ::$name $::env($name)
    }
}
set core_period_ns $::CORE_PERIOD_NS
set fab_period_ns  $::FAB_PERIOD_NS
# fab_clk is exactly twice the core_clk period, so the timer sees the 1:2
# relation and times the crossing between them as single-cycle paths (at
# 120 MHz 16.666 ns, within the specification's 16.667 ns).
if {abs($fab_period_ns - 2.0 * $core_period_ns) > 1e-6} {
    error "jota_erb.func.sdc: fab_clk period $fab_period_ns ns is not twice core_clk's $core_period_ns ns"
}
# Setup uncertainty: 3% of the period, rounded up to the picosecond.
proc setup_uncertainty_ns {period_ns} {
    return [expr {ceil(round(30.0 * $period_ns * 1000.0) / 1000.0) / 1000.0}]
}

# Clocks
create_clock -name core_clk   -period $core_period_ns [get_ports core_clk]
create_clock -name fab_clk    -period $fab_period_ns  [get_ports fab_clk]
create_clock -name eth_rx_clk -period 12.8   [get_ports eth_rx_clk]
create_clock -name eth_tx_clk -period 12.8   [get_ports eth_tx_clk]
create_clock -name rio_clk    -period 12.8   [get_ports rio_clk]

# Uncertainty: 3% of each period for setup, 50 ps for hold
set_clock_uncertainty -setup [setup_uncertainty_ns $core_period_ns] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty_ns $fab_period_ns] [get_clocks fab_clk]
set_clock_uncertainty -setup [setup_uncertainty_ns 12.8] [get_clocks {eth_rx_clk eth_tx_clk rio_clk}]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Ports, reset, OCV
# The reset port is bounded to one core period.
set reset_bound_ns $core_period_ns
source [file join [file dirname [info script]] jota_erb.ports.sdc]

# Clock crossings
# eth_rx_clk, eth_tx_clk and rio_clk are asynchronous to every other clock.
# Their crossings (FIFO pointers and data, two-flop synchronizers) are bounded
# to the smaller period of the pair, without latency; hold across them has no
# meaning. core_clk and fab_clk are not listed: they are timed together.
foreach launch {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk} {
    foreach capture {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk} {
        if {$launch eq $capture || ($launch in {core_clk fab_clk} && $capture in {core_clk fab_clk})} {
            continue
        }
        set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
        # Asynchronous crossing: bounded setup, no hold check.
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# Scan data
# Scan data moves only while scan_en is 1, once per 40 ns test cycle, and the
# shift constraints time it so. On core_clk the 9.2 ns input budget exceeds
# the core period at either grade, and a chain may start or end in another
# tree, so the scan ports are bounded by the test cycle instead; hold stays
# checked.
set test_cycle_ns 40.0
set_max_delay $test_cycle_ns -ignore_clock_latency -from [get_ports scan_in*]
# scan_out follows a chain's last register in functional mode too, but no one
# samples it then.
set_max_delay $test_cycle_ns -ignore_clock_latency -to [get_ports scan_out*]
# Mode
# Functional mode holds scan shift and the test reset bypass off. The flow's
# own constraints set scan_free to time shift paths as well.
if {!([info exists ::scan_free] && $::scan_free)} {
    # Scan enable and test mode are static 0 in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
