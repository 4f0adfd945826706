// Dual-diagonal parity closure of a finished block and the coupled terms it folds back.
module ldpc_tile_closure
  import ldpc_code_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  closed,
  input  logic [SLOTS-1:0]                      closed_slot,
  input  logic [ROWS-1:0][Z-1:0]                finished,
  input  logic                                  start,        // start beat in the XOR stage
  output logic                                  parity_valid_q,
  output logic [PARITY_COLUMNS-1:0][Z-1:0]      parity_q,
  output logic                                  fold_valid_q,
  output logic [SLOTS-1:0][SLOTS-2:0][ROWS-1:0] fold_take_q,
  output logic [SLOTS-2:0][ROWS-1:0][Z-1:0]     fold_term
);

  function automatic logic [Z-1:0] rotate(logic [Z-1:0] value, int shift);
    logic [Z-1:0] result;
    for (int index = 0; index < Z; index++) begin
      result[index] = value[(index + shift) % Z];
    end
    return result;
  endfunction

  logic [PARITY_COLUMNS-1:0][Z-1:0] parity_d;
  logic                             fold;
  logic                             parity_clk;

  // PARITY COLUMNS
  always_comb begin
    logic [Z-1:0] sum;
    logic [Z-1:0] chain;
    sum = '0;
    for (int row = 0; row < ROWS; row++) begin
      sum = sum ^ finished[row];
    end
    parity_d[0] = sum;
    chain = finished[0] ^ rotate(sum, PARITY_OWN_SHIFT);
    parity_d[1] = chain;
    for (int row = 1; row < ROWS - 1; row++) begin
      chain = chain ^ finished[row];
      if (row == PARITY_MIDDLE_ROW) begin
        chain = chain ^ sum;
      end
      parity_d[row + 1] = chain;
    end
  end

  ldpc_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (closed),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity_q <= parity_d;
  end

  // FOLD SELECTS
  // A start in the XOR stage means the closing block belongs to the old chain,
  // so its coupled terms must not reach the slots of the new one.
  assign fold = closed & ~start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_valid_q <= 1'b0;
      fold_valid_q <= 1'b0;
      fold_take_q <= '0;
    end else begin
      parity_valid_q <= closed;
      fold_valid_q <= fold;
      for (int target = 0; target < SLOTS; target++) begin
        for (int term = 0; term < SLOTS - 1; term++) begin
          for (int row = 0; row < ROWS; row++) begin
            fold_take_q[target][term][row] <= fold & closed_slot[(target + 2 * SLOTS - 1 - term) % SLOTS];
          end
        end
      end
    end
  end

  // COUPLED TERMS
  always_comb begin
    for (int term = 0; term < SLOTS - 1; term++) begin
      for (int row = 0; row < ROWS; row++) begin
        fold_term[term][row] = '0;
        for (int column = 0; column < PARITY_COLUMNS; column++) begin
          if (PARITY_COUPLED_ROW[column][term] == row) begin
            fold_term[term][row] = fold_term[term][row] ^ rotate(parity_q[column], PARITY_COUPLED_SHIFT[column][term]);
          end
        end
      end
    end
  end

endmodule
