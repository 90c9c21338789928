module clock_phase_monitor #(
  parameter integer WIDTH = 1
) (
  input [WIDTH-1:0] clocks,
  input             enable
);

  integer    limit_ps;
  integer    errors;
  integer    edges;
  integer    phases;
  integer    shortest_high_ps;
  integer    shortest_low_ps;
  integer    shortest_any_ps;
  integer    shortest_net;
  realtime   last_edge [0:WIDTH-1];
  reg        started [0:WIDTH-1];
  reg  [WIDTH-1:0] previous;
  string     shortest_name;

  // names of the nets, written by clock_nets.py
  `include "clock_names.svh"

  // smp_w runs at a half period of 1.0172525 ns, which the 1 ps resolution makes 1017 ps
  initial begin
    if (!$value$plusargs("phase_limit_ps=%d", limit_ps)) limit_ps = 1017;
    errors = 0;
    edges = 0;
    phases = 0;
    shortest_high_ps = 1000000;
    shortest_low_ps = 1000000;
    shortest_any_ps = 1000000;
    shortest_net = -1;
    shortest_name = "none";
    previous = clocks;
    for (int i = 0; i < WIDTH; i++) started[i] = 1'b0;
  end

  always @(clocks) begin : watch
    integer width_ps;
    string  level;
    for (int i = 0; i < WIDTH; i++) begin
      if (clocks[i] !== previous[i]) begin
        if (enable) begin
          if (clocks[i] !== 1'b0 && clocks[i] !== 1'b1) begin
            errors = errors + 1;
            if (errors <= 20) $display("PHASE ERROR %0.3f ns: %s is unknown", $realtime, clock_name(i));
          end else if (started[i]) begin
            width_ps = $rtoi(($realtime - last_edge[i]) * 1000.0 + 0.5);
            phases = phases + 1;
            if (previous[i] === 1'b1 && width_ps < shortest_high_ps) shortest_high_ps = width_ps;
            if (previous[i] === 1'b0 && width_ps < shortest_low_ps) shortest_low_ps = width_ps;
            if (width_ps < shortest_any_ps) begin
              shortest_any_ps = width_ps;
              shortest_net = i;
              shortest_name = clock_name(i);
            end
            if (width_ps < limit_ps) begin
              errors = errors + 1;
              if (previous[i]) level = "high";
              else level = "low";
              if (errors <= 20)
                $display("PHASE ERROR %0.3f ns: %s %s phase of %0d ps, shorter than %0d ps", $realtime,
                         clock_name(i), level, width_ps, limit_ps);
            end
          end
          edges = edges + 1;
          started[i] = 1'b1;
        end
        last_edge[i] = $realtime;
      end
    end
    previous = clocks;
  end

endmodule
