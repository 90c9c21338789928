`timescale 1ns/1fs

module tb_async_fifo;

  localparam integer WIDTH = 40;
  localparam integer DEPTH = 8;
  localparam integer QUEUE = 1024;

  reg              wr_clk;
  reg              rd_clk;
  reg              wr_rst_n;
  reg              rd_rst_n;
  reg              wr_en;
  reg  [WIDTH-1:0] wr_data;
  wire             wr_full;
  wire             wr_almost_full;
  reg              rd_en;
  wire [WIDTH-1:0] rd_data;
  wire             rd_empty;

  integer          seed;
  integer          errors;
  real             wr_half;
  real             rd_half;
  integer          write_rate;
  integer          read_rate;
  reg              ready_mode;
  reg              ready_reg;
  reg  [WIDTH-1:0] queue [0:QUEUE-1];
  integer          queue_head;
  integer          queue_tail;
  integer          serial;
  integer          random_word;
  integer          writes;
  integer          reads;
  integer          full_seen;
  integer          full_in_ready_mode;
  integer          max_level;
  integer          flushes;

  async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (3)
  ) dut (
    .wr_clk         (wr_clk),
    .wr_rst_n       (wr_rst_n),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_full        (wr_full),
    .wr_almost_full (wr_almost_full),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .rd_en          (rd_en),
    .rd_data        (rd_data),
    .rd_empty       (rd_empty)
  );

  function integer below;
    input integer limit;
    begin
      below = $unsigned($random(seed)) % limit;
    end
  endfunction

  initial begin
    wr_clk = 1'b0;
    #(0.21);
    forever begin
      #(wr_half);
      wr_clk = !wr_clk;
    end
  end

  initial begin
    rd_clk = 1'b0;
    #(0.63);
    forever begin
      #(rd_half);
      rd_clk = !rd_clk;
    end
  end

  // writer: either honours wr_full directly or uses a registered ready as the stream slave does
  always @(posedge wr_clk) begin
    if (wr_en && wr_rst_n) begin
      if (ready_mode && wr_full) begin
        $display("ERROR %0t: registered ready allowed a write into a full fifo", $realtime);
        errors = errors + 1;
      end
      if (!wr_full) begin
        queue[queue_tail % QUEUE] = wr_data;
        queue_tail = queue_tail + 1;
        writes = writes + 1;
      end
    end
    if (wr_full) begin
      full_seen = full_seen + 1;
      if (ready_mode) begin
        full_in_ready_mode = full_in_ready_mode + 1;
      end
    end
    if (wr_full && !wr_almost_full) begin
      $display("ERROR %0t: full without almost full", $realtime);
      errors = errors + 1;
    end
    if (queue_tail - queue_head > max_level) begin
      max_level = queue_tail - queue_head;
    end
    if (queue_tail - queue_head > DEPTH) begin
      $display("ERROR %0t: %0d words held", $realtime, queue_tail - queue_head);
      errors = errors + 1;
    end
    ready_reg <= wr_rst_n && !wr_full && !(wr_almost_full && wr_en && ready_reg);
    if (ready_mode) begin
      wr_en <= below(100) < write_rate && wr_rst_n && !wr_full && !(wr_almost_full && wr_en && ready_reg);
    end else begin
      wr_en <= below(100) < write_rate;
    end
    serial = serial + 1;
    random_word = $random(seed);
    wr_data <= {serial[15:0], random_word[23:0]};
  end

  // reader
  always @(posedge rd_clk) begin
    if (rd_en && !rd_empty && rd_rst_n) begin
      if (queue_head >= queue_tail) begin
        $display("ERROR %0t: read %h from a fifo that holds nothing", $realtime, rd_data);
        errors = errors + 1;
      end else begin
        if (rd_data != queue[queue_head % QUEUE]) begin
          $display("ERROR %0t: read %h, expected %h", $realtime, rd_data, queue[queue_head % QUEUE]);
          errors = errors + 1;
        end
        queue_head = queue_head + 1;
        reads = reads + 1;
      end
    end
    rd_en <= below(100) < read_rate;
  end

  task run;
    input real wr_period;
    input real rd_period;
    input integer write_percent;
    input integer read_percent;
    input mode;
    input integer wr_cycles;
    begin
      wr_half = wr_period / 2.0;
      rd_half = rd_period / 2.0;
      write_rate = write_percent;
      read_rate = read_percent;
      ready_mode = mode;
      repeat (wr_cycles) @(posedge wr_clk);
    end
  endtask

  // both sides reset together, as the stream slave does
  task flush;
    begin
      #(below(2000) / 1000.0);
      wr_rst_n = 1'b0;
      #(below(1500) / 1000.0);
      rd_rst_n = 1'b0;
      repeat (3) @(posedge wr_clk);
      repeat (3) @(posedge rd_clk);
      queue_head = queue_tail;
      flushes = flushes + 1;
      if (!rd_empty || wr_full || wr_almost_full) begin
        $display("ERROR %0t: not empty in reset", $realtime);
        errors = errors + 1;
      end
      #(below(2000) / 1000.0);
      rd_rst_n = 1'b1;
      wr_rst_n = 1'b1;
    end
  endtask

  integer round;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    wr_half = 1.0172525;
    rd_half = 0.5086265;
    write_rate = 0;
    read_rate = 0;
    ready_mode = 1'b0;
    ready_reg = 1'b0;
    queue_head = 0;
    queue_tail = 0;
    serial = 0;
    writes = 0;
    reads = 0;
    full_seen = 0;
    full_in_ready_mode = 0;
    max_level = 0;
    flushes = 0;
    wr_en = 1'b0;
    rd_en = 1'b0;
    wr_data = {WIDTH{1'b0}};
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #(30.0);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    for (round = 0; round < 40; round = round + 1) begin
      run(2.034505, 1.017253, 100, 100, round[0], 300);
      run(2.034505, 1.017253, 90, 20, round[0], 300);
      run(2.712674, 1.017253, 60, 5, round[0], 200);
      run(1.017253, 2.712674, 100, 100, round[0], 300);
      run(1.017253, 2.034505, 30, 90, round[0], 300);
      flush;
    end
    run(2.034505, 1.017253, 0, 100, 1'b0, 100);
    if (queue_head != queue_tail) begin
      $display("ERROR: %0d words left", queue_tail - queue_head);
      errors = errors + 1;
    end

    $display("writes %0d, reads %0d, flushes %0d, full %0d cycles (%0d with registered ready), max level %0d",
             writes, reads, flushes, full_seen, full_in_ready_mode, max_level);
    if (writes < 10000 || full_in_ready_mode == 0 || max_level != DEPTH) begin
      $display("ERROR: a case was not exercised");
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL tb_async_fifo: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_async_fifo");
    $finish;
  end

endmodule
