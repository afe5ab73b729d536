# Jota-ERB, Ethernet-encapsulated RapidIO bridge port: the block specification's limits, 133 MHz grade.
# Level jota_erb_133: the layout of jota_erb at core_clk 133.33 MHz and fab_clk 66.67 MHz (still 1:2).
# Every other clock, mode, port budget and target is jota_erb's. Modes: func, and shift.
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
name = ["core_clk"]           # chip clock generator, 133.33 MHz in this grade, main
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["fab_clk"]            # same generator, 66.67 MHz, 1:2 to core_clk, edge-aligned at the ports
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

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
name = ["*"]                  # north edge: AHB-Lite, interrupt, reset and scan ports (the 120 MHz budgets kept)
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

# Outline, fixed at RTL freeze: an L whose bounding box is 2,405.76 x 2,593.08 um
# (6,238,328 um2), the south-east quarter cut out for the RapidIO PCS.
[[goal]]
figure = "die_area_um2"
max = 6238400

# Power of one port at the workload, typical corner: the chip's budget at 133 MHz.
[[goal]]
figure = "power_mw"
max = 39.8
