module status (
  input clk,
  input rst_n,
  input alarm_event,
  input tx_strobe_event,
  input [2:0] corrected_count,
  input [2:0] uncorrectable_count,
  input [7:0] sts_missed,
  input [7:0] sts_strobe_err,
  input [7:0] sts_reinit,
  input round_event,
  input skip_event,
  input round_active,
  input credits_full,
  input status_write,
  input [23:0] status_clear_mask,
  input [4:0] counter_clear,
  output reg [23:0] status,
  output [31:0] rounds,
  output [31:0] skips,
  output [31:0] ecc_corr,
  output [31:0] ecc_uncorr,
  output [31:0] reinits,
  output reg idle
);

  // the synchronized core reset is registered once more here, so that its fan-out starts inside
  // the unit and no reset path crosses the die in one cycle
  reg unit_rst_n;

  always @(posedge clk)
    unit_rst_n <= rst_n;

  // The partitions' status outputs cross up to the die's width to this unit, through a register
  // stage of their own that the layout places halfway. Their events count one core cycle later.
  reg [7:0] missed_link;
  reg [7:0] rx_strobe_link;
  reg [7:0] reinit_link;

  always @(posedge clk) begin
    missed_link <= sts_missed;
    rx_strobe_link <= sts_strobe_err;
    reinit_link <= sts_reinit;
  end

  // events registered on arrival
  reg alarm_arrived;
  reg tx_strobe_arrived;
  reg [2:0] corrected_arrived;
  reg [2:0] uncorrectable_arrived;
  reg [7:0] missed_arrived;
  reg [7:0] rx_strobe_arrived;
  reg [7:0] reinit_arrived;
  reg round_arrived;
  reg skip_arrived;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      alarm_arrived <= 1'b0;
      tx_strobe_arrived <= 1'b0;
      corrected_arrived <= 3'd0;
      uncorrectable_arrived <= 3'd0;
      missed_arrived <= 8'd0;
      rx_strobe_arrived <= 8'd0;
      reinit_arrived <= 8'd0;
      round_arrived <= 1'b0;
      skip_arrived <= 1'b0;
    end else begin
      alarm_arrived <= alarm_event;
      tx_strobe_arrived <= tx_strobe_event;
      corrected_arrived <= corrected_count;
      uncorrectable_arrived <= uncorrectable_count;
      missed_arrived <= missed_link;
      rx_strobe_arrived <= rx_strobe_link;
      reinit_arrived <= reinit_link;
      round_arrived <= round_event;
      skip_arrived <= skip_event;
    end
  end

  // P reloads over all partitions
  reg [3:0] reinit_count;
  integer part;

  always @(*) begin
    reinit_count = 4'd0;
    for (part = 0; part < 8; part = part + 1)
      reinit_count = reinit_count + {3'd0, reinit_arrived[part]};
  end

  // software strobes last one cfg_clk cycle, two core cycles, so act on their first cycle only
  reg status_write_seen;
  reg [4:0] counter_clear_seen;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      status_write_seen <= 1'b0;
      counter_clear_seen <= 5'd0;
    end else begin
      status_write_seen <= status_write;
      counter_clear_seen <= counter_clear;
    end
  end

  wire status_clear = status_write && !status_write_seen;
  wire [4:0] counter_clear_now = counter_clear & ~counter_clear_seen;

  // STATUS, a set wins over a clear in the same cycle
  wire [23:0] status_set = {rx_strobe_arrived, missed_arrived, 4'd0, |reinit_arrived,
                            uncorrectable_arrived != 3'd0, tx_strobe_arrived, alarm_arrived};

  always @(posedge clk) begin
    if (!unit_rst_n)
      status <= 24'd0;
    else
      status <= (status & ~(status_clear ? status_clear_mask : 24'd0)) | status_set;
  end

  // counters
  status_counter u_rounds (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(counter_clear_now[0]),
    .increment({3'd0, round_arrived}),
    .value(rounds)
  );

  status_counter u_skips (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(counter_clear_now[1]),
    .increment({3'd0, skip_arrived}),
    .value(skips)
  );

  status_counter u_ecc_corr (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(counter_clear_now[2]),
    .increment({1'b0, corrected_arrived}),
    .value(ecc_corr)
  );

  status_counter u_ecc_uncorr (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(counter_clear_now[3]),
    .increment({1'b0, uncorrectable_arrived}),
    .value(ecc_uncorr)
  );

  status_counter u_reinits (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(counter_clear_now[4]),
    .increment(reinit_count),
    .value(reinits)
  );

  // STATE.IDLE
  always @(posedge clk) begin
    if (!unit_rst_n)
      idle <= 1'b1;
    else
      idle <= !round_active && credits_full;
  end

endmodule
