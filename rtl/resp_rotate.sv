module resp_rotate
  import l1_pkg::*;
(
  input  logic [SECTOR_BITS-1:0] data,
  input  logic [4:0]             offset,
  output logic [SECTOR_BITS-1:0] rotated
);

  // byte j of the result is byte (offset + j) mod 32 of the sector
  always_comb begin
    rotated = data;
    for (int stage = 0; stage < 5; stage++) begin
      if (offset[stage]) begin
        rotated = SECTOR_BITS'({rotated, rotated} >> (8 << stage));
      end
    end
  end

endmodule
