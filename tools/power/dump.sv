// ============================================================================
// dump.sv
// Activity dump of the testbench for power analysis
// ============================================================================

// Bound into the bench only in the power measurement build, because the
// sign-off bench may not write files or reach inside the design.
module power_dump;

  string path;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, fct_tb);
      $dumpvars(0, fct_tb.dut);
    end
  end

endmodule

bind fct_tb power_dump u_power_dump ();
