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

  // the raw pin feeds only the synchronizer, and scan reaches the reset through its flops
  assign rst_sync_n = rst_meta_n;

  // the partitions register rst_sync_n once more, so both sides leave reset on one edge
  always_ff @(posedge clk) begin
    rst_q <= rst_sync_n;
  end

  // in test mode the extra stage is bypassed, as it is in the partitions
  assign rst_local_n = test_mode ? rst_sync_n : rst_q;

endmodule
