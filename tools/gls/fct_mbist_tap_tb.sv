// ============================================================================
// fct_mbist_tap_tb.sv
// MBIST run through the TAP on the top netlist
// ============================================================================

`timescale 1ns/10ps

module fct_mbist_tap_tb;

  import fct_mem_monitor_pkg::*;

  localparam logic [3:0]  IR_MBIST  = 4'h8;
  localparam logic [31:0] IDCODE    = 32'h1FC7_0001;
  localparam int          MBIST_LEN = 46;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  `include "fct_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Zero-delay cells and 1 ns flop outputs set the periods, not the targets.
  // The offsets keep the edges of the three domains apart, so that no
  // synchronizer samples on an edge of its source clock.
  real clk_ns;
  real mgmt_ns;
  real tck_ns;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns)) clk_ns = 10.0;
    if (!$value$plusargs("mgmt_ns=%f", mgmt_ns)) mgmt_ns = 40.0;
    if (!$value$plusargs("tck_ns=%f", tck_ns)) tck_ns = 100.0;
    clk = 1'b0;
    mgmt_clk = 1'b0;
    tck = 1'b0;
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever #(mgmt_ns / 2.0) mgmt_clk = ~mgmt_clk;
      end
      begin
        #(3.7);
        forever #(tck_ns / 2.0) tck = ~tck;
      end
    join
  end

  longint clk_cycles;

  initial clk_cycles = 0;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // --------------------------------------------------------------------------
  // TAP driver
  // --------------------------------------------------------------------------
  `include "fct_tap_tasks.svh"

  // --------------------------------------------------------------------------
  // Memory fault
  // --------------------------------------------------------------------------
  // +fault_macro=N +fault_bit=B +fault_value=V makes bit B of every word read
  // from macro N (numbered as the MBIST data register) stick at V.
  int fault_macro;
  int fault_bit;
  int fault_value;

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  real         timeout_us;
  int          poll_tck;
  logic [63:0] data;
  logic [3:0]  captured;
  logic [45:0] status;
  int          polls;
  realtime     start_ns;
  longint      start_cycle;

  initial begin
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 500.0;
    if (!$value$plusargs("poll_tck=%d", poll_tck)) poll_tck = 64;
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1;

    idle_inputs();

    // ---- macro numbering
    #1;
    for (int i = 0; i < MACROS; i++) begin
      if (macro_claims[i] != 1) begin
        $display("GLS MISS macro %0d claimed %0d times", i, macro_claims[i]);
      end
    end
    foreach (unknown_paths[i]) begin
      $display("GLS MISS macro at %s has no number", unknown_paths[i]);
    end
    $display("GLS MACROS %0d unknown=%0d", MACROS, unknown_paths.size());
    if (fault_macro >= 0) begin
      set_fault(fault_macro, fault_bit, fault_value);
      $display("GLS FAULT macro=%0d bit=%0d value=%0d path=%s", fault_macro, fault_bit, fault_value,
               macro_path[fault_macro]);
    end

    // ---- resets
    // The core reset ends only after the test reset has cleared the start
    // level. The controller takes the level into its reset, and an unknown
    // level there leaves its state unknown in a netlist, where the RTL's
    // if-statement would have read it as low.
    repeat (5) @(posedge tck);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(negedge tck);
    $display("GLS RESET %0.1f ns", $realtime);

    // ---- IDCODE, selected in Test-Logic-Reset
    tap_reset();
    tap_dr(32, 64'h0, data);
    $display("GLS IDCODE %08h", data[31:0]);

    // ---- start
    tap_ir(IR_MBIST, captured);
    $display("GLS IR %b", captured);
    tap_dr(MBIST_LEN, 64'h1, data);
    status = data[45:0];
    start_ns = $realtime;
    start_cycle = clk_cycles;
    $display("GLS START %012h", status);

    // ---- wait for done, keeping the start level high
    polls = 0;
    while (status[1] !== 1'b1 && $realtime - start_ns < timeout_us * 1000.0) begin
      tap_idle(poll_tck);
      tap_dr(MBIST_LEN, 64'h1, data);
      status = data[45:0];
      polls++;
      $display("GLS POLL %0d %012h", polls, status);
    end
    if (status[1] !== 1'b1) begin
      $display("GLS TIMEOUT %0.0f us", timeout_us);
      $finish;
    end
    $display("GLS DONE %012h cycles=%0d polls=%0d", status, clk_cycles - start_cycle, polls);

    // ---- start level low, done and fail bits held
    tap_dr(MBIST_LEN, 64'h0, data);
    tap_dr(MBIST_LEN, 64'h0, data);
    $display("GLS RELEASE %012h", data[45:0]);
    $display("GLS END %0.1f ns", $realtime);
    $finish;
  end

endmodule
