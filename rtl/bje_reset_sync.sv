module bje_reset_sync #(
  parameter int PIPELINE = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic synchronized;
  logic [PIPELINE-1:0] pipeline;

  // the synchronized signal is the reset itself, so the synchronizer has none
  bje_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(async_rst_n),
    .q(synchronized)
  );

  always_ff @(posedge clk) begin
    pipeline <= {pipeline[PIPELINE-2:0], synchronized};
  end

  assign rst_n = pipeline[PIPELINE-1];

endmodule
