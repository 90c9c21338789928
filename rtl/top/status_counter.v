module status_counter (
  input clk,
  input rst_n,
  input clear,
  input [3:0] increment,
  output reg [31:0] value
);

  wire [32:0] sum = {1'b0, value} + {29'd0, increment};

  always @(posedge clk) begin
    if (!rst_n)
      value <= 32'd0;
    else if (clear)
      value <= {28'd0, increment};
    else if (sum[32])
      value <= 32'hFFFF_FFFF;
    else
      value <= sum[31:0];
  end

endmodule
