module bje_broadcast
  import bje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // sources, never two in one cycle
  input  logic clear_valid,
  input  logic [LANES-1:0] row_valid,
  input  logic [ROW_BITS-1:0] row_data,
  input  logic [LANES-1:0] probe_valid,
  input  logic [ROW_BITS-1:0] probe_data,
  input  logic [LANES-1:0] marker_valid,
  input  logic load_valid,
  input  logic [KEY_BITS-1:0] load_width_low,
  input  logic [KEY_BITS-1:0] load_width_high,
  input  logic [3:0] load_pred_ops,

  // command register
  output logic [LANES-1:0] cmd_valid,
  output logic [1:0] cmd_kind,
  output logic [ROW_BITS-1:0] cmd_data
);

  logic control_valid;
  logic [ROW_BITS-1:0] control_data;

  assign control_valid = clear_valid || load_valid;

  always_comb begin
    control_data = '0;
    control_data[CONTROL_CLEAR] = clear_valid;
    control_data[CONTROL_APPLY] = load_valid;
    if (load_valid) begin
      control_data[CONTROL_WIDTH_LOW +: KEY_BITS] = load_width_low;
      control_data[CONTROL_WIDTH_HIGH +: KEY_BITS] = load_width_high;
      control_data[CONTROL_PRED_OPS +: 4] = load_pred_ops;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= row_valid | probe_valid | marker_valid | {LANES{control_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid != '0) begin
      cmd_kind <= CMD_ROW;
      cmd_data <= row_data;
    end else if (probe_valid != '0) begin
      cmd_kind <= CMD_PROBE;
      cmd_data <= probe_data;
    end else if (marker_valid != '0) begin
      cmd_kind <= CMD_END;
    end else if (control_valid) begin
      cmd_kind <= CMD_CONTROL;
      cmd_data <= control_data;
    end
  end

endmodule
