module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int APB_CHAIN = 11;
  localparam int MARGIN = 16;

  // the two shift clocks differ on purpose, so a chain that strays into the other domain drops or repeats bits
  localparam realtime CLK_HALF = 5.0ns;
  localparam realtime APB_CLK_HALF = 7.0ns;

  `include "l1_cache_dut.svh"

  // shift mode, functional inputs idle
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    idle_inputs(1'b0);
  end

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_CLK_HALF) apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  bit missing = 1'b0;

  // 1100 1010, then a maximal-length 16-bit LFSR, then the complement of all of it
  function automatic void make_pattern(int bits, ref bit pattern []);
    logic [15:0] lfsr = 16'hace1;
    pattern = new [2 * bits];
    for (int i = 0; i < bits; i++) begin
      if (i < 8) begin
        pattern[i] = 8'b1100_1010 >> (7 - i);
      end else begin
        pattern[i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      pattern[bits + i] = !pattern[i];
    end
  endfunction

  task automatic shift_chain(int chain);
    bit pattern [];
    int bits;
    logic observed;
    logic expected;

    bits = length[chain] + MARGIN;
    make_pattern(bits, pattern);
    mismatches[chain] = 0;
    unknowns[chain] = 0;
    first_bad[chain] = -1;

    // each step samples scan_out before it drives the next bit, so the bit driven in step s leaves in step s + length
    for (int step = 0; step < 2 * bits + length[chain]; step++) begin
      if (chain == APB_CHAIN) begin
        @(negedge apb_clk);
      end else begin
        @(negedge clk);
      end
      observed = scan_out[chain];
      if (step >= length[chain] && step - length[chain] < 2 * bits) begin
        expected = pattern[step - length[chain]] ^ invert[chain];
        if (observed !== expected) begin
          if ($isunknown(observed)) begin
            unknowns[chain]++;
          end
          if (mismatches[chain] == 0) begin
            first_bad[chain] = step - length[chain];
          end
          mismatches[chain]++;
        end
      end
      scan_in[chain] = step < 2 * bits ? pattern[step] : 1'b0;
    end
  endtask

  initial begin
    int failed;
    int flops;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $display("FAIL scan_shift: no length or polarity given for chain %0d", chain);
        missing = 1'b1;
      end
    end
    if (missing) begin
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (mismatches[chain] == 0) begin
        $display("chain %2d: %5d flops, %s, %0d bits and their complement shifted through",
                 chain, length[chain], invert[chain] ? "inverting" : "true", length[chain] + MARGIN);
      end else begin
        failed++;
        $display("chain %2d: %5d flops, %s, %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "true", mismatches[chain],
                 2 * (length[chain] + MARGIN), unknowns[chain], first_bad[chain]);
      end
    end
    if (failed > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("PASS scan_shift: %0d chains, %0d flops, pattern and complement shifted through every chain", CHAINS, flops);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL scan_shift: watchdog expired");
    $finish;
  end

endmodule
