module fakeram7_2048x39 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [10:0] addr_in,
  input      [38:0] wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // error injection, off unless a run asks for it with +ram_flipN=ADDRESS:COUNT:MASK[:SELECT] (N = 0 to 3,
  // decimal ADDRESS, COUNT and SELECT, hex MASK). A word written at ADDRESS + k (k below COUNT) is stored
  // with MASK, rotated left by k places in the 39 bits, inverted. With SELECT only words whose data bit
  // SELECT is 1 are hit, so the four lanes of one beat can differ. Regions that overlap add their flips.
  localparam REGIONS = 4;

  integer flip_address [0:REGIONS-1];
  integer flip_count [0:REGIONS-1];
  reg [38:0] flip_mask [0:REGIONS-1];
  reg [31:0] flip_select [0:REGIONS-1];
  reg flip_every [0:REGIONS-1];
  reg [8*64-1:0] flip_text;
  integer region;

  // fields of one region, parsed by hand because simulators differ in what $sscanf returns on short input
  reg [39:0] field_value [0:3];

  task read_region(input integer number, input [8*64-1:0] text);
    integer position;
    integer field;
    reg [7:0] character;
    reg [7:0] digit;
    reg is_digit;
    reg digits;
    reg bad;
    begin
      for (field = 0; field < 4; field = field + 1) begin
        field_value[field] = 40'd0;
      end
      field = 0;
      digits = 1'b0;
      bad = 1'b0;
      for (position = 63; position >= 0; position = position - 1) begin
        character = text[8 * position +: 8];
        digit = 8'd0;
        is_digit = 1'b1;
        if (character >= "0" && character <= "9") begin
          digit = character - "0";
        end else if (field == 2 && character >= "a" && character <= "f") begin
          digit = character - "a" + 8'd10;
        end else if (field == 2 && character >= "A" && character <= "F") begin
          digit = character - "A" + 8'd10;
        end else begin
          is_digit = 1'b0;
        end
        if (character == 8'd0) begin
          bad = bad || digits;
        end else if (character == ":") begin
          bad = bad || !digits || field == 3;
          field = field + 1;
          digits = 1'b0;
        end else if (!is_digit) begin
          bad = 1'b1;
        end else begin
          field_value[field] = field_value[field] * (field == 2 ? 40'd16 : 40'd10) + {32'd0, digit};
          digits = 1'b1;
          bad = bad || field_value[field] > 40'h7F_FFFF_FFFF;
        end
      end
      bad = bad || !digits || field < 2 || field_value[0] > 40'd2047 || field_value[1] < 40'd1
            || field_value[0] + field_value[1] > 40'd2048 || field_value[2] == 40'd0 || field_value[3] > 40'd31;
      if (bad) begin
        $display("ERROR fakeram7_2048x39: cannot use +ram_flip%0d=%0s", number, text);
        $finish;
      end
      flip_address[number] = field_value[0][31:0];
      flip_count[number] = field_value[1][31:0];
      flip_mask[number] = field_value[2][38:0];
      flip_select[number] = 32'd1 << field_value[3];
      flip_every[number] = field == 2;
    end
  endtask

  initial begin
    for (region = 0; region < REGIONS; region = region + 1) begin
      flip_address[region] = 0;
      flip_count[region] = 0;
      flip_mask[region] = 39'd0;
      flip_select[region] = 32'd0;
      flip_every[region] = 1'b0;
    end
    if ($value$plusargs("ram_flip0=%s", flip_text)) read_region(0, flip_text);
    if ($value$plusargs("ram_flip1=%s", flip_text)) read_region(1, flip_text);
    if ($value$plusargs("ram_flip2=%s", flip_text)) read_region(2, flip_text);
    if ($value$plusargs("ram_flip3=%s", flip_text)) read_region(3, flip_text);
  end

  function [38:0] flips(input [10:0] address, input [31:0] data);
    integer number;
    integer offset;
    reg [77:0] doubled;
    begin
      flips = 39'd0;
      for (number = 0; number < REGIONS; number = number + 1) begin
        offset = {21'd0, address};
        offset = offset - flip_address[number];
        if (offset >= 0 && offset < flip_count[number]
            && (flip_every[number] || (data & flip_select[number]) != 32'd0)) begin
          doubled = {flip_mask[number], flip_mask[number]} << (offset % 39);
          flips = flips ^ doubled[77:39];
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in ^ flips(addr_in, wd_in[31:0]);
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
