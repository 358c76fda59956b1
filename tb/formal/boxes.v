// ============================================================================
// boxes.v
// Kit clock gate and macros as boxes for proofs
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);
endmodule
