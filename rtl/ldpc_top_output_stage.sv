// One register stage of a tile's output pipeline.
module ldpc_top_output_stage
  import ldpc_code_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [PARITY_COLUMNS*Z-1:0]   in_parity,
  output logic                          out_valid,
  output logic [PARITY_COLUMNS*Z-1:0]   out_parity
);

  logic                        data_clk;
  logic                        valid_q;
  logic [PARITY_COLUMNS*Z-1:0] parity_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // DATA
  ldpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    parity_q <= in_parity;
  end

  assign out_valid = valid_q;
  assign out_parity = parity_q;

endmodule
