module rank_tracker (
  input clk,
  input rst_n,
  input res_valid,
  input [5:0] res_tag,
  input [31:0] res_energy,
  output reg write_valid,
  output reg [1:0] write_chain,
  output reg [3:0] write_term,
  output reg [31:0] write_energy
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

  always @(posedge clk) begin
    if (arrived_valid) begin
      best_term <= burst_term;
      best_energy <= burst_energy;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= arrived_valid && term == 4'd15;
    write_chain <= arrived_tag[5:4];
    write_term <= burst_term;
    write_energy <= burst_energy;
  end

endmodule
