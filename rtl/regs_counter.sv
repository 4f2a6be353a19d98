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
  logic                 low_carry;
  logic [15:0]          low_sum;
  logic [15:0]          high_plus_one;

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

  // The upper half is incremented beside the lower sum and picked by its
  // carry, because synthesis built the whole add as one ripple chain that
  // missed timing after placement.
  assign {low_carry, low_sum} = {1'b0, count[15:0]} + 17'(step_q);
  assign high_plus_one = count[31:16] + 1'b1;

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= {low_carry ? high_plus_one : count[31:16], low_sum};
    end
  end

endmodule
