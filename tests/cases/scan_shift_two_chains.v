// ============================================================================
// scan_shift_two_chains.v
// Two short scan chains for the shift check
// ============================================================================

// Chain 0 holds three flops on the free clock, chain 1 two flops behind a
// clock gate and an output buffer.
module two_chains (clk,
    rst_n,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire chain0_a;
 wire chain0_b;
 wire chain1_a;
 wire chain1_b;

 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .D(data_in),
    .QN(chain0_a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(data_in),
    .QN(chain0_b),
    .SE(scan_en),
    .SI(chain0_a));
 SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk),
    .D(data_in),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_b));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(data_in),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(gated_clk),
    .D(data_in),
    .QN(chain1_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(gated_clk),
    .D(data_in),
    .QN(chain1_b),
    .SE(scan_en),
    .SI(chain1_a));
 BUFx2_ASAP7_75t_L out_buffer (.A(chain1_b),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
