module secded_dec (
  input clk,
  input [38:0] word,
  output reg [31:0] data,
  output reg corrected,
  output reg uncorrectable
);

  localparam [223:0] COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7};

  wire [6:0] check;

  secded_enc u_enc (
    .data(word[31:0]),
    .check(check)
  );

  // syndrome
  reg [6:0] syndrome;
  reg [31:0] data_read;

  always @(posedge clk) begin
    syndrome <= check ^ word[38:32];
    data_read <= word[31:0];
  end

  // correction
  reg [31:0] flip;
  integer bit_index;

  always @(*) begin
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
      flip[bit_index] = syndrome == COLUMNS[7 * bit_index +: 7];
  end

  wire syndrome_zero = syndrome == 7'd0;
  wire check_bit_error = !syndrome_zero && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  wire data_bit_error = |flip;

  always @(posedge clk) begin
    data <= data_read ^ flip;
    corrected <= data_bit_error || check_bit_error;
    uncorrectable <= !syndrome_zero && !data_bit_error && !check_bit_error;
  end

endmodule
