module bje_merge_beat
  import bje_pkg::*;
#(
  parameter int GROUP_BITS = 16
)
(
  input  logic [LANES-1:0] take,
  input  logic [LANES-1:0][1:0] slot,
  input  logic [LANES-1:0][GROUP_BITS-1:0] head,
  output logic [BEAT_PAIRS-1:0][GROUP_BITS-1:0] beat
);

  // One group of adjacent bits of the beat, with its own decode of the
  // lanes' choice into one-hot selects, so that each select line serves
  // only this group's bits and the long wires carry the eight takes and
  // slots instead of 32 decoded lines across all 64 bits.
  logic [LANES-1:0][BEAT_PAIRS-1:0] choose;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < BEAT_PAIRS; k++) begin
        choose[i][k] = take[i] && (slot[i] == 2'(k));
      end
    end
  end

  // each pair of the beat gathers the head of the lane that chose it
  always_comb begin
    for (int k = 0; k < BEAT_PAIRS; k++) begin
      beat[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        beat[k] = beat[k] | ({GROUP_BITS{choose[i][k]}} & head[i]);
      end
    end
  end

endmodule
