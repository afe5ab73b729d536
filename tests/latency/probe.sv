// ----------------------------------------------------------------------------
// probe.sv  Receive parser decisions for the release-wait check
// ----------------------------------------------------------------------------
// Bound into the testbench by tests/latency/check.sh only. The sign-off bench
// reaches nothing inside the design.

module release_wait_probe;

  always @(posedge jota_erb_tb.dut.core_clk) begin
    if (jota_erb_tb.dut.u_rxparse.cut_claim)
      $display("PROBE %0d cut flow %0d sequence %0d", jota_erb_tb.core_cycles,
               jota_erb_tb.dut.u_rxparse.frame_flow, jota_erb_tb.dut.u_rxparse.frame_sequence);
    if (jota_erb_tb.dut.u_rxparse.slot_open)
      $display("PROBE %0d slot flow %0d sequence %0d in_order %0d pending %0d idle %0d", jota_erb_tb.core_cycles,
               jota_erb_tb.dut.u_rxparse.frame_flow, jota_erb_tb.dut.u_rxparse.frame_sequence,
               jota_erb_tb.dut.u_rxparse.in_order_q, jota_erb_tb.dut.u_rxparse.query_pending,
               jota_erb_tb.dut.u_rxparse.write_idle);
  end

endmodule

bind jota_erb_tb release_wait_probe u_release_wait_probe();
