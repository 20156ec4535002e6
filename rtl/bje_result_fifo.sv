module bje_result_fifo (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           flush,
  input  logic           push,
  input  bje_pkg::pair_t push_pair,
  input  logic           pop,
  output logic           head_valid,
  output bje_pkg::pair_t head_pair,
  output logic           full,
  output logic           empty,
  input  logic           bist_en,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_pattern,
  input  logic           bist_check,
  output logic           bist_error
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        in_flight;
  logic        bypass;
  logic        store;
  logic        fetch;
  logic [63:0] read_data;

  // the head register takes a pair straight from compaction only when nothing older waits
  assign bypass = push && stored == 8'd0 && !in_flight && (!head_valid || pop);
  assign store = push && !bypass;
  assign fetch = stored != 8'd0 && !in_flight && (!head_valid || pop);

  bje_sram_fifo u_fifo (
    .clk(clk),
    .write_en(store),
    .write_addr(write_pointer),
    .write_data(push_pair),
    .read_en(fetch),
    .read_addr(read_pointer),
    .read_data(read_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      in_flight <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + 8'(store) - 8'(fetch);
      in_flight <= fetch;
      head_valid <= (head_valid && !pop) || bypass || in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      head_pair <= push_pair;
    end else if (in_flight) begin
      head_pair <= read_data;
    end
  end

  assign full = stored[7];
  assign empty = !head_valid && !in_flight && stored == 8'd0;

endmodule
