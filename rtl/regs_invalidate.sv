module regs_invalidate (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic write,
  output logic pending,

  input  logic clk,
  input  logic rst_n,
  input  logic apb_running,
  output logic start,
  input  logic done
);

  logic request;
  logic again;
  logic acknowledge_apb;
  logic request_synced;
  logic request_core;
  logic busy;
  logic withdrawn;
  logic acknowledge;

  // apb side
  sync_2ff u_acknowledge_sync (
    .clk(apb_clk),
    .d  (acknowledge),
    .q  (acknowledge_apb)
  );

  // a write during a request may come after the sweep has begun, so it is kept for one more round
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      again <= 1'b0;
      request <= 1'b0;
    end else if (request && acknowledge_apb) begin
      pending <= again || write;
      again <= 1'b0;
      request <= 1'b0;
    end else begin
      if (write) begin
        pending <= 1'b1;
      end
      if (write && request) begin
        again <= 1'b1;
      end
      if (pending && !request && !acknowledge_apb) begin
        request <= 1'b1;
      end
    end
  end

  // core side
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  assign request_core = request_synced && apb_running;

  // a request that drops while busy was withdrawn by an apb reset, so its completion is not acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      start <= !busy && !acknowledge && request_core;
      if (!busy && !acknowledge && request_core) begin
        busy <= 1'b1;
        withdrawn <= 1'b0;
      end
      if (busy && !request_core) begin
        withdrawn <= 1'b1;
      end
      if (busy && done) begin
        busy <= 1'b0;
        acknowledge <= request_core && !withdrawn;
      end
      if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
