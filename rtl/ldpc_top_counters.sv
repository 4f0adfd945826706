// Block counters and the core-clock side of the snapshot handshake.
module ldpc_top_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       block_valid,
  input  logic             snapshot_request,   // hclk domain
  output logic             snapshot_ack,
  output logic [7:0][31:0] shadow
);

  localparam int TILES = 8;

  logic             request_sync;
  logic             shadow_load;
  logic             shadow_clk;
  logic             ack_q;
  logic [7:0][31:0] count;
  logic [7:0][31:0] shadow_q;

  // REQUEST CROSSING
  ldpc_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  // The shadows hold still while the core is in reset, because ack is then low and
  // the hclk side may still be copying them after an ack it saw before the reset.
  assign shadow_load = request_sync & ~ack_q & rst_n;

  // BLOCK COUNTERS
  // A counter only sees gated edges, one per block. It is built from 8-bit segments,
  // and a segment steps when every segment below it is full. The full flags are
  // registered, so no carry chain is longer than one segment.
  for (genvar k = 0; k < TILES; k++) begin : tile_count
    logic            count_clk;
    logic [3:0][7:0] segment_q;
    logic [2:0]      full_q;
    logic [3:0]      carry;

    ldpc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (block_valid[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    assign carry = {&full_q[2:0], &full_q[1:0], full_q[0], 1'b1};

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        segment_q <= '0;
        full_q <= '0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (carry[j]) begin
            segment_q[j] <= segment_q[j] + 8'd1;
          end
        end
        for (int j = 0; j < 3; j++) begin
          if (carry[j]) begin
            full_q[j] <= segment_q[j] == 8'hFE;
          end
        end
      end
    end

    assign count[k] = segment_q;
  end

  // SHADOWS
  ldpc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_q <= count;
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end else if (shadow_load) begin
      ack_q <= 1'b1;
    end
  end

  assign snapshot_ack = ack_q;
  assign shadow = shadow_q;

endmodule
