module pim_part (core_clk, in, out);
  input core_clk;
  input in;
  output out;
  wire first;
  wire second;

  BUFx2_ASAP7_75t_SL u_first (.A(in), .Y(first));
  BUFx2_ASAP7_75t_SL u_second (.A(first), .Y(second));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(core_clk), .D(second), .QN(out));
endmodule
