// Encoder tile for one spatially coupled LDPC codeword stream.
module ldpc_tile
  import ldpc_code_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_start,
  input  logic [LANES*Z-1:0]          in_data,
  output logic                        out_valid,
  output logic [PARITY_COLUMNS*Z-1:0] out_parity,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  // STAGE 1
  logic                                              stage1_valid;
  logic                                              stage1_start;
  logic [LANES-1:0][Z-1:0]                           stage1_data;
  logic [GROUPS-1:0]                                 stage1_group;
  logic [SLOTS-1:0]                                  stage1_slot;
  logic [LANES-1:0][WEIGHT-1:0][GROUPS-1:0]          stage1_select;

  // STAGE 2
  logic                                              stage2_valid;
  logic                                              stage2_start;
  logic                                              stage2_close;
  logic [LANES-1:0][WEIGHT-1:0][Z-1:0]               stage2_rotated;
  logic [LANES-1:0][WEIGHT-1:0][SLOTS-1:0][ROWS-1:0] stage2_mask;
  logic [SLOTS-1:0][SLOTS-1:0][ROWS-1:0]             stage2_take;
  logic [SLOTS-1:0][ROWS-1:0]                        stage2_keep;
  logic [ROWS-1:0][SLOTS-1:0]                        stage2_closing;

  // STAGE 3
  logic                                              stage3_closed;
  logic [SLOTS-1:0]                                  stage3_slot;
  logic [ROWS-1:0][Z-1:0]                            stage3_finished;

  // STAGE 4
  logic                                              stage4_valid;
  logic [PARITY_COLUMNS-1:0][Z-1:0]                  stage4_parity;
  logic                                              stage4_fold_valid;
  logic [SLOTS-1:0][SLOTS-2:0][ROWS-1:0]             stage4_fold_take;
  logic [SLOTS-2:0][ROWS-1:0][Z-1:0]                 stage4_fold_term;

  ldpc_tile_stager u_stager (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_start (in_start),
    .in_data  (in_data),
    .valid_q  (stage1_valid),
    .start_q  (stage1_start),
    .data_q   (stage1_data),
    .group_q  (stage1_group),
    .slot_q   (stage1_slot),
    .select_q (stage1_select)
  );

  ldpc_tile_rotator_array u_rotator_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (stage1_valid),
    .start     (stage1_start),
    .data      (stage1_data),
    .group     (stage1_group),
    .slot      (stage1_slot),
    .select    (stage1_select),
    .valid_q   (stage2_valid),
    .start_q   (stage2_start),
    .close_q   (stage2_close),
    .rotated_q (stage2_rotated),
    .mask_q    (stage2_mask),
    .take_q    (stage2_take),
    .keep_q    (stage2_keep),
    .closing_q (stage2_closing)
  );

  ldpc_tile_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid         (stage2_valid),
    .close         (stage2_close),
    .rotated       (stage2_rotated),
    .mask          (stage2_mask),
    .take          (stage2_take),
    .keep          (stage2_keep),
    .closing       (stage2_closing),
    .fold_valid    (stage4_fold_valid),
    .fold_term     (stage4_fold_term),
    .fold_take     (stage4_fold_take),
    .closed_q      (stage3_closed),
    .closed_slot_q (stage3_slot),
    .finished_q    (stage3_finished)
  );

  ldpc_tile_closure u_closure (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .closed         (stage3_closed),
    .closed_slot    (stage3_slot),
    .finished       (stage3_finished),
    .start          (stage2_start),
    .parity_valid_q (stage4_valid),
    .parity_q       (stage4_parity),
    .fold_valid_q   (stage4_fold_valid),
    .fold_take_q    (stage4_fold_take),
    .fold_term      (stage4_fold_term)
  );

  ldpc_tile_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .parity_valid (stage4_valid),
    .parity       (stage4_parity),
    .out_valid_q  (out_valid),
    .out_parity_q (out_parity)
  );

  // SCAN
  // The chains are stitched in layout, so the scan outputs stay tied low here.
  assign scan_out = '0;

endmodule
