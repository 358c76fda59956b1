module power_tiny (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire count_n;
  wire count_buffered;
  wire mix;
  wire \u_stage.sum ;

  DFFHQNx1_ASAP7_75t_R \count$_DFF_P_ (.CLK(clk), .D(\u_stage.sum ), .QN(count_n));
  BUFx2_ASAP7_75t_R repair_buffer (.A(count_n), .Y(count_buffered));
  XOR2xp5_ASAP7_75t_R mix_gate (.A(a), .B(b), .Y(mix));
  XOR2xp5_ASAP7_75t_R sum_gate (.A(mix), .B(count_buffered), .Y(\u_stage.sum ));
  BUFx2_ASAP7_75t_R out_buffer (.A(\u_stage.sum ), .Y(y));
endmodule
