module bje_compact (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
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
  output bje_pkg::pair_t [1:0] push_pair
);

  logic           second_half;
  logic           write_select;
  logic [2:0]     pending;
  logic           room;
  logic           emit;
  logic [1:0]     emit_count;
  logic [31:0]    probe_id;
  bje_pkg::pair_t first_pair;
  bje_pkg::pair_t second_pair;
  logic           first_push;
  logic           second_push;

  // up to two pairs a cycle, the rest of a group in the next cycle
  assign pending = !packed_valid ? 3'd0 : second_half ? packed_count - 3'd2 : packed_count;
  assign room = !fifo_full[0] && !fifo_full[1];
  assign emit = room && pending != 3'd0;
  assign emit_count = pending > 3'd2 ? 2'd2 : pending[1:0];
  assign advance = pending == 3'd0 || (room && pending <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      second_half <= 1'b0;
    end else if (advance) begin
      second_half <= 1'b0;
    end else if (emit) begin
      second_half <= 1'b1;
    end
  end

  assign release_engine[0] = advance && packed_valid && packed_final && !packed_engine;
  assign release_engine[1] = advance && packed_valid && packed_final && packed_engine;

  // pairs alternate between the two fifos
  assign probe_id = packed_engine ? probe_id_1 : probe_id_0;
  assign first_pair = {probe_id, second_half ? packed_ids[2] : packed_ids[0]};
  assign second_pair = {probe_id, second_half ? packed_ids[3] : packed_ids[1]};
  assign first_push = emit && emit_count != 2'd0;
  assign second_push = emit && emit_count == 2'd2;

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
