`timescale 1ps / 1ps

module scan_shift_tb;

  import ldpc_code_pkg::*;

  // Sizes of this run: PHASE_CYCLES, CAPTURE_PULSES, FLOPS, STREAM_CYCLES
  `include "scan_plan.svh"

  localparam int STEP_PS = 625;         // spacing of the four shift phases
  localparam int INPUT_DELAY_PS = 300;  // scan_in changes this long after phase 0 rises
  localparam int CAPTURE_HIGH_PS = 340;
  localparam int CAPTURE_LOW_PS = 340;

  // DEVICE
  logic                          clk = 1'b0;
  logic                          hclk = 1'b0;
  logic                          rst_n = 1'b1;
  logic                          hresetn = 1'b1;
  logic                          test_mode = 1'b1;
  logic                          scan_en = 1'b1;
  logic [3:0]                    shift_clk = '0;
  logic [7:0]                    scan_in = '0;
  logic [7:0]                    scan_out;
  logic [FLOPS-1:0]              probe_q;
  logic [FLOPS-1:0]              probe_d;
  logic [FLOPS-1:0]              probe_clk;

`ifdef TILE_MODE
  logic                          in_valid;
  logic                          in_start;
  logic [LANES*Z-1:0]            in_data;
  logic                          out_valid;
  logic [PARITY_COLUMNS*Z-1:0]   out_parity;

  ldpc_tile dut (
    .clk        (clk | shift_clk[0]),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_parity (out_parity),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic randomize_inputs();
    {in_valid, in_start} = 2'($urandom);
    for (int word = 0; word < LANES * Z / 32; word++)
      in_data[word*32 +: 32] = $urandom;
  endtask
`else
  logic [7:0]                    fr_valid;
  logic [7:0]                    fr_start;
  logic [8*LANES*Z-1:0]          fr_data;
  logic [7:0]                    lm_valid;
  logic [8*PARITY_COLUMNS*Z-1:0] lm_parity;
  logic                          hsel;
  logic [11:0]                   haddr;
  logic [1:0]                    htrans;
  logic                          hwrite;
  logic [2:0]                    hsize;
  logic [31:0]                   hwdata;
  logic                          hready;
  logic                          hreadyout;
  logic                          hresp;
  logic [31:0]                   hrdata;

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

  task automatic randomize_inputs();
    {fr_valid, fr_start} = 16'($urandom);
    for (int word = 0; word < 8 * LANES * Z / 32; word++)
      fr_data[word*32 +: 32] = $urandom;
    {hsel, htrans, hwrite, hsize, hready} = 8'($urandom);
    haddr = 12'($urandom);
    hwdata = $urandom;
  endtask
`endif

  // Tasks that read the QN, D and CLK pins of every chain flop, in path order.
  `include "scan_probes.svh"

  // RUN FILES
  logic [7:0] stream [STREAM_CYCLES];
  int         stream_index;
  int         dump;

  // Written in pieces, most significant first, because a print takes a limited width.
  localparam int PIECE = 1024;
  localparam int PIECES = (FLOPS + PIECE - 1) / PIECE;

  // pin: q, d or clk
  task automatic write_probe(input string pin, input string label);
    logic [PIECES*PIECE-1:0] padded;
    sample_probes();
    padded = '0;
    padded[FLOPS-1:0] = pin == "q" ? probe_q : pin == "d" ? probe_d : probe_clk;
    $fwrite(dump, "%s %s ", pin, label);
    for (int piece = PIECES - 1; piece >= 0; piece--)
      $fwrite(dump, "%b", padded[piece*PIECE +: PIECE]);
    $fwrite(dump, "\n");
  endtask

  // SHIFT
  // Phase p rises at p * STEP_PS in each cycle and stays high for half the period, so the
  // clocks are all low again two steps after the last cycle.
  task automatic shift(input int cycles, input string phase);
    logic [3:0] phases;
    phases = '0;
    for (int step = 0; step < 4 * cycles + 2; step++) begin
      if (step < 4 * cycles)
        phases[step % 4] = 1'b1;
      phases[(step + 2) % 4] = 1'b0;
      shift_clk = phases;
      if (step < 4 * cycles && step % 4 == 0) begin
        #(INPUT_DELAY_PS);
        scan_in = stream[stream_index];
        stream_index++;
        #(STEP_PS - INPUT_DELAY_PS);
      end else if (step < 4 * cycles && step % 4 == 3) begin
        #(STEP_PS - 1);
        $fwrite(dump, "out %s %0d %b\n", phase, step / 4, scan_out);
        #1;
      end else begin
        #(STEP_PS);
      end
    end
  endtask

  // CAPTURE
  // scan_en falls and rises while every clock is low.
  task automatic capture();
    #1000;
    scan_en = 1'b0;
    #1000;
    for (int pulse = 0; pulse < CAPTURE_PULSES; pulse++) begin
      write_probe("d", $sformatf("capture%0d", pulse));
      clk = 1'b1;
      hclk = 1'b1;
      #(CAPTURE_HIGH_PS / 2);
      write_probe("clk", $sformatf("capture%0d", pulse));
      #(CAPTURE_HIGH_PS / 2);
      clk = 1'b0;
      hclk = 1'b0;
      #(CAPTURE_LOW_PS);
      write_probe("q", $sformatf("capture%0d", pulse));
    end
    $fwrite(dump, "out capture 0 %b\n", scan_out);
    #1000;
    scan_en = 1'b1;
    #1000;
  endtask

  // SEQUENCE
  initial begin
    string stream_file;
    string dump_file;
    int seed;

    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "scan_shift_tb: +stream= and +dump= are required");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh(stream_file, stream);
    dump = $fopen(dump_file, "w");
    if (dump == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", dump_file);

    randomize_inputs();
    #1000;
    write_probe("q", "start");

    shift(PHASE_CYCLES, "load");
    write_probe("q", "load");

    capture();

    shift(PHASE_CYCLES, "unload");
    write_probe("q", "unload");

    shift(PHASE_CYCLES, "flush");
    write_probe("q", "flush");

    $fwrite(dump, "end %0d\n", stream_index);
    $fclose(dump);
    $display("scan_shift_tb: %0d shift cycles simulated", stream_index);
    $finish;
  end

endmodule
