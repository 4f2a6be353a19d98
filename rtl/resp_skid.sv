module resp_skid
  import l1_pkg::*;
#(
  parameter int DEPTH = RET_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [1:0]             in_lane,
  input  logic [ID_BITS-1:0]     in_id,
  input  logic [4:0]             in_offset,
  input  logic [SECTOR_BITS-1:0] in_data,

  input  logic                   pop,
  output logic                   credit,

  output logic                   head_valid,
  output logic [1:0]             head_lane,
  output logic [ID_BITS-1:0]     head_id,
  output logic [4:0]             head_offset,
  output logic [SECTOR_BITS-1:0] head_data
);

  localparam int WIDTH = 2 + ID_BITS + 5 + SECTOR_BITS;
  localparam int SLOTS = DEPTH - 1;

  logic [SLOTS-1:0]            write_slot;
  logic [SLOTS-1:0]            read_slot;
  logic [SLOTS-1:0]            occupied;
  logic [SLOTS-1:0]            written;
  logic [SLOTS-1:0]            taken;
  logic [SLOTS-1:0][WIDTH-1:0] selected;
  logic                        array_empty;
  logic                        head_fill;
  logic                        array_write;
  logic                        array_read;
  logic                        head_clk;
  logic [WIDTH-1:0]            incoming;
  logic [WIDTH-1:0]            oldest;

  // the oldest entry waits in the head register, so the crossbar starts from flops
  assign incoming = {in_lane, in_id, in_offset, in_data};
  assign array_empty = !(|occupied);

  assign head_fill = (!head_valid || pop) && (in_valid || !array_empty);
  assign array_read = pop && !array_empty;
  assign array_write = in_valid && (!array_empty || (head_valid && !pop));
  assign written = array_write ? write_slot : '0;
  assign taken = array_read ? read_slot : '0;

  // slot pointers are one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      occupied <= '0;
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (array_write) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (array_read) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      occupied <= (occupied | written) & ~taken;
      head_valid <= in_valid || !array_empty || (head_valid && !pop);
      credit <= pop;
    end
  end

  // The checks and their flag stay out of synthesis, which keeps no start
  // value. The flag is set without a branch, so coverage has no arm to exclude.
`ifndef SYNTHESIS
  // the checks wait for a first reset, because a random start state need not meet them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // the sender holds a credit for every free entry, so a write never meets an occupied slot
  slot_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(array_write && (|(occupied & write_slot))));

  head_filled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop && !head_valid));
`endif

  // entries behind the head
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (written[slot]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign selected[slot] = read_slot[slot] ? entry : '0;
  end

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest = oldest | selected[slot];
    end
  end

  // head
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_fill),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_lane, head_id, head_offset, head_data} <= array_empty ? incoming : oldest;
  end

endmodule
