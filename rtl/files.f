rtl/erb_sync2.sv
rtl/erb_rst_sync.sv
rtl/erb_clkgate.sv
rtl/erb_axis_skid.sv
rtl/erb_axis_out.sv
rtl/erb_afifo.sv
rtl/erb_sram_2p.sv
rtl/erb_sram_1p.sv
rtl/erb_ringram.sv
rtl/erb_flowtab.sv
rtl/erb_regs.sv
rtl/erb_encap.sv
rtl/erb_retx.sv
rtl/erb_txsend.sv
rtl/erb_rxparse.sv
rtl/erb_ackq.sv
rtl/erb_reorder.sv
rtl/jota_erb.sv
