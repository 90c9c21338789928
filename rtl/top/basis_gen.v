module basis_gen (
  input clk,
  input rst_n,
  input start,
  input [127:0] samples,
  output term_valid,
  output [3:0] term_index,
  output [31:0] term_data,
  output reg energy_valid,
  output reg [31:0] energy
);

  // the synchronized core reset is registered once more here, so that its fan-out starts inside
  // the unit and no reset path crosses the die in one cycle
  reg unit_rst_n;

  always @(posedge clk)
    unit_rst_n <= rst_n;

  localparam KIND_SQUARE = 2'd0;
  localparam KIND_TERM = 2'd1;
  localparam KIND_ENERGY = 2'd2;

  // schedule: squares at steps 0 to 3, term k at 8 + 2k, its energy at 15 + 2k
  localparam TERM_FIRST = 6'd8;
  localparam ENERGY_FIRST = 6'd15;
  localparam STEP_LAST = 6'd45;

  // samples of the round
  reg [15:0] sample_real [0:3];
  reg [15:0] sample_imag [0:3];
  integer chain;

  always @(posedge clk) begin
    if (start) begin
      for (chain = 0; chain < 4; chain = chain + 1) begin
        sample_real[chain] <= samples[32 * chain +: 16];
        sample_imag[chain] <= samples[32 * chain + 16 +: 16];
      end
    end
  end

  // step counter
  reg running;
  reg [5:0] step;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      running <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 6'd0;
    end else if (running) begin
      if (step == STEP_LAST)
        running <= 1'b0;
      step <= step + 6'd1;
    end
  end

  wire [5:0] term_offset = step - TERM_FIRST;
  wire [5:0] energy_offset = step - ENERGY_FIRST;
  wire issue_square = running && step < 6'd4;
  wire issue_term = running && step >= TERM_FIRST && !term_offset[0] && term_offset[5:1] < 5'd16;
  wire issue_energy = running && step >= ENERGY_FIRST && !energy_offset[0] && energy_offset[5:1] < 5'd16;
  wire [3:0] term_number = term_offset[4:1];
  wire [3:0] energy_number = energy_offset[4:1];

  // chains (a, b) of term k = sq_a conj(x_b)
  reg [1:0] term_square;
  reg [1:0] term_sample;

  always @(*) begin
    case (term_number)
      4'd0: begin term_square = 2'd0; term_sample = 2'd0; end
      4'd1: begin term_square = 2'd1; term_sample = 2'd1; end
      4'd2: begin term_square = 2'd2; term_sample = 2'd2; end
      4'd3: begin term_square = 2'd3; term_sample = 2'd3; end
      4'd4: begin term_square = 2'd0; term_sample = 2'd1; end
      4'd5: begin term_square = 2'd0; term_sample = 2'd2; end
      4'd6: begin term_square = 2'd0; term_sample = 2'd3; end
      4'd7: begin term_square = 2'd1; term_sample = 2'd0; end
      4'd8: begin term_square = 2'd1; term_sample = 2'd2; end
      4'd9: begin term_square = 2'd1; term_sample = 2'd3; end
      4'd10: begin term_square = 2'd2; term_sample = 2'd0; end
      4'd11: begin term_square = 2'd2; term_sample = 2'd1; end
      4'd12: begin term_square = 2'd2; term_sample = 2'd3; end
      4'd13: begin term_square = 2'd3; term_sample = 2'd0; end
      4'd14: begin term_square = 2'd3; term_sample = 2'd1; end
      default: begin term_square = 2'd3; term_sample = 2'd2; end
    endcase
  end

  // squares, and the saturated result that an energy operation reads back
  reg [15:0] square_real [0:3];
  reg [15:0] square_imag [0:3];
  reg [15:0] result_real;
  reg [15:0] result_imag;

  // operands
  reg [15:0] operand_a_real;
  reg [15:0] operand_a_imag;
  reg [15:0] operand_b_real;
  reg [15:0] operand_b_imag;
  reg operand_conjugate;

  always @(posedge clk) begin
    if (issue_square) begin
      operand_a_real <= sample_real[step[1:0]];
      operand_a_imag <= sample_imag[step[1:0]];
      operand_b_real <= sample_real[step[1:0]];
      operand_b_imag <= sample_imag[step[1:0]];
      operand_conjugate <= 1'b0;
    end else if (issue_term) begin
      operand_a_real <= square_real[term_square];
      operand_a_imag <= square_imag[term_square];
      operand_b_real <= sample_real[term_sample];
      operand_b_imag <= sample_imag[term_sample];
      operand_conjugate <= 1'b1;
    end else if (issue_energy) begin
      operand_a_real <= result_real;
      operand_a_imag <= result_imag;
      operand_b_real <= result_real;
      operand_b_imag <= result_imag;
      operand_conjugate <= 1'b1;
    end
  end

  // operation tags along the pipeline: operands, products, sums, combine, round, saturate
  reg [5:0] tag_valid;
  reg [1:0] tag_kind [0:5];
  reg [3:0] tag_number [0:5];
  integer stage;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      tag_valid <= 6'd0;
    end else begin
      tag_valid <= {tag_valid[4], tag_valid[3] && tag_kind[3] != KIND_ENERGY, tag_valid[2:0],
                    issue_square || issue_term || issue_energy};
    end
  end

  always @(posedge clk) begin
    for (stage = 1; stage < 6; stage = stage + 1) begin
      tag_kind[stage] <= tag_kind[stage - 1];
      tag_number[stage] <= tag_number[stage - 1];
    end
    if (issue_square) begin
      tag_kind[0] <= KIND_SQUARE;
      tag_number[0] <= {2'd0, step[1:0]};
    end else if (issue_term) begin
      tag_kind[0] <= KIND_TERM;
      tag_number[0] <= term_number;
    end else begin
      tag_kind[0] <= KIND_ENERGY;
      tag_number[0] <= energy_number;
    end
  end

  wire signed [32:0] product_real;
  wire signed [32:0] product_imag;

  basis_multiplier u_multiplier (
    .clk(clk),
    .a_real(operand_a_real),
    .a_imag(operand_a_imag),
    .b_real(operand_b_real),
    .b_imag(operand_b_imag),
    .conjugate(operand_conjugate),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  // rnd(v, 15): half away from zero, as a floor shift of v + 2^14 - (v < 0)
  wire signed [33:0] bias_real = {product_real[32], product_real} + 34'sd16384 - {33'd0, product_real[32]};
  wire signed [33:0] bias_imag = {product_imag[32], product_imag} + 34'sd16384 - {33'd0, product_imag[32]};
  reg signed [18:0] rounded_real;
  reg signed [18:0] rounded_imag;

  always @(posedge clk) begin
    rounded_real <= bias_real[33:15];
    rounded_imag <= bias_imag[33:15];
  end

  // sat to [-32767, 32767]
  function [15:0] saturate;
    input signed [18:0] value;
    begin
      if (value > 19'sd32767)
        saturate = 16'sd32767;
      else if (value < -19'sd32767)
        saturate = -16'sd32767;
      else
        saturate = value[15:0];
    end
  endfunction

  always @(posedge clk) begin
    if (tag_valid[4]) begin
      result_real <= saturate(rounded_real);
      result_imag <= saturate(rounded_imag);
    end
  end

  always @(posedge clk) begin
    if (tag_valid[5] && tag_kind[5] == KIND_SQUARE) begin
      square_real[tag_number[5][1:0]] <= result_real;
      square_imag[tag_number[5][1:0]] <= result_imag;
    end
  end

  assign term_valid = tag_valid[5] && tag_kind[5] == KIND_TERM;
  assign term_index = tag_number[5];
  assign term_data = {result_imag, result_real};

  // basis energy: the real part of t conj(t) is I^2 + Q^2, below 2^31, so the sum of 16 stays
  // below 2^35 and the shifted sum never reaches the 2^32 - 1 clamp
  reg [35:0] energy_sum;
  wire energy_product = tag_valid[3] && tag_kind[3] == KIND_ENERGY;
  wire [35:0] energy_next = (tag_number[3] == 4'd0 ? 36'd0 : energy_sum) + {3'd0, product_real};

  always @(posedge clk) begin
    if (energy_product)
      energy_sum <= energy_next;
  end

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= energy_product && tag_number[3] == 4'd15;
    end
  end

  always @(posedge clk) begin
    if (energy_product && tag_number[3] == 4'd15)
      energy <= energy_next[35:4];
  end

endmodule
