// ============================================================================
// top_protocol_early.sv
// Top protocol with cmd_valid claimed three cycles after lk_valid
// ============================================================================

// Bad input of tb/formal/prove.sh: top_protocol.sv with a claim one cycle
// too early, which must fail.
//
// The top drives every partition as partition_env.sv assumes: lk_wake one
// cycle ahead of each lk_valid and cfg_we, cmd_valid four cycles after
// lk_valid, with the core reset released all the way. It reads st_hit and
// st_load only in cycles in which each partition's CHOOSE stage is valid,
// and no partition looks a bucket up while its registered bist_run or that
// register's copy is high, so the first cycle of the bitmap clear is never
// read.
// Every port of the top is free but scan_en, and the core reset is asserted
// in the first cycles.
module top_protocol (
  input logic clk
);

  (* anyseq *) logic         rst_n;
  (* anyseq *) logic         desc_valid;
  (* anyseq *) logic [103:0] desc_key;
  (* anyseq *) logic [13:0]  desc_len;
  (* anyseq *) logic [31:0]  desc_ts;
  (* anyseq *) logic [7:0]   desc_flags;
  (* anyseq *) logic         exp_tready;
  (* anyseq *) logic         mgmt_clk;
  (* anyseq *) logic         mgmt_rst_n;
  (* anyseq *) logic         reg_req;
  (* anyseq *) logic         reg_we;
  (* anyseq *) logic [15:0]  reg_addr;
  (* anyseq *) logic [31:0]  reg_wdata;
  (* anyseq *) logic         tck;
  (* anyseq *) logic         trst_n;
  (* anyseq *) logic         tms;
  (* anyseq *) logic         tdi;
  (* anyseq *) logic [39:0]  scan_in;

  logic       core_rst_n;
  logic       lk_wake;
  logic       lk_valid;
  logic [3:0] cmd_valid;
  logic       part_cfg_we;
  logic       choose_valid;
  logic [3:0] part_choose;
  logic [3:0] part_lookup;
  logic [3:0] part_bist;
  logic [3:0] part_bist_q;

  fct dut (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .desc_valid                       (desc_valid),
    .desc_key                         (desc_key),
    .desc_len                         (desc_len),
    .desc_ts                          (desc_ts),
    .desc_flags                       (desc_flags),
    .exp_tvalid                       (),
    .exp_tready                       (exp_tready),
    .exp_tdata                        (),
    .exp_tlast                        (),
    .mgmt_clk                         (mgmt_clk),
    .mgmt_rst_n                       (mgmt_rst_n),
    .reg_req                          (reg_req),
    .reg_we                           (reg_we),
    .reg_addr                         (reg_addr),
    .reg_wdata                        (reg_wdata),
    .reg_ack                          (),
    .reg_rdata                        (),
    .tck                              (tck),
    .trst_n                           (trst_n),
    .tms                              (tms),
    .tdi                              (tdi),
    .tdo                              (),
    .scan_en                          (1'b0),
    .scan_in                          (scan_in),
    .scan_out                         (),
    .core_rst_n                       (core_rst_n),
    .lk_wake                          (lk_wake),
    .lk_valid                         (lk_valid),
    .cmd_valid                        (cmd_valid),
    .part_cfg_we                      (part_cfg_we),
    .choose_valid                     (choose_valid),
    .\u_sub0.u_fp_stage.choose_valid  (part_choose[0]),
    .\u_sub1.u_fp_stage.choose_valid  (part_choose[1]),
    .\u_sub2.u_fp_stage.choose_valid  (part_choose[2]),
    .\u_sub3.u_fp_stage.choose_valid  (part_choose[3]),
    .\u_sub0.lookup_valid             (part_lookup[0]),
    .\u_sub1.lookup_valid             (part_lookup[1]),
    .\u_sub2.lookup_valid             (part_lookup[2]),
    .\u_sub3.lookup_valid             (part_lookup[3]),
    .\u_sub0.bist_start               (part_bist[0]),
    .\u_sub1.bist_start               (part_bist[1]),
    .\u_sub2.bist_start               (part_bist[2]),
    .\u_sub3.bist_start               (part_bist[3]),
    .\u_sub0.bist_run_q               (part_bist_q[0]),
    .\u_sub1.bist_run_q               (part_bist_q[1]),
    .\u_sub2.bist_run_q               (part_bist_q[2]),
    .\u_sub3.bist_run_q               (part_bist_q[3])
  );

  logic       wake_q = 1'b0;
  logic [3:0] valid_q = '0;
  logic [3:0] run_q = '0;
  logic [3:0] age = '0;

  always_ff @(posedge clk) begin
    wake_q  <= lk_wake;
    valid_q <= {valid_q[2:0], lk_valid};
    run_q   <= {run_q[2:0], core_rst_n};
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  always_comb begin
    if (age < 4'd4) assume (!rst_n);
    if (age >= 4'd8) begin
      if (lk_valid) assert (wake_q && run_q[0]);
      if (part_cfg_we) assert (wake_q && run_q[0]);
      if (|cmd_valid) assert (valid_q[2]);
      if (choose_valid) assert (&part_choose);
      assert (!(|(part_lookup & (part_bist | part_bist_q))));
    end
  end

endmodule
