module sram_2048x39 (
  input         clk,
  input         ce,
  input         we,
  input  [10:0] addr,
  input  [38:0] wdata,
  output [38:0] rdata
);

  fakeram7_2048x39 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
