module bje_compact (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 scan_en,
  input  logic                 packed_valid,
  input  logic                 packed_engine,
  input  logic                 packed_final,
  input  logic [2:0]           packed_count,
  input  logic [3:0][31:0]     packed_ids,
  input  logic [31:0]          probe_id_0,
  input  logic [31:0]          probe_id_1,
  input  logic [1:0]           fifo_full,
  output logic                 advance,
  output logic [1:0]           release_engine,
  output logic [1:0]           push,
  output bje_pkg::pair_t [1:0] push_pair,
  output logic                 empty
);

  localparam int ENTRIES = 6;

  logic [2:0]     held;
  logic [2:0]     head;
  logic [2:0]     tail;
  logic           take;
  logic [2:0]     taken_count;
  logic [2:0]     available;
  logic           room;
  logic [1:0]     emit_count;
  logic [31:0]    probe_id;
  bje_pkg::pair_t incoming [4];
  bje_pkg::pair_t stored [ENTRIES];
  logic [ENTRIES-1:0] store;
  logic [ENTRIES-1:0] entry_clk;
  logic [2:0]     slot [ENTRIES];
  logic [2:0]     head_next;
  bje_pkg::pair_t first_pair;
  bje_pkg::pair_t second_pair;
  logic           first_push;
  logic           second_push;
  logic           write_select;

  function automatic logic [2:0] wrap(logic [3:0] value);
    return value >= 4'(ENTRIES) ? 3'(value - 4'(ENTRIES)) : value[2:0];
  endfunction

  // a group is taken whole when the buffer can hold all of it, so the stream
  // stalls only when six pairs wait behind full result fifos
  assign advance = !packed_valid || 4'(held) + 4'(packed_count) <= 4'(ENTRIES);
  assign take = packed_valid && advance;
  assign taken_count = take ? packed_count : 3'd0;
  assign available = held + taken_count;
  assign room = !fifo_full[0] && !fifo_full[1];
  assign emit_count = !room ? 2'd0 : available > 3'd2 ? 2'd2 : available[1:0];

  assign release_engine[0] = take && packed_final && !packed_engine;
  assign release_engine[1] = take && packed_final && packed_engine;

  assign probe_id = packed_engine ? probe_id_1 : probe_id_0;
  for (genvar place = 0; place < 4; place++) begin : g_incoming
    assign incoming[place] = {probe_id, packed_ids[place]};
  end

  // pair buffer
  // every pair of a taken group is written at the tail, also when it leaves in
  // the same cycle, so a pair waits only behind older pairs
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign slot[entry] = wrap(4'(entry) + 4'(ENTRIES) - 4'(tail));
    assign store[entry] = slot[entry] < taken_count;

    bje_clock_gate u_entry_gate (
      .clk(clk),
      .enable(store[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    bje_pkg::pair_t value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= incoming[slot[entry][1:0]];
    end

    assign stored[entry] = value;
  end

  assign head_next = wrap(4'(head) + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= 3'd0;
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      held <= available - 3'(emit_count);
      head <= wrap(4'(head) + 4'(emit_count));
      tail <= wrap(4'(tail) + 4'(taken_count));
    end
  end

  assign empty = held == 3'd0;

  // up to two pairs a cycle, oldest first
  assign first_pair = held != 3'd0 ? stored[head] : incoming[0];
  assign second_pair = held > 3'd1 ? stored[head_next] : held == 3'd1 ? incoming[0] : incoming[1];
  assign first_push = emit_count != 2'd0;
  assign second_push = emit_count == 2'd2;

  // pairs alternate between the two fifos
  assign push[0] = write_select ? second_push : first_push;
  assign push[1] = write_select ? first_push : second_push;
  assign push_pair[0] = write_select ? second_pair : first_pair;
  assign push_pair[1] = write_select ? first_pair : second_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_select <= 1'b0;
    end else if (first_push && !second_push) begin
      write_select <= !write_select;
    end
  end

endmodule
