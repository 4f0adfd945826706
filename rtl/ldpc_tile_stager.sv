// Input stager with the group counter, the slot pointer and the stage-1 register.
module ldpc_tile_stager
  import ldpc_code_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     in_valid,
  input  logic                                     in_start,
  input  logic [LANES*Z-1:0]                       in_data,
  output logic                                     valid_q,
  output logic                                     start_q,
  output logic [LANES-1:0][Z-1:0]                  data_q,
  output logic [GROUPS-1:0]                        group_q,   // one-hot group index
  output logic [SLOTS-1:0]                         slot_q,    // one-hot slot pointer
  output logic [LANES-1:0][WEIGHT-1:0][GROUPS-1:0] select_q   // one-hot rotator selects
);

  // SHIFT SHARING
  // A group whose shift repeats that of an earlier group on the same rotator uses
  // the earlier group's select, so each rotator has one select per distinct shift.
  typedef logic [LANES-1:0][WEIGHT-1:0][GROUPS-1:0][GROUPS-1:0] sharing_t;
  typedef logic [LANES-1:0][WEIGHT-1:0][GROUPS-1:0] owners_t;

  function automatic sharing_t shift_sharing();
    sharing_t same;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int rotator = 0; rotator < WEIGHT; rotator++) begin
        for (int group = 0; group < GROUPS; group++) begin
          for (int other = 0; other < GROUPS; other++) begin
            same[lane][rotator][group][other] = INFO_SHIFT[group * LANES + lane][rotator] == INFO_SHIFT[other * LANES + lane][rotator];
          end
        end
      end
    end
    return same;
  endfunction

  localparam sharing_t SAME_SHIFT = shift_sharing();

  function automatic owners_t shift_owners();
    owners_t first;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int rotator = 0; rotator < WEIGHT; rotator++) begin
        for (int group = 0; group < GROUPS; group++) begin
          first[lane][rotator][group] = 1'b1;
          for (int other = 0; other < group; other++) begin
            if (SAME_SHIFT[lane][rotator][group][other]) begin
              first[lane][rotator][group] = 1'b0;
            end
          end
        end
      end
    end
    return first;
  endfunction

  localparam owners_t OWNS_SHIFT = shift_owners();

  logic                running_q;
  logic [GROUPS-1:0]   count_q;     // one-hot group of the next beat
  logic [1:0]          pointer_q;   // slot of the running block
  logic                accept;
  logic [GROUPS-1:0]   beat_group;
  logic [1:0]          beat_slot;
  logic [1:0]          next_slot;
  logic                data_clk;

  // GROUP AND SLOT OF THIS BEAT
  assign accept = in_valid & (running_q | in_start);
  assign beat_group = in_start ? GROUPS'(1) : count_q;
  assign beat_slot = in_start ? 2'd0 : pointer_q;
  assign next_slot = (beat_slot == 2'(SLOTS - 1)) ? 2'd0 : beat_slot + 2'd1;

  // CHAIN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      count_q <= GROUPS'(1);
      pointer_q <= 2'd0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= accept;
      start_q <= accept & in_start;
      if (accept) begin
        running_q <= 1'b1;
        count_q <= {beat_group[GROUPS-2:0], beat_group[GROUPS-1]};
        pointer_q <= beat_group[GROUPS-1] ? next_slot : beat_slot;
      end
    end
  end

  // STAGE 1 REGISTER
  ldpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
    group_q <= beat_group;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_q[slot] <= beat_slot == 2'(slot);
    end
  end

  // ROTATOR SELECTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar rotator = 0; rotator < WEIGHT; rotator++) begin : g_rotator
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        if (OWNS_SHIFT[lane][rotator][group]) begin : g_select
          logic decoded;
          logic select_bit_q;

          always_comb begin
            decoded = 1'b0;
            for (int other = 0; other < GROUPS; other++) begin
              if (SAME_SHIFT[lane][rotator][group][other]) begin
                decoded = decoded | beat_group[other];
              end
            end
          end

          always_ff @(posedge data_clk) begin
            select_bit_q <= decoded;
          end

          assign select_q[lane][rotator][group] = select_bit_q;
        end else begin : g_shared
          assign select_q[lane][rotator][group] = 1'b0;
        end
      end
    end
  end

endmodule
