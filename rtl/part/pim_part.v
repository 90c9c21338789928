`include "pim_defines.vh"

module pim_part #(
  parameter MAC_UNITS = `PIM_MAC_UNITS
) (
  input  [127:0] rx_tdata,
  input          rx_tvalid,
  output         rx_tready,
  input          rx_tuser,
  input          smp_w,
  input          smp_d,
  input          bas_valid,
  input          bas_hdr,
  input          bas_last,
  input  [63:0]  bas_data,
  output         res_valid,
  output [5:0]   res_tag,
  output [31:0]  res_energy,
  output         res_free,
  output         sts_missed,
  output         sts_strobe_err,
  output         sts_reinit,
  input          core_clk,
  input          scan_clk,
  input          core_rst_n,
  input          smp_rst_n,
  input          smp_sel,
  input          test_mode,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  wire         clk;
  wire         scan_unused;
  wire         smp_clk_mux;
  wire         smp_clk;
  wire         switching;
  wire         core_rst_n_sync;

  wire         beat_valid;
  wire [127:0] beat_data;
  wire [15:0]  beat_index;
  wire         aligned;
  wire [15:0]  next_index;
  wire         strobe_err;

  wire         head;
  wire [1:0]   header_seen;
  wire [1:0]   trailer_seen;
  wire [31:0]  capture_index;
  wire         head_restart;
  wire         head_skip;
  wire [3:0]   head_shift;
  wire [3:0]   head_leak;
  wire [15:0]  head_pmax;
  wire [15:0]  head_p0;
  wire [511:0] head_terms;
  wire [1:0]   capture_done;
  wire [1:0]   capture_missed;
  wire [127:0] head_samples;
  wire         head_ready;
  wire         buffer_free;

  wire [3:0]   p_ren;
  wire [27:0]  p_raddr;
  wire [255:0] p_rdata;
  wire [3:0]   p_wen;
  wire [6:0]   p_waddr;
  wire [63:0]  p_wdata;
  wire         w_ren;
  wire [5:0]   w_raddr;
  wire [63:0]  w_rdata;
  wire         w_wen;
  wire [5:0]   w_waddr;
  wire [63:0]  w_wdata;

  wire         result_valid;
  wire [5:0]   result_tag;
  wire [31:0]  result_energy;
  wire         missed;
  wire         reinit;

  // clocks and reset
  clk_test_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clk_mux_smp u_smp_clk_mux (
    .clk_w     (smp_w),
    .clk_d     (smp_d),
    .sel       (smp_sel),
    .arst_n    (smp_rst_n),
    .clk_out   (smp_clk_mux),
    .switching (switching)
  );

  clk_test_mux u_smp_test_mux (
    .clk       (smp_clk_mux),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  rst_sync u_core_rst_sync (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  // RX stream
  stream_ingress u_rx_ingress (
    .smp_clk    (smp_clk),
    .switching  (switching),
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .test_mode  (test_mode),
    .tdata      (rx_tdata),
    .tvalid     (rx_tvalid),
    .tready     (rx_tready),
    .tuser      (rx_tuser),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .aligned    (aligned),
    .next_index (next_index),
    .strobe_err (strobe_err)
  );

  // basis buffers and capture
  basis_rx u_basis_rx (
    .clk           (clk),
    .rst_n         (core_rst_n_sync),
    .bas_valid     (bas_valid),
    .bas_hdr       (bas_hdr),
    .bas_last      (bas_last),
    .bas_data      (bas_data),
    .free          (buffer_free),
    .head          (head),
    .header_seen   (header_seen),
    .trailer_seen  (trailer_seen),
    .capture_index (capture_index),
    .head_restart  (head_restart),
    .head_skip     (head_skip),
    .head_shift    (head_shift),
    .head_leak     (head_leak),
    .head_pmax     (head_pmax),
    .head_p0       (head_p0),
    .head_terms    (head_terms)
  );

  capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n_sync),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .aligned       (aligned),
    .next_index    (next_index),
    .header_seen   (header_seen),
    .capture_index (capture_index),
    .head          (head),
    .free          (buffer_free),
    .done          (capture_done),
    .missed        (capture_missed),
    .head_samples  (head_samples)
  );

  assign head_ready = trailer_seen[head] && capture_done[head];

  // RLS engine
  rls_seq #(
    .MAC_UNITS (MAC_UNITS)
  ) u_rls_seq (
    .clk           (clk),
    .rst_n         (core_rst_n_sync),
    .head_ready    (head_ready),
    .head_restart  (head_restart),
    .head_skip     (head_skip),
    .head_missed   (capture_missed[head]),
    .head_shift    (head_shift),
    .head_leak     (head_leak),
    .head_pmax     (head_pmax),
    .head_p0       (head_p0),
    .head_terms    (head_terms),
    .head_samples  (head_samples),
    .buffer_free   (buffer_free),
    .p_ren         (p_ren),
    .p_raddr       (p_raddr),
    .p_rdata       (p_rdata),
    .p_wen         (p_wen),
    .p_waddr       (p_waddr),
    .p_wdata       (p_wdata),
    .w_ren         (w_ren),
    .w_raddr       (w_raddr),
    .w_rdata       (w_rdata),
    .w_wen         (w_wen),
    .w_waddr       (w_waddr),
    .w_wdata       (w_wdata),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_energy (result_energy),
    .missed        (missed),
    .reinit        (reinit)
  );

  // P of each chain, then w and E
  sram_128x64 u_p_ram0 (
    .clk   (clk),
    .ren   (p_ren[0]),
    .raddr (p_raddr[6:0]),
    .rdata (p_rdata[63:0]),
    .wen   (p_wen[0]),
    .waddr (p_waddr),
    .wdata (p_wdata)
  );

  sram_128x64 u_p_ram1 (
    .clk   (clk),
    .ren   (p_ren[1]),
    .raddr (p_raddr[13:7]),
    .rdata (p_rdata[127:64]),
    .wen   (p_wen[1]),
    .waddr (p_waddr),
    .wdata (p_wdata)
  );

  sram_128x64 u_p_ram2 (
    .clk   (clk),
    .ren   (p_ren[2]),
    .raddr (p_raddr[20:14]),
    .rdata (p_rdata[191:128]),
    .wen   (p_wen[2]),
    .waddr (p_waddr),
    .wdata (p_wdata)
  );

  sram_128x64 u_p_ram3 (
    .clk   (clk),
    .ren   (p_ren[3]),
    .raddr (p_raddr[27:21]),
    .rdata (p_rdata[255:192]),
    .wen   (p_wen[3]),
    .waddr (p_waddr),
    .wdata (p_wdata)
  );

  sram_64x64 u_w_ram (
    .clk   (clk),
    .ren   (w_ren),
    .raddr (w_raddr),
    .rdata (w_rdata),
    .wen   (w_wen),
    .waddr (w_waddr),
    .wdata (w_wdata)
  );

  // results
  res_tx u_res_tx (
    .clk            (clk),
    .rst_n          (core_rst_n_sync),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_energy  (result_energy),
    .buffer_free    (buffer_free),
    .missed         (missed),
    .reinit         (reinit),
    .strobe_err     (strobe_err),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_energy     (res_energy),
    .res_free       (res_free),
    .sts_missed     (sts_missed),
    .sts_strobe_err (sts_strobe_err),
    .sts_reinit     (sts_reinit)
  );

  // the scan flow stitches the chains to these ports
  assign scan_out    = 4'd0;
  assign scan_unused = scan_en | (|scan_in);

endmodule
