// Yosys merges equal flops even when their register carries keep, so each copy of the basis bus
// also keeps its own hierarchy.
(* keep_hierarchy *)
module basis_stage (
  input clk,
  input rst_n,
  input in_valid,
  input in_hdr,
  input in_last,
  input [63:0] in_data,
  (* keep *) output reg out_valid,
  (* keep *) output reg out_hdr,
  (* keep *) output reg out_last,
  (* keep *) output reg [63:0] out_data
);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_hdr <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_hdr <= in_hdr;
      out_last <= in_last;
    end
    out_data <= in_data;
  end

endmodule
