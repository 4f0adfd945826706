// Reset synchroniser with asynchronous assertion and a test-mode bypass.
module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous, from the pin
  input  logic test_mode,
  output logic sync_rst_n
);

  logic capture_n;
  logic release_n;

  // Kit cells with asynchronous set and reset, kept as written so that nothing sits
  // between the stages. While rst_n is low the first stage holds QN high and the
  // second QN low. After rst_n rises, QN of the second stage rises on the second edge.
  (* dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_capture (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (capture_n)
  );

  (* dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_release (
    .CLK    (clk),
    .D      (capture_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (release_n)
  );

  // In test mode the tester drives the reset from the pin.
  assign sync_rst_n = test_mode ? rst_n : release_n;

endmodule
