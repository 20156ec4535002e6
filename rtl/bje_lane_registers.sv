module bje_lane_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  output logic [31:0] reg_read_data,
  output logic        reg_present,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] row_count,
  input  logic [31:0] probe_count,
  input  logic [31:0] pair_count
);

  logic        snapshot_pending;
  logic        snapshot_request;
  logic        snapshot_ack_synced;
  logic        snapshot_complete;
  logic [10:0] ring_row_count;
  logic [31:0] ring_probe_count;
  logic [31:0] ring_pair_count;

  logic        snapshot_request_synced;
  logic        snapshot_ack;
  logic [10:0] core_row_count;
  logic [31:0] core_probe_count;
  logic [31:0] core_pair_count;

  // snapshot request, ring side
  // a new request waits for the acknowledge of the previous one to fall, so
  // the four-phase handshake recovers from a reset of either side alone
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (reg_write && reg_addr == bje_pkg::REG_SNAPSHOT) begin
        snapshot_pending <= 1'b1;
      end else if (!snapshot_request && !snapshot_ack_synced) begin
        snapshot_pending <= 1'b0;
      end

      if (snapshot_request && snapshot_ack_synced) begin
        snapshot_request <= 1'b0;
      end else if (snapshot_pending && !snapshot_ack_synced) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  bje_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(snapshot_ack),
    .q(snapshot_ack_synced)
  );

  // snapshot copy into the ring domain
  // the core copy is held from the acknowledge until the next request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_row_count <= 11'd0;
      ring_probe_count <= 32'd0;
      ring_pair_count <= 32'd0;
    end else if (snapshot_request && snapshot_ack_synced) begin
      ring_row_count <= core_row_count;
      ring_probe_count <= core_probe_count;
      ring_pair_count <= core_pair_count;
    end
  end

  assign snapshot_complete = !snapshot_pending && !snapshot_request && !snapshot_ack_synced;

  // register read
  always_comb begin
    reg_present = 1'b1;
    reg_read_data = 32'd0;
    case (reg_addr)
      bje_pkg::REG_NODE_INFO: begin
        reg_read_data = bje_pkg::LANE_NODE_INFO;
      end
      bje_pkg::REG_SNAPSHOT: begin
        reg_read_data = {31'd0, snapshot_complete};
      end
      bje_pkg::REG_LANE_ROW_COUNT: begin
        reg_read_data = {21'd0, ring_row_count};
      end
      bje_pkg::REG_LANE_PROBE_COUNT: begin
        reg_read_data = ring_probe_count;
      end
      bje_pkg::REG_LANE_PAIR_COUNT: begin
        reg_read_data = ring_pair_count;
      end
      default: begin
        reg_present = 1'b0;
      end
    endcase
  end

  // snapshot, core side
  bje_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_request),
    .q(snapshot_request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_request_synced && !snapshot_ack) begin
      core_row_count <= row_count;
      core_probe_count <= probe_count;
      core_pair_count <= pair_count;
    end
  end

endmodule
