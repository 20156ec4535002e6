module bje_merge
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lane pairs, after the route registers
  input  logic [LANES-1:0] res_valid,
  input  logic [LANES-1:0][PAIR_BITS-1:0] res_pair,
  output logic [LANES-1:0] res_credit,

  // packet end
  input  logic close_packet,
  output logic last_pushed,
  output logic last_sent,
  output logic merge_empty,
  output logic output_empty,

  // result stream
  output logic m_result_tvalid,
  input  logic m_result_tready,
  output logic [BEAT_BITS-1:0] m_result_tdata,
  output logic [BEAT_BITS/8-1:0] m_result_tkeep,
  output logic m_result_tlast,

  output logic [31:0] pair_count
);

  // bits of the beat that share one decode of the choice
  localparam int BEAT_GROUP_BITS = 16;

  logic [LANES-1:0] ready;
  logic [LANES-1:0][PAIR_BITS-1:0] head;
  logic [LANES-1:0] take;
  logic [LANES-1:0][1:0] slot;
  logic [LANES-1:0] fourth;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] first;
  logic [LANES-1:0] first_next;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][LANES-1:0] ahead_next;

  logic [BEAT_PAIRS-1:0][PAIR_BITS-1:0] beat_data;
  logic [BEAT_PAIRS-1:0] beat_keep;
  logic beat_last;
  logic push;
  logic room;

  logic output_valid;
  logic [BEAT_BITS-1:0] output_data;
  logic [BEAT_PAIRS-1:0] output_keep;
  logic output_last;
  logic skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [BEAT_PAIRS-1:0] skid_keep;
  logic skid_last;
  logic output_free;
  logic output_valid_next;
  logic skid_valid_next;
  logic transfer;
  logic [2:0] output_count;
  logic [2:0] sent_count;

  // ahead[i][j] is set when lane j comes before lane i, counting from the leading lane
  function automatic logic [LANES-1:0][LANES-1:0] order_masks(input logic [LANES-1:0] leader);
    logic [LANES-1:0][LANES-1:0] masks;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        masks[i][j] = 1'b0;
        for (int q = 0; q < LANES; q++) begin
          if (((j - q + LANES) % LANES) < ((i - q + LANES) % LANES)) begin
            masks[i][j] = masks[i][j] | leader[q];
          end
        end
      end
    end
    return masks;
  endfunction

  // lane queues
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    bje_merge_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push(res_valid[i]),
      .push_pair(res_pair[i]),
      .pop(pop[i]),
      .ready(ready[i]),
      .head(head[i]),
      .credit(res_credit[i])
    );
  end

  // lane choice
  bje_merge_select u_select (
    .ready(ready),
    .ahead(ahead),
    .take(take),
    .slot(slot),
    .fourth(fourth)
  );

  assign pop = room ? take : '0;

  // beat, pairs packed from pair 0 upwards, in groups of adjacent bits that
  // each decode the choice themselves: one decode for all 64 bits drove 32
  // select lines across the whole row of bit slices (run top-route-6)
  for (genvar g = 0; g < PAIR_BITS / BEAT_GROUP_BITS; g++) begin : g_beat
    logic [LANES-1:0][BEAT_GROUP_BITS-1:0] group_head;
    logic [BEAT_PAIRS-1:0][BEAT_GROUP_BITS-1:0] group_beat;

    for (genvar i = 0; i < LANES; i++) begin : g_head
      assign group_head[i] = head[i][g * BEAT_GROUP_BITS +: BEAT_GROUP_BITS];
    end

    bje_merge_beat #(
      .GROUP_BITS(BEAT_GROUP_BITS)
    ) u_beat (
      .take(take),
      .slot(slot),
      .head(group_head),
      .beat(group_beat)
    );

    for (genvar k = 0; k < BEAT_PAIRS; k++) begin : g_pair
      assign beat_data[k][g * BEAT_GROUP_BITS +: BEAT_GROUP_BITS] = group_beat[k];
    end
  end

  always_comb begin
    beat_keep = '0;
    for (int k = 0; k < BEAT_PAIRS; k++) begin
      for (int i = 0; i < LANES; i++) begin
        if (take[i] && slot[i] == 2'(k)) begin
          beat_keep[k] = 1'b1;
        end
      end
    end
  end

  assign beat_last = close_packet && (ready == '0);
  assign push = room && ((ready != '0) || close_packet);
  assign last_pushed = room && beat_last;

  // rotating priority, restarting after the lane that took the last pair of a full beat
  always_comb begin
    first_next = first;
    if (room && (fourth != '0)) begin
      first_next = {fourth[LANES-2:0], fourth[LANES-1]};
    end
    ahead_next = order_masks(first_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= LANES'(1);
      ahead <= order_masks(LANES'(1));
    end else begin
      first <= first_next;
      ahead <= ahead_next;
    end
  end

  // output register with a skid register, so that the merge sees a registered room
  assign transfer = output_valid && m_result_tready;
  assign output_free = !output_valid || m_result_tready;
  assign output_valid_next = output_free ? (skid_valid || push) : 1'b1;
  assign skid_valid_next = output_free ? 1'b0 : (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      skid_valid <= skid_valid_next;
      room <= !(output_valid_next && skid_valid_next);
    end
  end

  // the skid register follows the beat while it is empty, so that tready reaches only the output register
  always_ff @(posedge clk) begin
    if (output_free) begin
      output_data <= skid_valid ? skid_data : beat_data;
      output_keep <= skid_valid ? skid_keep : beat_keep;
      output_last <= skid_valid ? skid_last : beat_last;
    end
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
    end
  end

  assign m_result_tvalid = output_valid;
  assign m_result_tdata = output_data;
  assign m_result_tlast = output_last;

  always_comb begin
    for (int k = 0; k < BEAT_PAIRS; k++) begin
      m_result_tkeep[8*k +: 8] = {8{output_keep[k]}};
    end
  end

  // packet end and counters
  assign last_sent = transfer && output_last;
  // registered, because res_valid comes from the route registers at the lanes; the lanes report done
  // only after their last pair has passed the route register, so the extra cycle hides no pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_empty <= 1'b1;
    end else begin
      merge_empty <= (ready == '0) && (res_valid == '0);
    end
  end
  assign output_empty = !output_valid && !skid_valid;

  always_comb begin
    output_count = '0;
    for (int k = 0; k < BEAT_PAIRS; k++) begin
      output_count = output_count + 3'(output_keep[k]);
    end
  end

  // the count follows one cycle behind the port, to keep the pins off its carry chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      pair_count <= '0;
    end else begin
      sent_count <= transfer ? output_count : '0;
      pair_count <= pair_count + 32'(sent_count);
    end
  end

endmodule
