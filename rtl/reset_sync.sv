module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_local_n
);

  logic rst_meta_n;
  logic rst_q;

  sync_2ff u_sync (
    .clk(clk),
    .d  (rst_in_n),
    .q  (rst_meta_n)
  );

  // in test mode the pin drives reset straight, so scan capture controls it
  assign rst_sync_n = test_mode ? rst_in_n : rst_meta_n;

  // the partitions register rst_sync_n once more, so both sides leave reset on one edge
  always_ff @(posedge clk) begin
    rst_q <= rst_sync_n;
  end

  assign rst_local_n = test_mode ? rst_in_n : rst_q;

endmodule
