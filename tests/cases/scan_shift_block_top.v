// ============================================================================
// scan_shift_block_top.v
// Top with two block copies and a chain on a second clock
// ============================================================================

// Chains 0 and 1 run through the block copies, chain 2 through three flops
// of the top on mgmt_clk.
module block_top (clk,
    mgmt_clk,
    rst_n,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input mgmt_clk;
 input rst_n;
 input scan_en;
 input data_in;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire block0_in;
 wire block1_out;
 wire chain2_a;
 wire chain2_b;

 BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[0]),
    .Y(block0_in));
 shift_block u_block0 (.clk(clk),
    .scan_en(scan_en),
    .data_in(data_in),
    .scan_in(block0_in),
    .scan_out(scan_out[0]));
 shift_block u_block1 (.clk(clk),
    .scan_en(scan_en),
    .data_in(data_in),
    .scan_in(scan_in[1]),
    .scan_out(block1_out));
 BUFx2_ASAP7_75t_L out_buffer (.A(block1_out),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(mgmt_clk),
    .D(data_in),
    .QN(chain2_a),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(mgmt_clk),
    .D(data_in),
    .QN(chain2_b),
    .SE(scan_en),
    .SI(chain2_a));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(mgmt_clk),
    .D(data_in),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(chain2_b));
endmodule
