`timescale 1ns/1fs

module cavally_pim_tb;

  // clock phases in ns, each period exact to the femtosecond
  localparam realtime CORE_HIGH = 0.508626;
  localparam realtime CORE_LOW = 0.508627;
  localparam realtime W_HIGH = 1.017252;
  localparam realtime W_LOW = 1.017253;
  localparam realtime D_HIGH = 1.356337;
  localparam realtime D_LOW = 1.356337;
  localparam realtime W_PHASE = 0.313;
  localparam realtime D_PHASE = 0.771;
  localparam realtime SAMPLE_AHEAD = 0.001;
  localparam realtime AXI_DRIVE = 0.300;
  localparam realtime STREAM_DRIVE = 0.250;

  localparam int STREAMS = 9;
  localparam int SCRIPT_LINES = 65536;
  localparam int TABLE_LINES = 4096;
  localparam int ERROR_LIMIT = 20;

  // script operations
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_POLL = 3;
  localparam int OP_WAIT_CORE = 4;
  localparam int OP_WAIT_PS = 5;
  localparam int OP_LIMIT = 6;
  localparam int OP_WAIT_STREAMS = 7;
  localparam int OP_STREAM_CONFIG = 8;
  localparam int OP_STOP = 9;
  localparam int OP_ASSERT = 10;
  localparam int OP_RELEASE = 11;
  localparam int OP_SWITCH = 12;
  localparam int OP_MEASURE = 13;
  localparam int OP_MARK = 14;
  localparam int OP_SELECT = 15;
  localparam int OP_CHECK_TX_INDEX = 16;
  localparam int OP_CHECK_IRQ = 17;
  localparam int OP_WRITE_READ = 18;
  localparam int OP_CHECK_LAST = 19;
  localparam int OP_HOLD_WRITE = 20;
  localparam int OP_HOLD_READ = 21;
  localparam int OP_WRITE_ASYNC = 22;
  localparam int OP_WAIT_AXI = 23;
  localparam int OP_TIMEOUT = 24;
  localparam int OP_RESTROBE = 25;
  localparam int OP_WAIT_ACCEPT = 26;
  localparam int OP_WATCHDOG = 27;
  localparam int OP_CHECK_IDLE_ROUNDS = 28;
  localparam int OP_RECORD = 29;
  localparam int OP_CHECK_RECORD = 30;
  localparam int OP_READ_RANGE = 31;
  localparam int OP_HOLD_RESET = 32;
  localparam int OP_TEST_MODE = 33;
  localparam int OP_CHECK_FLIP = 34;
  localparam int OP_END = 255;

  // stream configuration fields
  localparam int FIELD_PERIOD = 0;
  localparam int FIELD_SEED = 1;
  localparam int FIELD_SHIFT = 2;
  localparam int FIELD_BUBBLE = 3;
  localparam int FIELD_RECUR = 4;
  localparam int FIELD_MUTE_MASK = 5;
  localparam int FIELD_MUTE_LOW = 6;
  localparam int FIELD_MUTE_HIGH = 7;
  localparam int FIELD_TABLE = 8;

  // register offsets used by the bench itself
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ROUNDS = 12'h030;
  localparam logic [11:0] REG_TX_INDEX = 12'h04C;

  // clocks, resets and static controls
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic smp_w = 1'b0;
  logic smp_d = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic smp_sel = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // streams: 0 is TX, 1 + p is the RX stream of partition p
  logic [127:0] stream_tdata [STREAMS];
  logic [STREAMS-1:0] stream_tvalid = '0;
  logic [STREAMS-1:0] stream_tuser = '0;
  wire [STREAMS-1:0] stream_tready;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  wire [1:0] s_axil_bresp;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;

  cavally_pim dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .smp_w          (smp_w),
    .smp_d          (smp_d),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .smp_rst_n      (smp_rst_n),
    .smp_sel        (smp_sel),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_tdata       (stream_tdata[0]),
    .tx_tvalid      (stream_tvalid[0]),
    .tx_tready      (stream_tready[0]),
    .tx_tuser       (stream_tuser[0]),
    .rx0_tdata      (stream_tdata[1]),
    .rx0_tvalid     (stream_tvalid[1]),
    .rx0_tready     (stream_tready[1]),
    .rx0_tuser      (stream_tuser[1]),
    .rx1_tdata      (stream_tdata[2]),
    .rx1_tvalid     (stream_tvalid[2]),
    .rx1_tready     (stream_tready[2]),
    .rx1_tuser      (stream_tuser[2]),
    .rx2_tdata      (stream_tdata[3]),
    .rx2_tvalid     (stream_tvalid[3]),
    .rx2_tready     (stream_tready[3]),
    .rx2_tuser      (stream_tuser[3]),
    .rx3_tdata      (stream_tdata[4]),
    .rx3_tvalid     (stream_tvalid[4]),
    .rx3_tready     (stream_tready[4]),
    .rx3_tuser      (stream_tuser[4]),
    .rx4_tdata      (stream_tdata[5]),
    .rx4_tvalid     (stream_tvalid[5]),
    .rx4_tready     (stream_tready[5]),
    .rx4_tuser      (stream_tuser[5]),
    .rx5_tdata      (stream_tdata[6]),
    .rx5_tvalid     (stream_tvalid[6]),
    .rx5_tready     (stream_tready[6]),
    .rx5_tuser      (stream_tuser[6]),
    .rx6_tdata      (stream_tdata[7]),
    .rx6_tvalid     (stream_tvalid[7]),
    .rx6_tready     (stream_tready[7]),
    .rx6_tuser      (stream_tuser[7]),
    .rx7_tdata      (stream_tdata[8]),
    .rx7_tvalid     (stream_tvalid[8]),
    .rx7_tready     (stream_tready[8]),
    .rx7_tuser      (stream_tuser[8]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  // AXI4-Lite runs on scan_clk in test mode
  logic axi_clk = 1'b0;

  // outputs are sampled 1 ps before each rising edge, so the bench never races the design's derived clocks
  logic pre_awready;
  logic pre_wready;
  logic pre_bvalid;
  logic [1:0] pre_bresp;
  logic pre_arready;
  logic pre_rvalid;
  logic [31:0] pre_rdata;
  logic [1:0] pre_rresp;
  logic pre_irq;
  logic [STREAMS-1:0] pre_tready_w;
  logic [STREAMS-1:0] pre_tready_d;
  logic [STREAMS-1:0] pre_tready_s;

  longint unsigned core_cycles = 0;
  longint unsigned cfg_cycles = 0;

  task automatic sample_axi();
    pre_awready = s_axil_awready;
    pre_wready = s_axil_wready;
    pre_bvalid = s_axil_bvalid;
    pre_bresp = s_axil_bresp;
    pre_arready = s_axil_arready;
    pre_rvalid = s_axil_rvalid;
    pre_rdata = s_axil_rdata;
    pre_rresp = s_axil_rresp;
    pre_irq = irq;
  endtask

  // core_clk, and cfg_clk divided from it with rising edges aligned; both stop in test mode, where the bench
  // still counts core cycles for its time-outs
  logic cfg_phase = 1'b0;
  event core_tick;

  initial begin
    forever begin
      #(CORE_LOW - SAMPLE_AHEAD);
      if (!test_mode) begin
        sample_axi();
      end
      #(SAMPLE_AHEAD);
      cfg_phase = !cfg_phase;
      if (!test_mode) begin
        core_clk = 1'b1;
        cfg_clk = cfg_phase;
        axi_clk = cfg_phase;
      end
      core_cycles = core_cycles + 1;
      if (cfg_phase) begin
        cfg_cycles = cfg_cycles + 1;
      end
      -> core_tick;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(W_PHASE - SAMPLE_AHEAD);
    forever begin
      pre_tready_w = stream_tready;
      #(SAMPLE_AHEAD);
      smp_w = 1'b1;
      #(W_HIGH);
      smp_w = 1'b0;
      #(W_LOW - SAMPLE_AHEAD);
    end
  end

  initial begin
    #(D_PHASE - SAMPLE_AHEAD);
    forever begin
      pre_tready_d = stream_tready;
      #(SAMPLE_AHEAD);
      smp_d = 1'b1;
      #(D_HIGH);
      smp_d = 1'b0;
      #(D_LOW - SAMPLE_AHEAD);
    end
  end

  initial begin
    forever begin
      #(5.0 - SAMPLE_AHEAD);
      if (test_mode) begin
        sample_axi();
      end
      pre_tready_s = stream_tready;
      #(SAMPLE_AHEAD);
      scan_clk = 1'b1;
      if (test_mode) begin
        axi_clk = 1'b1;
      end
      #5.0;
      scan_clk = 1'b0;
      if (test_mode) begin
        axi_clk = 1'b0;
      end
    end
  end

  // error reporting
  int errors = 0;
  int step = 0;
  string test_name = "";

  task automatic finish_bench();
    if (switch_returns > 0) begin
      $display("switch: %0d tready returns, the earliest %0d new-clock edges after the fall", switch_returns,
               switch_fewest);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns, test %s, step %0d: %s", $realtime, test_name, step, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  // stream sources behind the neighbour's clock mux
  logic [STREAMS-1:0] neighbour_w = '1;
  logic [STREAMS-1:0] neighbour_d = '0;
  wire [STREAMS-1:0] source_clk;

  int unsigned stream_index [STREAMS];
  int unsigned stream_limit [STREAMS];
  int unsigned stream_period [STREAMS];
  int unsigned stream_seed [STREAMS];
  int unsigned stream_shift [STREAMS];
  int unsigned stream_bubble [STREAMS];
  int unsigned stream_recur [STREAMS];
  int unsigned stream_mute_mask [STREAMS];
  int unsigned stream_mute_low [STREAMS];
  int unsigned stream_mute_high [STREAMS];
  bit stream_table [STREAMS];
  int unsigned stream_accepted [STREAMS];
  logic [31:0] stream_random [STREAMS];
  bit stream_reset_seen [STREAMS];
  int unsigned stream_quiet [STREAMS];
  logic [127:0] table_memory [STREAMS][TABLE_LINES];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_index[s] = 0;
      stream_limit[s] = 0;
      stream_period[s] = 1000;
      stream_seed[s] = 1;
      stream_shift[s] = 0;
      stream_bubble[s] = 0;
      stream_recur[s] = 0;
      stream_mute_mask[s] = 0;
      stream_mute_low[s] = 0;
      stream_mute_high[s] = 0;
      stream_table[s] = 1'b0;
      stream_accepted[s] = 0;
      stream_random[s] = 32'h1234_5677 + s;
      stream_reset_seen[s] = 1'b0;
      stream_quiet[s] = 0;
      stream_tdata[s] = '0;
    end
  end

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [127:0] beat_data(input int s, input int unsigned index);
    int unsigned position;
    logic [127:0] beat;
    logic [31:0] hash;
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    position = (stream_period[s] == 0) ? index : index % stream_period[s];
    if (stream_table[s]) begin
      beat = table_memory[s][position % TABLE_LINES];
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        hash = mix32(stream_seed[s] * 32'h9E37_79B1 + s * 32'h85EB_CA77 + position * 32'hC2B2_AE3D
                     + lane * 32'h27D4_EB2F);
        in_phase = $signed(hash[15:0]) >>> stream_shift[s];
        quadrature = $signed(hash[31:16]) >>> stream_shift[s];
        beat[32*lane +: 32] = {quadrature, in_phase};
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (stream_mute_mask[s][lane] && index >= stream_mute_low[s] && index < stream_mute_high[s]) begin
        beat[32*lane +: 32] = '0;
      end
    end
    return beat;
  endfunction

  function automatic logic beat_strobe(input int s, input int unsigned index);
    return index[15:0] == 16'd0 || (stream_recur[s] != 0 && index % stream_recur[s] == 0);
  endfunction

  function automatic bit stream_in_reset();
    return !core_rst_n || !smp_rst_n;
  endfunction

  task automatic present_beat(input int s);
    stream_tdata[s] = beat_data(s, stream_index[s]);
    stream_tuser[s] = beat_strobe(s, stream_index[s]);
    stream_tvalid[s] = 1'b1;
  endtask

  task automatic drive_next(input int s, input bit taken);
    bit bubble;
    if (stream_tvalid[s] && !taken) begin
      return;
    end
    stream_random[s] = stream_random[s] ^ (stream_random[s] << 13);
    stream_random[s] = stream_random[s] ^ (stream_random[s] >> 17);
    stream_random[s] = stream_random[s] ^ (stream_random[s] << 5);
    bubble = stream_random[s][7:0] < stream_bubble[s];
    if (stream_index[s] < stream_limit[s] && !bubble) begin
      present_beat(s);
    end else begin
      stream_tvalid[s] = 1'b0;
      stream_tuser[s] = 1'b0;
    end
  endtask

  for (genvar s = 0; s < STREAMS; s++) begin : source
    assign source_clk[s] = test_mode ? scan_clk : (smp_w & neighbour_w[s]) | (smp_d & neighbour_d[s]);

    always @(posedge source_clk[s]) begin
      logic ready;
      bit in_reset;
      bit taken;
      if (test_mode) begin
        ready = pre_tready_s[s];
      end else begin
        ready = neighbour_w[s] ? pre_tready_w[s] : pre_tready_d[s];
      end
      in_reset = stream_in_reset();
      // tready is registered, so the first edge after an assertion may still see it high; from a random
      // start the power-on reset needs its minimum length to act
      if (in_reset && stream_reset_seen[s] && ready && $realtime >= 64.0) begin
        fail($sformatf("stream %0d: tready high during reset", s));
      end
      stream_reset_seen[s] = in_reset;

      // the FIFO is read every core cycle, so away from resets and switches tready stays high
      if (in_reset || stream_reset_seen[s]) begin
        stream_quiet[s] = 0;
      end else if (stream_quiet[s] < 48) begin
        stream_quiet[s] = stream_quiet[s] + 1;
      end else if (!ready) begin
        fail($sformatf("stream %0d: tready low outside reset and clock switch", s));
      end
      taken = stream_tvalid[s] && ready;
      if (taken) begin
        stream_index[s] = stream_index[s] + 1;
        stream_accepted[s] = stream_accepted[s] + 1;
      end
      #(STREAM_DRIVE);
      drive_next(s, taken);
    end
  end

  // sample-clock switch at the ports. E0 is the first old-clock edge after smp_sel changes, and tready must be
  // low by E4. It may rise only at the edge after 12 passed edges of the new clock, which the mux passes from
  // the edge after its two-stage synchronizer, so it is seen high no earlier than the 16th new-clock edge
  // after it fell.
  localparam int SWITCH_LOW_BY = 5;
  localparam int SWITCH_NEW_EDGES = 16;
  localparam int SWITCH_IDLE = 0;
  localparam int SWITCH_FALL = 1;
  localparam int SWITCH_RETURN = 2;

  int switch_state [STREAMS];
  logic switch_select [STREAMS];
  int unsigned switch_old_edges [STREAMS];
  int unsigned since_fall_w [STREAMS];
  int unsigned since_fall_d [STREAMS];
  int unsigned switch_fewest = 0;
  int unsigned switch_returns = 0;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      switch_state[s] = SWITCH_IDLE;
      switch_select[s] = 1'b0;
      switch_old_edges[s] = 0;
      since_fall_w[s] = 0;
      since_fall_d[s] = 0;
    end
  end

  task automatic switch_old_edge(input int s, input logic ready);
    switch_old_edges[s] = switch_old_edges[s] + 1;
    if (switch_old_edges[s] == SWITCH_LOW_BY && ready) begin
      fail($sformatf("stream %0d: tready still high at edge E4 of the old clock after smp_sel changed", s));
      switch_state[s] = SWITCH_IDLE;
    end
  endtask

  task automatic switch_new_edge(input int s, input logic ready, input int unsigned edges);
    if (ready) begin
      if (edges < SWITCH_NEW_EDGES) begin
        fail($sformatf("stream %0d: tready high again %0d new-clock edges after it fell for a switch, %0d needed",
                       s, edges, SWITCH_NEW_EDGES));
      end
      if (switch_returns == 0 || edges < switch_fewest) begin
        switch_fewest = edges;
      end
      switch_returns = switch_returns + 1;
      switch_state[s] = SWITCH_IDLE;
    end
  endtask

  for (genvar s = 0; s < STREAMS; s++) begin : switch_watch
    always @(negedge stream_tready[s]) begin
      since_fall_w[s] = 0;
      since_fall_d[s] = 0;
      if (switch_state[s] == SWITCH_FALL) begin
        switch_state[s] = SWITCH_RETURN;
      end
    end

    always @(posedge smp_w) begin
      if (!test_mode) begin
        since_fall_w[s] = since_fall_w[s] + 1;
        if (switch_state[s] == SWITCH_FALL && switch_select[s]) begin
          switch_old_edge(s, pre_tready_w[s]);
        end
        if (switch_state[s] == SWITCH_RETURN && !switch_select[s]) begin
          switch_new_edge(s, pre_tready_w[s], since_fall_w[s]);
        end
      end
    end

    always @(posedge smp_d) begin
      if (!test_mode) begin
        since_fall_d[s] = since_fall_d[s] + 1;
        if (switch_state[s] == SWITCH_FALL && !switch_select[s]) begin
          switch_old_edge(s, pre_tready_d[s]);
        end
        if (switch_state[s] == SWITCH_RETURN && switch_select[s]) begin
          switch_new_edge(s, pre_tready_d[s], since_fall_d[s]);
        end
      end
    end
  end

  // AXI4-Lite ready and response checks during a configuration reset, from its second edge as for tready
  bit cfg_reset_seen = 1'b0;

  always @(posedge axi_clk) begin
    if (!cfg_rst_n && cfg_reset_seen && $realtime >= 64.0) begin
      if (pre_awready || pre_wready || pre_arready) begin
        fail("AXI4-Lite ready high during cfg_rst_n");
      end
      if (pre_bvalid || pre_rvalid) begin
        fail("AXI4-Lite response pending during cfg_rst_n");
      end
      if (pre_irq) begin
        fail("irq high during cfg_rst_n");
      end
    end
    cfg_reset_seen = !cfg_rst_n;
  end

  // a master in reset drops its requests
  always @(negedge cfg_rst_n) begin
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  end

  task automatic cfg_drive_point();
    @(posedge axi_clk);
    #(AXI_DRIVE);
  endtask

  function automatic string reg_name(input logic [11:0] address);
    case (address & 12'hFFC)
      12'h000: return "ID";
      12'h004: return "CTRL";
      12'h008: return "FORGET";
      12'h00C: return "LEAD";
      12'h010: return "DELAY";
      12'h014: return "EXCITE";
      12'h018: return "PMAX";
      12'h01C: return "P0";
      12'h020: return "LEAK";
      12'h024: return "ALARM";
      12'h028: return "STATUS";
      12'h02C: return "IRQ_ENABLE";
      12'h030: return "ROUNDS";
      12'h034: return "SKIPS";
      12'h038: return "ECC_CORR";
      12'h03C: return "ECC_UNCORR";
      12'h040: return "REINITS";
      12'h044: return "WORST";
      12'h048: return "WORST_ENERGY";
      12'h04C: return "TX_INDEX";
      12'h050: return "STATE";
      default: begin
        if (address >= 12'h100 && address < 12'h180) begin
          return $sformatf("CHAIN_WORST[%0d]", (address - 12'h100) >> 2);
        end
        if (address >= 12'h180 && address < 12'h200) begin
          return $sformatf("CHAIN_ENERGY[%0d]", (address - 12'h180) >> 2);
        end
        return $sformatf("unmapped 0x%03x", address);
      end
    endcase
  endfunction

  // write channel, one request at a time
  bit write_busy = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit immediate, output logic [1:0] response, output bit aborted);
    int waited;
    aborted = 1'b0;
    response = 2'b00;
    if (write_busy) begin
      fail("two writes issued at once (script error)");
    end
    write_busy = 1'b1;
    if (!immediate) begin
      cfg_drive_point();
    end
    if (!cfg_rst_n) begin
      aborted = 1'b1;
      write_busy = 1'b0;
      return;
    end
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!cfg_rst_n) begin
        aborted = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (pre_awready != pre_wready) begin
        fail($sformatf("write %s: awready %0d and wready %0d differ", reg_name(address), pre_awready, pre_wready));
      end
      if (pre_awready && pre_wready) begin
        break;
      end
      waited = waited + 1;
      if (waited > 256) begin
        fail($sformatf("write %s not accepted in 256 cfg cycles", reg_name(address)));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        aborted = 1'b1;
        write_busy = 1'b0;
        return;
      end
    end
    if (pre_bvalid) begin
      fail($sformatf("write %s accepted while a write response was pending", reg_name(address)));
    end
    #(AXI_DRIVE);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    @(posedge axi_clk);
    if (!cfg_rst_n) begin
      aborted = 1'b1;
      write_busy = 1'b0;
      return;
    end
    if (!pre_bvalid) begin
      fail($sformatf("write %s: bvalid did not follow in the next cycle", reg_name(address)));
      waited = 0;
      while (!pre_bvalid && waited < 64) begin
        @(posedge axi_clk);
        waited = waited + 1;
      end
    end
    response = pre_bresp;
    write_busy = 1'b0;
  endtask

  // read channel, one request at a time
  bit read_busy = 1'b0;

  task automatic axi_read(input logic [11:0] address, input bit immediate, output logic [31:0] data,
                          output logic [1:0] response, output bit aborted);
    int waited;
    aborted = 1'b0;
    data = '0;
    response = 2'b00;
    if (read_busy) begin
      fail("two reads issued at once (script error)");
    end
    read_busy = 1'b1;
    if (!immediate) begin
      cfg_drive_point();
    end
    if (!cfg_rst_n) begin
      aborted = 1'b1;
      read_busy = 1'b0;
      return;
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!cfg_rst_n) begin
        aborted = 1'b1;
        s_axil_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (pre_arready) begin
        break;
      end
      waited = waited + 1;
      if (waited > 256) begin
        fail($sformatf("read %s not accepted in 256 cfg cycles", reg_name(address)));
        s_axil_arvalid = 1'b0;
        aborted = 1'b1;
        read_busy = 1'b0;
        return;
      end
    end
    if (pre_rvalid) begin
      fail($sformatf("read %s accepted while a read response was pending", reg_name(address)));
    end
    #(AXI_DRIVE);
    s_axil_arvalid = 1'b0;
    @(posedge axi_clk);
    if (!cfg_rst_n) begin
      aborted = 1'b1;
      read_busy = 1'b0;
      return;
    end
    if (pre_rvalid) begin
      fail($sformatf("read %s: rvalid in the first cycle after the address", reg_name(address)));
    end
    @(posedge axi_clk);
    if (!cfg_rst_n) begin
      aborted = 1'b1;
      read_busy = 1'b0;
      return;
    end
    if (!pre_rvalid) begin
      fail($sformatf("read %s: rvalid did not follow in the second cycle", reg_name(address)));
      waited = 0;
      while (!pre_rvalid && waited < 64) begin
        @(posedge axi_clk);
        waited = waited + 1;
      end
    end
    data = pre_rdata;
    response = pre_rresp;
    read_busy = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit immediate, input logic [1:0] expect_response);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, immediate, response, aborted);
    if (aborted) begin
      fail($sformatf("write %s aborted by cfg_rst_n", reg_name(address)));
    end else if (response != expect_response) begin
      fail($sformatf("write %s: bresp %0d, expected %0d", reg_name(address), response, expect_response));
    end
  endtask

  logic [31:0] last_read = '0;

  task automatic check_read(input logic [11:0] address, input logic [31:0] expect_data, input logic [31:0] mask,
                            input bit immediate, input logic [1:0] expect_response);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, immediate, data, response, aborted);
    last_read = data;
    if (aborted) begin
      fail($sformatf("read %s aborted by cfg_rst_n", reg_name(address)));
    end else begin
      if (response != expect_response) begin
        fail($sformatf("read %s: rresp %0d, expected %0d", reg_name(address), response, expect_response));
      end
      if ((data & mask) != (expect_data & mask)) begin
        fail($sformatf("read %s: got 0x%08x, expected 0x%08x (mask 0x%08x)", reg_name(address), data,
                       expect_data, mask));
      end
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read(address, 1'b0, data, response, aborted);
    if (aborted || response != 2'b00) begin
      fail($sformatf("read %s failed (response %0d)", reg_name(address), response));
    end
  endtask

  // write and read presented in the same cycle
  task automatic write_read_together(input logic [11:0] write_address, input logic [31:0] data,
                                     input logic [11:0] read_address);
    longint unsigned write_cycle;
    longint unsigned read_cycle;
    bit write_done;
    bit read_done;
    int waited;
    write_busy = 1'b1;
    read_busy = 1'b1;
    cfg_drive_point();
    s_axil_awaddr = write_address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    write_cycle = 0;
    read_cycle = 0;
    waited = 0;
    while (!(write_done && read_done) && waited < 64) begin
      @(posedge axi_clk);
      waited = waited + 1;
      if (!write_done && pre_awready && pre_wready) begin
        write_done = 1'b1;
        write_cycle = cfg_cycles;
      end
      if (!read_done && pre_arready) begin
        read_done = 1'b1;
        read_cycle = cfg_cycles;
      end
      #(AXI_DRIVE);
      if (write_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_done) begin
        s_axil_arvalid = 1'b0;
      end
    end
    if (!(write_done && read_done)) begin
      fail("write and read together: not both accepted");
    end else if (write_cycle != read_cycle) begin
      fail($sformatf("write and read together: accepted in cfg cycles %0d and %0d", write_cycle, read_cycle));
    end
    @(posedge axi_clk);
    if (!pre_bvalid || pre_rvalid) begin
      fail("write and read together: bvalid did not follow in the next cycle, or rvalid came with it");
    end
    @(posedge axi_clk);
    if (!pre_rvalid) begin
      fail("write and read together: rvalid did not follow in the second cycle");
    end
    if (pre_bresp != 2'b00 || pre_rresp != 2'b00) begin
      fail("write and read together: error response");
    end
    last_read = pre_rdata;
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // a held write response blocks the next write but not a read
  task automatic hold_write(input logic [11:0] address, input logic [31:0] data, input int hold);
    logic [31:0] id_value;
    logic [1:0] response;
    bit aborted;
    int waited;
    write_busy = 1'b1;
    cfg_drive_point();
    s_axil_bready = 1'b0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (!(pre_awready && pre_wready) && waited < 64);
    if (!(pre_awready && pre_wready)) begin
      fail("held write: first write not accepted");
    end

    // second write stays presented while the response is held
    @(posedge axi_clk);
    if (!pre_bvalid) begin
      fail("held write: bvalid did not follow in the next cycle");
    end
    response = pre_bresp;
    for (int cycle = 0; cycle < hold; cycle++) begin
      @(posedge axi_clk);
      if (!pre_bvalid || pre_bresp != response) begin
        fail("held write: response not held while bready is low");
      end
      if (pre_awready && pre_wready) begin
        fail("held write: second write accepted before the response was taken");
      end
    end

    // a read is still served
    write_busy = 1'b0;
    fork
      begin
        logic [1:0] read_response;
        bit read_aborted;
        axi_read(REG_ID, 1'b0, id_value, read_response, read_aborted);
        if (read_aborted || read_response != 2'b00 || id_value[31:16] != 16'hCA71) begin
          fail($sformatf("held write: read of ID during the held response returned 0x%08x", id_value));
        end
      end
      begin
        repeat (4) @(posedge axi_clk);
        if (pre_awready && pre_wready) begin
          fail("held write: second write accepted before the response was taken");
        end
      end
    join
    write_busy = 1'b1;

    // release the response, then the second write goes through
    #(AXI_DRIVE);
    s_axil_bready = 1'b1;
    @(posedge axi_clk);
    if (!pre_bvalid) begin
      fail("held write: response lost");
    end
    if (pre_awready && pre_wready) begin
      fail("held write: second write accepted in the cycle that the response was taken");
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (!(pre_awready && pre_wready) && waited < 64);
    if (!(pre_awready && pre_wready)) begin
      fail("held write: second write never accepted");
    end
    #(AXI_DRIVE);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    @(posedge axi_clk);
    if (!pre_bvalid || pre_bresp != response) begin
      fail("held write: second response missing or different");
    end
    write_busy = 1'b0;
  endtask

  // a held read response blocks the next read but not a write
  task automatic hold_read(input logic [11:0] address, input int hold);
    logic [31:0] held_data;
    logic [1:0] response;
    int waited;
    read_busy = 1'b1;
    cfg_drive_point();
    s_axil_rready = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (!pre_arready && waited < 64);
    if (!pre_arready) begin
      fail("held read: first read not accepted");
    end
    @(posedge axi_clk);
    if (pre_rvalid) begin
      fail("held read: rvalid in the first cycle after the address");
    end
    @(posedge axi_clk);
    if (!pre_rvalid) begin
      fail("held read: rvalid did not follow in the second cycle");
    end
    held_data = pre_rdata;
    response = pre_rresp;
    for (int cycle = 0; cycle < hold; cycle++) begin
      @(posedge axi_clk);
      if (!pre_rvalid || pre_rdata != held_data || pre_rresp != response) begin
        fail("held read: response not held while rready is low");
      end
      if (pre_arready) begin
        fail("held read: second read accepted before the response was taken");
      end
    end
    read_busy = 1'b0;
    fork
      begin
        logic [1:0] write_response;
        bit write_aborted;
        axi_write(address, held_data, 4'h0, 1'b0, write_response, write_aborted);
        if (write_aborted || write_response != response) begin
          fail("held read: write during the held read response failed");
        end
      end
      begin
        repeat (4) @(posedge axi_clk);
        if (pre_arready) begin
          fail("held read: second read accepted before the response was taken");
        end
      end
    join
    read_busy = 1'b1;
    #(AXI_DRIVE);
    s_axil_rready = 1'b1;
    @(posedge axi_clk);
    if (!pre_rvalid) begin
      fail("held read: response lost");
    end
    if (pre_arready) begin
      fail("held read: second read accepted in the cycle that the response was taken");
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (!pre_arready && waited < 64);
    if (!pre_arready) begin
      fail("held read: second read never accepted");
    end
    #(AXI_DRIVE);
    s_axil_arvalid = 1'b0;
    @(posedge axi_clk);
    if (pre_rvalid) begin
      fail("held read: second response in the first cycle after the address");
    end
    @(posedge axi_clk);
    if (!pre_rvalid || pre_rdata != held_data) begin
      fail("held read: second response missing or different");
    end
    read_busy = 1'b0;
  endtask

  // neighbour's clock mux, within the bounds the specification sets for it
  task automatic neighbour_switch(input int s, input logic select, input int extra_old, input int wait_new);
    wait (smp_sel == select);
    if (!select) begin
      repeat (4 + extra_old) @(posedge smp_d);
      @(negedge smp_d);
      neighbour_d[s] = 1'b0;
      repeat (wait_new) @(posedge smp_w);
      @(negedge smp_w);
      neighbour_w[s] = 1'b1;
    end else begin
      repeat (4 + extra_old) @(posedge smp_w);
      @(negedge smp_w);
      neighbour_w[s] = 1'b0;
      repeat (wait_new) @(posedge smp_d);
      @(negedge smp_d);
      neighbour_d[s] = 1'b1;
    end
  endtask

  task automatic wait_streams(input int unsigned mask, input longint unsigned timeout);
    longint unsigned start;
    bit done;
    start = core_cycles;
    forever begin
      done = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        if (mask[s] && (stream_index[s] < stream_limit[s] || stream_tvalid[s])) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if (core_cycles - start > timeout) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (mask[s]) begin
            $display("  stream %0d at index %0d of %0d, tvalid %0d", s, stream_index[s], stream_limit[s],
                     stream_tvalid[s]);
          end
        end
        fail("streams did not reach their limits");
        break;
      end
      @(core_tick);
    end
  endtask

  task automatic restrobe(input int unsigned mask, input int unsigned limit);
    for (int s = 0; s < STREAMS; s++) begin
      if (mask[s]) begin
        if (stream_tvalid[s] && !stream_in_reset()) begin
          fail($sformatf("stream %0d restrobed with a beat pending outside reset (script error)", s));
        end
        stream_index[s] = 0;
        stream_limit[s] = limit;
        if (limit > 0) begin
          present_beat(s);
        end else begin
          stream_tvalid[s] = 1'b0;
          stream_tuser[s] = 1'b0;
        end
      end
    end
  endtask

  // sustained throughput from the spacing of round starts
  task automatic measure(input int unsigned window, input int unsigned warm);
    logic [31:0] id_value;
    logic [31:0] rounds;
    logic [31:0] first_rounds;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    longint unsigned start;
    int mac_units;
    real per_update;
    int bound;
    read_value(REG_ID, id_value);
    mac_units = id_value[3:0];
    $display("FIGURE mac_units %0d", mac_units);
    if (mac_units < 1 || mac_units > 2) begin
      fail($sformatf("ID reports %0d MAC units", mac_units));
      mac_units = 2;
    end
    start = core_cycles;
    do begin
      read_value(REG_ROUNDS, rounds);
      if (core_cycles - start > 400000) begin
        fail("rounds did not reach the warm-up count");
        return;
      end
    end while (rounds < warm);
    first_rounds = rounds;
    do begin
      read_value(REG_ROUNDS, rounds);
      if (core_cycles - start > 400000) begin
        fail("rounds stopped");
        return;
      end
    end while (rounds == first_rounds);
    first_rounds = rounds;
    first_cycle = core_cycles;
    do begin
      read_value(REG_ROUNDS, rounds);
      if (core_cycles - start > 2000000) begin
        fail("rounds stopped during the measurement");
        return;
      end
    end while (rounds < first_rounds + window);
    last_cycle = core_cycles;
    per_update = real'(last_cycle - first_cycle) / (4.0 * real'(rounds - first_rounds));
    $display("measured %0d rounds in %0d core cycles", rounds - first_rounds, last_cycle - first_cycle);
    $display("FIGURE chain_update_cycles %0d", int'(per_update + 0.5));
    bound = 512 / mac_units + 96;
    if (per_update > real'(bound)) begin
      fail($sformatf("chain update takes %0.1f core cycles, above the %0d that the specification allows",
                     per_update, bound));
    end
  endtask

  // script
  logic [127:0] script [SCRIPT_LINES];
  int unsigned variant = 0;
  longint unsigned wait_timeout = 20000;
  realtime watchdog_ns = 3000000.0;
  bit async_write_busy = 1'b0;
  bit record [$];
  realtime reset_start [3];
  logic [2:0] reset_held = '0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  task automatic assert_resets(input logic [2:0] mask);
    for (int s = 0; s < STREAMS; s++) begin
      switch_state[s] = SWITCH_IDLE;
    end
    if (mask[0]) begin
      core_rst_n = 1'b0;
    end
    if (mask[1]) begin
      cfg_rst_n = 1'b0;
    end
    if (mask[2]) begin
      smp_rst_n = 1'b0;
    end
    for (int r = 0; r < 3; r++) begin
      if (mask[r] && !reset_held[r]) begin
        reset_start[r] = $realtime;
        reset_held[r] = 1'b1;
      end
    end
  endtask

  task automatic release_resets(input logic [2:0] mask);
    for (int r = 0; r < 3; r++) begin
      if (mask[r]) begin
        if (!reset_held[r]) begin
          fail("release of a reset that is not asserted (script error)");
        end else if ($realtime - reset_start[r] < 64.0) begin
          fail($sformatf("reset %0d held %0.3f ns, below the 64 ns minimum (script error)", r,
                         $realtime - reset_start[r]));
        end
        reset_held[r] = 1'b0;
      end
    end
    if (mask[0]) begin
      core_rst_n = 1'b1;
    end
    if (mask[1]) begin
      cfg_rst_n = 1'b1;
    end
    if (mask[2]) begin
      smp_rst_n = 1'b1;
    end
  endtask

  // the memory model's error injection must be the one that the case was generated for
  task automatic check_flip(input int region, input int select, input logic [38:0] mask, input int address,
                            input int count);
    string text;
    string expect_text;
    bit given;
    case (region)
      0: given = $value$plusargs("ram_flip0=%s", text);
      1: given = $value$plusargs("ram_flip1=%s", text);
      2: given = $value$plusargs("ram_flip2=%s", text);
      3: given = $value$plusargs("ram_flip3=%s", text);
      default: begin
        fail("unknown error injection region (script error)");
        return;
      end
    endcase
    if (count == 0) begin
      if (given) begin
        fail($sformatf("+ram_flip%0d=%s given, the case expects none", region, text));
      end
      return;
    end
    expect_text = $sformatf("%0d:%0d:%0x", address, count, mask);
    if (select != 0) begin
      expect_text = $sformatf("%s:%0d", expect_text, select - 1);
    end
    if (!given) begin
      fail($sformatf("the run needs +ram_flip%0d=%s", region, expect_text));
    end else if (text != expect_text) begin
      fail($sformatf("+ram_flip%0d=%s, the case expects %s", region, text, expect_text));
    end
  endtask

  task automatic run_script();
    logic [127:0] line;
    int unsigned op;
    int unsigned condition;
    logic [1:0] expect_response;
    bit immediate;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] value;
    longint unsigned start;
    for (int pc = 0; pc < SCRIPT_LINES; pc++) begin
      line = script[pc];
      op = line[103:96];
      condition = line[111:104];
      expect_response = line[113:112];
      immediate = line[116];
      a = line[95:64];
      b = line[63:32];
      c = line[31:0];
      if (condition != 0 && condition != variant) begin
        continue;
      end
      case (op)
        OP_END: begin
          if (async_write_busy) begin
            wait (!async_write_busy);
          end
          for (int s = 0; s < STREAMS; s++) begin
            if (switch_state[s] != SWITCH_IDLE) begin
              fail($sformatf("stream %0d: tready did not return after the last switch", s));
            end
          end
          return;
        end
        OP_WRITE: begin
          check_write(a[11:0], b, c[3:0], immediate, expect_response);
        end
        OP_READ: begin
          check_read(a[11:0], b, c, immediate, expect_response);
        end
        OP_POLL: begin
          start = core_cycles;
          forever begin
            read_value(a[11:0], value);
            if ((value & c) == (b & c)) begin
              break;
            end
            if (core_cycles - start > wait_timeout) begin
              fail($sformatf("poll %s: 0x%08x never seen (mask 0x%08x), last 0x%08x", reg_name(a[11:0]), b, c,
                             value));
              break;
            end
          end
        end
        OP_WAIT_CORE: begin
          repeat (a) @(core_tick);
        end
        OP_WAIT_PS: begin
          #(real'(a) / 1000.0);
        end
        OP_LIMIT: begin
          for (int s = 0; s < STREAMS; s++) begin
            if (a[s]) begin
              stream_limit[s] = b;
            end
          end
        end
        OP_WAIT_STREAMS: begin
          wait_streams(a, wait_timeout);
        end
        OP_STREAM_CONFIG: begin
          for (int s = 0; s < STREAMS; s++) begin
            if (a[s]) begin
              case (b)
                FIELD_PERIOD: stream_period[s] = c;
                FIELD_SEED: stream_seed[s] = c;
                FIELD_SHIFT: stream_shift[s] = c;
                FIELD_BUBBLE: stream_bubble[s] = c;
                FIELD_RECUR: stream_recur[s] = c;
                FIELD_MUTE_MASK: stream_mute_mask[s] = c;
                FIELD_MUTE_LOW: stream_mute_low[s] = c;
                FIELD_MUTE_HIGH: stream_mute_high[s] = c;
                FIELD_TABLE: begin
                  string file;
                  int handle;
                  file = $sformatf("tests/cases/top_%s/stream%0d.hex", test_name, s);
                  handle = $fopen(file, "r");
                  if (handle == 0) begin
                    fail($sformatf("cannot open %s", file));
                  end else begin
                    $fclose(handle);
                    $readmemh(file, table_memory[s]);
                  end
                  stream_table[s] = c != 0;
                end
                default: fail("unknown stream field (script error)");
              endcase
            end
          end
        end
        OP_STOP: begin
          for (int s = 0; s < STREAMS; s++) begin
            if (a[s]) begin
              stream_limit[s] = stream_tvalid[s] ? stream_index[s] + 1 : stream_index[s];
            end
          end
        end
        OP_ASSERT: begin
          #(real'(c) / 1000.0);
          assert_resets(a[2:0]);
        end
        OP_RELEASE: begin
          // in test mode the pins reset the registers directly, so they are released away from a scan_clk edge
          if (test_mode) begin
            @(negedge scan_clk);
          end

          // the new strobe beat replaces a beat held through the reset, so it goes first
          #(real'(c) / 1000.0);
          restrobe(a[16:8], b);
          release_resets(a[2:0]);
          for (int s = 0; s < STREAMS; s++) begin
            stream_quiet[s] = 0;
          end
        end
        OP_RESTROBE: begin
          restrobe(a, b);
        end
        OP_SWITCH: begin
          logic [31:0] seed;
          seed = c;
          for (int s = 0; s < STREAMS; s++) begin
            int extra_old;
            int wait_new;
            seed = mix32(seed + s);
            extra_old = seed[7:0] % 5;
            wait_new = seed[15:8] % 8;
            fork
              neighbour_switch(s, a[0], extra_old, wait_new);
            join_none
          end
          #(real'(b) / 1000.0);
          smp_sel = a[0];
          for (int s = 0; s < STREAMS; s++) begin
            stream_quiet[s] = 0;
            if (switch_state[s] != SWITCH_IDLE) begin
              fail($sformatf("stream %0d: the previous switch has not finished", s));
            end
            switch_state[s] = SWITCH_FALL;
            switch_select[s] = a[0];
            switch_old_edges[s] = 0;
          end
          $display("%0.3f ns: smp_sel %0d", $realtime, smp_sel);
        end
        OP_MEASURE: begin
          measure(a, b);
        end
        OP_MARK: begin
          step = a;
          $display("%0.3f ns: step %0d", $realtime, step);
        end
        OP_SELECT: begin
          read_value(a[11:0], value);
          variant = (value & b) != 0 ? 2 : 1;
          $display("%s reads 0x%08x: variant %0d", reg_name(a[11:0]), value, variant);
        end
        OP_CHECK_TX_INDEX: begin
          logic [31:0] expect_index;
          expect_index = 32'h8000_0000 | ((stream_index[0] - 1) & 32'hFFFF);
          start = core_cycles;
          forever begin
            read_value(REG_TX_INDEX, value);
            if (value == expect_index) begin
              break;
            end
            if (core_cycles - start > 4000) begin
              fail($sformatf("TX_INDEX 0x%08x, expected 0x%08x after %0d accepted beats", value, expect_index,
                             stream_index[0]));
              break;
            end
          end
        end
        OP_CHECK_IRQ: begin
          @(posedge axi_clk);
          if (pre_irq !== a[0]) begin
            fail($sformatf("irq %0d, expected %0d", pre_irq, a[0]));
          end
        end
        OP_WRITE_READ: begin
          write_read_together(a[11:0], b, c[11:0]);
        end
        OP_CHECK_LAST: begin
          if ((last_read & b) != (a & b)) begin
            fail($sformatf("last read 0x%08x, expected 0x%08x (mask 0x%08x)", last_read, a, b));
          end
        end
        OP_HOLD_WRITE: begin
          hold_write(a[11:0], b, c);
        end
        OP_HOLD_READ: begin
          hold_read(a[11:0], c);
        end
        OP_WRITE_ASYNC: begin
          async_write_busy = 1'b1;
          fork
            begin
              logic [1:0] response;
              bit aborted;
              axi_write(a[11:0], b, c[3:0], 1'b0, response, aborted);
              if (!aborted && response != expect_response) begin
                fail($sformatf("write %s: bresp %0d", reg_name(a[11:0]), response));
              end
              async_write_busy = 1'b0;
            end
          join_none
          wait (write_busy || !async_write_busy);
        end
        OP_WAIT_AXI: begin
          wait (!async_write_busy);
        end
        OP_TIMEOUT: begin
          wait_timeout = a;
        end
        OP_WAIT_ACCEPT: begin
          int unsigned count;
          count = stream_accepted[a];
          start = core_cycles;
          while (stream_accepted[a] == count) begin
            @(posedge smp_w or posedge smp_d);
            if (core_cycles - start > wait_timeout) begin
              fail($sformatf("no beat accepted on stream %0d", a));
              break;
            end
          end
        end
        OP_WATCHDOG: begin
          watchdog_ns = real'(a) * 1000.0;
        end
        OP_CHECK_IDLE_ROUNDS: begin
          // rounds must stop once ENABLE is clear and the block is idle
          logic [31:0] rounds_before;
          read_value(REG_ROUNDS, rounds_before);
          repeat (a) @(core_tick);
          read_value(REG_ROUNDS, value);
          if (value != rounds_before) begin
            fail($sformatf("ROUNDS moved from %0d to %0d with ENABLE clear", rounds_before, value));
          end
        end
        OP_RECORD: begin
          read_value(a[11:0], value);
          record.push_back(((value & b) != 0) ^ c[0]);
        end
        OP_CHECK_RECORD: begin
          // a sweep across one event: set where the clear came first, clear after, never back
          string shape;
          bit seen_clear;
          bit broken;
          shape = "";
          seen_clear = 1'b0;
          broken = 1'b0;
          foreach (record[point]) begin
            shape = {shape, record[point] ? "1" : "0"};
            if (!record[point]) begin
              seen_clear = 1'b1;
            end else if (seen_clear) begin
              broken = 1'b1;
            end
          end
          $display("sweep %s", shape);
          if (broken) begin
            fail($sformatf("sweep %s: set again after a later clear", shape));
          end
          if (a[0] && (record.size() == 0 || !record[0] || !seen_clear)) begin
            fail($sformatf("sweep %s does not span the event", shape));
          end
          record.delete();
        end
        OP_READ_RANGE: begin
          read_value(a[11:0], value);
          if (value < b || value > c) begin
            fail($sformatf("read %s: %0d outside [%0d, %0d]", reg_name(a[11:0]), value, b, c));
          end
        end
        OP_TEST_MODE: begin
          if (reset_held != 3'b111) begin
            fail("test_mode changed outside reset (script error)");
          end
          test_mode = a[0];
          cfg_clk = 1'b0;
          axi_clk = 1'b0;
          $display("%0.3f ns: test_mode %0d", $realtime, test_mode);
        end
        OP_CHECK_FLIP: begin
          check_flip(a[7:0], a[15:8], {a[22:16], c}, b[15:0], b[31:16]);
        end
        OP_HOLD_RESET: begin
          for (int r = 0; r < 3; r++) begin
            if (reset_held[r] && $realtime - reset_start[r] < real'(a) / 1000.0) begin
              #(real'(a) / 1000.0 - ($realtime - reset_start[r]));
            end
          end
        end
        default: begin
          fail($sformatf("unknown script operation %0d at line %0d", op, pc));
          return;
        end
      endcase
    end
    fail("script ended without END");
  endtask

  initial begin
    string file;
    int handle;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      fail("no test named");
      finish_bench();
    end
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      script[line] = '0;
    end
    file = $sformatf("tests/cases/top_%s/script.hex", test_name);
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file));
      finish_bench();
    end
    $fclose(handle);
    $readmemh(file, script);
    $display("test %s", test_name);

    // power-on reset, longer than the minimum
    reset_start[0] = 0.0;
    reset_start[1] = 0.0;
    reset_start[2] = 0.0;
    reset_held = 3'b111;
    #100.0;
    run_script();
    finish_bench();
  end

endmodule
