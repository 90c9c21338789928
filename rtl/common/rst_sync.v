module rst_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst_n
);

  reg rst_stage1;
  reg rst_stage2;

  // assert at once, release on the second edge
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= 1'b0;
    end else begin
      rst_stage1 <= 1'b1;
      rst_stage2 <= rst_stage1;
    end
  end

  // scan controls the reset from the pin
  assign rst_n = test_mode ? arst_n : rst_stage2;

endmodule
