package bje_model_pkg;

  import bje_pkg::*;

  localparam logic [31:0] KEY_MAX = 32'hffff_ffff;

  typedef struct packed {
    logic [31:0] width_low;
    logic [31:0] width_high;
    logic [1:0] operator1;
    logic [1:0] operator0;
  } config_t;

  typedef logic [LANES-1:0] lane_mask_t;

  // band and predicates

  function automatic logic [31:0] band_low(logic [31:0] key, config_t setting);
    if (key < setting.width_low) begin
      return 32'd0;
    end
    return key - setting.width_low;
  endfunction

  function automatic logic [31:0] band_high(logic [31:0] key, config_t setting);
    logic [32:0] sum;
    sum = {1'b0, key} + {1'b0, setting.width_high};
    if (sum[32]) begin
      return KEY_MAX;
    end
    return sum[31:0];
  endfunction

  function automatic bit compare(logic [1:0] operation, logic [31:0] left, logic [31:0] right);
    case (operation)
      OP_LT: return left < right;
      OP_LE: return left <= right;
      OP_GT: return left > right;
      default: return left >= right;
    endcase
  endfunction

  function automatic bit row_matches(row_t row, row_t probe, config_t setting);
    logic [31:0] low;
    logic [31:0] high;
    low = band_low(probe.key, setting);
    high = band_high(probe.key, setting);
    if (row.key < low || row.key > high) begin
      return 1'b0;
    end
    return compare(setting.operator0, row.attr0, probe.attr0)
        && compare(setting.operator1, row.attr1, probe.attr1);
  endfunction

  function automatic logic [31:0] pred_ops_word(config_t setting);
    return {28'd0, setting.operator1, setting.operator0};
  endfunction

  function automatic pair_t make_pair(row_t row, row_t probe);
    pair_t pair;
    pair.probe_id = probe.id;
    pair.row_id = row.id;
    return pair;
  endfunction

  // engine state after a build

  class engine_model;

    row_t stored[$];
    int position_of_id[logic [31:0]];
    bit unsorted;
    bit overflow;
    bit build_open;
    bit build_valid;

    function new();
      clear();
    endfunction

    // rst_n, BIST and the start of a build all empty the lanes
    function void clear();
      stored.delete();
      position_of_id.delete();
      build_open = 1'b0;
      build_valid = 1'b0;
    endfunction

    function void reset_status();
      unsorted = 1'b0;
      overflow = 1'b0;
    endfunction

    // build fill

    function void start_build();
      clear();
      reset_status();
      build_open = 1'b1;
    endfunction

    function bit add_row(row_t row);
      if (stored.size() > 0 && row.key < stored[stored.size() - 1].key) begin
        unsorted = 1'b1;
        return 1'b0;
      end
      if (stored.size() >= ENGINE_ROWS) begin
        overflow = 1'b1;
        return 1'b0;
      end
      if (!position_of_id.exists(row.id)) begin
        position_of_id[row.id] = stored.size();
      end
      stored.push_back(row);
      return 1'b1;
    endfunction

    function void end_build();
      build_open = 1'b0;
      build_valid = 1'b1;
    endfunction

    function int row_count(int lane);
      int count;
      count = stored.size() - lane * LANE_ROWS;
      if (count < 0) begin
        return 0;
      end
      if (count > LANE_ROWS) begin
        return LANE_ROWS;
      end
      return count;
    endfunction

    function logic [31:0] first_key(int lane);
      if (row_count(lane) == 0) begin
        return KEY_MAX;
      end
      return stored[lane * LANE_ROWS].key;
    endfunction

    function int last_lane();
      return (stored.size() + LANE_ROWS - 1) / LANE_ROWS - 1;
    endfunction

    function row_t lane_row(int lane, int row);
      return stored[lane * LANE_ROWS + row];
    endfunction

    function int position(logic [31:0] id);
      if (!position_of_id.exists(id)) begin
        return -1;
      end
      return position_of_id[id];
    endfunction

    // lane selection

    function logic [31:0] next_first_key(int lane);
      if (lane >= last_lane()) begin
        return KEY_MAX;
      end
      return first_key(lane + 1);
    endfunction

    function lane_mask_t touched(row_t probe, config_t setting);
      lane_mask_t lanes;
      logic [31:0] low;
      logic [31:0] high;
      low = band_low(probe.key, setting);
      high = band_high(probe.key, setting);
      lanes = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (row_count(lane) > 0 && high >= first_key(lane) && low <= next_first_key(lane)) begin
          lanes[lane] = 1'b1;
        end
      end
      return lanes;
    endfunction

    // matching rows, in row order

    function int first_at_or_above(logic [31:0] key);
      int low;
      int high;
      low = 0;
      high = stored.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (stored[middle].key < key) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function void band_matches(row_t probe, config_t setting, ref int positions[$]);
      logic [31:0] low;
      logic [31:0] high;
      positions.delete();
      low = band_low(probe.key, setting);
      high = band_high(probe.key, setting);
      for (int index = first_at_or_above(low); index < stored.size(); index++) begin
        if (stored[index].key > high) begin
          break;
        end
        if (row_matches(stored[index], probe, setting)) begin
          positions.push_back(index);
        end
      end
    endfunction

    function void lane_positions(row_t probe, config_t setting, int lane, ref int positions[$]);
      int all[$];
      positions.delete();
      band_matches(probe, setting, all);
      foreach (all[index]) begin
        if (all[index] / LANE_ROWS == lane) begin
          positions.push_back(all[index]);
        end
      end
    endfunction

    function void lane_pairs(row_t probe, config_t setting, int lane, ref pair_t pairs[$]);
      int positions[$];
      pairs.delete();
      lane_positions(probe, setting, lane, positions);
      foreach (positions[index]) begin
        pairs.push_back(make_pair(stored[positions[index]], probe));
      end
    endfunction

    function int pair_total(row_t probe, config_t setting);
      int positions[$];
      band_matches(probe, setting, positions);
      return positions.size();
    endfunction

    // group search

    function logic [31:0] fence_key(int lane, int group);
      if (group * GROUP_ROWS >= row_count(lane)) begin
        return KEY_MAX;
      end
      return lane_row(lane, group * GROUP_ROWS).key;
    endfunction

    // groups whose fence key is below bound (or at most bound), counted by bisection
    function int groups_below(int lane, logic [31:0] bound, bit inclusive);
      int low;
      int high;
      low = 0;
      high = LANE_GROUPS;
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (fence_key(lane, middle) < bound || (inclusive && fence_key(lane, middle) == bound)) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function void group_range(int lane, logic [31:0] low, logic [31:0] high,
                              output int first, output int last);
      int filled;
      filled = (row_count(lane) + GROUP_ROWS - 1) / GROUP_ROWS;
      first = groups_below(lane, low, 1'b0) - 1;
      last = groups_below(lane, high, 1'b1) - 1;
      if (first < 0) begin
        first = 0;
      end
      if (last < 0) begin
        last = 0;
      end
      if (filled > 0 && last > filled - 1) begin
        last = filled - 1;
      end
    endfunction

    function int streamed_groups(row_t probe, config_t setting, int lane);
      int first;
      int last;
      if (!touched(probe, setting)[lane]) begin
        return 0;
      end
      group_range(lane, band_low(probe.key, setting), band_high(probe.key, setting), first, last);
      return last - first + 1;
    endfunction

    // streamed group that holds the first match, counted from 0, or -1
    function int first_match_group(row_t probe, config_t setting, int lane);
      int first;
      int last;
      int positions[$];
      lane_positions(probe, setting, lane, positions);
      if (positions.size() == 0) begin
        return -1;
      end
      group_range(lane, band_low(probe.key, setting), band_high(probe.key, setting), first, last);
      return (positions[0] - lane * LANE_ROWS) / GROUP_ROWS - first;
    endfunction

  endclass

  // configuration registers of the ring
  // Only the top holds the shadows. A lane passes a frame to them unchanged, so a read of one
  // returns the data bytes that were sent.

  class ring_registers;

    config_t shadow;
    bit apply_pending;

    function new();
      reset();
    endfunction

    // ring_rst_n clears the shadows and drops a pending apply
    function void reset();
      shadow = '0;
      apply_pending = 1'b0;
    endfunction

    function bit configuration(logic [6:0] address);
      return address inside {REG_WIDTH_LOW, REG_WIDTH_HIGH, REG_PRED_OPS};
    endfunction

    // the top takes a frame with its own hop count or the broadcast bit
    function bit top_takes(logic [7:0] route);
      return route[7] || route == 8'(TOP_RING_HOP);
    endfunction

    // a whole write frame, as it passes the top
    function void write(logic [7:0] route, logic [6:0] address, logic [31:0] data);
      if (!top_takes(route)) begin
        return;
      end
      if (address == REG_APPLY && data[0]) begin
        apply_pending = 1'b1;
      end
      if (apply_pending) begin
        return;
      end
      case (address)
        REG_WIDTH_LOW: shadow.width_low = data;
        REG_WIDTH_HIGH: shadow.width_high = data;
        REG_PRED_OPS: begin
          shadow.operator0 = data[1:0];
          shadow.operator1 = data[3:2];
        end
        default: ;
      endcase
    endfunction

    // APPLY has read 0: the top and every lane hold the shadows as they stood at the APPLY write
    function config_t apply_done();
      apply_pending = 1'b0;
      return shadow;
    endfunction

    // what a read of a configuration register or of APPLY returns from a node
    function logic [31:0] read(int node, logic [6:0] address, logic [31:0] sent);
      if (node != TOP_RING_HOP) begin
        return configuration(address) ? sent : 'x;
      end
      case (address)
        REG_WIDTH_LOW: return shadow.width_low;
        REG_WIDTH_HIGH: return shadow.width_high;
        REG_PRED_OPS: return pred_ops_word(shadow);
        REG_APPLY: return {31'd0, apply_pending};
        default: return 'x;
      endcase
    endfunction

  endclass

  // pairs of a lane for a probe packet, in probe order and then in row order
  function automatic void lane_sequence(engine_model model, row_t probes[$], config_t settings[$],
                                        int lane, ref pair_t expected[$]);
    pair_t pairs[$];
    expected.delete();
    foreach (probes[index]) begin
      model.lane_pairs(probes[index], settings[index], lane, pairs);
      foreach (pairs[item]) begin
        expected.push_back(pairs[item]);
      end
    end
  endfunction

  // the result packet ends on the beat that leaves no pair of the join behind
  function automatic int packet_total(engine_model model, row_t probes[$], config_t settings[$]);
    int total;
    total = 0;
    foreach (probes[index]) begin
      total += model.pair_total(probes[index], settings[index]);
    end
    return total;
  endfunction

endpackage
