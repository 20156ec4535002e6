module bje_probe_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          command_valid,
  input  bje_pkg::row_t command_probe,
  output logic          probe_valid,
  input  logic          probe_ready,
  output bje_pkg::row_t probe,
  output logic          credit_return,
  output logic          empty,
  input  logic          bist_en,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_pattern,
  input  logic          bist_check,
  output logic [1:0]    bist_error
);

  logic [5:0]    write_pointer;
  logic [5:0]    read_pointer;
  logic [6:0]    stored;
  logic          fetched;
  logic          head_free;
  logic          handoff;
  logic          bypass;
  logic          write_en;
  logic          read_en;
  logic [63:0]   read_low;
  logic [63:0]   read_high;

  // order of the probes inside: head register, macro read data, macros
  assign handoff = probe_valid && probe_ready;
  assign head_free = !probe_valid || handoff;
  assign bypass = command_valid && head_free && !fetched && stored == 7'd0;
  assign write_en = command_valid && !bypass;

  // a fetched entry waits on the macro read data, which the register files
  // hold until the next read. Entries are read only after the edge that
  // wrote them, to keep the two ports off one address in a cycle.
  assign read_en = stored != 7'd0 && (!fetched || head_free);

  assign empty = !probe_valid && !fetched && stored == 7'd0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      fetched <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      if (write_en) begin
        write_pointer <= write_pointer + 6'd1;
      end

      if (read_en) begin
        read_pointer <= read_pointer + 6'd1;
      end

      stored <= stored + {6'd0, write_en} - {6'd0, read_en};

      if (read_en) begin
        fetched <= 1'b1;
      end else if (head_free) begin
        fetched <= 1'b0;
      end

      if (head_free) begin
        probe_valid <= fetched || bypass;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (head_free) begin
      probe <= fetched ? {read_high, read_low} : command_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= handoff;
    end
  end

  // queue macros, {id, key} low and {attr1, attr0} high
  bje_sram_queue u_low (
    .clk(clk),
    .write_en(write_en),
    .write_addr(write_pointer),
    .write_data(command_probe[63:0]),
    .read_en(read_en),
    .read_addr(read_pointer),
    .read_data(read_low),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(bist_error[0])
  );

  bje_sram_queue u_high (
    .clk(clk),
    .write_en(write_en),
    .write_addr(write_pointer),
    .write_data(command_probe[127:64]),
    .read_en(read_en),
    .read_addr(read_pointer),
    .read_data(read_high),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(bist_error[1])
  );

endmodule
