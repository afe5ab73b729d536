# Jota-ERB, Ethernet-encapsulated RapidIO bridge port: the block specification's limits, compact derivative.
# Level jota_erb_compact: the same function at 120 MHz with the window and reorder memories on two-port
# 1024x32 macros, in a smaller L. Every clock, mode, port budget and target is jota_erb's but the outline.
kind = "block"
kit = "ihp-sg13g2"            # corners: slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
cells = 62000                 # about 31,000 instances planned; twice that is the ceiling

[limits]
ir_drop_pct = 3               # static IR drop per rail

[routing]
top_layer = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. Uncertainty is [hold, setup]: 50 ps for hold, 3% of each period for setup.
[[timing.clock]]
name = ["core_clk"]           # chip clock generator, 120 MHz, main
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fab_clk"]            # same generator, 60 MHz, 1:2 to core_clk, edge-aligned at the ports
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["eth_rx_clk", "eth_tx_clk", "rio_clk"]   # 78.125 MHz, asynchronous
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = ["*"]                  # scan shift: the 25 MHz test clock on every clock port
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports, from the clock edge at the pin. Inputs held 0.4 ns; neighbors need outputs held 0.3 ns.
# input_ns and output_ns are [min, max]; an output's min of -0.3 ns is its 0.3 ns hold.
[[timing.port]]
name = ["core_clk", "fab_clk", "eth_rx_clk", "eth_tx_clk", "rio_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["eth_*"]              # Ethernet streams, west edge
modes = ["func", "shift"]
input_ns = [0.4, 5.8]
output_ns = [-0.3, 5.8]
driver = "sg13g2_buf_4"
load_ff = 20
against = "pin"

[[timing.port]]
name = ["rio_*"]              # RapidIO streams, both inner edges of the notch
modes = ["func", "shift"]
input_ns = [0.4, 4.5]
output_ns = [-0.3, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20
against = "pin"

[[timing.port]]
name = ["*"]                  # north edge: AHB-Lite, interrupt, reset and scan ports
modes = ["func", "shift"]
input_ns = [0.4, 9.2]
output_ns = [-0.3, 8.3]
driver = "sg13g2_buf_4"
load_ff = 20
against = "pin"

# Throughput: one word per core cycle per direction, from the bench run test=saturate.
[[goal]]
figure = "bench_eth_words_per_kcycle"
min = 950

# Outline: an L of at most 4,210,800 um2 of its own, 10% under jota_erb's 4,678,746 um2, with jota_erb's
# notch (1,202.88 x 1,296.54 um at the south-east corner, the RapidIO PCS) cut out of its bounding box.
[[goal]]
figure = "die_area_um2"
max = 5770400

# Power of one port at the workload, typical corner: the chip's budget at 120 MHz.
[[goal]]
figure = "power_mw"
max = 36.0
