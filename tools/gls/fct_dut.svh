// ============================================================================
// fct_dut.svh
// Top ports and the design under test of own benches
// ============================================================================

// Included in a bench module. FCT_DUT names the module in place of fct.

`ifndef FCT_DUT
`define FCT_DUT fct
`endif

logic         clk;
logic         rst_n;
logic         desc_valid;
logic [103:0] desc_key;
logic [13:0]  desc_len;
logic [31:0]  desc_ts;
logic [7:0]   desc_flags;
logic         exp_tvalid;
logic         exp_tready;
logic [255:0] exp_tdata;
logic         exp_tlast;
logic         mgmt_clk;
logic         mgmt_rst_n;
logic         reg_req;
logic         reg_we;
logic [15:0]  reg_addr;
logic [31:0]  reg_wdata;
logic         reg_ack;
logic [31:0]  reg_rdata;
logic         tck;
logic         trst_n;
logic         tms;
logic         tdi;
logic         tdo;
logic         scan_en;
logic [39:0]  scan_in;
logic [39:0]  scan_out;

`FCT_DUT dut (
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

// Every input idle, with the three resets asserted
task automatic idle_inputs();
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
endtask
