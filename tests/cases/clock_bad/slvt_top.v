module cavally_pim (core_clk, in, out);
  input core_clk;
  input in;
  output [7:0] out;
  wire driven;

  BUFx2_ASAP7_75t_L u_input (.A(in), .Y(driven));
  pim_part u_part0 (.core_clk(core_clk), .in(driven), .out(out[0]));
  pim_part u_part1 (.core_clk(core_clk), .in(driven), .out(out[1]));
  pim_part u_part2 (.core_clk(core_clk), .in(driven), .out(out[2]));
  pim_part u_part3 (.core_clk(core_clk), .in(driven), .out(out[3]));
  pim_part u_part4 (.core_clk(core_clk), .in(driven), .out(out[4]));
  pim_part u_part5 (.core_clk(core_clk), .in(driven), .out(out[5]));
  pim_part u_part6 (.core_clk(core_clk), .in(driven), .out(out[6]));
  pim_part u_part7 (.core_clk(core_clk), .in(driven), .out(out[7]));
endmodule
