`timescale 1ns/1fs

module tb_stream_ingress;

  localparam real PERIOD_W    = 2.034505;
  localparam real PERIOD_D    = 2.712674;
  localparam real PERIOD_CORE = 1.017253;
  localparam integer QUEUE    = 4096;

  reg          clk_w;
  reg          clk_d;
  reg          core_clk;
  reg          sel;
  reg          core_rst_n;
  reg          smp_rst_n;
  wire         smp_clk;
  wire         switching;
  reg  [127:0] tdata;
  reg          tvalid;
  reg          tuser;
  wire         tready;
  wire         beat_valid;
  wire [127:0] beat_data;
  wire [15:0]  beat_index;
  wire         aligned;
  wire [15:0]  next_index;
  wire         strobe_err;

  integer      seed;
  integer      errors;
  integer      density;
  reg  [15:0]  source_index;
  integer      source_serial;
  reg          rephase;
  integer      phase_start;
  integer      bad_strobe_rate;
  reg  [128:0] queue [0:QUEUE-1];
  real         accept_time [0:QUEUE-1];
  real         latency;
  real         max_latency;
  integer      queue_head;
  integer      queue_tail;
  reg          model_aligned;
  reg  [15:0]  model_index;
  reg  [128:0] expected;
  reg          genuine;
  integer      accepted;
  integer      delivered;
  integer      discarded;
  integer      flushed;
  integer      strobe_errors;
  integer      alignments;
  reg          previous_switching;
  reg          source_tready;
  reg          previous_side_rst_n;
  integer      tready_low_in_reset;
  integer      tready_low_switching;
  integer      first_cycle_accepts;

  clk_mux_smp u_mux (
    .clk_w     (clk_w),
    .clk_d     (clk_d),
    .sel       (sel),
    .arst_n    (smp_rst_n),
    .clk_out   (smp_clk),
    .switching (switching)
  );

  stream_ingress dut (
    .smp_clk    (smp_clk),
    .switching  (switching),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .test_mode  (1'b0),
    .tdata      (tdata),
    .tvalid     (tvalid),
    .tready     (tready),
    .tuser      (tuser),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .aligned    (aligned),
    .next_index (next_index),
    .strobe_err (strobe_err)
  );

  function integer below;
    input integer limit;
    begin
      below = $unsigned($random(seed)) % limit;
    end
  endfunction

  // clocks
  initial begin
    clk_w = 1'b0;
    #(0.37);
    forever begin
      #(PERIOD_W / 2.0);
      clk_w = !clk_w;
    end
  end

  initial begin
    clk_d = 1'b0;
    #(1.29);
    forever begin
      #(PERIOD_D / 2.0);
      clk_d = !clk_d;
    end
  end

  initial begin
    core_clk = 1'b0;
    #(0.11);
    forever begin
      #(PERIOD_CORE / 2.0);
      core_clk = !core_clk;
    end
  end

  // source: holds each beat until accepted, index strobe at source index 0
  always @(posedge smp_clk) begin
    if (tvalid && tready) begin
      queue[queue_tail % QUEUE] = {tuser, tdata};
      accept_time[queue_tail % QUEUE] = $realtime;
      queue_tail = queue_tail + 1;
      accepted = accepted + 1;
      if (!core_rst_n || !smp_rst_n) begin
        $display("ERROR %0t: beat accepted in reset", $realtime);
        errors = errors + 1;
      end
      if (!source_tready) begin
        first_cycle_accepts = first_cycle_accepts + 1;
      end
    end
    source_tready = tready;
    if (!tvalid || tready) begin
      if (below(100) < density) begin
        if (rephase) begin
          phase_start = 65535 - below(100);
          source_index = phase_start[15:0];
          rephase = 1'b0;
        end
        tvalid <= 1'b1;
        tdata  <= {source_serial[31:0], 16'h5a00, source_index, $random(seed), $random(seed)};
        tuser  <= source_index == 16'd0 || below(1000) < bad_strobe_rate;
        source_index = source_index + 16'd1;
        source_serial = source_serial + 1;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

  // tready: low in reset and while switching, high otherwise
  always @(posedge smp_clk) begin
    if (tready && (previous_switching || !previous_side_rst_n || !core_rst_n || !smp_rst_n)) begin
      $display("ERROR %0t: tready high after switching %0d, side reset %0d, in reset %0d", $realtime,
               previous_switching, !previous_side_rst_n, !core_rst_n || !smp_rst_n);
      errors = errors + 1;
    end
    if (!tready && !previous_switching && previous_side_rst_n && dut.smp_side_rst_n) begin
      $display("ERROR %0t: tready low without cause", $realtime);
      errors = errors + 1;
    end
    if (!tready && (!core_rst_n || !smp_rst_n)) begin
      tready_low_in_reset = tready_low_in_reset + 1;
    end
    if (!tready && previous_switching) begin
      tready_low_switching = tready_low_switching + 1;
    end
    previous_switching  = switching;
    previous_side_rst_n = dut.smp_side_rst_n;
  end

  // core side against the index rules
  always @(posedge core_clk) begin
    if (strobe_err && !beat_valid) begin
      $display("ERROR %0t: strobe_err without a beat", $realtime);
      errors = errors + 1;
    end
    if (beat_valid) begin
      while (!model_aligned && queue_head < queue_tail && !queue[queue_head % QUEUE][128]) begin
        queue_head = queue_head + 1;
        discarded = discarded + 1;
      end
      if (queue_head >= queue_tail) begin
        $display("ERROR %0t: beat %h with no beat accepted", $realtime, beat_data);
        errors = errors + 1;
      end else begin
        expected = queue[queue_head % QUEUE];
        latency = $realtime - accept_time[queue_head % QUEUE];
        if (latency > max_latency) begin
          max_latency = latency;
        end
        queue_head = queue_head + 1;
        if (!model_aligned) begin
          model_aligned = 1'b1;
          model_index = 16'd0;
          alignments = alignments + 1;
          genuine = expected[79:64] == 16'd0;
          if (strobe_err) begin
            $display("ERROR %0t: strobe_err on the aligning beat", $realtime);
            errors = errors + 1;
          end
        end else if (strobe_err != (expected[128] && model_index != 16'd0)) begin
          $display("ERROR %0t: strobe_err %0d, strobe %0d at index %0d", $realtime, strobe_err, expected[128],
                   model_index);
          errors = errors + 1;
        end
        if (beat_data != expected[127:0] || beat_index != model_index) begin
          $display("ERROR %0t: beat %h index %0d, expected %h index %0d", $realtime, beat_data, beat_index,
                   expected[127:0], model_index);
          errors = errors + 1;
        end
        if (genuine && beat_index != expected[79:64]) begin
          $display("ERROR %0t: index %0d for source index %0d", $realtime, beat_index, expected[79:64]);
          errors = errors + 1;
        end
        if (strobe_err) begin
          strobe_errors = strobe_errors + 1;
        end
        model_index = model_index + 16'd1;
        delivered = delivered + 1;
      end
    end
    if (aligned != model_aligned || (model_aligned && next_index != model_index)) begin
      $display("ERROR %0t: aligned %0d next_index %0d, expected %0d and %0d", $realtime, aligned, next_index,
               model_aligned, model_index);
      errors = errors + 1;
    end

    // a core-side reset flushes the fifo and loses the alignment
    if (!dut.core_side_rst_n) begin
      flushed = flushed + queue_tail - queue_head;
      queue_head = queue_tail;
      model_aligned = 1'b0;
      model_index = 16'd0;
    end
  end

  task traffic;
    input integer cycles;
    integer k;
    begin
      for (k = 0; k < cycles; k = k + 1) begin
        @(posedge core_clk);
        if (below(200) == 0) begin
          case (below(4))
            0: density = 100;
            1: density = 50;
            2: density = 5 + below(90);
            default: density = 97;
          endcase
        end
      end
    end
  endtask

  // one reset in mid-traffic, the source keeps tvalid high around the release
  task reset_once;
    input integer which;
    real hold_time;
    begin
      traffic(200 + below(300));
      density = 100;
      #(below(3000000) / 1000000.0);
      hold_time = 64.0 + below(40000) / 1000.0;
      if (which != 1) begin
        core_rst_n = 1'b0;
      end
      if (which != 0) begin
        smp_rst_n = 1'b0;
      end
      rephase = 1'b1;
      #(hold_time);
      core_rst_n = 1'b1;
      smp_rst_n = 1'b1;
      traffic(300);
    end
  endtask

  integer round;
  integer frame_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    density = 100;
    source_index = 16'hff00;
    source_serial = 0;
    rephase = 1'b0;
    bad_strobe_rate = 2;
    queue_head = 0;
    queue_tail = 0;
    model_aligned = 1'b0;
    model_index = 16'd0;
    genuine = 1'b0;
    accepted = 0;
    max_latency = 0.0;
    delivered = 0;
    discarded = 0;
    flushed = 0;
    strobe_errors = 0;
    alignments = 0;
    previous_switching = 1'b1;
    source_tready = 1'b0;
    previous_side_rst_n = 1'b0;
    tready_low_in_reset = 0;
    tready_low_switching = 0;
    first_cycle_accepts = 0;
    tvalid = 1'b0;
    tuser = 1'b0;
    tdata = 128'd0;
    sel = 1'b0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;

    #(100.0);
    smp_rst_n = 1'b1;
    #(7.3);
    core_rst_n = 1'b1;
    traffic(3000);

    // mode switches under traffic
    for (round = 0; round < 12; round = round + 1) begin
      traffic(300 + below(1500));
      #(below(3000000) / 1000000.0);
      sel = !sel;
    end
    traffic(1000);

    // each reset alone and both, in both modes
    for (round = 0; round < 36; round = round + 1) begin
      reset_once(round % 3);
      if (round % 6 == 5) begin
        sel = !sel;
      end
    end
    traffic(1000);

    // a full frame: the recurring strobe at index 0 is no error
    bad_strobe_rate = 0;
    reset_once(2);
    density = 100;
    round = strobe_errors;
    frame_start = delivered;
    while (delivered < frame_start + 66000) begin
      traffic(1000);
    end
    if (strobe_errors != round || !genuine) begin
      $display("ERROR: strobe_err on a strobe at index 0");
      errors = errors + 1;
    end

    // drain
    density = 0;
    repeat (200) @(posedge core_clk);
    if (queue_head != queue_tail || !model_aligned) begin
      $display("ERROR: %0d beats not delivered, aligned %0d, head %h", queue_tail - queue_head, model_aligned,
               queue[queue_head % QUEUE]);
      errors = errors + 1;
    end

    $display("accepted %0d, delivered %0d, discarded unaligned %0d, flushed %0d", accepted, delivered, discarded,
             flushed);
    $display("alignments %0d, strobe errors %0d, first-cycle accepts after reset %0d", alignments, strobe_errors,
             first_cycle_accepts);
    $display("tready low: %0d edges in reset, %0d while switching", tready_low_in_reset, tready_low_switching);
    $display("latency from acceptance to beat_valid at most %f ns", max_latency);

    // the latency that the specification's LEAD minimum counts on
    if (max_latency > 4.0 * PERIOD_CORE + 0.001) begin
      $display("ERROR: latency %f ns is over 4 core cycles", max_latency);
      errors = errors + 1;
    end
    if (delivered < 70000 || alignments < 30 || strobe_errors == 0 || flushed == 0 || tready_low_switching == 0) begin
      $display("ERROR: a case was not exercised");
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL tb_stream_ingress: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_stream_ingress");
    $finish;
  end

endmodule
