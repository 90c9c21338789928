module cmac (
  input         clk,
  input  [1:0]  mode,
  input  [15:0] a_re,
  input  [15:0] a_im,
  input  [15:0] b_re,
  input  [15:0] b_im,
  input  [39:0] acc_re,
  input  [39:0] acc_im,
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
  reg  [1:0]  real_mode;
  reg  [32:0] combine_re;
  reg  [32:0] combine_im;
  wire [63:0] factor_x;
  wire [63:0] factor_y;
  wire [127:0] real_product;
  wire [32:0] rr;
  wire [32:0] ii;
  wire [32:0] ri;
  wire [32:0] ir;
  wire [32:0] im_first;
  wire [32:0] im_second;
  wire [40:0] total_re;
  wire [40:0] total_im;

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
      wire        [31:0] term_high;
      wire        [31:0] term_cross;
      wire        [31:0] term_low;

      // 8x8 partial products
      always @(posedge clk) begin
        pp_high    <= x_high * y_high;
        pp_cross_x <= x_high * y_low_signed;
        pp_cross_y <= x_low_signed * y_high;
        pp_low     <= x_low * y_low;
      end

      // sum of the partial products
      assign term_high  = {pp_high, 16'b0};
      assign term_cross = {{7{pp_cross_x[16]}}, pp_cross_x, 8'b0} + {{7{pp_cross_y[16]}}, pp_cross_y, 8'b0};
      assign term_low   = {16'b0, pp_low};

      always @(posedge clk) begin
        product <= term_high + term_cross + term_low;
      end

      assign real_product[32*p+31:32*p] = product;
    end
  endgenerate

  always @(posedge clk) begin
    partial_mode <= op_mode;
    real_mode    <= partial_mode;
  end

  // complex combine
  assign rr = {real_product[31], real_product[31:0]};
  assign ii = {real_product[63], real_product[63:32]};
  assign ri = {real_product[95], real_product[95:64]};
  assign ir = {real_product[127], real_product[127:96]};

  assign im_first  = real_mode == MODE_CONJ_B ? ir : ri;
  assign im_second = real_mode == MODE_CONJ_B ? ri : ir;

  always @(posedge clk) begin
    if (real_mode == MODE_CONJ_A || real_mode == MODE_CONJ_B) begin
      combine_re <= rr + ii;
      combine_im <= im_first - im_second;
    end else begin
      combine_re <= rr - ii;
      combine_im <= im_first + im_second;
    end
  end

  assign product_re = combine_re;
  assign product_im = combine_im;

  // saturating accumulate, closed through the caller's accumulator register
  assign total_re = {acc_re[39], acc_re} + {{8{combine_re[32]}}, combine_re};
  assign total_im = {acc_im[39], acc_im} + {{8{combine_im[32]}}, combine_im};

  assign sum_re = total_re[40] == total_re[39] ? total_re[39:0] : {total_re[40], {39{~total_re[40]}}};
  assign sum_im = total_im[40] == total_im[39] ? total_im[39:0] : {total_im[40], {39{~total_im[40]}}};

endmodule
