// ============================================================================
// fct_xcheck_tb.sv
// Four-state output check of the top after reset
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Output rules (interface specification)
// ----------------------------------------------------------------------------
// Output          Rule                                                Section
// exp_tvalid      known after the core reset, low from the fourth     2.3, 5.1
//                 clk edge of rst_n low
// exp_tlast       known after the core reset                          2.1, 2.3
// exp_tdata       known while exp_tvalid is high, free otherwise      2.3
// reg_ack         known after the management reset, low from the      2.4, 5.2
//                 third mgmt_clk edge of mgmt_rst_n low
// reg_rdata       known while reg_ack is high, zero for a write,      2.1, 2.4
//                 free otherwise
// tdo             known after the test reset (no output enable)       2.5, 5.3
// scan_out        known after the core reset (RTL only)               2.1
//
// The descriptor port has no output.

module fct_xcheck_tb;

  import fct_pkg::*;

  localparam real DRIVE      = 0.1;
  localparam int  IDLE       = 400;
  localparam int  MISS_LINES = 3;

  // Shortest reset lengths. The test reset has no stated length, and its
  // third rising tck edge clears the MBIST start level.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int TEST_RESET_EDGES  = 3;

  // +netlist holds the core reset until the test reset has cleared the MBIST
  // start level, which powers up unknown. The MBIST controller loads the
  // synchronized level into its own reset, and a netlist cannot see that an
  // unknown level equals its registered copy, so the root gates' enables
  // would stay unknown where the RTL reads the level as low. It also frees
  // scan_out, which in a netlist is the last flop of a chain that no reset
  // clears.
  bit netlist_mode;

  initial netlist_mode = $test$plusargs("netlist");

  `include "fct_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk      = 1'b0;
    mgmt_clk = 1'b0;
    tck      = 1'b0;
  end

  initial forever begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  initial begin
    #1.1;
    forever #5.0 tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Miss log
  // --------------------------------------------------------------------------
  // Three lines a signal are printed, the rest only counted
  localparam int SIGNALS = 8;

  int    misses = 0;
  string miss_names [SIGNALS];
  int    miss_lines [SIGNALS];

  task automatic miss(string signal, string what);
    int index;
    misses++;
    index = 0;
    while (index < SIGNALS - 1 && miss_names[index] != "" && miss_names[index] != signal) begin
      index++;
    end
    miss_names[index] = signal;
    if (miss_lines[index] < MISS_LINES) begin
      $display("XCHECK MISS %0.3f ns %s %s", $realtime, signal, what);
    end
    miss_lines[index]++;
  endtask

  task automatic check_known(string signal, logic [RECORD_W-1:0] value, int width);
    string text;
    if ($isunknown(value)) begin
      case (width)
        1:           text = $sformatf("%b", value[0]);
        32:          text = $sformatf("%h", value[31:0]);
        SCAN_CHAINS: text = $sformatf("%h", value[SCAN_CHAINS-1:0]);
        default:     text = $sformatf("bits 63:0 %h", value[63:0]);
      endcase
      miss(signal, $sformatf("unknown (%s)", text));
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks, sampled in the middle of every clk cycle
  // --------------------------------------------------------------------------
  bit core_live     = 1'b0;
  bit mgmt_live     = 1'b0;
  bit test_live     = 1'b0;
  int core_edges    = 0;
  int mgmt_edges    = 0;
  int samples       = 0;
  int reset_samples = 0;
  int beats         = 0;
  int acks_seen     = 0;
  bit access_write;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges++;
    end
    if (exp_tvalid === 1'b1 && exp_tready === 1'b1) begin
      beats++;
    end
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n === 1'b0) begin
      mgmt_edges++;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_edges >= 4) begin
      reset_samples++;
      if (exp_tvalid !== 1'b0) begin
        miss("exp_tvalid", $sformatf("%b in core reset, low required from the fourth clk edge", exp_tvalid));
      end
    end
    if (mgmt_rst_n === 1'b0 && mgmt_edges >= 3) begin
      reset_samples++;
      if (reg_ack !== 1'b0) begin
        miss("reg_ack", $sformatf("%b in management reset, low required from the third mgmt_clk edge", reg_ack));
      end
    end

    if (core_live) begin
      samples++;
      check_known("exp_tvalid", exp_tvalid, 1);
      check_known("exp_tlast", exp_tlast, 1);
      if (!netlist_mode) begin
        check_known("scan_out", scan_out, SCAN_CHAINS);
      end
      if (exp_tvalid === 1'b1) begin
        check_known("exp_tdata", exp_tdata, RECORD_W);
      end
    end

    if (mgmt_live) begin
      check_known("reg_ack", reg_ack, 1);
      if (reg_ack === 1'b1) begin
        check_known("reg_rdata", reg_rdata, 32);
        if (access_write && reg_rdata !== 32'd0) begin
          miss("reg_rdata", $sformatf("%h on a write acknowledge, zero required", reg_rdata));
        end
      end
    end

    if (test_live) begin
      check_known("tdo", tdo, 1);
    end
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  task automatic send_descriptor(logic [KEY_W-1:0] key, logic [LEN_W-1:0] length, logic [7:0] flags);
    @(posedge clk);
    #(DRIVE);
    desc_valid = 1'b1;
    desc_key   = key;
    desc_len   = length;
    desc_ts    = desc_ts + 32'd17;
    desc_flags = flags;
    @(posedge clk);
    #(DRIVE);
    desc_valid = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge mgmt_clk);
    #(DRIVE);
    reg_req      = 1'b1;
    reg_we       = write;
    reg_addr     = address;
    reg_wdata    = data;
    access_write = write;
    read_data    = 'x;
    waited       = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      miss("reg_ack", $sformatf("no acknowledge of 0x%03h in 200 mgmt_clk cycles", address));
    end else begin
      read_data = reg_rdata;
      acks_seen++;
    end
    #(DRIVE);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge mgmt_clk);
      waited++;
    end
  endtask

  task automatic release_reset(string name, output logic reset, output bit live);
    #(DRIVE);
    reset = 1'b1;
    live  = 1'b1;
    $display("XCHECK %s reset released at %0.3f ns", name, $realtime);
  endtask

  `include "fct_tap_tasks.svh"

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // ID, PKT_THRESH, STATUS, counters and an address without a register
  localparam int          READ_COUNT = 10;
  localparam logic [159:0] READS     = {16'h100, 16'h05C, 16'h058, 16'h054, 16'h048,
                                        16'h044, 16'h040, 16'h018, 16'h008, 16'h000};

  logic [31:0] read_data;
  logic [63:0] idcode;

  initial begin
    idle_inputs();

    // ---- resets, each for its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        if (netlist_mode) begin
          wait (test_live);
          @(posedge clk);
        end
        release_reset("core", rst_n, core_live);
      end
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        release_reset("management", mgmt_rst_n, mgmt_live);
      end
      begin
        repeat (TEST_RESET_EDGES) @(posedge tck);
        release_reset("test", trst_n, test_live);
      end
    join

    // ---- idle after release
    repeat (IDLE) @(posedge clk);
    $display("XCHECK idle window of %0d clk cycles ends at %0.3f ns", IDLE, $realtime);

    // ---- a threshold of one packet, so every insert exports a crossing
    reg_access(1'b1, 16'h008, 32'd1, read_data);

    // ---- descriptors, one a hit, with the export port stalled once
    for (int i = 0; i < 8; i++) begin
      send_descriptor({8'(i), 32'hC0A8_0001 + 32'(i), 32'h0A00_0002, 16'(1000 + i), 16'd443},
                      14'(64 + 40 * i), 8'h12);
    end
    send_descriptor({8'd2, 32'hC0A8_0003, 32'h0A00_0002, 16'd1002, 16'd443}, 14'd1500, 8'h10);
    repeat (20) @(posedge clk);
    #(DRIVE);
    exp_tready = 1'b0;
    repeat (12) @(posedge clk);
    #(DRIVE);
    exp_tready = 1'b1;
    repeat (100) @(posedge clk);

    // ---- register reads
    for (int i = 0; i < READ_COUNT; i++) begin
      reg_access(1'b0, READS[16*i +: 16], 32'd0, read_data);
      $display("XCHECK read 0x%03h = %h", READS[16*i +: 16], read_data);
    end

    // ---- IDCODE through the test access port
    tap_idle(1);
    tap_dr(32, 64'h0, idcode);
    $display("XCHECK idcode %h", idcode[31:0]);
    repeat (100) @(posedge clk);

    // ---- core and management resets again, with a beat held on the port
    // They are longer than the minimum, so that the low levels that the
    // resets owe from their fourth and third edges are sampled.
    #(DRIVE);
    exp_tready = 1'b0;
    send_descriptor({8'd9, 32'hC0A8_0101, 32'h0A00_0002, 16'd2000, 16'd80}, 14'd200, 8'h02);
    repeat (30) @(posedge clk);
    if (exp_tvalid !== 1'b1) begin
      miss("exp_tvalid", "no beat held ahead of the second core reset");
    end
    core_edges = 0;
    mgmt_edges = 0;
    fork
      begin
        @(posedge clk);
        #(DRIVE);
        rst_n = 1'b0;
        repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
        #(DRIVE);
        rst_n = 1'b1;
      end
      begin
        @(posedge mgmt_clk);
        #(DRIVE);
        mgmt_rst_n = 1'b0;
        repeat (2 * MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #(DRIVE);
        mgmt_rst_n = 1'b1;
      end
    join
    #(DRIVE);
    exp_tready = 1'b1;
    repeat (100) @(posedge clk);
    reg_access(1'b0, 16'h040, 32'd0, read_data);
    $display("XCHECK read 0x040 after the second reset = %h", read_data);
    repeat (100) @(posedge clk);

    // ---- a data check that saw no data proves nothing
    if (beats == 0) begin
      miss("exp_tdata", "no beat taken, so exp_tdata was never checked");
    end
    if (acks_seen != 2 + READ_COUNT) begin
      miss("reg_rdata", $sformatf("%0d of %0d accesses acknowledged", acks_seen, 2 + READ_COUNT));
    end
    if (reset_samples == 0) begin
      miss("exp_tvalid", "no sample inside a reset");
    end
    $display("XCHECK END samples=%0d reset_samples=%0d beats=%0d acks=%0d misses=%0d",
             samples, reset_samples, beats, acks_seen, misses);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK MISS %0.3f ns watchdog: sequence did not finish", $realtime);
    $finish;
  end

endmodule
