`timescale 1ns/1ps

module reset_x_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg smp_w = 1'b0;
  reg smp_d = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg smp_rst_n = 1'b0;
  reg smp_sel = 1'b0;
  reg [127:0] stream_data = 128'd0;
  reg stream_valid = 1'b0;
  reg stream_user = 1'b0;
  reg [11:0] axi_addr = 12'd0;
  reg axi_valid = 1'b0;

  wire [35:0] scan_out;
  wire tx_tready;
  wire [7:0] rx_tready;
  wire awready;
  wire wready;
  wire bvalid;
  wire [1:0] bresp;
  wire arready;
  wire rvalid;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire irq;

  integer errors = 0;
  integer run;

  // clocks
  always #0.5086265 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #1.0172525 smp_w = ~smp_w;
  initial begin
    #0.37;
    forever #1.356337 smp_d = ~smp_d;
  end
  always #5 scan_clk = ~scan_clk;

  cavally_pim dut (
    .core_clk (core_clk), .cfg_clk (cfg_clk), .smp_w (smp_w), .smp_d (smp_d), .scan_clk (scan_clk),
    .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n), .smp_rst_n (smp_rst_n), .smp_sel (smp_sel),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (36'd0), .scan_out (scan_out),
    .tx_tdata (stream_data), .tx_tvalid (stream_valid), .tx_tready (tx_tready), .tx_tuser (stream_user),
    .rx0_tdata (stream_data), .rx0_tvalid (stream_valid), .rx0_tready (rx_tready[0]), .rx0_tuser (stream_user),
    .rx1_tdata (stream_data), .rx1_tvalid (stream_valid), .rx1_tready (rx_tready[1]), .rx1_tuser (stream_user),
    .rx2_tdata (stream_data), .rx2_tvalid (stream_valid), .rx2_tready (rx_tready[2]), .rx2_tuser (stream_user),
    .rx3_tdata (stream_data), .rx3_tvalid (stream_valid), .rx3_tready (rx_tready[3]), .rx3_tuser (stream_user),
    .rx4_tdata (stream_data), .rx4_tvalid (stream_valid), .rx4_tready (rx_tready[4]), .rx4_tuser (stream_user),
    .rx5_tdata (stream_data), .rx5_tvalid (stream_valid), .rx5_tready (rx_tready[5]), .rx5_tuser (stream_user),
    .rx6_tdata (stream_data), .rx6_tvalid (stream_valid), .rx6_tready (rx_tready[6]), .rx6_tuser (stream_user),
    .rx7_tdata (stream_data), .rx7_tvalid (stream_valid), .rx7_tready (rx_tready[7]), .rx7_tuser (stream_user),
    .s_axil_awaddr (axi_addr), .s_axil_awvalid (1'b0), .s_axil_awready (awready),
    .s_axil_wdata (32'd0), .s_axil_wstrb (4'd0), .s_axil_wvalid (1'b0), .s_axil_wready (wready),
    .s_axil_bvalid (bvalid), .s_axil_bready (1'b1), .s_axil_bresp (bresp),
    .s_axil_araddr (axi_addr), .s_axil_arvalid (axi_valid), .s_axil_arready (arready),
    .s_axil_rvalid (rvalid), .s_axil_rready (1'b1), .s_axil_rdata (rdata), .s_axil_rresp (rresp),
    .irq (irq)
  );

  task check_controls(input [8*24-1:0] when);
    begin
      if (^{tx_tready, rx_tready, awready, wready, bvalid, arready, rvalid, irq} === 1'bx) begin
        $display("unknown control output %s at %0t: tx_tready %b rx_tready %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                 when, $time, tx_tready, rx_tready, awready, wready, bvalid, arready, rvalid, irq);
        errors = errors + 1;
      end
    end
  endtask

  // every register starts unknown; the resets alone must give every control output a value
  initial begin
    // +no_reset is the bad input that shows the check can fail
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      smp_rst_n = 1'b1;
    end
    #200;
    check_controls("in reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    #400;
    check_controls("after reset");

    // a register read and a few stream beats, then the controls again
    @(posedge cfg_clk);
    axi_addr = 12'h000;
    axi_valid = 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    axi_valid = 1'b0;
    for (run = 0; run < 200; run = run + 1) begin
      @(posedge smp_w);
      stream_valid <= 1'b1;
      stream_user <= (run == 3);
      stream_data <= {4{run[15:0], run[15:0]}};
    end
    stream_valid <= 1'b0;
    #200;
    check_controls("after traffic");
    if (^{rdata, rresp, bresp} === 1'bx) begin
      $display("unknown AXI4-Lite response fields: rdata %h rresp %b bresp %b", rdata, rresp, bresp);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
