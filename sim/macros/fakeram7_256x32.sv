module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [0:255];

  // fault hooks of the testbench
  int model = -1;
  int previous_address = -1;
  int late_left = 0;
  int late_address = 0;
  int delay;
  logic [31:0] late_word;
  logic [31:0] disturbed;

  initial begin
    model = bje_macro_fault_pkg::enrol("fakeram7_256x32", $sformatf("%m"));
  end

  always @(posedge clk) begin
    // late write of a slow word
    if (late_left > 0) begin
      late_left = late_left - 1;
      if (late_left == 0) begin
        memory[late_address] <= late_word;
      end
    end

    if (ce_in && !bje_macro_fault_pkg::faulty(model)) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in) begin
      delay = bje_macro_fault_pkg::write_delay(model, int'(addr_in));
      disturbed = 32'(bje_macro_fault_pkg::after_read(model, int'(addr_in), 128'(memory[addr_in])));
      if (we_in && delay > 0) begin
        late_left = delay;
        late_address = int'(addr_in);
        late_word = wd_in;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (disturbed != memory[addr_in]) begin
        memory[addr_in] <= disturbed;
      end
      rd_out <= 32'(bje_macro_fault_pkg::read_word(model, int'(addr_in), previous_address, 128'(memory[addr_in])));
    end

    if (ce_in) begin
      previous_address = int'(addr_in);
    end
  end

endmodule
