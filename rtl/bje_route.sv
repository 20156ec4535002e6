module bje_route
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // towards the lane
  input  logic top_rst_n,
  input  logic top_cmd_valid,
  input  logic [1:0] top_cmd_kind,
  input  logic [ROW_BITS-1:0] top_cmd_data,
  input  logic top_res_credit,
  input  logic top_bist_run,
  output logic lane_rst_n,
  output logic lane_cmd_valid,
  output logic [1:0] lane_cmd_kind,
  output logic [ROW_BITS-1:0] lane_cmd_data,
  output logic lane_res_credit,
  output logic lane_bist_run,

  // back from the lane
  input  logic lane_credit_return,
  input  logic lane_res_valid,
  input  logic [PAIR_BITS-1:0] lane_res_pair,
  input  logic lane_res_done,
  input  logic lane_bist_done,
  input  logic [LANE_MACROS-1:0] lane_bist_fail,
  output logic top_credit_return,
  output logic top_res_valid,
  output logic [PAIR_BITS-1:0] top_res_pair,
  output logic top_res_done,
  output logic top_bist_done,
  output logic [LANE_MACROS-1:0] top_bist_fail
);

  // reset copy for the lane
  always_ff @(posedge clk) begin
    lane_rst_n <= top_rst_n;
  end

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cmd_valid <= 1'b0;
      lane_res_credit <= 1'b0;
      lane_bist_run <= 1'b0;
      top_credit_return <= 1'b0;
      top_res_valid <= 1'b0;
      top_res_done <= 1'b0;
      top_bist_done <= 1'b0;
    end else begin
      lane_cmd_valid <= top_cmd_valid;
      lane_res_credit <= top_res_credit;
      lane_bist_run <= top_bist_run;
      top_credit_return <= lane_credit_return;
      top_res_valid <= lane_res_valid;
      top_res_done <= lane_res_done;
      top_bist_done <= lane_bist_done;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    lane_cmd_kind <= top_cmd_kind;
    lane_cmd_data <= top_cmd_data;
    top_res_pair <= lane_res_pair;
    top_bist_fail <= lane_bist_fail;
  end

endmodule
