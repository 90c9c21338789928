module capture (
  input          clk,
  input          rst_n,
  input          beat_valid,
  input  [127:0] beat_data,
  input  [15:0]  beat_index,
  input          aligned,
  input  [15:0]  next_index,
  input  [1:0]   header_seen,
  input  [31:0]  capture_index,
  input          head,
  input          free,
  output [1:0]   done,
  output [1:0]   missed,
  output [127:0] head_samples
);

  wire [1:0]   done_flag;
  wire [1:0]   missed_flag;
  wire [255:0] buffer_samples;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_buffer
      wire [15:0]  index = capture_index[16*b +: 16];
      wire [15:0]  lag   = next_index - index;
      wire         waiting;
      wire         match;
      wire         behind;
      reg          done_buffer;
      reg          missed_buffer;
      reg  [127:0] samples;

      // N is behind the next index when (next - N) mod 2^16 is in [1, 32767]
      assign waiting = header_seen[b] && !done_buffer;
      assign match   = waiting && beat_valid && beat_index == index;
      assign behind  = waiting && aligned && lag != 16'd0 && !lag[15];

      always @(posedge clk) begin
        if (!rst_n) begin
          done_buffer   <= 1'b0;
          missed_buffer <= 1'b0;
        end else if (free && head == b) begin
          done_buffer   <= 1'b0;
          missed_buffer <= 1'b0;
        end else if (match) begin
          done_buffer <= 1'b1;
        end else if (behind) begin
          done_buffer   <= 1'b1;
          missed_buffer <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (match) begin
          samples <= beat_data;
        end
      end

      assign buffer_samples[128*b +: 128] = samples;
      assign done_flag[b]                 = done_buffer;
      assign missed_flag[b]               = missed_buffer;
    end
  endgenerate

  assign done         = done_flag;
  assign missed       = missed_flag;
  assign head_samples = buffer_samples[128*head +: 128];

endmodule
