rtl/erb_rxparse.sv
rtl/erb_reorder.sv
rtl/erb_ackq.sv
rtl/erb_clkgate.sv
tests/unit/rx/rx_smoke_tb.sv
