module mode_switch_top_tb;

  cavally_pim_tb bench ();

  // sample-clock nets of the top's netlist, written by clock_nets.py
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

  // switches, counted at the select
  integer to_dual_count = 0;
  integer to_wide_count = 0;

  always @(bench.smp_sel) begin
    if (phase_enable) begin
      if (bench.smp_sel) to_dual_count = to_dual_count + 1;
      else to_wide_count = to_wide_count + 1;
    end
  end

  // verdict, after the bench's own
  final begin : verdict
    integer failures;
    failures = phase.errors;
    $display("MODE_SWITCH clock: %0d nets (%0d at %0d register clock pins), %0d edges, %0d phases checked, shortest high %0d ps, shortest low %0d ps, on %s, limit %0d ps",
             CLOCK_NETS, LEAF_NETS, LEAF_REGISTERS, phase.edges, phase.phases, phase.shortest_high_ps,
             phase.shortest_low_ps, phase.shortest_name, phase.limit_ps);
    $display("MODE_SWITCH switches: %0d (%0d to DUAL, %0d to WIDE)", to_dual_count + to_wide_count, to_dual_count,
             to_wide_count);
    if (phase.phases == 0) begin
      $display("MODE_SWITCH ERROR: no clock phase was checked");
      failures = failures + 1;
    end
    if (to_dual_count == 0 || to_wide_count == 0) begin
      $display("MODE_SWITCH ERROR: no switch in one of the directions");
      failures = failures + 1;
    end
    if (failures == 0) $display("MODE_SWITCH PASS");
    else $display("MODE_SWITCH FAIL");
  end

endmodule
