// ----------------------------------------------------------------------------
// power_trace.sv  Design trace from the end of reset
// ----------------------------------------------------------------------------
// Bound into the testbench by scripts/power_activity.sh only; the bench
// itself stays as it is.

module power_trace_probe;

  string file;
  realtime start;

  // Open the trace where reset ends, so that the window matches the one the
  // bench measures; the reset phase would add a constant, idle stretch.
  initial begin
    if (!$value$plusargs("power_trace=%s", file))
      $fatal(1, "power_trace_probe: no +power_trace=FILE");
    @(posedge jota_erb_tb.rst_n);
    start = $realtime;
    $display("POWER window start %0.3f ns", start);
    $dumpfile(file);
    $dumpvars(0, jota_erb_tb.dut);
  end

  final
    $display("POWER window end %0.3f ns", $realtime);

endmodule

bind jota_erb_tb power_trace_probe u_power_trace_probe();
