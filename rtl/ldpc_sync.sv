// Two-flop synchroniser for a level signal.
module ldpc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture_n;

  // The kit's flip-flops have only an inverted output. Two of them back to back give
  // the true value with nothing between the stages, so both are kept as written.
  (* dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_capture (
    .CLK (clk),
    .D   (d),
    .QN  (capture_n)
  );

  (* dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_sync (
    .CLK (clk),
    .D   (capture_n),
    .QN  (q)
  );

endmodule
