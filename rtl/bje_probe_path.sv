module bje_probe_path (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           flush,
  input  logic [31:0]    width_low,
  input  logic [31:0]    width_high,
  input  logic [1:0]     op0,
  input  logic [1:0]     op1,
  input  logic [10:0]    row_count,
  input  logic           build_valid,
  input  logic [9:0]     build_index,
  input  bje_pkg::row_t  build_row,
  input  logic           probe_valid,
  output logic           probe_ready,
  input  bje_pkg::row_t  probe,
  output logic           pair_valid,
  input  logic           pair_ready,
  output bje_pkg::pair_t pair,
  output logic           idle,
  input  logic           bist_en,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_pattern,
  input  logic           bist_check,
  output logic [7:0]     bist_error
);

  import bje_pkg::*;

  logic take;
  logic next_engine;
  logic held_valid;
  row_t held_probe;
  logic held_clk;

  logic [1:0]  engine_ready;
  logic [1:0]  engine_start;
  logic [1:0]  engine_idle;
  logic [1:0]  available;
  logic [1:0]  result_take;
  logic [1:0]  release_engine;
  logic [7:0]  result_first [2];
  logic [7:0]  result_last [2];
  logic [31:0] result_low [2];
  logic [31:0] result_high [2];
  logic [31:0] result_attr0 [2];
  logic [31:0] result_attr1 [2];
  logic [31:0] result_id [2];

  logic       advance;
  logic       group_valid;
  logic       group_engine;
  logic [7:0] group_index;
  logic       group_final;
  row_t [3:0] rows;
  logic       streamer_idle;

  logic             packed_valid;
  logic             packed_engine;
  logic             packed_final;
  logic [2:0]       packed_count;
  logic [3:0][31:0] packed_ids;
  logic             compare_idle;

  logic [1:0]  push;
  pair_t [1:0] push_pair;
  logic [1:0]  pop;
  logic [1:0]  head_valid;
  pair_t [1:0] head_pair;
  logic [1:0]  fifo_full;
  logic [1:0]  fifo_empty;
  logic        read_select;
  logic        compact_empty;

  // probe intake, engines take turns
  assign probe_ready = rst_n && !flush && engine_ready[next_engine];
  assign take = probe_valid && probe_ready;
  assign engine_start[0] = take && !next_engine;
  assign engine_start[1] = take && next_engine;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_engine <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      held_valid <= take;
      if (take) begin
        next_engine <= !next_engine;
      end
    end
  end

  bje_clock_gate u_held_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_probe <= probe;
  end

  // search engines
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    bje_search_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .scan_en(scan_en),
      .width_low(width_low),
      .width_high(width_high),
      .row_count(row_count),
      .ready(engine_ready[engine]),
      .start(engine_start[engine]),
      .probe(held_probe),
      .fence_write(build_valid && build_index[1:0] == 2'd0),
      .fence_address(build_index[9:2]),
      .fence_key(build_row.key),
      .result_available(available[engine]),
      .result_first(result_first[engine]),
      .result_take(result_take[engine]),
      .result_release(release_engine[engine]),
      .result_last(result_last[engine]),
      .result_low(result_low[engine]),
      .result_high(result_high[engine]),
      .result_attr0(result_attr0[engine]),
      .result_attr1(result_attr1[engine]),
      .result_id(result_id[engine]),
      .idle(engine_idle[engine]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_check(bist_check),
      .bist_error(bist_error[engine])
    );
  end

  // group streaming
  bje_streamer u_streamer (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .advance(advance),
    .available(available),
    .first_0(result_first[0]),
    .first_1(result_first[1]),
    .last_0(result_last[0]),
    .last_1(result_last[1]),
    .take(result_take),
    .build_valid(build_valid),
    .build_index(build_index),
    .build_row(build_row),
    .group_valid(group_valid),
    .group_engine(group_engine),
    .group_index(group_index),
    .group_final(group_final),
    .rows(rows),
    .idle(streamer_idle),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(bist_error[5:2])
  );

  bje_compare_array u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .advance(advance),
    .op0(op0),
    .op1(op1),
    .row_count(row_count),
    .group_valid(group_valid),
    .group_engine(group_engine),
    .group_index(group_index),
    .group_final(group_final),
    .rows(rows),
    .low_0(result_low[0]),
    .high_0(result_high[0]),
    .attr0_0(result_attr0[0]),
    .attr1_0(result_attr1[0]),
    .low_1(result_low[1]),
    .high_1(result_high[1]),
    .attr0_1(result_attr0[1]),
    .attr1_1(result_attr1[1]),
    .packed_valid(packed_valid),
    .packed_engine(packed_engine),
    .packed_final(packed_final),
    .packed_count(packed_count),
    .packed_ids(packed_ids),
    .idle(compare_idle)
  );

  bje_compact u_compact (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .packed_valid(packed_valid),
    .packed_engine(packed_engine),
    .packed_final(packed_final),
    .packed_count(packed_count),
    .packed_ids(packed_ids),
    .probe_id_0(result_id[0]),
    .probe_id_1(result_id[1]),
    .fifo_full(fifo_full),
    .advance(advance),
    .release_engine(release_engine),
    .push(push),
    .push_pair(push_pair),
    .empty(compact_empty)
  );

  // result fifos, read alternately
  for (genvar fifo = 0; fifo < 2; fifo++) begin : g_fifo
    assign pop[fifo] = pair_ready && head_valid[fifo] && read_select == 1'(fifo);

    bje_result_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .push(push[fifo]),
      .push_pair(push_pair[fifo]),
      .pop(pop[fifo]),
      .head_valid(head_valid[fifo]),
      .head_pair(head_pair[fifo]),
      .full(fifo_full[fifo]),
      .empty(fifo_empty[fifo]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_check(bist_check),
      .bist_error(bist_error[6 + fifo])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_select <= 1'b0;
    end else if (pair_valid && pair_ready) begin
      read_select <= !read_select;
    end
  end

  assign pair_valid = head_valid[read_select];
  assign pair = head_pair[read_select];

  assign idle = !held_valid && &engine_idle && streamer_idle && compare_idle && compact_empty && &fifo_empty;

endmodule
