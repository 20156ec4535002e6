module bje_merge_select
  import bje_pkg::*;
(
  input  logic [LANES-1:0] ready,
  input  logic [LANES-1:0][LANES-1:0] ahead,
  output logic [LANES-1:0] take,
  output logic [LANES-1:0][1:0] slot,
  output logic [LANES-1:0] fourth
);

  logic [LANES-1:0][LANES-1:0] rivals;
  logic [LANES-1:0][3:0][1:0] pair_sum;
  logic [LANES-1:0][1:0][2:0] half_sum;
  logic [LANES-1:0][2:0] rank;

  // ready lanes ahead of each lane, as a balanced adder tree
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rivals[i] = ready & ahead[i];
      for (int p = 0; p < 4; p++) begin
        pair_sum[i][p] = 2'(rivals[i][2*p]) + 2'(rivals[i][2*p+1]);
      end
      half_sum[i][0] = 3'(pair_sum[i][0]) + 3'(pair_sum[i][1]);
      half_sum[i][1] = 3'(pair_sum[i][2]) + 3'(pair_sum[i][3]);
      rank[i] = half_sum[i][0] + half_sum[i][1];
    end
  end

  // the first four ready lanes fill the beat in priority order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      take[i] = ready[i] && !rank[i][2];
      slot[i] = rank[i][1:0];
      fourth[i] = take[i] && (rank[i][1:0] == 2'd3);
    end
  end

endmodule
