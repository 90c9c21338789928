`include "pim_defines.vh"

module regs (
  input clk,
  input rst_n,
  input [11:0] s_axil_awaddr,
  input s_axil_awvalid,
  output reg s_axil_awready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  output reg s_axil_wready,
  output reg s_axil_bvalid,
  input s_axil_bready,
  output reg [1:0] s_axil_bresp,
  input [11:0] s_axil_araddr,
  input s_axil_arvalid,
  output reg s_axil_arready,
  output reg s_axil_rvalid,
  input s_axil_rready,
  output reg [31:0] s_axil_rdata,
  output reg [1:0] s_axil_rresp,
  output reg irq,
  output reg ctrl_enable,
  output reg ctrl_restart,
  output reg ctrl_step,
  output reg [3:0] forget,
  output reg [15:0] lead,
  output reg [10:0] delay,
  output reg [31:0] excite,
  output reg [14:0] pmax,
  output reg [14:0] p0,
  output reg [3:0] leak,
  output reg [31:0] alarm,
  input restart_taken,
  input step_taken,
  output reg status_write,
  output reg [23:0] status_clear_mask,
  output reg [4:0] counter_clear,
  input [23:0] status,
  input [31:0] rounds,
  input [31:0] skips,
  input [31:0] ecc_corr,
  input [31:0] ecc_uncorr,
  input [31:0] reinits,
  input worst_valid,
  input [4:0] worst_chain,
  input [3:0] worst_term,
  input [31:0] worst_energy,
  input tx_aligned,
  input [15:0] newest,
  input state_idle,
  output [5:0] chain_select,
  input [31:0] chain_data
);

  localparam [9:0] WORD_ID = 10'h000;
  localparam [9:0] WORD_CTRL = 10'h001;
  localparam [9:0] WORD_FORGET = 10'h002;
  localparam [9:0] WORD_LEAD = 10'h003;
  localparam [9:0] WORD_DELAY = 10'h004;
  localparam [9:0] WORD_EXCITE = 10'h005;
  localparam [9:0] WORD_PMAX = 10'h006;
  localparam [9:0] WORD_P0 = 10'h007;
  localparam [9:0] WORD_LEAK = 10'h008;
  localparam [9:0] WORD_ALARM = 10'h009;
  localparam [9:0] WORD_STATUS = 10'h00A;
  localparam [9:0] WORD_IRQ_ENABLE = 10'h00B;
  localparam [9:0] WORD_ROUNDS = 10'h00C;
  localparam [9:0] WORD_SKIPS = 10'h00D;
  localparam [9:0] WORD_ECC_CORR = 10'h00E;
  localparam [9:0] WORD_ECC_UNCORR = 10'h00F;
  localparam [9:0] WORD_REINITS = 10'h010;
  localparam [9:0] WORD_WORST = 10'h011;
  localparam [9:0] WORD_WORST_ENERGY = 10'h012;
  localparam [9:0] WORD_TX_INDEX = 10'h013;
  localparam [9:0] WORD_STATE = 10'h014;

  localparam [31:0] ID_VALUE = 32'hCA71_0100 | `PIM_MAC_UNITS;
  localparam [23:0] STATUS_FIELDS = 24'hFFFF0F;

  // handshakes; an address or data beat that arrives alone is held until its partner comes
  reg address_held;
  reg [9:0] held_word;
  reg data_held;
  reg [31:0] held_data;
  reg [3:0] held_strobe;
  wire address_take = s_axil_awvalid && s_axil_awready;
  wire data_take = s_axil_wvalid && s_axil_wready;
  wire write_accept = (address_held || address_take) && (data_held || data_take);
  wire [9:0] write_word = address_held ? held_word : s_axil_awaddr[11:2];
  wire [31:0] write_data = data_held ? held_data : s_axil_wdata;
  wire [3:0] write_strobe = data_held ? held_strobe : s_axil_wstrb;
  wire read_accept = s_axil_arvalid && s_axil_arready;
  wire [9:0] read_word = s_axil_araddr[11:2];

  function mapped;
    input [9:0] word;
    begin
      mapped = word <= WORD_STATE || word[9:6] == 4'b0001;
    end
  endfunction


  // register values after this cycle's write, byte lanes by wstrb
  reg [23:0] irq_enable;
  wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [31:0] write_bits = write_data & strobe_mask;
  wire write_ctrl = write_accept && write_word == WORD_CTRL && write_strobe[0];
  wire [3:0] forget_merged = (forget & ~strobe_mask[3:0]) | write_bits[3:0];
  wire [14:0] p0_merged = (p0 & ~strobe_mask[14:0]) | write_bits[14:0];

  wire next_enable = write_ctrl ? write_data[0] : ctrl_enable;
  wire next_restart = (ctrl_restart && !restart_taken) || (write_ctrl && write_data[1]);
  wire next_step = (ctrl_step && !step_taken) || (write_ctrl && write_data[2]);
  wire [3:0] next_forget = write_accept && write_word == WORD_FORGET ?
                           (forget_merged[3:1] == 3'd0 ? 4'd2 : forget_merged) : forget;
  wire [15:0] next_lead = write_accept && write_word == WORD_LEAD ?
                          (lead & ~strobe_mask[15:0]) | write_bits[15:0] : lead;
  wire [10:0] next_delay = write_accept && write_word == WORD_DELAY ?
                           (delay & ~strobe_mask[10:0]) | write_bits[10:0] : delay;
  wire [31:0] next_excite = write_accept && write_word == WORD_EXCITE ?
                            (excite & ~strobe_mask) | write_bits : excite;
  wire [14:0] next_pmax = write_accept && write_word == WORD_PMAX ?
                          (pmax & ~strobe_mask[14:0]) | write_bits[14:0] : pmax;
  wire [14:0] next_p0 = write_accept && write_word == WORD_P0 ?
                        (p0_merged == 15'd0 ? 15'd1 : p0_merged) : p0;
  wire [3:0] next_leak = write_accept && write_word == WORD_LEAK ?
                         (leak & ~strobe_mask[3:0]) | write_bits[3:0] : leak;
  wire [31:0] next_alarm = write_accept && write_word == WORD_ALARM ?
                           (alarm & ~strobe_mask) | write_bits : alarm;
  wire [23:0] next_irq_enable = write_accept && write_word == WORD_IRQ_ENABLE ?
                                (irq_enable & ~strobe_mask[23:0]) | write_bits[23:0] : irq_enable;

  // write side effects on core-domain registers
  wire write_status = write_accept && write_word == WORD_STATUS;
  wire [23:0] clear_mask = write_bits[23:0] & STATUS_FIELDS;
  wire [4:0] write_counter;

  assign write_counter[0] = write_accept && write_word == WORD_ROUNDS;
  assign write_counter[1] = write_accept && write_word == WORD_SKIPS;
  assign write_counter[2] = write_accept && write_word == WORD_ECC_CORR;
  assign write_counter[3] = write_accept && write_word == WORD_ECC_UNCORR;
  assign write_counter[4] = write_accept && write_word == WORD_REINITS;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_restart <= 1'b0;
      ctrl_step <= 1'b0;
      forget <= 4'd8;
      lead <= 16'd64;
      delay <= 11'd0;
      excite <= 32'd0;
      pmax <= 15'd24576;
      p0 <= 15'd16384;
      leak <= 4'd4;
      alarm <= 32'hFFFF_FFFF;
      irq_enable <= 24'd0;
      status_write <= 1'b0;
      status_clear_mask <= 24'd0;
      counter_clear <= 5'd0;
    end else begin
      ctrl_enable <= next_enable;
      ctrl_restart <= next_restart;
      ctrl_step <= next_step;
      forget <= next_forget;
      lead <= next_lead;
      delay <= next_delay;
      excite <= next_excite;
      pmax <= next_pmax;
      p0 <= next_p0;
      leak <= next_leak;
      alarm <= next_alarm;
      irq_enable <= next_irq_enable;
      status_write <= write_status;
      status_clear_mask <= write_status ? clear_mask : 24'd0;
      counter_clear <= write_counter;
    end
  end

  // the window's index, copied next to the read multiplexer so that its wire across the die and the
  // multiplexer are timed in separate cycles; TX_INDEX reads a value up to one cfg_clk cycle old
  reg tx_aligned_q;
  reg [15:0] newest_q;

  always @(posedge clk) begin
    tx_aligned_q <= tx_aligned;
    newest_q <= newest;
  end

  // read address, registered at the handshake. The read data is formed in the next cycle from the
  // registers, which by then hold any write accepted together with the read, so that write comes first.
  reg read_pending;
  reg [9:0] read_word_q;

  always @(posedge clk) begin
    if (read_accept)
      read_word_q <= read_word;
  end

  assign chain_select = {read_word_q[5], read_word_q[4:0]};

  reg [31:0] read_value;

  always @(*) begin
    case (read_word_q)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {29'd0, ctrl_step, ctrl_restart, ctrl_enable};
      WORD_FORGET: read_value = {28'd0, forget};
      WORD_LEAD: read_value = {16'd0, lead};
      WORD_DELAY: read_value = {21'd0, delay};
      WORD_EXCITE: read_value = excite;
      WORD_PMAX: read_value = {17'd0, pmax};
      WORD_P0: read_value = {17'd0, p0};
      WORD_LEAK: read_value = {28'd0, leak};
      WORD_ALARM: read_value = alarm;
      WORD_STATUS: read_value = {8'd0, status & ~(status_write ? status_clear_mask : 24'd0)};
      WORD_IRQ_ENABLE: read_value = {8'd0, irq_enable};
      WORD_ROUNDS: read_value = counter_clear[0] ? 32'd0 : rounds;
      WORD_SKIPS: read_value = counter_clear[1] ? 32'd0 : skips;
      WORD_ECC_CORR: read_value = counter_clear[2] ? 32'd0 : ecc_corr;
      WORD_ECC_UNCORR: read_value = counter_clear[3] ? 32'd0 : ecc_uncorr;
      WORD_REINITS: read_value = counter_clear[4] ? 32'd0 : reinits;
      WORD_WORST: read_value = {worst_valid, 22'd0, worst_chain, worst_term};
      WORD_WORST_ENERGY: read_value = worst_energy;
      WORD_TX_INDEX: read_value = {tx_aligned_q, 15'd0, newest_q};
      WORD_STATE: read_value = {31'd0, state_idle};
      default: read_value = read_word_q[9:6] == 4'b0001 ? chain_data : 32'd0;
    endcase
  end

  // responses, one outstanding per channel
  always @(posedge clk) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'd0;
    end else if (write_accept) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= mapped(write_word) ? 2'd0 : 2'd2;
    end else if (s_axil_bvalid) begin
      if (s_axil_bready) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
        s_axil_bvalid <= 1'b0;
      end
    end else begin
      if (address_take) begin
        address_held <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (!address_held) begin
        s_axil_awready <= 1'b1;
      end
      if (data_take) begin
        data_held <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (!data_held) begin
        s_axil_wready <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (address_take)
      held_word <= s_axil_awaddr[11:2];
    if (data_take) begin
      held_data <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      read_pending <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= 2'd0;
    end else begin
      if (read_accept) begin
        s_axil_arready <= 1'b0;
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
        s_axil_rresp <= mapped(read_word_q) ? 2'd0 : 2'd2;
      end else if (s_axil_rvalid) begin
        if (s_axil_rready) begin
          s_axil_arready <= 1'b1;
          s_axil_rvalid <= 1'b0;
        end
      end else begin
        s_axil_arready <= 1'b1;
      end
    end
  end

  // interrupt
  always @(posedge clk) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(status & irq_enable);
  end

endmodule
