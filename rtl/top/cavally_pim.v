module cavally_pim (
  input core_clk,
  input cfg_clk,
  input smp_w,
  input smp_d,
  input scan_clk,
  input core_rst_n,
  input cfg_rst_n,
  input smp_rst_n,
  input smp_sel,
  input test_mode,
  input scan_en,
  input [35:0] scan_in,
  output [35:0] scan_out,
  input [127:0] tx_tdata,
  input tx_tvalid,
  output tx_tready,
  input tx_tuser,
  input [127:0] rx0_tdata,
  input rx0_tvalid,
  output rx0_tready,
  input rx0_tuser,
  input [127:0] rx1_tdata,
  input rx1_tvalid,
  output rx1_tready,
  input rx1_tuser,
  input [127:0] rx2_tdata,
  input rx2_tvalid,
  output rx2_tready,
  input rx2_tuser,
  input [127:0] rx3_tdata,
  input rx3_tvalid,
  output rx3_tready,
  input rx3_tuser,
  input [127:0] rx4_tdata,
  input rx4_tvalid,
  output rx4_tready,
  input rx4_tuser,
  input [127:0] rx5_tdata,
  input rx5_tvalid,
  output rx5_tready,
  input rx5_tuser,
  input [127:0] rx6_tdata,
  input rx6_tvalid,
  output rx6_tready,
  input rx6_tuser,
  input [127:0] rx7_tdata,
  input rx7_tvalid,
  output rx7_tready,
  input rx7_tuser,
  input [11:0] s_axil_awaddr,
  input s_axil_awvalid,
  output s_axil_awready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  output s_axil_wready,
  output s_axil_bvalid,
  input s_axil_bready,
  output [1:0] s_axil_bresp,
  input [11:0] s_axil_araddr,
  input s_axil_arvalid,
  output s_axil_arready,
  output s_axil_rvalid,
  input s_axil_rready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,
  output irq
);

  // clock roots
  wire core_clock;
  wire cfg_clock;
  wire sample_mux_clock;
  wire sample_clock;
  wire sample_switching;

  clk_test_mux u_core_clk_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  clk_test_mux u_cfg_clk_mux (
    .clk(cfg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(cfg_clock)
  );

  clk_mux_smp u_smp_clk_mux (
    .clk_w(smp_w),
    .clk_d(smp_d),
    .sel(smp_sel),
    .arst_n(smp_rst_n),
    .clk_out(sample_mux_clock),
    .switching(sample_switching)
  );

  clk_test_mux u_smp_test_mux (
    .clk(sample_mux_clock),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(sample_clock)
  );

  // resets; the sample side of the TX stream is synchronized inside the ingress
  wire core_rst_n_sync;
  wire cfg_rst_n_sync;

  rst_sync u_core_rst_sync (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_sync)
  );

  rst_sync u_cfg_rst_sync (
    .clk(cfg_clock),
    .arst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n(cfg_rst_n_sync)
  );

  // TX stream
  wire beat_valid;
  wire [127:0] beat_data;
  wire [15:0] beat_index;
  wire stream_aligned;
  wire tx_strobe_event;

  stream_ingress u_tx_ingress (
    .smp_clk(sample_clock),
    .switching(sample_switching),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .test_mode(test_mode),
    .tdata(tx_tdata),
    .tvalid(tx_tvalid),
    .tready(tx_tready),
    .tuser(tx_tuser),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .aligned(stream_aligned),
    .next_index(),
    .strobe_err(tx_strobe_event)
  );

  // window
  wire tx_aligned;
  wire [15:0] newest;
  wire read_start;
  wire [15:0] read_index;
  wire read_done;
  wire read_invalid;
  wire [127:0] read_data;
  wire [2:0] uncorrectable_count;
  wire [2:0] ecc_corrected;
  wire [2:0] ecc_uncorrectable;

  window u_window (
    .clk(core_clock),
    .rst_n(core_rst_n_sync),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .stream_aligned(stream_aligned),
    .read_start(read_start),
    .read_index(read_index),
    .aligned(tx_aligned),
    .newest(newest),
    .read_done(read_done),
    .read_invalid(read_invalid),
    .read_data(read_data),
    .uncorrectable_count(uncorrectable_count),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  // basis terms
  wire term_valid;
  wire [3:0] term_index;
  wire [31:0] term_data;
  wire energy_valid;
  wire [31:0] energy;

  basis_gen u_basis_gen (
    .clk(core_clock),
    .rst_n(core_rst_n_sync),
    .start(read_done),
    .samples(read_data),
    .term_valid(term_valid),
    .term_index(term_index),
    .term_data(term_data),
    .energy_valid(energy_valid),
    .energy(energy)
  );

  // rounds and the basis bus
  wire ctrl_enable;
  wire ctrl_restart;
  wire ctrl_step;
  wire [3:0] forget;
  wire [15:0] lead;
  wire [10:0] delay;
  wire [31:0] excite;
  wire [14:0] pmax;
  wire [14:0] p0;
  wire [3:0] leak;
  wire [31:0] alarm;
  wire restart_taken;
  wire step_taken;
  wire round_event;
  wire skip_event;
  wire round_active;
  wire credits_full;
  wire [7:0] res_free;
  wire [7:0] bas_valid;
  wire [7:0] bas_hdr;
  wire [7:0] bas_last;
  wire [511:0] bas_data;

  basis_tx u_basis_tx (
    .clk(core_clock),
    .rst_n(core_rst_n_sync),
    .enable(ctrl_enable),
    .restart_request(ctrl_restart),
    .step_request(ctrl_step),
    .forget(forget),
    .lead(lead),
    .delay(delay),
    .excite(excite),
    .pmax(pmax),
    .p0(p0),
    .leak(leak),
    .restart_taken(restart_taken),
    .step_taken(step_taken),
    .tx_aligned(tx_aligned),
    .newest(newest),
    .read_start(read_start),
    .read_index(read_index),
    .read_done(read_done),
    .read_invalid(read_invalid),
    .uncorrectable_count(uncorrectable_count),
    .term_valid(term_valid),
    .term_index(term_index),
    .term_data(term_data),
    .energy_valid(energy_valid),
    .energy(energy),
    .res_free(res_free),
    .round_event(round_event),
    .skip_event(skip_event),
    .round_active(round_active),
    .credits_full(credits_full),
    .bas_valid(bas_valid),
    .bas_hdr(bas_hdr),
    .bas_last(bas_last),
    .bas_data(bas_data)
  );

  // ranking
  wire [7:0] res_valid;
  wire [47:0] res_tag;
  wire [255:0] res_energy;
  wire worst_valid;
  wire [4:0] worst_chain;
  wire [3:0] worst_term;
  wire [31:0] worst_energy;
  wire alarm_event;
  wire [5:0] chain_select;
  wire [31:0] chain_data;

  rank u_rank (
    .clk(core_clock),
    .rst_n(core_rst_n_sync),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_energy(res_energy),
    .alarm_threshold(alarm),
    .worst_valid(worst_valid),
    .worst_chain(worst_chain),
    .worst_term(worst_term),
    .worst_energy(worst_energy),
    .alarm_event(alarm_event),
    .read_select(chain_select),
    .read_data(chain_data)
  );

  // status and counters
  wire [7:0] sts_missed;
  wire [7:0] sts_strobe_err;
  wire [7:0] sts_reinit;
  wire status_write;
  wire [23:0] status_clear_mask;
  wire [4:0] counter_clear;
  wire [23:0] status_bits;
  wire [31:0] rounds;
  wire [31:0] skips;
  wire [31:0] ecc_corr;
  wire [31:0] ecc_uncorr;
  wire [31:0] reinits;
  wire state_idle;

  status u_status (
    .clk(core_clock),
    .rst_n(core_rst_n_sync),
    .alarm_event(alarm_event),
    .tx_strobe_event(tx_strobe_event),
    .corrected_count(ecc_corrected),
    .uncorrectable_count(ecc_uncorrectable),
    .sts_missed(sts_missed),
    .sts_strobe_err(sts_strobe_err),
    .sts_reinit(sts_reinit),
    .round_event(round_event),
    .skip_event(skip_event),
    .round_active(round_active),
    .credits_full(credits_full),
    .status_write(status_write),
    .status_clear_mask(status_clear_mask),
    .counter_clear(counter_clear),
    .status(status_bits),
    .rounds(rounds),
    .skips(skips),
    .ecc_corr(ecc_corr),
    .ecc_uncorr(ecc_uncorr),
    .reinits(reinits),
    .idle(state_idle)
  );

  // registers
  regs u_regs (
    .clk(cfg_clock),
    .rst_n(cfg_rst_n_sync),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .ctrl_enable(ctrl_enable),
    .ctrl_restart(ctrl_restart),
    .ctrl_step(ctrl_step),
    .forget(forget),
    .lead(lead),
    .delay(delay),
    .excite(excite),
    .pmax(pmax),
    .p0(p0),
    .leak(leak),
    .alarm(alarm),
    .restart_taken(restart_taken),
    .step_taken(step_taken),
    .status_write(status_write),
    .status_clear_mask(status_clear_mask),
    .counter_clear(counter_clear),
    .status(status_bits),
    .rounds(rounds),
    .skips(skips),
    .ecc_corr(ecc_corr),
    .ecc_uncorr(ecc_uncorr),
    .reinits(reinits),
    .worst_valid(worst_valid),
    .worst_chain(worst_chain),
    .worst_term(worst_term),
    .worst_energy(worst_energy),
    .tx_aligned(tx_aligned),
    .newest(newest),
    .state_idle(state_idle),
    .chain_select(chain_select),
    .chain_data(chain_data)
  );

  // partitions: core_clk comes from the top's test mux, so that the top's registers and the partitions'
  // pins hang on one clock net and the tree builder balances the partitions' internal insertion against
  // the top's registers (in test mode each partition's own test mux selects its scan_clk pin)

  pim_part u_part0 (
    .rx_tdata(rx0_tdata),
    .rx_tvalid(rx0_tvalid),
    .rx_tready(rx0_tready),
    .rx_tuser(rx0_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[0]),
    .bas_hdr(bas_hdr[0]),
    .bas_last(bas_last[0]),
    .bas_data(bas_data[63:0]),
    .res_valid(res_valid[0]),
    .res_tag(res_tag[5:0]),
    .res_energy(res_energy[31:0]),
    .res_free(res_free[0]),
    .sts_missed(sts_missed[0]),
    .sts_strobe_err(sts_strobe_err[0]),
    .sts_reinit(sts_reinit[0]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  pim_part u_part1 (
    .rx_tdata(rx1_tdata),
    .rx_tvalid(rx1_tvalid),
    .rx_tready(rx1_tready),
    .rx_tuser(rx1_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[1]),
    .bas_hdr(bas_hdr[1]),
    .bas_last(bas_last[1]),
    .bas_data(bas_data[127:64]),
    .res_valid(res_valid[1]),
    .res_tag(res_tag[11:6]),
    .res_energy(res_energy[63:32]),
    .res_free(res_free[1]),
    .sts_missed(sts_missed[1]),
    .sts_strobe_err(sts_strobe_err[1]),
    .sts_reinit(sts_reinit[1]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pim_part u_part2 (
    .rx_tdata(rx2_tdata),
    .rx_tvalid(rx2_tvalid),
    .rx_tready(rx2_tready),
    .rx_tuser(rx2_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[2]),
    .bas_hdr(bas_hdr[2]),
    .bas_last(bas_last[2]),
    .bas_data(bas_data[191:128]),
    .res_valid(res_valid[2]),
    .res_tag(res_tag[17:12]),
    .res_energy(res_energy[95:64]),
    .res_free(res_free[2]),
    .sts_missed(sts_missed[2]),
    .sts_strobe_err(sts_strobe_err[2]),
    .sts_reinit(sts_reinit[2]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pim_part u_part3 (
    .rx_tdata(rx3_tdata),
    .rx_tvalid(rx3_tvalid),
    .rx_tready(rx3_tready),
    .rx_tuser(rx3_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[3]),
    .bas_hdr(bas_hdr[3]),
    .bas_last(bas_last[3]),
    .bas_data(bas_data[255:192]),
    .res_valid(res_valid[3]),
    .res_tag(res_tag[23:18]),
    .res_energy(res_energy[127:96]),
    .res_free(res_free[3]),
    .sts_missed(sts_missed[3]),
    .sts_strobe_err(sts_strobe_err[3]),
    .sts_reinit(sts_reinit[3]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  pim_part u_part4 (
    .rx_tdata(rx4_tdata),
    .rx_tvalid(rx4_tvalid),
    .rx_tready(rx4_tready),
    .rx_tuser(rx4_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[4]),
    .bas_hdr(bas_hdr[4]),
    .bas_last(bas_last[4]),
    .bas_data(bas_data[319:256]),
    .res_valid(res_valid[4]),
    .res_tag(res_tag[29:24]),
    .res_energy(res_energy[159:128]),
    .res_free(res_free[4]),
    .sts_missed(sts_missed[4]),
    .sts_strobe_err(sts_strobe_err[4]),
    .sts_reinit(sts_reinit[4]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  pim_part u_part5 (
    .rx_tdata(rx5_tdata),
    .rx_tvalid(rx5_tvalid),
    .rx_tready(rx5_tready),
    .rx_tuser(rx5_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[5]),
    .bas_hdr(bas_hdr[5]),
    .bas_last(bas_last[5]),
    .bas_data(bas_data[383:320]),
    .res_valid(res_valid[5]),
    .res_tag(res_tag[35:30]),
    .res_energy(res_energy[191:160]),
    .res_free(res_free[5]),
    .sts_missed(sts_missed[5]),
    .sts_strobe_err(sts_strobe_err[5]),
    .sts_reinit(sts_reinit[5]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  pim_part u_part6 (
    .rx_tdata(rx6_tdata),
    .rx_tvalid(rx6_tvalid),
    .rx_tready(rx6_tready),
    .rx_tuser(rx6_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[6]),
    .bas_hdr(bas_hdr[6]),
    .bas_last(bas_last[6]),
    .bas_data(bas_data[447:384]),
    .res_valid(res_valid[6]),
    .res_tag(res_tag[41:36]),
    .res_energy(res_energy[223:192]),
    .res_free(res_free[6]),
    .sts_missed(sts_missed[6]),
    .sts_strobe_err(sts_strobe_err[6]),
    .sts_reinit(sts_reinit[6]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  pim_part u_part7 (
    .rx_tdata(rx7_tdata),
    .rx_tvalid(rx7_tvalid),
    .rx_tready(rx7_tready),
    .rx_tuser(rx7_tuser),
    .smp_w(smp_w),
    .smp_d(smp_d),
    .bas_valid(bas_valid[7]),
    .bas_hdr(bas_hdr[7]),
    .bas_last(bas_last[7]),
    .bas_data(bas_data[511:448]),
    .res_valid(res_valid[7]),
    .res_tag(res_tag[47:42]),
    .res_energy(res_energy[255:224]),
    .res_free(res_free[7]),
    .sts_missed(sts_missed[7]),
    .sts_strobe_err(sts_strobe_err[7]),
    .sts_reinit(sts_reinit[7]),
    .core_clk(core_clock),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_sel(smp_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the flow stitches the top's own chains and replaces these
  assign scan_out[35:32] = 4'd0;

endmodule
