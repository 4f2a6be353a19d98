module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shortest resets that the specification allows
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  // the bank invalidate sweep takes 32 cycles, so this covers it many times over
  localparam int WATCH_CYCLES = 400;

  localparam int CORE_CONTROLS = 12;
  localparam int CONTROLS = CORE_CONTROLS + 2;

  `include "l1_cache_dut.svh"

  // idle inputs
  initial begin
    idle_inputs(1'b1);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // 943 ps and 10 ns
  initial begin
    clk = 1'b0;
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    forever begin
      #5 apb_clk = 1'b1;
      #5 apb_clk = 1'b0;
    end
  end

  // both resets from time zero, each released after its minimum length
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  end

  string names [CONTROLS] = '{
    "req0_ready", "req1_ready", "req2_ready", "req3_ready",
    "resp0_valid", "resp1_valid", "resp2_valid", "resp3_valid",
    "l2req_valid", "l2fill_ready", "sd_ready", "sd_ack",
    "apb_pready", "apb_pslverr"
  };

  logic [CORE_CONTROLS-1:0] controls;
  assign controls = {sd_ack, sd_ready, l2fill_ready, l2req_valid,
                     resp3_valid, resp2_valid, resp1_valid, resp0_valid,
                     req3_ready, req2_ready, req1_ready, req0_ready};

  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int ready_cycle = -1;
  int apb_cycles = 0;
  bit core_done = 1'b0;

  function automatic void note(int index, logic value, int cycle);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_count[index]++;
    end
  endfunction

  // core domain, sampled mid-cycle
  initial begin
    @(posedge rst_n);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        note(i, controls[i], cycle);
      end
      if (ready_cycle < 0 && controls[3:0] === 4'hf && l2fill_ready === 1'b1 && sd_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    core_done = 1'b1;
  end

  // apb domain, until the core window ends
  initial begin
    @(posedge apb_rst_n);
    while (!core_done) begin
      @(negedge apb_clk);
      note(CORE_CONTROLS, apb_pready, apb_cycles);
      note(CORE_CONTROLS + 1, apb_pslverr, apb_cycles);
      apb_cycles++;
    end
  end

  initial begin
    string line;
    int samples;
    int outputs;

    wait (core_done);
    @(negedge apb_clk);

    samples = 0;
    outputs = 0;
    line = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        samples += unknown_count[i];
        outputs++;
        line = {line, $sformatf(" %s from %s cycle %0d (%0d samples);", names[i],
                i < CORE_CONTROLS ? "clk" : "apb_clk", first_unknown[i], unknown_count[i])};
      end
    end

    if (outputs > 0) begin
      $display("FAIL reset_x: %0d unknown samples on %0d of %0d control outputs after reset:%s",
               samples, outputs, CONTROLS, line);
    end else if (ready_cycle < 0) begin
      $display("FAIL reset_x: control outputs known, but the core ports were not ready within %0d cycles of rst_n", WATCH_CYCLES);
    end else if (apb_pready !== 1'b1) begin
      $display("FAIL reset_x: control outputs known, but apb_pready is low %0d apb_clk cycles after apb_rst_n", apb_cycles);
    end else begin
      $display("PASS reset_x: %0d control outputs known in all %0d clk cycles after rst_n and 2 in all %0d apb_clk cycles after apb_rst_n, core ports ready in cycle %0d",
               CORE_CONTROLS, WATCH_CYCLES, apb_cycles, ready_cycle);
    end
    $finish;
  end

  initial begin
    #50us;
    $display("FAIL reset_x: watchdog expired");
    $finish;
  end

endmodule
