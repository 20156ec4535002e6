module bje_top_registers
  import bje_pkg::*;
(
  // ring side
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic node_in_valid,
  input  logic [7:0] node_in_data,
  output logic node_out_valid,
  output logic [7:0] node_out_data,

  // core side
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n_async,
  input  logic working_load,
  input  logic apply_ack,
  output logic apply_requested,
  output logic ring_ready,
  output logic [KEY_BITS-1:0] width_low,
  output logic [KEY_BITS-1:0] width_high,
  output logic [KEY_BITS-1:0] load_width_low,
  output logic [KEY_BITS-1:0] load_width_high,
  output logic [3:0] load_pred_ops,

  // core values for the snapshot
  input  logic [4:0] status,
  input  logic [31:0] probe_count,
  input  logic [31:0] pair_count,
  input  logic [LANES-1:0][KEY_BITS-1:0] first_key,
  input  logic [LANES-1:0][10:0] lane_rows
);

  logic reg_write;
  logic [6:0] reg_addr;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic reg_present;

  logic [KEY_BITS-1:0] width_low_shadow;
  logic [KEY_BITS-1:0] width_high_shadow;
  logic [3:0] pred_ops_shadow;

  logic apply_pending;
  logic apply_request;
  logic apply_ack_sync;
  logic apply_request_sync;

  logic snapshot_pending;
  logic snapshot_request;
  logic snapshot_ack_sync;
  logic snapshot_request_sync;
  logic snapshot_ack;

  logic [4:0] held_status;
  logic [31:0] held_probe_count;
  logic [31:0] held_pair_count;
  logic [LANES-1:0][KEY_BITS-1:0] held_first_key;
  logic [LANES-1:0][10:0] held_lane_rows;

  logic [4:0] snapshot_status;
  logic [31:0] snapshot_probe_count;
  logic [31:0] snapshot_pair_count;
  logic [LANES-1:0][KEY_BITS-1:0] snapshot_first_key;
  logic [LANES-1:0][10:0] snapshot_lane_rows;

  bje_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(node_in_valid),
    .in_data(node_in_data),
    .out_valid(node_out_valid),
    .out_data(node_out_data),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_present(reg_present)
  );

  // shadows
  // They hold from the APPLY write until the core has loaded them, so the
  // load takes a stable word; a write in between is dropped.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      width_low_shadow <= '0;
      width_high_shadow <= '0;
      pred_ops_shadow <= '0;
    end else if (reg_write && !apply_pending) begin
      case (reg_addr)
        REG_WIDTH_LOW: width_low_shadow <= reg_write_data;
        REG_WIDTH_HIGH: width_high_shadow <= reg_write_data;
        REG_PRED_OPS: pred_ops_shadow <= reg_write_data[3:0];
        default: ;
      endcase
    end
  end

  // apply request, four-phase with the core side
  bje_sync #(.STAGES(2)) u_apply_ack_sync (.clk(ring_clk), .rst_n(1'b1), .d(apply_ack), .q(apply_ack_sync));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_pending <= 1'b0;
      apply_request <= 1'b0;
    end else begin
      if (reg_write && reg_addr == REG_APPLY && reg_write_data[0]) begin
        apply_pending <= 1'b1;
      end else if (apply_request && apply_ack_sync) begin
        apply_pending <= 1'b0;
      end
      if (apply_request) begin
        apply_request <= !apply_ack_sync;
      end else begin
        apply_request <= apply_pending && !apply_ack_sync;
      end
    end
  end

  // snapshot request, four-phase with the core side
  bje_sync #(.STAGES(2)) u_snapshot_ack_sync (.clk(ring_clk), .rst_n(1'b1), .d(snapshot_ack), .q(snapshot_ack_sync));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (reg_write && reg_addr == REG_SNAPSHOT) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_request && snapshot_ack_sync) begin
        snapshot_pending <= 1'b0;
      end
      if (snapshot_request) begin
        snapshot_request <= !snapshot_ack_sync;
      end else begin
        snapshot_request <= snapshot_pending && !snapshot_ack_sync;
      end
    end
  end

  // the held core values are stable from the acknowledge until the request falls
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_status <= '0;
      snapshot_probe_count <= '0;
      snapshot_pair_count <= '0;
      snapshot_first_key <= '0;
      snapshot_lane_rows <= '0;
    end else if (snapshot_request && snapshot_ack_sync) begin
      snapshot_status <= held_status;
      snapshot_probe_count <= held_probe_count;
      snapshot_pair_count <= held_pair_count;
      snapshot_first_key <= held_first_key;
      snapshot_lane_rows <= held_lane_rows;
    end
  end

  // register reads
  always_comb begin
    reg_present = 1'b1;
    reg_read_data = '0;
    case (reg_addr)
      REG_NODE_INFO: reg_read_data = TOP_NODE_INFO;
      REG_WIDTH_LOW: reg_read_data = width_low_shadow;
      REG_WIDTH_HIGH: reg_read_data = width_high_shadow;
      REG_PRED_OPS: reg_read_data[3:0] = pred_ops_shadow;
      REG_SNAPSHOT: reg_read_data[0] = !snapshot_pending;
      REG_APPLY: reg_read_data[0] = apply_pending;
      REG_STATUS: reg_read_data[4:0] = snapshot_status;
      REG_PROBE_COUNT: reg_read_data = snapshot_probe_count;
      REG_PAIR_COUNT: reg_read_data = snapshot_pair_count;
      default: begin
        if (reg_addr[6:3] == REG_FIRST_KEY_BASE[6:3]) begin
          reg_read_data = snapshot_first_key[reg_addr[2:0]];
        end else if (reg_addr[6:3] == REG_ROW_COUNT_BASE[6:3]) begin
          reg_read_data[10:0] = snapshot_lane_rows[reg_addr[2:0]];
        end else begin
          reg_present = 1'b0;
        end
      end
    endcase
  end

  // core side of the apply
  // The request synchronizer has no reset and its source clears only with
  // the ring domain, so it is read only once the ring reset has been seen
  // to end; before that it can show an unknown or stale request.
  bje_sync #(.STAGES(2)) u_apply_request_sync (.clk(clk), .rst_n(1'b1), .d(apply_request), .q(apply_request_sync));

  assign apply_requested = apply_request_sync && ring_ready;

  // the ring reset pin is seen here well before the ring domain clears its shadows
  bje_sync #(.STAGES(2)) u_ring_reset_sync (.clk(clk), .rst_n(1'b1), .d(ring_rst_n_async), .q(ring_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_low <= '0;
      width_high <= '0;
    end else if (working_load) begin
      width_low <= width_low_shadow;
      width_high <= width_high_shadow;
    end
  end

  // the lanes' values, sent with the apply command while the shadows hold
  assign load_width_low = width_low_shadow;
  assign load_width_high = width_high_shadow;
  assign load_pred_ops = pred_ops_shadow;

  // core side of the snapshot, free of the core reset so that it answers through one
  bje_sync #(.STAGES(2)) u_snapshot_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(snapshot_request),
    .q(snapshot_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!snapshot_request_sync) begin
      snapshot_ack <= 1'b0;
    end else if (!snapshot_ack) begin
      snapshot_ack <= 1'b1;
      held_status <= status;
      held_probe_count <= probe_count;
      held_pair_count <= pair_count;
      held_first_key <= first_key;
      held_lane_rows <= lane_rows;
    end
  end

endmodule
