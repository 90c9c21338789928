module secded_enc (
  input [31:0] data,
  output reg [6:0] check
);

  // columns of the data bits: the 7-bit values of weight 3 in ascending order
  localparam [223:0] COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7};

  integer bit_index;
  integer row;

  always @(*) begin
    check = 7'd0;
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
      for (row = 0; row < 7; row = row + 1)
        if (COLUMNS[7 * bit_index + row])
          check[row] = check[row] ^ data[bit_index];
  end

endmodule
