module bje_mbist_control
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start bit of the TAP, in the tck domain
  input  logic start,

  // sequencer
  input  logic grant,
  output logic waiting,
  output logic active,
  output logic run_start,
  output logic credit_reset,

  // lanes
  output logic bist_run,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0][LANE_MACROS-1:0] lane_fail,

  // status
  output logic busy,
  output logic done,
  output logic aborted,
  output logic [LANES*LANE_MACROS-1:0] fail
);

  // the lanes flush their queues after bist_run falls, so streams stay held a little longer
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN,
    STATE_SETTLE
  } state_t;

  state_t state;
  logic start_sync;
  logic start_seen;
  logic start_rise;
  logic all_done;
  logic [LANES-1:0] lane_done_taken;
  logic [LANES-1:0][LANE_MACROS-1:0] lane_fail_taken;
  logic stop;
  logic capture;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;

  bje_sync #(
    .STAGES(2)
  ) u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(start),
    .q(start_sync)
  );

  // a start bit still set after a core reset must not begin a run, hence the reset value of one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_sync;
    end
  end

  // the lanes' status crosses the die from the route registers, so it is taken into the hub first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_taken <= '0;
    end else begin
      lane_done_taken <= lane_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_fail_taken <= lane_fail;
  end

  assign start_rise = start_sync && !start_seen;
  assign all_done = lane_done_taken == '1;
  assign run_start = state == STATE_WAIT && start_sync && grant;
  assign stop = state == STATE_RUN && (!start_sync || all_done);
  assign credit_reset = stop;
  assign waiting = state == STATE_WAIT;
  assign active = state == STATE_RUN || state == STATE_SETTLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      settle_count <= '0;
      bist_run <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_rise) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!start_sync) begin
            state <= STATE_IDLE;
          end else if (grant) begin
            state <= STATE_RUN;
            bist_run <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (stop) begin
            state <= STATE_SETTLE;
            settle_count <= '1;
            bist_run <= 1'b0;
          end
        end
        STATE_SETTLE: begin
          if (settle_count == '0) begin
            state <= STATE_IDLE;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        end
      endcase
    end
  end

  // status, kept until the next run starts
  // busy crosses to tck, so it has a register of its own rather than a state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (run_start) begin
      busy <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (stop) begin
      busy <= 1'b0;
      done <= start_sync;
      aborted <= !start_sync;
    end
  end

  // the lanes hold their fail bits until the next run, so the capture can wait a cycle and
  // keep the wide enable off the lane-done compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= stop && start_sync;
    end
  end

  // the TAP reads the fail bits only while done is set, so they need no reset
  always_ff @(posedge clk) begin
    if (capture) begin
      fail <= lane_fail_taken;
    end
  end

endmodule
