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
  reg          clk;
  reg          rst_n;
  reg          desc_valid;
  reg  [103:0] desc_key;
  reg  [13:0]  desc_len;
  reg  [31:0]  desc_ts;
  reg  [7:0]   desc_flags;
  wire         exp_tvalid;
  reg          exp_tready;
  wire [255:0] exp_tdata;
  wire         exp_tlast;
  reg          mgmt_clk;
  reg          mgmt_rst_n;
  reg          reg_req;
  reg          reg_we;
  reg  [15:0]  reg_addr;
  reg  [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  reg          tck;
  reg          trst_n;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          scan_en;
  reg  [39:0]  scan_in;
  wire [39:0]  scan_out;

  fct dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_key   (desc_key),
    .desc_len   (desc_len),
    .desc_ts    (desc_ts),
    .desc_flags (desc_flags),
    .exp_tvalid (exp_tvalid),
    .exp_tready (exp_tready),
    .exp_tdata  (exp_tdata),
    .exp_tlast  (exp_tlast),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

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
  task automatic tap_step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic out;
    repeat (count) tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset();
    logic out;
    repeat (6) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle through Update-IR back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle through Update-DR back to Run-Test/Idle, LSB first
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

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

    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    desc_valid = 1'b0;
    desc_key   = '0;
    desc_len   = '0;
    desc_ts    = '0;
    desc_flags = '0;
    exp_tready = 1'b1;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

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
