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
  logic                   held_older;
  logic [1:0]             store_taken;
  logic                   slot_clk;
  logic [SECTOR_BITS-1:0] newer_data;
  logic [MASK_BITS-1:0]   newer_mask;
  logic [SECTOR_BITS-1:0] older_data;
  logic [MASK_BITS-1:0]   older_mask;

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

  // Store data and mask shift from the newer slot to the older on every push,
  // so each pin loads one flop and needs hold repair once, not twice. A popped
  // store's data sits in the older slot when the buffer held two entries or a
  // push came with the pop, and in the newer slot otherwise.
  assign held_older = tail_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_taken <= '0;
    end else begin
      store_taken <= {pop && head_store && held_older, pop && head_store && !held_older};
    end
  end

  // one gate for both slots keeps their clocks close, since the older loads from the newer
  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gclk       (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    newer_data <= in_data;
    newer_mask <= in_mask;
    older_data <= newer_data;
    older_mask <= newer_mask;
  end

  assign popped_data = ({SECTOR_BITS{store_taken[0]}} & newer_data) | ({SECTOR_BITS{store_taken[1]}} & older_data);
  assign popped_mask = ({MASK_BITS{store_taken[0]}} & newer_mask) | ({MASK_BITS{store_taken[1]}} & older_mask);

endmodule
