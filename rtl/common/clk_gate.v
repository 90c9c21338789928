module clk_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
