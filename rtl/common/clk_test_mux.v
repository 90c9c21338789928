(* keep_hierarchy *)
module clk_test_mux (
  input  clk,
  input  scan_clk,
  input  test_mode,
  output clk_out
);

  assign clk_out = test_mode ? scan_clk : clk;

endmodule
