// Shift clock selection and core reset of the top.
module ldpc_top_test_control (
  input  logic clk,
  input  logic hclk,
  input  logic shift_clk0,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic shift_select,
  output logic core_clk,
  output logic ahb_clk,
  output logic core_rst_n
);

  // CLOCK SELECTION
  assign shift_select = test_mode & scan_en;

  ldpc_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (shift_clk0),
    .select  (shift_select),
    .clk_out (core_clk)
  );

  ldpc_clock_mux u_ahb_clock_mux (
    .clk0    (hclk),
    .clk1    (shift_clk0),
    .select  (shift_select),
    .clk_out (ahb_clk)
  );

  // CORE RESET
  ldpc_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

endmodule
