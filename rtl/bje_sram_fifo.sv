module bje_sram_fifo (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  output logic        bist_error
);

  logic        bist_hit;
  logic        bist_read_done;
  logic        macro_write;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic        macro_read;
  logic [6:0]  macro_read_addr;

  // bist addresses past the depth make no access
  assign bist_hit = !bist_addr[7];

  assign macro_write = bist_en ? bist_we && bist_hit : write_en;
  assign macro_write_addr = bist_en ? bist_addr[6:0] : write_addr;
  assign macro_write_data = bist_en ? {64{bist_pattern}} : write_data;
  assign macro_read = bist_en ? !bist_we && bist_hit : read_en;
  assign macro_read_addr = bist_en ? bist_addr[6:0] : read_addr;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(macro_read_addr),
    .rdata_out(read_data)
  );

  // a check after a skipped address compares nothing
  always_ff @(posedge clk) begin
    bist_read_done <= bist_en && !bist_we && bist_hit;
  end

  assign bist_error = bist_check && bist_read_done && read_data != {64{bist_pattern}};

endmodule
