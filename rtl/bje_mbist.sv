module bje_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [9:0] error,
  output logic       start,
  output logic       stop,
  output logic       bist_en,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_pattern,
  output logic       bist_check,
  output logic       done,
  output logic [9:0] fail
);

  // march elements, then a few cycles to collect late errors
  localparam logic [2:0] ELEMENT_W0_UP = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0_UP = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;

  // the wrappers compare against bist_pattern in the cycle after a read, so
  // every read that a write follows is repeated once: the repeat carries the
  // expected pattern while the first read is checked
  localparam logic [1:0] STEP_READ = 2'd0;
  localparam logic [1:0] STEP_REPEAT = 2'd1;
  localparam logic [1:0] STEP_WRITE = 2'd2;

  logic       run_previous;
  logic       active;
  logic [2:0] element;
  logic [1:0] step;
  logic [7:0] address;
  logic       read_write;
  logic       descending;
  logic       read_pattern;
  logic       last_address;
  logic       element_end;

  assign start = run && !run_previous;
  assign stop = !run && run_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
    end else begin
      run_previous <= run;
    end
  end

  // element decode
  assign read_write = element == ELEMENT_R0W1_UP
                   || element == ELEMENT_R1W0_UP
                   || element == ELEMENT_R0W1_DOWN
                   || element == ELEMENT_R1W0_DOWN;
  assign descending = element == ELEMENT_R0W1_DOWN || element == ELEMENT_R1W0_DOWN;
  assign read_pattern = element == ELEMENT_R1W0_UP || element == ELEMENT_R1W0_DOWN;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign element_end = last_address && (!read_write || step == STEP_WRITE);

  assign bist_en = active;
  assign bist_addr = address;
  assign bist_we = element == ELEMENT_W0_UP || (read_write && step == STEP_WRITE);
  assign bist_pattern = read_write && step == STEP_WRITE ? !read_pattern : read_pattern;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      active <= 1'b0;
      element <= ELEMENT_W0_UP;
      step <= STEP_READ;
      address <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      element <= ELEMENT_W0_UP;
      step <= STEP_READ;
      address <= 8'd0;
    end else if (active) begin
      if (element == ELEMENT_DRAIN) begin
        address <= address + 8'd1;
        if (address == 8'd3) begin
          active <= 1'b0;
        end
      end else if (read_write && step != STEP_WRITE) begin
        step <= step + 2'd1;
      end else begin
        step <= STEP_READ;
        if (element_end) begin
          element <= element + 3'd1;
          address <= element == ELEMENT_R1W0_UP || element == ELEMENT_R0W1_DOWN ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
    end else begin
      bist_check <= active && !bist_we && element != ELEMENT_DRAIN && (!read_write || step == STEP_READ);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 10'd0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 10'd0;
    end else begin
      if (stop) begin
        done <= 1'b0;
      end else if (active && element == ELEMENT_DRAIN && address == 8'd3) begin
        done <= 1'b1;
      end

      if (active) begin
        fail <= fail | error;
      end
    end
  end

endmodule
