module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= 32'(bje_macro_fault_pkg::apply("fakeram7_256x32", $sformatf("%m"), 128'(memory[addr_in])));
    end
  end

endmodule
