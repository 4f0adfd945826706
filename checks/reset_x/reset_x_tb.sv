`timescale 1ps / 1ps

module reset_x_tb;

  import ldpc_code_pkg::*;

  localparam int CLK_HALF_PS = 339;        // 678 ps core clock
  localparam int HCLK_HALF_PS = 667;       // 1334 ps bus clock, asynchronous to clk
  localparam int RESET_CYCLES = 8;         // shortest rst_n assertion
  localparam int FREE_CYCLES = 6;          // clocks run from X before the reset
  localparam int WINDOW_CYCLES = 400;      // clk cycles checked after the release
  localparam int BLOCKS = 3;               // blocks fed to every tile in the window
  localparam int STEP_PS = 625;            // spacing of the four shift phases
  localparam int INPUT_DELAY_PS = 300;     // scan_in changes this long after phase 0 rises
  localparam int SHOWN_FAULTS = 5;

  // DEVICE
  logic                          clk = 1'b0;
  logic                          hclk = 1'b0;
  logic                          rst_n = 1'b1;
  logic                          hresetn = 1'b1;
  logic [7:0]                    fr_valid = '0;
  logic [7:0]                    fr_start = '0;
  logic [8*LANES*Z-1:0]          fr_data = '0;
  logic [7:0]                    lm_valid;
  logic [8*PARITY_COLUMNS*Z-1:0] lm_parity;
  logic                          hsel = 1'b0;
  logic [11:0]                   haddr = '0;
  logic [1:0]                    htrans = '0;
  logic                          hwrite = 1'b0;
  logic [2:0]                    hsize = 3'd2;
  logic [31:0]                   hwdata = '0;
  logic                          hready = 1'b1;
  logic                          hreadyout;
  logic                          hresp;
  logic [31:0]                   hrdata;
  logic                          test_mode = 1'b0;
  logic                          scan_en = 1'b0;
  logic [7:0]                    scan_in = '0;
  logic [7:0]                    scan_out;
  logic [3:0]                    shift_clk = '0;

  ldpc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fr_valid   (fr_valid),
    .fr_start   (fr_start),
    .fr_data    (fr_data),
    .lm_valid   (lm_valid),
    .lm_parity  (lm_parity),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .shift_clk0 (shift_clk[0]),
    .shift_clk1 (shift_clk[1]),
    .shift_clk2 (shift_clk[2]),
    .shift_clk3 (shift_clk[3])
  );

  // CLOCKS
  bit clocks_on = 1'b1;

  always begin
    #(CLK_HALF_PS);
    clk = clocks_on;
    #(CLK_HALF_PS);
    clk = 1'b0;
  end

  always begin
    #(HCLK_HALF_PS);
    hclk = clocks_on;
    #(HCLK_HALF_PS);
    hclk = 1'b0;
  end

  // X MONITORS
  // Outputs are judged half a period after each rising edge of their clock.
  bit judging = 1'b0;
  int valid_checks = 0;
  int bus_checks = 0;
  int scan_checks = 0;
  int faults = 0;
  int valid_pulses [8];

  function automatic void fault(input string text);
    faults++;
    if (faults <= SHOWN_FAULTS)
      $display("reset_x_tb: %0t ps: %s", $time, text);
  endfunction

  always @(negedge clk)
    if (judging) begin
      valid_checks++;
      if ($isunknown(lm_valid))
        fault($sformatf("lm_valid is %b", lm_valid));
      for (int k = 0; k < 8; k++)
        valid_pulses[k] += int'(lm_valid[k] === 1'b1);
    end

  always @(negedge hclk)
    if (judging) begin
      bus_checks++;
      if ($isunknown({hreadyout, hresp}))
        fault($sformatf("hreadyout is %b, hresp is %b", hreadyout, hresp));
    end

  // BUS AND STREAM
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  // Every tile gets the same number of beats, each GROUPS beats a block, the first with start.
  task automatic feed_blocks(input int blocks);
    for (int beat = 0; beat < blocks * GROUPS; beat++) begin
      @(posedge clk);
      #1;
      fr_valid = '1;
      fr_start = beat == 0 ? '1 : '0;
      for (int word = 0; word < 8 * LANES * Z / 32; word++)
        fr_data[word*32 +: 32] = $urandom;
    end
    @(posedge clk);
    #1;
    fr_valid = '0;
    fr_start = '0;
  endtask

  // SHIFT
  // The paths hold unreset data until flush_cycles have passed, after which scan_out must be known
  // at the end of every cycle. scan_in stays low while the paths flush: every scan flop inverts, so
  // a constant input leaves the flushed part of a chain still and keeps the run short.
  task automatic shift(input int flush_cycles, input int cycles);
    logic [3:0] phases;
    phases = '0;
    for (int step = 0; step < 4 * cycles + 2; step++) begin
      if (step < 4 * cycles)
        phases[step % 4] = 1'b1;
      phases[(step + 2) % 4] = 1'b0;
      shift_clk = phases;
      if (step % 4 == 0) begin
        #(INPUT_DELAY_PS);
        scan_in = step / 4 < flush_cycles ? '0 : 8'($urandom);
        #(STEP_PS - INPUT_DELAY_PS);
      end else if (step % 4 == 3) begin
        #(STEP_PS - 1);
        if (step / 4 >= flush_cycles) begin
          scan_checks++;
          if ($isunknown(scan_out))
            fault($sformatf("scan_out is %b in shift cycle %0d", scan_out, step / 4));
        end
        #1;
      end else begin
        #(STEP_PS);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int flush_cycles;
    int shift_window;
    int seed;
    int quiet_tiles;

    if (!$value$plusargs("flush_cycles=%d", flush_cycles))
      $fatal(1, "reset_x_tb: +flush_cycles= (the longest scan path) is required");
    if (!$value$plusargs("shift_window=%d", shift_window))
      shift_window = 64;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Core reset for its shortest length, the bus reset over one hclk edge inside it.
    repeat (FREE_CYCLES) @(posedge clk);
    #(CLK_HALF_PS / 2);
    rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF_PS / 2);
    rst_n = 1'b1;
    judging = 1'b1;

    // Functional window: enable every tile, feed blocks, then disable and let the tiles drain.
    fork
      repeat (WINDOW_CYCLES) @(posedge clk);
      begin
        repeat (8) @(posedge clk);
        bus_write(12'h004, 32'hFF);
        repeat (10) @(posedge clk);
        feed_blocks(BLOCKS);
        repeat (40) @(posedge clk);
        bus_write(12'h004, 32'h00);
      end
    join

    // Shift: the functional clocks stop low, then test mode and shift mode are entered.
    @(negedge clk);
    clocks_on = 1'b0;
    #(2 * HCLK_HALF_PS);
    judging = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1000;
    shift(flush_cycles, flush_cycles + shift_window);

    quiet_tiles = 0;
    for (int k = 0; k < 8; k++)
      quiet_tiles += int'(valid_pulses[k] == 0);
    if (quiet_tiles != 0)
      fault($sformatf("%0d tiles raised no lm_valid in the window", quiet_tiles));
    if (faults == 0)
      $display("RESET X PASS: lm_valid known in %0d clk cycles, hreadyout and hresp in %0d hclk cycles, scan_out in %0d shift cycles",
               valid_checks, bus_checks, scan_checks);
    else
      $error("RESET X FAIL: %0d faults in %0d clk, %0d hclk and %0d shift cycles checked",
             faults, valid_checks, bus_checks, scan_checks);
    $finish;
  end

endmodule
