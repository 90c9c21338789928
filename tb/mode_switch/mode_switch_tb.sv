module mode_switch_tb;

  pim_part_tb bench ();

  // sample-clock nets of the netlist, written by clock_nets.py
  `include "clock_nets.svh"

  // From the sixth smp_w edge of the first reset the mux passes smp_w alone, whatever its power-up
  // state, so the phases are checked from the eighth edge on, through the reset and every switch.
  reg phase_enable = 1'b0;

  initial begin
    repeat (8) @(posedge bench.smp_w);
    phase_enable = 1'b1;
  end

  clock_phase_monitor #(
    .WIDTH (CLOCK_NETS)
  ) phase (
    .clocks (clock_net),
    .enable (phase_enable)
  );

  // the last two nets are the mux's legs
  mode_switch_monitor monitor (
    .clk    (clock_net[0]),
    .leg_w  (clock_net[CLOCK_NETS-2]),
    .leg_d  (clock_net[CLOCK_NETS-1]),
    .enable (bench.monitor_on)
  );

  neighbour_mux neighbour ();

  // verdict, after the bench's own
  final begin : verdict
    integer minimum;
    integer failures;
    failures = phase.errors + monitor.errors + neighbour.errors;
    minimum = phase.shortest_high_ps < phase.shortest_low_ps ? phase.shortest_high_ps : phase.shortest_low_ps;
    $display("MODE_SWITCH clock: %0d nets (%0d at %0d register clock pins), %0d edges, %0d phases checked, shortest high %0d ps, shortest low %0d ps, on %s, limit %0d ps",
             CLOCK_NETS, LEAF_NETS, LEAF_REGISTERS, phase.edges, phase.phases, phase.shortest_high_ps, phase.shortest_low_ps,
             phase.shortest_name, phase.limit_ps);
    $display("MODE_SWITCH beats: %0d taken by the partition, %0d sent by the source, %0d in the vectors",
             monitor.transfers, bench.beats_accepted, bench.beat_count);
    $display("MODE_SWITCH switches: %0d (%0d to DUAL, %0d to WIDE), %0d completed, mux last old edge E%0d to E%0d, tready high again after %0.2f new periods at least, neighbour overrides %0d",
             monitor.switches, monitor.to_dual_count, monitor.to_wide_count, monitor.reported, monitor.last_old_min,
             monitor.last_old_max, monitor.ready_delay_min, neighbour.overrides);
    $display("MODE_SWITCH select phase bins (quarters) smp_w %0d %0d %0d %0d, smp_d %0d %0d %0d %0d",
             monitor.phase_bins_w[0], monitor.phase_bins_w[1], monitor.phase_bins_w[2], monitor.phase_bins_w[3],
             monitor.phase_bins_d[0], monitor.phase_bins_d[1], monitor.phase_bins_d[2], monitor.phase_bins_d[3]);
    if (phase.phases == 0) begin
      $display("MODE_SWITCH ERROR: no clock phase was checked");
      failures = failures + 1;
    end
    if (monitor.to_dual_count == 0 || monitor.to_wide_count == 0 || monitor.reported != monitor.switches) begin
      $display("MODE_SWITCH ERROR: a switch in each direction must complete");
      failures = failures + 1;
    end
    if (monitor.transfers != bench.beats_accepted || monitor.transfers == 0) begin
      $display("MODE_SWITCH ERROR: beats taken and sent differ, or none");
      failures = failures + 1;
    end
    if ((neighbour.last_edge >= 0 || neighbour.start_edge >= 0) && neighbour.overrides == 0) begin
      $display("MODE_SWITCH ERROR: the neighbour variant was never applied");
      failures = failures + 1;
    end
    if (failures == 0) $display("MODE_SWITCH PASS");
    else $display("MODE_SWITCH FAIL");
  end

endmodule
