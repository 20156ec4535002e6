`timescale 1ns / 1ps

module bje_tb;

  import bje_pkg::*;
  import bje_model_pkg::*;
  import bje_tb_pkg::*;

  // run options

  string test_name = "random";
  int seed = 1;
  real clk_period = 1.0;
  real ring_period = 5.0;
  real tck_period = 20.0;
  real ring_phase = 0.0;
  real tck_phase = 0.0;
  real watchdog_ns = 200000.0;
  bit options_read = 1'b0;

  random_source stimulus;
  random_source ready_source;
  random_source id_source;
  join_scoreboard scoreboard;
  ring_registers registers;

  // clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  real ring_stretch = 0.0;
  real tck_stretch = 0.0;

  initial begin
    wait (options_read);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // a stretch lengthens one low phase, so that later edges meet the core clock at another phase
  initial begin
    wait (options_read);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = 1'b1;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = 1'b0;
    end
  end

  initial begin
    wait (options_read);
    #(tck_phase);
    forever begin
      #(tck_period / 2.0);
      tck = 1'b1;
      #(tck_period / 2.0 + tck_stretch);
      tck_stretch = 0.0;
      tck = 1'b0;
    end
  end

  // design

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic s_probe_tvalid = 1'b0;
  logic s_probe_tready;
  logic [ROW_BITS-1:0] s_probe_tdata = '0;
  logic s_probe_tlast = 1'b0;
  logic s_build_tvalid = 1'b0;
  logic s_build_tready;
  logic [ROW_BITS-1:0] s_build_tdata = '0;
  logic s_build_tlast = 1'b0;
  logic m_result_tvalid;
  logic m_result_tready = 1'b0;
  logic [BEAT_BITS-1:0] m_result_tdata;
  logic [BEAT_BITS/8-1:0] m_result_tkeep;
  logic m_result_tlast;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  bje_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_probe_tvalid(s_probe_tvalid),
    .s_probe_tready(s_probe_tready),
    .s_probe_tdata(s_probe_tdata),
    .s_probe_tlast(s_probe_tlast),
    .s_build_tvalid(s_build_tvalid),
    .s_build_tready(s_build_tready),
    .s_build_tdata(s_build_tdata),
    .s_build_tlast(s_build_tlast),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata(m_result_tdata),
    .m_result_tkeep(m_result_tkeep),
    .m_result_tlast(m_result_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core port monitor

  longint cycle = 0;
  bit core_watch = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit build_fire = 1'b0;
  bit probe_fire = 1'b0;
  int ready_percent = 100;
  longint first_build_cycle = -1;

  // workload window
  bit window_armed = 1'b0;
  int window_probes = 0;
  longint window_pairs = 0;
  longint window_open_cycle = 0;
  longint window_close_cycle = 0;
  longint window_open_pairs = 0;
  longint window_close_pairs = 0;
  realtime window_open_time = 0;
  realtime window_close_time = 0;

  // held result beat, for the AXI4-Stream stability rule
  bit result_held = 1'b0;
  logic [BEAT_BITS-1:0] held_data;
  logic [BEAT_BITS/8-1:0] held_keep;
  logic held_last;

  function automatic int keep_pairs(logic [BEAT_BITS/8-1:0] keep);
    int count;
    count = 0;
    for (int slot = 0; slot < BEAT_PAIRS; slot++) begin
      if (keep[8*slot] == 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    bit quiet;
    cycle = cycle + 1;
    build_fire <= s_build_tvalid && s_build_tready;
    probe_fire <= s_probe_tvalid && s_probe_tready;

    // no transfer while the core clock domain is in reset
    if (!rst_n) begin
      if (core_high_edges > 0) begin
        core_low_edges = 0;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    quiet = core_low_edges >= 7 && core_high_edges <= 4;
    if (quiet && (s_build_tready || s_probe_tready || m_result_tvalid)) begin
      report_error($sformatf("cycle %0d: port ready or valid while the core domain is in reset (build %0d probe %0d result %0d)",
                             cycle, s_build_tready, s_probe_tready, m_result_tvalid));
    end

    if (core_watch) begin
      if (s_build_tvalid && s_build_tready) begin
        if (first_build_cycle < 0) begin
          first_build_cycle = cycle;
        end
        scoreboard.build_row(row_t'(s_build_tdata), s_build_tlast, cycle);
      end

      if (s_probe_tvalid && s_probe_tready) begin
        if (window_armed) begin
          if (window_probes == 512) begin
            window_open_cycle = cycle;
            window_open_pairs = window_pairs;
            window_open_time = $realtime;
          end
          if (window_probes == 3584) begin
            window_close_cycle = cycle;
            window_close_pairs = window_pairs;
            window_close_time = $realtime;
          end
          window_probes++;
        end
        scoreboard.probe(row_t'(s_probe_tdata), s_probe_tlast, cycle);
      end

      if (result_held) begin
        if (!m_result_tvalid || m_result_tdata != held_data || m_result_tkeep != held_keep
            || m_result_tlast != held_last) begin
          report_error($sformatf("cycle %0d: result beat changed or dropped before it was taken", cycle));
        end
      end
      result_held = m_result_tvalid && !m_result_tready && rst_n;
      held_data = m_result_tdata;
      held_keep = m_result_tkeep;
      held_last = m_result_tlast;

      if (m_result_tvalid && m_result_tready) begin
        window_pairs += longint'(keep_pairs(m_result_tkeep));
        scoreboard.beat(m_result_tdata, m_result_tkeep, m_result_tlast, cycle);
      end
      if (!m_result_tready) begin
        scoreboard.ready_was_low(cycle);
      end
    end else begin
      result_held = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (ready_percent >= 100) begin
      m_result_tready = 1'b1;
    end else if (ready_percent <= 0) begin
      m_result_tready = 1'b0;
    end else begin
      m_result_tready = ready_source.percent(ready_percent);
    end
  end

  // stream drivers: inputs change at the falling edge, the rising-edge monitor says what was taken

  int build_gap = 0;
  int probe_gap = 0;

  // close low leaves the packet open after the last row, for a pause inside it
  task automatic send_rows(input row_t rows[$], input bit close = 1'b1);
    for (int index = 0; index < rows.size(); index++) begin
      while (build_gap > 0 && stimulus.percent(build_gap)) begin
        s_build_tvalid = 1'b0;
        @(negedge clk);
      end
      s_build_tvalid = 1'b1;
      s_build_tdata = rows[index];
      s_build_tlast = close && index == rows.size() - 1;
      @(negedge clk);
      while (!build_fire) begin
        @(negedge clk);
      end
    end
    s_build_tvalid = 1'b0;
    s_build_tlast = 1'b0;
  endtask

  task automatic send_probes(input row_t probes[$], input bit close = 1'b1);
    for (int index = 0; index < probes.size(); index++) begin
      while (probe_gap > 0 && stimulus.percent(probe_gap)) begin
        s_probe_tvalid = 1'b0;
        @(negedge clk);
      end
      s_probe_tvalid = 1'b1;
      s_probe_tdata = probes[index];
      s_probe_tlast = close && index == probes.size() - 1;
      @(negedge clk);
      while (!probe_fire) begin
        @(negedge clk);
      end
    end
    s_probe_tvalid = 1'b0;
    s_probe_tlast = 1'b0;
  endtask

  task automatic stop_streams();
    s_build_tvalid = 1'b0;
    s_build_tlast = 1'b0;
    s_probe_tvalid = 1'b0;
    s_probe_tlast = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // waits for the result packet of the open probe packet
  task automatic wait_packet(int limit, string what);
    int packets;
    longint start;
    scoreboard.step_name = what;
    packets = scoreboard.packets_checked;
    start = cycle;
    while (scoreboard.packet_open && scoreboard.packets_checked == packets) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("cycle %0d: %s: no end of result packet after %0d cycles", cycle, what, limit));
        scoreboard.report_state(what);
        return;
      end
    end
  endtask

  task automatic run_join(input row_t rows[$], input row_t probes[$], string what);
    scoreboard.step_name = what;
    if (rows.size() > 0) begin
      send_rows(rows);
    end
    send_probes(probes);
    wait_packet(20000 + 40 * probes.size(), what);
  endtask

  task automatic run_probes(input row_t probes[$], string what);
    scoreboard.step_name = what;
    send_probes(probes);
    wait_packet(20000 + 40 * probes.size(), what);
  endtask

  // register ring

  typedef struct {
    logic [7:0] bytes[RING_FRAME_BYTES];
    bit read;
    int number;
  } ring_frame_t;

  bit ring_watch = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  ring_frame_t ring_expected[$];
  logic [31:0] ring_results[int];
  int ring_sent = 0;
  int ring_returned = 0;
  logic [7:0] ring_collect[$];
  bit ring_tolerant = 1'b0;

  always @(posedge ring_clk) begin
    bit quiet;
    if (!ring_rst_n) begin
      if (ring_high_edges > 0) begin
        ring_low_edges = 0;
      end
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
    end
    quiet = ring_low_edges >= 6 && ring_high_edges <= 3;
    if (quiet && ring_out_valid) begin
      report_error($sformatf("cycle %0d: ring_out_valid while the ring domain is in reset", cycle));
    end

    if (ring_watch) begin
      if (ring_out_valid) begin
        ring_collect.push_back(ring_out_data);
      end else if (ring_collect.size() > 0) begin
        if (ring_collect.size() >= RING_FRAME_BYTES) begin
          take_ring_frame();
        end
        ring_collect.delete();
      end
    end
  end

  // every burst on ring_out, fragments included, as hex text
  bit ring_capture = 1'b0;
  string ring_burst = "";
  string ring_bursts[$];

  always @(posedge ring_clk) begin
    if (ring_capture && ring_out_valid === 1'b1) begin
      ring_burst = {ring_burst, ring_burst.len() > 0 ? " " : "", $sformatf("%h", ring_out_data)};
    end else if (ring_burst.len() > 0) begin
      ring_bursts.push_back(ring_burst);
      ring_burst = "";
    end
  end

  function automatic void take_ring_frame();
    ring_frame_t sent;
    logic [31:0] data;
    if (ring_expected.size() == 0 && ring_tolerant) begin
      return;
    end
    if (ring_expected.size() == 0) begin
      report_error($sformatf("cycle %0d: ring frame %p returned that was never sent", cycle, ring_collect));
      return;
    end
    sent = ring_expected.pop_front();
    data = {ring_collect[5], ring_collect[4], ring_collect[3], ring_collect[2]};
    if (ring_collect[1] != sent.bytes[1]) begin
      report_error($sformatf("cycle %0d: ring frame %0d returned with byte 1 %h, sent %h", cycle, sent.number,
                             ring_collect[1], sent.bytes[1]));
    end
    if (!sent.read && data != {sent.bytes[5], sent.bytes[4], sent.bytes[3], sent.bytes[2]}) begin
      report_error($sformatf("cycle %0d: ring write frame %0d returned with data %h", cycle, sent.number, data));
    end
    ring_results[sent.number] = data;
    ring_returned = sent.number + 1;
  endfunction

  // sends a frame of length bytes (six is a whole frame) and returns its number
  task automatic ring_send(logic [7:0] route, bit write, logic [6:0] address, logic [31:0] data,
                           int length, output int number, input bit immediate = 1'b0);
    ring_frame_t frame;
    frame.bytes[0] = route;
    frame.bytes[1] = {write, address};
    for (int index = 0; index < 4; index++) begin
      frame.bytes[2 + index] = data[8*index +: 8];
    end
    frame.read = !write;
    frame.number = ring_sent;
    number = ring_sent;
    if (length >= RING_FRAME_BYTES) begin
      ring_sent++;
      ring_expected.push_back(frame);
      if (write) begin
        registers.write(route, address, data);
      end
    end
    for (int index = 0; index < length; index++) begin
      if (index > 0 || !immediate) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = index < RING_FRAME_BYTES ? frame.bytes[index] : 8'(stimulus.next());
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait(int number);
    int waited;
    waited = 0;
    while (ring_returned <= number) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        report_error($sformatf("cycle %0d: ring frame %0d did not return", cycle, number));
        ring_returned = number + 1;
        ring_results[number] = 'x;
        return;
      end
    end
  endtask

  task automatic ring_write(logic [7:0] route, logic [6:0] address, logic [31:0] data);
    int number;
    ring_send(route, 1'b1, address, data, RING_FRAME_BYTES, number);
    ring_wait(number);
  endtask

  localparam logic [31:0] RING_READ_FILL = 32'h5a5a_a5a5;

  // APPLY reading 0 tells the model that the apply has ended
  task automatic ring_read(logic [7:0] route, logic [6:0] address, output logic [31:0] data);
    int number;
    ring_send(route, 1'b0, address, RING_READ_FILL, RING_FRAME_BYTES, number);
    ring_wait(number);
    data = ring_results[number];
    if (route == 8'(TOP_RING_HOP) && address == REG_APPLY && data === 32'd0) begin
      void'(registers.apply_done());
    end
  endtask

  task automatic ring_expect(logic [7:0] route, logic [6:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(route, address, data);
    if (data !== expected) begin
      report_error($sformatf("cycle %0d: ring read %s (node %0d, address %h): %h, expected %h", cycle, what,
                             route, address, data, expected));
    end
  endtask

  task automatic ring_poll(logic [7:0] route, logic [6:0] address, logic [31:0] expected, int tries, string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(route, address, data);
      if (data === expected) begin
        return;
      end
    end
    report_error($sformatf("cycle %0d: %s: ring register %h of node %0d reads %h, not %h after %0d reads", cycle,
                           what, address, route, data, expected, tries));
  endtask

  // configuration through the ring

  task automatic write_shadows(config_t setting);
    int number;
    ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_LOW, setting.width_low, RING_FRAME_BYTES, number);
    ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_HIGH, setting.width_high, RING_FRAME_BYTES, number);
    ring_send(RING_BROADCAST, 1'b1, REG_PRED_OPS, pred_ops_word(setting), RING_FRAME_BYTES, number);
    ring_wait(number);
  endtask

  task automatic request_apply();
    ring_write(8'(TOP_RING_HOP), REG_APPLY, 32'd1);
  endtask

  task automatic configure(config_t setting);
    write_shadows(setting);
    request_apply();
    ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "apply");
    scoreboard.set_config(setting);
  endtask

  // the top's shadows, and every lane passing the frames unchanged
  task automatic check_shadows(config_t setting, string what);
    if (registers.shadow != setting) begin
      report_error($sformatf("cycle %0d: %s: register model holds %s, the step expects %s", cycle, what,
                             config_text(registers.shadow), config_text(setting)));
    end
    for (int node = 0; node <= TOP_RING_HOP; node++) begin
      ring_expect(8'(node), REG_WIDTH_LOW, registers.read(node, REG_WIDTH_LOW, RING_READ_FILL), {what, " WIDTH_LOW"});
      ring_expect(8'(node), REG_WIDTH_HIGH, registers.read(node, REG_WIDTH_HIGH, RING_READ_FILL), {what, " WIDTH_HIGH"});
      ring_expect(8'(node), REG_PRED_OPS, registers.read(node, REG_PRED_OPS, RING_READ_FILL), {what, " PRED_OPS"});
    end
  endtask

  task automatic take_snapshot();
    ring_write(RING_BROADCAST, REG_SNAPSHOT, 32'd1);
    for (int node = 0; node <= TOP_RING_HOP; node++) begin
      ring_poll(8'(node), REG_SNAPSHOT, 32'd1, 20, "snapshot");
    end
  endtask

  // compares the snapshot registers with the model, while the engine is idle
  task automatic check_snapshot(bit bist_active, string what);
    logic [31:0] status;
    take_snapshot();
    status = {27'd0, bist_active, 1'b1, scoreboard.model.build_valid, scoreboard.model.overflow,
              scoreboard.model.unsorted};
    ring_expect(8'(TOP_RING_HOP), REG_STATUS, status, {what, " STATUS"});
    ring_expect(8'(TOP_RING_HOP), REG_PROBE_COUNT, scoreboard.probes_accepted, {what, " top PROBE_COUNT"});
    ring_expect(8'(TOP_RING_HOP), REG_PAIR_COUNT, scoreboard.pairs_transferred, {what, " top PAIR_COUNT"});
    for (int lane = 0; lane < LANES; lane++) begin
      int rows;
      rows = scoreboard.model.row_count(lane);
      ring_expect(8'(TOP_RING_HOP), REG_ROW_COUNT_BASE + 7'(lane), rows, $sformatf("%s top ROW_COUNT %0d", what, lane));
      if (rows > 0) begin
        ring_expect(8'(TOP_RING_HOP), REG_FIRST_KEY_BASE + 7'(lane), scoreboard.model.first_key(lane),
                    $sformatf("%s FIRST_KEY %0d", what, lane));
      end
      ring_expect(8'(lane), REG_LANE_ROW_COUNT, rows, $sformatf("%s lane ROW_COUNT %0d", what, lane));
      ring_expect(8'(lane), REG_LANE_PROBE_COUNT, scoreboard.lane_probes[lane], $sformatf("%s lane PROBE_COUNT %0d", what, lane));
      ring_expect(8'(lane), REG_LANE_PAIR_COUNT, scoreboard.lane_pairs[lane], $sformatf("%s lane PAIR_COUNT %0d", what, lane));
    end
  endtask

  // TAP

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;

  typedef logic [MBIST_STATUS_BITS-1:0] bist_status_t;

  bit tap_watch = 1'b0;
  event tap_update;

  // tdo may change only on the falling edge of tck
  always @(tdo) begin
    if (tap_watch && trst_n && tck) begin
      report_error($sformatf("cycle %0d: tdo changed while tck was high", cycle));
    end
  end

  task automatic tap_step(bit mode_select, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle();
    bit ignored;
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_logic_reset();
    bit ignored;
    repeat (5) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_shift(int bits, input logic [127:0] data_in, output logic [127:0] data_out,
                           input bit data_register);
    bit value;
    data_out = '0;
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, data_in[index], value);
      data_out[index] = value;
    end
    tap_step(1'b1, 1'b0, value);
    if (data_register) begin
      ->tap_update;
    end
    tap_step(1'b0, 1'b0, value);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    bit ignored;
    logic [127:0] captured;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(TAP_IR_BITS, 128'(code), captured, 1'b0);
    if (captured[3:0] !== 4'b0001) begin
      report_error($sformatf("cycle %0d: instruction register captured %b, expected 0001", cycle, captured[3:0]));
    end
  endtask

  task automatic tap_data(int bits, input logic [127:0] data_in, output logic [127:0] data_out);
    bit ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(bits, data_in, data_out, 1'b1);
  endtask

  // a scan that rests in Pause after bit pause_at - 1, and leaves Capture at once when bits is 0
  task automatic tap_paused_scan(bit instruction, int bits, int pause_at, input logic [127:0] data_in,
                                 output logic [127:0] data_out);
    bit value;
    data_out = '0;
    tap_step(1'b1, 1'b0, value);
    if (instruction) begin
      tap_step(1'b1, 1'b0, value);
    end
    tap_step(1'b0, 1'b0, value);
    if (bits == 0) begin
      tap_step(1'b1, 1'b0, value);
      tap_step(1'b1, 1'b0, value);
      tap_step(1'b0, 1'b0, value);
      return;
    end
    tap_step(1'b0, 1'b0, value);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == pause_at - 1 || index == bits - 1, data_in[index], value);
      data_out[index] = value;
      if (index == pause_at - 1) begin
        tap_step(1'b0, 1'b0, value);
        tap_step(1'b0, 1'b0, value);
        tap_step(1'b1, 1'b0, value);
        if (index != bits - 1) begin
          tap_step(1'b0, 1'b0, value);
        end
      end
    end
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
  endtask

  task automatic check_idcode(string what);
    logic [127:0] captured;
    tap_data(32, '0, captured);
    if (captured[31:0] !== IDCODE) begin
      report_error($sformatf("cycle %0d: %s: IDCODE %h, expected %h", cycle, what, captured[31:0], IDCODE));
    end
  endtask

  task automatic bist_control(bit start, output bit previous);
    logic [127:0] captured;
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(1, 128'(start), captured);
    previous = captured[0];
  endtask

  task automatic bist_read(output bist_status_t status);
    logic [127:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(MBIST_STATUS_BITS, '0, captured);
    status = captured[MBIST_STATUS_BITS-1:0];
  endtask

  // polls the status until busy is clear, with done or aborted set
  task automatic bist_wait(int limit, output bist_status_t status);
    longint start;
    start = cycle;
    tap_instruction(IR_MBIST_STATUS);
    forever begin
      logic [127:0] captured;
      tap_data(MBIST_STATUS_BITS, '0, captured);
      status = captured[MBIST_STATUS_BITS-1:0];
      if (!status[STATUS_BUSY] && (status[STATUS_DONE] || status[STATUS_ABORTED])) begin
        return;
      end
      if (cycle - start > limit) begin
        report_error($sformatf("cycle %0d: BIST still busy after %0d cycles, status %h", cycle, limit, status));
        return;
      end
    end
  endtask

  function automatic string fail_text(bist_status_t status);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      for (int macro = 0; macro < LANE_MACROS; macro++) begin
        if (status[3 + lane * LANE_MACROS + macro]) begin
          text = {text, $sformatf(" lane %0d macro %0d", lane, macro)};
        end
      end
    end
    return text;
  endfunction

  task automatic expect_bist(bist_status_t status, bit done, bit aborted, logic [LANES*LANE_MACROS-1:0] fails,
                             string what);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== done || status[STATUS_ABORTED] !== aborted
        || status[MBIST_STATUS_BITS-1:3] !== fails) begin
      report_error($sformatf("cycle %0d: %s: BIST status busy %0d done %0d aborted %0d, expected done %0d aborted %0d, fail bits wrong at%s",
                             cycle, what, status[STATUS_BUSY], status[STATUS_DONE], status[STATUS_ABORTED], done,
                             aborted, fail_text(status ^ {fails, 3'b000})));
    end
  endtask

  // resets, with pins that change between clock edges at a random point

  task automatic core_reset_pulse(int cycles);
    core_watch = 1'b0;
    stop_streams();
    @(negedge clk);
    #(clk_period * (0.05 + 0.4 * real'(stimulus.range(0, 100)) / 100.0));
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
    scoreboard.core_reset();
    core_watch = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_watch = 1'b0;
    @(negedge ring_clk);
    #(ring_period * (0.05 + 0.4 * real'(stimulus.range(0, 100)) / 100.0));
    ring_reset_hold(cycles);
    ring_settle();
  endtask

  task automatic ring_reset_hold(int cycles);
    ring_watch = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_period * cycles);
    ring_rst_n = 1'b1;
    ring_reset_done();
  endtask

  // the ring has no handshake, so bytes sent before the domain has left reset are lost
  task automatic ring_settle();
    repeat (6) begin
      @(posedge ring_clk);
    end
  endtask

  // frames in flight are lost and the shadows are 0
  function automatic void ring_reset_done();
    registers.reset();
    ring_expected.delete();
    ring_collect.delete();
    ring_returned = ring_sent;
    ring_watch = 1'b1;
  endfunction

  task automatic tap_reset_pulse(int cycles);
    tap_watch = 1'b0;
    @(negedge tck);
    #(tck_period * (0.05 + 0.4 * real'(stimulus.range(0, 100)) / 100.0));
    trst_n = 1'b0;
    #(tck_period * cycles);
    trst_n = 1'b1;
    tms = 1'b0;
    tap_watch = 1'b1;
  endtask

  // every run starts from whatever state the simulator gives, with all resets at their minimum length
  task automatic power_up();
    fork
      begin
        #(clk_period * (16.0 + 0.05 + 0.4 * real'(stimulus.range(0, 100)) / 100.0));
        rst_n = 1'b1;
        scoreboard.core_reset();
        core_watch = 1'b1;
      end
      begin
        #(ring_phase + ring_period * (8.0 + 0.05 + 0.4 * real'(stimulus.range(0, 100)) / 100.0));
        ring_rst_n = 1'b1;
        ring_reset_done();
      end
      begin
        #(tck_phase + tck_period * (2.0 + 0.05 + 0.4 * real'(stimulus.range(0, 100)) / 100.0));
        trst_n = 1'b1;
        tap_watch = 1'b1;
      end
    join
    tap_idle();
    wait_cycles(8);
  endtask

  // stimulus

  // the low 20 bits of an ID are an odd multiple of the index plus an offset, so IDs stay distinct
  // within a packet while every bit of the pair toggles
  logic [19:0] id_step;
  logic [19:0] id_offset;

  function automatic logic [31:0] row_id(int index);
    return {stimulus.next()[31:20], 20'(index) * id_step + id_offset};
  endfunction

  function automatic logic [31:0] probe_id(int index);
    return {stimulus.next()[31:20], 20'(index) * id_step + id_offset};
  endfunction

  // sorted keys with runs of equal keys, and attributes from a small range so that equality is common
  function automatic void sorted_rows(int count, logic [31:0] start, int step, int repeat_percent,
                                      ref row_t rows[$]);
    logic [32:0] key;
    rows.delete();
    key = {1'b0, start};
    for (int index = 0; index < count; index++) begin
      if (index > 0 && !stimulus.percent(repeat_percent)) begin
        key = key + 33'(stimulus.range(1, step));
      end
      if (key[32]) begin
        key = 33'h0_ffff_ffff;
      end
      rows.push_back(make_row(key[31:0], row_id(index), stimulus.range(0, 15), stimulus.range(0, 15)));
    end
  endfunction

  // equal keys at every lane boundary, so that bands and rows straddle lanes
  function automatic void straddle_boundaries(ref row_t rows[$]);
    for (int lane = 1; lane < LANES; lane++) begin
      int boundary;
      boundary = lane * LANE_ROWS;
      if (boundary + 2 < rows.size()) begin
        for (int index = boundary - 3; index <= boundary + 2; index++) begin
          rows[index].key = rows[boundary - 3].key;
        end
      end
    end
  endfunction

  function automatic row_t random_probe(ref row_t rows[$], input int index, input int spread);
    logic [31:0] key;
    int choice;
    choice = stimulus.range(0, 99);
    if (rows.size() == 0 || choice < 8) begin
      key = stimulus.next();
    end else if (choice < 14) begin
      key = stimulus.percent(50) ? 32'(stimulus.range(0, 3)) : 32'hffff_ffff - 32'(stimulus.range(0, 3));
    end else if (choice < 30) begin
      int lane;
      lane = stimulus.range(1, (rows.size() - 1) / LANE_ROWS + 1);
      key = rows[lane * LANE_ROWS < rows.size() ? lane * LANE_ROWS : rows.size() - 1].key;
      key = key + 32'(stimulus.range(-spread, spread));
    end else if (choice < 45) begin
      key = rows[rows.size() - 1 - stimulus.range(0, rows.size() > 40 ? 40 : rows.size() - 1)].key
            + 32'(stimulus.range(-spread, spread));
    end else begin
      key = rows[stimulus.range(0, rows.size() - 1)].key + 32'(stimulus.range(-spread, spread));
    end
    return make_row(key, probe_id(index), stimulus.range(0, 15), stimulus.range(0, 15));
  endfunction

  function automatic void random_probes(ref row_t rows[$], input int count, input int spread, ref row_t probes[$]);
    probes.delete();
    for (int index = 0; index < count; index++) begin
      probes.push_back(random_probe(rows, index, spread));
    end
  endfunction

  function automatic config_t random_config(int widest);
    config_t setting;
    setting.width_low = stimulus.range(0, widest);
    setting.width_high = stimulus.range(0, widest);
    setting.operator0 = 2'(stimulus.range(0, 3));
    setting.operator1 = 2'(stimulus.range(0, 3));
    return setting;
  endfunction

  // common test steps

  function automatic int test_watchdog(string name);
    case (name)
      "workload": return 120000;
      "random": return 150000;
      "resets": return 270000;
      "handshake_resets": return 500000;
      "ring_reset_frames": return 150000;
      "config": return 120000;
      "bist": return 220000;
      "review": return 150000;
      "second_review": return 300000;
      default: return 100000;
    endcase
  endfunction

  // a small build in lane 0 whose pairs tell configurations apart
  task automatic small_join(string what);
    row_t rows[$];
    row_t probes[$];
    sorted_rows(48, 32'd1000, 3, 20, rows);
    probes.delete();
    for (int index = 0; index < 10; index++) begin
      probes.push_back(make_row(rows[stimulus.range(0, 47)].key + 32'(stimulus.range(-6, 6)), probe_id(index),
                                stimulus.range(0, 15), stimulus.range(0, 15)));
    end
    run_join(rows, probes, what);
  endtask

  function automatic void near_end_probes(ref row_t rows[$], input int count, input int spread,
                                        ref row_t probes[$]);
    probes.delete();
    for (int index = 0; index < count; index++) begin
      if (stimulus.percent(70)) begin
        logic [31:0] key;
        key = rows[rows.size() - 1 - stimulus.range(0, rows.size() > 60 ? 60 : rows.size() - 1)].key;
        probes.push_back(make_row(key + 32'(stimulus.range(-spread, 2 * spread)), probe_id(index),
                                  stimulus.range(0, 15), stimulus.range(0, 15)));
      end else begin
        probes.push_back(random_probe(rows, index, spread));
      end
    end
  endfunction

  // attributes that nearly every row passes, so that the first streamed group holds a match
  function automatic logic [31:0] passing_attr(logic [1:0] operation);
    return operation == OP_LT || operation == OP_LE ? 32'hffff_ffff : 32'd0;
  endfunction

  // a probe on a stored row of one lane under the working configuration
  function automatic row_t lane_probe(int lane, int index);
    config_t setting;
    row_t row;
    setting = scoreboard.candidates[0];
    row = scoreboard.model.lane_row(lane, stimulus.range(0, scoreboard.model.row_count(lane) - 1));
    return make_row(row.key, probe_id(index), passing_attr(setting.operator0), passing_attr(setting.operator1));
  endfunction

  // a probe that stays inside one lane, with its band's low end on the first key of a group
  function automatic row_t group_edge_probe(int lane, int group, int index);
    row_t row;
    row = scoreboard.model.lane_row(lane, group * GROUP_ROWS);
    return make_row(row.key, probe_id(index), 32'd0, 32'd0);
  endfunction

  // power virus

  task automatic test_workload();
    row_t rows[$];
    row_t probes[$];
    longint probe_rate;
    longint pair_rate;
    power_up();
    configure(make_config(0, 27, OP_GT, OP_GE));

    // alternating bits from row to row, with rows 8n matching
    for (int index = 0; index < ENGINE_ROWS; index++) begin
      logic [31:0] attr0;
      logic [31:0] attr1;
      logic [31:0] id;
      attr0 = index[0] ? 32'h5555_5555 : 32'haaaa_aaaa;
      attr1 = index[0] ? 32'haaaa_aaaa : (index % 8 == 0 ? 32'h5555_5557 : 32'h5555_5555);
      id = (index[0] ? 32'haaaa_0000 : 32'h5555_0000) | 32'(index[15:0]);
      rows.push_back(make_row(32'(index), id, attr0, attr1));
    end

    // probe n goes to lane n mod 8 with a band over rows 8m+5 to 8m+32, which streams eight groups and gives four pairs
    for (int index = 0; index < 4096; index++) begin
      int lane;
      int group;
      logic [31:0] id;
      lane = index % LANES;
      group = 2 * stimulus.range(0, 123) + 1;
      id = (index[0] ? 32'h5555_0000 : 32'haaaa_0000) | 32'(index[15:0]);
      probes.push_back(make_row(32'(lane * LANE_ROWS + group * GROUP_ROWS + 1), id,
                                index[0] ? 32'haaaa_aaa9 : 32'h5555_5556, 32'h5555_5556));
    end

    measure_workload(rows, probes, "workload", "", probe_rate, pair_rate);
  endtask

  // the grouped workload: every band streams eight groups and its four matches fill one of them
  task automatic test_grouped_workload();
    row_t rows[$];
    row_t probes[$];
    longint probe_rate;
    longint pair_rate;
    configure(make_config(0, 108, OP_GE, OP_LE));

    // row n has key 4n + 16 and both attributes n
    for (int index = 0; index < ENGINE_ROWS; index++) begin
      rows.push_back(make_row(32'(4 * index + 16), row_id(index), 32'(index), 32'(index)));
    end

    // probe n in lane n mod 8 on row 4g + 1 of the lane, band over rows 4g + 1 to 4g + 28, matches 4g + 8 to 4g + 11
    for (int index = 0; index < 4096; index++) begin
      int first;
      first = (index % LANES) * LANE_ROWS + GROUP_ROWS * stimulus.range(0, 247) + 1;
      probes.push_back(make_row(rows[first].key, probe_id(index), 32'(first + 7), 32'(first + 10)));
    end

    measure_workload(rows, probes, "grouped workload", "grouped_", probe_rate, pair_rate);
    if (probe_rate < 990 || pair_rate < 3960) begin
      report_error($sformatf("grouped workload: %0d probes and %0d pairs per 1,000 cycles, at least 990 and 3,960 required",
                             probe_rate, pair_rate));
    end
  endtask

  // one probe packet of four pairs a probe behind a full build, timed over the window of probes 512 to 3,584
  task automatic measure_workload(input row_t rows[$], input row_t probes[$], input string what, input string prefix,
                                  output longint probe_rate, output longint pair_rate);
    longint cycles;
    longint pairs;
    longint start;
    int checked;
    ready_percent = 100;
    send_rows(rows);
    checked = scoreboard.pairs_checked;
    window_probes = 0;
    window_armed = 1'b1;
    start = cycle;
    run_probes(probes, what);
    window_armed = 1'b0;
    if (scoreboard.pairs_checked - checked != 4 * probes.size()) begin
      report_error($sformatf("%s gave %0d pairs, expected %0d", what, scoreboard.pairs_checked - checked,
                             4 * probes.size()));
    end
    cycles = window_close_cycle - window_open_cycle;
    pairs = window_close_pairs - window_open_pairs;
    if (cycles <= 0) begin
      report_error({what, " window never closed"});
      cycles = 1;
    end
    probe_rate = 1000 * 3072 / cycles;
    pair_rate = 1000 * pairs / cycles;
    $display("FIGURE %sprobes_per_kcycle %0d", prefix, probe_rate);
    $display("FIGURE %sresult_pairs_per_kcycle %0d", prefix, pair_rate);
    $display("FIGURE %scycles %0d", prefix, scoreboard.last_result_cycle - start);
    $display("FIGURE %swindow_start_ns %0d", prefix, longint'(window_open_time));
    $display("FIGURE %swindow_end_ns %0d", prefix, longint'(window_close_time));
    $display("bench: %s window of %0d cycles, %0d probes, %0d pairs", what, cycles, 3072, pairs);
  endtask

  // random joins

  task automatic test_random();
    row_t rows[$];
    row_t probes[$];
    row_t later[$];
    row_t later_probes[$];
    row_t one[$];
    int count;
    int position;
    int checks[LANES];
    power_up();

    // partly filled build from key 0, with one row out of order
    configure(random_config(12));
    build_gap = 20;
    probe_gap = 20;
    ready_percent = 60;
    count = stimulus.range(600, 2800);
    sorted_rows(count, 32'(stimulus.range(0, 3)), 5, 25, rows);
    straddle_boundaries(rows);
    position = stimulus.range(200, count - 1);
    rows.insert(position, make_row(rows[position - 1].key - 32'd1, 32'hffff_0000, 0, 0));
    random_probes(rows, 160, 20, probes);
    run_join(rows, probes, "partly filled build");

    // the same rows again, other operators and wider bands
    configure(random_config(48));
    ready_percent = 35;
    random_probes(rows, 100, 60, probes);
    run_probes(probes, "second probe packet");

    // full build and three rows past it, keys running into the top of the range
    configure(random_config(24));
    ready_percent = 75;
    build_gap = 5;
    probe_gap = 10;
    sorted_rows(ENGINE_ROWS + 3, 32'hffff_ffff - 32'd15000, 4, 25, rows);
    straddle_boundaries(rows);
    random_probes(rows, 160, 30, probes);
    send_rows(rows);
    run_probes(probes, "full build");

    // single probes into an idle engine, for the latency check
    ready_percent = 100;
    probe_gap = 0;
    for (int index = 0; index < 8; index++) begin
      one.delete();
      one.push_back(random_probe(rows, index, 30));
      run_probes(one, "single probe");
    end
    checks = scoreboard.latency_checks;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        one.delete();
        one.push_back(lane_probe(lane, 0));
        run_probes(one, $sformatf("single probe in lane %0d", lane));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (scoreboard.latency_checks[lane] == checks[lane]) begin
        report_error($sformatf("no single probe in lane %0d was checked for latency", lane));
      end
    end
    ready_percent = 75;
    probe_gap = 10;
    random_probes(rows, 160, 30, probes);
    send_probes(probes);

    // the next build is offered while the pairs are still queued and must wait
    count = stimulus.range(2100, 5000);
    sorted_rows(count, 32'(stimulus.range(0, 1 << 20)), 7, 20, later);
    near_end_probes(later, 120, 40, later_probes);
    send_rows(later);
    wait_packet(40000, "second packet on the full build");
    configure(random_config(40));
    ready_percent = 50;
    run_probes(later_probes, "shorter build after a full one");
  endtask

  // resets alone, together, and the first cycle after each

  task automatic ring_first_access(logic [31:0] value);
    int number;
    logic [31:0] first;
    logic [31:0] data;
    ring_tolerant = 1'b1;
    ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_LOW, value, RING_FRAME_BYTES, number, 1'b1);
    ring_expected.delete();
    ring_returned = ring_sent;
    registers.reset();
    repeat (150) begin
      @(posedge ring_clk);
    end
    ring_tolerant = 1'b0;

    // the top drops the frame or takes it whole, and every lane passes it on
    ring_read(8'(TOP_RING_HOP), REG_WIDTH_LOW, first);
    if (first !== 32'd0 && first !== value) begin
      report_error($sformatf("cycle %0d: WIDTH_LOW %h after a write in the first ring cycle, expected 0 or %h", cycle,
                             first, value));
    end
    if (first === value) begin
      registers.write(RING_BROADCAST, REG_WIDTH_LOW, value);
    end
    for (int node = 0; node < TOP_RING_HOP; node++) begin
      ring_expect(8'(node), REG_WIDTH_LOW, registers.read(node, REG_WIDTH_LOW, RING_READ_FILL),
                  "WIDTH_LOW frame through a lane");
    end
    ring_expect(8'(TOP_RING_HOP), REG_WIDTH_HIGH, 32'd0, "WIDTH_HIGH after ring_rst_n");
    ring_expect(8'(TOP_RING_HOP), REG_PRED_OPS, 32'd0, "PRED_OPS after ring_rst_n");
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, "APPLY after ring_rst_n");
  endtask

  realtime clk_fall = 0;
  realtime ring_fall = 0;
  realtime tck_fall = 0;

  always @(negedge clk) begin
    clk_fall = $realtime;
  end

  always @(negedge ring_clk) begin
    ring_fall = $realtime;
  end

  always @(negedge tck) begin
    tck_fall = $realtime;
  end

  function automatic bit low_phase(realtime at, realtime fall, real period);
    real offset;
    offset = at - fall;
    offset = offset - period * $floor(offset / period);
    return offset > 0.05 * period && offset < 0.45 * period;
  endfunction

  // the minimum lengths are whole periods of every clock, so a fall in the low phase of all three
  // clocks puts every release in a low phase too
  task automatic all_reset_pulse();
    real delay;
    core_watch = 1'b0;
    ring_watch = 1'b0;
    tap_watch = 1'b0;
    stop_streams();
    ring_in_valid = 1'b0;
    @(negedge tck);
    delay = 1.0 + real'(stimulus.range(0, 100)) / 100.0;
    while (!(low_phase($realtime + delay, clk_fall, clk_period) && low_phase($realtime + delay, ring_fall, ring_period))) begin
      delay = delay + 0.01;
    end
    #(delay);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(clk_period * 16);
        rst_n = 1'b1;
        scoreboard.core_reset();
        core_watch = 1'b1;
      end
      begin
        #(ring_period * 8);
        ring_rst_n = 1'b1;
        ring_reset_done();
        ring_settle();
      end
      begin
        #(tck_period * 2);
        trst_n = 1'b1;
        tms = 1'b0;
        tap_watch = 1'b1;
      end
    join
  endtask

  task automatic test_resets();
    row_t rows[$];
    row_t probes[$];
    config_t first;
    config_t second;
    longint rise;
    power_up();
    first = random_config(16);
    configure(first);

    // rst_n alone in mid-traffic, at its minimum length
    ready_percent = 70;
    probe_gap = 10;
    sorted_rows(900, 32'd100, 5, 25, rows);
    random_probes(rows, 400, 20, probes);
    send_rows(rows);
    fork
      send_probes(probes);
      wait_cycles(stimulus.range(80, 240));
    join_any
    disable fork;
    core_reset_pulse(16);
    scoreboard.set_config('0);

    // build, probe and result ports offered in the first cycle after the rise
    rise = cycle;
    ready_percent = 100;
    m_result_tready = 1'b1;
    probe_gap = 0;
    first_build_cycle = -1;
    sorted_rows(300, 32'd50, 5, 25, rows);
    random_probes(rows, 80, 20, probes);
    fork
      send_rows(rows);
      send_probes(probes);
    join
    if (first_build_cycle - rise < 5) begin
      report_error($sformatf("cycle %0d: build row taken %0d cycles after rst_n rose, in reset", first_build_cycle,
                             first_build_cycle - rise));
    end
    wait_packet(20000, "join after rst_n");

    // the shadows survive rst_n, so an apply restores the configuration
    request_apply();
    ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "apply after rst_n");
    scoreboard.set_config(first);
    random_probes(rows, 80, 20, probes);
    run_probes(probes, "shadows kept through rst_n");

    // ring_rst_n alone in mid-frame, while probes go on under the working copies
    ready_percent = 70;
    probe_gap = 10;
    random_probes(rows, 300, 20, probes);
    fork
      send_probes(probes);
      begin
        fork
          begin
            logic [31:0] ignored;
            ring_read(8'd3, REG_NODE_INFO, ignored);
          end
          begin
            repeat (stimulus.range(2, 12)) begin
              @(posedge ring_clk);
            end
          end
        join_any
        disable fork;
        ring_in_valid = 1'b0;
        @(negedge ring_clk);
        #(ring_period * 0.3);
        ring_reset_hold(8);
        ring_first_access(32'h0000_0005);
      end
    join
    wait_packet(20000, "join through ring_rst_n");
    second = random_config(16);
    configure(second);
    random_probes(rows, 80, 20, probes);
    run_probes(probes, "after ring_rst_n");

    // an apply waiting behind held results is dropped by ring_rst_n
    random_probes(rows, 60, 20, probes);
    ready_percent = 0;
    send_probes(probes);
    write_shadows(first);
    request_apply();
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd1, "APPLY while the apply waits");
    ring_reset_pulse(8);
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, "APPLY after ring_rst_n dropped it");
    ready_percent = 70;
    wait_packet(20000, "join ahead of a dropped apply");
    random_probes(rows, 80, 20, probes);
    run_probes(probes, "after a dropped apply");

    // trst_n alone in mid-scan, then IDCODE from the first tck cycle
    random_probes(rows, 300, 20, probes);
    fork
      send_probes(probes);
      begin
        fork
          begin
            logic [127:0] captured;
            tap_instruction(IR_BYPASS);
            tap_data(40, '1, captured);
          end
          begin
            repeat (stimulus.range(3, 20)) begin
              @(posedge tck);
            end
          end
        join_any
        disable fork;
        tap_reset_pulse(2);
        check_idcode("first tck cycle after trst_n");
      end
    join
    wait_packet(20000, "join through trst_n");

    // all three together in mid-traffic
    random_probes(rows, 300, 20, probes);
    fork
      send_probes(probes);
      begin
        logic [31:0] ignored;
        forever begin
          ring_read(8'(stimulus.range(0, 8)), REG_NODE_INFO, ignored);
        end
      end
      begin
        forever begin
          check_idcode("before the resets");
        end
      end
      wait_cycles(stimulus.range(100, 400));
    join_any
    disable fork;
    all_reset_pulse();
    scoreboard.set_config('0);
    check_idcode("after all resets");
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, "APPLY after all resets");
    for (int node = 0; node <= TOP_RING_HOP; node += 4) begin
      ring_expect(8'(node), REG_WIDTH_LOW, registers.read(node, REG_WIDTH_LOW, RING_READ_FILL), "WIDTH_LOW after all resets");
      ring_expect(8'(node), REG_WIDTH_HIGH, registers.read(node, REG_WIDTH_HIGH, RING_READ_FILL),
                  "WIDTH_HIGH after all resets");
      ring_expect(8'(node), REG_PRED_OPS, registers.read(node, REG_PRED_OPS, RING_READ_FILL), "PRED_OPS after all resets");
    end
    check_snapshot(1'b0, "after all resets");
    random_probes(rows, 60, 20, probes);
    ready_percent = 60;
    run_join(rows, probes, "zero configuration after all resets");
    configure(first);
    random_probes(rows, 80, 20, probes);
    run_probes(probes, "after all resets");
  endtask
  // ring frames against ring_rst_n

  function automatic string bytes_text(logic [7:0] bytes[$]);
    string text;
    text = "";
    foreach (bytes[index]) begin
      text = {text, index > 0 ? " " : "", $sformatf("%h", bytes[index])};
    end
    return text;
  endfunction

  // the frame as it leaves ring_out after every node has passed it on
  function automatic string returned_text(logic [7:0] frame[$]);
    logic [7:0] bytes[$];
    bytes = frame;
    for (int node = 0; node <= TOP_RING_HOP; node++) begin
      if (!bytes[0][7]) begin
        bytes[0] = bytes[0] == 8'h00 ? 8'h7f : bytes[0] - 8'h01;
      end
    end
    return bytes_text(bytes);
  endfunction

  // rows 8n + 2000, and probes 3 above an even row, which pair with it only while WIDTH_LOW is 3 to 10
  row_t width_rows[$];

  function automatic void width_probes(ref row_t probes[$]);
    config_t setting;
    setting = scoreboard.candidates[0];
    probes.delete();
    for (int index = 0; index < width_rows.size() / 2; index++) begin
      probes.push_back(make_row(width_rows[2 * index].key + 32'd3, probe_id(index), passing_attr(setting.operator0),
                                passing_attr(setting.operator1)));
    end
  endfunction

  // A frame and a ring_rst_n pulse, both timed in ring_clk falling edges from one start. The frame's first
  // byte is driven at edge first. The pin falls 0.3 periods after edge fall and stays low for hold periods.
  task automatic ring_reset_trial(input logic [7:0] frame[$], input int first, input int fall, input int hold,
                                  input bit whole_allowed, input string what);
    row_t probes[$];
    logic [31:0] value;
    logic [31:0] width_low;
    string outcome;
    string returned;
    configure(make_config(5, 0, OP_LT, OP_LT));
    value = {frame[5], frame[4], frame[3], frame[2]};

    // frame and pulse
    ring_tolerant = 1'b1;
    ring_bursts.delete();
    ring_capture = 1'b1;
    @(negedge ring_clk);
    fork
      begin
        repeat (fall) begin
          @(negedge ring_clk);
        end
        #(ring_period * 0.3);
        ring_watch = 1'b0;
        ring_rst_n = 1'b0;
        #(ring_period * hold);
        ring_rst_n = 1'b1;
        ring_reset_done();
      end
      begin
        repeat (first) begin
          @(negedge ring_clk);
        end
        foreach (frame[index]) begin
          ring_in_valid = 1'b1;
          ring_in_data = frame[index];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    join
    repeat (80) begin
      @(posedge ring_clk);
    end
    ring_capture = 1'b0;
    ring_tolerant = 1'b0;

    // dropped whole or taken whole, nothing between
    returned = "nothing";
    foreach (ring_bursts[index]) begin
      returned = index == 0 ? ring_bursts[index] : {returned, ", ", ring_bursts[index]};
    end
    ring_read(8'(TOP_RING_HOP), REG_WIDTH_LOW, width_low);
    if (ring_bursts.size() == 0 && width_low === 32'd0) begin
      outcome = "dropped whole";
    end else if (whole_allowed && ring_bursts.size() == 1 && ring_bursts[0] == returned_text(frame)
                 && width_low === value) begin
      outcome = "taken whole";
      registers.write(frame[0], frame[1][6:0], value);
    end else begin
      outcome = "partly taken";
      report_error($sformatf("cycle %0d: %s: ring_out gave %s and WIDTH_LOW reads %h, expected nothing and 0%s", cycle,
                             what, returned, width_low,
                             whole_allowed ? $sformatf(", or %s and %h", returned_text(frame), value) : ""));
    end
    $display("bench: %s: %s, ring_out %s, WIDTH_LOW %h", what, outcome, returned, width_low);

    // the other shadows, and the working copies through a join
    ring_expect(8'(TOP_RING_HOP), REG_WIDTH_HIGH, 32'd0, {what, " WIDTH_HIGH"});
    ring_expect(8'(TOP_RING_HOP), REG_PRED_OPS, 32'd0, {what, " PRED_OPS"});
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, {what, " APPLY"});
    width_probes(probes);
    run_probes(probes, {what, ", join under WIDTH_LOW 5"});
  endtask

  task automatic test_ring_reset_frames();
    logic [7:0] frame[$];
    ready_percent = 100;
    for (int index = 0; index < 16; index++) begin
      width_rows.push_back(make_row(32'(2000 + 8 * index), row_id(index), 32'd0, 32'd0));
    end
    send_rows(width_rows);

    // a direct WIDTH_LOW write with one byte past the sixth, its first byte sampled at edge k of ring_clk,
    // where edge 0 is the first rising edge after ring_rst_n rises
    frame = '{8'(TOP_RING_HOP), {1'b1, REG_WIDTH_LOW}, 8'h85, 8'h01, 8'h00, 8'h00, 8'h00};
    for (int edge_index = -4; edge_index <= 8; edge_index++) begin
      ring_reset_trial(frame, 10 + edge_index, 0, 10, 1'b1,
                       $sformatf("frame at ring edge %0d from the rise of ring_rst_n", edge_index));
    end

    // a long write padded with 0x81, with ring_rst_n falling after its first bytes
    // Its head falls into the reset, so it must be dropped whole at every length.
    for (int length = 28; length <= 35; length++) begin
      for (int head = 1; head <= 4; head++) begin
        frame = '{8'(TOP_RING_HOP), {1'b1, REG_WIDTH_LOW}, 8'h85, 8'h01, 8'h00, 8'h00};
        while (frame.size() < length) begin
          frame.push_back(8'h81);
        end
        ring_reset_trial(frame, 0, head, 8, 1'b0,
                         $sformatf("%0d-byte frame with ring_rst_n falling after byte %0d", length, head));
      end
    end
  endtask

  // resets in each cycle of the clock-crossing handshakes

  function automatic config_t other_config(config_t setting, config_t options[2]);
    return setting == options[0] ? options[1] : options[0];
  endfunction

  config_t working;

  task automatic sweep_apply_core(config_t options[2], int center, int first, int last, int step);
    for (int offset = center + first; offset <= center + last; offset += step) begin
      config_t next;
      next = options[(offset / step) % 2];
      write_shadows(next);
      fork
        request_apply();
        begin
          wait_cycles(offset);
          core_reset_pulse(16);
        end
      join
      ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 20, $sformatf("apply with rst_n at %0d", offset));
      scoreboard.set_config('0);
      scoreboard.candidates.push_back(next);
      small_join($sformatf("rst_n %0d cycles into an apply", offset));
      working = scoreboard.candidates[scoreboard.last_setting];
    end
  endtask

  task automatic sweep_apply_ring(config_t options[2], int first, int last, int step);
    for (int offset = first; offset <= last; offset += step) begin
      config_t next;
      next = other_config(working, options);
      write_shadows(next);
      fork
        begin
          int number;
          ring_send(8'(TOP_RING_HOP), 1'b1, REG_APPLY, 32'd1, RING_FRAME_BYTES, number);
        end
        begin
          repeat (offset) begin
            @(posedge ring_clk);
          end
          ring_reset_pulse(8);
        end
      join
      ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, $sformatf("APPLY after ring_rst_n at %0d", offset));
      ring_expect(8'(TOP_RING_HOP), REG_WIDTH_HIGH, 32'd0, $sformatf("WIDTH_HIGH after ring_rst_n at %0d", offset));
      scoreboard.set_config(working);
      scoreboard.candidates.push_back(next);
      small_join($sformatf("ring_rst_n %0d ring cycles into an apply", offset));
      working = scoreboard.candidates[scoreboard.last_setting];
    end
  endtask

  task automatic sweep_snapshot(bit core, int first, int last, int step);
    for (int offset = first; offset <= last; offset += step) begin
      fork
        begin
          int number;
          ring_send(RING_BROADCAST, 1'b1, REG_SNAPSHOT, 32'd1, RING_FRAME_BYTES, number);
          if (core) begin
            ring_wait(number);
          end
        end
        begin
          if (core) begin
            wait_cycles(offset);
            core_reset_pulse(16);
          end else begin
            repeat (offset) begin
              @(posedge ring_clk);
            end
            ring_reset_pulse(8);
          end
        end
      join
      if (core) begin
        wait_cycles(8);
      end
      ring_write(RING_BROADCAST, REG_SNAPSHOT, 32'd1);
      ring_poll(8'(TOP_RING_HOP), REG_SNAPSHOT, 32'd1, 20, "snapshot after a reset");
      ring_poll(8'd0, REG_SNAPSHOT, 32'd1, 20, "snapshot after a reset");
      ring_expect(8'(TOP_RING_HOP), REG_ROW_COUNT_BASE, scoreboard.model.row_count(0),
                  $sformatf("top ROW_COUNT after a reset %0d into a snapshot", offset));
      ring_expect(8'd0, REG_LANE_ROW_COUNT, scoreboard.model.row_count(0),
                  $sformatf("lane ROW_COUNT after a reset %0d into a snapshot", offset));
      if (core) begin
        scoreboard.set_config('0);
        small_join("after rst_n in a snapshot");
      end
    end
  endtask

  // kind 0 resets the core, 1 the TAP, 2 all three
  task automatic sweep_bist_start(int kind, int first, int last, int step);
    for (int offset = first; offset <= last; offset += step) begin
      bit previous;
      longint rise;
      fork
        bist_control(1'b1, previous);
        begin
          @(tap_update);
          wait_cycles(offset);
          case (kind)
            0: core_reset_pulse(16);
            1: tap_reset_pulse(2);
            default: all_reset_pulse();
          endcase
        end
      join
      rise = cycle;
      first_build_cycle = -1;
      scoreboard.lanes_cleared();
      if (kind != 1) begin
        scoreboard.set_config('0);
      end
      if (kind == 0) begin
        bist_control(1'b0, previous);
      end

      // an aborted run lets a build in at once
      small_join($sformatf("BIST start with reset %0d at %0d", kind, offset));
      if (kind != 0 && first_build_cycle - rise > 600) begin
        report_error($sformatf("cycle %0d: build taken %0d cycles after trst_n in a BIST start", cycle,
                               first_build_cycle - rise));
      end
      if (kind == 2) begin
        ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 4, "APPLY after all resets");
      end
    end
  endtask

  task automatic test_handshake_resets();
    config_t options[2];
    longint start;
    int apply_cycles;
    int span;
    bist_status_t status;
    power_up();
    options[0] = make_config(3, 9, OP_GE, OP_LE);
    options[1] = make_config(11, 0, OP_LT, OP_GT);
    ready_percent = 100;

    // how long an apply frame takes to come back
    write_shadows(options[0]);
    start = cycle;
    request_apply();
    apply_cycles = int'(cycle - start);
    ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 20, "first apply");
    scoreboard.set_config(options[0]);
    working = options[0];
    small_join("first configuration");
    $display("bench: apply frame returns after %0d cycles", apply_cycles);

    // every seed covers every offset, and meets the clocks at its own phases
    span = apply_cycles / 5;
    sweep_apply_core(options, apply_cycles, -30, 30, 1);
    ring_stretch = 0.37 * clk_period;
    sweep_apply_ring(options, 0, span + 12, 1);
    tck_stretch = 0.61 * clk_period;
    small_join("build for the snapshots");
    sweep_snapshot(1'b0, 0, span + 10, 1);
    sweep_snapshot(1'b1, apply_cycles - 40, apply_cycles + 30, 1);
    sweep_bist_start(0, 4, 30, 1);
    sweep_bist_start(1, 4, 30, 1);
    sweep_bist_start(2, 9, 19, 1);
    configure(working);
    bist_read(status);
    if (status[STATUS_BUSY] !== 1'b0) begin
      report_error($sformatf("cycle %0d: BIST busy at the end of the sweeps", cycle));
    end
  endtask
  // configuration and ring registers

  task automatic test_config();
    row_t rows[$];
    row_t probes[$];
    config_t first;
    config_t second;
    config_t third;
    int number;
    int position;
    int first_read;
    logic [31:0] previous_key;
    logic [31:0] kept_probes[LANES];
    logic [31:0] kept_pairs[LANES];
    logic [31:0] kept_top_probes;
    logic [31:0] kept_top_pairs;
    power_up();

    // counters, row counts and status before any build
    check_snapshot(1'b0, "after reset");

    // identity and reset values of every node
    for (int node = 0; node <= TOP_RING_HOP; node++) begin
      ring_expect(8'(node), REG_NODE_INFO, node == TOP_RING_HOP ? TOP_NODE_INFO : LANE_NODE_INFO, "NODE_INFO");
    end
    check_shadows('0, "after reset");
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, "APPLY after reset");

    // frames that no node takes come back unchanged
    ring_expect(8'(TOP_RING_HOP + 1), REG_NODE_INFO, 32'h5a5a_a5a5, "hop count past the top");
    ring_expect(8'(TOP_RING_HOP), 7'h09, 32'h5a5a_a5a5, "top address without a register");
    ring_expect(8'd2, 7'h08, 32'h5a5a_a5a5, "lane address without a register");
    ring_expect(RING_BROADCAST, REG_NODE_INFO, 32'h5a5a_a5a5, "broadcast read");

    // a frame cut short writes nothing, bytes past the sixth are ignored
    ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_LOW, 32'h0000_1234, 5, number);
    repeat (60) begin
      @(posedge ring_clk);
    end
    ring_expect(8'(TOP_RING_HOP), REG_WIDTH_LOW, 32'd0, "after a frame cut short");
    ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_HIGH, 32'h0000_0077, 8, number);
    ring_wait(number);
    ring_expect(8'(TOP_RING_HOP), REG_WIDTH_HIGH, 32'h0000_0077, "after a frame with two extra bytes");

    // a write with a hop count reaches one node only, and a lane has no shadow to take it
    ring_write(8'd2, REG_WIDTH_LOW, 32'h0000_0031);
    ring_write(8'(TOP_RING_HOP + 1), REG_WIDTH_LOW, 32'h0000_0032);
    ring_write(8'(TOP_RING_HOP), REG_PRED_OPS, 32'h0000_000b);
    check_shadows(make_config(0, 32'h0000_0077, OP_GE, OP_GT), "writes with a hop count");
    first = make_config(4, 12, OP_GE, OP_LT);
    configure(first);
    check_shadows(first, "broadcast");

    // widths and operators changed twice by an apply while probes flow
    sorted_rows(2600, 32'd7, 5, 25, rows);
    straddle_boundaries(rows);
    position = stimulus.range(300, 2500);
    rows.insert(position, make_row(rows[position - 1].key - 32'd1, 32'hffff_0001, 0, 0));
    random_probes(rows, 900, 24, probes);
    second = make_config(0, 30, OP_LE, OP_GE);
    third = make_config(17, 2, OP_GT, OP_LE);
    ready_percent = 85;
    probe_gap = 60;
    send_rows(rows);
    fork
      send_probes(probes);
      begin
        wait_cycles(200);
        write_shadows(second);
        scoreboard.candidates.push_back(second);
        scoreboard.switch_allowed = 1'b1;
        request_apply();
        ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "apply during probes");
        wait_cycles(200);
        write_shadows(third);
        scoreboard.candidates.push_back(third);
        request_apply();
        ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "second apply during probes");
      end
    join
    wait_packet(40000, "configuration changed during probes");
    for (int setting = 0; setting < 3; setting++) begin
      if (!scoreboard.setting_use.exists(setting)) begin
        report_error($sformatf("no probe was matched under configuration %0d of the apply test", setting));
      end
    end
    $display("bench: probes under the three configurations: %p", scoreboard.setting_use);
    scoreboard.set_config(third);
    check_shadows(third, "after the applies");
    probe_gap = 10;
    ready_percent = 70;
    random_probes(rows, 150, 24, probes);
    run_probes(probes, "third configuration");

    // snapshots of counters, row counts, first keys and status
    check_snapshot(1'b0, "partly filled build");
    previous_key = scoreboard.model.first_key(0);

    // reads during a snapshot return the old one or the new one, never a mix
    rows.delete();
    rows.push_back(make_row(32'h5566_7788, 32'h0000_0100, 0, 0));
    rows.push_back(make_row(32'h5566_7789, 32'h0000_0101, 0, 0));
    probes.delete();
    probes.push_back(make_row(32'h5566_7788, probe_id(0), 0, 0));
    run_join(rows, probes, "build for a snapshot race");
    ring_send(RING_BROADCAST, 1'b1, REG_SNAPSHOT, 32'd1, RING_FRAME_BYTES, number);
    first_read = ring_sent;
    for (int index = 0; index < 6; index++) begin
      ring_send(8'(TOP_RING_HOP), 1'b0, REG_FIRST_KEY_BASE, 32'd0, RING_FRAME_BYTES, number);
    end
    ring_wait(number);
    for (int index = first_read; index <= number; index++) begin
      if (ring_results[index] !== 32'h5566_7788 && ring_results[index] !== previous_key) begin
        report_error($sformatf("cycle %0d: FIRST_KEY read during a snapshot gave %h, neither %h nor 55667788", cycle,
                               ring_results[index], previous_key));
      end
    end

    // a full build and more, for overflow and full lanes
    configure(make_config(2, 2, OP_LE, OP_GE));
    sorted_rows(ENGINE_ROWS + 5, 32'd100, 3, 20, rows);
    build_gap = 0;
    random_probes(rows, 100, 10, probes);
    run_join(rows, probes, "full build");
    check_snapshot(1'b0, "full build");

    // a read of SNAPSHOT, direct or broadcast, leaves the last snapshot in place
    for (int lane = 0; lane < LANES; lane++) begin
      kept_probes[lane] = scoreboard.lane_probes[lane];
      kept_pairs[lane] = scoreboard.lane_pairs[lane];
    end
    kept_top_probes = scoreboard.probes_accepted;
    kept_top_pairs = scoreboard.pairs_transferred;
    probes.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      probes.push_back(lane_probe(lane, lane));
    end
    run_probes(probes, "one probe in every lane after a snapshot");
    for (int node = 0; node <= TOP_RING_HOP; node++) begin
      ring_expect(8'(node), REG_SNAPSHOT, 32'd1, "SNAPSHOT read after traffic");
    end
    ring_expect(RING_BROADCAST, REG_SNAPSHOT, RING_READ_FILL, "broadcast read of SNAPSHOT");
    repeat (40) begin
      @(posedge ring_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (scoreboard.lane_probes[lane] == kept_probes[lane] || scoreboard.lane_pairs[lane] == kept_pairs[lane]) begin
        report_error($sformatf("lane %0d took no probe or sent no pair between the snapshot and the reads", lane));
      end
      ring_expect(8'(lane), REG_LANE_PROBE_COUNT, kept_probes[lane],
                  $sformatf("lane PROBE_COUNT %0d after reads of SNAPSHOT", lane));
      ring_expect(8'(lane), REG_LANE_PAIR_COUNT, kept_pairs[lane],
                  $sformatf("lane PAIR_COUNT %0d after reads of SNAPSHOT", lane));
    end
    ring_expect(8'(TOP_RING_HOP), REG_PROBE_COUNT, kept_top_probes, "top PROBE_COUNT after reads of SNAPSHOT");
    ring_expect(8'(TOP_RING_HOP), REG_PAIR_COUNT, kept_top_pairs, "top PAIR_COUNT after reads of SNAPSHOT");
    check_snapshot(1'b0, "write of SNAPSHOT after the reads");
  endtask

  // TAP and memory BIST

  task automatic bist_start(output longint update_cycle);
    bit previous;
    fork
      bist_control(1'b1, previous);
      begin
        @(tap_update);
        update_cycle = cycle;
      end
    join
    if (previous !== 1'b0) begin
      report_error($sformatf("cycle %0d: MBIST_CONTROL captured %0d before a start", cycle, previous));
    end
  endtask

  task automatic bist_stop();
    bit previous;
    bist_control(1'b0, previous);
    if (previous !== 1'b1) begin
      report_error($sformatf("cycle %0d: MBIST_CONTROL captured %0d while started", cycle, previous));
    end
  endtask

  // a build offered during a run waits for its end
  task automatic bist_run(logic [LANES*LANE_MACROS-1:0] fails, string what);
    longint update_cycle;
    bist_status_t status;
    row_t rows[$];
    row_t probes[$];
    bist_start(update_cycle);
    wait_cycles(30);
    scoreboard.lanes_cleared();
    first_build_cycle = -1;
    sorted_rows(stimulus.range(200, 1500), 32'(stimulus.range(0, 100)), 5, 25, rows);
    random_probes(rows, 40, 16, probes);
    fork
      send_rows(rows);
      send_probes(probes);
      bist_wait(12000, status);
    join
    if (first_build_cycle - update_cycle < 2000) begin
      report_error($sformatf("cycle %0d: %s: build taken %0d cycles after the BIST start", cycle, what,
                             first_build_cycle - update_cycle));
    end
    expect_bist(status, 1'b1, 1'b0, fails, what);
    bist_stop();
    bist_read(status);
    expect_bist(status, 1'b1, 1'b0, fails, {what, ", start cleared after done"});
    wait_packet(20000, {what, ": probes after the run"});
  endtask

  function automatic logic [LANES*LANE_MACROS-1:0] lane_fails(int lane, int first, int last);
    logic [LANES*LANE_MACROS-1:0] fails;
    fails = '0;
    for (int macro = first; macro <= last; macro++) begin
      fails[lane * LANE_MACROS + macro] = 1'b1;
    end
    return fails;
  endfunction

  // macros of a lane in the order of its fail bits
  function automatic string macro_module(int macro);
    case (macro)
      0, 1: return "fakeregfile_64x64";
      2, 3: return "fakeram7_256x32";
      8, 9: return "fakeregfile_128x64";
      default: return "fakeram_256x128";
    endcase
  endfunction

  function automatic int macro_width(int macro);
    case (macro)
      0, 1, 8, 9: return 64;
      2, 3: return 32;
      default: return 128;
    endcase
  endfunction

  function automatic int macro_depth(int macro);
    case (macro)
      0, 1: return 64;
      8, 9: return 128;
      default: return 256;
    endcase
  endfunction

  function automatic string macro_path(int lane, int macro);
    string part;
    case (macro)
      0: part = "u_queue*u_low";
      1: part = "u_queue*u_high";
      2, 3: part = $sformatf("g_engine[%0d]*u_fence", macro - 2);
      8, 9: part = $sformatf("g_fifo[%0d]*u_fifo", macro - 8);
      default: part = $sformatf("g_bank[%0d]*u_bank", macro - 4);
    endcase
    return $sformatf("u_lane_%0d.*%s*u_macro", lane, part);
  endfunction

  function automatic void add_fault(int lane, int macro, bje_macro_fault_pkg::fault_kind_t kind, int word,
                                    int bit_index, bit value, int aggressor = -1, int delay = 0);
    bje_macro_fault_pkg::add(macro_module(macro), macro_path(lane, macro), kind, word, bit_index, value, aggressor,
                             delay);
  endfunction

  // one stuck read bit in every macro of a type in one lane
  function automatic void lane_stuck_fault(string module_name, int lane, int bit_index, bit value);
    bje_macro_fault_pkg::clear();
    bje_macro_fault_pkg::add(module_name, $sformatf("u_lane_%0d.", lane), bje_macro_fault_pkg::FAULT_STUCK, -1,
                             bit_index, value);
  endfunction

  // a run without traffic, for faults that would also corrupt joins
  task automatic bist_quiet_run(logic [LANES*LANE_MACROS-1:0] fails, string what);
    longint update_cycle;
    bist_status_t status;
    bist_start(update_cycle);
    wait_cycles(30);
    scoreboard.lanes_cleared();
    bist_wait(12000, status);
    expect_bist(status, 1'b1, 1'b0, fails, what);
    bist_stop();
    bje_macro_fault_pkg::clear();
  endtask

  task automatic test_bist();
    logic [127:0] captured;
    longint update_cycle;
    bist_status_t status;
    logic [LANES*LANE_MACROS-1:0] fails;
    row_t rows[$];
    row_t probes[$];
    power_up();
    configure(make_config(6, 6, OP_GE, OP_GE));

    // identification, bypass, and the reset by tms
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_data(16, 128'h0000_b5a3, captured);
    if (captured[15:0] !== 16'h6b46) begin
      report_error($sformatf("cycle %0d: BYPASS shifted out %h, expected 6b46", cycle, captured[15:0]));
    end
    tap_instruction(4'b0101);
    tap_data(8, 128'h0000_00c6, captured);
    if (captured[7:0] !== 8'h8c) begin
      report_error($sformatf("cycle %0d: unused code shifted out %h, expected 8c as BYPASS", cycle, captured[7:0]));
    end
    tap_instruction(IR_IDCODE);
    check_idcode("IDCODE instruction");
    tap_instruction(IR_MBIST_STATUS);
    tap_logic_reset();
    check_idcode("after five tms cycles high");

    // scans that rest in Pause, and an instruction update straight from Capture
    tap_paused_scan(1'b0, 32, 13, '0, captured);
    if (captured[31:0] !== IDCODE) begin
      report_error($sformatf("cycle %0d: IDCODE with a pause read %h", cycle, captured[31:0]));
    end
    tap_paused_scan(1'b1, TAP_IR_BITS, 2, 128'(IR_BYPASS), captured);
    if (captured[3:0] !== 4'b0001) begin
      report_error($sformatf("cycle %0d: instruction register with a pause captured %b", cycle, captured[3:0]));
    end
    tap_paused_scan(1'b0, 8, 8, 128'h0000_005a, captured);
    if (captured[7:0] !== 8'hb4) begin
      report_error($sformatf("cycle %0d: BYPASS with a pause at the end shifted out %h, expected b4", cycle, captured[7:0]));
    end
    tap_paused_scan(1'b0, 0, 0, '0, captured);
    tap_paused_scan(1'b1, 0, 0, '0, captured);
    check_idcode("instruction updated from Capture-IR");
    tap_paused_scan(1'b1, TAP_IR_BITS, TAP_IR_BITS, 128'(IR_IDCODE), captured);
    check_idcode("instruction loaded with a pause at the end");
    bist_read(status);
    expect_bist(status, 1'b0, 1'b0, '0, "after reset");

    // a passing run after a join
    ready_percent = 80;
    sorted_rows(1800, 32'd20, 5, 25, rows);
    random_probes(rows, 100, 16, probes);
    run_join(rows, probes, "join before BIST");
    bist_run('0, "passing run");

    // clearing start during a run aborts it
    bist_start(update_cycle);
    wait_cycles(600);
    bist_stop();
    scoreboard.lanes_cleared();
    bist_wait(4000, status);
    if (status[STATUS_ABORTED] !== 1'b1 || status[STATUS_DONE] !== 1'b0) begin
      report_error($sformatf("cycle %0d: start cleared in a run: status %h, expected aborted", cycle, status));
    end
    sorted_rows(700, 32'd5, 5, 25, rows);
    random_probes(rows, 60, 16, probes);
    run_join(rows, probes, "join after an aborted run");

    // a start withdrawn while it waits for the result packet starts no run
    random_probes(rows, 60, 16, probes);
    ready_percent = 0;
    send_probes(probes);
    bist_start(update_cycle);
    wait_cycles(200);
    bist_stop();
    ready_percent = 100;
    wait_packet(20000, "join ahead of a withdrawn start");
    first_build_cycle = -1;
    sorted_rows(300, 32'd9, 5, 25, rows);
    random_probes(rows, 40, 16, probes);
    run_join(rows, probes, "join after a withdrawn start");
    if (first_build_cycle - scoreboard.last_result_cycle > 1000) begin
      report_error($sformatf("cycle %0d: build waited %0d cycles after a withdrawn BIST start", cycle,
                             first_build_cycle - scoreboard.last_result_cycle));
    end
    bist_read(status);
    if (status[STATUS_ABORTED] !== 1'b1 || status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0) begin
      report_error($sformatf("cycle %0d: a withdrawn start changed the status to %h", cycle, status));
    end

    // a start during a build packet runs after the last row has been filled, and the build is then gone
    build_gap = 0;
    sorted_rows(1500, 32'd40, 5, 25, rows);
    fork
      send_rows(rows);
      begin
        wait_cycles(200);
        bist_start(update_cycle);
      end
    join
    bist_wait(12000, status);
    scoreboard.lanes_cleared();
    expect_bist(status, 1'b1, 1'b0, '0, "run after a build packet");
    bist_stop();
    check_snapshot(1'b0, "after a run that waited for a build packet");

    // probes offered after it wait for the next build
    random_probes(rows, 40, 16, probes);
    fork
      send_probes(probes);
      begin
        wait_cycles(300);
        if (scoreboard.packet_open) begin
          report_error($sformatf("cycle %0d: probe accepted after a BIST run without a new build", cycle));
        end
        send_rows(rows);
      end
    join
    wait_packet(20000, "probes offered before the build after a run");

    // stuck read bits in lanes that the joins around the runs leave empty
    lane_stuck_fault("fakeram7_256x32", 3, 5, 1'b1);
    bist_run(lane_fails(3, 2, 3), "fence fault in lane 3");
    lane_stuck_fault("fakeregfile_128x64", 7, 63, 1'b0);
    bist_run(lane_fails(7, 8, 9), "result FIFO fault in lane 7");
    lane_stuck_fault("fakeram_256x128", 0, 100, 1'b0);
    bist_run(lane_fails(0, 4, 7), "bank fault in lane 0");
    lane_stuck_fault("fakeregfile_64x64", 5, 0, 1'b0);
    bist_run(lane_fails(5, 0, 1), "probe queue fault in lane 5");

    // stuck read bits in every lane, each macro failing in one run and passing in the other
    for (int half = 0; half < 2; half++) begin
      fails = '0;
      bje_macro_fault_pkg::clear();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int macro = 0; macro < LANE_MACROS; macro++) begin
          if ((lane + macro) % 2 == half) begin
            add_fault(lane, macro, bje_macro_fault_pkg::FAULT_STUCK, -1,
                      half == 0 ? macro_width(macro) - 1 - lane % 3 : lane % 3, 1'((lane / 2 + macro + half) % 2));
            fails[lane * LANE_MACROS + macro] = 1'b1;
          end
        end
      end
      bist_quiet_run(fails, half == 0 ? "stuck high bits" : "stuck low bits");
      if (half == 0) begin
        check_snapshot(1'b0, "after BIST");
      end
    end

    // faults tied to one word, to an address sequence or to time
    // A march that visits the words in another order, at other times or more often gives other fail bits.
    // March C- never sees a disturbing read, because a write or the end of the test follows every read it checks.
    for (int variant = 0; variant < 2; variant++) begin
      fails = '0;
      bje_macro_fault_pkg::clear();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int macro = 0; macro < LANE_MACROS; macro++) begin
          bit first_kind;
          int word;
          int bit_index;
          first_kind = (macro inside {0, 1, 2, 3}) == (variant == 0);
          word = (lane * 37 + macro * 11) % macro_depth(macro);
          bit_index = (lane * 13 + macro * 5) % macro_width(macro);
          if (macro inside {0, 1, 8, 9} && first_kind) begin
            add_fault(lane, macro, bje_macro_fault_pkg::FAULT_READ_DISTURB, word, bit_index, 1'b0);
          end else if (macro inside {0, 1, 8, 9}) begin
            add_fault(lane, macro, bje_macro_fault_pkg::FAULT_SLOW_WRITE, 0, 0, 1'b0, -1, 4);
            fails[lane * LANE_MACROS + macro] = 1'b1;
          end else if (first_kind) begin
            add_fault(lane, macro, bje_macro_fault_pkg::FAULT_TRANSITION, 2, bit_index, 1'b0, 1);
            fails[lane * LANE_MACROS + macro] = 1'b1;
          end else begin
            add_fault(lane, macro, bje_macro_fault_pkg::FAULT_WORD_STUCK, word, bit_index, 1'(lane % 2));
            fails[lane * LANE_MACROS + macro] = 1'b1;
          end
        end
      end
      bist_quiet_run(fails, variant == 0 ? "disturbing queue reads, slow FIFO writes, fence transitions"
                                         : "slow queue writes, disturbing FIFO reads, bank transitions");
    end
    bist_run('0, "passing run after the faults");
  endtask

  // cases from the plan review

  task automatic test_review();
    row_t rows[$];
    row_t probes[$];
    row_t one[$];
    config_t wide;
    config_t narrow;
    longint update_cycle;
    bist_status_t status;
    int checks[LANES];
    power_up();
    wide = make_config(0, 60, OP_GE, OP_GE);
    narrow = make_config(8, 20, OP_LE, OP_GE);
    configure(wide);
    ready_percent = 100;

    // full build of distinct keys, four rows in each band
    for (int index = 0; index < ENGINE_ROWS; index++) begin
      rows.push_back(make_row(32'(16 * index + 3), row_id(index), stimulus.range(0, 15), stimulus.range(0, 15)));
    end
    send_rows(rows);

    // band low end on a group's first key, so that the first streamed group holds no match
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        checks[lane] = scoreboard.latency_checks[lane];
        one.delete();
        one.push_back(group_edge_probe(lane, stimulus.range(1, 250), 0));
        run_probes(one, $sformatf("group edge probe in lane %0d", lane));
        if ((round == 0 || lane inside {0, 3, 7}) && scoreboard.latency_checks[lane] == checks[lane]) begin
          report_error($sformatf("group edge probe in lane %0d was not checked for latency", lane));
        end
      end
    end

    // last probe without a match, as a packet of its own and behind matching probes
    one.delete();
    one.push_back(make_row(32'd5, probe_id(0), 32'hffff_ffff, 32'hffff_ffff));
    run_probes(one, "single probe without a match");
    one.delete();
    one.push_back(make_row(32'hffff_fff0, probe_id(0), 32'd0, 32'd0));
    run_probes(one, "single probe above every key");
    probes.delete();
    for (int index = 0; index < 30; index++) begin
      probes.push_back(group_edge_probe(stimulus.range(0, 7), stimulus.range(1, 250), index));
    end
    probes.push_back(make_row(rows[4000].key + 32'd1, probe_id(30), 32'hffff_ffff, 32'd0));
    run_probes(probes, "last probe without a match");

    // last probe in an idle lane behind a busy one, with the result port held
    probes.delete();
    for (int index = 0; index < 40; index++) begin
      probes.push_back(group_edge_probe(2, stimulus.range(1, 250), index));
    end
    probes.push_back(group_edge_probe(6, 100, 40));
    ready_percent = 0;
    fork
      send_probes(probes);
      wait_cycles(400);
    join
    ready_percent = 100;
    wait_packet(20000, "last probe in an idle lane");

    // last probe across two lanes
    probes.delete();
    for (int index = 0; index < 12; index++) begin
      probes.push_back(group_edge_probe(stimulus.range(0, 7), stimulus.range(1, 250), index));
    end
    probes.push_back(make_row(scoreboard.model.first_key(5) - 32'd20, probe_id(12), 32'd0, 32'd0));
    ready_percent = 50;
    run_probes(probes, "last probe across two lanes");
    ready_percent = 100;

    // the strict operators in every lane
    configure(make_config(20, 40, OP_GT, OP_LT));
    random_probes(rows, 80, 40, probes);
    run_probes(probes, "operators > and <");
    configure(make_config(40, 20, OP_LT, OP_GT));
    random_probes(rows, 80, 40, probes);
    run_probes(probes, "operators < and >");

    // a shorter build on the same keys leaves stale rows past every count
    rows.delete();
    for (int index = 0; index < 4002; index++) begin
      rows.push_back(make_row(32'(16 * index + 3), row_id(index), stimulus.range(0, 15), stimulus.range(0, 15)));
    end
    probes.delete();
    for (int index = 0; index < 40; index++) begin
      probes.push_back(make_row(32'(63900 + stimulus.range(0, 200)), probe_id(index), stimulus.range(0, 15),
                                stimulus.range(0, 15)));
    end
    probes.push_back(make_row(32'd65600, probe_id(40), 32'd0, 32'd0));
    configure(make_config(30, 60, OP_GE, OP_LE));
    run_join(rows, probes, "shorter build after a full one");

    // widths changed through the ring while probes flow
    random_probes(rows, 300, 40, probes);
    probe_gap = 40;
    fork
      send_probes(probes);
      begin
        wait_cycles(300);
        write_shadows(wide);
        scoreboard.candidates.push_back(wide);
        scoreboard.switch_allowed = 1'b1;
        request_apply();
        ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "apply during probes");
      end
    join
    wait_packet(20000, "widths changed during probes");
    scoreboard.set_config(wide);
    probe_gap = 0;

    // a build offered while probes are queued waits for the result packet
    random_probes(rows, 60, 40, probes);
    ready_percent = 0;
    send_probes(probes);
    fork
      send_rows(rows);
      begin
        wait_cycles(300);
        ready_percent = 100;
      end
    join
    random_probes(rows, 40, 40, probes);
    run_probes(probes, "after a build that waited");

    // more probes for one lane than its queue holds, with the result port held
    probes.delete();
    for (int index = 0; index < 150; index++) begin
      probes.push_back(group_edge_probe(4, stimulus.range(1, 250), index));
    end
    ready_percent = 0;
    fork
      send_probes(probes);
      begin
        wait_cycles(1500);
        ready_percent = 100;
      end
    join
    wait_packet(20000, "probes past the queue depth");

    // apply, BIST start and a first build row all waiting: the apply goes first, then BIST, then the build
    random_probes(rows, 60, 40, probes);
    ready_percent = 0;
    send_probes(probes);
    write_shadows(narrow);
    request_apply();
    bist_start(update_cycle);
    scoreboard.bist_requested();
    first_build_cycle = -1;
    fork
      send_rows(rows);
      begin
        wait_cycles(500);
        ready_percent = 100;
      end
    join
    if (first_build_cycle - scoreboard.last_result_cycle < 2000) begin
      report_error($sformatf("cycle %0d: build taken %0d cycles after the result packet, ahead of the waiting BIST run",
                             cycle, first_build_cycle - scoreboard.last_result_cycle));
    end
    ring_expect(8'(TOP_RING_HOP), REG_APPLY, 32'd0, "APPLY after the waiting requests");
    scoreboard.set_config(narrow);
    bist_wait(12000, status);
    expect_bist(status, 1'b1, 1'b0, '0, "run between an apply and a build");
    bist_stop();
    random_probes(rows, 60, 40, probes);
    run_probes(probes, "after the waiting requests");

    // trst_n in mid-run aborts it; a new build and probes must then be exact
    bist_start(update_cycle);
    wait_cycles(1000);
    tap_reset_pulse(2);
    scoreboard.lanes_cleared();
    bist_read(status);
    if (status[STATUS_ABORTED] !== 1'b1 || status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0) begin
      report_error($sformatf("cycle %0d: trst_n in a run: status %h, expected aborted", cycle, status));
    end
    random_probes(rows, 80, 40, probes);
    run_join(rows, probes, "join after trst_n in BIST");

    // BIST requested under result backpressure waits for the end of the result packet, so the
    // aborted status of the last run stays
    random_probes(rows, 60, 40, probes);
    ready_percent = 0;
    send_probes(probes);
    bist_start(update_cycle);
    scoreboard.bist_requested();
    wait_cycles(3000);
    bist_read(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0 || status[STATUS_ABORTED] !== 1'b1) begin
      report_error($sformatf("cycle %0d: BIST began under result backpressure, status %h", cycle, status));
    end
    ready_percent = 100;
    wait_packet(20000, "join ahead of BIST");
    bist_wait(12000, status);
    expect_bist(status, 1'b1, 1'b0, '0, "run after the result packet");
    bist_stop();

    random_probes(rows, 80, 40, probes);
    run_join(rows, probes, "join after BIST");

    for (int lane = 0; lane < LANES; lane++) begin
      if (scoreboard.latency_checks[lane] == 0) begin
        report_error($sformatf("no probe of lane %0d was checked for latency", lane));
      end
    end
  endtask

  // cases from the second plan review

  // rows 16n + 3 whose attribute 0 is n, so that a probe's attribute 0 selects the rows from n upwards
  function automatic void indexed_rows(int count, ref row_t rows[$]);
    rows.delete();
    for (int index = 0; index < count; index++) begin
      rows.push_back(make_row(32'(16 * index + 3), row_id(index), 32'(index), 32'd0));
    end
  endfunction

  // under make_config(0, 16 * span + 0..15, OP_GE, OP_GE) the band runs from row first to row first + span
  function automatic row_t indexed_probe(int first, int match, int index);
    return make_row(32'(16 * first + 3), probe_id(index), 32'(match), 32'd0);
  endfunction

  // a probe whose only matches lie in the last group that it streams
  function automatic row_t last_group_probe(int span, int index);
    int first;
    int last;
    int match;
    first = stimulus.range(0, ENGINE_ROWS - 1 - span);
    last = first + span;
    match = last - last % GROUP_ROWS;
    if (match < first) begin
      match = first;
    end
    return indexed_probe(first, stimulus.range(match, last), index);
  endfunction

  // a build offered in a pause of a probe packet waits for its result packet
  task automatic case_open_join();
    row_t current[$];
    row_t next[$];
    row_t probes[$];
    row_t head[$];
    row_t tail[$];
    int delays[10] = '{0, 1, 2, 3, 4, 6, 9, 14, 40, 150};
    longint update_cycle;
    bist_status_t status;
    configure(make_config(3, 25, OP_GE, OP_LE));
    build_gap = 0;
    probe_gap = 0;
    sorted_rows(stimulus.range(200, 1300), 32'd500, 6, 20, current);
    send_rows(current);
    foreach (delays[step]) begin
      sorted_rows(stimulus.range(200, 1300), 32'(stimulus.range(400, 600)), 6, 20, next);
      random_probes(current, 11, 12, probes);
      head = probes[0:9];
      tail = probes[10:10];
      ready_percent = step % 3 == 2 ? 40 : 100;
      first_build_cycle = -1;
      scoreboard.step_name = $sformatf("build offered %0d cycles into a probe pause", delays[step]);
      send_probes(head, 1'b0);
      fork
        begin
          wait_cycles(250);
          send_probes(tail);
        end
        begin
          wait_cycles(delays[step]);
          send_rows(next);
        end
      join
      if (first_build_cycle <= scoreboard.last_result_cycle) begin
        report_error($sformatf("cycle %0d: build row offered %0d cycles into a probe pause taken at cycle %0d, before the result packet ended at %0d",
                               cycle, delays[step], first_build_cycle, scoreboard.last_result_cycle));
      end
      current = next;
    end

    // a build and probes offered together after a build packet: the build wins and the probes join it
    ready_percent = 100;
    sorted_rows(stimulus.range(200, 1300), 32'd700, 6, 20, next);
    random_probes(next, 20, 12, probes);
    first_build_cycle = -1;
    fork
      send_rows(next);
      send_probes(probes);
    join
    if (scoreboard.packet_open && scoreboard.packet_start < first_build_cycle) begin
      report_error($sformatf("cycle %0d: probe packet opened at cycle %0d, ahead of the build offered with it at %0d", cycle,
                             scoreboard.packet_start, first_build_cycle));
    end
    wait_packet(20000, "probes offered with the next build");

    // BIST requested in a pause of a build packet waits for its last row, then clears the whole build
    sorted_rows(1200, 32'd800, 6, 20, next);
    head = next[0:599];
    tail = next[600:$];
    send_rows(head, 1'b0);
    bist_start(update_cycle);
    wait_cycles(300);
    bist_read(status);
    if (status[STATUS_BUSY] !== 1'b0) begin
      report_error($sformatf("cycle %0d: BIST started in a pause of a build packet, status %h", cycle, status));
    end
    send_rows(tail);
    sorted_rows(stimulus.range(200, 1300), 32'd900, 6, 20, current);
    random_probes(current, 30, 12, probes);
    fork
      send_probes(probes);
      begin
        bist_wait(12000, status);
        expect_bist(status, 1'b1, 1'b0, '0, "run requested inside a build packet");
        bist_stop();
        if (scoreboard.packet_open) begin
          report_error($sformatf("cycle %0d: probe accepted on a build that BIST cleared", cycle));
        end
        scoreboard.lanes_cleared();
        take_snapshot();
        ring_expect(8'(TOP_RING_HOP), REG_STATUS, {27'd0, 1'b0, 1'b1, 1'b0, scoreboard.model.overflow,
                                                   scoreboard.model.unsorted}, "STATUS after BIST behind a build");
        ring_expect(8'(TOP_RING_HOP), REG_ROW_COUNT_BASE, 32'd0, "lane 0 ROW_COUNT after BIST behind a build");
        ring_expect(8'd0, REG_LANE_ROW_COUNT, 32'd0, "lane 0 ROW_COUNT after BIST behind a build");
        send_rows(current);
      end
    join
    wait_packet(20000, "probes after BIST behind a build");
  endtask

  // a lane's done must not overtake a pair from its last streamed group
  task automatic case_done_order();
    row_t probes[$];
    int spans[2] = '{30, 9};
    foreach (spans[round]) begin
      configure(make_config(0, 32'(16 * spans[round] + stimulus.range(0, 15)), OP_GE, OP_GE));
      for (int packet = 0; packet < 24; packet++) begin
        string what;
        int count;
        what = $sformatf("last match in the last group, span %0d, packet %0d", spans[round], packet);
        count = stimulus.range(0, 6);
        probes.delete();
        for (int index = 0; index < count; index++) begin
          int first;
          first = stimulus.range(0, ENGINE_ROWS - 1 - spans[round]);
          probes.push_back(indexed_probe(first, stimulus.percent(50) ? first : first + stimulus.range(0, spans[round]),
                                         index));
        end
        probes.push_back(last_group_probe(spans[round], count));
        case (stimulus.range(0, 2))
          0: begin
            ready_percent = 30;
            run_probes(probes, what);
          end
          1: begin
            ready_percent = 0;
            send_probes(probes);
            wait_cycles(stimulus.range(0, 60));
            ready_percent = 100;
            wait_packet(20000, what);
          end
          default: begin
            ready_percent = 100;
            fork
              send_probes(probes);
              begin
                wait_cycles(stimulus.range(count + 15, count + 40));
                ready_percent = 0;
                wait_cycles(stimulus.range(1, 30));
                ready_percent = 60;
              end
            join
            wait_packet(20000, what);
          end
        endcase
      end
    end
    ready_percent = 100;
  endtask

  // probes that tell apart the widths of race_config, in every lane and across every lane boundary
  function automatic void race_probes(ref row_t probes[$]);
    probes.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      probes.push_back(indexed_probe(lane * LANE_ROWS + stimulus.range(20, LANE_ROWS - 40), 0, probes.size()));
      if (lane < LANES - 1) begin
        probes.push_back(indexed_probe((lane + 1) * LANE_ROWS - 16, 0, probes.size()));
      end
      if (lane > 0) begin
        probes.push_back(indexed_probe(lane * LANE_ROWS, 0, probes.size()));
      end
    end
  endfunction

  // one bit pattern apart: 0x0ff against 0x100 for the high width, 0 against 16 for the low one
  function automatic config_t race_config(bit wide);
    return wide ? make_config(32'h0000_0010, 32'h0000_0100, OP_GE, OP_GE) : make_config(32'd0, 32'h0000_00ff, OP_GE, OP_GE);
  endfunction

  // a value of one shadow that race_probes tell apart from the same shadow of setting
  function automatic logic [31:0] race_value(config_t setting, logic [6:0] address);
    case (address)
      REG_WIDTH_LOW: return setting.width_low ^ 32'h0000_0010;
      REG_WIDTH_HIGH: return setting.width_high ^ 32'h0000_01ff;
      default: return {28'd0, setting.operator1, 2'(OP_LE)};
    endcase
  endfunction

  // shadow writes and the apply that follows them, against the core's load
  task automatic case_apply_race();
    row_t probes[$];
    config_t next;
    logic [6:0] address;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] shadow;
    int number;
    int dropped;
    int late;
    int previous;

    // the apply right behind its writes, with the engine idle
    ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      next = race_config(round % 2 == 0);
      ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_LOW, next.width_low, RING_FRAME_BYTES, number);
      ring_send(RING_BROADCAST, 1'b1, REG_WIDTH_HIGH, next.width_high, RING_FRAME_BYTES, number);
      ring_send(RING_BROADCAST, 1'b1, REG_PRED_OPS, pred_ops_word(next), RING_FRAME_BYTES, number);
      ring_send(8'(TOP_RING_HOP), 1'b1, REG_APPLY, 32'd1, RING_FRAME_BYTES, number);
      ring_wait(number);
      ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "apply right behind its writes");
      scoreboard.set_config(next);
      race_probes(probes);
      run_probes(probes, $sformatf("apply right behind its writes, round %0d", round));
    end

    // one shadow written while the apply waits for the result packet, at a swept point of the drain
    // The result port opens 80 cycles after the apply frame has returned, so that the early writes
    // reach the top well before the load. An APPLY read right behind the write tells whether the write
    // reached the top while the apply was pending. If it reads 0, the write may have landed on either
    // side of the load.
    previous = -1;
    dropped = 0;
    late = 0;
    for (int delay = 0; delay <= 160; delay += 8) begin
      next = race_config((delay / 8) % 2 == 1);
      address = 7'(REG_WIDTH_LOW + (delay / 8) % 3);
      value = race_value(next, address);
      write_shadows(next);
      race_probes(probes);
      ready_percent = 0;
      send_probes(probes);
      request_apply();
      fork
        begin
          wait_cycles(delay);
          ring_send(RING_BROADCAST, 1'b1, address, value, RING_FRAME_BYTES, number);
          ring_send(8'(TOP_RING_HOP), 1'b0, REG_APPLY, RING_READ_FILL, RING_FRAME_BYTES, number);
          ring_wait(number);
        end
        begin
          wait_cycles(80);
          ready_percent = 100;
        end
      join
      wait_packet(20000, previous < 0 ? "probes ahead of the first racing write"
                                      : $sformatf("probes after a racing write %0d cycles into the drain", previous));
      ring_poll(8'(TOP_RING_HOP), REG_APPLY, 32'd0, 40, "apply with a racing write");

      // every copy loads the values written before APPLY
      scoreboard.set_config(next);
      kept = registers.read(TOP_RING_HOP, address, RING_READ_FILL);
      ring_read(8'(TOP_RING_HOP), address, shadow);
      if (ring_results[number] === 32'd1) begin
        dropped++;
        if (shadow !== kept) begin
          report_error($sformatf("cycle %0d: shadow %h reads %h after a write while APPLY read 1, expected %h", cycle,
                                 address, shadow, kept));
        end
      end else if (shadow === value) begin
        late++;
        registers.write(RING_BROADCAST, address, value);
      end else if (shadow !== kept) begin
        report_error($sformatf("cycle %0d: shadow %h reads %h after a write racing the end of the apply, expected %h or %h",
                               cycle, address, shadow, kept, value));
      end
      previous = delay;
    end
    race_probes(probes);
    run_probes(probes, $sformatf("probes after a racing write %0d cycles into the drain", previous));
    $display("bench: racing writes dropped while APPLY read 1: %0d, taken after the apply: %0d", dropped, late);
    if (dropped == 0) begin
      report_error("no racing write reached the top while the apply was pending");
    end

    // after APPLY reads 0, writes and an apply take effect again
    configure(race_config((previous / 8) % 2 == 0));
    race_probes(probes);
    run_probes(probes, "configuration written after the racing applies");
  endtask

  // the end marker takes no credit, over more joins than a lane has credits, each with a full queue
  task automatic case_marker_credit();
    row_t probes[$];
    int lane;
    int throttled;
    int burst;
    int first_burst;
    configure(make_config(0, 16 * 20 + 8, OP_GE, OP_GE));
    lane = stimulus.range(0, LANES - 1);
    throttled = 0;
    first_burst = 0;
    for (int packet = 0; packet < 66; packet++) begin
      probes.delete();
      for (int index = 0; index < 90; index++) begin
        int first;
        first = lane * LANE_ROWS + stimulus.range(0, LANE_ROWS - 22);
        probes.push_back(indexed_probe(first, first + 20, index));
      end
      ready_percent = packet % 4 == 3 ? 50 : 100;
      send_probes(probes);

      // the port is held off only when the lane's credits have run out, so a hold-off before the last
      // probe means that the marker follows a full queue
      burst = 1;
      while (burst < scoreboard.records.size()
             && scoreboard.records[burst].accepted == scoreboard.records[burst - 1].accepted + 1) begin
        burst++;
      end
      if (burst < probes.size()) begin
        throttled++;
      end

      // the probes taken before the first hold-off count the lane's credits, which must not shrink
      if (packet == 0) begin
        first_burst = burst;
      end else if (burst < first_burst - 2) begin
        report_error($sformatf("cycle %0d: packet %0d took %0d probes for lane %0d before a hold-off, the first took %0d",
                               cycle, packet, burst, lane, first_burst));
      end
      wait_packet(20000, $sformatf("end marker behind a full queue in lane %0d, packet %0d", lane, packet));
    end
    $display("bench: lane %0d ran out of credits in %0d of 66 probe packets", lane, throttled);
    if (throttled <= QUEUE_DEPTH) begin
      report_error($sformatf("only %0d of 66 probe packets ran lane %0d out of credits", throttled, lane));
    end
    ready_percent = 100;
  endtask

  task automatic indexed_build();
    row_t rows[$];
    indexed_rows(ENGINE_ROWS, rows);
    build_gap = 0;
    send_rows(rows);
  endtask

  task automatic test_second_review();
    power_up();
    case_open_join();
    indexed_build();
    case_done_order();
    case_marker_credit();
    case_apply_race();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": begin
        test_workload();
        test_grouped_workload();
      end
      "grouped_workload": begin
        power_up();
        test_grouped_workload();
      end
      "ring_reset_frames": begin
        power_up();
        test_ring_reset_frames();
      end
      "random": test_random();
      "resets": begin
        test_resets();
        test_ring_reset_frames();
      end
      "handshake_resets": test_handshake_resets();
      "config": test_config();
      "bist": test_bist();
      "review": test_review();
      "second_review": test_second_review();
      "open_join": begin
        power_up();
        case_open_join();
      end
      "done_order": begin
        power_up();
        indexed_build();
        case_done_order();
      end
      "apply_race": begin
        power_up();
        indexed_build();
        case_apply_race();
      end
      "marker_credit": begin
        power_up();
        indexed_build();
        case_marker_credit();
      end
      default: report_error({"unknown test ", name});
    endcase
    wait_cycles(20);
    if (scoreboard.packet_open) begin
      report_error("a probe packet is still open at the end of the test");
    end
  endtask

  // run control

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    stimulus = new(seed);
    ready_source = new(seed * 7 + 3);
    id_source = new(seed * 13 + 5);
    id_step = {id_source.next()[19:1], 1'b1};
    id_offset = id_source.next()[19:0];
    scoreboard = new();
    registers = new();
    ring_phase = 0.3 + 4.4 * real'(stimulus.range(0, 1000)) / 1000.0;
    tck_phase = 0.7 + 18.6 * real'(stimulus.range(0, 1000)) / 1000.0;
    watchdog_ns = test_watchdog(test_name) * clk_period;
    $display("bench: test %s seed %0d, clk %0.3f ns, ring_clk %0.1f ns phase %0.2f, tck %0.1f ns phase %0.2f",
             test_name, seed, clk_period, ring_period, ring_phase, tck_period, tck_phase);
    options_read = 1'b1;
    run_test(test_name);
    finish_run();
  end

  initial begin
    wait (options_read);
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    scoreboard.report_state("watchdog");
    finish_run();
  end

  function automatic void finish_run();
    string latency;
    latency = "";
    for (int lane = 0; lane < LANES; lane++) begin
      latency = {latency, $sformatf(" %0d/%0d", scoreboard.latency_checks[lane], scoreboard.latency_worst[lane])};
    end
    $display("bench: %0d result packets, %0d probes, %0d pairs checked, %0d cycles",
             scoreboard.packets_checked, scoreboard.probes_checked, scoreboard.pairs_checked, cycle);
    $display("bench: latency checks/worst by lane:%s", latency);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
