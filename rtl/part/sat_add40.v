module sat_add40 (
  input  [39:0] a,
  input  [32:0] b,
  output [39:0] sum
);

  // b is sign-extended to 40 bits, so bits 39:33 of the sum are a's high bits, minus one, as is or plus
  // one; both choices are formed beside the low add and picked by its carry
  wire        sign;
  wire [33:0] low;
  wire [7:0]  high;
  wire [7:0]  high_plus;
  wire [7:0]  high_minus;
  wire [7:0]  high_carry;
  wire [7:0]  high_no_carry;
  wire        overflow_carry;
  wire        overflow_no_carry;
  wire        overflow;

  assign sign = b[32];
  assign low  = {1'b0, a[32:0]} + {1'b0, b};
  assign high = {a[39], a[39:33]};

  assign high_plus  = high + 8'd1;
  assign high_minus = high - 8'd1;

  assign high_carry    = sign ? high : high_plus;
  assign high_no_carry = sign ? high_minus : high;

  // overflow only when a and b have the same sign, which is then the sign of the clamp
  assign overflow_carry    = high_carry[7] ^ high_carry[6];
  assign overflow_no_carry = high_no_carry[7] ^ high_no_carry[6];
  assign overflow          = low[33] ? overflow_carry : overflow_no_carry;

  assign sum = overflow ? {sign, {39{~sign}}} :
               {low[33] ? high_carry[6:0] : high_no_carry[6:0], low[32:0]};

endmodule
