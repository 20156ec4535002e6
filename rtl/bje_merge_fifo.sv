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

  localparam int FILL_BITS = $clog2(RESULT_CREDITS) + 1;

  logic [RESULT_CREDITS-1:0][PAIR_BITS-1:0] storage;
  logic [RESULT_CREDITS-1:0] write_slot;
  logic [RESULT_CREDITS-1:0] read_slot;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] fill_kept;
  logic [FILL_BITS-1:0] fill_popped;

  // the lane holds back a pair until it has a credit, so the storage never overflows
  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_CREDITS; i++) begin
      if (push && write_slot[i]) begin
        storage[i] <= push_pair;
      end
    end
  end

  // both outcomes are ready before pop, which comes late from the lane choice
  assign fill_kept = fill + FILL_BITS'(push);
  assign fill_popped = fill_kept - FILL_BITS'(1);

  // one-hot slot pointers keep the head multiplexer flat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= RESULT_CREDITS'(1);
      read_slot <= RESULT_CREDITS'(1);
      fill <= '0;
      ready <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[RESULT_CREDITS-2:0], write_slot[RESULT_CREDITS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[RESULT_CREDITS-2:0], read_slot[RESULT_CREDITS-1]};
      end
      fill <= pop ? fill_popped : fill_kept;
      ready <= pop ? (fill_popped != '0) : (fill_kept != '0);
      credit <= pop;
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < RESULT_CREDITS; i++) begin
      head = head | (storage[i] & {PAIR_BITS{read_slot[i]}});
    end
  end

endmodule
