module bje_merge_fifo
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [PAIR_BITS-1:0] push_pair,
  input  logic pop,
  output logic ready,
  output logic [PAIR_BITS-1:0] head,
  output logic credit
);

  localparam int INDEX_BITS = $clog2(RESULT_CREDITS);

  logic [RESULT_CREDITS-1:0][PAIR_BITS-1:0] storage;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0] fill;
  logic [INDEX_BITS:0] fill_next;

  // the lane holds back a pair until it has a credit, so the storage never overflows
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_index] <= push_pair;
    end
  end

  assign fill_next = fill + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      ready <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill_next;
      ready <= fill_next != '0;
      credit <= pop;
    end
  end

  assign head = storage[read_index];

endmodule
