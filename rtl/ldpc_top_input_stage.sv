// One register stage of a tile's input pipeline.
module ldpc_top_input_stage
  import ldpc_code_pkg::*;
#(
  parameter bit GATED = 1'b1            // data loads only with in_valid
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [LANES*Z-1:0]   in_data,
  output logic                 out_valid,
  output logic                 out_start,
  output logic [LANES*Z-1:0]   out_data
);

  logic               valid_q;
  logic               start_q;
  logic [LANES*Z-1:0] data_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      start_q <= in_valid & in_start;
    end
  end

  // DATA
  // The stage at the framer pins loads every cycle, so that no pin reaches a clock gate's enable.
  if (GATED) begin : gated
    logic data_clk;

    ldpc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= in_data;
    end
  end else begin : free
    always_ff @(posedge clk) begin
      data_q <= in_data;
    end
  end

  assign out_valid = valid_q;
  assign out_start = start_q;
  assign out_data = data_q;

endmodule
