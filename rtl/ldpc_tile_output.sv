// Parity output register of the tile.
module ldpc_tile_output
  import ldpc_code_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        parity_valid,
  input  logic [PARITY_COLUMNS*Z-1:0] parity,
  output logic                        out_valid_q,
  output logic [PARITY_COLUMNS*Z-1:0] out_parity_q
);

  logic output_clk;

  ldpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (parity_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_parity_q <= parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= parity_valid;
    end
  end

endmodule
