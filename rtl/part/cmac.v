module cmac (
  input         clk,
  input  [1:0]  mode,
  input  [15:0] a_re,
  input  [15:0] a_im,
  input  [15:0] b_re,
  input  [15:0] b_im,
  input  [39:0] acc_re,
  input  [39:0] acc_im,
  input         acc_own,
  input         acc_enable,
  output [32:0] product_re,
  output [32:0] product_im,
  output [39:0] sum_re,
  output [39:0] sum_im
);

  // mode 0 forms a x b, mode 1 conj(a) x b, mode 2 a x conj(b)
  localparam MODE_CONJ_A = 2'd1;
  localparam MODE_CONJ_B = 2'd2;

  reg  [15:0] op_a_re;
  reg  [15:0] op_a_im;
  reg  [15:0] op_b_re;
  reg  [15:0] op_b_im;
  reg  [1:0]  op_mode;
  reg  [1:0]  partial_mode;
  reg         real_conj;
  reg         real_swap;
  reg  [32:0] combine_re;
  reg  [32:0] combine_im;
  reg  [32:0] addend_re;
  reg  [32:0] addend_im;
  wire [32:0] combine_next_re;
  wire [32:0] combine_next_im;
  reg  [39:0] accumulator_re;
  reg  [39:0] accumulator_im;
  wire [63:0] factor_x;
  wire [63:0] factor_y;
  wire [127:0] real_product;
  wire [32:0] rr;
  wire [32:0] ii;
  wire [32:0] ri;
  wire [32:0] ir;
  wire [32:0] im_first;
  wire [32:0] im_second;

  // operand registers
  always @(posedge clk) begin
    op_a_re <= a_re;
    op_a_im <= a_im;
    op_b_re <= b_re;
    op_b_im <= b_im;
    op_mode <= mode;
  end

  // real products rr, ii, ri, ir in that order
  assign factor_x = {op_a_im, op_a_re, op_a_im, op_a_re};
  assign factor_y = {op_b_re, op_b_im, op_b_im, op_b_re};

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_product
      wire signed [7:0]  x_high = factor_x[16*p+15:16*p+8];
      wire        [7:0]  x_low  = factor_x[16*p+7:16*p];
      wire signed [7:0]  y_high = factor_y[16*p+15:16*p+8];
      wire        [7:0]  y_low  = factor_y[16*p+7:16*p];
      wire signed [8:0]  x_low_signed = {1'b0, x_low};
      wire signed [8:0]  y_low_signed = {1'b0, y_low};
      reg  signed [15:0] pp_high;
      reg  signed [16:0] pp_cross_x;
      reg  signed [16:0] pp_cross_y;
      reg         [15:0] pp_low;
      reg         [31:0] product;
      wire        [31:0] term_outer;
      wire        [31:0] term_cross_x;
      wire        [31:0] term_cross_y;
      wire        [31:0] save_sum;
      wire        [31:0] save_carry;

      // 8x8 partial products
      always @(posedge clk) begin
        pp_high    <= x_high * y_high;
        pp_cross_x <= x_high * y_low_signed;
        pp_cross_y <= x_low_signed * y_high;
        pp_low     <= x_low * y_low;
      end

      // high and low products do not overlap, so three terms go through one carry-save row
      assign term_outer   = {pp_high, pp_low};
      assign term_cross_x = {{7{pp_cross_x[16]}}, pp_cross_x, 8'b0};
      assign term_cross_y = {{7{pp_cross_y[16]}}, pp_cross_y, 8'b0};
      assign save_sum     = term_outer ^ term_cross_x ^ term_cross_y;
      assign save_carry   = {(term_outer[30:0] & term_cross_x[30:0]) |
                             (term_outer[30:0] & term_cross_y[30:0]) |
                             (term_cross_x[30:0] & term_cross_y[30:0]), 1'b0};

      always @(posedge clk) begin
        product <= save_sum + save_carry;
      end

      assign real_product[32*p+31:32*p] = product;
    end
  endgenerate

  // mode decoded one stage ahead of the combine
  always @(posedge clk) begin
    partial_mode <= op_mode;
    real_conj    <= partial_mode == MODE_CONJ_A || partial_mode == MODE_CONJ_B;
    real_swap    <= partial_mode == MODE_CONJ_B;
  end

  // complex combine
  assign rr = {real_product[31], real_product[31:0]};
  assign ii = {real_product[63], real_product[63:32]};
  assign ri = {real_product[95], real_product[95:64]};
  assign ir = {real_product[127], real_product[127:96]};

  assign im_first  = real_swap ? ir : ri;
  assign im_second = real_swap ? ri : ir;

  assign combine_next_re = real_conj ? rr + ii : rr - ii;
  assign combine_next_im = real_conj ? im_first - im_second : im_first + im_second;

  always @(posedge clk) begin
    combine_re <= combine_next_re;
    combine_im <= combine_next_im;
  end

  assign product_re = combine_re;
  assign product_im = combine_im;

  // accumulator operands, loaded with the combine; acc_own takes this unit's own sum back. The addend
  // is the product again, zero for operations that do not accumulate, so that the adders have their
  // own register apart from the product outputs.
  always @(posedge clk) begin
    accumulator_re <= acc_own ? sum_re : acc_re;
    accumulator_im <= acc_own ? sum_im : acc_im;
    addend_re      <= acc_enable ? combine_next_re : 33'd0;
    addend_im      <= acc_enable ? combine_next_im : 33'd0;
  end

  // saturating accumulate
  sat_add40 u_sat_re (
    .a   (accumulator_re),
    .b   (addend_re),
    .sum (sum_re)
  );

  sat_add40 u_sat_im (
    .a   (accumulator_im),
    .b   (addend_im),
    .sum (sum_im)
  );

endmodule
