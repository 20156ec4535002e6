`timescale 1ns / 1ps

module bje_lane_checker
  import bje_pkg::*;
  import bje_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_valid,
  input logic [1:0] cmd_kind,
  input logic       credit_return,
  input logic       res_valid,
  input logic       res_credit,
  input logic       res_done,
  input logic       bist_run
);

  // reset as the lane's pin register sees it
  bit reset_seen = 1'b0;
  logic reset_taken;
  logic in_reset;

  always @(posedge clk) begin
    reset_taken <= !rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign in_reset = !reset_seen || !rst_n || reset_taken;

  // commands taken
  logic command_taken;
  logic probe_taken;
  logic marker_taken;

  assign command_taken = cmd_valid && !bist_run && !in_reset;
  assign probe_taken = command_taken && cmd_kind == CMD_PROBE;
  assign marker_taken = command_taken && cmd_kind == CMD_END;

  // lane state seen from the pins
  logic marker_passed;
  logic command_last;
  logic probe_last;
  logic done_allowed;
  logic [6:0] probes_held;
  logic [3:0] pairs_unreturned;

  // A command sampled at one edge reaches res_done two edges later, through
  // the input and output pin registers, so done_allowed lags by that much.
  always @(posedge clk) begin
    if (in_reset) begin
      marker_passed <= 1'b0;
      command_last <= 1'b0;
      probe_last <= 1'b0;
      done_allowed <= 1'b0;
      probes_held <= 7'd0;
      pairs_unreturned <= 4'd0;
    end else begin
      if (marker_taken) begin
        marker_passed <= 1'b1;
      end else if (probe_taken) begin
        marker_passed <= 1'b0;
      end
      command_last <= probe_taken || marker_taken;
      probe_last <= probe_taken;
      done_allowed <= marker_passed && !command_last;
      probes_held <= probes_held + 7'(probe_taken) - 7'(credit_return);
      pairs_unreturned <= pairs_unreturned + 4'(res_valid) - 4'(res_credit);
    end
  end

  // res_done
  done_after_marker: assert property (@(posedge clk) !in_reset && res_done |-> done_allowed)
    else report_error($sformatf("%m at %0.1f ns: res_done high before an end marker has passed since the last probe",
                                $realtime));

  done_without_probe: assert property (@(posedge clk) !in_reset && res_done |-> probes_held == 7'(probe_last))
    else report_error($sformatf("%m at %0.1f ns: res_done high with %0d probes not returned by credit_return",
                                $realtime, probes_held - 7'(probe_last)));

  done_without_pair: assert property (@(posedge clk) !in_reset && res_done |-> !res_valid)
    else report_error($sformatf("%m at %0.1f ns: res_done high with a pair in the output register", $realtime));

  // probe credits
  probe_within_credit: assert property (@(posedge clk) probe_taken |-> probes_held < 7'(QUEUE_DEPTH))
    else report_error($sformatf("%m at %0.1f ns: probe sent with %0d probes already held", $realtime, probes_held));

  credit_for_probe: assert property (@(posedge clk) !in_reset && credit_return |-> probes_held != 7'd0)
    else report_error($sformatf("%m at %0.1f ns: credit_return with no probe held", $realtime));

  // result credits
  pair_within_credit: assert property (@(posedge clk) !in_reset && res_valid |-> pairs_unreturned < 4'(RESULT_CREDITS))
    else report_error($sformatf("%m at %0.1f ns: pair sent with %0d pairs awaiting res_credit", $realtime,
                                pairs_unreturned));

  credit_for_pair: assert property (@(posedge clk) !in_reset && res_credit |-> pairs_unreturned != 4'd0)
    else report_error($sformatf("%m at %0.1f ns: res_credit with no pair awaiting it", $realtime));

endmodule
