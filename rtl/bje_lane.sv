module bje_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [127:0] cmd_data,
  output logic         credit_return,
  output logic         res_valid,
  output logic [63:0]  res_pair,
  input  logic         res_credit,
  output logic         res_done,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [9:0]   bist_fail,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic core_rst_n;
  logic ring_node_rst_n;

  // reset pin registers, like every other lane input
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_node_rst_n <= ring_rst_n;
  end


  logic           reg_write;
  logic [6:0]     reg_addr;
  logic [31:0]    reg_read_data;
  logic           reg_present;

  logic           res_credit_taken;
  logic           bist_run_taken;
  logic           probe_command;
  logic           marker_command;
  bje_pkg::row_t  command_row;
  logic           build_valid;
  logic [9:0]     build_index;
  logic [10:0]    row_count;
  logic [31:0]    probe_count;
  logic [31:0]    pair_count;
  logic [31:0]    width_low;
  logic [31:0]    width_high;
  logic [1:0]     op0;
  logic [1:0]     op1;

  logic           probe_valid;
  logic           probe_ready;
  bje_pkg::row_t  probe;
  logic           queue_empty;
  logic           pair_valid;
  logic           pair_ready;
  bje_pkg::pair_t pair;
  logic           path_idle;
  logic           lane_empty;

  logic           bist_start;
  logic           bist_stop;
  logic           bist_en;
  logic           bist_we;
  logic [7:0]     bist_addr;
  logic           bist_pattern;
  logic           bist_check;
  logic [1:0]     queue_bist_error;
  logic [7:0]     path_bist_error;

  // register ring
  bje_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_write_data(),
    .reg_read_data(reg_read_data),
    .reg_present(reg_present)
  );

  bje_lane_registers u_registers (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_read_data(reg_read_data),
    .reg_present(reg_present),
    .clk(clk),
    .rst_n(core_rst_n),
    .row_count(row_count),
    .probe_count(probe_count),
    .pair_count(pair_count)
  );

  // command input
  bje_lane_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data),
    .res_credit(res_credit),
    .bist_run(bist_run),
    .bist_stop(bist_stop),
    .row_clear(bist_start || bist_stop),
    .res_credit_taken(res_credit_taken),
    .bist_run_taken(bist_run_taken),
    .probe_command(probe_command),
    .marker_command(marker_command),
    .command_row(command_row),
    .build_valid(build_valid),
    .build_index(build_index),
    .row_count(row_count),
    .probe_count(probe_count),
    .width_low(width_low),
    .width_high(width_high),
    .op0(op0),
    .op1(op1)
  );

  // probe queue
  bje_probe_queue u_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(bist_stop),
    .command_valid(probe_command),
    .command_probe(command_row),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready),
    .probe(probe),
    .credit_return(credit_return),
    .empty(queue_empty),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(queue_bist_error)
  );

  // search, stream, compare and compact
  bje_probe_path u_probe_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(bist_stop),
    .width_low(width_low),
    .width_high(width_high),
    .op0(op0),
    .op1(op1),
    .row_count(row_count),
    .build_valid(build_valid),
    .build_index(build_index),
    .build_row(command_row),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready),
    .probe(probe),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair(pair),
    .idle(path_idle),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(path_bist_error)
  );

  // a probe handed over in the previous cycle may not show in idle yet
  assign lane_empty = queue_empty && path_idle && !credit_return && !bist_run_taken;

  // result output
  bje_lane_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair(pair),
    .res_credit_taken(res_credit_taken),
    .res_valid(res_valid),
    .res_pair(res_pair),
    .pair_count(pair_count),
    .probe_command(probe_command),
    .marker_command(marker_command),
    .lane_empty(lane_empty),
    .res_done(res_done)
  );

  // memory test
  bje_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(bist_run_taken),
    .error({path_bist_error, queue_bist_error}),
    .start(bist_start),
    .stop(bist_stop),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .done(bist_done),
    .fail(bist_fail)
  );

  // scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
