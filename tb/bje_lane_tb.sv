`timescale 1ns / 1ps

module bje_lane_tb;

  import bje_pkg::*;
  import bje_model_pkg::*;
  import bje_tb_pkg::*;

  // run options

  int seed = 1;
  real clk_period = 1.0;
  real ring_period = 5.0;
  real watchdog_ns = 400000.0;
  bit options_read = 1'b0;

  random_source stimulus;
  random_source ready_source;

  // clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    wait (options_read);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (options_read);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // design

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_kind = '0;
  logic [ROW_BITS-1:0] cmd_data = '0;
  logic credit_return;
  logic res_valid;
  logic [PAIR_BITS-1:0] res_pair;
  logic res_credit = 1'b0;
  logic res_done;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic bist_run = 1'b0;
  logic bist_done;
  logic [LANE_MACROS-1:0] bist_fail;
  logic scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  bje_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data),
    .credit_return(credit_return),
    .res_valid(res_valid),
    .res_pair(res_pair),
    .res_credit(res_credit),
    .res_done(res_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bje_lane_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .credit_return(credit_return),
    .res_valid(res_valid),
    .res_credit(res_credit),
    .res_done(res_done),
    .bist_run(bist_run)
  );

  // lane model

  row_t rows[$];
  pair_t expected[$];
  config_t setting;
  int probe_credits = QUEUE_DEPTH;
  int probes_sent = 0;
  longint pairs_checked = 0;
  int joins_done = 0;

  // result port, with credits returned after random stalls
  longint cycle = 0;
  bit core_watch = 1'b0;
  int credits_owed = 0;
  int stall = 0;

  always @(posedge clk) begin
    pair_t pair;
    cycle = cycle + 1;

    if (core_watch) begin
      if (credit_return) begin
        probe_credits++;
      end

      if (res_valid) begin
        pair = pair_t'(res_pair);
        credits_owed++;
        if (expected.size() == 0) begin
          report_error($sformatf("cycle %0d: pair (%h, %h) with none expected", cycle, pair.probe_id, pair.row_id));
        end else begin
          if (pair != expected[0]) begin
            report_error($sformatf("cycle %0d: pair (%h, %h), expected (%h, %h)", cycle, pair.probe_id, pair.row_id,
                                   expected[0].probe_id, expected[0].row_id));
          end
          void'(expected.pop_front());
          pairs_checked++;
        end
      end
    end
  end

  // inputs change on the falling edge, clear of the lane's sampling edge
  always @(negedge clk) begin
    res_credit = 1'b0;
    if (core_watch) begin
      if (stall > 0) begin
        stall--;
      end else if (ready_source.percent(3)) begin
        stall = ready_source.range(1, 40);
      end else if (credits_owed > 0) begin
        res_credit = 1'b1;
        credits_owed--;
      end
    end
  end

  // stimulus

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(cmd_kind_t kind, logic [ROW_BITS-1:0] data);
    cmd_valid = 1'b1;
    cmd_kind = kind;
    cmd_data = data;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic power_up();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_watch = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    probe_credits = QUEUE_DEPTH;
    credits_owed = 0;
    expected.delete();
    core_watch = 1'b1;
    wait_cycles(10);
  endtask

  task automatic control(bit clear, config_t value);
    logic [ROW_BITS-1:0] data;
    data = '0;
    data[CONTROL_CLEAR] = clear;
    data[CONTROL_APPLY] = 1'b1;
    data[CONTROL_WIDTH_LOW +: 32] = value.width_low;
    data[CONTROL_WIDTH_HIGH +: 32] = value.width_high;
    data[CONTROL_PRED_OPS +: 4] = pred_ops_word(value)[3:0];
    send(CMD_CONTROL, data);
    setting = value;
    if (clear) begin
      rows.delete();
    end
  endtask

  task automatic build(int count);
    logic [31:0] key;
    key = stimulus.range(0, 1000);
    for (int index = 0; index < count; index++) begin
      row_t row;
      key = key + 32'(stimulus.range(0, 3));
      row = make_row(key, 32'(index), 32'(stimulus.range(0, 3)), 32'(stimulus.range(0, 3)));
      rows.push_back(row);
      send(CMD_ROW, row);
      if (stimulus.percent(5)) begin
        wait_cycles(stimulus.range(1, 4));
      end
    end
  endtask

  task automatic probe(int count);
    logic [31:0] low;
    logic [31:0] high;
    low = rows[0].key - 32'd12;
    high = rows[rows.size() - 1].key + 32'd12;
    for (int index = 0; index < count; index++) begin
      row_t value;
      value = make_row(low + 32'(stimulus.range(0, int'(high - low))), 32'h8000_0000 | 32'(probes_sent),
                       32'(stimulus.range(0, 3)), 32'(stimulus.range(0, 3)));
      while (probe_credits == 0) begin
        @(negedge clk);
      end
      foreach (rows[row]) begin
        if (row_matches(rows[row], value, setting)) begin
          expected.push_back(make_pair(rows[row], value));
        end
      end
      probe_credits--;
      probes_sent++;
      send(CMD_PROBE, value);
      if (stimulus.percent(10)) begin
        wait_cycles(stimulus.range(1, 30));
      end
    end
  endtask

  // the marker ends the join, and res_done must follow the last pair
  task automatic finish_join();
    int waited;
    send(CMD_END, '0);
    waited = 0;
    wait_cycles(2);
    while (!res_done && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!res_done) begin
      report_error($sformatf("cycle %0d: res_done still low %0d cycles after the end marker", cycle, waited));
    end else if (expected.size() != 0) begin
      report_error($sformatf("cycle %0d: res_done with %0d pairs not delivered", cycle, expected.size()));
      expected.delete();
    end
    joins_done++;
  endtask

  task automatic run_joins(int joins);
    for (int join_index = 0; join_index < joins; join_index++) begin
      if (join_index == 0 || stimulus.percent(60)) begin
        control(1'b1, make_config(32'(stimulus.range(0, 6)), 32'(stimulus.range(0, 6)), 2'(stimulus.range(0, 3)),
                                  2'(stimulus.range(0, 3))));
        build(stimulus.range(1, LANE_ROWS));
      end
      wait_cycles(stimulus.range(0, 5));
      if (stimulus.percent(15)) begin
        probe(stimulus.range(QUEUE_DEPTH, QUEUE_DEPTH + 8));
      end else begin
        probe(stimulus.range(1, 40));
      end
      if (stimulus.percent(30)) begin
        wait_cycles(stimulus.range(0, 200));
      end
      finish_join();
      wait_cycles(stimulus.range(1, 20));
    end
  endtask

  // run control

  initial begin
    int value;
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    stimulus = new(seed);
    ready_source = new(seed * 7 + 3);
    watchdog_ns = 400000.0 * clk_period;
    $display("bench: lane, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", seed, clk_period, ring_period);
    options_read = 1'b1;
    power_up();
    run_joins(6);
    power_up();
    run_joins(2);
    wait_cycles(20);
    finish_run();
  end

  initial begin
    wait (options_read);
    #(watchdog_ns);
    report_error($sformatf("watchdog: still running after %0.0f ns, %0d joins done", watchdog_ns, joins_done));
    finish_run();
  end

  function automatic void finish_run();
    $display("bench: %0d joins, %0d probes, %0d pairs checked, %0d cycles", joins_done, probes_sent, pairs_checked,
             cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
