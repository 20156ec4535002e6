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
