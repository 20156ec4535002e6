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
  input  logic range_change,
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
  localparam int LANE_BITS = $clog2(LANES);
  localparam int HALF = KEY_BITS / 2;

  logic transfer;
  logic open_next;
  logic counted;

  logic main_valid;
  row_t main_row;
  logic skid_valid;
  row_t skid_row;
  logic main_free;
  logic skid_valid_next;

  logic [LANE_BITS-1:0] sweep_lane;
  logic [$clog2(LANES+1)-1:0] settle_count;
  logic sweeping;
  logic ranges_ready;
  logic operand_valid;
  logic [LANE_BITS-1:0] operand_lane;
  logic [KEY_BITS-1:0] operand_first;
  logic [KEY_BITS-1:0] operand_next;
  logic half_valid;
  logic [LANE_BITS-1:0] half_lane;
  logic [HALF:0] lower_half;
  logic [HALF:0] upper_half;
  logic [HALF-1:0] first_high;
  logic [HALF-1:0] next_high;
  logic [HALF:0] lower_top;
  logic [HALF:0] upper_top;
  logic [LANES-1:0][KEY_BITS-1:0] lower_limit;
  logic [LANES-1:0] lower_open;
  logic [LANES-1:0] upper_open;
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
        s_probe_tready <= continue_allow && ranges_ready;
      end else begin
        s_probe_tready <= start_allow && ranges_ready && !transfer && s_probe_tvalid && !s_build_tvalid && !s_build_tready;
      end
      probe_open <= open_next;
      main_valid <= main_free ? (skid_valid || transfer) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  // both registers load whenever they are free, so that no pin reaches their enables
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_row <= skid_valid ? skid_row : s_probe_tdata;
    end
    if (!skid_valid || main_free) begin
      skid_row <= s_probe_tdata;
    end
  end

  assign last_accepted = transfer && s_probe_tlast;

  // the count follows one cycle behind the port, to keep the pins off its carry chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      probe_count <= '0;
    end else begin
      counted <= transfer;
      if (counted) begin
        probe_count <= probe_count + 1'b1;
      end
    end
  end

  // key range of every lane, widened by the band and saturated
  // the ranges change only with a build or an apply, so one adder sweeps the lanes in halves
  // of 16 bits, and probes wait until a whole sweep has followed the last change
  assign sweeping = range_change || settle_count != '0;
  assign ranges_ready = !sweeping && !operand_valid && !half_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      sweep_lane <= '0;
      operand_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      if (range_change) begin
        settle_count <= ($clog2(LANES+1))'(LANES);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      sweep_lane <= sweep_lane + 1'b1;
      operand_valid <= sweeping;
      half_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      operand_lane <= sweep_lane;
      operand_first <= first_key[sweep_lane];
      if (sweep_lane != LANE_BITS'(LANES - 1) && lane_nonempty[sweep_lane + 1'b1]) begin
        operand_next <= first_key[sweep_lane + 1'b1];
      end else begin
        operand_next <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      half_lane <= operand_lane;
      lower_half <= {1'b0, operand_first[HALF-1:0]} - {1'b0, width_high[HALF-1:0]};
      upper_half <= {1'b0, operand_next[HALF-1:0]} + {1'b0, width_low[HALF-1:0]};
      first_high <= operand_first[KEY_BITS-1:HALF];
      next_high <= operand_next[KEY_BITS-1:HALF];
    end
  end

  assign lower_top = {1'b0, first_high} - {1'b0, width_high[KEY_BITS-1:HALF]} - (HALF + 1)'(lower_half[HALF]);
  assign upper_top = {1'b0, next_high} + {1'b0, width_low[KEY_BITS-1:HALF]} + (HALF + 1)'(upper_half[HALF]);

  // a saturated end is kept as a flag beside the raw sum
  always_ff @(posedge clk) begin
    if (half_valid) begin
      lower_limit[half_lane] <= {lower_top[HALF-1:0], lower_half[HALF-1:0]};
      upper_limit[half_lane] <= {upper_top[HALF-1:0], upper_half[HALF-1:0]};
      lower_open[half_lane] <= lower_top[HALF];
      upper_open[half_lane] <= upper_top[HALF];
    end
  end

  // lane select
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      touch[i] = lane_nonempty[i] && (lower_open[i] || main_row.key >= lower_limit[i])
                 && (upper_open[i] || main_row.key <= upper_limit[i]);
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
