// Encoder top with eight tiles, their pipelines, registers and test control.
module ldpc_top
  import ldpc_code_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [7:0]                    fr_valid,
  input  logic [7:0]                    fr_start,
  input  logic [8*LANES*Z-1:0]          fr_data,
  output logic [7:0]                    lm_valid,
  output logic [8*PARITY_COLUMNS*Z-1:0] lm_parity,
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          hsel,
  input  logic [11:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  output logic                          hreadyout,
  output logic                          hresp,
  output logic [31:0]                   hrdata,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,
  input  logic                          shift_clk0,
  input  logic                          shift_clk1,
  input  logic                          shift_clk2,
  input  logic                          shift_clk3
);

  localparam int TILES = 8;
  localparam int BEAT_BITS = LANES * Z;
  localparam int PARITY_BITS = PARITY_COLUMNS * Z;
  localparam int CHAIN_ORDER [TILES] = '{0, 4, 1, 5, 2, 6, 3, 7};

  logic             shift_select;
  logic             core_clk;
  logic             ahb_clk;
  logic             core_rst_n;
  logic [3:0]       shift_clk;
  logic [7:0]       tile_enable;
  logic             snapshot_request;
  logic             snapshot_ack;
  logic [7:0][31:0] shadow;
  logic             tile_mux_clk [TILES];
  logic [7:0]       tile_scan_in [TILES];
  logic [7:0]       tile_scan_out [TILES];

  // CLOCKS AND RESET
  ldpc_top_test_control u_test_control (
    .clk          (clk),
    .hclk         (hclk),
    .shift_clk0   (shift_clk0),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .shift_select (shift_select),
    .core_clk     (core_clk),
    .ahb_clk      (ahb_clk),
    .core_rst_n   (core_rst_n)
  );

  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  // REGISTERS
  // Every access is taken as a word access, so hsize is not read.
  ldpc_top_ahb u_ahb (
    .hclk             (ahb_clk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .tile_enable      (tile_enable),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .shadow           (shadow)
  );

  // BLOCK COUNTERS
  ldpc_top_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .block_valid      (lm_valid),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .shadow           (shadow)
  );

  // TILE SLICES
  for (genvar k = 0; k < TILES; k++) begin : slice
    logic                   forward_valid;
    logic                   gate_enable;
    logic                   tile_rst_n;
    logic                   tile_clk;
    logic                   stage1_valid;
    logic                   stage1_start;
    logic [BEAT_BITS-1:0]   stage1_data;
    logic                   stage2_valid;
    logic                   stage2_start;
    logic [BEAT_BITS-1:0]   stage2_data;
    logic                   tile_valid;
    logic [PARITY_BITS-1:0] tile_parity;
    logic                   output1_valid;
    logic [PARITY_BITS-1:0] output1_parity;

    ldpc_top_tile_control u_control (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .enable        (tile_enable[k]),
      .in_valid      (stage1_valid),
      .in_start      (stage1_start),
      .forward_valid (forward_valid),
      .gate_enable   (gate_enable),
      .tile_rst_n    (tile_rst_n)
    );

    // Input stages
    ldpc_top_input_stage #(
      .GATED (1'b0)
    ) u_input_stage1 (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (fr_valid[k]),
      .in_start  (fr_start[k]),
      .in_data   (fr_data[k*BEAT_BITS +: BEAT_BITS]),
      .out_valid (stage1_valid),
      .out_start (stage1_start),
      .out_data  (stage1_data)
    );

    ldpc_top_input_stage u_input_stage2 (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (forward_valid),
      .in_start  (stage1_start),
      .in_data   (stage1_data),
      .out_valid (stage2_valid),
      .out_start (stage2_start),
      .out_data  (stage2_data)
    );

    // Tile clock
    ldpc_clock_mux u_clock_mux (
      .clk0    (clk),
      .clk1    (shift_clk[k % 4]),
      .select  (shift_select),
      .clk_out (tile_mux_clk[k])
    );

    ldpc_clock_gate u_clock_gate (
      .clk         (tile_mux_clk[k]),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    // Tile
    ldpc_tile u_tile (
      .clk        (tile_clk),
      .rst_n      (tile_rst_n),
      .in_valid   (stage2_valid),
      .in_start   (stage2_start),
      .in_data    (stage2_data),
      .out_valid  (tile_valid),
      .out_parity (tile_parity),
      .scan_en    (scan_en),
      .scan_in    (tile_scan_in[k]),
      .scan_out   (tile_scan_out[k])
    );

    // Output stages
    ldpc_top_output_stage u_output_stage1 (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (tile_valid),
      .in_parity  (tile_parity),
      .out_valid  (output1_valid),
      .out_parity (output1_parity)
    );

    ldpc_top_output_stage u_output_stage2 (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (output1_valid),
      .in_parity  (output1_parity),
      .out_valid  (lm_valid[k]),
      .out_parity (lm_parity[k*PARITY_BITS +: PARITY_BITS])
    );
  end

  // SCAN PATHS
  // Each path runs through the tiles in the order of their shift phases (0, 0, 1, 1,
  // 2, 2, 3, 3), so that no link steps back from phase 3 to phase 0. The flow stitches
  // each top chain, closed by its lockup latch, in between scan_in and the first tile.
  assign tile_scan_in[CHAIN_ORDER[0]] = scan_in;

  for (genvar n = 1; n < TILES; n++) begin : chain_link
    assign tile_scan_in[CHAIN_ORDER[n]] = tile_scan_out[CHAIN_ORDER[n-1]];
  end

  ldpc_top_scan_retime u_scan_retime (
    .clk       (tile_mux_clk[3]),
    .chain_out (tile_scan_out[CHAIN_ORDER[TILES-1]]),
    .scan_out  (scan_out)
  );

endmodule
