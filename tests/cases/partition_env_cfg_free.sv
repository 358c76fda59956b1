// ============================================================================
// partition_env_cfg_free.sv
// Partition inputs with cfg_we free of lk_wake
// ============================================================================

// Bad input of tb/formal/prove.sh: partition_env.sv without its cfg_we
// assumption, under which the injection gate lemma must fail.
//
// The top raises lk_wake one cycle ahead of every lk_valid and cfg_we, and
// cmd_valid four cycles after lk_valid (plan 4.3 and 5.3). These come from
// registers of the top that the same reset clears, so none follows a cycle
// of reset on its way. Every other input is free, scan_en is low and the
// reset is asserted in the first cycles. The lemma is checked once that
// reset has reached every register.
module partition_env (
  input logic clk
);

  (* anyseq *) logic         rst_n;
  (* anyseq *) logic         lk_wake;
  (* anyseq *) logic         lk_valid;
  (* anyseq *) logic [7:0]   lk_bucket;
  (* anyseq *) logic [23:0]  lk_fp;
  (* anyseq *) logic         cmd_valid;
  (* anyseq *) logic         cmd_insert;
  (* anyseq *) logic [103:0] cmd_key;
  (* anyseq *) logic [13:0]  cmd_len;
  (* anyseq *) logic [31:0]  cmd_ts;
  (* anyseq *) logic [7:0]   cmd_flags;
  (* anyseq *) logic         cfg_we;
  (* anyseq *) logic [31:0]  cfg_pkt_thresh;
  (* anyseq *) logic [47:0]  cfg_byte_thresh;
  (* anyseq *) logic [1:0]   cfg_inject_kind;
  (* anyseq *) logic [1:0]   cfg_inject_bank;
  (* anyseq *) logic         bist_run;
  (* anyseq *) logic [7:0]   scan_in;

  logic       wake_q = 1'b0;
  logic [3:0] valid_q = '0;
  logic [3:0] run_q = '0;
  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    wake_q  <= lk_wake;
    valid_q <= {valid_q[2:0], lk_valid};
    run_q   <= {run_q[2:0], rst_n};
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age < 3'd3) assume (!rst_n);
    if (lk_valid) assume (wake_q && run_q[0]);
    if (cmd_valid) assume (valid_q[3] && &run_q);
  end

  fct_subtable dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lk_wake         (lk_wake),
    .lk_valid        (lk_valid),
    .lk_bucket       (lk_bucket),
    .lk_fp           (lk_fp),
    .st_hit          (),
    .st_load         (),
    .cmd_valid       (cmd_valid),
    .cmd_insert      (cmd_insert),
    .cmd_key         (cmd_key),
    .cmd_len         (cmd_len),
    .cmd_ts          (cmd_ts),
    .cmd_flags       (cmd_flags),
    .rec_valid       (),
    .rec_match       (),
    .rec_kind        (),
    .rec_bucket      (),
    .rec_slot        (),
    .rec_uncorr      (),
    .rec_pktx        (),
    .rec_bytex       (),
    .rec_key         (),
    .rec_bytes       (),
    .rec_pkts        (),
    .rec_seen        (),
    .rec_flags       (),
    .ev_hit          (),
    .ev_insert       (),
    .ev_evict        (),
    .ev_corr         (),
    .ev_uncorr       (),
    .ev_injected     (),
    .cfg_we          (cfg_we),
    .cfg_pkt_thresh  (cfg_pkt_thresh),
    .cfg_byte_thresh (cfg_byte_thresh),
    .cfg_inject_kind (cfg_inject_kind),
    .cfg_inject_bank (cfg_inject_bank),
    .bist_run        (bist_run),
    .bist_done       (),
    .bist_fail       (),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (),
    .lemma_check     (age >= 3'd5)
  );

endmodule
