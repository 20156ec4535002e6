module bje_compare_array (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                advance,
  input  logic [1:0]          op0,
  input  logic [1:0]          op1,
  input  logic [10:0]         row_count,
  input  logic                group_valid,
  input  logic                group_engine,
  input  logic [7:0]          group_index,
  input  logic                group_final,
  input  bje_pkg::row_t [3:0] rows,
  input  logic [31:0]         low_0,
  input  logic [31:0]         high_0,
  input  logic [31:0]         attr0_0,
  input  logic [31:0]         attr1_0,
  input  logic [31:0]         low_1,
  input  logic [31:0]         high_1,
  input  logic [31:0]         attr0_1,
  input  logic [31:0]         attr1_1,
  output logic                packed_valid,
  output logic                packed_engine,
  output logic                packed_final,
  output logic [2:0]          packed_count,
  output logic [3:0][31:0]    packed_ids,
  output logic                idle
);

  import bje_pkg::*;

  if (ROWS_PER_CYCLE != 4) begin : g_rows_per_cycle
    $fatal(1, "bje_compare_array supports ROWS_PER_CYCLE = 4 only, because fewer rows a cycle halve the streaming rate");
  end

  function automatic logic predicate(logic [1:0] op, logic [31:0] row_value, logic [31:0] probe_value);
    logic less;
    logic equal;
    less = row_value < probe_value;
    equal = row_value == probe_value;
    case (pred_op_t'(op))
      OP_LT: return less;
      OP_LE: return less || equal;
      OP_GT: return !less && !equal;
      default: return !less;
    endcase
  endfunction

  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] attr0;
  logic [31:0] attr1;
  logic [3:0]  match;

  logic             compared_valid;
  logic             compared_engine;
  logic             compared_final;
  logic [3:0]       compared_match;
  logic [3:0][31:0] compared_ids;

  logic [1:0]       position [4];
  logic [3:0][31:0] gathered;
  logic [2:0]       count;

  // stage 1, row predicates
  assign low = group_engine ? low_1 : low_0;
  assign high = group_engine ? high_1 : high_0;
  assign attr0 = group_engine ? attr0_1 : attr0_0;
  assign attr1 = group_engine ? attr1_1 : attr1_0;

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign match[row] = group_valid
                     && {1'b0, group_index, 2'(row)} < row_count
                     && rows[row].key >= low
                     && rows[row].key <= high
                     && predicate(op0, rows[row].attr0, attr0)
                     && predicate(op1, rows[row].attr1, attr1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      compared_valid <= 1'b0;
    end else if (advance) begin
      compared_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && group_valid) begin
      compared_engine <= group_engine;
      compared_final <= group_final;
      compared_match <= match;
      for (int row = 0; row < 4; row++) begin
        compared_ids[row] <= rows[row].id;
      end
    end
  end

  // stage 2, pack matching row ids in row order
  assign position[0] = 2'd0;
  assign position[1] = 2'(compared_match[0]);
  assign position[2] = 2'(compared_match[0]) + 2'(compared_match[1]);
  assign position[3] = 2'(compared_match[0]) + 2'(compared_match[1]) + 2'(compared_match[2]);
  assign count = 3'(compared_match[0]) + 3'(compared_match[1]) + 3'(compared_match[2]) + 3'(compared_match[3]);

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      gathered[place] = 32'd0;
      for (int row = 0; row < 4; row++) begin
        if (compared_match[row] && position[row] == 2'(place)) begin
          gathered[place] = gathered[place] | compared_ids[row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= compared_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && compared_valid) begin
      packed_engine <= compared_engine;
      packed_final <= compared_final;
      packed_count <= count;
      packed_ids <= gathered;
    end
  end

  assign idle = !compared_valid && !packed_valid;

endmodule
