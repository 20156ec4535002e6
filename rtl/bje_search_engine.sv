module bje_search_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          scan_en,
  input  logic [31:0]   width_low,
  input  logic [31:0]   width_high,
  input  logic [10:0]   row_count,
  output logic          ready,
  input  logic          start,
  input  bje_pkg::row_t probe,
  input  logic          fence_write,
  input  logic [7:0]    fence_address,
  input  logic [31:0]   fence_key,
  output logic          result_available,
  output logic [7:0]    result_first,
  input  logic          result_take,
  input  logic          result_release,
  output logic [7:0]    result_last,
  output logic [31:0]   result_low,
  output logic [31:0]   result_high,
  output logic [31:0]   result_attr0,
  output logic [31:0]   result_attr1,
  output logic [31:0]   result_id,
  output logic          idle,
  input  logic          bist_en,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_pattern,
  input  logic          bist_check,
  output logic          bist_error
);

  logic        load_pending;
  logic [31:0] probe_low;
  logic [31:0] probe_high;
  logic [31:0] probe_attr0;
  logic [31:0] probe_attr1;
  logic [31:0] probe_id;

  logic       first_active;
  logic       first_check;
  logic [7:0] first_step;
  logic [7:0] first_index;
  logic [7:0] first_candidate;
  logic       first_select;
  logic       first_compare;
  logic       first_final;
  logic [7:0] first_next;

  logic       last_active;
  logic       last_check;
  logic [7:0] last_step;
  logic [7:0] last_index;
  logic [7:0] last_candidate;
  logic       last_select;
  logic       last_compare;
  logic       last_final;
  logic [7:0] last_next;

  logic [31:0] fence_data;
  logic [31:0] operand;
  logic [7:0]  check_candidate;
  logic        beyond;
  logic        key_less;
  logic        key_equal;
  logic        first_hit;
  logic        last_hit;

  logic        waiting;
  logic        slot_load;
  logic        slot_valid;
  logic        slot_taken;
  logic [7:0]  slot_first;
  logic [7:0]  slot_last;
  logic [31:0] slot_low;
  logic [31:0] slot_high;
  logic [31:0] slot_attr0;
  logic [31:0] slot_attr1;
  logic [31:0] slot_id;

  logic [32:0] low_difference;
  logic [32:0] high_sum;
  logic        payload_clk;
  logic        slot_clk;

  // probe payload and band
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= start;
    end
  end

  assign low_difference = {1'b0, probe.key} - {1'b0, width_low};
  assign high_sum = {1'b0, probe.key} + {1'b0, width_high};

  bje_clock_gate u_payload_gate (
    .clk(clk),
    .enable(load_pending),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    probe_low <= low_difference[32] ? 32'd0 : low_difference[31:0];
    probe_high <= high_sum[32] ? 32'hffff_ffff : high_sum[31:0];
    probe_attr0 <= probe.attr0;
    probe_attr1 <= probe.attr1;
    probe_id <= probe.id;
  end

  // first-group search
  assign first_candidate = (first_step[7] ? 8'd0 : first_index) | first_step;
  assign first_select = first_active && !first_check;
  assign first_compare = first_active && first_check;
  assign first_final = first_compare && first_step[0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      first_active <= 1'b0;
      first_check <= 1'b0;
      first_step <= 8'd0;
    end else if (start) begin
      first_active <= 1'b1;
      first_check <= 1'b0;
      first_step <= 8'h80;
    end else if (first_select) begin
      first_check <= 1'b1;
    end else if (first_compare) begin
      first_active <= !first_step[0];
      first_check <= 1'b0;
      first_step <= first_step >> 1;
    end
  end

  // last-group search, one cycle behind
  assign last_candidate = (last_step[7] ? 8'd0 : last_index) | last_step;
  assign last_select = last_active && !last_check;
  assign last_compare = last_active && last_check;
  assign last_final = last_compare && last_step[0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      last_active <= 1'b0;
      last_check <= 1'b0;
      last_step <= 8'd0;
    end else if (load_pending) begin
      last_active <= 1'b1;
      last_check <= 1'b0;
      last_step <= 8'h80;
    end else if (last_select) begin
      last_check <= 1'b1;
    end else if (last_compare) begin
      last_active <= !last_step[0];
      last_check <= 1'b0;
      last_step <= last_step >> 1;
    end
  end

  // fence loop
  bje_sram_fence u_fence (
    .clk(clk),
    .write_en(fence_write),
    .write_addr(fence_address),
    .write_data(fence_key),
    .read_en(first_select || last_select),
    .read_addr(first_select ? first_candidate : last_candidate),
    .read_data(fence_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

  // groups past the row count fail both searches, which also clamps the last group
  assign operand = first_compare ? probe_low : probe_high;
  assign check_candidate = first_compare ? first_candidate : last_candidate;
  assign beyond = {1'b0, check_candidate, 2'b00} >= row_count;
  assign key_less = fence_data < operand;
  assign key_equal = fence_data == operand;
  assign first_hit = key_less && !beyond;
  assign last_hit = (key_less || key_equal) && !beyond;
  assign first_next = first_hit ? first_candidate : first_candidate & ~first_step;
  assign last_next = last_hit ? last_candidate : last_candidate & ~last_step;

  always_ff @(posedge clk) begin
    if (first_compare) begin
      first_index <= first_next;
    end
    if (last_compare) begin
      last_index <= last_next;
    end
  end

  // result slot
  assign slot_load = (last_final || waiting) && !slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting <= 1'b0;
      slot_valid <= 1'b0;
      slot_taken <= 1'b0;
    end else begin
      if (slot_load) begin
        waiting <= 1'b0;
      end else if (last_final) begin
        waiting <= 1'b1;
      end
      if (slot_load) begin
        slot_valid <= 1'b1;
      end else if (result_release) begin
        slot_valid <= 1'b0;
      end
      if (result_take) begin
        slot_taken <= 1'b1;
      end else if (result_release) begin
        slot_taken <= 1'b0;
      end
    end
  end

  bje_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_load),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_first <= first_index;
    slot_last <= waiting ? last_index : last_next;
    slot_low <= probe_low;
    slot_high <= probe_high;
    slot_attr0 <= probe_attr0;
    slot_attr1 <= probe_attr1;
    slot_id <= probe_id;
  end

  // a new probe may overlap the last compare only while the slot is free
  assign ready = !slot_valid && !waiting && (!first_active || first_final);
  assign result_available = (slot_valid && !slot_taken) || slot_load;
  assign result_first = slot_valid ? slot_first : first_index;
  assign result_last = slot_last;
  assign result_low = slot_low;
  assign result_high = slot_high;
  assign result_attr0 = slot_attr0;
  assign result_attr1 = slot_attr1;
  assign result_id = slot_id;
  assign idle = !load_pending && !first_active && !last_active && !waiting && !slot_valid;

endmodule
