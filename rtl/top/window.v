module window (
  input clk,
  input rst_n,
  input beat_valid,
  input [127:0] beat_data,
  input [15:0] beat_index,
  input stream_aligned,
  input read_start,
  input [15:0] read_index,
  output reg aligned,
  output reg [15:0] newest,
  output reg read_done,
  output reg read_invalid,
  output [127:0] read_data,
  output [2:0] uncorrectable_count,
  output reg [2:0] ecc_corrected,
  output reg [2:0] ecc_uncorrectable
);

  // the synchronized core reset is registered once more here, so that its fan-out starts inside
  // the unit and no reset path crosses the die in one cycle
  reg unit_rst_n;

  always @(posedge clk)
    unit_rst_n <= rst_n;

  // newest index and fill count since alignment
  reg [11:0] fill;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      aligned <= 1'b0;
      newest <= 16'd0;
      fill <= 12'd0;
    end else if (beat_valid) begin
      aligned <= 1'b1;
      newest <= beat_index;
      if (!fill[11])
        fill <= fill + 12'd1;
    end else if (!stream_aligned) begin
      aligned <= 1'b0;
      fill <= 12'd0;
    end
  end

  // check bits of the four lanes
  wire [6:0] check [0:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_encode
      secded_enc u_enc (
        .data(beat_data[32 * lane +: 32]),
        .check(check[lane])
      );
    end
  endgenerate

  // index checks, one cycle behind newest
  wire [15:0] lead_of_index = read_index - newest;
  wire [15:0] age = newest - read_index;
  wire index_ahead = lead_of_index != 16'd0 && !lead_of_index[15];
  wire index_in_window = age < {4'd0, fill} && age <= 16'd2043;
  reg index_written;
  reg index_valid;

  always @(posedge clk) begin
    index_written <= aligned && !index_ahead;
    index_valid <= aligned && !index_ahead && index_in_window;
  end

  // read request, served in a cycle without a write
  reg read_pending;
  wire read_issue = read_pending && index_written && index_valid && !beat_valid;
  wire read_reject = read_pending && index_written && !index_valid;

  always @(posedge clk) begin
    if (!unit_rst_n)
      read_pending <= 1'b0;
    else if (read_start)
      read_pending <= 1'b1;
    else if (read_issue || read_reject)
      read_pending <= 1'b0;
  end

  // memory inputs
  reg memory_enable;
  reg memory_write;
  reg [10:0] memory_address;
  reg [155:0] memory_wdata;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= beat_valid || read_issue;
      memory_write <= beat_valid;
    end
  end

  always @(posedge clk) begin
    if (beat_valid)
      memory_address <= beat_index[10:0];
    else if (read_issue)
      memory_address <= read_index[10:0];
    memory_wdata <= {check[3], beat_data[127:96], check[2], beat_data[95:64],
                     check[1], beat_data[63:32], check[0], beat_data[31:0]};
  end

  // memories and decoders
  wire [31:0] decoded [0:3];
  wire [3:0] corrected;
  wire [3:0] uncorrectable;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_memory
      wire [38:0] rdata;

      sram_2048x39 u_mem (
        .clk(clk),
        .ce(memory_enable),
        .we(memory_write),
        .addr(memory_address),
        .wdata(memory_wdata[39 * lane +: 39]),
        .rdata(rdata)
      );

      secded_dec u_dec (
        .clk(clk),
        .word(rdata),
        .data(decoded[lane]),
        .corrected(corrected[lane]),
        .uncorrectable(uncorrectable[lane])
      );
    end
  endgenerate

  // read pipeline: memory inputs, memory output, syndrome, corrected data
  reg read_stage_input;
  reg read_stage_memory;
  reg read_stage_syndrome;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      read_stage_input <= 1'b0;
      read_stage_memory <= 1'b0;
      read_stage_syndrome <= 1'b0;
      read_done <= 1'b0;
      read_invalid <= 1'b0;
    end else begin
      read_stage_input <= read_issue;
      read_stage_memory <= read_stage_input;
      read_stage_syndrome <= read_stage_memory;
      read_done <= read_stage_syndrome || read_reject;
      read_invalid <= read_reject;
    end
  end

  wire read_good = read_done && !read_invalid;

  assign read_data = read_good ? {decoded[3], decoded[2], decoded[1], decoded[0]} : 128'd0;
  wire [2:0] corrected_count = read_good ? {2'd0, corrected[0]} + {2'd0, corrected[1]} + {2'd0, corrected[2]} + {2'd0, corrected[3]} : 3'd0;
  assign uncorrectable_count = read_good ? {2'd0, uncorrectable[0]} + {2'd0, uncorrectable[1]} + {2'd0, uncorrectable[2]} + {2'd0, uncorrectable[3]} : 3'd0;

  // The counts leave for the status counters at the far end of the die from a register here, because
  // the decoders' logic and the wire across the die do not fit one core cycle together.
  always @(posedge clk) begin
    if (!unit_rst_n) begin
      ecc_corrected <= 3'd0;
      ecc_uncorrectable <= 3'd0;
    end else begin
      ecc_corrected <= corrected_count;
      ecc_uncorrectable <= uncorrectable_count;
    end
  end

endmodule
