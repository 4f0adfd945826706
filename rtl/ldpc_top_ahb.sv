// AHB-Lite register slave with the hclk side of the snapshot handshake.
module ldpc_top_ahb
  import ldpc_code_pkg::*;
(
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            scan_en,
  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  output logic            hreadyout,
  output logic            hresp,
  output logic [31:0]     hrdata,
  output logic [7:0]      tile_enable,
  output logic            snapshot_request,
  input  logic            snapshot_ack,       // clk domain
  input  logic [7:0][31:0] shadow             // clk domain, stable while the acknowledge is high
);

  localparam int TILES = 8;
  localparam logic [31:0] ID_VALUE = {16'd1, 8'(TILES), 8'(LANES)};
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_ENABLE = 10'h001;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h002;
  localparam logic [9:0] WORD_BLOCKS = 10'h004;

  logic             access;
  logic [9:0]       word;
  logic             read_id_q;
  logic             read_enable_q;
  logic             read_snapshot_q;
  logic [7:0]       read_blocks_q;
  logic             write_enable_q;
  logic             write_snapshot_q;
  logic [7:0]       enable_q;
  logic             snapshot_write;
  logic             ack_sync;
  logic             pending_q;
  logic             request_q;
  logic             done_q;
  logic             busy;
  logic             copy_load;
  logic             copy_clk;
  logic [7:0][31:0] copy_q;
  logic [31:0]      read_data;

  // ADDRESS PHASE
  // The register is decoded here, so the data phase only selects.
  assign access = hsel & hready & htrans[1];
  assign word = haddr[11:2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_id_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_snapshot_q <= 1'b0;
      read_blocks_q <= 8'd0;
      write_enable_q <= 1'b0;
      write_snapshot_q <= 1'b0;
    end else begin
      read_id_q <= access & ~hwrite & (word == WORD_ID);
      read_enable_q <= access & ~hwrite & (word == WORD_ENABLE);
      read_snapshot_q <= access & ~hwrite & (word == WORD_SNAPSHOT);
      for (int k = 0; k < TILES; k++) begin
        read_blocks_q[k] <= access & ~hwrite & (word == WORD_BLOCKS + 10'(k));
      end
      write_enable_q <= access & hwrite & (word == WORD_ENABLE);
      write_snapshot_q <= access & hwrite & (word == WORD_SNAPSHOT);
    end
  end

  // ENABLE REGISTER
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_q <= 8'd0;
    end else if (write_enable_q) begin
      enable_q <= hwdata[7:0];
    end
  end

  // SNAPSHOT HANDSHAKE
  ldpc_sync u_ack_sync (
    .clk (hclk),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  assign busy = pending_q | request_q;
  assign snapshot_write = write_snapshot_q & hwdata[0];
  assign copy_load = request_q & ack_sync;

  // A request waits for the acknowledge of an earlier one to fall, which may still be
  // high after hresetn.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      done_q <= 1'b0;
    end else if (snapshot_write && !busy) begin
      pending_q <= 1'b1;
      done_q <= 1'b0;
    end else if (pending_q && !ack_sync) begin
      pending_q <= 1'b0;
      request_q <= 1'b1;
    end else if (copy_load) begin
      request_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  // READABLE COPIES
  ldpc_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (copy_load | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!hresetn) begin
      copy_q <= '0;
    end else begin
      copy_q <= shadow;
    end
  end

  // READ DATA
  always_comb begin
    read_data = {32{read_id_q}} & ID_VALUE;
    read_data = read_data | ({32{read_enable_q}} & {24'd0, enable_q});
    read_data = read_data | ({32{read_snapshot_q}} & {30'd0, done_q, busy});
    for (int k = 0; k < TILES; k++) begin
      read_data = read_data | ({32{read_blocks_q[k]}} & copy_q[k]);
    end
  end

  assign hrdata = read_data;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign tile_enable = enable_q;
  assign snapshot_request = request_q;

endmodule
