module pim_part_tb;

  // clock periods in ns
  localparam real CORE_PERIOD = 1.017253;
  localparam real WIDE_PERIOD = 2.034505;
  localparam real DUAL_PERIOD = 2.712674;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_LENGTH = 64.0;

  // ports
  reg          core_clk;
  reg          smp_w;
  reg          smp_d;
  reg          scan_clk;
  reg          core_rst_n;
  reg          smp_rst_n;
  reg          smp_sel;
  reg          test_mode;
  reg          scan_en;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;
  reg  [127:0] rx_tdata;
  reg          rx_tvalid;
  wire         rx_tready;
  reg          rx_tuser;
  reg          bas_valid;
  reg          bas_hdr;
  reg          bas_last;
  reg  [63:0]  bas_data;
  wire         res_valid;
  wire [5:0]   res_tag;
  wire [31:0]  res_energy;
  wire         res_free;
  wire         sts_missed;
  wire         sts_strobe_err;
  wire         sts_reinit;

  pim_part dut (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .smp_w          (smp_w),
    .smp_d          (smp_d),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .smp_sel        (smp_sel),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_tdata       (rx_tdata),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tuser       (rx_tuser),
    .bas_valid      (bas_valid),
    .bas_hdr        (bas_hdr),
    .bas_last       (bas_last),
    .bas_data       (bas_data),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_energy     (res_energy),
    .res_free       (res_free),
    .sts_missed     (sts_missed),
    .sts_strobe_err (sts_strobe_err),
    .sts_reinit     (sts_reinit)
  );

  // vectors written by tests/gen_part_cases.py
  reg [63:0]  meta [0:7];
  reg [63:0]  rounds_mem [0:2047];
  reg [191:0] rx_mem [0:4095];
  reg [63:0]  results_mem [0:8191];

  string  test_name;
  integer seed;
  integer mac_plusarg;
  reg     start_dual;
  reg     is_workload;
  integer round_count;
  integer beat_count;
  integer result_count;
  integer strobe_expected;
  integer restart_beat;

  // bench state
  integer errors;
  integer cycle = 0;
  integer rounds_sent;
  integer headers_ready;
  integer beats_accepted;
  integer credits;
  integer head_round;
  integer result_pointer;
  integer head_missed;
  integer head_reinits;
  integer strobe_seen;
  integer last_progress;
  reg     monitor_on;
  reg     all_sent;

  // core reset
  reg       core_reset_active;
  integer   core_reset_cycle;
  realtime  core_reset_time;
  reg       source_jump;

  // smp reset
  reg       smp_reset_active;
  realtime  smp_reset_time;

  // figures
  integer first_result_cycle;
  integer interval_max;
  integer interval_min;
  integer chain_starts;

  // RX source and its clock
  reg       src_dual;
  reg       src_running;
  reg       src_presenting;
  integer   src_beat;
  integer   src_gap;
  realtime  settle_until;
  integer   switch_phase;
  integer   old_edges;
  integer   last_old;
  realtime  e0_time;
  realtime  old_period;
  realtime  new_period;
  realtime  new_start;
  realtime  switch_time;
  reg       src_account;
  reg       src_ready;

  // random numbers, xorshift
  reg [31:0] rand_state;

  function automatic integer rand_below(input integer limit);
    reg [31:0] x;
    begin
      x = rand_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      rand_state = x;
      rand_below = (limit <= 1) ? 0 : (x % limit);
    end
  endfunction

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, text);
      if (errors >= 20) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // clocks with random phases
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  function automatic integer plusarg_seed;
    integer value;
    begin
      if (!$value$plusargs("seed=%d", value)) value = 1;
      plusarg_seed = value;
    end
  endfunction

  initial begin
    smp_w = 1'b0;
    #(0.013 * (1 + plusarg_seed() % 97));
    forever #(WIDE_PERIOD / 2.0) smp_w = ~smp_w;
  end

  initial begin
    smp_d = 1'b0;
    #(0.021 * (1 + plusarg_seed() % 89));
    forever #(DUAL_PERIOD / 2.0) smp_d = ~smp_d;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // setup and initial reset
  initial begin
    errors = 0;
    rounds_sent = 0;
    headers_ready = 0;
    beats_accepted = 0;
    credits = 2;
    head_round = 0;
    result_pointer = 0;
    head_missed = 0;
    head_reinits = 0;
    strobe_seen = 0;
    last_progress = 0;
    monitor_on = 1'b0;
    all_sent = 1'b0;
    core_reset_active = 1'b0;
    smp_reset_active = 1'b0;
    source_jump = 1'b0;
    first_result_cycle = -1;
    interval_max = 0;
    interval_min = 0;
    chain_starts = 0;
    restart_beat = -1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    seed = plusarg_seed();
    if (!$value$plusargs("mac_units=%d", mac_plusarg)) mac_plusarg = 0;
    start_dual = $test$plusargs("dual");
    rand_state = 32'h9e3779b9 ^ seed;
    is_workload = (test_name == "workload");

    meta[0] = 64'd0;
    $readmemh({"tests/cases/part_", test_name, "/meta.hex"}, meta);
    round_count = meta[0];
    beat_count = meta[1];
    result_count = meta[2];
    strobe_expected = meta[3];
    if (round_count == 0) begin
      $display("no vectors for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/part_", test_name, "/rounds.hex"}, rounds_mem);
    $readmemh({"tests/cases/part_", test_name, "/rx.hex"}, rx_mem);
    $readmemh({"tests/cases/part_", test_name, "/results.hex"}, results_mem);
    for (int b = 0; b < beat_count; b++) begin
      if (rx_mem[b][132]) restart_beat = b;
    end
    $display("test %s seed %0d: %0d rounds, %0d RX beats, %0d results, %s", test_name, seed,
             round_count, beat_count, result_count, start_dual ? "DUAL" : "WIDE");

    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_sel = start_dual;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    bas_valid = 1'b0;
    bas_hdr = 1'b0;
    bas_last = 1'b0;
    bas_data = 64'd0;
    rx_tvalid = 1'b0;
    rx_tuser = 1'b0;
    rx_tdata = 128'd0;

    #(RESET_LENGTH);
    @(negedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    @(negedge core_clk);
    monitor_on = 1'b1;
  end

  // watchdog
  initial begin
    @(posedge monitor_on);
    #(20000.0 + 5000.0 * round_count);
    fail($sformatf("watchdog: simulation time limit, %0d of %0d rounds freed, %0d of %0d results",
                    head_round, round_count, result_pointer, result_count));
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge core_clk) begin
    if (monitor_on && cycle - last_progress > 40000) begin
      fail($sformatf("watchdog: no progress for 40000 core cycles, %0d of %0d rounds freed, %0d sent",
                      head_round, round_count, rounds_sent));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // basis bus driver
  task automatic bas_beat(input reg header, input reg last, input [63:0] data, input integer gap);
    begin
      repeat (gap) begin
        @(negedge core_clk);
        bas_valid = 1'b0;
        bas_hdr = 1'b0;
        bas_last = 1'b0;
        bas_data = {rand_below(65536), rand_below(65536)};
      end
      @(negedge core_clk);
      bas_valid = 1'b1;
      bas_hdr = header;
      bas_last = last;
      bas_data = data;
    end
  endtask

  task automatic bas_idle;
    begin
      @(negedge core_clk);
      bas_valid = 1'b0;
      bas_hdr = 1'b0;
      bas_last = 1'b0;
    end
  endtask

  task automatic send_round(input integer r, input reg immediate);
    reg [63:0] control;
    begin
      control = rounds_mem[12 * r + 10];
      bas_beat(1'b1, 1'b0, rounds_mem[12 * r], immediate ? 0 : rand_below(3));
      rounds_sent = r + 1;
      credits = credits - 1;
      fork
        begin
          repeat (16) @(negedge core_clk);
          headers_ready = headers_ready + 1;
        end
      join_none
      for (int k = 1; k <= 8; k++) bas_beat(1'b0, 1'b0, rounds_mem[12 * r + k], rand_below(4) == 0 ? 1 : 0);
      bas_beat(1'b0, 1'b1, rounds_mem[12 * r + 9], rand_below(3));
      bas_idle();
    end
  endtask

  initial begin : driver
    reg [63:0] control;
    integer wait_beats;
    reg immediate;
    immediate = 1'b0;
    @(posedge monitor_on);
    repeat (4) @(negedge core_clk);
    for (int r = 0; r < round_count; r++) begin
      control = rounds_mem[12 * r + 10];
      wait_beats = control[63:32];
      if (!immediate) begin
        while (credits == 0) @(negedge core_clk);
        if (wait_beats > 0) begin
          while (beats_accepted < wait_beats) @(negedge core_clk);

          // the header must find its index passed: let the beat cross the FIFO first
          repeat (40) @(negedge core_clk);
        end
      end
      send_round(r, immediate);
      immediate = 1'b0;
      if (control[16]) begin
        core_reset_mid_round(r);
        immediate = 1'b1;
      end
    end
    all_sent = 1'b1;
  end

  // core reset during round r, after its first result
  task automatic core_reset_mid_round(input integer r);
    integer first;
    begin
      first = rounds_mem[12 * r + 11];
      while (result_pointer <= first) @(negedge core_clk);
      repeat (rand_below(300)) @(negedge core_clk);
      #(0.05 + 0.9 * CORE_PERIOD * rand_below(1000) / 1000.0);
      core_rst_n = 1'b0;
      core_reset_active = 1'b1;
      core_reset_cycle = cycle;
      core_reset_time = $realtime;
      source_jump = 1'b1;
      settle_until = 1.0e9;
      $display("core reset at %0.3f ns in round %0d after %0d of its results", $realtime, r,
               result_pointer - first);
      #(RESET_LENGTH);
      @(negedge core_clk);
      #(CORE_PERIOD / 4.0);

      // everything in flight is dropped and both credits return
      head_round = r + 1;
      result_pointer = rounds_mem[12 * (r + 1) + 11];
      head_missed = 0;
      head_reinits = 0;
      credits = 2;
      core_rst_n = 1'b1;
      core_reset_active = 1'b0;
      last_progress = cycle;
      settle_until = $realtime + 100.0 * DUAL_PERIOD;

      // two synchronizer edges; the header is driven after the second and taken at the third
      @(negedge core_clk);
    end
  endtask

  // result monitor
  task automatic free_round;
    reg [63:0] control;
    integer first;
    integer count;
    begin
      if (head_round >= rounds_sent) begin
        fail($sformatf("res_free with no round outstanding (%0d freed, %0d sent)", head_round, rounds_sent));
      end else begin
        control = rounds_mem[12 * head_round + 10];
        first = rounds_mem[12 * head_round + 11];
        count = control[15:8];
        if (result_pointer != first + count)
          fail($sformatf("round %0d freed after %0d of its %0d results", head_round, result_pointer - first,
                          count));
        if (head_missed != control[0])
          fail($sformatf("round %0d: %0d sts_missed pulses, expected %0d", head_round, head_missed,
                          control[0]));
        if (head_reinits != control[3:1])
          fail($sformatf("round %0d: %0d sts_reinit pulses, expected %0d", head_round, head_reinits,
                          control[3:1]));
        head_round = head_round + 1;
        result_pointer = first + count;
        credits = credits + 1;
      end
      head_missed = 0;
      head_reinits = 0;
    end
  endtask

  task automatic check_result;
    reg [63:0] expected;
    reg [63:0] control;
    integer last;
    begin
      control = rounds_mem[12 * head_round + 10];
      last = rounds_mem[12 * head_round + 11] + control[15:8];
      if (head_round >= rounds_sent || result_pointer >= last) begin
        fail($sformatf("unexpected result tag %02x energy %0d outside round %0d's results", res_tag, res_energy,
                        head_round));
      end else begin
        expected = results_mem[result_pointer];
        if (res_tag != expected[37:32] || res_energy != expected[31:0])
          fail($sformatf("round %0d result %0d: expected tag %02x energy %0d, got tag %02x energy %0d",
                          head_round, result_pointer, expected[37:32], expected[31:0], res_tag, res_energy));
        result_pointer = result_pointer + 1;
      end

      // update length under load, first results of consecutive chains
      if (res_tag[3:0] == 4'd0) begin
        if (first_result_cycle >= 0 && head_round >= 2 && is_workload) begin
          if (chain_starts == 0 || cycle - first_result_cycle > interval_max)
            interval_max = cycle - first_result_cycle;
          if (chain_starts == 0 || cycle - first_result_cycle < interval_min)
            interval_min = cycle - first_result_cycle;
          chain_starts = chain_starts + 1;
        end
        first_result_cycle = cycle;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (monitor_on && core_rst_n === 1'b1 && !core_reset_active) begin
      if (res_free !== 1'b0 || res_valid !== 1'b0 || sts_missed !== 1'b0 || sts_reinit !== 1'b0 ||
          sts_strobe_err !== 1'b0)
        last_progress = cycle;
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
      if (res_free !== 1'b0 && res_free !== 1'b1) fail("res_free unknown");
      if (^{sts_missed, sts_reinit, sts_strobe_err} === 1'bx) fail("status pulse unknown");
      if (sts_missed === 1'b1) head_missed = head_missed + 1;
      if (sts_reinit === 1'b1) head_reinits = head_reinits + 1;
      if (sts_strobe_err === 1'b1) strobe_seen = strobe_seen + 1;
      if (res_free === 1'b1) free_round();
      if (res_valid === 1'b1) check_result();
    end
    if (core_reset_active && cycle - core_reset_cycle >= 2) begin
      if (res_valid !== 1'b0 || res_free !== 1'b0 || sts_missed !== 1'b0 || sts_reinit !== 1'b0 ||
          sts_strobe_err !== 1'b0)
        fail("partition output active during core reset");
    end
  end

  // end of test
  initial begin : finish
    integer mac_units;
    integer bound;
    @(posedge monitor_on);
    while (!(all_sent && head_round >= round_count)) @(negedge core_clk);
    repeat (400) @(negedge core_clk);
    if (result_pointer != result_count)
      fail($sformatf("%0d results checked, expected %0d", result_pointer, result_count));
    if (strobe_seen != strobe_expected)
      fail($sformatf("%0d sts_strobe_err pulses, expected %0d", strobe_seen, strobe_expected));
    if (credits != 2) fail($sformatf("%0d credits at the end, expected 2", credits));
    if (is_workload) begin
      if (chain_starts < 40) begin
        fail($sformatf("only %0d chain updates measured", chain_starts));
      end else begin
        // two MACs give at most 256 + 96 cycles, one MAC at least 384
        mac_units = interval_max < 384 ? 2 : 1;
        bound = 512 / mac_units + 96;
        $display("chain update %0d to %0d cycles over %0d intervals", interval_min, interval_max, chain_starts);
        $display("FIGURE chain_update_cycles %0d", interval_max);
        $display("FIGURE mac_units %0d", mac_units);
        if (interval_max > bound)
          fail($sformatf("chain update takes %0d cycles, more than %0d for %0d MAC units", interval_max,
                          bound, mac_units));
        if (mac_plusarg != 0 && mac_plusarg != mac_units)
          fail($sformatf("+mac_units=%0d but the update length shows %0d", mac_plusarg, mac_units));
      end
    end
    $display("%0d rounds, %0d results, %0d errors", head_round, result_pointer, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // the RX source follows the neighbour's rules for a switch
  initial begin
    src_dual = 1'b0;
    src_running = 1'b0;
    src_presenting = 1'b0;
    src_beat = 0;
    src_gap = 0;
    src_account = 1'b0;
    src_ready = 1'b0;
    switch_phase = 0;
    settle_until = 1.0e9;
    @(posedge monitor_on);
    src_dual = start_dual;
    src_running = 1'b1;
    settle_until = $realtime + 100.0 * DUAL_PERIOD;
  end

  // The source works on falling edges, so that nothing it drives or samples meets a rising edge of
  // the muxed clock in the same time step. The value of rx_tready at a falling edge is the one that
  // the next rising edge sees, because the partition changes it only on rising edges.
  always @(negedge smp_w) source_clock_edge(1'b0);
  always @(negedge smp_d) source_clock_edge(1'b1);

  task automatic source_clock_edge(input reg dual_edge);
    realtime period;
    realtime edge_time;
    begin
      if (dual_edge == src_dual && (src_running || src_account)) begin
        period = dual_edge ? DUAL_PERIOD : WIDE_PERIOD;
        edge_time = $realtime + period / 2.0;
        if (src_account) source_transfer(edge_time - period, period);
        src_account = 1'b0;

        // a switch: the source passes old edges E0 to E(last_old), then stops for up to 7.5 new periods
        if (src_running && switch_phase == 1 && edge_time > switch_time) begin
          old_edges = old_edges + 1;
          if (old_edges == 1) e0_time = edge_time;
          if (old_edges > last_old + 1) begin
            src_running = 1'b0;
            switch_phase = 2;
            fork
              begin
                #(7.5 * new_period * rand_below(1000) / 1000.0);
                src_dual = ~src_dual;
                src_running = 1'b1;
                new_start = $realtime;
                settle_until = new_start + 64.0 * new_period;
              end
            join_none
          end else if (old_edges > 4 && rx_tready === 1'b1) begin
            fail($sformatf("rx_tready high at old-clock edge E%0d of a switch", old_edges - 1));
          end
        end
        if (src_running) begin
          if (switch_phase == 2 && edge_time < e0_time + 5.0 * old_period + 14.0 * new_period - 0.05 &&
              rx_tready === 1'b1)
            fail("rx_tready high earlier than 14 new-clock periods after E5");
          if (switch_phase == 2 && edge_time > settle_until) switch_phase = 0;
          source_drive(edge_time, period);
          src_account = 1'b1;
          src_ready = rx_tready === 1'b1;
        end
      end
    end
  endtask

  task automatic source_transfer(input realtime edge_time, input realtime period);
    begin
      if (rx_tvalid && src_ready) begin
        if (smp_reset_active && edge_time > smp_reset_time + period)
          fail("RX beat accepted during smp reset");
        if (core_reset_active && edge_time > core_reset_time + period)
          fail("RX beat accepted during core reset");
        beats_accepted = beats_accepted + 1;
        src_beat = src_beat + 1;
        src_presenting = 1'b0;
        src_gap = rand_below(8) == 0 ? rand_below(6) : 0;
      end
    end
  endtask

  task automatic source_drive(input realtime edge_time, input realtime period);
    reg [191:0] beat;
    begin
      if (!src_presenting && source_jump && restart_beat >= 0) begin
        src_beat = restart_beat;
        beats_accepted = restart_beat;
        source_jump = 1'b0;
      end

      // ready checks for the coming edge
      if (smp_reset_active && edge_time > smp_reset_time + period && rx_tready !== 1'b0)
        fail("rx_tready not low during smp reset");
      if (core_reset_active && edge_time > core_reset_time + period && rx_tready !== 1'b0)
        fail("rx_tready not low during core reset");
      if (!smp_reset_active && !core_reset_active && switch_phase == 0 && edge_time > settle_until &&
          rx_tready !== 1'b1)
        fail("rx_tready low outside reset and switching");

      // next beat
      if (!src_presenting) begin
        if (src_gap > 0) begin
          src_gap = src_gap - 1;
        end else if (src_beat < beat_count && headers_ready >= rx_mem[src_beat][191:160] &&
                     !(source_jump && restart_beat >= 0)) begin
          beat = rx_mem[src_beat];
          src_presenting = 1'b1;
          if (beat[129]) smp_reset_mid_traffic();
          if (beat[130] && !smp_sel) start_switch(1'b1);
          if (beat[131] && smp_sel) start_switch(1'b0);
        end
      end
      if (src_presenting) begin
        beat = rx_mem[src_beat];
        rx_tvalid = 1'b1;
        rx_tdata = beat[127:0];
        rx_tuser = beat[128];
      end else begin
        rx_tvalid = 1'b0;
        rx_tuser = rand_below(2);
        rx_tdata = {rand_below(65536), rand_below(65536), rand_below(65536), rand_below(65536)};
      end
    end
  endtask

  task automatic smp_reset_mid_traffic;
    begin
      fork
        begin
          #(0.05 + 3.0 * rand_below(1000) / 1000.0);
          smp_rst_n = 1'b0;
          smp_reset_active = 1'b1;
          smp_reset_time = $realtime;
          settle_until = 1.0e9;
          $display("smp reset at %0.3f ns, %0d beats accepted", $realtime, beats_accepted);
          #(RESET_LENGTH);
          smp_rst_n = 1'b1;
          smp_reset_active = 1'b0;
          settle_until = $realtime + 100.0 * DUAL_PERIOD;
        end
      join_none
    end
  endtask

  task automatic start_switch(input reg to_dual);
    begin
      fork
        begin
          #(0.05 + 6.0 * rand_below(1000) / 1000.0);
          smp_sel = to_dual;
          switch_time = $realtime;
          old_period = to_dual ? WIDE_PERIOD : DUAL_PERIOD;
          new_period = to_dual ? DUAL_PERIOD : WIDE_PERIOD;
          old_edges = 0;
          last_old = 3 + rand_below(5);
          switch_phase = 1;
          settle_until = 1.0e9;
          $display("smp_sel to %0d at %0.3f ns, beat %0d %0s, source passes old edges E0 to E%0d", to_dual,
                   $realtime, src_beat, src_presenting ? "held" : "not yet offered", last_old);
        end
      join_none
    end
  endtask

endmodule
