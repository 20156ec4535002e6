module bje_sequencer
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // streams and pipelines
  input  logic build_open,
  input  logic build_busy,
  input  logic build_valid,
  input  logic s_build_tready,
  input  logic s_probe_tready,
  input  logic probe_open,
  input  logic last_accepted,
  input  logic dispatch_empty,

  // lanes and merge
  input  logic [LANES-1:0] lane_nonempty,
  input  logic [LANES-1:0] lane_done,
  input  logic merge_empty,
  input  logic output_empty,
  input  logic last_pushed,
  input  logic last_sent,

  // apply handshake
  input  logic apply_requested,
  input  logic ring_ready,
  output logic apply_ack,
  output logic working_load,

  // memory BIST
  input  logic bist_waiting,
  input  logic bist_active,
  output logic bist_grant,

  // stream permissions
  output logic probe_start_allow,
  output logic probe_continue_allow,
  output logic build_start_allow,

  // commands
  output logic [LANES-1:0] marker_valid,
  output logic load_valid,
  output logic close_packet,
  output logic idle
);

  // res_done falls a few cycles after a marker reaches the lane, so it is read only after this wait
  localparam int SETTLE_CYCLES = 8;
  localparam int LOAD_DELAY = 3;

  typedef enum logic [2:0] {
    STATE_RUN,
    STATE_HOLD,
    STATE_SETTLE,
    STATE_CHECK,
    STATE_CLOSE,
    STATE_FINISH,
    STATE_LOAD
  } state_t;

  state_t state;
  logic end_pending;
  logic for_apply;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic [LOAD_DELAY-1:0] load_pipe;

  logic apply_request;
  logic apply_dropped;
  logic apply_grant;
  logic lanes_done;
  logic running;

  assign apply_request = apply_requested && !apply_ack;
  assign apply_dropped = for_apply && !apply_requested;
  assign lanes_done = (lane_done | ~lane_nonempty) == '1;
  assign running = state == STATE_RUN;

  // requests that need a quiet engine
  assign apply_grant = running && !end_pending && apply_request && !build_open && !build_busy && !s_build_tready && !bist_active;
  assign bist_grant = running && bist_waiting && !apply_request && !build_open && !build_busy && !probe_open
                      && !end_pending && !s_build_tready && !s_probe_tready && dispatch_empty;

  // stream permissions
  assign probe_continue_allow = running && build_valid && !end_pending && !apply_request;
  assign probe_start_allow = probe_continue_allow && !build_open && !build_busy && !bist_waiting && !bist_active;
  assign build_start_allow = running && !probe_open && !end_pending && !apply_request && !bist_waiting && !bist_active
                             && !build_busy && dispatch_empty;
  assign idle = running && !build_open && !build_busy && !probe_open && !end_pending && !bist_waiting && !bist_active
                && !apply_request;

  // commands
  assign marker_valid = (state == STATE_HOLD && dispatch_empty && !apply_dropped) ? lane_nonempty : '0;
  assign load_valid = state == STATE_CHECK && for_apply && apply_requested && lanes_done && merge_empty && output_empty
                      && ring_ready;
  assign close_packet = state == STATE_CLOSE;
  assign working_load = load_pipe[LOAD_DELAY-1];

  // drain, then close the packet or load the working copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RUN;
      for_apply <= 1'b0;
      settle_count <= '0;
    end else begin
      case (state)
        STATE_RUN: begin
          if (end_pending) begin
            state <= STATE_HOLD;
            for_apply <= 1'b0;
          end else if (apply_grant) begin
            state <= STATE_HOLD;
            for_apply <= 1'b1;
          end
        end
        STATE_HOLD: begin
          if (apply_dropped) begin
            state <= STATE_RUN;
          end else if (dispatch_empty) begin
            state <= STATE_SETTLE;
            settle_count <= '1;
          end
        end
        STATE_SETTLE: begin
          if (apply_dropped) begin
            state <= STATE_RUN;
          end else if (settle_count == '0) begin
            state <= STATE_CHECK;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        end
        STATE_CHECK: begin
          if (apply_dropped) begin
            state <= STATE_RUN;
          end else if (load_valid) begin
            state <= STATE_LOAD;
          end else if (!for_apply && lanes_done && merge_empty) begin
            state <= STATE_CLOSE;
          end
        end
        STATE_CLOSE: begin
          if (last_pushed) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (!end_pending) begin
            state <= STATE_RUN;
          end
        end
        STATE_LOAD: begin
          if (working_load) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  // the lanes load at the third edge after the command register takes the load command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pipe <= '0;
      apply_ack <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      load_pipe <= {load_pipe[LOAD_DELAY-2:0], load_valid};
      if (!apply_requested) begin
        apply_ack <= 1'b0;
      end else if (working_load) begin
        apply_ack <= 1'b1;
      end
      if (last_accepted) begin
        end_pending <= 1'b1;
      end else if (last_sent) begin
        end_pending <= 1'b0;
      end
    end
  end

endmodule
