module rank (
  input clk,
  input rst_n,
  input [7:0] res_valid,
  input [47:0] res_tag,
  input [255:0] res_energy,
  input [31:0] alarm_threshold,
  output reg worst_valid,
  output reg [4:0] worst_chain,
  output reg [3:0] worst_term,
  output reg [31:0] worst_energy,
  output reg alarm_event,
  input [5:0] read_select,
  output [31:0] read_data
);

  // the synchronized core reset is registered once more here, so that its fan-out starts inside
  // the unit and no reset path crosses the die in one cycle
  reg unit_rst_n;

  always @(posedge clk)
    unit_rst_n <= rst_n;

  // one burst tracker a partition, each beside its partition's result pins and reset by a register
  // of its own there, on the same edge as unit_rst_n
  wire [7:0] link_valid;
  wire [63:0] link_data;
  wire [7:0] tracker_rst_n;

  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_tracker
      reset_stage u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_q(tracker_rst_n[part])
      );

      rank_tracker u_tracker (
        .clk(clk),
        .rst_n(tracker_rst_n[part]),
        .res_valid(res_valid[part]),
        .res_tag(res_tag[6 * part +: 6]),
        .res_energy(res_energy[32 * part +: 32]),
        .link_valid(link_valid[part]),
        .link_data(link_data[8 * part +: 8])
      );
    end
  endgenerate

  // link beats registered at the table, with no logic after the long wires
  reg [7:0] beat_valid;
  reg [63:0] beat_data;

  always @(posedge clk) begin
    if (!unit_rst_n)
      beat_valid <= 8'd0;
    else
      beat_valid <= link_valid;
    beat_data <= link_data;
  end

  // four energy bytes gathered, the fifth beat carries chain and term and writes the entry
  reg [23:0] beat_count;
  reg [255:0] gathered;
  wire [7:0] write_valid;
  wire [15:0] write_chain;
  wire [31:0] write_term;
  integer link;

  always @(posedge clk) begin
    for (link = 0; link < 8; link = link + 1) begin
      if (beat_valid[link])
        gathered[32 * link +: 32] <= {beat_data[8 * link +: 8], gathered[32 * link + 8 +: 24]};
      if (!unit_rst_n)
        beat_count[3 * link +: 3] <= 3'd0;
      else if (write_valid[link])
        beat_count[3 * link +: 3] <= 3'd0;
      else if (beat_valid[link])
        beat_count[3 * link +: 3] <= beat_count[3 * link +: 3] + 3'd1;
    end
  end

  generate
    for (part = 0; part < 8; part = part + 1) begin : g_write
      assign write_valid[part] = beat_valid[part] && beat_count[3 * part +: 3] == 3'd4;
      assign write_chain[2 * part +: 2] = beat_data[8 * part + 4 +: 2];
      assign write_term[4 * part +: 4] = beat_data[8 * part +: 4];
    end
  endgenerate

  // CHAIN_WORST and CHAIN_ENERGY, chain g = 4p + chain written only by tracker p
  reg [31:0] chain_valid;
  reg [3:0] chain_term [0:31];
  reg [31:0] chain_energy [0:31];
  integer chain;

  // only the valid bits are reset, an entry reads 0 until it is written
  always @(posedge clk) begin
    for (chain = 0; chain < 32; chain = chain + 1) begin
      if (write_valid[chain / 4] && write_chain[2 * (chain / 4) +: 2] == chain[1:0]) begin
        chain_term[chain] <= write_term[4 * (chain / 4) +: 4];
        chain_energy[chain] <= gathered[32 * (chain / 4) +: 32];
      end
      if (!unit_rst_n)
        chain_valid[chain] <= 1'b0;
      else if (write_valid[chain / 4] && write_chain[2 * (chain / 4) +: 2] == chain[1:0])
        chain_valid[chain] <= 1'b1;
    end
  end

  // register read port
  wire [4:0] read_chain = read_select[4:0];
  wire read_valid = chain_valid[read_chain];

  assign read_data = !read_valid ? 32'd0 :
                     read_select[5] ? chain_energy[read_chain] : {1'b1, 27'd0, chain_term[read_chain]};

  // sweep: read one chain a cycle
  reg [4:0] sweep_index;
  reg visit_first;
  reg visit_last;
  reg [4:0] visit_chain;
  reg visit_valid;
  reg [3:0] visit_term;
  reg [31:0] visit_energy;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      sweep_index <= 5'd0;
      visit_first <= 1'b0;
      visit_last <= 1'b0;
      visit_valid <= 1'b0;
    end else begin
      sweep_index <= sweep_index + 5'd1;
      visit_first <= sweep_index == 5'd0;
      visit_last <= sweep_index == 5'd31;
      visit_valid <= chain_valid[sweep_index];
    end
    visit_chain <= sweep_index;
    visit_term <= chain_term[sweep_index];
    visit_energy <= chain_energy[sweep_index];
  end

  // largest energy of the sweep, lowest chain on a tie, valid chains only
  reg best_valid;
  reg [4:0] best_chain;
  reg [3:0] best_term;
  reg [31:0] best_energy;
  wire take = visit_valid && (visit_first || !best_valid || visit_energy > best_energy);
  wire next_valid = take || (!visit_first && best_valid);
  wire [4:0] next_chain = take ? visit_chain : best_chain;
  wire [3:0] next_term = take ? visit_term : best_term;
  wire [31:0] next_energy = take ? visit_energy : best_energy;

  always @(posedge clk) begin
    if (!unit_rst_n)
      best_valid <= 1'b0;
    else
      best_valid <= next_valid;
    best_chain <= next_chain;
    best_term <= next_term;
    best_energy <= next_energy;
  end

  // publish at the end of each sweep
  reg published;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      published <= 1'b0;
      worst_valid <= 1'b0;
      worst_chain <= 5'd0;
      worst_term <= 4'd0;
      worst_energy <= 32'd0;
    end else begin
      published <= visit_last;
      if (visit_last) begin
        worst_valid <= next_valid;
        worst_chain <= next_valid ? next_chain : 5'd0;
        worst_term <= next_valid ? next_term : 4'd0;
        worst_energy <= next_valid ? next_energy : 32'd0;
      end
    end
  end

  // ALARM, compared one cycle after publishing
  always @(posedge clk) begin
    if (!unit_rst_n)
      alarm_event <= 1'b0;
    else
      alarm_event <= published && worst_valid && worst_energy >= alarm_threshold;
  end

endmodule
