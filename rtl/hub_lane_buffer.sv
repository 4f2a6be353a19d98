module hub_lane_buffer
  import l1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   port_open,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_store,
  input  logic [VA_BITS-1:0]     in_va,
  input  logic [CTX_BITS-1:0]    in_ctx,
  input  logic [SECTOR_BITS-1:0] in_data,
  input  logic [MASK_BITS-1:0]   in_mask,
  input  logic [ID_BITS-1:0]     in_id,

  input  logic                   pop,
  output logic                   head_valid,
  output logic                   head_store,
  output logic [VA_BITS-1:0]     head_va,
  output logic [CTX_BITS-1:0]    head_ctx,
  output logic [ID_BITS-1:0]     head_id,

  // store data of the entry popped in the previous cycle, zero unless it was a store
  output logic [SECTOR_BITS-1:0] popped_data,
  output logic [MASK_BITS-1:0]   popped_mask
);

  localparam int ENTRY_BITS = 1 + VA_BITS + CTX_BITS + ID_BITS;

  logic [ENTRY_BITS-1:0]  in_entry;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic [ENTRY_BITS-1:0]  tail_entry;
  logic                   tail_valid;
  logic                   tail_valid_next;
  logic                   push;
  logic                   head_free;
  logic                   head_clk;
  logic                   tail_clk;
  logic                   write_slot;
  logic                   read_slot;
  logic [1:0]             store_taken;
  logic [SECTOR_BITS-1:0] slot_data [2];
  logic [MASK_BITS-1:0]   slot_mask [2];

  assign in_entry = {in_store, in_va, in_ctx, in_id};
  assign push = in_valid && in_ready;
  assign head_free = !head_valid || pop;

  // the tail is only ever full behind a full head
  assign tail_valid_next = tail_valid ? !pop : (push && head_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= !head_free || tail_valid || push;
      tail_valid <= tail_valid_next;
      in_ready <= port_open && !tail_valid_next;
    end
  end

  // head entry, loaded from the tail or straight from the pins
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free && (tail_valid || push)),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= tail_valid ? tail_entry : in_entry;
  end

  // tail entry, loaded straight from the pins
  clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (push && head_valid),
    .test_enable(scan_en),
    .gclk       (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_entry <= in_entry;
  end

  assign {head_store, head_va, head_ctx, head_id} = head_entry;

  // Store data and mask stay in two slots written in turn, so a popped store
  // keeps its data for one more cycle, in which the store register takes it.
  // A slot is written again no earlier than the cycle after its pop, because a
  // push is taken only while at most one entry is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      store_taken <= '0;
    end else begin
      store_taken <= {pop && head_store && read_slot, pop && head_store && !read_slot};
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                   slot_clk;
    logic [SECTOR_BITS-1:0] data;
    logic [MASK_BITS-1:0]   mask;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (push && write_slot == 1'(slot)),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= in_data;
      mask <= in_mask;
    end

    assign slot_data[slot] = data;
    assign slot_mask[slot] = mask;
  end

  assign popped_data = ({SECTOR_BITS{store_taken[0]}} & slot_data[0]) | ({SECTOR_BITS{store_taken[1]}} & slot_data[1]);
  assign popped_mask = ({MASK_BITS{store_taken[0]}} & slot_mask[0]) | ({MASK_BITS{store_taken[1]}} & slot_mask[1]);

endmodule
