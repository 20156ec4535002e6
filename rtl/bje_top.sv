module bje_top
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic s_probe_tvalid,
  output logic s_probe_tready,
  input  logic [127:0] s_probe_tdata,
  input  logic s_probe_tlast,
  input  logic s_build_tvalid,
  output logic s_build_tready,
  input  logic [127:0] s_build_tdata,
  input  logic s_build_tlast,
  output logic m_result_tvalid,
  input  logic m_result_tready,
  output logic [255:0] m_result_tdata,
  output logic [31:0] m_result_tkeep,
  output logic m_result_tlast,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  logic lane_reset_n;
  logic core_rst_n;
  logic core_reset_delay_n;
  logic ring_node_rst_n;
  logic ring_reset_n;

  // build fill
  logic build_start_allow;
  logic clear_valid;
  logic [LANES-1:0] row_valid;
  logic [ROW_BITS-1:0] row_data;
  logic build_open;
  logic build_busy;
  logic build_valid;
  logic unsorted;
  logic overflow;
  logic [LANES-1:0][KEY_BITS-1:0] first_key;
  logic [LANES-1:0][10:0] lane_rows;
  logic [LANES-1:0] lane_nonempty;

  // dispatch
  logic probe_start_allow;
  logic probe_continue_allow;
  logic [KEY_BITS-1:0] width_low;
  logic [KEY_BITS-1:0] load_width_low;
  logic [KEY_BITS-1:0] load_width_high;
  logic [3:0] load_pred_ops;
  logic [KEY_BITS-1:0] width_high;
  logic [LANES-1:0] probe_valid;
  logic [ROW_BITS-1:0] probe_data;
  logic probe_open;
  logic last_accepted;
  logic dispatch_empty;
  logic [31:0] probe_count;

  // sequencer
  logic [LANES-1:0] marker_valid;
  logic load_valid;
  logic close_packet;
  logic idle;
  logic apply_requested;
  logic apply_ack;
  logic ring_ready;
  logic working_load;

  // merge
  logic last_pushed;
  logic last_sent;
  logic merge_empty;
  logic output_empty;
  logic [31:0] pair_count;

  // memory BIST
  logic bist_start;
  logic bist_grant;
  logic bist_waiting;
  logic bist_active;
  logic bist_run_start;
  logic credit_reset;
  logic bist_run;
  logic bist_busy;
  logic bist_done_status;
  logic bist_aborted;
  logic [LANES*LANE_MACROS-1:0] bist_fail_status;

  // command register and route registers
  logic [LANES-1:0] cmd_valid;
  logic [1:0] cmd_kind;
  logic [ROW_BITS-1:0] cmd_data;
  logic [LANES-1:0] res_credit;
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0][PAIR_BITS-1:0] res_pair;
  logic [LANES-1:0] res_done;
  logic [LANES-1:0] bist_done;
  logic [LANES-1:0][LANE_MACROS-1:0] bist_fail;

  // lane pins
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_cmd_valid;
  logic [LANES-1:0][1:0] lane_cmd_kind;
  logic [LANES-1:0][ROW_BITS-1:0] lane_cmd_data;
  logic [LANES-1:0] lane_res_credit;
  logic [LANES-1:0] lane_bist_run;
  logic [LANES-1:0] lane_credit_return;
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0][PAIR_BITS-1:0] lane_res_pair;
  logic [LANES-1:0] lane_res_done;
  logic [LANES-1:0] lane_bist_done;
  logic [LANES-1:0][LANE_MACROS-1:0] lane_bist_fail;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_in;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;

  // ring and scan chain links
  logic [LANES:0] ring_link_valid;
  logic [LANES:0][7:0] ring_link_data;
  logic node_out_valid;
  logic [7:0] node_out_data;
  logic [LANES:0] scan_link;

  // resets
  bje_reset_sync #(
    .PIPELINE(1)
  ) u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(lane_reset_n)
  );

  // the top's own copy is two registers later, matching the lanes' route
  // register and their pin register
  always_ff @(posedge clk) begin
    core_reset_delay_n <= lane_reset_n;
    core_rst_n <= core_reset_delay_n;
  end

  bje_reset_sync #(
    .PIPELINE(1)
  ) u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // the top's ring copy is one register later, matching the lanes' pin register
  always_ff @(posedge ring_clk) begin
    ring_node_rst_n <= ring_reset_n;
  end

  // ring pins
  // the input register samples the pin in reset too, so that lane 0's node
  // sees a frame that is already running when reset ends and drops it whole
  always_ff @(posedge ring_clk) begin
    ring_link_valid[0] <= ring_in_valid;
    ring_link_data[0] <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= node_out_data;
  end

  // build fill
  bje_build_fill u_build_fill (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_build_tvalid(s_build_tvalid),
    .s_build_tready(s_build_tready),
    .s_build_tdata(s_build_tdata),
    .s_build_tlast(s_build_tlast),
    .s_probe_tready(s_probe_tready),
    .start_allow(build_start_allow),
    .bist_clear(bist_run_start),
    .clear_valid(clear_valid),
    .row_valid(row_valid),
    .row_data(row_data),
    .build_open(build_open),
    .busy(build_busy),
    .build_valid(build_valid),
    .unsorted(unsorted),
    .overflow(overflow),
    .first_key(first_key),
    .lane_rows(lane_rows),
    .lane_nonempty(lane_nonempty)
  );

  // dispatch
  bje_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_probe_tvalid(s_probe_tvalid),
    .s_probe_tready(s_probe_tready),
    .s_probe_tdata(s_probe_tdata),
    .s_probe_tlast(s_probe_tlast),
    .s_build_tvalid(s_build_tvalid),
    .s_build_tready(s_build_tready),
    .start_allow(probe_start_allow),
    .continue_allow(probe_continue_allow),
    .range_change(build_busy || working_load || bist_run_start),
    .width_low(width_low),
    .width_high(width_high),
    .first_key(first_key),
    .lane_nonempty(lane_nonempty),
    .credit_return(credit_return),
    .credit_reset(credit_reset),
    .probe_valid(probe_valid),
    .probe_data(probe_data),
    .probe_open(probe_open),
    .last_accepted(last_accepted),
    .empty(dispatch_empty),
    .probe_count(probe_count)
  );

  // sequencer
  bje_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .build_open(build_open),
    .build_busy(build_busy),
    .build_valid(build_valid),
    .s_build_tready(s_build_tready),
    .s_probe_tready(s_probe_tready),
    .probe_open(probe_open),
    .last_accepted(last_accepted),
    .dispatch_empty(dispatch_empty),
    .lane_nonempty(lane_nonempty),
    .lane_done(res_done),
    .merge_empty(merge_empty),
    .output_empty(output_empty),
    .last_pushed(last_pushed),
    .last_sent(last_sent),
    .apply_requested(apply_requested),
    .ring_ready(ring_ready),
    .apply_ack(apply_ack),
    .working_load(working_load),
    .bist_waiting(bist_waiting),
    .bist_active(bist_active),
    .bist_grant(bist_grant),
    .probe_start_allow(probe_start_allow),
    .probe_continue_allow(probe_continue_allow),
    .build_start_allow(build_start_allow),
    .marker_valid(marker_valid),
    .load_valid(load_valid),
    .close_packet(close_packet),
    .idle(idle)
  );

  // command register
  bje_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear_valid(clear_valid),
    .row_valid(row_valid),
    .row_data(row_data),
    .probe_valid(probe_valid),
    .probe_data(probe_data),
    .marker_valid(marker_valid),
    .load_valid(load_valid),
    .load_width_low(load_width_low),
    .load_width_high(load_width_high),
    .load_pred_ops(load_pred_ops),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data)
  );

  // result merge
  bje_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_pair(res_pair),
    .res_credit(res_credit),
    .close_packet(close_packet),
    .last_pushed(last_pushed),
    .last_sent(last_sent),
    .merge_empty(merge_empty),
    .output_empty(output_empty),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata(m_result_tdata),
    .m_result_tkeep(m_result_tkeep),
    .m_result_tlast(m_result_tlast),
    .pair_count(pair_count)
  );

  // ring registers
  bje_top_registers u_registers (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .node_in_valid(ring_link_valid[LANES]),
    .node_in_data(ring_link_data[LANES]),
    .node_out_valid(node_out_valid),
    .node_out_data(node_out_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_n_async(ring_rst_n),
    .working_load(working_load),
    .apply_ack(apply_ack),
    .apply_requested(apply_requested),
    .ring_ready(ring_ready),
    .width_low(width_low),
    .width_high(width_high),
    .load_width_low(load_width_low),
    .load_width_high(load_width_high),
    .load_pred_ops(load_pred_ops),
    .status({bist_busy, idle, build_valid, overflow, unsorted}),
    .probe_count(probe_count),
    .pair_count(pair_count),
    .first_key(first_key),
    .lane_rows(lane_rows)
  );

  // memory BIST
  bje_mbist_control u_mbist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .grant(bist_grant),
    .waiting(bist_waiting),
    .active(bist_active),
    .run_start(bist_run_start),
    .credit_reset(credit_reset),
    .bist_run(bist_run),
    .lane_done(bist_done),
    .lane_fail(bist_fail),
    .busy(bist_busy),
    .done(bist_done_status),
    .aborted(bist_aborted),
    .fail(bist_fail_status)
  );

  bje_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done_status),
    .aborted(bist_aborted),
    .fail(bist_fail_status)
  );

  // scan, chain 9 runs through every lane's ring chain
  assign scan_link[0] = scan_in[9];
  assign scan_out[9] = scan_link[LANES];
  assign scan_out[8] = 1'b0;

  for (genvar i = 0; i < LANES; i++) begin : g_scan
    assign lane_scan_in[i] = {scan_link[i], scan_in[i]};
    assign scan_out[i] = lane_scan_out[i][0];
    assign scan_link[i + 1] = lane_scan_out[i][1];
  end

  // lane 0
  bje_route u_route_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[0]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[0]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[0]),
    .lane_cmd_valid(lane_cmd_valid[0]),
    .lane_cmd_kind(lane_cmd_kind[0]),
    .lane_cmd_data(lane_cmd_data[0]),
    .lane_res_credit(lane_res_credit[0]),
    .lane_bist_run(lane_bist_run[0]),
    .lane_credit_return(lane_credit_return[0]),
    .lane_res_valid(lane_res_valid[0]),
    .lane_res_pair(lane_res_pair[0]),
    .lane_res_done(lane_res_done[0]),
    .lane_bist_done(lane_bist_done[0]),
    .lane_bist_fail(lane_bist_fail[0]),
    .top_credit_return(credit_return[0]),
    .top_res_valid(res_valid[0]),
    .top_res_pair(res_pair[0]),
    .top_res_done(res_done[0]),
    .top_bist_done(bist_done[0]),
    .top_bist_fail(bist_fail[0])
  );

  bje_lane u_lane_0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[0]),
    .cmd_kind(lane_cmd_kind[0]),
    .cmd_data(lane_cmd_data[0]),
    .credit_return(lane_credit_return[0]),
    .res_valid(lane_res_valid[0]),
    .res_pair(lane_res_pair[0]),
    .res_credit(lane_res_credit[0]),
    .res_done(lane_res_done[0]),
    .ring_in_valid(ring_link_valid[0]),
    .ring_in_data(ring_link_data[0]),
    .ring_out_valid(ring_link_valid[1]),
    .ring_out_data(ring_link_data[1]),
    .bist_run(lane_bist_run[0]),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0])
  );

  // lane 1
  bje_route u_route_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[1]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[1]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[1]),
    .lane_cmd_valid(lane_cmd_valid[1]),
    .lane_cmd_kind(lane_cmd_kind[1]),
    .lane_cmd_data(lane_cmd_data[1]),
    .lane_res_credit(lane_res_credit[1]),
    .lane_bist_run(lane_bist_run[1]),
    .lane_credit_return(lane_credit_return[1]),
    .lane_res_valid(lane_res_valid[1]),
    .lane_res_pair(lane_res_pair[1]),
    .lane_res_done(lane_res_done[1]),
    .lane_bist_done(lane_bist_done[1]),
    .lane_bist_fail(lane_bist_fail[1]),
    .top_credit_return(credit_return[1]),
    .top_res_valid(res_valid[1]),
    .top_res_pair(res_pair[1]),
    .top_res_done(res_done[1]),
    .top_bist_done(bist_done[1]),
    .top_bist_fail(bist_fail[1])
  );

  bje_lane u_lane_1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[1]),
    .cmd_kind(lane_cmd_kind[1]),
    .cmd_data(lane_cmd_data[1]),
    .credit_return(lane_credit_return[1]),
    .res_valid(lane_res_valid[1]),
    .res_pair(lane_res_pair[1]),
    .res_credit(lane_res_credit[1]),
    .res_done(lane_res_done[1]),
    .ring_in_valid(ring_link_valid[1]),
    .ring_in_data(ring_link_data[1]),
    .ring_out_valid(ring_link_valid[2]),
    .ring_out_data(ring_link_data[2]),
    .bist_run(lane_bist_run[1]),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[1]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1])
  );

  // lane 2
  bje_route u_route_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[2]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[2]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[2]),
    .lane_cmd_valid(lane_cmd_valid[2]),
    .lane_cmd_kind(lane_cmd_kind[2]),
    .lane_cmd_data(lane_cmd_data[2]),
    .lane_res_credit(lane_res_credit[2]),
    .lane_bist_run(lane_bist_run[2]),
    .lane_credit_return(lane_credit_return[2]),
    .lane_res_valid(lane_res_valid[2]),
    .lane_res_pair(lane_res_pair[2]),
    .lane_res_done(lane_res_done[2]),
    .lane_bist_done(lane_bist_done[2]),
    .lane_bist_fail(lane_bist_fail[2]),
    .top_credit_return(credit_return[2]),
    .top_res_valid(res_valid[2]),
    .top_res_pair(res_pair[2]),
    .top_res_done(res_done[2]),
    .top_bist_done(bist_done[2]),
    .top_bist_fail(bist_fail[2])
  );

  bje_lane u_lane_2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[2]),
    .cmd_kind(lane_cmd_kind[2]),
    .cmd_data(lane_cmd_data[2]),
    .credit_return(lane_credit_return[2]),
    .res_valid(lane_res_valid[2]),
    .res_pair(lane_res_pair[2]),
    .res_credit(lane_res_credit[2]),
    .res_done(lane_res_done[2]),
    .ring_in_valid(ring_link_valid[2]),
    .ring_in_data(ring_link_data[2]),
    .ring_out_valid(ring_link_valid[3]),
    .ring_out_data(ring_link_data[3]),
    .bist_run(lane_bist_run[2]),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2])
  );

  // lane 3
  bje_route u_route_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[3]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[3]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[3]),
    .lane_cmd_valid(lane_cmd_valid[3]),
    .lane_cmd_kind(lane_cmd_kind[3]),
    .lane_cmd_data(lane_cmd_data[3]),
    .lane_res_credit(lane_res_credit[3]),
    .lane_bist_run(lane_bist_run[3]),
    .lane_credit_return(lane_credit_return[3]),
    .lane_res_valid(lane_res_valid[3]),
    .lane_res_pair(lane_res_pair[3]),
    .lane_res_done(lane_res_done[3]),
    .lane_bist_done(lane_bist_done[3]),
    .lane_bist_fail(lane_bist_fail[3]),
    .top_credit_return(credit_return[3]),
    .top_res_valid(res_valid[3]),
    .top_res_pair(res_pair[3]),
    .top_res_done(res_done[3]),
    .top_bist_done(bist_done[3]),
    .top_bist_fail(bist_fail[3])
  );

  bje_lane u_lane_3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[3]),
    .cmd_kind(lane_cmd_kind[3]),
    .cmd_data(lane_cmd_data[3]),
    .credit_return(lane_credit_return[3]),
    .res_valid(lane_res_valid[3]),
    .res_pair(lane_res_pair[3]),
    .res_credit(lane_res_credit[3]),
    .res_done(lane_res_done[3]),
    .ring_in_valid(ring_link_valid[3]),
    .ring_in_data(ring_link_data[3]),
    .ring_out_valid(ring_link_valid[4]),
    .ring_out_data(ring_link_data[4]),
    .bist_run(lane_bist_run[3]),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3])
  );

  // lane 4
  bje_route u_route_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[4]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[4]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[4]),
    .lane_cmd_valid(lane_cmd_valid[4]),
    .lane_cmd_kind(lane_cmd_kind[4]),
    .lane_cmd_data(lane_cmd_data[4]),
    .lane_res_credit(lane_res_credit[4]),
    .lane_bist_run(lane_bist_run[4]),
    .lane_credit_return(lane_credit_return[4]),
    .lane_res_valid(lane_res_valid[4]),
    .lane_res_pair(lane_res_pair[4]),
    .lane_res_done(lane_res_done[4]),
    .lane_bist_done(lane_bist_done[4]),
    .lane_bist_fail(lane_bist_fail[4]),
    .top_credit_return(credit_return[4]),
    .top_res_valid(res_valid[4]),
    .top_res_pair(res_pair[4]),
    .top_res_done(res_done[4]),
    .top_bist_done(bist_done[4]),
    .top_bist_fail(bist_fail[4])
  );

  bje_lane u_lane_4 (
    .clk(clk),
    .rst_n(lane_rst_n[4]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[4]),
    .cmd_kind(lane_cmd_kind[4]),
    .cmd_data(lane_cmd_data[4]),
    .credit_return(lane_credit_return[4]),
    .res_valid(lane_res_valid[4]),
    .res_pair(lane_res_pair[4]),
    .res_credit(lane_res_credit[4]),
    .res_done(lane_res_done[4]),
    .ring_in_valid(ring_link_valid[4]),
    .ring_in_data(ring_link_data[4]),
    .ring_out_valid(ring_link_valid[5]),
    .ring_out_data(ring_link_data[5]),
    .bist_run(lane_bist_run[4]),
    .bist_done(lane_bist_done[4]),
    .bist_fail(lane_bist_fail[4]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[4]),
    .scan_out(lane_scan_out[4])
  );

  // lane 5
  bje_route u_route_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[5]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[5]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[5]),
    .lane_cmd_valid(lane_cmd_valid[5]),
    .lane_cmd_kind(lane_cmd_kind[5]),
    .lane_cmd_data(lane_cmd_data[5]),
    .lane_res_credit(lane_res_credit[5]),
    .lane_bist_run(lane_bist_run[5]),
    .lane_credit_return(lane_credit_return[5]),
    .lane_res_valid(lane_res_valid[5]),
    .lane_res_pair(lane_res_pair[5]),
    .lane_res_done(lane_res_done[5]),
    .lane_bist_done(lane_bist_done[5]),
    .lane_bist_fail(lane_bist_fail[5]),
    .top_credit_return(credit_return[5]),
    .top_res_valid(res_valid[5]),
    .top_res_pair(res_pair[5]),
    .top_res_done(res_done[5]),
    .top_bist_done(bist_done[5]),
    .top_bist_fail(bist_fail[5])
  );

  bje_lane u_lane_5 (
    .clk(clk),
    .rst_n(lane_rst_n[5]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[5]),
    .cmd_kind(lane_cmd_kind[5]),
    .cmd_data(lane_cmd_data[5]),
    .credit_return(lane_credit_return[5]),
    .res_valid(lane_res_valid[5]),
    .res_pair(lane_res_pair[5]),
    .res_credit(lane_res_credit[5]),
    .res_done(lane_res_done[5]),
    .ring_in_valid(ring_link_valid[5]),
    .ring_in_data(ring_link_data[5]),
    .ring_out_valid(ring_link_valid[6]),
    .ring_out_data(ring_link_data[6]),
    .bist_run(lane_bist_run[5]),
    .bist_done(lane_bist_done[5]),
    .bist_fail(lane_bist_fail[5]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[5]),
    .scan_out(lane_scan_out[5])
  );

  // lane 6
  bje_route u_route_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[6]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[6]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[6]),
    .lane_cmd_valid(lane_cmd_valid[6]),
    .lane_cmd_kind(lane_cmd_kind[6]),
    .lane_cmd_data(lane_cmd_data[6]),
    .lane_res_credit(lane_res_credit[6]),
    .lane_bist_run(lane_bist_run[6]),
    .lane_credit_return(lane_credit_return[6]),
    .lane_res_valid(lane_res_valid[6]),
    .lane_res_pair(lane_res_pair[6]),
    .lane_res_done(lane_res_done[6]),
    .lane_bist_done(lane_bist_done[6]),
    .lane_bist_fail(lane_bist_fail[6]),
    .top_credit_return(credit_return[6]),
    .top_res_valid(res_valid[6]),
    .top_res_pair(res_pair[6]),
    .top_res_done(res_done[6]),
    .top_bist_done(bist_done[6]),
    .top_bist_fail(bist_fail[6])
  );

  bje_lane u_lane_6 (
    .clk(clk),
    .rst_n(lane_rst_n[6]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[6]),
    .cmd_kind(lane_cmd_kind[6]),
    .cmd_data(lane_cmd_data[6]),
    .credit_return(lane_credit_return[6]),
    .res_valid(lane_res_valid[6]),
    .res_pair(lane_res_pair[6]),
    .res_credit(lane_res_credit[6]),
    .res_done(lane_res_done[6]),
    .ring_in_valid(ring_link_valid[6]),
    .ring_in_data(ring_link_data[6]),
    .ring_out_valid(ring_link_valid[7]),
    .ring_out_data(ring_link_data[7]),
    .bist_run(lane_bist_run[6]),
    .bist_done(lane_bist_done[6]),
    .bist_fail(lane_bist_fail[6]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[6]),
    .scan_out(lane_scan_out[6])
  );

  // lane 7
  bje_route u_route_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_rst_n(lane_reset_n),
    .top_cmd_valid(cmd_valid[7]),
    .top_cmd_kind(cmd_kind),
    .top_cmd_data(cmd_data),
    .top_res_credit(res_credit[7]),
    .top_bist_run(bist_run),
    .lane_rst_n(lane_rst_n[7]),
    .lane_cmd_valid(lane_cmd_valid[7]),
    .lane_cmd_kind(lane_cmd_kind[7]),
    .lane_cmd_data(lane_cmd_data[7]),
    .lane_res_credit(lane_res_credit[7]),
    .lane_bist_run(lane_bist_run[7]),
    .lane_credit_return(lane_credit_return[7]),
    .lane_res_valid(lane_res_valid[7]),
    .lane_res_pair(lane_res_pair[7]),
    .lane_res_done(lane_res_done[7]),
    .lane_bist_done(lane_bist_done[7]),
    .lane_bist_fail(lane_bist_fail[7]),
    .top_credit_return(credit_return[7]),
    .top_res_valid(res_valid[7]),
    .top_res_pair(res_pair[7]),
    .top_res_done(res_done[7]),
    .top_bist_done(bist_done[7]),
    .top_bist_fail(bist_fail[7])
  );

  bje_lane u_lane_7 (
    .clk(clk),
    .rst_n(lane_rst_n[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .cmd_valid(lane_cmd_valid[7]),
    .cmd_kind(lane_cmd_kind[7]),
    .cmd_data(lane_cmd_data[7]),
    .credit_return(lane_credit_return[7]),
    .res_valid(lane_res_valid[7]),
    .res_pair(lane_res_pair[7]),
    .res_credit(lane_res_credit[7]),
    .res_done(lane_res_done[7]),
    .ring_in_valid(ring_link_valid[7]),
    .ring_in_data(ring_link_data[7]),
    .ring_out_valid(ring_link_valid[8]),
    .ring_out_data(ring_link_data[8]),
    .bist_run(lane_bist_run[7]),
    .bist_done(lane_bist_done[7]),
    .bist_fail(lane_bist_fail[7]),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[7]),
    .scan_out(lane_scan_out[7])
  );

endmodule
