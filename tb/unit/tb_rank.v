`timescale 1ns/1ps

module tb_rank;

  localparam real PERIOD = 1.017253;
  localparam real PROBE = 0.01;
  localparam integer TABLE_DELAY = 8;
  localparam integer WORST_DELAY = 72;
  localparam integer FIRST_DELAY = 102;
  localparam integer PASS_ONE = 128;
  localparam integer SWEEP = 32;
  localparam integer RESET_CYCLES = 64;
  localparam integer THRESHOLD_SETTLE = 40;
`ifdef FOUR_STATE
  localparam integer RANDOM_CYCLES = 30000;
`else
  localparam integer RANDOM_CYCLES = 320000;
`endif

  reg clk;
  reg rst_n;
  reg [7:0] res_valid;
  reg [47:0] res_tag;
  reg [255:0] res_energy;
  reg [31:0] alarm_threshold;
  reg [5:0] read_select;
  wire worst_valid;
  wire [4:0] worst_chain;
  wire [3:0] worst_term;
  wire [31:0] worst_energy;
  wire alarm_event;
  wire [31:0] read_data;

  rank dut (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_energy(res_energy),
    .alarm_threshold(alarm_threshold),
    .worst_valid(worst_valid),
    .worst_chain(worst_chain),
    .worst_term(worst_term),
    .worst_energy(worst_energy),
    .alarm_event(alarm_event),
    .read_select(read_select),
    .read_data(read_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  integer seed;
  integer errors;
  integer cycle;
  reg checking;

  function integer below;
    input integer limit;
    begin
      below = $unsigned($random(seed)) % limit;
    end
  endfunction

  function [31:0] random_word;
    input integer unused;
    begin
      random_word = $random(seed);
    end
  endfunction

  // the unit registers its reset once, so rst_n is driven one cycle ahead of the window from
  // reset_from to reset_to, in which the unit's registers are held in reset
  integer reset_from;
  integer reset_to;
  integer release_cycle;

  // bursts in flight, one a partition
  reg [7:0] sending;
  reg [31:0] burst_energy [0:127];
  integer burst_gap [0:127];
  integer burst_chain [0:7];
  integer burst_term [0:7];
  integer burst_next [0:7];
  integer burst_first [0:7];
  integer burst_spacing [0:7];
  integer last_end [0:7];
  integer idle_until [0:7];

  // entries between the port and the table
  reg [7:0] pending;
  integer pending_cycle [0:7];
  integer pending_chain [0:7];
  reg [3:0] pending_term [0:7];
  reg [31:0] pending_energy [0:7];
  integer pending_last [0:7];
  integer pending_spacing [0:7];
  integer pending_ties [0:7];

  // reference table, with the entry that each chain held before its last write
  reg ref_valid [0:31];
  reg [3:0] ref_term [0:31];
  reg [31:0] ref_energy [0:31];
  reg old_valid [0:31];
  reg [3:0] old_term [0:31];
  reg [31:0] old_energy [0:31];
  integer old_until [0:31];

  // sweep timing learned from the first publish and the first alarm
  integer publish_phase;
  integer alarm_delay;
  reg last_worst_valid;
  reg [4:0] last_worst_chain;
  reg [3:0] last_worst_term;
  reg [31:0] last_worst_energy;
  reg history_valid [0:63];
  reg [31:0] history_energy [0:63];
  reg [31:0] history_threshold [0:63];
  integer threshold_changed;

  // one burst watched until WORST shows it
  reg watch_on;
  integer watch_chain;
  reg [3:0] watch_term;
  reg [31:0] watch_energy;
  integer watch_first;
  integer watch_last;
  integer watch_spacing;
  integer reflect_last_max;
  integer reflect_first_max;

  // checks made
  integer reads_checked;
  integer entries_checked;
  integer term_ties;
  integer single_spacing;
  integer double_spacing;
  integer worst_checked;
  integer worst_exact;
  integer worst_ties;
  integer worst_empty;
  integer phase_checked;
  integer alarms_seen;
  integer alarms_equal;
  integer alarms_quiet;
  integer reflections;
  integer resets_checked;
  integer bursts_after_reset;
  integer random_sweeps;
  reg in_random;
  integer directed_done;

  task fail;
    input [8*80-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("ERROR cycle %0d: %0s", cycle, what);
    end
  endtask

  // burst energies by pattern
  reg [31:0] given_energy [0:15];
  reg [31:0] special [0:5];

  task fill_energies;
    input integer part;
    input integer mode;
    integer term;
    integer first_tie;
    integer second_tie;
    reg [31:0] value;
    begin
      value = random_word(0);
      first_tie = below(15);
      second_tie = first_tie + 1 + below(15 - first_tie);
      for (term = 0; term < 16; term = term + 1) begin
        case (mode)
          0: burst_energy[16 * part + term] = random_word(0);
          1: burst_energy[16 * part + term] = below(4);
          2: burst_energy[16 * part + term] = value;
          3: burst_energy[16 * part + term] = term == 0 ? value | 32'h8000_0000 : random_word(0) & 32'h7FFF_FFFF;
          4: burst_energy[16 * part + term] = term == 15 ? value | 32'h8000_0000 : random_word(0) & 32'h7FFF_FFFF;
          5: burst_energy[16 * part + term] = term == first_tie || term == second_tie ? value | 32'h8000_0000 :
                                              random_word(0) & 32'h7FFF_FFFF;
          6: burst_energy[16 * part + term] = special[below(6)];
          7: burst_energy[16 * part + term] = (value >> 5) + term;
          8: burst_energy[16 * part + term] = (value >> 5) + 15 - term;
          9: burst_energy[16 * part + term] = 32'hFFFF_FFF0 | below(16);
          default: burst_energy[16 * part + term] = given_energy[term];
        endcase
      end
    end
  endtask

  task given_peak;
    input integer term;
    input [31:0] peak;
    integer level;
    begin
      for (level = 0; level < 16; level = level + 1)
        given_energy[level] = level == term ? peak : peak - 1 - level;
    end
  endtask

  // Spacing 0 is the sequencer's, one result every second cycle. Spacing 1 is back to back and 2 has
  // random gaps. The burst is filled in by the cycle process, so that verilator does not copy that work
  // into every call below.
  reg [7:0] requested;
  integer request_chain [0:7];
  integer request_first [0:7];
  integer request_spacing [0:7];
  integer request_mode [0:7];

  task start_burst;
    input integer part;
    input integer chain;
    input integer first;
    input integer spacing;
    input integer mode;
    begin
      if (first <= cycle)
        fail("bench: burst started in the past");
      requested[part] = 1'b1;
      request_chain[part] = chain;
      request_first[part] = first;
      request_spacing[part] = spacing;
      request_mode[part] = mode;
    end
  endtask

  task take_request;
    input integer part;
    integer chain;
    integer first;
    integer spacing;
    integer term;
    integer span;
    begin
      requested[part] = 1'b0;
      chain = request_chain[part];
      first = request_first[part];
      spacing = request_spacing[part];
      fill_energies(part, request_mode[part]);
      span = 0;
      burst_gap[16 * part] = 0;
      for (term = 1; term < 16; term = term + 1) begin
        burst_gap[16 * part + term] = spacing == 0 ? 2 : spacing == 1 ? 1 : 1 + below(4);
        span = span + burst_gap[16 * part + term];
      end
      if (sending[part])
        fail("bench: burst started over another");
      if (first + span < last_end[part] + PASS_ONE && !(first > reset_to && last_end[part] <= reset_to))
        fail("bench: bursts closer than a pass 1");
      sending[part] = 1'b1;
      burst_chain[part] = chain;
      burst_term[part] = 0;
      burst_next[part] = first;
      burst_first[part] = first;
      burst_spacing[part] = spacing;
    end
  endtask

  // the earliest first result that keeps a burst of this spacing a pass 1 after the last
  function integer earliest;
    input integer part;
    input integer spacing;
    integer span;
    begin
      span = spacing == 0 ? 30 : 15;
      earliest = last_end[part] + PASS_ONE - span;
      if (earliest <= cycle)
        earliest = cycle + 1;
    end
  endfunction

  task clear_reference;
    integer chain;
    integer part;
    begin
      for (chain = 0; chain < 32; chain = chain + 1) begin
        ref_valid[chain] = 1'b0;
        old_valid[chain] = 1'b0;
        old_until[chain] = 0;
      end
      for (part = 0; part < 8; part = part + 1) begin
        last_end[part] = -1000000;
        idle_until[part] = cycle;
        if (burst_first[part] <= reset_to)
          sending[part] = 1'b0;
      end
      pending = 8'd0;
      watch_on = 1'b0;
    end
  endtask

  // inputs of this cycle: the next result of each burst, otherwise junk beside a low valid
  task drive;
    integer part;
    integer term;
    integer best;
    integer ties;
    reg [31:0] junk;
    begin
      for (part = 0; part < 8; part = part + 1) begin
        junk = random_word(0);
        res_tag[6 * part +: 6] = junk[5:0];
        res_energy[32 * part +: 32] = random_word(0);
        res_valid[part] = 1'b0;
        if (cycle >= reset_from && cycle <= reset_to && !(sending[part] && burst_next[part] == cycle))
          res_valid[part] = junk[6];
        if (sending[part] && burst_next[part] == cycle) begin
          term = burst_term[part];
          res_valid[part] = 1'b1;
          res_tag[6 * part +: 6] = {burst_chain[part][1:0], term[3:0]};
          res_energy[32 * part +: 32] = burst_energy[16 * part + term];
          if (term == 15) begin
            best = 0;
            ties = 1;
            for (term = 1; term < 16; term = term + 1) begin
              if (burst_energy[16 * part + term] > burst_energy[16 * part + best]) begin
                best = term;
                ties = 1;
              end else if (burst_energy[16 * part + term] == burst_energy[16 * part + best]) begin
                ties = ties + 1;
              end
            end
            sending[part] = 1'b0;
            last_end[part] = cycle;
            pending[part] = 1'b1;
            pending_cycle[part] = cycle + TABLE_DELAY;
            pending_chain[part] = 4 * part + burst_chain[part];
            pending_term[part] = best[3:0];
            pending_energy[part] = burst_energy[16 * part + best];
            pending_last[part] = cycle;
            pending_spacing[part] = burst_spacing[part];
            pending_ties[part] = ties;
          end else begin
            burst_term[part] = term + 1;
            burst_next[part] = cycle + burst_gap[16 * part + term + 1];
          end
        end
      end
    end
  endtask

  // entries that reach the table in this cycle
  task write_table;
    integer part;
    integer chain;
    begin
      for (part = 0; part < 8; part = part + 1) begin
        if (pending[part] && pending_cycle[part] == cycle) begin
          pending[part] = 1'b0;
          chain = pending_chain[part];
          if (!ref_valid[chain] || ref_term[chain] != pending_term[part] || ref_energy[chain] != pending_energy[part]) begin
            entries_checked = entries_checked + 1;
            if (pending_ties[part] > 1)
              term_ties = term_ties + 1;
            if (pending_spacing[part] == 1)
              single_spacing = single_spacing + 1;
            if (pending_spacing[part] == 0)
              double_spacing = double_spacing + 1;
          end
          old_valid[chain] = ref_valid[chain];
          old_term[chain] = ref_term[chain];
          old_energy[chain] = ref_energy[chain];
          old_until[chain] = pending_last[part] + WORST_DELAY;
          ref_valid[chain] = 1'b1;
          ref_term[chain] = pending_term[part];
          ref_energy[chain] = pending_energy[part];
        end
      end
    end
  endtask

  // every CHAIN_WORST and CHAIN_ENERGY word through the read port
  task check_reads;
    integer select;
    reg [31:0] expected;
    begin
      for (select = 0; select < 64; select = select + 1) begin
        read_select = select[5:0];
        #(PROBE);
        if (!ref_valid[select % 32])
          expected = 32'd0;
        else if (select >= 32)
          expected = ref_energy[select % 32];
        else
          expected = {1'b1, 27'd0, ref_term[select % 32]};
        reads_checked = reads_checked + 1;
        if (read_data !== expected) begin
          fail("read port differs from the reference entry");
          if (errors <= 30)
            $display("  %0s[%0d] read %h, expected %h", select >= 32 ? "CHAIN_ENERGY" : "CHAIN_WORST",
                     select % 32, read_data, expected);
        end
      end
    end
  endtask

  // Each chain takes part in WORST with its entry, or with the one before until the limit after the
  // new burst's last result. WORST must be the sweep result over some such choice.
  function admits_empty;
    input integer chain;
    begin
      admits_empty = !ref_valid[chain] || (cycle < old_until[chain] && !old_valid[chain]);
    end
  endfunction

  function admits;
    input integer chain;
    input [3:0] term;
    input [31:0] energy;
    begin
      admits = (ref_valid[chain] && ref_term[chain] == term && ref_energy[chain] == energy) ||
               (cycle < old_until[chain] && old_valid[chain] && old_term[chain] == term && old_energy[chain] == energy);
    end
  endfunction

  function beaten;
    input integer chain;
    input integer winner;
    input [31:0] energy;
    begin
      beaten = !ref_valid[chain] || ref_energy[chain] < energy || (ref_energy[chain] == energy && chain > winner);
      if (cycle < old_until[chain])
        beaten = beaten || !old_valid[chain] || old_energy[chain] < energy ||
                 (old_energy[chain] == energy && chain > winner);
    end
  endfunction

  task check_worst;
    integer chain;
    integer winner;
    reg settled;
    integer equal;
    begin
      winner = {27'd0, worst_chain};
      settled = 1'b1;
      equal = 0;
      for (chain = 0; chain < 32; chain = chain + 1) begin
        if (cycle < old_until[chain])
          settled = 1'b0;
        if (ref_valid[chain] && ref_energy[chain] === worst_energy)
          equal = equal + 1;
      end
      worst_checked = worst_checked + 1;
      if (worst_valid === 1'b0) begin
        worst_empty = worst_empty + 1;
        if (worst_chain !== 5'd0 || worst_term !== 4'd0 || worst_energy !== 32'd0)
          fail("WORST invalid but not zero");
        for (chain = 0; chain < 32; chain = chain + 1)
          if (!admits_empty(chain)) begin
            fail("WORST invalid with an entry past its limit");
            chain = 32;
          end
      end else if (worst_valid === 1'b1) begin
        if (^{worst_chain, worst_term, worst_energy} === 1'bx)
          fail("WORST unknown");
        else if (!admits(winner, worst_term, worst_energy)) begin
          fail("WORST shows no entry that its chain may show");
          if (errors <= 30)
            $display("  WORST g %0d term %0d energy %h, entry %b %0d %h", worst_chain, worst_term, worst_energy,
                     ref_valid[worst_chain], ref_term[worst_chain], ref_energy[worst_chain]);
        end else
          for (chain = 0; chain < 32; chain = chain + 1)
            if (chain != winner && !beaten(chain, winner, worst_energy)) begin
              fail("WORST below another chain's entry or loses its tie");
              if (errors <= 30)
                $display("  WORST g %0d term %0d energy %h, g %0d holds %0d %h", worst_chain, worst_term,
                         worst_energy, chain, ref_term[chain], ref_energy[chain]);
              chain = 32;
            end
        if (settled)
          worst_exact = worst_exact + 1;
        if (equal > 1)
          worst_ties = worst_ties + 1;
      end else begin
        fail("worst_valid unknown");
      end

      // the published value changes only at the end of a sweep, at a fixed phase after reset
      if (cycle != release_cycle &&
          {last_worst_valid, last_worst_chain, last_worst_term, last_worst_energy} !==
          {worst_valid, worst_chain, worst_term, worst_energy}) begin
        if (publish_phase < 0) begin
          publish_phase = (cycle - release_cycle) % SWEEP;
          $display("WORST first changes %0d cycles after reset", cycle - release_cycle);
        end else begin
          phase_checked = phase_checked + 1;
          if ((cycle - release_cycle) % SWEEP != publish_phase)
            fail("WORST changed out of its sweep phase");
        end
      end
      if (in_random && publish_phase >= 0 && (cycle - release_cycle) % SWEEP == publish_phase)
        random_sweeps = random_sweeps + 1;
      last_worst_valid = worst_valid;
      last_worst_chain = worst_chain;
      last_worst_term = worst_term;
      last_worst_energy = worst_energy;

      if (watch_on && worst_valid === 1'b1 && winner == watch_chain && worst_term == watch_term &&
          worst_energy == watch_energy) begin
        watch_on = 1'b0;
        reflections = reflections + 1;
        if (cycle - watch_last > reflect_last_max)
          reflect_last_max = cycle - watch_last;
        if (watch_spacing == 0 && cycle - watch_first > reflect_first_max)
          reflect_first_max = cycle - watch_first;
        if (cycle - watch_last > WORST_DELAY)
          fail("burst reflected in WORST later than its limit after the last result");
        if (watch_spacing == 0 && cycle - watch_first > FIRST_DELAY)
          fail("burst reflected in WORST later than its limit after the first result");
      end
    end
  endtask

  // one alarm a sweep whose published energy is at or above the threshold
  task check_alarm;
    integer publish;
    reg expected;
    begin
      history_valid[cycle % 64] = worst_valid;
      history_energy[cycle % 64] = worst_energy;
      history_threshold[cycle % 64] = alarm_threshold;
      if (alarm_event !== 1'b0 && alarm_event !== 1'b1) begin
        fail("alarm_event unknown");
      end else if (alarm_delay < 0) begin
        if (alarm_event) begin
          if (publish_phase < 0) begin
            fail("alarm before any sweep published");
          end else begin
            alarm_delay = (cycle - release_cycle - publish_phase + SWEEP) % SWEEP;
            $display("alarm_event follows the publish by %0d cycles", alarm_delay);
            publish = cycle - alarm_delay;
            if (alarm_delay > 4 || !history_valid[publish % 64] || history_energy[publish % 64] < alarm_threshold)
              fail("first alarm belongs to no sweep at or above the threshold");
          end
        end
      end else if (threshold_changed <= cycle - alarm_delay - THRESHOLD_SETTLE) begin
        publish = cycle - alarm_delay;
        expected = publish >= release_cycle && (publish - release_cycle) % SWEEP == publish_phase &&
                   history_valid[publish % 64] && history_energy[publish % 64] >= history_threshold[publish % 64];
        if (alarm_event != expected) begin
          fail(expected ? "no alarm at a sweep at or above the threshold" : "alarm without a sweep at or above the threshold");
          if (errors <= 30)
            $display("  published %b %h, threshold %h", history_valid[publish % 64], history_energy[publish % 64],
                     history_threshold[publish % 64]);
        end else if (expected) begin
          alarms_seen = alarms_seen + 1;
          if (history_energy[publish % 64] == history_threshold[publish % 64])
            alarms_equal = alarms_equal + 1;
        end else if (publish >= release_cycle && (publish - release_cycle) % SWEEP == publish_phase) begin
          alarms_quiet = alarms_quiet + 1;
        end
      end
    end
  endtask

  // one core cycle, checked against the reference
  event cycle_done;
  integer part_taken;

  // the bound is a variable so that verilator does not unroll the loop with its inlined tasks
  integer parts;

  always @(posedge clk) begin
    #(PROBE);
    cycle = cycle + 1;
    if (cycle > reset_from && cycle <= reset_to + 1) begin
      clear_reference;
      release_cycle = cycle;
      checking = 1'b1;
    end
    rst_n = !(cycle + 1 >= reset_from && cycle + 1 <= reset_to);
    for (part_taken = 0; part_taken < parts; part_taken = part_taken + 1)
      if (requested[part_taken])
        take_request(part_taken);
    drive;
    if (checking) begin
      write_table;
      check_reads;
      check_worst;
      check_alarm;
    end
    -> cycle_done;
  end

  // the test below acts between cycles
  task step;
    begin
      @(cycle_done);
    end
  endtask

  task run;
    input integer cycles;
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1)
        step;
    end
  endtask

  // rst_n low from cycle from on, for length cycles
  task reset_pulse;
    input integer from;
    input integer length;
    begin
      reset_from = from + 1;
      reset_to = from + length;
    end
  endtask

  task set_threshold;
    input [31:0] value;
    begin
      alarm_threshold = value;
      threshold_changed = cycle;
    end
  endtask

  task expect_worst;
    input integer chain;
    input [3:0] term;
    input [31:0] energy;
    begin
      if (worst_valid !== 1'b1 || worst_chain !== chain[4:0] || worst_term !== term || worst_energy !== energy) begin
        fail("WORST is not the expected entry");
        if (errors <= 30)
          $display("  WORST %b g %0d term %0d energy %h, expected g %0d term %0d energy %h", worst_valid,
                   worst_chain, worst_term, worst_energy, chain, term, energy);
      end
    end
  endtask

  task wait_idle;
    reg busy;
    begin
      busy = 1'b1;
      while (busy) begin
        busy = |{requested, sending, pending};
        step;
      end
    end
  endtask

  // one-cycle reset with all eight partitions in a burst or frame, then bursts from the next cycle on
  task reset_case;
    input integer spacing;
    input integer offset;
    integer base;
    integer part;
    integer first;
    begin
      wait_idle;
      run(PASS_ONE);
      base = cycle + 2;
      for (part = 0; part < 8; part = part + 1)
        start_burst(part, below(4), base + 3 * part, spacing, below(10));
      reset_pulse(base + offset, 1);
      while (cycle < reset_to)
        step;
      sending = 8'd0;
      resets_checked = resets_checked + 1;
      for (part = 0; part < 8; part = part + 1) begin
        first = part == 0 ? cycle + 1 : cycle + 1 + below(40);
        start_burst(part, below(4), first, spacing, below(10));
        bursts_after_reset = bursts_after_reset + 1;
      end
      wait_idle;
      run(WORST_DELAY);
    end
  endtask

  integer round;
  integer part;
  integer chain;
  integer offset;
  integer spacing;
  integer level;
  integer epoch;
  reg [31:0] energy;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    release_cycle = 0;
    publish_phase = -1;
    alarm_delay = -1;
    threshold_changed = 0;
    reads_checked = 0;
    entries_checked = 0;
    term_ties = 0;
    single_spacing = 0;
    double_spacing = 0;
    worst_checked = 0;
    worst_exact = 0;
    worst_ties = 0;
    worst_empty = 0;
    phase_checked = 0;
    alarms_seen = 0;
    alarms_equal = 0;
    alarms_quiet = 0;
    reflections = 0;
    reflect_last_max = 0;
    reflect_first_max = 0;
    resets_checked = 0;
    bursts_after_reset = 0;
    random_sweeps = 0;
    directed_done = 0;
    in_random = 1'b0;
    watch_on = 1'b0;
    sending = 8'd0;
    requested = 8'd0;
    parts = 8;
    pending = 8'd0;
    reset_from = -10;
    reset_to = -10;
    for (part = 0; part < 8; part = part + 1)
      burst_first[part] = 0;
    rst_n = 1'b0;
    res_valid = 8'd0;
    res_tag = 48'd0;
    res_energy = 256'd0;
    read_select = 6'd0;
    alarm_threshold = 32'hFFFF_FFFF;
    special[0] = 32'd0;
    special[1] = 32'd1;
    special[2] = 32'h7FFF_FFFF;
    special[3] = 32'h8000_0000;
    special[4] = 32'hFFFF_FFFE;
    special[5] = 32'hFFFF_FFFF;
    clear_reference;

    // reset at its minimum length with junk results, then an empty table
    reset_pulse(1, RESET_CYCLES);
    run(RESET_CYCLES + 4 * SWEEP);
    set_threshold(32'd0);
    run(4 * SWEEP);
    if (worst_empty < 4 * SWEEP)
      fail("WORST not checked empty after reset");
    set_threshold(32'hFFFF_FFFF);

    // first burst, sweep phase and alarm delay
    start_burst(0, 1, cycle + 1, 0, 0);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(1, ref_term[1], ref_energy[1]);
    set_threshold(ref_energy[1]);
    run(4 * SWEEP);
    if (alarm_delay < 0)
      fail("no alarm at a published energy equal to the threshold");
    directed_done = directed_done + 1;

    // tie and order patterns within a burst, all partitions at once, each spacing
    for (round = 0; round < 33; round = round + 1) begin
      wait_idle;
      run(PASS_ONE);
      for (part = 0; part < 8; part = part + 1)
        start_burst(part, below(4), cycle + 1 + (round % 2) * part, round % 3, (round + part) % 10);
    end
    wait_idle;
    run(WORST_DELAY);
    directed_done = directed_done + 1;

    // equal energies in several chains, the lowest g wins
    reset_pulse(cycle + 1, RESET_CYCLES);
    run(RESET_CYCLES + 2);
    energy = 32'hC000_0000 | random_word(0);
    given_peak(6, energy);
    start_burst(2, 1, cycle + 1, 0, 10);
    start_burst(5, 0, cycle + 1, 0, 10);
    start_burst(7, 2, cycle + 1, 0, 10);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(9, 4'd6, energy);
    start_burst(1, 0, earliest(1, 1), 1, 10);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(4, 4'd6, energy);
    given_energy[0] = energy;
    start_burst(0, 3, earliest(0, 0), 0, 10);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(3, 4'd0, energy);
    set_threshold(energy);
    run(4 * SWEEP);
    set_threshold(energy + 1);
    run(4 * SWEEP);
    set_threshold(energy - 1);
    run(4 * SWEEP);
    given_peak(9, energy - 1);
    start_burst(0, 3, earliest(0, 0), 0, 10);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(4, 4'd6, energy);
    given_peak(2, energy);
    start_burst(0, 0, earliest(0, 2), 2, 10);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(0, 4'd2, energy);
    given_peak(15, energy - 7);
    start_burst(1, 0, earliest(1, 0), 0, 10);
    wait_idle;
    run(WORST_DELAY);
    expect_worst(0, 4'd2, energy);
    set_threshold(32'hFFFF_FFFF);
    directed_done = directed_done + 1;

    // a new maximum at term 0, written at every phase of the sweep
    reset_pulse(cycle + 1, 1);
    run(2);
    for (round = 0; round < 4 * SWEEP; round = round + 1) begin
      spacing = round < 3 * SWEEP ? 0 : 1;
      part = round % 3 == 0 ? 0 : round % 3 == 1 ? 7 : 3;
      chain = part == 0 ? 0 : part == 7 ? 3 : 1;
      wait_idle;
      run(PASS_ONE);
      while ((cycle + 1 - release_cycle) % SWEEP != round % SWEEP)
        step;
      energy = 32'h4000_0000 + 16 * round;
      given_peak(0, energy);
      start_burst(part, chain, cycle + 1, spacing, 10);
      watch_on = 1'b1;
      watch_chain = 4 * part + chain;
      watch_term = 4'd0;
      watch_energy = energy;
      watch_first = cycle + 1;
      watch_last = cycle + 1 + (spacing == 0 ? 30 : 15);
      watch_spacing = spacing;
      run(FIRST_DELAY + 2);
      if (watch_on)
        fail("burst never reflected in WORST");
      watch_on = 1'b0;
    end
    directed_done = directed_done + 1;

    // a one-cycle reset at every cycle of the bursts and of their frames to the table
    for (spacing = 0; spacing < 2; spacing = spacing + 1)
      for (offset = -1; offset < (spacing == 0 ? 30 : 15) + 21 + 12; offset = offset + 1)
        reset_case(spacing, offset);
    directed_done = directed_done + 1;

    // random traffic on all partitions with threshold changes and rare resets, in four energy mixes
    // (every pattern, no saturated values, values 0 to 3 only, uniform words)
    in_random = 1'b1;
    for (round = 0; round < RANDOM_CYCLES; round = round + 1) begin
      epoch = 4 * round / RANDOM_CYCLES;
      for (part = 0; part < 8; part = part + 1)
        if (!sending[part] && !requested[part] && cycle >= idle_until[part]) begin
          spacing = below(4) == 0 ? below(3) : 0;
          level = below(10);
          if (epoch == 1 && (level == 6 || level == 9))
            level = 0;
          if (epoch == 2)
            level = 1;
          if (epoch == 3)
            level = 0;
          offset = earliest(part, spacing) + below(8);
          start_burst(part, below(4), offset, spacing, level);
          idle_until[part] = offset + 40 + below(200);
        end
      if (round % 3000 == 1500) begin
        level = below(6);
        set_threshold(level == 0 ? worst_energy : level == 1 ? worst_energy + 1 : level == 2 ? worst_energy - 1 :
                      level == 3 ? random_word(0) : level == 4 ? 32'd0 : 32'hFFFF_FFFF);
      end
      if (below(20000) == 0 && reset_to < cycle)
        reset_pulse(cycle + 1, below(4) == 0 ? RESET_CYCLES : 1);
      step;
    end
    in_random = 1'b0;
    wait_idle;
    run(WORST_DELAY + SWEEP);
    directed_done = directed_done + 1;

    $display("reads %0d, entries %0d (term ties %0d, back to back %0d, every second cycle %0d)",
             reads_checked, entries_checked, term_ties, single_spacing, double_spacing);
    $display("WORST checks %0d (settled %0d, chain ties %0d, empty %0d, phase %0d)", worst_checked, worst_exact,
             worst_ties, worst_empty, phase_checked);
    $display("alarms %0d (at equal %0d), sweeps without alarm %0d", alarms_seen, alarms_equal, alarms_quiet);
    $display("reflections %0d, latest %0d after the last result, %0d after the first", reflections,
             reflect_last_max, reflect_first_max);
    $display("resets %0d, bursts after reset %0d, random sweeps %0d", resets_checked, bursts_after_reset,
             random_sweeps);
    if (directed_done != 6 || reads_checked < 1000000 || entries_checked < 2000 || term_ties < 100 ||
        single_spacing < 200 || double_spacing < 200 || worst_exact < 10000 || worst_ties < 100 ||
        worst_empty < 100 || phase_checked < 100 || alarms_seen < 100 || alarms_equal < 4 ||
        alarms_quiet < 100 || reflections != 4 * SWEEP || resets_checked < 100 ||
        bursts_after_reset < 800 || random_sweeps < 900) begin
      fail("a check did not run often enough");
    end
    if (errors != 0) begin
      $display("FAIL tb_rank: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_rank");
    $finish;
  end

endmodule
