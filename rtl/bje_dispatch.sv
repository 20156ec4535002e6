module bje_dispatch
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // probe stream
  input  logic s_probe_tvalid,
  output logic s_probe_tready,
  input  logic [ROW_BITS-1:0] s_probe_tdata,
  input  logic s_probe_tlast,

  // arbitration with the build stream and the sequencer
  input  logic s_build_tvalid,
  input  logic s_build_tready,
  input  logic start_allow,
  input  logic continue_allow,

  // lane ranges
  input  logic [KEY_BITS-1:0] width_low,
  input  logic [KEY_BITS-1:0] width_high,
  input  logic [LANES-1:0][KEY_BITS-1:0] first_key,
  input  logic [LANES-1:0] lane_nonempty,

  // probe-queue credits
  input  logic [LANES-1:0] credit_return,
  input  logic credit_reset,

  // commands
  output logic [LANES-1:0] probe_valid,
  output logic [ROW_BITS-1:0] probe_data,

  // state
  output logic probe_open,
  output logic last_accepted,
  output logic empty,
  output logic [31:0] probe_count
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic transfer;
  logic open_next;

  logic main_valid;
  row_t main_row;
  logic skid_valid;
  row_t skid_row;
  logic main_free;
  logic skid_valid_next;

  logic [LANES-1:0][KEY_BITS-1:0] next_key;
  logic [LANES-1:0][KEY_BITS:0] lower_sum;
  logic [LANES-1:0][KEY_BITS:0] upper_sum;
  logic [LANES-1:0][KEY_BITS-1:0] lower_limit;
  logic [LANES-1:0][KEY_BITS-1:0] upper_limit;
  logic [LANES-1:0] touch;

  logic select_valid;
  row_t select_row;
  logic [LANES-1:0] select_touch;
  logic select_free;
  logic go;

  logic [LANES-1:0][CREDIT_BITS-1:0] credits;
  logic [LANES-1:0][CREDIT_BITS-1:0] credits_next;
  logic [LANES-1:0] credit_available;

  // stream port with a skid register behind the registered ready
  assign transfer = s_probe_tvalid && s_probe_tready;
  assign open_next = transfer ? !s_probe_tlast : probe_open;
  assign main_free = !main_valid || select_free;
  assign skid_valid_next = main_free ? (skid_valid && transfer) : (skid_valid || transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_probe_tready <= 1'b0;
      probe_open <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      // a packet opens only when no build row is offered, so that the build wins a tie
      if (skid_valid_next) begin
        s_probe_tready <= 1'b0;
      end else if (open_next) begin
        s_probe_tready <= continue_allow;
      end else begin
        s_probe_tready <= start_allow && !transfer && s_probe_tvalid && !s_build_tvalid && !s_build_tready;
      end
      probe_open <= open_next;
      main_valid <= main_free ? (skid_valid || transfer) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_row <= skid_row;
      end else if (transfer) begin
        main_row <= s_probe_tdata;
      end
    end
    if (transfer && (skid_valid || !main_free)) begin
      skid_row <= s_probe_tdata;
    end
  end

  assign last_accepted = transfer && s_probe_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_count <= '0;
    end else if (transfer) begin
      probe_count <= probe_count + 1'b1;
    end
  end

  // key range of every lane, widened by the band and saturated
  always_comb begin
    for (int i = 0; i < LANES - 1; i++) begin
      next_key[i] = lane_nonempty[i + 1] ? first_key[i + 1] : '1;
    end
    next_key[LANES-1] = '1;
    for (int i = 0; i < LANES; i++) begin
      lower_sum[i] = {1'b0, first_key[i]} - {1'b0, width_high};
      upper_sum[i] = {1'b0, next_key[i]} + {1'b0, width_low};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lower_limit[i] <= lower_sum[i][KEY_BITS] ? '0 : lower_sum[i][KEY_BITS-1:0];
      upper_limit[i] <= upper_sum[i][KEY_BITS] ? '1 : upper_sum[i][KEY_BITS-1:0];
    end
  end

  // lane select
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      touch[i] = lane_nonempty[i] && (main_row.key >= lower_limit[i]) && (main_row.key <= upper_limit[i]);
    end
  end

  assign select_free = !select_valid || go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_free) begin
      select_valid <= main_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_free && main_valid) begin
      select_row <= main_row;
      select_touch <= touch;
    end
  end

  // credit check
  assign go = select_valid && ((select_touch & ~credit_available) == '0);
  assign probe_valid = go ? select_touch : '0;
  assign probe_data = select_row;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      credits_next[i] = credits[i] - CREDIT_BITS'(probe_valid[i]) + CREDIT_BITS'(credit_return[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {LANES{CREDIT_BITS'(QUEUE_DEPTH)}};
      credit_available <= '1;
    end else if (credit_reset) begin
      credits <= {LANES{CREDIT_BITS'(QUEUE_DEPTH)}};
      credit_available <= '1;
    end else begin
      credits <= credits_next;
      for (int i = 0; i < LANES; i++) begin
        credit_available[i] <= credits_next[i] != '0;
      end
    end
  end

  assign empty = !main_valid && !skid_valid && !select_valid;

endmodule
