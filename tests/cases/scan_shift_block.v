// ============================================================================
// scan_shift_block.v
// Block with one short scan chain for the shift check
// ============================================================================

module shift_block (clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 input scan_in;
 output scan_out;

 wire chain_a;

 SDFHx1_ASAP7_75t_L flop0 (.CLK(clk),
    .D(data_in),
    .QN(chain_a),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk),
    .D(data_in),
    .QN(scan_out),
    .SE(scan_en),
    .SI(chain_a));
endmodule
