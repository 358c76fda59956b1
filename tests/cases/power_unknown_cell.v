module power_unknown (a, y);
  input a;
  output y;

  BUFx2_ASAP7_75t_R keep (.A(a), .Y(y));
  NOTACELLx1_ASAP7_75t_R lost (.A(a));
endmodule
