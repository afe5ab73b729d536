// ----------------------------------------------------------------------------
// xcheck_tb.sv  No control output unknown after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  logic        core_clk = 0;
  logic        fab_clk = 0;
  logic        eth_rx_clk = 0;
  logic        eth_tx_clk = 0;
  logic        rio_clk = 0;
  logic        rst_n = 0;
  logic [11:0] scan_out;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [31:0] eth_tx_tdata;
  logic [3:0]  eth_tx_tkeep;
  logic        eth_tx_tlast;
  logic        eth_tx_tvalid;
  logic        eth_rx_tready;
  logic        rio_rx_tready;
  logic [31:0] rio_tx_tdata;
  logic [3:0]  rio_tx_tkeep;
  logic        rio_tx_tlast;
  logic        rio_tx_tuser;
  logic [7:0]  rio_tx_tid;
  logic        rio_tx_tvalid;
  int          errors = 0;

  jota_erb dut (
    .core_clk(core_clk), .fab_clk(fab_clk), .eth_rx_clk(eth_rx_clk), .eth_tx_clk(eth_tx_clk), .rio_clk(rio_clk),
    .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(12'd0), .scan_out(scan_out),
    .ahb_hsel(1'b0), .ahb_haddr(13'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp), .irq(irq),
    .eth_tx_tdata(eth_tx_tdata), .eth_tx_tkeep(eth_tx_tkeep), .eth_tx_tlast(eth_tx_tlast),
    .eth_tx_tvalid(eth_tx_tvalid), .eth_tx_tready(1'b1),
    .eth_rx_tdata(32'd0), .eth_rx_tkeep(4'd0), .eth_rx_tlast(1'b0), .eth_rx_tuser(1'b0),
    .eth_rx_tvalid(1'b0), .eth_rx_tready(eth_rx_tready),
    .rio_rx_tdata(32'd0), .rio_rx_tkeep(4'd0), .rio_rx_tlast(1'b0), .rio_rx_tdest(8'd0),
    .rio_rx_tvalid(1'b0), .rio_rx_tready(rio_rx_tready),
    .rio_tx_tdata(rio_tx_tdata), .rio_tx_tkeep(rio_tx_tkeep), .rio_tx_tlast(rio_tx_tlast),
    .rio_tx_tuser(rio_tx_tuser), .rio_tx_tid(rio_tx_tid), .rio_tx_tvalid(rio_tx_tvalid),
    .rio_tx_tready(1'b1)
  );

  // Clocks: core and fab edge-aligned, port clocks apart
  always #4.1665 core_clk = ~core_clk;
  always #8.333 fab_clk = ~fab_clk;
  always #6.4 eth_rx_clk = ~eth_rx_clk;
  initial begin
    #1.3;
    forever #6.4 eth_tx_clk = ~eth_tx_clk;
  end
  initial begin
    #2.9;
    forever #6.4 rio_clk = ~rio_clk;
  end

  // Control outputs
  // TLAST, TUSER, TID and TKEEP qualify a stream word and are sampled only
  // with TVALID, so they are checked only while their TVALID is high.
  function automatic logic [6:0] control_outputs();
    return {ahb_hreadyout, ahb_hresp, irq, eth_tx_tvalid, eth_rx_tready, rio_rx_tready, rio_tx_tvalid};
  endfunction

  function automatic logic qualified_unknown();
    return (eth_tx_tvalid && $isunknown({eth_tx_tlast, eth_tx_tkeep}))
        || (rio_tx_tvalid && $isunknown({rio_tx_tlast, rio_tx_tuser, rio_tx_tid, rio_tx_tkeep}));
  endfunction

  // Reset of the specification's minimum length (four fab_clk periods),
  // asserted from the start so that no register acts before it
  initial begin
    #66.7;
    rst_n = 1;
  end

  // From the first fab_clk edge after reset, for 4000 core cycles
  initial begin
    @(posedge rst_n);
    @(posedge fab_clk);
    repeat (4000) begin
      @(negedge core_clk);
      if ($isunknown(control_outputs()) || qualified_unknown()) begin
        errors++;
        if (errors <= 10) begin
          $display("XCHECK unknown control output at %0t ns: hreadyout %b hresp %b irq %b eth_tx_tvalid %b eth_tx_tlast %b eth_rx_tready %b rio_rx_tready %b rio_tx_tvalid %b rio_tx_tlast %b rio_tx_tuser %b rio_tx_tid %b",
                   $time, ahb_hreadyout, ahb_hresp, irq, eth_tx_tvalid, eth_tx_tlast, eth_rx_tready,
                   rio_rx_tready, rio_tx_tvalid, rio_tx_tlast, rio_tx_tuser, rio_tx_tid);
        end
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
