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

  localparam int GRANULE_BITS = PAGE_BITS - 9;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic                    accept;
  logic                    start_all;
  logic                    finish;
  logic                    inv_pending;
  logic                    inv_pending_next;
  logic [3:0]              done_seen;
  logic                    range_clk;
  logic                    range_empty;
  logic                    range_wide;
  logic [GRANULE_BITS-1:0] granule_span;
  logic [3:0]              region_offset;
  logic [15:0]             region_bits;
  logic [15:0]             mask_next;

  // invalidate all waits for an idle controller and never overlaps a port shootdown
  assign accept = sd_valid && sd_ready;
  assign start_all = state == IDLE && inv_pending && port_open;
  assign finish = state == SWEEP && &done_seen && stores_drained;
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
        if (lanes_empty) begin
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

  // request ports close from the cycle after acceptance until sd_ack
  assign hold_requests = state_next != IDLE;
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
      bank_sd_valid <= state == DRAIN && lanes_empty;
      if (accept || start_all) begin
        bank_sd_all <= !sd_ready;
      end
      if (state == DRAIN) begin
        bank_sd_mask <= mask_next;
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

  // region mask over VA[24:21], all ones once the range spans 16 granules
  always_comb begin
    range_empty = bank_sd_end < bank_sd_start;
    granule_span = bank_sd_end[PAGE_BITS-1:9] - bank_sd_start[PAGE_BITS-1:9];
    range_wide = granule_span >= GRANULE_BITS'(15);
    region_bits = '0;
    for (int region = 0; region < 16; region++) begin
      region_offset = 4'(region) - bank_sd_start[12:9];
      region_bits[region] = region_offset <= granule_span[3:0];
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
