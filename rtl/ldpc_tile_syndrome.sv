// XOR trees and the circular syndrome memory of three block slots, with the closure register.
module ldpc_tile_syndrome
  import ldpc_code_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              valid,
  input  logic                                              close,
  input  logic [LANES-1:0][WEIGHT-1:0][Z-1:0]               rotated,
  input  logic [LANES-1:0][WEIGHT-1:0][SLOTS-1:0][ROWS-1:0] mask,
  input  logic [SLOTS-1:0][SLOTS-1:0][ROWS-1:0]             take,
  input  logic [SLOTS-1:0][ROWS-1:0]                        keep,
  input  logic [ROWS-1:0][SLOTS-1:0]                        closing,
  input  logic                                              fold_valid,
  input  logic [SLOTS-2:0][ROWS-1:0][Z-1:0]                 fold_term,   // coupled parity terms, offset 1 and 2
  input  logic [SLOTS-1:0][SLOTS-2:0][ROWS-1:0]             fold_take,   // slot takes coupled term
  output logic                                              closed_q,
  output logic [SLOTS-1:0]                                  closed_slot_q,
  output logic [ROWS-1:0][Z-1:0]                            finished_q
);

  logic [SLOTS-1:0][ROWS-1:0][Z-1:0] slot_q;
  logic [SLOTS-1:0][ROWS-1:0][Z-1:0] slot_d;
  logic [SLOTS-1:0][ROWS-1:0][Z-1:0] tree;
  logic [ROWS-1:0][Z-1:0]            finished_d;
  logic                              slot_clk;
  logic                              finished_clk;

  // XOR TREES
  always_comb begin
    for (int offset = 0; offset < SLOTS; offset++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[offset][row] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int rotator = 0; rotator < WEIGHT; rotator++) begin
            tree[offset][row] = tree[offset][row] ^ (rotated[lane][rotator] & {Z{mask[lane][rotator][offset][row]}});
          end
        end
      end
    end
  end

  // SLOT UPDATE
  // A cleared slot drops its coupled term too, which is how a start discards the
  // fold of a block of the previous chain.
  always_comb begin
    for (int target = 0; target < SLOTS; target++) begin
      for (int row = 0; row < ROWS; row++) begin
        logic [Z-1:0] coupled;
        logic [Z-1:0] added;
        coupled = '0;
        added = '0;
        for (int term = 0; term < SLOTS - 1; term++) begin
          coupled = coupled | (fold_term[term][row] & {Z{fold_take[target][term][row]}});
        end
        for (int offset = 0; offset < SLOTS; offset++) begin
          added = added | (tree[offset][row] & {Z{take[target][offset][row]}});
        end
        slot_d[target][row] = ((slot_q[target][row] ^ coupled) & {Z{keep[target][row]}}) ^ added;
      end
    end
  end

  ldpc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (valid | fold_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_q <= slot_d;
  end

  // CLOSURE REGISTER
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [Z-1:0] selected;
      selected = '0;
      for (int target = 0; target < SLOTS; target++) begin
        selected = selected | (slot_q[target][row] & {Z{closing[row][target]}});
      end
      finished_d[row] = selected ^ tree[0][row];
    end
  end

  ldpc_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished_q <= finished_d;
    closed_slot_q <= closing[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_q <= 1'b0;
    end else begin
      closed_q <= close;
    end
  end

endmodule
