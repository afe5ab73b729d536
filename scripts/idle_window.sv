// ----------------------------------------------------------------------------
// idle_window.sv  Quiet stretches at the block's ports during a bench run
// ----------------------------------------------------------------------------
// Bound into jota_erb beside the bench, which stays as it is. Every port but
// the clocks and the sinks' tready counts as traffic; a stretch in which none
// of them moves, after rst_n has risen, is printed when it ends, with the
// count of tready changes in it. The bench's random stalls toggle tready
// with no transfer offered.

`timescale 1ns/1ps

module idle_window_probe #(
    parameter real MIN_NS = 10000.0
) (
    input logic        core_clk,
    input logic        rst_n,
    input logic        test_mode,
    input logic        scan_en,
    input logic [52:0] ahb,
    input logic [34:0] ahb_out,
    input logic [37:0] eth_tx,
    input logic [39:0] eth_rx,
    input logic [46:0] rio_rx,
    input logic [46:0] rio_tx,
    input logic [1:0]  sink_ready
);

  logic [262:0] ports;
  logic [262:0] last_ports;
  logic [1:0]   last_ready;
  realtime      quiet_from;
  longint       ready_changes;
  bit           started;

  assign ports = {rst_n, test_mode, scan_en, ahb, ahb_out, eth_tx, eth_rx, rio_rx, rio_tx};

  // Ports are compared at each core_clk edge, so a change counts from the edge that sees it
  always @(posedge core_clk) begin
    if (!started) begin
      if (rst_n) begin
        started = 1;
        quiet_from = $realtime;
      end
    end else if (ports !== last_ports) begin
      report($realtime);
      quiet_from = $realtime;
      ready_changes = 0;
    end else if (sink_ready !== last_ready) begin
      ready_changes++;
    end
    last_ports = ports;
    last_ready = sink_ready;
  end

  final if (started) report($realtime);

  function automatic void report(realtime quiet_to);
    if (quiet_to - quiet_from >= MIN_NS)
      $display("IDLE_WINDOW %0.3f %0.3f %0.3f ready_changes %0d", quiet_from, quiet_to, quiet_to - quiet_from, ready_changes);
  endfunction

endmodule

bind jota_erb idle_window_probe u_idle_window_probe (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .ahb      ({ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready}),
    .ahb_out  ({ahb_hreadyout, ahb_hrdata, ahb_hresp, irq}),
    .eth_tx   ({eth_tx_tdata, eth_tx_tkeep, eth_tx_tlast, eth_tx_tvalid}),
    .eth_rx   ({eth_rx_tdata, eth_rx_tkeep, eth_rx_tlast, eth_rx_tuser, eth_rx_tvalid, eth_rx_tready}),
    .rio_rx   ({rio_rx_tdata, rio_rx_tkeep, rio_rx_tlast, rio_rx_tdest, rio_rx_tvalid, rio_rx_tready}),
    .rio_tx   ({rio_tx_tdata, rio_tx_tkeep, rio_tx_tlast, rio_tx_tuser, rio_tx_tid, rio_tx_tvalid}),
    .sink_ready({eth_tx_tready, rio_tx_tready})
);
