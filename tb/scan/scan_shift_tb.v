`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_config.vh"

  localparam MIN_COMPARE = 64;
  localparam RANDOM_BITS = PATTERN - 128;

  reg                    scan_clk;
  reg                    reset_n;
  reg  [CHAINS-1:0]      scan_in;
  wire [CHAINS-1:0]      scan_out;
  reg  [NOISE_WIDTH-1:0] noise;

  reg  [63:0]            expected [0:CHAINS-1];
  reg  [CHAINS-1:0]      shifted [0:CYCLES-1];
  reg  [CHAINS-1:0]      observed [0:CYCLES-1];
  reg  [30:0]            prbs [0:CHAINS-1];

  integer cycle;
  integer chain;
  integer source;
  integer delay;
  integer inversion;
  integer index;
  integer alignments;
  integer measured_source;
  integer measured_length;
  integer measured_inversion;
  integer length;
  integer errors;
  integer first_error;
  integer failed;
  integer flops;
  integer latches;
  reg     known;
  reg     parity;
  reg     match;
  reg     bit_in;

  // test_mode and scan_en are tied to 1 inside
  scan_dut u_dut (
    .scan_clk  (scan_clk),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .noise     (noise)
  );

  // scan_clk, 100 MHz
  initial begin
    scan_clk = 1'b0;
    forever begin
      #5 scan_clk = ~scan_clk;
    end
  end

  // shift
  initial begin
    $readmemh("scan_expect.hex", expected);
    reset_n = 1'b1;
    scan_in = {CHAINS{1'b0}};
    noise = {NOISE_WIDTH{1'b0}};
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      prbs[chain] = 31'h2545f491 ^ (chain * 31'h0109a3c7) ^ (chain << 20);
    end

    // each chain gets its own PRBS-31 sequence, with a run of zeros and a run of ones after the
    // first RANDOM_BITS; the resets go low halfway, which the chains must ignore in test mode
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge scan_clk);
      observed[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= RANDOM_BITS && cycle < RANDOM_BITS + 64) begin
          bit_in = 1'b0;
        end else if (cycle >= RANDOM_BITS + 64 && cycle < RANDOM_BITS + 128) begin
          bit_in = 1'b1;
        end else begin
          bit_in = prbs[chain][30];
          prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        end
        scan_in[chain] = bit_in;
      end
      shifted[cycle] = scan_in;
      for (index = 0; index < NOISE_WIDTH; index = index + 1) begin
        noise[index] = $random;
      end
      if (cycle == CYCLES / 2) begin
        reset_n = 1'b0;
      end
    end

    // every chain: the traced length and inversion must be the only delay at which the output
    // repeats the input over at least MIN_COMPARE bits
    failed = 0;
    flops = 0;
    latches = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      known = expected[chain][40];
      parity = expected[chain][32];
      length = expected[chain][31:0];

      // search every chain's input, so that a swap or a short shows where the output comes from
      alignments = 0;
      measured_source = -1;
      measured_length = -1;
      measured_inversion = 0;
      for (source = 0; source < CHAINS; source = source + 1) begin
        for (delay = 0; delay <= CYCLES - MIN_COMPARE; delay = delay + 1) begin
          for (inversion = 0; inversion < 2; inversion = inversion + 1) begin
            match = 1'b1;
            for (cycle = delay; cycle < CYCLES && match; cycle = cycle + 1) begin
              if (observed[cycle][chain] !== (shifted[cycle - delay][source] ^ inversion[0])) begin
                match = 1'b0;
              end
            end
            if (match) begin
              alignments = alignments + 1;
              measured_source = source;
              measured_length = delay;
              measured_inversion = inversion;
            end
          end
        end
      end

      errors = 0;
      first_error = -1;
      if (known) begin
        for (cycle = length; cycle < CYCLES; cycle = cycle + 1) begin
          if (observed[cycle][chain] !== (shifted[cycle - length][chain] ^ parity)) begin
            errors = errors + 1;
            if (first_error < 0) begin
              first_error = cycle;
            end
          end
        end
      end

      if (known && alignments == 1 && measured_source == chain && measured_length == length
          && measured_inversion == parity) begin
        $display("chain %2d  traced %5d flops  %0d lockup  %s  shifted %5d  PASS", chain, length,
                 expected[chain][63:48], parity ? "inverting    " : "non-inverting", measured_length);
        flops = flops + length;
        latches = latches + expected[chain][63:48];
      end else begin
        failed = failed + 1;
        if (known) begin
          $display("chain %2d  traced %5d flops  %0d lockup  %s  %0d of %0d bits wrong from cycle %0d  FAIL",
                   chain, length, expected[chain][63:48], parity ? "inverting    " : "non-inverting",
                   errors, CYCLES - length, first_error);
        end else begin
          $display("chain %2d  not traced  FAIL", chain);
        end
        if (alignments == 1) begin
          $display("chain %2d  the output follows scan_in[%0d] %0d cycles later, %0s", chain, measured_source,
                   measured_length, measured_inversion ? "inverted" : "not inverted");
        end else begin
          $display("chain %2d  the output follows no input at %0s delay", chain, alignments ? "one" : "any");
        end
      end
    end

    if (failed == 0) begin
      $display("scan_shift_tb: PASS  %0d chains  %0d flops  %0d lockup latches  %0d cycles", CHAINS, flops, latches,
               CYCLES);
    end else begin
      $display("scan_shift_tb: FAIL  %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
