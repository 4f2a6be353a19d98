module regs_snapshot #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             apb_running,
  input  logic [WIDTH-1:0] source,

  input  logic             apb_clk,
  input  logic             apb_rst_n,
  output logic [WIDTH-1:0] held
);

  logic             request;
  logic             request_synced;
  logic             request_core;
  logic             acknowledge;
  logic             acknowledge_apb;
  logic             capture;
  logic             frozen_clk;
  logic             held_clk;
  logic [WIDTH-1:0] frozen;

  // core side
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  // the acknowledge ignores the apb side while its reset pin is low, but the copy still freezes on the request,
  // because the apb side can capture for a few cycles before its own reset arrives
  assign request_core = request_synced && apb_running;

  // the copy follows the source except while a request is up, which covers every apb_clk edge that can capture it
  clock_gate u_frozen_gate (
    .clk        (clk),
    .enable     (!request_synced),
    .test_enable(scan_en),
    .gclk       (frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    frozen <= source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // apb side
  sync_2ff u_acknowledge_sync (
    .clk(apb_clk),
    .d  (acknowledge),
    .q  (acknowledge_apb)
  );

  assign capture = request && acknowledge_apb;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b0;
    end else if (!acknowledge_apb) begin
      request <= 1'b1;
    end
  end

  clock_gate u_held_gate (
    .clk        (apb_clk),
    .enable     (capture || !apb_rst_n),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!apb_rst_n) begin
      held <= '0;
    end else begin
      held <= frozen;
    end
  end

endmodule
