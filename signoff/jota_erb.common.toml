# ----------------------------------------------------------------------------
# jota_erb.common.toml  Sign-off settings shared by every level
# ----------------------------------------------------------------------------
patience = 3

# core_clk and fab_clk come from one generator, 1:2 and edge-aligned
related_clocks = [["core_clk", "fab_clk"]]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are held inactive in functional mode"

# Power
[power]
mode = "func"
workload = "test=workload"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) hold scan data at every passage between clock trees"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); a slave answers each the same whatever bit 0 holds"

# Crossings
# The scan-output entry comes first: the first entry that matches takes a
# crossing, and the chain ends on FIFO entries of other domains.
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan outputs carry chain data only in shift mode; with scan_en at 0 their value is unused"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through a two-flop synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_eth_rx_fifo.publish_gray", "u_eth_rx_fifo.read_gray", "u_eth_tx_fifo.publish_gray", "u_eth_tx_fifo.read_gray", "u_rio_rx_fifo.publish_gray", "u_rio_rx_fifo.read_gray", "u_rio_tx_fifo.publish_gray", "u_rio_tx_fifo.read_gray", "u_rxflow.init_done", "u_txflow.init_done"]
reason = "Gray-coded FIFO pointers and the table-clear flags, each through two flops of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_eth_rx_fifo.g_entry[*].body", "u_eth_rx_fifo.g_entry[*].flag", "u_eth_tx_fifo.g_entry[*].body", "u_eth_tx_fifo.g_entry[*].flag", "u_rio_rx_fifo.g_entry[*].body", "u_rio_rx_fifo.g_entry[*].flag", "u_rio_tx_fifo.g_entry[*].body", "u_rio_tx_fifo.g_entry[*].flag"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written"

# Decks
# The kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false
