`timescale 1ns / 1ps

module reset_bench;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;

  wire s_probe_tready;
  wire s_build_tready;
  wire m_result_tvalid;
  wire [255:0] m_result_tdata;
  wire [31:0] m_result_tkeep;
  wire m_result_tlast;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire tdo;
  wire [9:0] scan_out;

  // inputs idle: no transfers, the result sink ready, TAP held in Test-Logic-Reset
  bje_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_probe_tvalid(1'b0),
    .s_probe_tready(s_probe_tready),
    .s_probe_tdata(128'b0),
    .s_probe_tlast(1'b0),
    .s_build_tvalid(1'b0),
    .s_build_tready(s_build_tready),
    .s_build_tdata(128'b0),
    .s_build_tlast(1'b0),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(1'b1),
    .m_result_tdata(m_result_tdata),
    .m_result_tkeep(m_result_tkeep),
    .m_result_tlast(m_result_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out)
  );

  // clocks with unrelated phases
  always #0.5 clk = ~clk;

  initial begin
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin
    #7.3;
    forever begin
      tck = 1'b1;
      #10 tck = 1'b0;
      #10;
    end
  end

  // Each reset is low from time 0 for its minimum number of its own clock's
  // cycles and rises off the clock edges. A count of 0 leaves it high.
  int rst_cycles = 16;
  int ring_rst_cycles = 8;
  int trst_cycles = 2;
  int check_cycles = 600;

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
    void'($value$plusargs("trst_cycles=%d", trst_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("reset_setup rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles, trst_n %0d tck cycles, %0d clk cycles checked",
             rst_cycles, ring_rst_cycles, trst_cycles, check_cycles);
    rst_n = rst_cycles == 0;
    ring_rst_n = ring_rst_cycles == 0;
    trst_n = trst_cycles == 0;
    fork
      #(rst_cycles * 1.0 + 0.25) rst_n = 1'b1;
      #(ring_rst_cycles * 5.0 + 0.3) ring_rst_n = 1'b1;
      #(trst_cycles * 20.0 + 0.4) trst_n = 1'b1;
    join
  end

  // Every output is sampled in the middle of each clk cycle from 100 ns, after
  // all domains have left reset (the ring clock domain last, at 60.3 ns). The
  // first eight are control outputs and fail on X or Z, the last two are
  // payloads and are only counted.
  localparam int OUTPUTS = 10;
  string name [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic bit known(logic [255:0] value, int width);
    for (int position = 0; position < width; position++) begin
      if ($isunknown(value[position])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic sample(int output_index, logic [255:0] value, int width);
    if (!known(value, width)) begin
      if (unknown[output_index] == 0) begin
        first_unknown[output_index] = $realtime;
      end
      unknown[output_index]++;
    end
  endtask

  initial begin
    name = '{"s_probe_tready", "s_build_tready", "m_result_tvalid", "m_result_tkeep", "m_result_tlast",
             "ring_out_valid", "tdo", "scan_out", "m_result_tdata", "ring_out_data"};
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = 0;
    end
    #100;
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      sample(0, 256'(s_probe_tready), 1);
      sample(1, 256'(s_build_tready), 1);
      sample(2, 256'(m_result_tvalid), 1);
      sample(3, 256'(m_result_tkeep), 32);
      sample(4, 256'(m_result_tlast), 1);
      sample(5, 256'(ring_out_valid), 1);
      sample(6, 256'(tdo), 1);
      sample(7, 256'(scan_out), 10);
      sample(8, m_result_tdata, 256);
      sample(9, 256'(ring_out_data), 8);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_result %s %s samples %0d unknown %0d first %0.2f", name[index],
               index < 8 ? "control" : "payload", check_cycles, unknown[index], first_unknown[index]);
    end
    $display("reset_bench done at %0t", $time);
    $finish;
  end

endmodule
