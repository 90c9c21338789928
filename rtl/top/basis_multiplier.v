module basis_multiplier (
  input clk,
  input [15:0] a_real,
  input [15:0] a_imag,
  input [15:0] b_real,
  input [15:0] b_imag,
  input conjugate,
  output reg signed [32:0] product_real,
  output reg signed [32:0] product_imag
);

  // operands of the four real products: ar br, ai bi, ar bi, ai br
  wire [15:0] left [0:3];
  wire [15:0] right [0:3];

  assign left[0] = a_real;
  assign right[0] = b_real;
  assign left[1] = a_imag;
  assign right[1] = b_imag;
  assign left[2] = a_real;
  assign right[2] = b_imag;
  assign left[3] = a_imag;
  assign right[3] = b_real;

  wire signed [31:0] product [0:3];

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_product
      wire signed [8:0] left_high = {left[index][15], left[index][15:8]};
      wire signed [8:0] left_low = {1'b0, left[index][7:0]};
      wire signed [8:0] right_high = {right[index][15], right[index][15:8]};
      wire signed [8:0] right_low = {1'b0, right[index][7:0]};

      // 8x8 partial products
      reg signed [17:0] high_high;
      reg signed [17:0] high_low;
      reg signed [17:0] low_high;
      reg signed [17:0] low_low;

      always @(posedge clk) begin
        high_high <= left_high * right_high;
        high_low <= left_high * right_low;
        low_high <= left_low * right_high;
        low_low <= left_low * right_low;
      end

      // sum of the partial products
      wire signed [17:0] middle = high_low + low_high;
      reg signed [31:0] sum;

      always @(posedge clk)
        sum <= {high_high[15:0], 16'd0} + {{6{middle[17]}}, middle, 8'd0} + {14'd0, low_low};

      assign product[index] = sum;
    end
  endgenerate

  reg conjugate_products;
  reg conjugate_sums;

  always @(posedge clk) begin
    conjugate_products <= conjugate;
    conjugate_sums <= conjugate_products;
  end

  // complex combine
  wire signed [32:0] real_real = {product[0][31], product[0]};
  wire signed [32:0] imag_imag = {product[1][31], product[1]};
  wire signed [32:0] real_imag = {product[2][31], product[2]};
  wire signed [32:0] imag_real = {product[3][31], product[3]};

  always @(posedge clk) begin
    if (conjugate_sums) begin
      product_real <= real_real + imag_imag;
      product_imag <= imag_real - real_imag;
    end else begin
      product_real <= real_real - imag_imag;
      product_imag <= real_imag + imag_real;
    end
  end

endmodule
