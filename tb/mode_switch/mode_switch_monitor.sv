module mode_switch_monitor (
  input clk,
  input leg_w,
  input leg_d,
  input enable
);

  localparam real WIDE_PERIOD = 2.034505;
  localparam real DUAL_PERIOD = 2.712674;

  integer  errors;

  // stream ports as they were before the current time step
  reg [130:0] port_now;
  reg [130:0] port_before;
  realtime    port_changed;

  // transfers
  integer  transfers;
  reg      [128:0] expected;
  reg      [128:0] taken;

  // switches
  integer  switches;
  integer  to_dual_count;
  integer  to_wide_count;
  integer  reported;
  reg      active;
  reg      to_dual;
  realtime select_time;
  realtime last_rise_w;
  realtime last_rise_d;
  realtime old_edge_time [0:15];
  integer  old_edges;
  integer  last_old;
  integer  last_ready_old;
  integer  new_edges;
  realtime first_new_time;
  integer  last_old_min;
  integer  last_old_max;
  real     ready_delay_min;
  realtime rise_time;
  reg      rise_ready;
  reg      rise_from_w;
  reg      rise_from_d;
  real     phase_w;
  real     phase_d;
  integer  phase_bins_w [0:3];
  integer  phase_bins_d [0:3];

  initial begin
    errors = 0;
    transfers = 0;
    switches = 0;
    to_dual_count = 0;
    to_wide_count = 0;
    reported = 0;
    active = 1'b0;
    port_changed = -1.0;
    last_rise_w = 0.0;
    last_rise_d = 0.0;
    last_old_min = 99;
    last_old_max = -1;
    ready_delay_min = 1.0e9;
    rise_time = -1.0;
    rise_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      phase_bins_w[i] = 0;
      phase_bins_d[i] = 0;
    end
  end

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("SWITCH ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  always @(mode_switch_tb.bench.rx_tvalid or mode_switch_tb.bench.rx_tready or mode_switch_tb.bench.rx_tuser or
           mode_switch_tb.bench.rx_tdata) begin
    if ($realtime != port_changed) begin
      port_before = port_now;
      port_changed = $realtime;
    end
    port_now = {mode_switch_tb.bench.rx_tvalid, mode_switch_tb.bench.rx_tready, mode_switch_tb.bench.rx_tuser,
                mode_switch_tb.bench.rx_tdata};
  end

  // raw clock edges, numbered from the select change
  always @(posedge mode_switch_tb.bench.smp_w) begin
    last_rise_w = $realtime;
    if (active && to_dual) old_rise();
  end

  always @(posedge mode_switch_tb.bench.smp_d) begin
    last_rise_d = $realtime;
    if (active && !to_dual) old_rise();
  end

  // a raw edge in the time step of the select change is not E0, and the mux's synchronizer may have
  // sampled either value there
  task automatic old_rise;
    begin
      if ($realtime > select_time && old_edges < 16) old_edge_time[old_edges] = $realtime;
      if ($realtime > select_time) old_edges = old_edges + 1;
    end
  endtask

  // A pulse of the muxed clock is matched to its leg and its raw edge when it ends, because every raw
  // edge handler of its rising edge has run by then, whatever the order within that time step.
  always @(negedge clk) begin
    if (enable && active && rise_time > select_time) pulse_end();
  end

  task automatic pulse_end;
    reg      from_old;
    reg      from_new;
    integer  index;
    real     new_period;
    real     ready_delay;
    realtime reference;
    begin
      from_old = to_dual ? rise_from_w : rise_from_d;
      from_new = to_dual ? rise_from_d : rise_from_w;
      new_period = to_dual ? DUAL_PERIOD : WIDE_PERIOD;
      index = -1;
      for (int i = 0; i < 16 && i < old_edges; i++) begin
        if (old_edge_time[i] <= rise_time && rise_time < old_edge_time[i] + 0.2) index = i;
      end
      if (from_old && from_new) begin
        fail("both legs of the mux passed a pulse together");
      end else if (from_old && index >= 0 && new_edges == 0) begin
        last_old = index;
        if (rise_ready) last_ready_old = index;
        if (rise_ready && index > 3)
          fail($sformatf("rx_tready high at this block's old-clock edge E%0d", index));
      end else if (from_old) begin
        fail("the old clock passed after the new one started");
      end else if (from_new) begin
        if (last_old < 0) fail("the new clock started before any old-clock edge after the select");
        if (new_edges == 0) first_new_time = rise_time;
        new_edges = new_edges + 1;
        if (rise_ready && last_old >= 0) begin
          ready_delay = (rise_time - old_edge_time[last_old]) / new_period;
          if (ready_delay < ready_delay_min) ready_delay_min = ready_delay;
          if (last_old < 3 || last_old > 7)
            fail($sformatf("this block's mux passed old-clock edges E0 to E%0d, outside E3 to E7", last_old));
          // E5 is the mux's last old edge, which comes one raw edge early when the select reaches the
          // synchronizer before a delayed clock edge
          reference = old_edge_time[last_old < 5 ? last_old : 5];
          if (old_edges < 6 || rise_time < reference + 14.0 * new_period - 0.01)
            fail("rx_tready high earlier than 14 new-clock periods after E5");
          if (last_old < last_old_min) last_old_min = last_old;
          if (last_old > last_old_max) last_old_max = last_old;
          reported = reported + 1;
          $display("SWITCH %0d to %s: select at %0.3f ns, phase %0.2f of smp_w and %0.2f of smp_d; mux passed old edges E0 to E%0d (tready high to E%0d), first new edge %0.2f ns after E%0d, tready high again at new edge %0d, %0.2f new periods after E%0d; beats so far %0d",
                   switches, to_dual ? "DUAL" : "WIDE", select_time, phase_w, phase_d, last_old, last_ready_old,
                   first_new_time - old_edge_time[last_old], last_old, new_edges, ready_delay, last_old, transfers);
          active = 1'b0;
        end
      end else begin
        fail("a pulse of the muxed clock came from neither leg");
      end
    end
  endtask

  // select changes, at a phase of each sample clock
  always @(mode_switch_tb.bench.smp_sel) begin
    if (enable) begin
      if (active) fail("smp_sel changed again before the previous switch completed");
      switches = switches + 1;
      to_dual = mode_switch_tb.bench.smp_sel;
      if (to_dual) to_dual_count = to_dual_count + 1;
      else to_wide_count = to_wide_count + 1;
      select_time = $realtime;
      phase_w = ($realtime - last_rise_w) / WIDE_PERIOD;
      phase_d = ($realtime - last_rise_d) / DUAL_PERIOD;
      phase_w = phase_w - $floor(phase_w);
      phase_d = phase_d - $floor(phase_d);
      phase_bins_w[$rtoi(phase_w * 4.0)] = phase_bins_w[$rtoi(phase_w * 4.0)] + 1;
      phase_bins_d[$rtoi(phase_d * 4.0)] = phase_bins_d[$rtoi(phase_d * 4.0)] + 1;
      old_edges = 0;
      last_old = -1;
      last_ready_old = -1;
      new_edges = 0;
      active = 1'b1;
    end
  end

  // edges of the muxed clock: transfers, and which sample clock each edge came from
  always @(posedge clk) begin : edge_seen
    reg [130:0] port;
    if (enable) begin
      port = ($realtime == port_changed) ? port_before : port_now;
      rise_time = $realtime;
      rise_ready = port[129] === 1'b1;
      rise_from_w = leg_w === 1'b1;
      rise_from_d = leg_d === 1'b1;

      if (port[130] === 1'b1 && port[129] === 1'b1) begin
        expected = mode_switch_tb.bench.rx_mem[transfers][128:0];
        taken = port[128:0];
        if (taken !== expected) begin
          if (transfers > 0 && taken === mode_switch_tb.bench.rx_mem[transfers - 1][128:0])
            fail($sformatf("beat %0d taken again (repeated) in place of beat %0d", transfers - 1, transfers));
          else if (taken === mode_switch_tb.bench.rx_mem[transfers + 1][128:0])
            fail($sformatf("beat %0d lost: beat %0d was taken in its place", transfers, transfers + 1));
          else
            fail($sformatf("transfer %0d carries data that is not beat %0d", transfers, transfers));
        end
        transfers = transfers + 1;
        if (transfers > mode_switch_tb.bench.beats_accepted + 1)
          fail($sformatf("the partition took %0d beats and the source sent %0d", transfers,
                         mode_switch_tb.bench.beats_accepted));
      end
    end
  end

  // the source counts a beat on the falling edge after it went
  always @(mode_switch_tb.bench.beats_accepted) begin
    if (enable && mode_switch_tb.bench.beats_accepted != transfers)
      fail($sformatf("the source has sent %0d beats and the partition took %0d", mode_switch_tb.bench.beats_accepted,
                     transfers));
  end

endmodule
