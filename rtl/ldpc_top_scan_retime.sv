// Retiming flops between the last tile chains and the scan_out pins.
module ldpc_top_scan_retime (
  input  logic       clk,
  input  logic [7:0] chain_out,
  output logic [7:0] scan_out
);

  // Kept although their data is constant until the tile chains are stitched.
  (* dont_touch = "true" *)
  logic [7:0] scan_out_q;

  always_ff @(posedge clk) begin
    scan_out_q <= chain_out;
  end

  assign scan_out = scan_out_q;

endmodule
