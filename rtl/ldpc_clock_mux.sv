// Clock multiplexer for a select that is static while the clocks run.
module ldpc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,   // 1 picks clk1
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux cell. An AND-OR gate is glitch free here because the
  // select only changes while both clocks are low. Keep both cells as written.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
