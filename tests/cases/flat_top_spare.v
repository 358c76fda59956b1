// ============================================================================
// flat_top_spare.v
// Top of two block copies with an input that nothing reads
// ============================================================================

module flat_top (clk, in, spare, out);
  input clk;
  input in;
  input spare;
  output out;

  wire clk_root;
  wire launch_qn;
  wire launch_q;
  wire first_q;
  wire second_q;
  wire capture_qn;

  BUFx4f_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_root), .D(in), .QN(launch_qn));
  INVx1_ASAP7_75t_R launch_inv (.A(launch_qn), .Y(launch_q));
  flat_block u_blk0 (.clk(clk_root), .d(launch_q), .q(first_q));
  flat_block u_blk1 (.clk(clk_root), .d(first_q), .q(second_q));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_root), .D(second_q), .QN(capture_qn));
  INVx1_ASAP7_75t_R capture_inv (.A(capture_qn), .Y(out));
endmodule
