`timescale 1ns/1fs

module tb_clk_mux_smp;

  localparam real PERIOD_W   = 2.034505;
  localparam real PERIOD_D   = 2.712674;
  localparam real MIN_PHASE  = PERIOD_W / 2.0;
  localparam real TOLERANCE  = 0.00001;
  localparam real PROBE      = 0.001;
  localparam integer SWITCHES = 400;
  localparam integer RESETS   = 60;
  localparam integer PULSES   = 40;
`ifdef FOUR_STATE
  localparam real CHECKS_FROM = 20.0;
`else
  localparam real CHECKS_FROM = 0.0;
`endif

  reg     clk_w;
  reg     clk_d;
  reg     sel;
  reg     arst_n;
  wire    clk_out;
  wire    switching;

  integer seed;
  integer errors;
  real    stretch_w;
  real    stretch_d;
  real    last_rise_w;
  real    last_rise_d;
  real    last_out_edge;
  real    last_out_rise;
  integer out_rises_w;
  integer out_rises_d;
  real    switching_rise;
  real    switching_fall;
  integer switching_rises;
  integer switching_falls;
  integer switch_count;
  integer reset_edges_w;
  integer reset_edges_d;
  integer reset_passed_w;
  reg     in_reset;
  reg     reset_rules;

  clk_mux_smp dut (
    .clk_w     (clk_w),
    .clk_d     (clk_d),
    .sel       (sel),
    .arst_n    (arst_n),
    .clk_out   (clk_out),
    .switching (switching)
  );

  function real uniform;
    input real low;
    input real high;
    begin
      uniform = low + (high - low) * ($unsigned($random(seed)) % 1000001) / 1000000.0;
    end
  endfunction

  // source clocks, a low phase can be stretched to move the relative phase
  initial begin
    clk_w = 1'b0;
    #(0.3);
    forever begin
      clk_w = 1'b1;
      #(PERIOD_W / 2.0);
      clk_w = 1'b0;
      #(PERIOD_W / 2.0 + stretch_w);
      stretch_w = 0.0;
    end
  end

  initial begin
    clk_d = 1'b0;
    #(1.1);
    forever begin
      clk_d = 1'b1;
      #(PERIOD_D / 2.0);
      clk_d = 1'b0;
      #(PERIOD_D / 2.0 + stretch_d);
      stretch_d = 0.0;
    end
  end

  always @(posedge clk_w) begin
    last_rise_w = $realtime;
    if (!arst_n) begin
      reset_edges_w = reset_edges_w + 1;
    end
  end

  always @(posedge clk_d) begin
    last_rise_d = $realtime;
    if (!arst_n) begin
      reset_edges_d = reset_edges_d + 1;
    end
  end

  // every output phase at least half the faster period; in four-state simulation
  // the enables are unknown for the first edges of the power-up reset
  always @(clk_out) begin
    if ($realtime - last_out_edge < MIN_PHASE - TOLERANCE && $realtime > CHECKS_FROM) begin
      $display("ERROR %0t: output phase of %f ns", $realtime, $realtime - last_out_edge);
      errors = errors + 1;
    end
    last_out_edge = $realtime;
  end

  // every output rise is a source rise passed by exactly one leg
  always @(posedge clk_out) begin
    last_out_rise = $realtime;
    in_reset = !arst_n;
    #(PROBE / 2.0);
    if (dut.gclk_w && !dut.gclk_d && last_rise_w == last_out_rise) begin
      out_rises_w = out_rises_w + 1;
      if (in_reset && reset_rules && reset_edges_w >= 6) begin
        reset_passed_w = reset_passed_w + 1;
      end else if (in_reset && reset_rules && reset_edges_w >= 3) begin
        $display("ERROR %0t: smp_w edge %0d of the reset passed", last_out_rise, reset_edges_w);
        errors = errors + 1;
      end
    end else if (dut.gclk_d && !dut.gclk_w && last_rise_d == last_out_rise) begin
      out_rises_d = out_rises_d + 1;
      if (in_reset && reset_rules && reset_edges_d >= 3) begin
        $display("ERROR %0t: smp_d edge %0d of the reset passed", last_out_rise, reset_edges_d);
        errors = errors + 1;
      end
    end else if (last_out_rise > CHECKS_FROM) begin
      $display("ERROR %0t: output rise is not one enabled leg's source rise", last_out_rise);
      errors = errors + 1;
    end
  end

  always @(posedge switching) begin
    switching_rise  = $realtime;
    switching_rises = switching_rises + 1;
  end

  always @(negedge switching) begin
    switching_fall  = $realtime;
    switching_falls = switching_falls + 1;
  end

  // a point in the period away from both edges of the clock; verilator 5.046
  // drops negedge events when a delay ends on that edge
  function real off_edge;
    input integer unused;
    begin
      off_edge = uniform(0.02, 0.48) + (($random(seed) & 1) != 0 ? 0.5 : 0.0);
    end
  endfunction

  task wait_rise;
    input which;
    begin
      if (which) begin
        @(posedge clk_d);
      end else begin
        @(posedge clk_w);
      end
      #(PROBE);
    end
  endtask

  function integer out_rises;
    input which;
    begin
      out_rises = which ? out_rises_d : out_rises_w;
    end
  endfunction

  function real source_rise;
    input which;
    begin
      source_rise = which ? last_rise_d : last_rise_w;
    end
  endfunction

  // the selected clock passes every edge, with switching low after the 12th
  task check_running;
    input which;
    input integer edges;
    input [8*24-1:0] label;
    integer k;
    integer passed;
    begin
      wait_rise(which);
      for (k = 0; k < edges; k = k + 1) begin
        passed = out_rises(which);
        wait_rise(which);
        if (out_rises(which) != passed + 1 || last_out_rise != source_rise(which)) begin
          $display("ERROR %0t: %0s: edge %0d of clock %0d not passed", $realtime, label, k, which);
          errors = errors + 1;
        end
      end
      if (switching) begin
        $display("ERROR %0t: %0s: switching still high", $realtime, label);
        errors = errors + 1;
      end
    end
  endtask

  // start of the new clock and the fall of switching
  task check_start;
    input which;
    input real last_old;
    input integer limit;
    input [8*24-1:0] label;
    integer k;
    integer passed_new;
    integer passed_old;
    integer falls;
    real    first_new;
    begin
      passed_old = out_rises(!which);
      falls      = switching_falls;
      first_new  = -1.0;
      k = 0;
      while (first_new < 0.0 && k < 40) begin
        passed_new = out_rises(which);
        wait_rise(which);
        if (out_rises(which) != passed_new) begin
          first_new = source_rise(which);
        end
        k = k + 1;
      end
      if (first_new < 0.0) begin
        $display("ERROR %0t: %0s: clock %0d never started", $realtime, label, which);
        errors = errors + 1;
      end else if (first_new - last_old > limit * (which ? PERIOD_D : PERIOD_W) + TOLERANCE) begin
        $display("ERROR %0t: %0s: new clock started %f ns after the last old edge", $realtime, label,
                 first_new - last_old);
        errors = errors + 1;
      end
      for (k = 2; k <= 12; k = k + 1) begin
        passed_new = out_rises(which);
        wait_rise(which);
        if (out_rises(which) != passed_new + 1) begin
          $display("ERROR %0t: %0s: new edge %0d not passed", $realtime, label, k);
          errors = errors + 1;
        end
        if (k < 12 && !switching) begin
          $display("ERROR %0t: %0s: switching low after %0d new edges", $realtime, label, k);
          errors = errors + 1;
        end
      end
      if (switching || switching_falls != falls + 1 || switching_fall != source_rise(which)) begin
        $display("ERROR %0t: %0s: switching did not fall at the 12th new edge", $realtime, label);
        errors = errors + 1;
      end
      if (out_rises(!which) != passed_old) begin
        $display("ERROR %0t: %0s: old clock passed after the new one started", $realtime, label);
        errors = errors + 1;
      end
    end
  endtask

  // one switch with sel changing at a random phase of the old clock
  task switch_once;
    integer k;
    integer passed;
    integer rises;
    reg     old;
    real    edge_e1;
    real    last_old;
    begin
      old = sel;
      if (old) begin
        stretch_w = uniform(0.0, PERIOD_W);
      end else begin
        stretch_d = uniform(0.0, PERIOD_D);
      end
      repeat (3) wait_rise(old);
      wait_rise(old);
      #(off_edge(0) * (old ? PERIOD_D : PERIOD_W) - PROBE);
      rises = switching_rises;
      sel = !old;
      last_old = 0.0;
      edge_e1 = 0.0;

      // E0 to E5 pass, later old edges are checked while the new clock starts
      for (k = 0; k < 6; k = k + 1) begin
        passed = out_rises(old);
        wait_rise(old);
        if (k == 1) begin
          edge_e1 = source_rise(old);
        end
        if (out_rises(old) != passed + 1) begin
          $display("ERROR %0t: switch %0d: old edge E%0d not passed", $realtime, switch_count, k);
          errors = errors + 1;
        end
        if (k == 5) begin
          last_old = source_rise(old);
        end
      end
      if (switching_rises != rises + 1 || switching_rise != edge_e1) begin
        $display("ERROR %0t: switch %0d: switching rose at %f, E1 at %f", $realtime, switch_count,
                 switching_rise, edge_e1);
        errors = errors + 1;
      end
      check_start(!old, last_old, 8, "switch");
      check_running(!old, 8, "after switch");
      switch_count = switch_count + 1;
    end
  endtask

  // after a release the mux leaves smp_w for the clock that sel names
  task check_release;
    input [8*24-1:0] label;
    integer k;
    integer passed;
    integer falls;
    real    last_w;
    begin
      falls = switching_falls;
      k = 0;
      last_w = -1.0;
      if (!sel) begin
        while (switching && k < 30) begin
          passed = out_rises_w;
          wait_rise(1'b0);
          k = k + 1;
          if (out_rises_w != passed + 1) begin
            $display("ERROR %0t: %0s: smp_w edge %0d after the release not passed", $realtime, label, k);
            errors = errors + 1;
          end
        end
        if (switching || k < 12 || k > 16 || switching_falls != falls + 1) begin
          $display("ERROR %0t: %0s: switching fell at smp_w edge %0d after the release", $realtime, label, k);
          errors = errors + 1;
        end
      end else begin
        passed = out_rises_w - 1;
        while (out_rises_w != passed && k < 40) begin
          passed = out_rises_w;
          last_w = last_out_rise;
          wait_rise(1'b0);
          k = k + 1;
        end
        if (k < 12 || k >= 40) begin
          $display("ERROR %0t: %0s: smp_w stopped %0d edges after the release", $realtime, label, k);
          errors = errors + 1;
        end
        check_start(1'b1, last_w, 8, label);
      end
      check_running(sel, 8, label);
    end
  endtask

  // reset at a random phase of the running clock, sel possibly changed during it;
  // smp_d passes at most its first two edges and smp_w passes from its sixth
  task reset_once;
    real hold_time;
    real start;
    begin
      repeat ($unsigned($random(seed)) % 16) wait_rise(sel);
      wait_rise(sel);
      #(off_edge(0) * (sel ? PERIOD_D : PERIOD_W) - PROBE);
      reset_edges_w = 0;
      reset_edges_d = 0;
      reset_passed_w = 0;
      reset_rules = 1'b1;
      arst_n = 1'b0;
      start = $realtime;
      hold_time = uniform(64.0, 110.0);
      #(PERIOD_D + PROBE);
      while ($realtime - start < hold_time) begin
        if (!switching) begin
          $display("ERROR %0t: switching low in reset", $realtime);
          errors = errors + 1;
        end
        if ($unsigned($random(seed)) % 40 == 0) begin
          sel = ($random(seed) & 1) != 0;
        end
        #(0.5);
      end
      wait_rise(1'b0);
      if (reset_passed_w != reset_edges_w - 5) begin
        $display("ERROR %0t: %0d of smp_w edges 6 to %0d of the reset passed", $realtime, reset_passed_w,
                 reset_edges_w);
        errors = errors + 1;
      end
      #(off_edge(0) * PERIOD_W - PROBE);
      arst_n = 1'b1;
      check_release("reset");
    end
  endtask

  // a select pulse that may be seen or missed, only the end state is checked
  task pulse_once;
    begin
      #(uniform(0.0, 20.0));
      sel = !sel;
      #(uniform(0.1, 30.0));
      sel = !sel;
      #(200.0);
      check_running(sel, 4, "after pulse");
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    stretch_w = 0.0;
    stretch_d = 0.0;
    last_rise_w = -100.0;
    last_rise_d = -100.0;
    last_out_edge = -100.0;
    last_out_rise = -100.0;
    out_rises_w = 0;
    out_rises_d = 0;
    switching_rises = 0;
    switching_falls = 0;
    switch_count = 0;
    reset_edges_w = 0;
    reset_edges_d = 0;
    reset_passed_w = 0;
    in_reset = 1'b0;
    reset_rules = 1'b0;
    sel = 1'b0;
    arst_n = 1'b0;

    // power-up reset
    #(80.0);
    if (switching !== 1'b1 || clk_out === 1'bx || out_rises_d != 0 || out_rises_w < reset_edges_w - 6) begin
      $display("ERROR: smp_w not running or switching low in the first reset");
      errors = errors + 1;
    end
    arst_n = 1'b1;
    check_release("first reset");

    repeat (SWITCHES) begin
      switch_once;
    end
    repeat (RESETS) begin
      reset_once;
      switch_once;
    end
    repeat (PULSES) begin
      pulse_once;
      switch_once;
    end

    $display("switches %0d, output edges %0d from smp_w and %0d from smp_d", switch_count, out_rises_w,
             out_rises_d);
    if (errors != 0 || switch_count < SWITCHES) begin
      $display("FAIL tb_clk_mux_smp: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_clk_mux_smp");
    $finish;
  end

endmodule
