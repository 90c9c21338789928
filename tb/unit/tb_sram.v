`timescale 1ns/1fs

module tb_sram;

  localparam real PERIOD = 1.017253;
  localparam real PROBE  = 0.001;
  localparam integer OPS = 20000;

  reg          clk;

  reg          window_ce;
  reg          window_we;
  reg  [10:0]  window_addr;
  reg  [38:0]  window_wdata;
  wire [38:0]  window_rdata;

  reg          p_ren;
  reg  [6:0]   p_raddr;
  wire [63:0]  p_rdata;
  reg          p_wen;
  reg  [6:0]   p_waddr;
  reg  [63:0]  p_wdata;

  reg          w_ren;
  reg  [5:0]   w_raddr;
  wire [63:0]  w_rdata;
  reg          w_wen;
  reg  [5:0]   w_waddr;
  reg  [63:0]  w_wdata;

  reg  [63:0]  p_mask;
  wire [63:0]  p_masked_rdata;
  reg  [63:0]  w_mask;
  wire [63:0]  w_masked_rdata;

  reg  [38:0]  window_ref [0:2047];
  reg          window_written [0:2047];
  reg  [63:0]  p_ref [0:127];
  reg          p_written [0:127];
  reg  [63:0]  w_ref [0:63];
  reg          w_written [0:63];
  reg  [63:0]  p_masked_ref [0:127];
  reg  [63:0]  w_masked_ref [0:63];

  integer      seed;
  integer      errors;
  integer      reads;
  integer      checked;
  integer      k;
  reg  [38:0]  window_expected;
  reg          window_known;
  reg  [63:0]  p_expected;
  reg          p_known;
  reg  [63:0]  w_expected;
  reg          w_known;
  reg  [63:0]  p_masked_expected;
  reg  [63:0]  w_masked_expected;
  reg  [38:0]  window_before;
  reg  [63:0]  p_before;
  reg  [63:0]  w_before;
  reg  [63:0]  p_masked_before;
  reg  [63:0]  w_masked_before;

  sram_2048x39 u_window (
    .clk   (clk),
    .ce    (window_ce),
    .we    (window_we),
    .addr  (window_addr),
    .wdata (window_wdata),
    .rdata (window_rdata)
  );

  sram_128x64 u_p (
    .clk   (clk),
    .ren   (p_ren),
    .raddr (p_raddr),
    .rdata (p_rdata),
    .wen   (p_wen),
    .waddr (p_waddr),
    .wdata (p_wdata)
  );

  sram_64x64 u_w (
    .clk   (clk),
    .ren   (w_ren),
    .raddr (w_raddr),
    .rdata (w_rdata),
    .wen   (w_wen),
    .waddr (w_waddr),
    .wdata (w_wdata)
  );

  // the models' write masks, which the wrappers tie high
  fakeregfile_128x64 u_p_masked (
    .rclk      (clk),
    .ren_in    (p_ren),
    .raddr_in  (p_raddr),
    .rdata_out (p_masked_rdata),
    .wclk      (clk),
    .wen_in    (p_wen),
    .waddr_in  (p_waddr),
    .wdata_in  (p_wdata),
    .wmask_in  (p_mask)
  );

  fakeregfile_64x64 u_w_masked (
    .rclk      (clk),
    .ren_in    (w_ren),
    .raddr_in  (w_raddr),
    .rdata_out (w_masked_rdata),
    .wclk      (clk),
    .wen_in    (w_wen),
    .waddr_in  (w_waddr),
    .wdata_in  (w_wdata),
    .wmask_in  (w_mask)
  );

  function [63:0] random64;
    input integer unused;
    begin
      random64 = {$random(seed), $random(seed)};
    end
  endfunction

  function integer below;
    input integer limit;
    begin
      below = $unsigned($random(seed)) % limit;
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  // inputs change at the falling edge, a few addresses so that reads hit writes
  task drive;
    input spread;
    reg [63:0] bits;
    reg [63:0] data_bits;
    begin
      @(negedge clk);
      bits = random64(0);
      window_ce = bits[0] || bits[1];
      window_we = bits[2];
      window_addr = spread ? bits[42:32] : {7'd0, bits[45:42]};
      data_bits = random64(0);
      window_wdata = data_bits[38:0];
      bits = random64(0);
      p_ren = bits[0] || bits[1];
      p_wen = bits[2];
      p_raddr = spread ? bits[14:8] : {3'd0, bits[11:8]};
      p_waddr = spread ? bits[22:16] : {3'd0, bits[19:16]};
      if (p_wen && p_ren && p_raddr == p_waddr) begin
        p_waddr = p_waddr ^ 7'd1;
      end
      p_wdata = random64(0);
      p_mask = random64(0) & random64(0);
      w_ren = bits[3] || bits[4];
      w_wen = bits[5];
      w_raddr = spread ? bits[29:24] : {2'd0, bits[27:24]};
      w_waddr = spread ? bits[37:32] : {2'd0, bits[35:32]};
      if (w_wen && w_ren && w_raddr == w_waddr) begin
        w_waddr = w_waddr ^ 6'd1;
      end
      w_wdata = random64(0);
      w_mask = random64(0) | random64(0);
    end
  endtask

  // expected read data from the contents before the edge, then the writes
  task step;
    begin
      window_before = window_rdata;
      p_before = p_rdata;
      w_before = w_rdata;
      p_masked_before = p_masked_rdata;
      w_masked_before = w_masked_rdata;
      window_expected = window_ref[window_addr];
      window_known = window_written[window_addr];
      p_expected = p_ref[p_raddr];
      p_known = p_written[p_raddr];
      w_expected = w_ref[w_raddr];
      w_known = w_written[w_raddr];
      p_masked_expected = p_masked_ref[p_raddr];
      w_masked_expected = w_masked_ref[w_raddr];
      @(posedge clk);
      if (window_ce && window_we) begin
        window_ref[window_addr] = window_wdata;
        window_written[window_addr] = 1'b1;
      end
      if (p_wen) begin
        p_ref[p_waddr] = p_wdata;
        p_written[p_waddr] = 1'b1;
        p_masked_ref[p_waddr] = (p_masked_ref[p_waddr] & ~p_mask) | (p_wdata & p_mask);
      end
      if (w_wen) begin
        w_ref[w_waddr] = w_wdata;
        w_written[w_waddr] = 1'b1;
        w_masked_ref[w_waddr] = (w_masked_ref[w_waddr] & ~w_mask) | (w_wdata & w_mask);
      end
      #(PROBE);
      if (window_ce && !window_we) begin
        reads = reads + 1;
        if (window_known && window_rdata !== window_expected) begin
          $display("ERROR %0t: sram_2048x39 read %h at %0d, expected %h", $realtime, window_rdata, window_addr,
                   window_expected);
          errors = errors + 1;
        end
        checked = checked + window_known;
      end else if (window_rdata !== window_before) begin
        $display("ERROR %0t: sram_2048x39 output changed without a read", $realtime);
        errors = errors + 1;
      end
      if (p_ren) begin
        reads = reads + 1;
        if (p_known && (p_rdata !== p_expected || p_masked_rdata !== p_masked_expected)) begin
          $display("ERROR %0t: 128x64 read %h and %h at %0d, expected %h and %h", $realtime, p_rdata,
                   p_masked_rdata, p_raddr, p_expected, p_masked_expected);
          errors = errors + 1;
        end
        checked = checked + p_known;
      end else if (p_rdata !== p_before || p_masked_rdata !== p_masked_before) begin
        $display("ERROR %0t: 128x64 output changed without a read", $realtime);
        errors = errors + 1;
      end
      if (w_ren) begin
        reads = reads + 1;
        if (w_known && (w_rdata !== w_expected || w_masked_rdata !== w_masked_expected)) begin
          $display("ERROR %0t: 64x64 read %h and %h at %0d, expected %h and %h", $realtime, w_rdata,
                   w_masked_rdata, w_raddr, w_expected, w_masked_expected);
          errors = errors + 1;
        end
        checked = checked + w_known;
      end else if (w_rdata !== w_before || w_masked_rdata !== w_masked_before) begin
        $display("ERROR %0t: 64x64 output changed without a read", $realtime);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    reads = 0;
    checked = 0;
    window_ce = 1'b0;
    window_we = 1'b0;
    window_addr = 11'd0;
    window_wdata = 39'd0;
    p_ren = 1'b0;
    p_wen = 1'b0;
    p_raddr = 7'd0;
    p_waddr = 7'd0;
    p_wdata = 64'd0;
    p_mask = 64'd0;
    w_ren = 1'b0;
    w_wen = 1'b0;
    w_raddr = 6'd0;
    w_waddr = 6'd0;
    w_wdata = 64'd0;
    w_mask = 64'd0;

    // fill every word once so that masked writes start from a known value
    for (k = 0; k < 2048; k = k + 1) begin
      window_written[k] = 1'b0;
    end
    for (k = 0; k < 128; k = k + 1) begin
      @(negedge clk);
      p_wen = 1'b1;
      p_waddr = k[6:0];
      p_wdata = random64(0);
      p_mask = {64{1'b1}};
      w_wen = k < 64;
      w_waddr = k[5:0];
      w_wdata = random64(0);
      w_mask = {64{1'b1}};
      @(posedge clk);
      p_ref[k] = p_wdata;
      p_written[k] = 1'b1;
      p_masked_ref[k] = p_wdata;
      if (k < 64) begin
        w_ref[k] = w_wdata;
        w_written[k] = 1'b1;
        w_masked_ref[k] = w_wdata;
      end
    end
    @(negedge clk);
    p_wen = 1'b0;
    w_wen = 1'b0;

`ifdef FOUR_STATE
    // an unwritten word reads unknown
    @(negedge clk);
    window_ce = 1'b1;
    window_we = 1'b0;
    window_addr = 11'd2047;
    @(posedge clk);
    #(PROBE);
    if (window_rdata !== {39{1'bx}}) begin
      $display("ERROR: unwritten sram_2048x39 word reads %h", window_rdata);
      errors = errors + 1;
    end
`endif

    for (k = 0; k < OPS; k = k + 1) begin
      drive(k >= OPS / 2);
      step;
    end

`ifdef FOUR_STATE
    // a read and a write of one address in one cycle give unknown data
    @(negedge clk);
    window_ce = 1'b0;
    p_ren = 1'b1;
    p_wen = 1'b1;
    p_raddr = 7'd5;
    p_waddr = 7'd5;
    w_ren = 1'b1;
    w_wen = 1'b1;
    w_raddr = 6'd9;
    w_waddr = 6'd9;
    @(posedge clk);
    #(PROBE);
    if (p_rdata !== {64{1'bx}} || w_rdata !== {64{1'bx}}) begin
      $display("ERROR: read and write of one address gave %h and %h", p_rdata, w_rdata);
      errors = errors + 1;
    end
    $display("four-state checks done");
`endif

    $display("reads %0d, checked against written data %0d", reads, checked);
    if (errors != 0 || checked < OPS) begin
      $display("FAIL tb_sram: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_sram");
    $finish;
  end

endmodule
