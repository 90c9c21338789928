// One register of the synchronized core reset. Each copy keeps its own hierarchy, since Yosys merges
// equal flops even when their register carries keep, and the placer then sets each copy beside the
// registers that it resets.
(* keep_hierarchy *)
module reset_stage (
  input clk,
  input rst_n,
  (* keep *) output reg rst_n_q
);

  always @(posedge clk)
    rst_n_q <= rst_n;

endmodule
