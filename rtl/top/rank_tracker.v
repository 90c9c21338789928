module rank_tracker (
  input clk,
  input rst_n,
  input res_valid,
  input [5:0] res_tag,
  input [31:0] res_energy,
  output link_valid,
  output [7:0] link_data
);

  // results registered on arrival
  reg arrived_valid;
  reg [5:0] arrived_tag;
  reg [31:0] arrived_energy;

  always @(posedge clk) begin
    if (!rst_n)
      arrived_valid <= 1'b0;
    else
      arrived_valid <= res_valid;
    arrived_tag <= res_tag;
    arrived_energy <= res_energy;
  end

  // largest energy of the burst, lowest term on a tie
  reg [3:0] best_term;
  reg [31:0] best_energy;
  wire [3:0] term = arrived_tag[3:0];
  wire take = term == 4'd0 || arrived_energy > best_energy;
  wire [3:0] burst_term = take ? term : best_term;
  wire [31:0] burst_energy = take ? arrived_energy : best_energy;
  wire burst_end = arrived_valid && term == 4'd15;

  always @(posedge clk) begin
    if (arrived_valid) begin
      best_term <= burst_term;
      best_energy <= burst_energy;
    end
  end

  // The burst's entry goes to the table in five beats, lowest byte first, because the table stands at
  // the far end of the channel and a 38-bit write from every partition does not fit its tracks. The
  // table only counts beats, so it relies on sharing this reset and on bursts ending at least a pass
  // apart.
  reg [4:0] beats;
  reg [37:0] frame;

  always @(posedge clk) begin
    if (!rst_n)
      beats <= 5'd0;
    else if (burst_end)
      beats <= 5'b11111;
    else
      beats <= beats >> 1;
    if (burst_end)
      frame <= {arrived_tag[5:4], burst_term, burst_energy};
    else
      frame <= frame >> 8;
  end

  assign link_valid = beats[0];
  assign link_data = frame[7:0];

endmodule
