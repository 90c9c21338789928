module recip (
  input         clk,
  input         rst_n,
  input         start,
  input  [39:0] denominator,
  output reg    done,
  output [14:0] quotient
);

  // restoring division of 2^40, one quotient bit a cycle from bit 14 down
  localparam [39:0] LIMIT = 40'h00_0200_0000;

  reg         busy;
  reg  [3:0]  count;
  reg  [39:0] remainder;
  reg  [39:0] divisor;
  reg  [14:0] bits;
  reg         clamp;
  wire [40:0] doubled;
  wire [41:0] difference;
  wire        fits;
  wire        difference_unused;

  assign doubled    = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b0, divisor};
  assign fits       = !difference[41];

  // a difference that fits is below the divisor, so bit 40 is zero
  assign difference_unused = difference[40];

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && count == 4'd14) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // a denominator of at most 2^25 gives a quotient of at least 2^15, which clamps
  always @(posedge clk) begin
    if (start) begin
      count     <= 4'd0;
      remainder <= LIMIT;
      divisor   <= denominator;
      clamp     <= denominator <= LIMIT;
    end else if (busy) begin
      count     <= count + 4'd1;
      remainder <= fits ? difference[39:0] : doubled[39:0];
      bits      <= {bits[13:0], fits};
    end
  end

  assign quotient = clamp ? 15'h7FFF : bits;

endmodule
