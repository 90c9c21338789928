module basis_tx (
  input clk,
  input rst_n,
  input enable,
  input restart_request,
  input step_request,
  input [3:0] forget,
  input [15:0] lead,
  input [10:0] delay,
  input [31:0] excite,
  input [14:0] pmax,
  input [14:0] p0,
  input [3:0] leak,
  output reg restart_taken,
  output reg step_taken,
  input tx_aligned,
  input [15:0] newest,
  output reg read_start,
  output reg [15:0] read_index,
  input read_done,
  input read_invalid,
  input [2:0] uncorrectable_count,
  input term_valid,
  input [3:0] term_index,
  input [31:0] term_data,
  input energy_valid,
  input [31:0] energy,
  input [7:0] res_free,
  output reg round_event,
  output reg skip_event,
  output reg round_active,
  output credits_full,
  output [7:0] bas_valid,
  output [7:0] bas_hdr,
  output [7:0] bas_last,
  output [511:0] bas_data
);

  // the synchronized core reset is registered once more here, so that its fan-out starts inside
  // the unit and no reset path crosses the die in one cycle
  reg unit_rst_n;

  always @(posedge clk)
    unit_rst_n <= rst_n;

  // The credit returns' registers and the basis bus's leaf stages stand by their partitions, up to
  // the die's width from the unit's own reset register: each partition's group takes the reset from a
  // register of its own, on the same edge as unit_rst_n.
  wire [7:0] part_rst_n;

  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_part_reset
      reset_stage u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_q(part_rst_n[part])
      );
    end
  endgenerate

  // credit returns, registered on arrival
  reg [7:0] free_arrived;
  integer arrival;

  always @(posedge clk) begin
    for (arrival = 0; arrival < 8; arrival = arrival + 1) begin
      if (!part_rst_n[arrival])
        free_arrived[arrival] <= 1'b0;
      else
        free_arrived[arrival] <= res_free[arrival];
    end
  end

  // CTRL's requests (cfg_clk), copied into core_clk registers like the configuration values below, so
  // that their crossing is wire alone. A request is held until its taken flag has been seen on a
  // cfg_clk edge, and a round that has started takes no other before its trailer, so the copy's core
  // cycle of delay neither loses a request nor lets one round take it twice.
  reg enable_q;
  reg restart_q;
  reg step_q;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      enable_q <= 1'b0;
      restart_q <= 1'b0;
      step_q <= 1'b0;
    end else begin
      enable_q <= enable;
      restart_q <= restart_request;
      step_q <= step_request;
    end
  end

  // credits, two a partition after reset
  wire [7:0] credit_available;
  wire [7:0] credit_full;
  wire round_start = !round_active && (enable_q || step_q) && tx_aligned && &credit_available;

  assign credits_full = &credit_full;

  generate
    for (part = 0; part < 8; part = part + 1) begin : g_credit
      reg [1:0] credit;

      always @(posedge clk) begin
        if (!unit_rst_n)
          credit <= 2'd2;
        else
          credit <= credit - {1'b0, round_start} + {1'b0, free_arrived[part]};
      end

      assign credit_available[part] = credit != 2'd0;
      assign credit_full[part] = credit == 2'd2;
    end
  endgenerate

  // The configuration registers (cfg_clk) stand with the register file at the AXI4-Lite ports, across
  // the die from this unit, and their paths to the round state had one core period of wire and logic:
  // the routed top missed setup there by 20.7 to 32.5 ps (records 23 to 25). Each value is copied
  // into a core_clk register here first, so that the crossing is wire alone. A round takes the value
  // one core cycle later; a round's header and skip decision still read one consistent value.
  reg [3:0] forget_q;
  reg [15:0] lead_q;
  reg [10:0] delay_q;
  reg [31:0] excite_q;
  reg [14:0] pmax_q;
  reg [14:0] p0_q;
  reg [3:0] leak_q;

  always @(posedge clk) begin
    forget_q <= forget;
    lead_q <= lead;
    delay_q <= delay;
    excite_q <= excite;
    pmax_q <= pmax;
    p0_q <= p0;
    leak_q <= leak;
  end

  // round state
  reg address_pending;
  reg [15:0] capture_index;
  reg [10:0] round_delay;
  reg round_invalid;
  reg round_uncorrectable;
  reg [31:0] term_even;
  wire [15:0] capture_next = newest + lead_q;
  wire skip = round_invalid || round_uncorrectable || energy < excite_q;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      round_active <= 1'b0;
      address_pending <= 1'b0;
      read_start <= 1'b0;
      round_event <= 1'b0;
      skip_event <= 1'b0;
    end else begin
      if (round_start)
        round_active <= 1'b1;
      else if (energy_valid)
        round_active <= 1'b0;
      address_pending <= round_start;
      read_start <= address_pending;
      round_event <= round_start;
      skip_event <= energy_valid && skip;
    end
  end

  always @(posedge clk) begin
    if (round_start) begin
      capture_index <= capture_next;
      round_delay <= delay_q;
    end
    if (address_pending)
      read_index <= capture_index - {5'd0, round_delay};
    if (read_done) begin
      round_invalid <= read_invalid;
      round_uncorrectable <= uncorrectable_count != 3'd0;
    end
    if (term_valid && !term_index[0])
      term_even <= term_data;
  end

  // requests taken by a header, held two core cycles so that one cfg_clk edge sees them
  reg taken_again;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      taken_again <= 1'b0;
      restart_taken <= 1'b0;
      step_taken <= 1'b0;
    end else begin
      taken_again <= round_start;
      if (round_start) begin
        restart_taken <= restart_q;
        step_taken <= step_q;
      end else if (!taken_again) begin
        restart_taken <= 1'b0;
        step_taken <= 1'b0;
      end
    end
  end

  // source register of the basis bus
  reg source_valid;
  reg source_hdr;
  reg source_last;
  reg [63:0] source_data;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      source_valid <= 1'b0;
      source_hdr <= 1'b0;
      source_last <= 1'b0;
    end else begin
      source_valid <= round_start || (term_valid && term_index[0]) || energy_valid;
      source_hdr <= round_start;
      source_last <= energy_valid;
    end
  end

  always @(posedge clk) begin
    if (round_start)
      source_data <= {1'b0, p0_q, 1'b0, pmax_q, 6'd0, leak_q, 1'b0, restart_q, forget_q, capture_next};
    else if (term_valid && term_index[0])
      source_data <= {term_data, term_even};
    else if (energy_valid)
      source_data <= {63'd0, skip};
  end

  // register tree 1 -> 2 -> 4 -> 8 along the channel: west and east half, then the column of
  // partitions p and p + 4, then the partition, so each flop drives at most two loads
  wire [1:0] half_valid;
  wire [1:0] half_hdr;
  wire [1:0] half_last;
  wire [127:0] half_data;
  wire [3:0] column_valid;
  wire [3:0] column_hdr;
  wire [3:0] column_last;
  wire [255:0] column_data;

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_half
      basis_stage u_stage (
        .clk(clk),
        .rst_n(unit_rst_n),
        .in_valid(source_valid),
        .in_hdr(source_hdr),
        .in_last(source_last),
        .in_data(source_data),
        .out_valid(half_valid[copy]),
        .out_hdr(half_hdr[copy]),
        .out_last(half_last[copy]),
        .out_data(half_data[64 * copy +: 64])
      );
    end

    for (copy = 0; copy < 4; copy = copy + 1) begin : g_column
      basis_stage u_stage (
        .clk(clk),
        .rst_n(unit_rst_n),
        .in_valid(half_valid[copy / 2]),
        .in_hdr(half_hdr[copy / 2]),
        .in_last(half_last[copy / 2]),
        .in_data(half_data[64 * (copy / 2) +: 64]),
        .out_valid(column_valid[copy]),
        .out_hdr(column_hdr[copy]),
        .out_last(column_last[copy]),
        .out_data(column_data[64 * copy +: 64])
      );
    end

    for (copy = 0; copy < 8; copy = copy + 1) begin : g_leaf
      basis_stage u_stage (
        .clk(clk),
        .rst_n(part_rst_n[copy]),
        .in_valid(column_valid[copy % 4]),
        .in_hdr(column_hdr[copy % 4]),
        .in_last(column_last[copy % 4]),
        .in_data(column_data[64 * (copy % 4) +: 64]),
        .out_valid(bas_valid[copy]),
        .out_hdr(bas_hdr[copy]),
        .out_last(bas_last[copy]),
        .out_data(bas_data[64 * copy +: 64])
      );
    end
  endgenerate

endmodule
