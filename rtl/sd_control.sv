module sd_control
  import l1_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_open,

  input  logic                 sd_valid,
  output logic                 sd_ready,
  input  logic [PAGE_BITS-1:0] sd_start,
  input  logic [PAGE_BITS-1:0] sd_end,
  input  logic [CTX_BITS-1:0]  sd_ctx,
  output logic                 sd_ack,

  input  logic                 inv_start,
  output logic                 inv_done,

  input  logic                 lanes_empty,
  input  logic                 stores_drained,
  input  logic [3:0]           bank_done,
  output logic                 hold_requests,
  output logic                 busy,

  output logic                 bank_sd_valid,
  output logic                 bank_sd_all,
  output logic [PAGE_BITS-1:0] bank_sd_start,
  output logic [PAGE_BITS-1:0] bank_sd_end,
  output logic [CTX_BITS-1:0]  bank_sd_ctx,
  output logic [15:0]          bank_sd_mask
);

  localparam int PAGE_LOW_BITS = PAGE_BITS / 2;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP
  } state_t;

  state_t                    state;
  state_t                    state_next;
  logic                      accept;
  logic                      start_all;
  logic                      finish;
  logic                      inv_pending;
  logic                      inv_pending_next;
  logic [3:0]                done_seen;
  logic                      range_clk;
  logic [PAGE_BITS-1:0]      mask_start;
  logic [PAGE_BITS-1:0]      mask_end;
  logic                      mask_clk;
  logic                      copy_ready;
  logic                      lanes_empty_q;
  logic                      stores_drained_q;
  logic                      end_low_reaches;
  logic [3:0]                span_nibble;
  logic                      nibble_borrow;
  logic                      upper_equal;
  logic                      upper_next;
  logic                      end_low_reaches_q;
  logic [3:0]                span_nibble_q;
  logic                      nibble_borrow_q;
  logic                      upper_equal_q;
  logic                      upper_next_q;
  logic                      range_empty;
  logic                      range_wide;
  logic                      mask_ready;
  logic [3:0]                region_offset;
  logic [15:0]               region_bits;
  logic [15:0]               mask_next;

  // Lane and store status come from across the die, so they are registered
  // here to keep them out of the logic behind sd_valid. While the controller
  // waits no request is taken, so once either is true it stays true.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_empty_q <= 1'b0;
      stores_drained_q <= 1'b0;
    end else begin
      lanes_empty_q <= lanes_empty;
      stores_drained_q <= stores_drained;
    end
  end

  // invalidate all waits for an idle controller and never overlaps a port shootdown
  assign accept = sd_valid && sd_ready;
  assign start_all = state == IDLE && inv_pending && port_open;
  assign finish = state == SWEEP && &done_seen && stores_drained_q;
  assign inv_pending_next = (inv_pending && !start_all) || inv_start;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept || start_all) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (lanes_empty_q && mask_ready) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The request ports close from the cycle after acceptance and reopen in the
  // cycle after sd_ack. The hold is formed from sd_valid and local registers
  // alone, because it crosses the die to the lane buffers within the cycle of
  // sd_valid.
  assign hold_requests = accept || start_all || state != IDLE;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sd_ready <= 1'b0;
      sd_ack <= 1'b0;
      inv_pending <= 1'b0;
      inv_done <= 1'b0;
      done_seen <= '0;
      bank_sd_valid <= 1'b0;
      bank_sd_all <= 1'b0;
      bank_sd_mask <= '0;
    end else begin
      state <= state_next;
      sd_ready <= port_open && state_next == IDLE && !inv_pending_next;
      sd_ack <= finish && !bank_sd_all;
      inv_pending <= inv_pending_next;
      inv_done <= finish && bank_sd_all;
      bank_sd_valid <= state == DRAIN && lanes_empty_q && mask_ready;
      if (accept || start_all) begin
        bank_sd_all <= !sd_ready;
      end
      if (state == DRAIN && mask_ready) begin
        bank_sd_mask <= mask_next;
      end
      if (state == DRAIN) begin
        done_seen <= '0;
      end else begin
        done_seen <= done_seen | bank_done;
      end
    end
  end

  // range captured from the pins, or every page of every context for invalidate all
  clock_gate u_range_gate (
    .clk        (clk),
    .enable     (accept || start_all),
    .test_enable(scan_en),
    .gclk       (range_clk)
  );

  always_ff @(posedge range_clk) begin
    bank_sd_start <= sd_ready ? sd_start : '0;
    bank_sd_end <= sd_ready ? sd_end : '1;
    bank_sd_ctx <= sd_ready ? sd_ctx : '0;
  end

  // The mask works from its own copy of the range, taken in the first drain
  // cycle, because the copy for the banks is placed toward them and too far
  // from the mask logic. The copy is not loaded from the pins, to keep their
  // load down.
  clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (state == DRAIN && !copy_ready),
    .test_enable(scan_en),
    .gclk       (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_start <= bank_sd_start;
    mask_end <= bank_sd_end;
  end

  // Region mask over VA[24:21], all ones once the range spans 16 granules.
  // The second drain cycle registers the low granule nibble of the span with
  // its borrow, whether the upper granule bits of the end equal those of the
  // start or exceed them by one, and the lower half of the range test. The
  // third forms the mask, because in one cycle it missed timing after
  // placement. The drain therefore lasts at least three cycles.
  assign end_low_reaches = mask_end[PAGE_LOW_BITS-1:0] >= mask_start[PAGE_LOW_BITS-1:0];
  assign {nibble_borrow, span_nibble} = {1'b0, mask_end[12:9]} - {1'b0, mask_start[12:9]};
  assign upper_equal = mask_end[PAGE_BITS-1:13] == mask_start[PAGE_BITS-1:13];
  assign upper_next = mask_end[PAGE_BITS-1:13] == mask_start[PAGE_BITS-1:13] + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ready <= 1'b0;
      mask_ready <= 1'b0;
    end else begin
      copy_ready <= state == DRAIN;
      mask_ready <= state == DRAIN && copy_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      end_low_reaches_q <= end_low_reaches;
      span_nibble_q <= span_nibble;
      nibble_borrow_q <= nibble_borrow;
      upper_equal_q <= upper_equal;
      upper_next_q <= upper_next;
    end
  end

  assign range_empty = {mask_end[PAGE_BITS-1:PAGE_LOW_BITS], end_low_reaches_q}
                       < {mask_start[PAGE_BITS-1:PAGE_LOW_BITS], 1'b1};
  assign range_wide = !(nibble_borrow_q ? upper_next_q : upper_equal_q) || &span_nibble_q;

  always_comb begin
    region_bits = '0;
    for (int region = 0; region < 16; region++) begin
      region_offset = 4'(region) - mask_start[12:9];
      region_bits[region] = region_offset <= span_nibble_q;
    end
    if (range_empty) begin
      mask_next = '0;
    end else if (range_wide) begin
      mask_next = '1;
    end else begin
      mask_next = region_bits;
    end
  end

endmodule
