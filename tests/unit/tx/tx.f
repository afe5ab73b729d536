// Transmit-side unit bench; the kit's SRAM and standard-cell models are
// added from the PDK (sg13g2_sram 2P 512x32 with its core model,
// sg13g2_udp and sg13g2_stdcell)
rtl/erb_encap.sv
rtl/erb_retx.sv
rtl/erb_txsend.sv
rtl/erb_clkgate.sv
rtl/erb_ringram.sv
rtl/erb_sram_2p.sv
tests/unit/tx/tb_tx.sv
