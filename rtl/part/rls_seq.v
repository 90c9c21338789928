module rls_seq #(
  parameter MAC_UNITS = 2
) (
  input              clk,
  input              rst_n,

  input              head_ready,
  input              head_restart,
  input              head_skip,
  input              head_missed,
  input      [3:0]   head_shift,
  input      [3:0]   head_leak,
  input      [15:0]  head_pmax,
  input      [15:0]  head_p0,
  input      [511:0] head_terms,
  input      [127:0] head_samples,
  output             buffer_free,

  output reg [3:0]   p_ren,
  output     [27:0]  p_raddr,
  input      [255:0] p_rdata,
  output reg [3:0]   p_wen,
  output reg [6:0]   p_waddr,
  output reg [63:0]  p_wdata,

  output reg         w_ren,
  output reg [5:0]   w_raddr,
  input      [63:0]  w_rdata,
  output reg         w_wen,
  output reg [5:0]   w_waddr,
  output reg [63:0]  w_wdata,

  output reg         result_valid,
  output reg [5:0]   result_tag,
  output reg [31:0]  result_energy,
  output reg         missed,
  output reg         reinit
);

  localparam SLOTS   = 2;
  localparam WE_SLOT = MAC_UNITS - 1;

  localparam [2:0] OP_P1     = 3'd1;
  localparam [2:0] OP_ALPHA  = 3'd2;
  localparam [2:0] OP_ERR    = 3'd3;
  localparam [2:0] OP_GAIN   = 3'd4;
  localparam [2:0] OP_WUPD   = 3'd5;
  localparam [2:0] OP_ENERGY = 3'd6;
  localparam [2:0] OP_P2     = 3'd7;

  localparam [1:0] MODE_MUL    = 2'd0;
  localparam [1:0] MODE_CONJ_A = 2'd1;
  localparam [1:0] MODE_CONJ_B = 2'd2;

  localparam [3:0] ST_IDLE    = 4'd0;
  localparam [3:0] ST_ROUND   = 4'd1;
  localparam [3:0] ST_FREE    = 4'd2;
  localparam [3:0] ST_START   = 4'd3;
  localparam [3:0] ST_PASS1   = 4'd4;
  localparam [3:0] ST_AE      = 4'd5;
  localparam [3:0] ST_AE_WAIT = 4'd6;
  localparam [3:0] ST_DECIDE  = 4'd7;
  localparam [3:0] ST_RECIP   = 4'd8;
  localparam [3:0] ST_GAIN    = 4'd9;
  localparam [3:0] ST_WE      = 4'd10;
  localparam [3:0] ST_PASS2   = 4'd11;
  localparam [3:0] ST_NEXT    = 4'd12;

  localparam [4:0] AE_LAST   = MAC_UNITS == 2 ? 5'd15 : 5'd31;
  localparam [4:0] GAIN_LAST = MAC_UNITS == 2 ? 5'd7 : 5'd15;
  localparam [5:0] WE_LAST   = 6'd37;

  // clamp of a 48-bit value to [-32767, 32767], tested on the high bits so that no comparator follows
  // the adders
  function [15:0] sat16;
    input [47:0] value;
    reg          high_zeros;
    reg          high_ones;
    begin
      high_zeros = ~|value[47:15];
      high_ones  = &value[47:15];
      if (!value[47] && !high_zeros) begin
        sat16 = 16'h7FFF;
      end else if (value[47] && (!high_ones || value[14:0] == 15'd0)) begin
        sat16 = 16'h8001;
      end else begin
        sat16 = value[15:0];
      end
    end
  endfunction

  // w + rnd(v, 13) as one add, the rounding bias filling the bits below w and the carry in placed
  // below an extra low bit
  function [48:0] coefficient_step;
    input [15:0] w;
    input [32:0] v;
    reg   [48:0] biased;
    begin
      biased           = {{19{w[15]}}, w, 13'h0FFF, 1'b1} + {{15{v[32]}}, v, ~v[32]};
      coefficient_step = $signed(biased) >>> 14;
    end
  endfunction

  // sequencer state
  reg  [3:0]   state;
  reg  [1:0]   chain;
  reg  [6:0]   word;
  reg          sub;
  reg  [3:0]   row;
  reg  [3:0]   col;
  reg          diag;
  reg  [3:0]   next_row;
  reg  [3:0]   next_col;
  reg          next_diag;
  reg  [4:0]   step;
  reg  [3:0]   pend_restart;
  reg  [3:0]   pend_reload;
  reg          upd_restart;
  reg          upd_fresh;
  reg  [3:0]   upd_shift;
  reg  [15:0]  forget;
  reg          p_bad;
  reg  [39:0]  alpha_acc;
  reg  [39:0]  err_acc_re;
  reg  [39:0]  err_acc_im;
  reg  [39:0]  denominator;
  reg  [15:0]  e_re;
  reg  [15:0]  e_im;
  reg          recip_start;
  wire         recip_done;
  wire [14:0]  recip_value;
  wire [26:0]  forget_offset;
  reg  [31:0]  sample;
  reg  [15:0]  pmax;
  reg  [27:0]  err_round_re;
  reg  [27:0]  err_round_im;
  wire [27:0]  err_rounded_re;
  wire [27:0]  err_rounded_im;
  reg  [27:0]  err_diff_re;
  reg  [27:0]  err_diff_im;
  reg          err_diff_ready;
  wire         p1_advance;
  wire         p2_advance;
  wire         mac_busy;
  wire         we_busy;

  // coefficient and energy thread
  reg          we_run;
  reg  [5:0]   we_step;
  reg  [1:0]   we_chain;
  reg          we_restart;
  reg  [3:0]   we_leak;

  // pass 2 settings, held until the write pipeline has drained
  reg  [1:0]   p2_chain;
  reg          p2_fresh;
  reg  [4:0]   p2_step;
  (* keep *) reg [4:0] shift_first_re;
  (* keep *) reg [4:0] shift_first_im;
  (* keep *) reg [4:0] shift_second_re;
  (* keep *) reg [4:0] shift_second_im;
  reg  [15:0]  p2_p0;

  // issue bundle
  reg  [SLOTS-1:0]   iss_valid;
  reg  [3*SLOTS-1:0] iss_kind;
  reg  [4*SLOTS-1:0] iss_dindex;
  reg  [4*SLOTS-1:0] iss_xindex;
  reg  [4*SLOTS-1:0] iss_pindex;
  reg  [4*SLOTS-1:0] iss_kindex;
  reg  [SLOTS-1:0]   iss_first;
  reg  [SLOTS-1:0]   iss_half;
  reg                iss_hold;
  reg                iss_p1_read;
  reg                iss_err_read;
  reg  [3:0]         iss_err_index;
  reg                iss_word;
  reg  [1:0]         iss_g_re;
  reg  [1:0]         iss_g_im;

  // slot pipeline taps
  wire [SLOTS-1:0]    slot_busy;
  wire [SLOTS-1:0]    slot_diag_check;
  wire [4*SLOTS-1:0]  slot_diag_index;
  wire [16*SLOTS-1:0] slot_diag_value;
  reg  [SLOTS-1:0]    check_valid;
  reg  [4*SLOTS-1:0]  check_index;
  reg  [16*SLOTS-1:0] check_value;
  wire                we_c1_read;
  wire [3:0]          we_c1_index;
  wire                hold_c4;
  wire [SLOTS-1:0]    slot_m2_valid;
  wire [3*SLOTS-1:0]  slot_m2_kind;
  wire [4*SLOTS-1:0]  slot_m2_dindex;
  wire [SLOTS-1:0]    slot_c4_valid;
  wire [3*SLOTS-1:0]  slot_c4_kind;
  wire [4*SLOTS-1:0]  slot_c4_dindex;
  wire [33*SLOTS-1:0] slot_product_re;
  wire [33*SLOTS-1:0] slot_product_im;
  wire [40*SLOTS-1:0] slot_sum_re;
  wire [40*SLOTS-1:0] slot_sum_im;
  wire [32*SLOTS-1:0] slot_gain;

  // register files
  wire [639:0] acc_re_flat;
  wire [639:0] acc_im_flat;
  reg  [15:0]  acc_valid;
  reg  [31:0]  acc_write;
  reg  [SLOTS-1:0] alpha_write;
  reg  [SLOTS-1:0] err_write;
  wire [511:0] k_flat;
  reg  [31:0]  k_write;
  reg  [32*SLOTS-1:0] gain_value;

  // pass 1 read data
  wire [63:0]  p1_rdata;
  wire [15:0]  p1_diag_lo;
  wire [15:0]  p1_diag_hi;
  wire [31:0]  p1_lo;
  wire [31:0]  p1_hi;
  wire [31:0]  err_w;

  // coefficient and energy datapath
  reg  [63:0]  w_data;
  reg          wc_valid;
  reg  [3:0]   wc_index;
  reg  [21:0]  wc_sum_re;
  reg  [21:0]  wc_sum_im;
  reg  [31:0]  wc_eold;
  reg          we_a_valid;
  reg  [3:0]   we_a_index;
  reg  [31:0]  we_wnew;
  reg  [31:0]  we_eold;
  reg          we_b_valid;
  reg  [3:0]   we_b_index;
  reg          we_c_valid;
  reg  [3:0]   we_c_index;
  reg  [31:0]  we_c_energy;
  reg  [31:0]  we_c_w;
  reg  [33:0]  we_diff;
  reg  [31:0]  we_b_eold;
  reg  [31:0]  we_b_w;
  wire [32:0]  we_product_re;
  wire [32:0]  we_product_im;
  wire [31:0]  we_w_old;
  wire [31:0]  we_e_old;
  wire [48:0]  we_w_re;
  wire [48:0]  we_w_im;
  wire [33:0]  we_energy_sum;
  wire [33:0]  we_difference;

  // pass 2 word pipeline
  reg  [5:0]   pw_valid;
  reg  [41:0]  pw_addr;
  reg  [5:0]   pw_diag;
  reg  [11:0]  pw_g_re;
  reg  [11:0]  pw_g_im;
  reg  [15:0]  pq_re;
  reg  [15:0]  pq_im;
  reg  [32:0]  lo_hold;
  wire [47:0]  p2_rdata;
  wire [32:0]  p2_product_re;
  wire [32:0]  p2_product_im;
  reg          pu_valid;
  reg  [6:0]   pu_addr;
  reg          pu_diag;
  reg  [1:0]   pu_g_re;
  reg  [1:0]   pu_g_im;
  reg  [33:0]  pu_re;
  reg  [33:0]  pu_im;
  reg          pf1_valid;
  reg  [6:0]   pf1_addr;
  reg          pf1_diag;
  reg  [1:0]   pf1_g_re;
  reg  [1:0]   pf1_g_im;
  reg  [33:0]  pf1_re;
  reg  [33:0]  pf1_im;
  reg          pf2_valid;
  reg  [6:0]   pf2_addr;
  reg          pf2_diag;
  reg  [33:0]  pf2_re;
  reg  [33:0]  pf2_im;
  reg          pr_valid;
  reg  [6:0]   pr_addr;
  reg          pr_diag;
  reg  [22:0]  pr_re;
  reg  [22:0]  pr_im;
  reg  [15:0]  dither;
  wire [33:0]  pu_next_re;
  wire [33:0]  pu_next_im;
  wire signed [33:0] pu_step_re;
  wire signed [33:0] pu_step_im;
  wire signed [33:0] pf1_step_re;
  wire signed [33:0] pf1_step_im;
  wire [33:0]  pf1_next_re;
  wire [33:0]  pf1_next_im;
  wire [33:0]  pf2_next_re;
  wire [33:0]  pf2_next_im;
  wire [33:0]  pr_sum_re;
  wire [33:0]  pr_sum_im;
  wire         datapath_unused;
  wire [15:0]  pw_sat_re;
  wire [15:0]  pw_sat_im;
  wire [15:0]  pw_clamp_re;
  wire [15:0]  pw_clamp_im;
  wire         p2_busy;
  reg  [27:0]  p_raddr_q;
  wire [3:0]   chain_select;
  wire [3:0]   p2_select;

  integer check_slot;
  integer write_slot;
  integer acc_slot;
  integer ram;

  // word order of P: pairs by row, then the diagonal words
  always @(*) begin
    next_row  = row;
    next_col  = col + 4'd1;
    next_diag = diag;
    if (diag) begin
      next_row = row + 4'd2;
      next_col = col + 4'd2;
    end else if (col == 4'd15) begin
      if (row == 4'd14) begin
        next_row  = 4'd0;
        next_col  = 4'd1;
        next_diag = 1'b1;
      end else begin
        next_row = row + 4'd1;
        next_col = row + 4'd2;
      end
    end
  end

  assign p1_advance = MAC_UNITS == 2 || sub;
  assign p2_advance = MAC_UNITS == 2 || !diag || sub;

  // issue
  always @(*) begin
    iss_valid     = {SLOTS{1'b0}};
    iss_kind      = {3*SLOTS{1'b0}};
    iss_dindex    = {4*SLOTS{1'b0}};
    iss_xindex    = {4*SLOTS{1'b0}};
    iss_pindex    = {4*SLOTS{1'b0}};
    iss_kindex    = {4*SLOTS{1'b0}};
    iss_first     = {SLOTS{1'b0}};
    iss_half      = {SLOTS{1'b0}};
    iss_hold      = 1'b0;
    iss_p1_read   = 1'b0;
    iss_err_read  = 1'b0;
    iss_err_index = step[3:0];
    iss_word      = 1'b0;
    iss_g_re      = {1'b0, forget[row]} + {1'b0, forget[col]};
    iss_g_im      = {1'b0, forget[row]} + {1'b0, forget[col]};
    if (diag) begin
      iss_g_re = {forget[row], 1'b0};
      iss_g_im = {forget[col], 1'b0};
    end

    case (state)
      ST_PASS1: begin
        iss_p1_read = 1'b1;
        if (MAC_UNITS == 2) begin
          iss_valid      = 2'b11;
          iss_kind       = {OP_P1, OP_P1};
          iss_dindex     = {col, row};
          iss_xindex     = diag ? {col, row} : {row, col};
          iss_half       = 2'b10;
        end else begin
          iss_valid[0]   = 1'b1;
          iss_kind[2:0]  = OP_P1;
          iss_dindex[3:0] = sub ? col : row;
          iss_xindex[3:0] = (sub ^ diag) ? row : col;
          iss_half[0]    = sub;
        end
      end

      ST_AE: begin
        if (MAC_UNITS == 2) begin
          iss_valid    = 2'b11;
          iss_kind     = {OP_ERR, OP_ALPHA};
          iss_xindex   = {step[3:0], step[3:0]};
          iss_pindex   = {step[3:0], step[3:0]};
          iss_first    = {2{step[3:0] == 4'd0}};
          iss_err_read = 1'b1;
        end else begin
          iss_valid[0]    = 1'b1;
          iss_kind[2:0]   = step[4] ? OP_ERR : OP_ALPHA;
          iss_xindex[3:0] = step[3:0];
          iss_pindex[3:0] = step[3:0];
          iss_first[0]    = step[3:0] == 4'd0;
          iss_err_read    = step[4];
        end
      end

      ST_GAIN: begin
        if (MAC_UNITS == 2) begin
          iss_valid  = 2'b11;
          iss_kind   = {OP_GAIN, OP_GAIN};
          iss_pindex = {step[2:0], 1'b1, step[2:0], 1'b0};
          iss_dindex = {step[2:0], 1'b1, step[2:0], 1'b0};
        end else begin
          iss_valid[0]    = 1'b1;
          iss_kind[2:0]   = OP_GAIN;
          iss_pindex[3:0] = step[3:0];
          iss_dindex[3:0] = step[3:0];
        end
      end

      ST_PASS2: begin
        iss_valid[0]    = 1'b1;
        iss_kind[2:0]   = OP_P2;
        iss_kindex[3:0] = row;
        iss_pindex[3:0] = diag ? row : col;
        iss_word        = 1'b1;
        if (diag) begin
          if (MAC_UNITS == 2) begin
            iss_valid[1]    = 1'b1;
            iss_kind[5:3]   = OP_P2;
            iss_kindex[7:4] = col;
            iss_pindex[7:4] = col;
          end else if (sub) begin
            iss_kindex[3:0] = col;
            iss_pindex[3:0] = col;
          end else begin
            iss_hold    = 1'b1;
            iss_word    = 1'b0;
          end
        end
      end

      default: begin
      end
    endcase

    // coefficient updates at even steps, energies seven steps behind at odd steps
    if (we_run) begin
      if (!we_step[0] && !we_step[5]) begin
        iss_valid[WE_SLOT]          = 1'b1;
        iss_kind[3*WE_SLOT +: 3]    = OP_WUPD;
        iss_kindex[4*WE_SLOT +: 4]  = we_step[4:1];
        iss_dindex[4*WE_SLOT +: 4]  = we_step[4:1];
      end else if (we_step[0] && we_step >= 6'd7) begin
        iss_valid[WE_SLOT]          = 1'b1;
        iss_kind[3*WE_SLOT +: 3]    = OP_ENERGY;
        iss_dindex[4*WE_SLOT +: 4]  = we_step[4:1] - 4'd3;
      end
    end
  end

  // sequencer
  assign forget_offset = 27'h400_0000 - (27'h400_0000 >> upd_shift);
  assign mac_busy      = |slot_busy;
  assign we_busy       = we_run || slot_busy[WE_SLOT] || wc_valid || we_a_valid || we_b_valid || we_c_valid;
  assign buffer_free   = state == ST_FREE;

  // the chain's RX sample and PMAX are stable for the whole round and are registered ahead of use
  always @(posedge clk) begin
    sample <= head_samples[32*chain +: 32];
    pmax   <= head_pmax;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state          <= ST_IDLE;
      chain          <= 2'd0;
      pend_restart   <= 4'hF;
      pend_reload    <= 4'h0;
      recip_start    <= 1'b0;
      err_diff_ready <= 1'b0;
      missed         <= 1'b0;
      reinit         <= 1'b0;
      we_run         <= 1'b0;
    end else begin
      recip_start    <= 1'b0;
      err_diff_ready <= recip_start;
      missed         <= 1'b0;
      reinit         <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (head_ready) begin
            state <= ST_ROUND;
          end
        end

        ST_ROUND: begin
          if (head_restart) begin
            pend_restart <= 4'hF;
          end
          if (head_missed) begin
            missed <= 1'b1;
            state  <= ST_FREE;
          end else if (head_skip) begin
            state <= ST_FREE;
          end else begin
            chain <= 2'd0;
            state <= ST_START;
          end
        end

        ST_FREE: begin
          state <= ST_IDLE;
        end

        // pass 1 waits for this chain's own pass-2 writes
        ST_START: begin
          if (!(p2_busy && p2_chain == chain)) begin
            upd_restart <= pend_restart[chain];
            upd_fresh   <= pend_restart[chain] | pend_reload[chain];
            upd_shift   <= head_shift;
            word        <= 7'd0;
            sub         <= 1'b0;
            row         <= 4'd0;
            col         <= 4'd1;
            diag        <= 1'b0;
            state       <= ST_PASS1;
          end
        end

        ST_PASS1: begin
          sub <= MAC_UNITS == 1 && !sub;
          if (p1_advance) begin
            word <= word + 7'd1;
            row  <= next_row;
            col  <= next_col;
            diag <= next_diag;
            if (word == 7'd127) begin
              step  <= 5'd0;
              state <= ST_AE;
            end
          end
        end

        ST_AE: begin
          step <= step + 5'd1;
          if (step == AE_LAST) begin
            state <= ST_AE_WAIT;
          end
        end

        ST_AE_WAIT: begin
          if (!mac_busy) begin
            state <= ST_DECIDE;
          end
        end

        // definiteness
        ST_DECIDE: begin
          if (alpha_acc[39] || p_bad) begin
            pend_reload[chain] <= 1'b1;
            reinit             <= 1'b1;
            state              <= ST_NEXT;
          end else begin
            pend_restart[chain] <= 1'b0;
            pend_reload[chain]  <= 1'b0;
            denominator         <= alpha_acc + {13'd0, forget_offset};
            err_round_re        <= err_rounded_re;
            err_round_im        <= err_rounded_im;
            recip_start         <= 1'b1;
            state               <= ST_RECIP;
          end
        end

        ST_RECIP: begin
          if (recip_start) begin
            err_diff_re <= {{12{sample[15]}}, sample[15:0]} - err_round_re;
            err_diff_im <= {{12{sample[31]}}, sample[31:16]} - err_round_im;
          end
          if (err_diff_ready) begin
            e_re <= sat16({{20{err_diff_re[27]}}, err_diff_re});
            e_im <= sat16({{20{err_diff_im[27]}}, err_diff_im});
          end
          if (recip_done) begin
            step  <= 5'd0;
            state <= ST_GAIN;
          end
        end

        ST_GAIN: begin
          step <= step + 5'd1;
          if (step == GAIN_LAST) begin
            we_run     <= 1'b1;
            we_step    <= 6'd0;
            we_chain   <= chain;
            we_restart <= upd_restart;
            we_leak    <= head_leak;
            p2_chain   <= chain;
            p2_fresh   <= upd_fresh;
            p2_step    <= {1'b0, upd_shift} + 5'd1;
            p2_p0      <= head_p0;
            word       <= 7'd0;
            sub        <= 1'b0;
            row        <= 4'd0;
            col        <= 4'd1;
            diag       <= 1'b0;
            state      <= MAC_UNITS == 2 ? ST_PASS2 : ST_WE;
          end
        end

        ST_WE: begin
          if (!we_run) begin
            state <= ST_PASS2;
          end
        end

        ST_PASS2: begin
          sub <= MAC_UNITS == 1 && diag && !sub;
          if (p2_advance) begin
            word <= word + 7'd1;
            row  <= next_row;
            col  <= next_col;
            diag <= next_diag;
            if (word == 7'd127) begin
              state <= ST_NEXT;
            end
          end
        end

        // the buffer is freed once the last result of the round has left
        ST_NEXT: begin
          if (chain != 2'd3) begin
            chain <= chain + 2'd1;
            state <= ST_START;
          end else if (!we_busy) begin
            state <= ST_FREE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase

      if (we_run) begin
        we_step <= we_step + 6'd1;
        if (we_step == WE_LAST) begin
          we_run <= 1'b0;
        end
      end
    end
  end

  // error accumulators rounded to the scale of d
  round_sat #(
    .WIDTH (40),
    .SHIFT (13),
    .CLAMP (0)
  ) u_err_re (
    .value  (err_acc_re),
    .result (err_rounded_re)
  );

  round_sat #(
    .WIDTH (40),
    .SHIFT (13),
    .CLAMP (0)
  ) u_err_im (
    .value  (err_acc_im),
    .result (err_rounded_im)
  );

  // diagonal checks of pass 1, one stage after the read data
  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= {SLOTS{1'b0}};
    end else begin
      check_valid <= slot_diag_check;
    end
  end

  always @(posedge clk) begin
    check_index <= slot_diag_index;
    check_value <= slot_diag_value;
  end

  always @(posedge clk) begin
    if (state == ST_START) begin
      p_bad <= 1'b0;
    end else begin
      for (check_slot = 0; check_slot < SLOTS; check_slot = check_slot + 1) begin
        if (check_valid[check_slot]) begin
          forget[check_index[4*check_slot +: 4]] <= $signed(check_value[16*check_slot +: 16]) < $signed(pmax);
          if ($signed(check_value[16*check_slot +: 16]) <= 16'sd0) begin
            p_bad <= 1'b1;
          end
        end
      end
    end
  end

  // operands of pass 1 and of the error
  assign p1_rdata   = p_rdata[64*chain +: 64];
  assign p1_diag_lo = upd_fresh ? head_p0 : p1_rdata[15:0];
  assign p1_diag_hi = upd_fresh ? head_p0 : p1_rdata[47:32];
  assign err_w      = upd_restart ? 32'd0 : w_rdata[31:0];

  // slots
  genvar u;
  genvar v;
  generate
    for (u = 0; u < SLOTS; u = u + 1) begin : gen_slot
      if (u < MAC_UNITS) begin : gen_mac
        reg          s1_valid;
        reg  [2:0]   s1_kind;
        reg  [3:0]   s1_dindex;
        reg  [3:0]   s1_xindex;
        reg  [3:0]   s1_kindex;
        reg          s1_first;
        reg          s1_half;
        reg          s1_diag;
        reg          s2_valid;
        reg  [2:0]   s2_kind;
        reg  [3:0]   s2_dindex;
        reg          s2_first;
        reg          s2_half;
        reg          s2_diag;
        reg  [31:0]  s2_x;
        reg  [31:0]  s2_pi;
        reg  [31:0]  s2_k;
        reg  [3:0]   c_valid;
        reg  [11:0]  c_kind;
        reg  [15:0]  c_dindex;
        reg  [1:0]   c_first;
        reg  [15:0]  read_select;
        reg          read_alpha;
        reg          read_err;
        reg          read_own;
        reg          read_other;
        reg          read_enable;
        reg  [31:0]  op_a;
        reg  [31:0]  op_b;
        reg  [1:0]   op_mode;
        reg  [39:0]  acc_in_re;
        reg  [39:0]  acc_in_im;
        reg  [39:0]  s1_pi_re;
        reg  [39:0]  s1_pi_im;
        wire         m1_p1;
        wire         m1_alpha;
        wire         m1_err;
        wire [SLOTS-1:0] m1_hit;
        wire [32:0]  product_re;
        wire [32:0]  product_im;
        wire [39:0]  sum_re;
        wire [39:0]  sum_im;
        wire [15:0]  gain_re;
        wire [15:0]  gain_im;
        wire [15:0]  pi_re;
        wire [15:0]  pi_im;
        integer      entry;

        always @(posedge clk) begin
          if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            c_valid  <= 4'd0;
          end else begin
            s1_valid <= iss_valid[u];
            s2_valid <= s1_valid;
            c_valid  <= {c_valid[2:0], s2_valid};
          end
        end

        // stage 1: descriptor, register file reads
        always @(posedge clk) begin
          s1_kind   <= iss_kind[3*u +: 3];
          s1_dindex <= iss_dindex[4*u +: 4];
          s1_xindex <= iss_xindex[4*u +: 4];
          s1_kindex <= iss_kindex[4*u +: 4];
          s1_first  <= iss_first[u];
          s1_half   <= iss_half[u];
          s1_diag   <= diag;
        end

        // pi is read at issue so that its rounding has stage 1 to itself. Only pass 1 writes the file,
        // and its last write retires at least one cycle before the first pi read of the update.
        always @(posedge clk) begin
          s1_pi_re <= acc_re_flat[40*iss_pindex[4*u +: 4] +: 40];
          s1_pi_im <= acc_im_flat[40*iss_pindex[4*u +: 4] +: 40];
        end

        round_sat #(
          .WIDTH (40),
          .SHIFT (15)
        ) u_pi_re (
          .value  (s1_pi_re),
          .result (pi_re)
        );

        round_sat #(
          .WIDTH (40),
          .SHIFT (15)
        ) u_pi_im (
          .value  (s1_pi_im),
          .result (pi_im)
        );

        always @(posedge clk) begin
          s2_kind   <= s1_kind;
          s2_dindex <= s1_dindex;
          s2_first  <= s1_first;
          s2_half   <= s1_half;
          s2_diag   <= s1_diag;
          s2_x      <= head_terms[32*s1_xindex +: 32];
          s2_pi     <= {pi_im, pi_re};
          s2_k      <= k_flat[32*s1_kindex +: 32];
        end

        // stage 2: operand select, memory data arrives here
        always @(*) begin
          op_a    = 32'd0;
          op_b    = 32'd0;
          op_mode = MODE_MUL;
          case (s2_kind)
            OP_P1: begin
              if (s2_diag) begin
                op_a = {16'd0, s2_half ? p1_diag_hi : p1_diag_lo};
              end else if (!upd_fresh) begin
                op_a = s2_half ? p1_hi : p1_lo;
              end
              op_b = s2_x;
            end
            OP_ALPHA: begin
              op_a    = s2_x;
              op_b    = s2_pi;
              op_mode = MODE_CONJ_A;
            end
            OP_ERR: begin
              op_a    = err_w;
              op_b    = s2_x;
              op_mode = MODE_CONJ_A;
            end
            OP_GAIN: begin
              op_a = {17'd0, recip_value};
              op_b = s2_pi;
            end
            OP_WUPD: begin
              op_a    = s2_k;
              op_b    = {e_im, e_re};
              op_mode = MODE_CONJ_B;
            end
            OP_ENERGY: begin
              op_a    = we_wnew;
              op_b    = we_wnew;
              op_mode = MODE_CONJ_B;
            end
            OP_P2: begin
              op_a    = s2_k;
              op_b    = s2_pi;
              op_mode = MODE_CONJ_B;
            end
            default: begin
            end
          endcase
        end

        assign slot_diag_check[u]        = s2_valid && s2_kind == OP_P1 && s2_diag;
        assign slot_diag_index[4*u +: 4] = s2_dindex;
        assign slot_diag_value[16*u +: 16] = s2_half ? p1_diag_hi : p1_diag_lo;

        // multiplier stages
        always @(posedge clk) begin
          c_kind      <= {c_kind[8:0], s2_kind};
          c_dindex    <= {c_dindex[11:0], s2_dindex};
          c_first     <= {c_first[0], s2_first};
        end

        // accumulator operand, read from the file while the product is formed. An entry that the
        // previous operation writes at the same edge is taken from that operation's sum instead.
        assign m1_p1    = c_kind[5:3] == OP_P1;
        assign m1_alpha = c_kind[5:3] == OP_ALPHA && !c_first[1];
        assign m1_err   = c_kind[5:3] == OP_ERR && !c_first[1];

        for (v = 0; v < SLOTS; v = v + 1) begin : gen_hit
          assign m1_hit[v] = slot_m2_valid[v] &&
                             ((m1_p1 && slot_m2_kind[3*v +: 3] == OP_P1 && slot_m2_dindex[4*v +: 4] == c_dindex[7:4]) ||
                              (m1_alpha && slot_m2_kind[3*v +: 3] == OP_ALPHA) ||
                              (m1_err && slot_m2_kind[3*v +: 3] == OP_ERR));
        end

        always @(posedge clk) begin
          read_select <= m1_p1 ? 16'd1 << c_dindex[7:4] : 16'd0;
          read_alpha  <= m1_alpha;
          read_err    <= m1_err;
          read_own    <= m1_hit[u];
          read_enable <= m1_p1 || c_kind[5:3] == OP_ALPHA || c_kind[5:3] == OP_ERR;
          read_other  <= m1_hit[1-u];
        end

        always @(*) begin
          acc_in_re = 40'd0;
          acc_in_im = 40'd0;
          for (entry = 0; entry < 16; entry = entry + 1) begin
            if (read_select[entry] && acc_valid[entry]) begin
              acc_in_re = acc_in_re | acc_re_flat[40*entry +: 40];
              acc_in_im = acc_in_im | acc_im_flat[40*entry +: 40];
            end
          end
          if (read_alpha) begin
            acc_in_re = alpha_acc;
          end
          if (read_err) begin
            acc_in_re = err_acc_re;
            acc_in_im = err_acc_im;
          end
          if (read_other) begin
            acc_in_re = slot_sum_re[40*(1-u) +: 40];
            acc_in_im = slot_sum_im[40*(1-u) +: 40];
          end
        end

        cmac u_cmac (
          .clk        (clk),
          .mode       (op_mode),
          .a_re       (op_a[15:0]),
          .a_im       (op_a[31:16]),
          .b_re       (op_b[15:0]),
          .b_im       (op_b[31:16]),
          .acc_re     (acc_in_re),
          .acc_im     (acc_in_im),
          .acc_own    (read_own),
          .acc_enable (read_enable),
          .product_re (product_re),
          .product_im (product_im),
          .sum_re     (sum_re),
          .sum_im     (sum_im)
        );

        // gains
        round_sat #(
          .WIDTH (33),
          .SHIFT (14)
        ) u_gain_re (
          .value  (product_re),
          .result (gain_re)
        );

        round_sat #(
          .WIDTH (33),
          .SHIFT (14)
        ) u_gain_im (
          .value  (product_im),
          .result (gain_im)
        );

        assign slot_busy[u]              = s1_valid || s2_valid || (|c_valid);
        if (u == WE_SLOT) begin : gen_we_tap
          assign we_c1_read  = c_valid[0] && (c_kind[2:0] == OP_WUPD || c_kind[2:0] == OP_ENERGY);
          assign we_c1_index = c_dindex[3:0];
        end
        // only slot 0 carries the first half of a diagonal word
        if (u == 0) begin : gen_hold_tap
          reg [5:0] hold;

          always @(posedge clk) begin
            hold <= {hold[4:0], iss_hold};
          end

          assign hold_c4 = c_valid[3] && hold[5];
        end
        assign slot_m2_valid[u]          = c_valid[2];
        assign slot_m2_kind[3*u +: 3]    = c_kind[8:6];
        assign slot_m2_dindex[4*u +: 4]  = c_dindex[11:8];
        assign slot_c4_valid[u]          = c_valid[3];
        assign slot_c4_kind[3*u +: 3]    = c_kind[11:9];
        assign slot_c4_dindex[4*u +: 4]  = c_dindex[15:12];
        assign slot_product_re[33*u +: 33] = product_re;
        assign slot_product_im[33*u +: 33] = product_im;
        assign slot_sum_re[40*u +: 40]   = sum_re;
        assign slot_sum_im[40*u +: 40]   = sum_im;
        assign slot_gain[32*u +: 32]     = {gain_im, gain_re};
      end else begin : gen_none
        wire slot_unused;

        // a slot without a MAC unit reads none of its issue fields
        assign slot_unused = |{iss_valid[u], iss_kind[3*u +: 3], iss_dindex[4*u +: 4], iss_xindex[4*u +: 4],
                               iss_pindex[4*u +: 4], iss_kindex[4*u +: 4], iss_first[u], iss_half[u],
                               slot_product_re[33*u +: 33], slot_product_im[33*u +: 33]};

        assign slot_busy[u]              = 1'b0;
        assign slot_diag_check[u]        = 1'b0;
        assign slot_diag_index[4*u +: 4] = 4'd0;
        assign slot_diag_value[16*u +: 16] = 16'd0;
        assign slot_m2_valid[u]          = 1'b0;
        assign slot_m2_kind[3*u +: 3]    = 3'd0;
        assign slot_m2_dindex[4*u +: 4]  = 4'd0;
        assign slot_c4_valid[u]          = 1'b0;
        assign slot_c4_kind[3*u +: 3]    = 3'd0;
        assign slot_c4_dindex[4*u +: 4]  = 4'd0;
        assign slot_product_re[33*u +: 33] = 33'd0;
        assign slot_product_im[33*u +: 33] = 33'd0;
        assign slot_sum_re[40*u +: 40]   = 40'd0;
        assign slot_sum_im[40*u +: 40]   = 40'd0;
        assign slot_gain[32*u +: 32]     = 32'd0;
      end
    end
  endgenerate

  assign p1_lo = p1_rdata[31:0];
  assign p1_hi = p1_rdata[63:32];

  // accumulator file of pass 1, the alpha and error accumulators; write enables decoded one stage ahead
  always @(posedge clk) begin
    if (!rst_n) begin
      acc_write   <= 32'd0;
      alpha_write <= 2'd0;
      err_write   <= 2'd0;
    end else begin
      acc_write   <= 32'd0;
      alpha_write <= 2'd0;
      err_write   <= 2'd0;
      for (write_slot = 0; write_slot < SLOTS; write_slot = write_slot + 1) begin
        if (slot_m2_valid[write_slot] && slot_m2_kind[3*write_slot +: 3] == OP_P1) begin
          acc_write[16*write_slot +: 16] <= 16'd1 << slot_m2_dindex[4*write_slot +: 4];
        end
        alpha_write[write_slot] <= slot_m2_valid[write_slot] && slot_m2_kind[3*write_slot +: 3] == OP_ALPHA;
        err_write[write_slot]   <= slot_m2_valid[write_slot] && slot_m2_kind[3*write_slot +: 3] == OP_ERR;
      end
    end
  end

  always @(posedge clk) begin
    if (state == ST_START) begin
      acc_valid <= 16'd0;
    end else begin
      acc_valid <= acc_valid | acc_write[15:0] | acc_write[31:16];
    end
  end

  // gains are registered before they are written to their file
  always @(posedge clk) begin
    if (!rst_n) begin
      k_write <= 32'd0;
    end else begin
      k_write <= 32'd0;
      for (write_slot = 0; write_slot < SLOTS; write_slot = write_slot + 1) begin
        if (slot_c4_valid[write_slot] && slot_c4_kind[3*write_slot +: 3] == OP_GAIN) begin
          k_write[16*write_slot +: 16] <= 16'd1 << slot_c4_dindex[4*write_slot +: 4];
        end
      end
    end
  end

  always @(posedge clk) begin
    gain_value <= slot_gain;
  end

  genvar m;
  generate
    for (m = 0; m < 16; m = m + 1) begin : gen_file
      reg [39:0] acc_re;
      reg [39:0] acc_im;
      reg [31:0] gain;

      always @(posedge clk) begin
        if (acc_write[m]) begin
          acc_re <= slot_sum_re[39:0];
          acc_im <= slot_sum_im[39:0];
        end else if (acc_write[16 + m]) begin
          acc_re <= slot_sum_re[79:40];
          acc_im <= slot_sum_im[79:40];
        end
      end

      always @(posedge clk) begin
        if (k_write[m]) begin
          gain <= gain_value[31:0];
        end else if (k_write[16 + m]) begin
          gain <= gain_value[63:32];
        end
      end

      assign acc_re_flat[40*m +: 40] = acc_re;
      assign acc_im_flat[40*m +: 40] = acc_im;
      assign k_flat[32*m +: 32]      = gain;
    end
  endgenerate

  always @(posedge clk) begin
    for (acc_slot = 0; acc_slot < SLOTS; acc_slot = acc_slot + 1) begin
      if (alpha_write[acc_slot]) begin
        alpha_acc <= slot_sum_re[40*acc_slot +: 40];
      end
      if (err_write[acc_slot]) begin
        err_acc_re <= slot_sum_re[40*acc_slot +: 40];
        err_acc_im <= slot_sum_im[40*acc_slot +: 40];
      end
    end
  end

  recip u_recip (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (recip_start),
    .denominator (denominator),
    .done        (recip_done),
    .quotient    (recip_value)
  );

  // coefficient update: w = sat(w + rnd(k conj(e), 13)), written back with the old energy. The sum
  // and its saturation take a stage each, which the energy step, seven steps behind, allows for.
  assign we_product_re = slot_product_re[33*WE_SLOT +: 33];
  assign we_product_im = slot_product_im[33*WE_SLOT +: 33];
  assign we_w_old      = we_restart ? 32'd0 : w_data[31:0];
  assign we_e_old      = we_restart ? 32'd0 : w_data[63:32];
  assign we_w_re       = coefficient_step(we_w_old[15:0], we_product_re);
  assign we_w_im       = coefficient_step(we_w_old[31:16], we_product_im);

  always @(posedge clk) begin
    if (!rst_n) begin
      wc_valid   <= 1'b0;
      we_a_valid <= 1'b0;
      we_b_valid <= 1'b0;
      we_c_valid <= 1'b0;
    end else begin
      wc_valid   <= slot_c4_valid[WE_SLOT] && slot_c4_kind[3*WE_SLOT +: 3] == OP_WUPD;
      we_a_valid <= wc_valid;
      we_b_valid <= slot_c4_valid[WE_SLOT] && slot_c4_kind[3*WE_SLOT +: 3] == OP_ENERGY;
      we_c_valid <= we_b_valid;
    end
  end

  assign we_difference = {we_product_re[32], we_product_re} - {2'b00, w_data[63:32]};

  always @(posedge clk) begin
    wc_index    <= slot_c4_dindex[4*WE_SLOT +: 4];
    wc_sum_re   <= we_w_re[21:0];
    wc_sum_im   <= we_w_im[21:0];
    wc_eold     <= we_e_old;
    we_a_index  <= wc_index;
    we_eold     <= wc_eold;
    we_b_index  <= slot_c4_dindex[4*WE_SLOT +: 4];
    we_diff     <= $signed(we_difference) >>> we_leak;
    we_b_eold   <= w_data[63:32];
    we_b_w      <= w_data[31:0];
    we_c_index  <= we_b_index;
    we_c_energy <= we_energy_sum[31:0];
    we_c_w      <= we_b_w;
  end

  // the new coefficient is held until the next one, for the energy step two cycles on
  always @(posedge clk) begin
    if (wc_valid) begin
      we_wnew <= {sat16({{26{wc_sum_im[21]}}, wc_sum_im}), sat16({{26{wc_sum_re[21]}}, wc_sum_re})};
    end
  end

  // energy: E + ((|w|^2 - E) >>> L), the shift taken with the difference
  assign we_energy_sum = {2'b00, we_b_eold} + we_diff;

  // the update thread registers its read data before use
  always @(posedge clk) begin
    w_data <= w_rdata;
  end

  // w_ram ports: error reads at issue, the update thread three stages before its data is used
  always @(posedge clk) begin
    if (!rst_n) begin
      w_ren        <= 1'b0;
      w_wen        <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      w_ren        <= iss_err_read || we_c1_read;
      w_wen        <= we_a_valid || we_c_valid;
      result_valid <= we_c_valid;
    end
  end

  always @(posedge clk) begin
    if (iss_err_read) begin
      w_raddr <= {chain, iss_err_index};
    end else begin
      w_raddr <= {we_chain, we_c1_index};
    end
    if (we_c_valid) begin
      w_waddr <= {we_chain, we_c_index};
      w_wdata <= {we_c_energy, we_c_w};
    end else begin
      w_waddr <= {we_chain, we_a_index};
      w_wdata <= {we_eold, we_wnew};
    end
    result_tag    <= {we_chain, we_c_index};
    result_energy <= we_c_energy;
  end

  // pass 2 word descriptors follow the multiplier stages
  always @(posedge clk) begin
    if (!rst_n) begin
      pw_valid <= 6'd0;
    end else begin
      pw_valid <= {pw_valid[4:0], iss_word};
    end
  end

  always @(posedge clk) begin
    pw_addr <= {pw_addr[34:0], word};
    pw_diag <= {pw_diag[4:0], diag};
    pw_g_re <= {pw_g_re[9:0], iss_g_re};
    pw_g_im <= {pw_g_im[9:0], iss_g_im};
  end

  // p_ram ports: pass 1 reads at issue, pass 2 three stages later
  assign chain_select = 4'd1 << chain;
  assign p2_select    = 4'd1 << p2_chain;

  always @(posedge clk) begin
    if (!rst_n) begin
      p_ren <= 4'd0;
    end else begin
      p_ren <= ({4{iss_p1_read}} & chain_select) | ({4{pw_valid[2]}} & p2_select);
    end
  end

  always @(posedge clk) begin
    for (ram = 0; ram < 4; ram = ram + 1) begin
      if (iss_p1_read && chain_select[ram]) begin
        p_raddr_q[7*ram +: 7] <= word;
      end else begin
        p_raddr_q[7*ram +: 7] <= pw_addr[20:14];
      end
    end
  end

  assign p_raddr = p_raddr_q;

  // entry values of the word, P0 on the diagonal after a restart or reload
  assign p2_rdata = p_rdata[64*p2_chain +: 48];

  always @(posedge clk) begin
    if (p2_fresh) begin
      pq_re <= pw_diag[4] ? p2_p0 : 16'd0;
      pq_im <= pw_diag[4] ? p2_p0 : 16'd0;
    end else begin
      pq_re <= p2_rdata[15:0];
      pq_im <= pw_diag[4] ? p2_rdata[47:32] : p2_rdata[31:16];
    end
    if (hold_c4) begin
      lo_hold <= slot_product_re[32:0];
    end
  end

  // a diagonal word takes its second entry's product from the real part of the other slot
  assign p2_product_re = (MAC_UNITS == 1 && pw_diag[5]) ? lo_hold : slot_product_re[32:0];
  assign p2_product_im = !pw_diag[5] ? slot_product_im[32:0] : slot_product_re[33*WE_SLOT +: 33];

  // u = P x 2^11 - k_i conj(pi_j)
  assign pu_next_re = {{7{pq_re[15]}}, pq_re, 11'd0} - {p2_product_re[32], p2_product_re};
  assign pu_next_im = {{7{pq_im[15]}}, pq_im, 11'd0} - {p2_product_im[32], p2_product_im};

  // each shifter has its own copy of the step. The copies load one from the next, so that synthesis
  // keeps them apart, and settle within four cycles of the step, long before the first word arrives.
  always @(posedge clk) begin
    shift_first_re  <= p2_step;
    shift_first_im  <= shift_first_re;
    shift_second_re <= shift_first_im;
    shift_second_im <= shift_second_re;
  end

  // forgetting, u = u + (u >>> (s+1)) once for each set flag
  assign pu_step_re  = $signed(pu_re) >>> shift_first_re;
  assign pu_step_im  = $signed(pu_im) >>> shift_first_im;
  assign pf1_step_re = $signed(pf1_re) >>> shift_second_re;
  assign pf1_step_im = $signed(pf1_im) >>> shift_second_im;
  assign pf1_next_re = pu_g_re != 2'd0 ? pu_re + pu_step_re : pu_re;
  assign pf1_next_im = pu_g_im != 2'd0 ? pu_im + pu_step_im : pu_im;
  assign pf2_next_re = pf1_g_re == 2'd2 ? pf1_re + pf1_step_re : pf1_re;
  assign pf2_next_im = pf1_g_im == 2'd2 ? pf1_im + pf1_step_im : pf1_im;

  // dither of up to 255/256 LSB before the floor
  assign pr_sum_re = pf2_re + {23'd0, dither[7:0], 3'd0};
  assign pr_sum_im = pf2_im + {23'd0, dither[15:8], 3'd0};

  // bits that the datapath drops on purpose
  assign datapath_unused = |{we_w_re[48:22], we_w_im[48:22], we_energy_sum[33:32], pr_sum_re[10:0], pr_sum_im[10:0]};

  assign pw_sat_re   = sat16({{25{pr_re[22]}}, pr_re});
  assign pw_sat_im   = sat16({{25{pr_im[22]}}, pr_im});
  assign pw_clamp_re = pw_sat_re[15] || pw_sat_re == 16'd0 ? 16'd1 : pw_sat_re;
  assign pw_clamp_im = pw_sat_im[15] || pw_sat_im == 16'd0 ? 16'd1 : pw_sat_im;

  always @(posedge clk) begin
    if (!rst_n) begin
      pu_valid  <= 1'b0;
      pf1_valid <= 1'b0;
      pf2_valid <= 1'b0;
      pr_valid  <= 1'b0;
      p_wen     <= 4'd0;
      dither    <= 16'hACE1;
    end else begin
      pu_valid  <= pw_valid[5];
      pf1_valid <= pu_valid;
      pf2_valid <= pf1_valid;
      pr_valid  <= pf2_valid;
      p_wen <= {4{pr_valid}} & p2_select;
      if (pf2_valid) begin
        dither <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
      end
    end
  end

  always @(posedge clk) begin
    pu_addr  <= pw_addr[41:35];
    pu_diag  <= pw_diag[5];
    pu_g_re  <= pw_g_re[11:10];
    pu_g_im  <= pw_g_im[11:10];
    pu_re    <= pu_next_re;
    pu_im    <= pu_next_im;
    pf1_addr <= pu_addr;
    pf1_diag <= pu_diag;
    pf1_g_re <= pu_g_re;
    pf1_g_im <= pu_g_im;
    pf1_re   <= pf1_next_re;
    pf1_im   <= pf1_next_im;
    pf2_addr <= pf1_addr;
    pf2_diag <= pf1_diag;
    pf2_re   <= pf2_next_re;
    pf2_im   <= pf2_next_im;
    pr_addr  <= pf2_addr;
    pr_diag  <= pf2_diag;
    pr_re    <= pr_sum_re[33:11];
    pr_im    <= pr_sum_im[33:11];
    p_waddr  <= pr_addr;
    if (pr_diag) begin
      p_wdata <= {16'd0, pw_clamp_im, 16'd0, pw_clamp_re};
    end else begin
      p_wdata <= {16'd0 - pw_sat_im, pw_sat_re, pw_sat_im, pw_sat_re};
    end
  end

  assign p2_busy = (|pw_valid) || pu_valid || pf1_valid || pf2_valid || pr_valid || (|p_wen);

endmodule
