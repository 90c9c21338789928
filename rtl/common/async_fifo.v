module async_fifo #(
  parameter WIDTH      = 129,
  parameter DEPTH_LOG2 = 3
) (
  input              wr_clk,
  input              wr_rst_n,
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output             wr_full,
  output             wr_almost_full,
  input              rd_clk,
  input              rd_rst_n,
  input              rd_en,
  output [WIDTH-1:0] rd_data,
  output             rd_empty
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg  [WIDTH-1:0]      storage [0:DEPTH-1];
  reg  [DEPTH_LOG2:0]   wr_binary;
  reg  [DEPTH_LOG2:0]   wr_gray;
  reg  [DEPTH_LOG2:0]   rd_binary;
  reg  [DEPTH_LOG2:0]   rd_gray;
  wire [DEPTH_LOG2:0]   rd_gray_in_wr;
  wire [DEPTH_LOG2:0]   wr_gray_in_rd;
  reg  [DEPTH_LOG2:0]   rd_binary_in_wr;
  wire [DEPTH_LOG2:0]   wr_level;
  wire                  push;
  wire                  pop;
  wire [DEPTH_LOG2:0]   wr_binary_next;
  wire [DEPTH_LOG2:0]   rd_binary_next;
  integer               bit_index;

  // pointers cross in gray code
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_in_wr)
  );

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_in_rd)
  );

  // write side
  always @(*) begin
    rd_binary_in_wr[DEPTH_LOG2] = rd_gray_in_wr[DEPTH_LOG2];
    for (bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index = bit_index - 1) begin
      rd_binary_in_wr[bit_index] = rd_binary_in_wr[bit_index + 1] ^ rd_gray_in_wr[bit_index];
    end
  end

  assign wr_level       = wr_binary - rd_binary_in_wr;
  assign wr_full        = wr_level[DEPTH_LOG2];
  assign wr_almost_full = wr_level >= DEPTH - 1;
  assign push           = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= {(DEPTH_LOG2 + 1){1'b0}};
      wr_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // read side
  assign rd_empty       = rd_gray == wr_gray_in_rd;
  assign pop            = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data        = storage[rd_binary[DEPTH_LOG2-1:0]];

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= {(DEPTH_LOG2 + 1){1'b0}};
      rd_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
