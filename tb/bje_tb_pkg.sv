package bje_tb_pkg;

  import bje_pkg::*;
  import bje_model_pkg::*;

  // errors

  int error_count = 0;
  localparam int ERROR_PRINT_LIMIT = 40;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR: %s", text);
    end
  endfunction

  function automatic row_t make_row(logic [31:0] key, logic [31:0] id, logic [31:0] attr0,
                                    logic [31:0] attr1);
    row_t row;
    row.key = key;
    row.id = id;
    row.attr0 = attr0;
    row.attr1 = attr1;
    return row;
  endfunction

  function automatic config_t make_config(logic [31:0] width_low, logic [31:0] width_high,
                                          logic [1:0] operator0, logic [1:0] operator1);
    config_t setting;
    setting.width_low = width_low;
    setting.width_high = width_high;
    setting.operator0 = operator0;
    setting.operator1 = operator1;
    return setting;
  endfunction

  function automatic string config_text(config_t setting);
    return $sformatf("width %0d/%0d ops %0d/%0d", setting.width_low, setting.width_high,
                     setting.operator0, setting.operator1);
  endfunction

  // stimulus randomness, kept apart from $urandom so that a seed repeats a run
  class random_source;

    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

  endclass

  // probes and pairs of one probe packet

  class probe_record;
    row_t probe;
    longint accepted;
    int setting;
    int positions[LANES][$];
    longint first_cycle[LANES];
    longint last_cycle;
    int pair_count;

    function new(row_t value, longint cycle);
      probe = value;
      accepted = cycle;
      setting = 0;
      pair_count = 0;
      last_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        first_cycle[lane] = -1;
      end
    endfunction
  endclass

  typedef struct {
    int probe;
    int position;
    longint cycle;
  } arrival_t;

  class join_scoreboard;

    engine_model model;

    // configurations that probes of the open packet may have seen, in apply order
    config_t candidates[$];
    bit switch_allowed;

    // open probe packet
    bit packet_open;
    bit packet_closed;
    probe_record records[$];
    int index_of_id[logic [31:0]];
    arrival_t arrivals[LANES][$];
    longint ready_low[$];
    longint packet_start;

    // engine state that the ports show
    bit bist_pending;

    // counters since the last core reset, as the ring snapshots show them
    logic [31:0] probes_accepted;
    logic [31:0] pairs_transferred;
    logic [31:0] lane_probes[LANES];
    logic [31:0] lane_pairs[LANES];

    // results
    int packets_checked;
    int probes_checked;
    int pairs_checked;
    int latency_checks[LANES];
    int latency_worst[LANES];
    int last_setting;
    int setting_use[int];
    longint last_result_cycle;
    string step_name;

    function new();
      model = new();
      candidates.push_back('0);
      switch_allowed = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        latency_checks[lane] = 0;
        latency_worst[lane] = 0;
      end
      packets_checked = 0;
      probes_checked = 0;
      pairs_checked = 0;
      last_setting = 0;
      core_reset();
    endfunction

    function void drop_packet();
      packet_open = 1'b0;
      packet_closed = 1'b0;
      records.delete();
      index_of_id.delete();
      ready_low.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        arrivals[lane].delete();
      end
    endfunction

    // everything in flight is lost, the lanes are empty and the working copies are 0
    function void core_reset();
      drop_packet();
      model.clear();
      model.reset_status();
      bist_pending = 1'b0;
      probes_accepted = '0;
      pairs_transferred = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_probes[lane] = '0;
        lane_pairs[lane] = '0;
      end
    endfunction

    function bit idle();
      return !packet_open && !model.build_open;
    endfunction

    function void set_config(config_t setting);
      setting_use.delete();
      candidates.delete();
      candidates.push_back(setting);
      switch_allowed = 1'b0;
    endfunction

    // BIST starts at the next idle point and empties every lane
    function void bist_requested();
      if (idle()) begin
        model.clear();
      end else begin
        bist_pending = 1'b1;
      end
    endfunction

    function void lanes_cleared();
      model.clear();
      bist_pending = 1'b0;
    endfunction

    // port events

    function void build_row(row_t row, bit last, longint cycle);
      if (!model.build_open) begin
        if (packet_open) begin
          report_error($sformatf("cycle %0d: first build row accepted while a probe packet is open", cycle));
        end
        model.start_build();
      end
      void'(model.add_row(row));
      if (last) begin
        model.end_build();
      end
    endfunction

    function void probe(row_t row, bit last, longint cycle);
      probe_record record;
      if (!model.build_valid || model.build_open) begin
        report_error($sformatf("cycle %0d: probe %h accepted without a finished build", cycle, row.id));
      end
      if (packet_closed) begin
        report_error($sformatf("cycle %0d: probe %h accepted before the result packet ended", cycle, row.id));
      end
      if (!packet_open) begin
        packet_open = 1'b1;
        packet_start = cycle;
      end
      if (index_of_id.exists(row.id)) begin
        report_error($sformatf("cycle %0d: bench sent probe ID %h twice in one packet", cycle, row.id));
      end
      index_of_id[row.id] = records.size();
      record = new(row, cycle);
      records.push_back(record);
      probes_accepted++;
      if (last) begin
        packet_closed = 1'b1;
      end
    endfunction

    function void ready_was_low(longint cycle);
      if (packet_open) begin
        ready_low.push_back(cycle);
      end
    endfunction

    function void beat(logic [BEAT_BITS-1:0] data, logic [BEAT_BITS/8-1:0] keep, bit last, longint cycle);
      int pairs;
      pairs = 0;
      for (int slot = 0; slot < BEAT_PAIRS; slot++) begin
        logic [7:0] qualifier;
        qualifier = keep[8*slot +: 8];
        if (qualifier != 8'h00 && qualifier != 8'hff) begin
          report_error($sformatf("cycle %0d: tkeep %h splits pair %0d", cycle, keep, slot));
        end
        if (qualifier != 8'h00) begin
          if (slot != pairs) begin
            report_error($sformatf("cycle %0d: tkeep %h not contiguous from bit 0", cycle, keep));
          end
          pairs++;
          take_pair(data[PAIR_BITS*slot +: PAIR_BITS], cycle);
        end
      end
      last_result_cycle = cycle;
      if (!packet_open && (pairs > 0 || last)) begin
        report_error($sformatf("cycle %0d: result beat with %0d pairs, tlast %0d, outside a join", cycle, pairs, last));
        return;
      end
      if (last) begin
        if (!packet_closed) begin
          report_error($sformatf("cycle %0d: tlast before the last probe was accepted", cycle));
        end
        finish_packet(cycle);
      end
    endfunction

    function void take_pair(pair_t pair, longint cycle);
      int index;
      int position;
      int lane;
      arrival_t arrival;
      pairs_transferred++;
      if (!packet_open) begin
        return;
      end
      if (!index_of_id.exists(pair.probe_id)) begin
        report_error($sformatf("cycle %0d: pair (%h, %h) for a probe not in the packet", cycle, pair.probe_id, pair.row_id));
        return;
      end
      position = model.position(pair.row_id);
      if (position < 0) begin
        report_error($sformatf("cycle %0d: pair (%h, %h) names no stored row", cycle, pair.probe_id, pair.row_id));
        return;
      end
      index = index_of_id[pair.probe_id];
      lane = position / LANE_ROWS;
      if (records[index].first_cycle[lane] < 0) begin
        records[index].first_cycle[lane] = cycle;
      end
      records[index].last_cycle = cycle;
      records[index].pair_count++;
      records[index].positions[lane].push_back(position);
      arrival.probe = index;
      arrival.position = position;
      arrival.cycle = cycle;
      arrivals[lane].push_back(arrival);
    endfunction

    // packet checks

    // the pairs of one probe, as sets, lane by lane
    function bit probe_fits(int index, int setting);
      int expected[$];
      int received[$];
      for (int lane = 0; lane < LANES; lane++) begin
        model.lane_positions(records[index].probe, candidates[setting], lane, expected);
        received = records[index].positions[lane];
        received.sort();
        if (expected != received) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void explain_probe(int index);
      int expected[$];
      config_t original[$];
      original = candidates;
      candidates.delete();
      candidates.push_back('0);
      if (probe_fits(index, 0)) begin
        $display("  probe %0d fits the reset configuration", index);
      end
      candidates = original;
      foreach (candidates[setting]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          model.lane_positions(records[index].probe, candidates[setting], lane, expected);
          if (expected.size() > 0 || records[index].positions[lane].size() > 0) begin
            $display("  probe %0d key %h, %s, lane %0d: expected %0d pairs (first row %0d), got %0d (first row %0d)",
                     index, records[index].probe.key, config_text(candidates[setting]), lane,
                     expected.size(), expected.size() > 0 ? expected[0] : -1,
                     records[index].positions[lane].size(),
                     records[index].positions[lane].size() > 0 ? records[index].positions[lane][0] : -1);
          end
        end
      end
    endfunction

    function bit ready_low_between(longint first, longint last);
      int low;
      int high;
      low = 0;
      high = ready_low.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (ready_low[middle] < first) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low < ready_low.size() && ready_low[low] <= last;
    endfunction

    function void finish_packet(longint cycle);
      int setting;
      int fixed[$];
      row_t probe_rows[$];
      config_t used[$];
      pair_t expected[$];
      int total;
      longint lane_busy[LANES];
      longint pairs_left_by;

      // one configuration for each probe, in apply order
      setting = 0;
      if (!switch_allowed) begin
        foreach (candidates[option]) begin
          fixed.push_back(option);
        end
      end
      foreach (records[index]) begin
        int chosen;
        chosen = -1;
        if (switch_allowed) begin
          for (int option = setting; option < candidates.size(); option++) begin
            if (probe_fits(index, option)) begin
              chosen = option;
              break;
            end
          end
        end else begin
          int still[$];
          foreach (fixed[item]) begin
            if (probe_fits(index, fixed[item])) begin
              still.push_back(fixed[item]);
            end
          end
          if (still.size() > 0) begin
            fixed = still;
            chosen = fixed[0];
          end
        end
        if (chosen < 0) begin
          report_error($sformatf("cycle %0d: %s: probe %0d (ID %h, accepted at %0d) pairs match no single configuration",
                                 cycle, step_name, index, records[index].probe.id, records[index].accepted));
          if (error_count <= ERROR_PRINT_LIMIT) begin
            explain_probe(index);
          end
          chosen = setting;
        end
        setting = chosen;
        records[index].setting = chosen;
      end
      if (!switch_allowed && fixed.size() > 0) begin
        foreach (records[index]) begin
          records[index].setting = fixed[0];
        end
        setting = fixed[0];
      end
      last_setting = setting;

      // order within each lane, and nothing left behind at tlast
      foreach (records[index]) begin
        probe_rows.push_back(records[index].probe);
        used.push_back(candidates[records[index].setting]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sequence(model, probe_rows, used, lane, expected);
        for (int item = 0; item < arrivals[lane].size() || item < expected.size(); item++) begin
          pair_t got;
          if (item < arrivals[lane].size()) begin
            got.probe_id = records[arrivals[lane][item].probe].probe.id;
            got.row_id = model.stored[arrivals[lane][item].position].id;
          end
          if (item >= arrivals[lane].size() || item >= expected.size() || got != expected[item]) begin
            report_error($sformatf("cycle %0d: %s: lane %0d pair %0d is %s, expected %s", cycle, step_name, lane, item,
                                   item < arrivals[lane].size() ? $sformatf("(%h, %h)", got.probe_id, got.row_id) : "missing",
                                   item < expected.size() ? $sformatf("(%h, %h)", expected[item].probe_id, expected[item].row_id) : "none"));
            break;
          end
        end
      end
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += arrivals[lane].size();
      end
      if (total != packet_total(model, probe_rows, used)) begin
        report_error($sformatf("cycle %0d: %s: tlast after %0d pairs, the join has %0d", cycle, step_name, total,
                               packet_total(model, probe_rows, used)));
      end

      foreach (records[index]) begin
        if (setting_use.exists(records[index].setting)) begin
          setting_use[records[index].setting]++;
        end else begin
          setting_use[records[index].setting] = 1;
        end
      end

      // counters and latency
      for (int lane = 0; lane < LANES; lane++) begin
        lane_busy[lane] = 0;
      end
      pairs_left_by = 0;
      foreach (records[index]) begin
        config_t chosen;
        lane_mask_t lanes;
        bit uncontended;
        chosen = candidates[records[index].setting];
        lanes = model.touched(records[index].probe, chosen);

        // an earlier probe is taken as gone only well after its last group could have streamed
        uncontended = index == 0
            || (!ready_low_between(packet_start, records[index].accepted)
                && pairs_left_by <= records[index].accepted);
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane] && lane_busy[lane] > records[index].accepted) begin
            uncontended = 1'b0;
          end
        end
        if (records[index].pair_count > 0
            && ready_low_between(records[index].accepted, records[index].last_cycle)) begin
          uncontended = 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane]) begin
            int groups;
            groups = model.streamed_groups(records[index].probe, chosen, lane);
            lane_probes[lane]++;
            lane_busy[lane] = (lane_busy[lane] > records[index].accepted ? lane_busy[lane]
                               : records[index].accepted) + 64 + groups;
          end
          lane_pairs[lane] += records[index].positions[lane].size();
          if (uncontended && model.first_match_group(records[index].probe, chosen, lane) inside {0, 1}) begin
            longint latency;
            latency = records[index].first_cycle[lane] - records[index].accepted;
            latency_checks[lane]++;
            if (records[index].first_cycle[lane] >= 0 && latency > latency_worst[lane]) begin
              latency_worst[lane] = int'(latency);
            end
            assert (records[index].first_cycle[lane] >= 0 && latency <= 32)
            else report_error($sformatf("probe %0d (ID %h) accepted at cycle %0d: first pair of lane %0d after %0d cycles, over 32",
                                        index, records[index].probe.id, records[index].accepted, lane, latency));
          end
        end
        if (records[index].last_cycle > pairs_left_by) begin
          pairs_left_by = records[index].last_cycle;
        end
        probes_checked++;
        pairs_checked += records[index].pair_count;
      end
      packets_checked++;
      drop_packet();
      if (bist_pending) begin
        model.clear();
        bist_pending = 1'b0;
      end
    endfunction

    function int expected_outstanding();
      int total;
      total = 0;
      foreach (records[index]) begin
        total += model.pair_total(records[index].probe, candidates[candidates.size() - 1])
                 - records[index].pair_count;
      end
      return total;
    endfunction

    function void report_state(string where);
      $display("%s: build open %0d valid %0d rows %0d, packet open %0d closed %0d, probes %0d, pairs short %0d",
               where, model.build_open, model.build_valid, model.stored.size(), packet_open, packet_closed,
               records.size(), expected_outstanding());
    endfunction

  endclass

endpackage
