module resp_lane
  import l1_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  request,
  input  logic [3:0][ID_BITS-1:0]     head_id,
  input  logic [3:0][4:0]             head_offset,
  input  logic [3:0][SECTOR_BITS-1:0] head_data,
  output logic [3:0]                  grant,

  output logic                        resp_valid,
  input  logic                        resp_ready,
  output logic [SECTOR_BITS-1:0]      resp_data,
  output logic [ID_BITS-1:0]          resp_id
);

  logic [3:0]             winner;
  logic                   cross_free;
  logic                   cross_load;
  logic                   cross_clk;
  logic                   cross_valid;
  logic [ID_BITS-1:0]     cross_id;
  logic [4:0]             cross_offset;
  logic [SECTOR_BITS-1:0] cross_data;
  logic [ID_BITS-1:0]     pick_id;
  logic [4:0]             pick_offset;
  logic [SECTOR_BITS-1:0] pick_data;
  logic [SECTOR_BITS-1:0] rotated;
  logic                   arrive;
  logic                   output_free;
  logic                   spare_valid;
  logic                   spare_load;
  logic                   spare_clk;
  logic [ID_BITS-1:0]     spare_id;
  logic [SECTOR_BITS-1:0] spare_data;

  // The output stage takes the crossbar register whenever its spare entry is
  // empty, so the crossbar, the arbiter and the skid pops see flops only and
  // resp_ready reaches no further than the output stage.
  assign arrive = cross_valid && !spare_valid;
  assign cross_free = !cross_valid || !spare_valid;
  assign cross_load = cross_free && (|request);
  assign grant = cross_free ? winner : '0;
  assign output_free = !resp_valid || resp_ready;

  resp_arbiter #(
    .N(4)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request),
    .advance(cross_free),
    .winner (winner)
  );

  // crossbar select
  always_comb begin
    pick_id = '0;
    pick_offset = '0;
    pick_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (winner[bank]) begin
        pick_id = pick_id | head_id[bank];
        pick_offset = pick_offset | head_offset[bank];
        pick_data = pick_data | head_data[bank];
      end
    end
  end

  resp_rotate u_rotate (
    .data   (cross_data),
    .offset (cross_offset),
    .rotated(rotated)
  );

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      spare_valid <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      if (cross_free) begin
        cross_valid <= |request;
      end
      spare_valid <= !output_free && (spare_valid || arrive);
      if (output_free) begin
        resp_valid <= spare_valid || arrive;
      end
    end
  end

  // crossbar register
  clock_gate u_cross_gate (
    .clk        (clk),
    .enable     (cross_load),
    .test_enable(scan_en),
    .gclk       (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_id <= pick_id;
    cross_offset <= pick_offset;
    cross_data <= pick_data;
  end

  // The spare loads whenever it is free and the output register is full,
  // whether or not resp_ready drains that register, which keeps the ready
  // off the gate enable. spare_valid alone decides whether the entry counts.
  assign spare_load = arrive && resp_valid;

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gclk       (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_id <= cross_id;
    spare_data <= rotated;
  end

  // output register, on a plain enable because its load follows resp_ready
  always_ff @(posedge clk) begin
    if (output_free) begin
      resp_id <= spare_valid ? spare_id : cross_id;
      resp_data <= spare_valid ? spare_data : rotated;
    end
  end

endmodule
