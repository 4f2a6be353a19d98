module bank_shootdown
  import l1_pkg::*;
#(
  parameter int PTR_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sd_valid,
  input  logic                 sd_all,
  input  logic [PAGE_BITS-1:0] sd_start,
  input  logic [PAGE_BITS-1:0] sd_end,
  input  logic [CTX_BITS-1:0]  sd_ctx,
  input  logic [15:0]          sd_mask,
  output logic                 sd_done,

  input  logic [PTR_BITS-1:0]  tail_ptr,
  input  logic [PTR_BITS-1:0]  issue_ptr,
  input  logic [PTR_BITS-1:0]  commit_ptr,
  input  logic                 todo_any,
  input  logic                 sweep_in_flight,
  input  logic                 marked_any,
  input  logic                 l2_empty,

  output logic                 requests_open,
  output logic                 mark,
  output logic                 mark_apply,
  output logic                 sweeping,
  output logic                 range_all,
  output logic [PAGE_BITS-1:0] range_start,
  output logic [PAGE_BITS-1:0] range_end,
  output logic [CTX_BITS-1:0]  range_ctx,
  output logic [15:0]          range_mask
);

  typedef enum logic [2:0] {
    SD_IDLE,
    SD_DRAIN,
    SD_MARK,
    SD_APPLY,
    SD_SWEEP,
    SD_RETIRE
  } state_t;

  state_t              state;
  logic [PTR_BITS-1:0] barrier;
  logic                accept;
  logic                finish;
  logic                range_clk;

  assign accept = sd_valid && state == SD_IDLE;
  assign finish = state == SD_RETIRE && !marked_any && l2_empty;

  // requests granted before the shootdown run first, later ones wait until it is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SD_IDLE;
      barrier <= '0;
      sd_done <= 1'b0;
    end else begin
      sd_done <= finish;
      case (state)
        SD_IDLE: begin
          if (sd_valid) begin
            state <= SD_DRAIN;
            barrier <= tail_ptr;
          end
        end
        SD_DRAIN: begin
          if (commit_ptr == barrier) begin
            state <= SD_MARK;
          end
        end
        SD_MARK: begin
          state <= SD_APPLY;
        end
        SD_APPLY: begin
          state <= SD_SWEEP;
        end
        SD_SWEEP: begin
          if (!todo_any && !sweep_in_flight) begin
            state <= SD_RETIRE;
          end
        end
        default: begin
          if (finish) begin
            state <= SD_IDLE;
          end
        end
      endcase
    end
  end

  assign requests_open = state == SD_IDLE || (state == SD_DRAIN && issue_ptr != barrier);
  assign mark = state == SD_MARK;
  assign mark_apply = state == SD_APPLY;
  assign sweeping = state == SD_SWEEP;

  // range
  clock_gate u_range_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_all <= sd_all;
    range_start <= sd_start;
    range_end <= sd_end;
    range_ctx <= sd_ctx;
    range_mask <= sd_mask;
  end

endmodule
