module regs_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic                 counter_clk;
  logic [STEP_BITS-1:0] step_q;

  // events come from pulses summed across the top, so they are registered before the add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (!rst_n || step_q != '0),
    .test_enable(scan_en),
    .gclk       (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(step_q);
    end
  end

endmodule
