module neighbour_mux;

  localparam real WIDE_PERIOD = 2.034505;
  localparam real DUAL_PERIOD = 2.712674;

  // the source's last old-clock edge (E index) and its first new-clock edge, counted from the latest
  // edge that the neighbour's contract allows; -1 leaves the bench's own random choice
  integer last_edge;
  integer start_edge;
  integer overrides;
  integer errors;

  initial begin
    if (!$value$plusargs("neighbour_last=%d", last_edge)) last_edge = -1;
    if (!$value$plusargs("neighbour_start=%d", start_edge)) start_edge = -1;
    overrides = 0;
    errors = 0;
    if (last_edge >= 0 || start_edge >= 0)
      $display("neighbour: last old edge %0s, first new edge %0s",
               last_edge >= 0 ? $sformatf("E%0d", last_edge) : "as the bench draws",
               start_edge >= 0 ? $sformatf("%0d edges after the contract's latest", start_edge) : "as the bench draws");
  end

  // The bench draws its own edge when the select changes, and this replaces it before E2. The bench
  // counts an old edge from the falling edge before it, so a select that changes while the old clock is
  // low makes its E0 the E1 of the specification.
  always @(mode_switch_tb.bench.smp_sel) begin : last
    integer shift;
    if (last_edge >= 0 && mode_switch_tb.bench.monitor_on) begin
      shift = (mode_switch_tb.bench.smp_sel ? mode_switch_tb.bench.smp_w : mode_switch_tb.bench.smp_d) ? 0 : 1;
      #0.001;
      mode_switch_tb.bench.last_old = last_edge - shift;
      overrides = overrides + 1;
      $display("neighbour: the source passes old edges E0 to E%0d instead", last_edge);
    end
  end

  // the source must stop where it was told
  always @(negedge mode_switch_tb.bench.src_running) begin
    if (last_edge >= 0 && mode_switch_tb.bench.monitor_on && mode_switch_tb.monitor.old_edges - 1 != last_edge) begin
      errors = errors + 1;
      $display("NEIGHBOUR ERROR %0.3f ns: the source passed old edges E0 to E%0d, not E%0d", $realtime,
               mode_switch_tb.monitor.old_edges - 1, last_edge);
    end
  end

  // The source stops on the falling edge before E(last + 1), and the bench restarts it within 7.5 new
  // periods. Its running flag and clock choice are held here instead until the chosen new edge, and
  // until the bench's own restart has happened, so that its toggle of the clock choice is lost.
  always @(negedge mode_switch_tb.bench.src_running) begin : hold
    reg      new_dual;
    realtime last_old_time;
    realtime stop_time;
    realtime new_period;
    if (start_edge >= 0 && mode_switch_tb.bench.monitor_on && mode_switch_tb.bench.switch_phase == 2) begin
      new_dual = mode_switch_tb.bench.smp_sel;
      stop_time = $realtime;
      force mode_switch_tb.bench.src_running = 1'b0;
      force mode_switch_tb.bench.src_dual = new_dual;
      new_period = new_dual ? DUAL_PERIOD : WIDE_PERIOD;
      last_old_time = new_dual ? mode_switch_tb.monitor.last_rise_w : mode_switch_tb.monitor.last_rise_d;

      // the contract's latest first edge is the first one at least 8 new periods after the last old edge
      if (last_old_time + 7.0 * new_period > $realtime) #(last_old_time + 7.0 * new_period - $realtime);
      if (new_dual) @(posedge mode_switch_tb.bench.smp_d);
      else @(posedge mode_switch_tb.bench.smp_w);
      repeat (start_edge) begin
        if (new_dual) @(posedge mode_switch_tb.bench.smp_d);
        else @(posedge mode_switch_tb.bench.smp_w);
      end
      force mode_switch_tb.bench.src_running = 1'b1;
      $display("neighbour: the source's first new edge comes %0.2f new periods after its last old edge",
               ($realtime + new_period - last_old_time) / new_period);
      while (mode_switch_tb.bench.new_start < stop_time) #(0.1);
      release mode_switch_tb.bench.src_running;
      release mode_switch_tb.bench.src_dual;
      mode_switch_tb.bench.src_running = 1'b1;
      mode_switch_tb.bench.src_dual = new_dual;
      overrides = overrides + 1;
    end
  end

endmodule
