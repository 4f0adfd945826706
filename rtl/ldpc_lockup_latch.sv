// Scan lockup latch, transparent while its clock is low.
module ldpc_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Kept as written, since nothing reads it until the chains are stitched.
  (* dont_touch = "true" *)
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
