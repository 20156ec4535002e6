module bje_build_fill
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // build stream
  input  logic s_build_tvalid,
  output logic s_build_tready,
  input  logic [ROW_BITS-1:0] s_build_tdata,
  input  logic s_build_tlast,

  // arbitration with the probe stream and the sequencer
  input  logic s_probe_tready,
  input  logic start_allow,
  input  logic bist_clear,

  // commands
  output logic clear_valid,
  output logic [LANES-1:0] row_valid,
  output logic [ROW_BITS-1:0] row_data,

  // state
  output logic build_open,
  output logic busy,
  output logic build_valid,
  output logic unsorted,
  output logic overflow,
  output logic [LANES-1:0][KEY_BITS-1:0] first_key,
  output logic [LANES-1:0][10:0] lane_rows,
  output logic [LANES-1:0] lane_nonempty
);

  localparam int COUNT_BITS = $clog2(ENGINE_ROWS) + 1;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int OFFSET_BITS = $clog2(LANE_ROWS);

  logic transfer;
  logic open_next;

  logic port_valid;
  logic port_first;
  logic port_last;
  row_t port_row;

  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_base;
  logic [KEY_BITS-1:0] last_key;
  logic out_of_order;
  logic full;
  logic keep;
  logic [LANE_BITS-1:0] lane;

  logic fill_valid;
  logic fill_last;
  logic [LANE_BITS-1:0] fill_lane;
  logic [ROW_BITS-1:0] fill_row;

  // stream port
  assign transfer = s_build_tvalid && s_build_tready;
  assign open_next = transfer ? !s_build_tlast : build_open;

  // a first row waits one cycle with ready low, so that a probe offered in the same cycle loses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_build_tready <= 1'b0;
      build_open <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      s_build_tready <= open_next || (start_allow && !transfer && s_build_tvalid && !s_probe_tready);
      build_open <= open_next;
      port_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_row <= s_build_tdata;
      port_last <= s_build_tlast;
      port_first <= !build_open;
    end
  end

  // order and capacity checks
  assign stored_base = port_first ? '0 : stored;
  assign out_of_order = (stored_base != '0) && (port_row.key < last_key);
  assign full = stored_base[COUNT_BITS-1];
  assign keep = port_valid && !out_of_order && !full;
  assign lane = stored_base[OFFSET_BITS +: LANE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      last_key <= '0;
    end else if (bist_clear) begin
      stored <= '0;
    end else if (keep) begin
      stored <= stored_base + 1'b1;
      last_key <= port_row.key;
    end
  end

  // an unsorted row may write the first key, because the next stored row of the lane
  // overwrites it and an empty lane's first key is never used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_key <= '0;
    end else if (port_valid && !full && stored_base[OFFSET_BITS-1:0] == '0) begin
      first_key[lane] <= port_row.key;
    end
  end

  // sticky status and build valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsorted <= 1'b0;
      overflow <= 1'b0;
      build_valid <= 1'b0;
    end else begin
      if (port_valid && port_first) begin
        unsorted <= 1'b0;
        overflow <= 1'b0;
      end else begin
        if (port_valid && out_of_order) begin
          unsorted <= 1'b1;
        end
        if (port_valid && full) begin
          overflow <= 1'b1;
        end
      end

      if (bist_clear || (port_valid && port_first)) begin
        build_valid <= 1'b0;
      end else if (fill_last) begin
        build_valid <= 1'b1;
      end
    end
  end

  // fill stage, one cycle behind the port so that the clear command goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
    end else begin
      fill_valid <= keep;
      fill_last <= port_valid && port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      fill_lane <= lane;
      fill_row <= port_row;
    end
  end

  // commands
  assign clear_valid = port_valid && port_first;
  assign row_data = fill_row;

  always_comb begin
    row_valid = '0;
    row_valid[fill_lane] = fill_valid;
  end

  assign busy = port_valid || fill_valid || fill_last;

  // lane occupancy
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (stored[COUNT_BITS-1:OFFSET_BITS] > (COUNT_BITS - OFFSET_BITS)'(i)) begin
        lane_rows[i] = 11'(LANE_ROWS);
      end else if (stored[COUNT_BITS-1:OFFSET_BITS] == (COUNT_BITS - OFFSET_BITS)'(i)) begin
        lane_rows[i] = 11'(stored[OFFSET_BITS-1:0]);
      end else begin
        lane_rows[i] = '0;
      end
      lane_nonempty[i] = lane_rows[i] != '0;
    end
  end

endmodule
