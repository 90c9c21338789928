module stream_ingress (
  input          smp_clk,
  input          switching,
  input          core_clk,
  input          core_rst_n,
  input          smp_rst_n,
  input          test_mode,
  input  [127:0] tdata,
  input          tvalid,
  output         tready,
  input          tuser,
  output         beat_valid,
  output [127:0] beat_data,
  output [15:0]  beat_index,
  output         aligned,
  output [15:0]  next_index,
  output         strobe_err
);

  wire         stream_rst_n;
  wire         smp_side_rst_n;
  wire         core_side_rst_n;
  reg          tready_reg;
  wire         push;
  wire         fifo_full;
  wire         fifo_almost_full;
  wire [128:0] head;
  wire         head_empty;
  wire         head_valid;
  wire         head_strobe;
  reg          beat_valid_reg;
  reg  [127:0] beat_data_reg;
  reg  [15:0]  beat_index_reg;
  reg          aligned_reg;
  reg  [15:0]  next_index_reg;
  reg          strobe_err_reg;

  // either reset clears both sides of the fifo
  assign stream_rst_n = core_rst_n && smp_rst_n;

  rst_sync u_smp_rst_sync (
    .clk       (smp_clk),
    .arst_n    (stream_rst_n),
    .test_mode (test_mode),
    .rst_n     (smp_side_rst_n)
  );

  rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (stream_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_side_rst_n)
  );

  // accept
  assign push = tvalid && tready;

  always @(posedge smp_clk) begin
    if (!smp_side_rst_n) begin
      tready_reg <= 1'b0;
    end else begin
      tready_reg <= !switching && !fifo_full && !(fifo_almost_full && push);
    end
  end

  // gated by the synchronized reset, which asserts at once, so that no beat
  // is taken at the first edge after a reset asserts
  assign tready = tready_reg && smp_side_rst_n;

  async_fifo #(
    .WIDTH      (129),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk         (smp_clk),
    .wr_rst_n       (smp_side_rst_n),
    .wr_en          (push),
    .wr_data        ({tuser, tdata}),
    .wr_full        (fifo_full),
    .wr_almost_full (fifo_almost_full),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_side_rst_n),
    .rd_en          (1'b1),
    .rd_data        (head),
    .rd_empty       (head_empty)
  );

  // index the beats read on the core side
  assign head_valid  = !head_empty;
  assign head_strobe = head[128];

  always @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      beat_valid_reg <= 1'b0;
      beat_index_reg <= 16'd0;
      aligned_reg    <= 1'b0;
      next_index_reg <= 16'd0;
      strobe_err_reg <= 1'b0;
    end else begin
      beat_valid_reg <= head_valid && (aligned_reg || head_strobe);
      strobe_err_reg <= head_valid && aligned_reg && head_strobe && next_index_reg != 16'd0;
      if (head_valid && aligned_reg) begin
        beat_index_reg <= next_index_reg;
        next_index_reg <= next_index_reg + 16'd1;
      end else if (head_valid && head_strobe) begin
        aligned_reg    <= 1'b1;
        beat_index_reg <= 16'd0;
        next_index_reg <= 16'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (head_valid) begin
      beat_data_reg <= head[127:0];
    end
  end

  assign beat_valid = beat_valid_reg;
  assign beat_data  = beat_data_reg;
  assign beat_index = beat_index_reg;
  assign aligned    = aligned_reg;
  assign next_index = next_index_reg;
  assign strobe_err = strobe_err_reg;

endmodule
