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
  logic                   output_free;
  logic                   cross_free;
  logic                   cross_load;
  logic                   output_load;
  logic                   cross_clk;
  logic                   output_clk;
  logic                   cross_valid;
  logic [ID_BITS-1:0]     cross_id;
  logic [4:0]             cross_offset;
  logic [SECTOR_BITS-1:0] cross_data;
  logic [ID_BITS-1:0]     pick_id;
  logic [4:0]             pick_offset;
  logic [SECTOR_BITS-1:0] pick_data;
  logic [SECTOR_BITS-1:0] rotated;

  // a stage loads when it is empty or its content moves on
  assign output_free = !resp_valid || resp_ready;
  assign cross_free = !cross_valid || output_free;
  assign cross_load = cross_free && (|request);
  assign output_load = output_free && cross_valid;
  assign grant = cross_free ? winner : '0;

  resp_arbiter #(
    .N(4)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request),
    .advance(cross_free),
    .winner (winner)
  );

  // crossbar select, kept off the ready path so that late ready only reaches the enables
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
      resp_valid <= 1'b0;
    end else begin
      if (cross_free) begin
        cross_valid <= |request;
      end
      if (output_free) begin
        resp_valid <= cross_valid;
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

  // output register
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    resp_id <= cross_id;
    resp_data <= rotated;
  end

endmodule
