module bje_lane_input (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_kind,
  input  logic [127:0]         cmd_data,
  input  logic                 res_credit,
  input  logic                 bist_run,
  input  logic                 bist_stop,
  input  logic                 row_clear,
  output logic                 res_credit_taken,
  output logic                 bist_run_taken,
  output logic                 probe_command,
  output logic                 marker_command,
  output bje_pkg::row_t        command_row,
  output logic                 build_valid,
  output logic [9:0]           build_index,
  output logic [10:0]          row_count,
  output logic [31:0]          probe_count,
  output logic [31:0]          width_low,
  output logic [31:0]          width_high,
  output logic [1:0]           op0,
  output logic [1:0]           op1
);

  logic            command_valid;
  logic [1:0]      command_kind;
  logic            command_enable;
  logic            row_command;
  logic            control_command;
  logic            row_count_clear;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_kind <= 2'd0;
      res_credit_taken <= 1'b0;
      bist_run_taken <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      command_kind <= cmd_kind;
      res_credit_taken <= res_credit;
      bist_run_taken <= bist_run;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= cmd_data;
  end

  // command decode
  // the cycle in which bist_run is first seen low still belongs to the run,
  // because the queue and the row count are cleared at its end
  assign command_enable = command_valid && !bist_run_taken && !bist_stop;
  assign row_command = command_enable && command_kind == bje_pkg::CMD_ROW;
  assign probe_command = command_enable && command_kind == bje_pkg::CMD_PROBE;
  assign marker_command = command_enable && command_kind == bje_pkg::CMD_END;
  assign control_command = command_enable && command_kind == bje_pkg::CMD_CONTROL;

  // build write
  assign build_valid = row_command && !row_count[10];
  assign build_index = row_count[9:0];

  assign row_count_clear = row_clear || (control_command && command_row[bje_pkg::CONTROL_CLEAR]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 11'd0;
    end else if (row_count_clear) begin
      row_count <= 11'd0;
    end else if (build_valid) begin
      row_count <= row_count + 11'd1;
    end
  end

  // probes taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_count <= 32'd0;
    end else if (probe_command) begin
      probe_count <= probe_count + 32'd1;
    end
  end

  // working copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_low <= 32'd0;
      width_high <= 32'd0;
      op0 <= 2'd0;
      op1 <= 2'd0;
    end else if (control_command && command_row[bje_pkg::CONTROL_APPLY]) begin
      width_low <= command_row[bje_pkg::CONTROL_WIDTH_LOW +: 32];
      width_high <= command_row[bje_pkg::CONTROL_WIDTH_HIGH +: 32];
      op0 <= command_row[bje_pkg::CONTROL_PRED_OPS +: 2];
      op1 <= command_row[bje_pkg::CONTROL_PRED_OPS + 2 +: 2];
    end
  end

endmodule
