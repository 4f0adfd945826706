// Circulant rotator built as a one-hot AND-OR over the fixed shifts of one lane and weight position.
module ldpc_tile_rotator
  import ldpc_code_pkg::*;
#(
  parameter int LANE = 0,
  parameter int ROTATOR = 0
) (
  input  logic [Z-1:0]      column,
  input  logic [GROUPS-1:0] select,
  output logic [Z-1:0]      rotated
);

  // Bit i of rotate(u, s) is bit (i + s) mod Z of u.
  always_comb begin
    for (int index = 0; index < Z; index++) begin
      rotated[index] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        rotated[index] = rotated[index] | (select[group] & column[(index + INFO_SHIFT[group * LANES + LANE][ROTATOR]) % Z]);
      end
    end
  end

endmodule
