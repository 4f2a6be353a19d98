module bank_fill_queue
  import l1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [INDEX_BITS-1:0]  push_index,
  input  logic [1:0]             push_sector,
  input  logic [SECTOR_BITS-1:0] push_data,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [INDEX_BITS-1:0]  head_index,
  output logic [1:0]             head_sector,
  output logic [SECTOR_BITS-1:0] head_data,

  output logic                   credit
);

  localparam int SLOT_BITS = $clog2(FQ_DEPTH);

  typedef struct packed {
    logic [INDEX_BITS-1:0]  index;
    logic [1:0]             sector;
    logic [SECTOR_BITS-1:0] data;
  } beat_t;

  logic [SLOT_BITS:0] write_ptr;
  logic [SLOT_BITS:0] read_ptr;
  beat_t              slot [FQ_DEPTH];
  beat_t              head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      credit <= pop;
    end
  end

  for (genvar i = 0; i < FQ_DEPTH; i++) begin : g_slot
    logic  slot_clk;
    beat_t stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr[SLOT_BITS-1:0] == SLOT_BITS'(i)),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored.index <= push_index;
      stored.sector <= push_sector;
      stored.data <= push_data;
    end

    assign slot[i] = stored;
  end

  assign head = slot[read_ptr[SLOT_BITS-1:0]];
  assign head_valid = write_ptr != read_ptr;
  assign head_index = head.index;
  assign head_sector = head.sector;
  assign head_data = head.data;

endmodule
