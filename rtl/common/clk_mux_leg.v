module clk_mux_leg #(
  parameter SEL_VALUE   = 1'b0,
  parameter RESET_OWNER = 1'b0
) (
  input      clk,
  input      arst_n,
  input      sel,
  input      give_other,
  input      own_other,
  output     gclk,
  output reg own,
  output reg give,
  output     steady
);

  wire       rst_n;
  reg        rst_hold;
  wire       leg_rst_n;
  wire       sel_sync;
  wire       give_other_sync;
  wire       own_other_sync;
  wire       selected;
  reg        en;
  reg        en_next;
  reg        stopping;
  reg  [1:0] stop_count;
  reg  [3:0] run_count;
  reg        settled;
  reg  [2:0] reset_wait;

  rst_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  cdc_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({sel, give_other, own_other}),
    .q   ({sel_sync, give_other_sync, own_other_sync})
  );

  assign selected = sel_sync == SEL_VALUE;

  // the enable clears one edge after the sequencer, so the sample domain sees
  // its reset on a passed edge before the clock stops
  always @(posedge clk) begin
    rst_hold <= rst_n;
  end

  assign leg_rst_n = rst_n && rst_hold;

  // enable
  always @(*) begin
    if (!own) begin
      en_next = give_other_sync;
    end else if (give) begin
      en_next = 1'b0;
    end else if (!en) begin
      en_next = selected;
    end else if (stopping && stop_count == 2'd3) begin
      en_next = 1'b0;
    end else begin
      en_next = 1'b1;
    end
  end

  // in reset the owner leg passes its clock, so the sample domain is reset from any
  // power-up state; it waits four edges so that the other leg has stopped first, in
  // a shift register so that four-state simulation also leaves an unknown state
  always @(posedge clk) begin
    if (rst_hold) begin
      reset_wait <= 3'b000;
    end else begin
      reset_wait <= {reset_wait[1:0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (!rst_hold) begin
      en <= RESET_OWNER && reset_wait[2];
    end else if (rst_n) begin
      en <= en_next;
    end
  end

  // sequencer
  always @(posedge clk) begin
    if (!leg_rst_n) begin
      own        <= RESET_OWNER;
      give       <= 1'b0;
      stopping   <= 1'b0;
      stop_count <= 2'd0;
      run_count  <= 4'd0;
      settled    <= 1'b0;
    end else if (!own) begin
      // wait for the other leg to hand over
      if (give_other_sync) begin
        own       <= 1'b1;
        run_count <= 4'd0;
      end
    end else if (give) begin
      // hand-over seen by the other leg
      if (own_other_sync) begin
        own  <= 1'b0;
        give <= 1'b0;
      end
    end else if (!en) begin
      // first decision after reset
      if (!selected) begin
        give <= 1'b1;
      end
    end else if (stopping) begin
      // four old edges after the select changed
      stop_count <= stop_count + 2'd1;
      if (stop_count == 2'd3) begin
        stopping <= 1'b0;
        give     <= 1'b1;
      end
    end else if (!settled) begin
      // twelve passed edges
      run_count <= run_count + 4'd1;
      if (run_count == 4'd11) begin
        settled <= 1'b1;
      end
    end else if (!selected && !own_other_sync) begin
      stopping   <= 1'b1;
      stop_count <= 2'd1;
      settled    <= 1'b0;
    end
  end

  assign steady = settled && selected;

  clk_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (1'b0),
    .gclk    (gclk)
  );

endmodule
