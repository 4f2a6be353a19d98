// Bound into the L2 request port by make sim only: it reads the port's own
// queue flags, which a netlist does not keep, and sign-off lets no bench
// reach inside the design.
module l2_request_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] token_valid,
  input logic [3:0] token_write,
  input logic [3:0] data_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // cycles with a write-through at the head of a bank's request queue, and those of them without their data, over
  // the run; the first three failures of a bank are reported
  longint write_heads [4];
  longint held_back [4];

  // the reset runs start the design from its power-up state, which is not judged before the first core reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    // a write-through token never waits at the head for its store data
    a_write_data: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        !(token_valid[bank] && token_write[bank] && !data_valid[bank]))
      else begin
        held_back[bank]++;
        if (held_back[bank] <= 3) begin
          $error("bank %0d: the head of the L2 request queue is a write-through whose data is not in the store data queue",
                 bank);
        end
      end

    initial begin
      write_heads[bank] = 0;
      held_back[bank] = 0;
    end

    always @(posedge clk) begin
      if (reset_seen && rst_n === 1'b1 && token_valid[bank] === 1'b1 && token_write[bank] === 1'b1) begin
        write_heads[bank]++;
      end
    end
  end

  final begin
    $display("l2 request checks: %0d, %0d, %0d and %0d cycles with a write-through at the head of banks 0 to 3, %0d, %0d, %0d and %0d of them without its data",
             write_heads[0], write_heads[1], write_heads[2], write_heads[3], held_back[0], held_back[1], held_back[2],
             held_back[3]);
  end

endmodule

bind l2_request_port l2_request_checks u_l2_request_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .token_valid(token_valid),
  .token_write(token_write),
  .data_valid (data_valid)
);
