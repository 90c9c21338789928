module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the macro gives undefined data when one address is read and written together
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= {64{1'bx}};
      $display("%t %m: read and write of address %0d in one cycle", $time, raddr_in);
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
