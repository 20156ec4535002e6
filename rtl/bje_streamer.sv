module bje_streamer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                advance,
  input  logic [1:0]          available,
  input  logic [7:0]          first_0,
  input  logic [7:0]          first_1,
  input  logic [7:0]          last_0,
  input  logic [7:0]          last_1,
  output logic [1:0]          take,
  input  logic                build_valid,
  input  logic [9:0]          build_index,
  input  bje_pkg::row_t       build_row,
  output logic                group_valid,
  output logic                group_engine,
  output logic [7:0]          group_index,
  output logic                group_final,
  output bje_pkg::row_t [3:0] rows,
  output logic                idle,
  input  logic                bist_en,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_pattern,
  input  logic                bist_check,
  output logic [3:0]          bist_error
);

  logic       next_engine;
  logic       proceed;
  logic       begin_probe;
  logic [7:0] next_first;
  logic [7:0] following;
  logic [7:0] read_address;
  logic       read_enable;

  // next group
  assign group_final = group_index == (group_engine ? last_1 : last_0);
  assign proceed = group_valid && !group_final;
  assign begin_probe = !proceed && available[next_engine];
  assign next_first = next_engine ? first_1 : first_0;
  assign following = group_index + 8'd1;

  // a stall reads the same group again, because a bank output is undefined after a cycle without a read
  always_comb begin
    if (!advance) begin
      read_address = group_index;
      read_enable = group_valid;
    end else if (proceed) begin
      read_address = following;
      read_enable = 1'b1;
    end else begin
      read_address = next_first;
      read_enable = begin_probe;
    end
  end

  assign take[0] = advance && begin_probe && !next_engine;
  assign take[1] = advance && begin_probe && next_engine;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_engine <= 1'b0;
      group_valid <= 1'b0;
      group_engine <= 1'b0;
      group_index <= 8'd0;
    end else if (advance) begin
      group_valid <= proceed || begin_probe;
      if (proceed) begin
        group_index <= following;
      end else if (begin_probe) begin
        group_index <= next_first;
        group_engine <= next_engine;
        next_engine <= !next_engine;
      end
    end
  end

  // row banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bje_sram_bank u_bank (
      .clk(clk),
      .write_en(build_valid && build_index[1:0] == 2'(bank)),
      .write_addr(build_index[9:2]),
      .write_data(build_row),
      .read_en(read_enable),
      .read_addr(read_address),
      .read_data(rows[bank]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_check(bist_check),
      .bist_error(bist_error[bank])
    );
  end

  assign idle = !group_valid;

endmodule
