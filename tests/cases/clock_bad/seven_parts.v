module cavally_pim (core_clk);
  input core_clk;

  pim_part u_part0 (.core_clk(core_clk));
  pim_part u_part1 (.core_clk(core_clk));
  pim_part u_part2 (.core_clk(core_clk));
  pim_part u_part3 (.core_clk(core_clk));
  pim_part u_part4 (.core_clk(core_clk));
  pim_part u_part5 (.core_clk(core_clk));
  pim_part u_part6 (.core_clk(core_clk));
endmodule
