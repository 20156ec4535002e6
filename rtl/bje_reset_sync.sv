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
    pipeline[0] <= synchronized;
    for (int stage = 1; stage < PIPELINE; stage++) begin
      pipeline[stage] <= pipeline[stage-1];
    end
  end

  assign rst_n = pipeline[PIPELINE-1];

endmodule
