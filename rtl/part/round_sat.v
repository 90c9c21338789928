module round_sat #(
  parameter WIDTH = 40,
  parameter SHIFT = 15,
  parameter CLAMP = 1
) (
  input  [WIDTH-1:0]                             value,
  output [(CLAMP ? 16 : WIDTH - SHIFT + 1) - 1:0] result
);

  // value / 2^SHIFT rounded half away from zero, clamped to [-32767, 32767] when CLAMP is set. The
  // rounding is one two-input add, its carry in placed below an extra low bit.
  wire [WIDTH+1:0]     biased;
  wire [WIDTH-SHIFT:0] rounded;
  wire                 fraction_unused;

  assign biased  = {value[WIDTH-1], value, 1'b1} +
                   {{(WIDTH-SHIFT+2){1'b0}}, {(SHIFT-1){1'b1}}, ~value[WIDTH-1]};
  assign rounded = biased[WIDTH+1:SHIFT+1];

  assign fraction_unused = |biased[SHIFT:0];

  generate
    if (CLAMP) begin : gen_clamp
      wire high_zeros;
      wire high_ones;

      assign high_zeros = ~|rounded[WIDTH-SHIFT:15];
      assign high_ones  = &rounded[WIDTH-SHIFT:15];
      assign result     = !rounded[WIDTH-SHIFT] && !high_zeros ? 16'h7FFF :
                          rounded[WIDTH-SHIFT] && (!high_ones || rounded[14:0] == 15'd0) ? 16'h8001 :
                          rounded[15:0];
    end else begin : gen_round
      assign result = rounded;
    end
  endgenerate

endmodule
