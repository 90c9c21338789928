`timescale 1ns/1fs

module tb_sync_cells;

  localparam real PERIOD = 1.017253;
  localparam real PROBE  = 0.001;

  reg        clk;
  reg        scan_clk;
  reg  [3:0] sync_in;
  wire [3:0] sync_out;
  reg        arst_n;
  reg        test_mode;
  wire       rst_n;
  reg        en;
  reg        test_en;
  wire       gclk;
  wire       mux_out;

  integer    seed;
  integer    errors;
  integer    edges;
  reg  [3:0] history [0:1];
  reg        gate_expected;
  integer    gated_pulses;
  integer    resets;
  integer    random_word;
  real       last_clk_rise;
  real       last_clk_fall;
  real       gate_time;
  reg        gate_level;

  cdc_sync #(.WIDTH(4)) u_cdc_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  rst_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  clk_test_mux u_clk_test_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mux_out)
  );

  function real fraction;
    input real low;
    input real high;
    begin
      fraction = low + (high - low) * ($unsigned($random(seed)) % 10001) / 10000.0;
    end
  endfunction

  // a point in the period away from both clock edges; verilator 5.046 drops
  // negedge events when a delay in a clocked process ends on that edge
  function real off_edge;
    input integer unused;
    begin
      off_edge = fraction(0.05, 0.45) + (coin(0) ? 0.5 : 0.0);
    end
  endfunction

  function coin;
    input integer unused;
    begin
      coin = ($random(seed) & 1) == 1;
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #(0.7);
    forever begin
      #(5.0);
      scan_clk = !scan_clk;
    end
  end

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(negedge clk) begin
    last_clk_fall = $realtime;
  end

  // synchronizer: q is d of two edges before
  always @(posedge clk) begin
    history[1] <= history[0];
    history[0] <= sync_in;
    edges = edges + 1;
    #(PROBE);
    if (edges > 2 && sync_out != history[1]) begin
      $display("ERROR %0t: cdc_sync q %h, expected %h", $realtime, sync_out, history[1]);
      errors = errors + 1;
    end
  end

  always @(posedge clk) begin
    #(off_edge(0) * PERIOD);
    random_word = $random(seed);
    sync_in = random_word[3:0];
  end

  // clock gate: an edge passes exactly when the enable was high before it
  always @(posedge clk) begin
    gate_expected = en || test_en;
    #(PROBE);
    if (gclk != gate_expected) begin
      $display("ERROR %0t: gclk %0d, expected %0d", $realtime, gclk, gate_expected);
      errors = errors + 1;
    end
    #(PERIOD / 2.0 - 2.0 * PROBE);
    if (gclk != gate_expected) begin
      $display("ERROR %0t: gclk high phase cut", $realtime);
      errors = errors + 1;
    end
  end

  always @(gclk) begin
    gate_time = $realtime;
    gate_level = gclk;
    #(PROBE / 2.0);
    if (gclk != gate_level) begin
      $display("ERROR %0t: gclk pulse of zero width", gate_time);
      errors = errors + 1;
    end
    if (gate_level && last_clk_rise != gate_time) begin
      $display("ERROR %0t: gclk rose off a clock edge", gate_time);
      errors = errors + 1;
    end
    if (!gate_level && last_clk_fall != gate_time && gate_time > 0.0) begin
      $display("ERROR %0t: gclk fell off a clock edge", gate_time);
      errors = errors + 1;
    end
    if (gate_level) begin
      gated_pulses = gated_pulses + 1;
    end
  end

  // enables change anywhere but at a rising edge, where the cell has setup and hold
  always begin
    @(posedge clk);
    #(off_edge(0) * PERIOD);
    en = coin(0);
    if ($unsigned($random(seed)) % 50 == 0) begin
      test_en = !test_en;
    end
  end

  // test mux
  always begin
    repeat ($unsigned($random(seed)) % 7) @(posedge clk);
    #(off_edge(0) * PERIOD);
    if (mux_out != (test_mode ? scan_clk : clk)) begin
      $display("ERROR %0t: clk_test_mux output %0d", $realtime, mux_out);
      errors = errors + 1;
    end
  end

  // reset synchronizer: asserts at once, releases at the second edge
  task reset_once;
    input mode;
    integer k;
    begin
      test_mode = mode;
      @(posedge clk);
      #(off_edge(0) * PERIOD);
      arst_n = 1'b0;
      #(PROBE);
      if (rst_n) begin
        $display("ERROR %0t: rst_n did not assert at once", $realtime);
        errors = errors + 1;
      end
      repeat (2 + $unsigned($random(seed)) % 4) @(posedge clk);
      #(off_edge(0) * PERIOD);
      arst_n = 1'b1;
      #(PROBE);
      if (rst_n != mode) begin
        $display("ERROR %0t: rst_n %0d right after release in test mode %0d", $realtime, rst_n, mode);
        errors = errors + 1;
      end
      for (k = 1; k <= 3; k = k + 1) begin
        @(posedge clk);
        #(PROBE);
        if (rst_n != (mode || k >= 2)) begin
          $display("ERROR %0t: rst_n %0d at edge %0d after release", $realtime, rst_n, k);
          errors = errors + 1;
        end
      end
      resets = resets + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    edges = 0;
    gated_pulses = 0;
    resets = 0;
    last_clk_rise = -1.0;
    last_clk_fall = -1.0;
    sync_in = 4'd0;
    arst_n = 1'b1;
    test_mode = 1'b0;
    en = 1'b0;
    test_en = 1'b0;
    repeat (5) @(posedge clk);
    repeat (300) begin
      reset_once(coin(0));
    end
    repeat (2000) @(posedge clk);

    $display("edges %0d, gated pulses %0d, resets %0d", edges, gated_pulses, resets);
    if (errors != 0 || gated_pulses < 500) begin
      $display("FAIL tb_sync_cells: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_sync_cells");
    $finish;
  end

endmodule
