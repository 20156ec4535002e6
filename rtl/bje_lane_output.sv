module bje_lane_output (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pair_valid,
  output logic           pair_ready,
  input  bje_pkg::pair_t pair,
  input  logic           res_credit_taken,
  output logic           res_valid,
  output bje_pkg::pair_t res_pair,
  output logic [31:0]    pair_count,
  input  logic           probe_command,
  input  logic           marker_command,
  input  logic           lane_empty,
  output logic           res_done
);

  logic [3:0] credits;
  logic       send;
  logic       marker_taken;

  // result credits
  assign pair_ready = credits != 4'd0;
  assign send = pair_valid && pair_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(bje_pkg::RESULT_CREDITS);
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, res_credit_taken};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    res_pair <= pair;
  end

  // pairs sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 32'd0;
    end else if (send) begin
      pair_count <= pair_count + 32'd1;
    end
  end

  // done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_taken <= 1'b0;
      res_done <= 1'b0;
    end else begin
      if (marker_command) begin
        marker_taken <= 1'b1;
      end else if (probe_command) begin
        marker_taken <= 1'b0;
      end
      res_done <= marker_taken && !marker_command && !probe_command && lane_empty && !res_valid;
    end
  end

endmodule
