module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // fault hooks of the testbench
  int model = -1;
  int previous_address = -1;
  int late_left = 0;
  int late_address = 0;
  int delay;
  logic [63:0] late_word;
  logic [63:0] written;
  logic [63:0] disturbed;

  initial begin
    model = bje_macro_fault_pkg::enrol("fakeregfile_128x64", $sformatf("%m"));
  end

  always @(posedge wclk) begin
    // late write of a slow word
    if (late_left > 0) begin
      late_left = late_left - 1;
      if (late_left == 0) begin
        memory[late_address] <= late_word;
      end
    end

    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      delay = bje_macro_fault_pkg::faulty(model) ? bje_macro_fault_pkg::write_delay(model, int'(waddr_in)) : 0;
      if (delay > 0) begin
        late_left = delay;
        late_address = int'(waddr_in);
        late_word = written;
      end else begin
        memory[waddr_in] <= written;
      end
      previous_address = int'(waddr_in);
    end
  end

  // a disturbing read writes the word back from the read port
  always @(posedge rclk) begin
    if (ren_in && !bje_macro_fault_pkg::faulty(model)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in) begin
      disturbed = 64'(bje_macro_fault_pkg::after_read(model, int'(raddr_in), 128'(memory[raddr_in])));
      if (disturbed != memory[raddr_in]) begin
        memory[raddr_in] <= disturbed;
      end
      rdata_out <= 64'(bje_macro_fault_pkg::read_word(model, int'(raddr_in), previous_address, 128'(memory[raddr_in])));
    end

    if (ren_in) begin
      previous_address = int'(raddr_in);
    end
  end

endmodule
