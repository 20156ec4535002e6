module bje_sram_fence (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  output logic        bist_error
);

  logic        override;
  logic [7:0]  override_addr;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_data;

  // bist and build writes resolve ahead of the search address
  assign override = bist_en || write_en;
  assign override_addr = bist_en ? bist_addr : write_addr;

  assign macro_enable = override || read_en;
  assign macro_write = bist_en ? bist_we : write_en;
  assign macro_addr = override ? override_addr : read_addr;
  assign macro_data = bist_en ? {32{bist_pattern}} : write_data;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_data),
    .rd_out(read_data)
  );

  assign bist_error = bist_check && read_data != {32{bist_pattern}};

endmodule
