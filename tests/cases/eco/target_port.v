// Target netlist of the ECO tool's tests with an output port changed, which is not patched
module eco_case (clk, scan_en, sel_a, sel_b, data, out_a, out_b);
  input clk;
  input scan_en;
  input sel_a;
  input sel_b;
  input data;
  output out_a;
  output out_b;
  wire qa_n, qb_n, qh_n, da, db, dh, qa, qb, qh;

  INVx1_ASAP7_75t_R inv_a (.A(qa_n), .Y(qa));
  INVx1_ASAP7_75t_R inv_b (.A(qb_n), .Y(qb));
  INVx1_ASAP7_75t_R inv_h (.A(qh_n), .Y(qh));
  AO22x1_ASAP7_75t_R mux_a (.A1(sel_a), .A2(data), .B1(sel_b), .B2(qa), .Y(da));
  AO22x1_ASAP7_75t_R mux_h (.A1(sel_b), .A2(qa), .B1(sel_a), .B2(qh), .Y(dh));
  AO22x1_ASAP7_75t_R mux_b (.A1(sel_a), .A2(qh), .B1(sel_b), .B2(qb), .Y(db));
  DFFHQNx1_ASAP7_75t_R \reg_a[0]$_DFF_P_  (.CLK(clk), .D(da), .QN(qa_n));
  DFFHQNx1_ASAP7_75t_R \reg_b[0]$_DFF_P_  (.CLK(clk), .D(db), .QN(qb_n));
  DFFHQNx1_ASAP7_75t_R \reg_b_held[0]$_DFF_P_  (.CLK(clk), .D(dh), .QN(qh_n));
  BUFx2_ASAP7_75t_R out_buf_a (.A(qa), .Y(out_a));
  BUFx2_ASAP7_75t_R out_buf_b (.A(qa), .Y(out_b));
endmodule
