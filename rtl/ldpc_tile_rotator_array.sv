// Rotator array of the tile and the stage-2 register with the XOR-tree and slot selects.
module ldpc_tile_rotator_array
  import ldpc_code_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              valid,
  input  logic                                              start,       // start beat, already qualified by valid
  input  logic [LANES-1:0][Z-1:0]                           data,
  input  logic [GROUPS-1:0]                                 group,
  input  logic [SLOTS-1:0]                                  slot,
  input  logic [LANES-1:0][WEIGHT-1:0][GROUPS-1:0]          select,
  output logic                                              valid_q,
  output logic                                              start_q,
  output logic                                              close_q,
  output logic [LANES-1:0][WEIGHT-1:0][Z-1:0]               rotated_q,
  output logic [LANES-1:0][WEIGHT-1:0][SLOTS-1:0][ROWS-1:0] mask_q,      // rotator to tree (offset, row)
  output logic [SLOTS-1:0][SLOTS-1:0][ROWS-1:0]             take_q,      // slot takes tree of offset
  output logic [SLOTS-1:0][ROWS-1:0]                        keep_q,      // slot keeps its content
  output logic [ROWS-1:0][SLOTS-1:0]                        closing_q    // slot pointer, one copy per row
);

  // CODE TABLE TARGETS
  typedef logic [LANES-1:0][WEIGHT-1:0][SLOTS-1:0][ROWS-1:0][GROUPS-1:0] targets_t;

  function automatic targets_t target_table();
    targets_t hits;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int rotator = 0; rotator < WEIGHT; rotator++) begin
        for (int offset = 0; offset < SLOTS; offset++) begin
          for (int row = 0; row < ROWS; row++) begin
            for (int beat = 0; beat < GROUPS; beat++) begin
              hits[lane][rotator][offset][row][beat] = INFO_OFFSET[beat * LANES + lane][rotator] == offset && INFO_ROW[beat * LANES + lane][rotator] == row;
            end
          end
        end
      end
    end
    return hits;
  endfunction

  // Bit k is set where group k sends the rotator to (offset, row).
  localparam targets_t TARGET = target_table();

  logic                                       data_clk;
  logic [LANES-1:0][WEIGHT-1:0][Z-1:0]        rotated;
  logic                                       close;

  assign close = valid & group[GROUPS-1];

  // ROTATORS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar rotator = 0; rotator < WEIGHT; rotator++) begin : g_rotator
      ldpc_tile_rotator #(
        .LANE    (lane),
        .ROTATOR (rotator)
      ) u_rotator (
        .column  (data[lane]),
        .select  (select[lane][rotator]),
        .rotated (rotated[lane][rotator])
      );
    end
  end

  // STAGE 2 CONTROL
  // The take and keep selects carry the valid bit, so a bubble adds nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      close_q <= 1'b0;
      take_q <= '0;
      keep_q <= '1;
    end else begin
      valid_q <= valid;
      start_q <= start;
      close_q <= close;
      for (int target = 0; target < SLOTS; target++) begin
        for (int row = 0; row < ROWS; row++) begin
          keep_q[target][row] <= ~start & ~(close & slot[target]);
          for (int offset = 0; offset < SLOTS; offset++) begin
            take_q[target][offset][row] <= valid & slot[(target + SLOTS - offset) % SLOTS] & ~(close & (offset == 0));
          end
        end
      end
    end
  end

  // STAGE 2 REGISTER
  ldpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rotated_q <= rotated;
    for (int row = 0; row < ROWS; row++) begin
      closing_q[row] <= slot;
    end
  end

  // TREE MASKS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask_lane
    for (genvar rotator = 0; rotator < WEIGHT; rotator++) begin : g_mask_rotator
      for (genvar offset = 0; offset < SLOTS; offset++) begin : g_offset
        for (genvar row = 0; row < ROWS; row++) begin : g_row
          if (|TARGET[lane][rotator][offset][row]) begin : g_mask
            logic decoded;
            logic mask_bit_q;

            always_comb begin
              decoded = 1'b0;
              for (int beat = 0; beat < GROUPS; beat++) begin
                if (TARGET[lane][rotator][offset][row][beat]) begin
                  decoded = decoded | group[beat];
                end
              end
            end

            always_ff @(posedge data_clk) begin
              mask_bit_q <= decoded;
            end

            assign mask_q[lane][rotator][offset][row] = mask_bit_q;
          end else begin : g_unused
            assign mask_q[lane][rotator][offset][row] = 1'b0;
          end
        end
      end
    end
  end

endmodule
