# ----------------------------------------------------------------------------
# jota_erb.func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# Clocks
# fab_clk is taken at exactly twice the core_clk period (16.666 ns, within
# the specification's 16.667 ns), so the timer sees the 1:2 relation and
# times the crossing between them as single-cycle paths.
create_clock -name core_clk   -period 8.333  [get_ports core_clk]
create_clock -name fab_clk    -period 16.666 [get_ports fab_clk]
create_clock -name eth_rx_clk -period 12.8   [get_ports eth_rx_clk]
create_clock -name eth_tx_clk -period 12.8   [get_ports eth_tx_clk]
create_clock -name rio_clk    -period 12.8   [get_ports rio_clk]

# Uncertainty: 3% of each period for setup, 50 ps for hold
set_clock_uncertainty -setup 0.250 [get_clocks core_clk]
set_clock_uncertainty -setup 0.500 [get_clocks fab_clk]
set_clock_uncertainty -setup 0.384 [get_clocks {eth_rx_clk eth_tx_clk rio_clk}]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Ports, reset, OCV
set reset_bound_ns 8.333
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
# the 8.333 ns period, and a chain may start or end in another tree, so the
# scan ports are bounded by the test cycle instead; hold stays checked.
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
