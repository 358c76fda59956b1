// ============================================================================
// fifo_done.sv
// FIFO March done ahead of every partition
// ============================================================================

// The FIFO's March engine starts one cycle before a partition's, both
// take one operation a cycle, and the FIFO has 128 words to the bank's 256,
// so while the FIFO engine runs, u_sub0's engine never reports done before
// it. The sequencer, which waits for every partition and the FIFO, is then
// never held by the FIFO's done. Progress counts the March C- operations
// done so far. The core reset is asserted once, in the first cycles. A later
// reset of four cycles or more (interface 5.1) clears the same registers
// and leaves the rest behind started, so it adds no state.
module fifo_done (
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
  logic       fifo_run;
  logic       fifo_running;
  logic       fifo_started;
  logic       fifo_done;
  logic       fifo_last;
  logic [2:0] fifo_element;
  logic       fifo_second;
  logic [6:0] fifo_address;
  logic       part_run;
  logic       part_running;
  logic       part_started;
  logic       part_done;
  logic       part_last;
  logic [2:0] part_element;
  logic       part_second;
  logic [7:0] part_address;

  fct dut (
    .clk                           (clk),
    .rst_n                         (rst_n),
    .desc_valid                    (desc_valid),
    .desc_key                      (desc_key),
    .desc_len                      (desc_len),
    .desc_ts                       (desc_ts),
    .desc_flags                    (desc_flags),
    .exp_tvalid                    (),
    .exp_tready                    (exp_tready),
    .exp_tdata                     (),
    .exp_tlast                     (),
    .mgmt_clk                      (mgmt_clk),
    .mgmt_rst_n                    (mgmt_rst_n),
    .reg_req                       (reg_req),
    .reg_we                        (reg_we),
    .reg_addr                      (reg_addr),
    .reg_wdata                     (reg_wdata),
    .reg_ack                       (),
    .reg_rdata                     (),
    .tck                           (tck),
    .trst_n                        (trst_n),
    .tms                           (tms),
    .tdi                           (tdi),
    .tdo                           (),
    .scan_en                       (1'b0),
    .scan_in                       (scan_in),
    .scan_out                      (),
    .core_rst_n                    (core_rst_n),
    .\u_fifo.u_march.run           (fifo_run),
    .\u_fifo.u_march.running       (fifo_running),
    .\u_fifo.u_march.started       (fifo_started),
    .\u_fifo.u_march.done_q        (fifo_done),
    .\u_fifo.u_march.check_last    (fifo_last),
    .\u_fifo.u_march.element       (fifo_element),
    .\u_fifo.u_march.second        (fifo_second),
    .\u_fifo.u_march.address       (fifo_address),
    .\u_sub0.u_march.run           (part_run),
    .\u_sub0.u_march.running       (part_running),
    .\u_sub0.u_march.started       (part_started),
    .\u_sub0.u_march.done_q        (part_done),
    .\u_sub0.u_march.check_last    (part_last),
    .\u_sub0.u_march.element       (part_element),
    .\u_sub0.u_march.second        (part_second),
    .\u_sub0.u_march.address       (part_address)
  );

  // Operations done: w0 over the words, four paired elements, then r0
  function automatic [15:0] progress(input [2:0] element, input second, input [15:0] address,
                                     input [15:0] words);
    if (element == 3'd0) begin
      progress = address;
    end else if (element <= 3'd2) begin
      progress = words + ({13'd0, element} - 16'd1) * 16'd2 * words + 16'd2 * address + {15'd0, second};
    end else if (element <= 3'd4) begin
      progress = words + ({13'd0, element} - 16'd1) * 16'd2 * words + 16'd2 * (words - 16'd1 - address)
                 + {15'd0, second};
    end else begin
      progress = 16'd9 * words + (words - 16'd1 - address);
    end
  endfunction

  logic [15:0] fifo_progress;
  logic [15:0] part_progress;
  logic [3:0] age = '0;

  assign fifo_progress = progress(fifo_element, fifo_second, {9'd0, fifo_address}, 16'd128);
  assign part_progress = progress(part_element, part_second, {8'd0, part_address}, 16'd256);

  logic fifo_run_q = 1'b0;
  logic fifo_run_qq = 1'b0;

  always_ff @(posedge clk) begin
    fifo_run_q  <= fifo_run;
    fifo_run_qq <= fifo_run_q;
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  always_comb begin
    assume (rst_n == (age >= 4'd4));
    if (age >= 4'd8) begin
      // Engine states
      if (fifo_started) assert (fifo_element <= 3'd5);
      if (part_started) assert (part_element <= 3'd5);
      if (fifo_started && fifo_second) assert (fifo_element != 3'd0 && fifo_element != 3'd5);
      if (part_started && part_second) assert (part_element != 3'd0 && part_element != 3'd5);
      if (!fifo_started) assert (!fifo_running && !fifo_done && !fifo_last);
      if (!part_started) assert (!part_running && !part_done && !part_last);
      if (fifo_done || fifo_last) assert (!fifo_running);
      if (part_done || part_last) assert (!part_running);
      assert (part_run == fifo_run_q);
      assert (fifo_started == fifo_run_q);
      assert (part_started == fifo_run_qq);

      // Progress and done
      if (fifo_running && !part_started) assert (fifo_progress == 16'd0);
      if (fifo_running && part_started) assert (part_running && fifo_progress == part_progress + 16'd1);
      if (part_running && (fifo_last || fifo_done)) assert (part_progress >= 16'd1278);
      if (part_running && fifo_run && !fifo_running) assert (fifo_last || fifo_done);
      if ((part_last || part_done) && fifo_run) assert (fifo_done);
    end
  end

endmodule
