module res_tx (
  input             clk,
  input             rst_n,
  input             result_valid,
  input      [5:0]  result_tag,
  input      [31:0] result_energy,
  input             buffer_free,
  input             missed,
  input             reinit,
  input             strobe_err,
  output reg        res_valid,
  output reg [5:0]  res_tag,
  output reg [31:0] res_energy,
  output reg        res_free,
  output reg        sts_missed,
  output reg        sts_strobe_err,
  output reg        sts_reinit
);

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid      <= 1'b0;
      res_tag        <= 6'd0;
      res_energy     <= 32'd0;
      res_free       <= 1'b0;
      sts_missed     <= 1'b0;
      sts_strobe_err <= 1'b0;
      sts_reinit     <= 1'b0;
    end else begin
      res_valid      <= result_valid;
      res_free       <= buffer_free;
      sts_missed     <= missed;
      sts_strobe_err <= strobe_err;
      sts_reinit     <= reinit;
      if (result_valid) begin
        res_tag    <= result_tag;
        res_energy <= result_energy;
      end
    end
  end

endmodule
