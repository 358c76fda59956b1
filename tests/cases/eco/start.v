// Start netlist of the ECO tool's tests: a scan register pair loaded by select
module eco_case (clk, scan_en, sel_a, sel_b, data, out_a, out_b);
  input clk;
  input scan_en;
  input sel_a;
  input sel_b;
  input data;
  output out_a;
  output out_b;
  wire qa_n, qb_n, da, db, qa, qb;

  INVx1_ASAP7_75t_R inv_a (.A(qa_n), .Y(qa));
  INVx1_ASAP7_75t_R inv_b (.A(qb_n), .Y(qb));
  AO22x1_ASAP7_75t_R mux_a (.A1(sel_a), .A2(data), .B1(sel_b), .B2(qa), .Y(da));
  AO22x1_ASAP7_75t_R mux_b (.A1(sel_b), .A2(qa), .B1(sel_a), .B2(qb), .Y(db));
  SDFHx1_ASAP7_75t_R \reg_a[0]$_DFF_P_  (.CLK(clk), .D(da), .SE(scan_en), .SI(1'b0), .QN(qa_n));
  SDFHx1_ASAP7_75t_R \reg_b[0]$_DFF_P_  (.CLK(clk), .D(db), .SE(scan_en), .SI(qa_n), .QN(qb_n));
  BUFx2_ASAP7_75t_R out_buf_a (.A(qa), .Y(out_a));
  BUFx2_ASAP7_75t_R out_buf_b (.A(qb), .Y(out_b));
endmodule
