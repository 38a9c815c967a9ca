// Scoreboard: accepted tuples, egress lines and the map history rebuilt from them

package rfc_tb_scoreboard_pkg;

  import rfc_tb_pkg::*;

  typedef struct packed {
    logic [63:0] key;
    int era;
    int segment;
    longint accept_cycle;
    bit seen;
    bit may_drop;
  } tuple_record_t;

  typedef struct packed {
    int port;
    int lane;
    int leaf;
    int epoch;
    int count;
    int era;
    int segment;
    longint cycle;
    logic [3:0][63:0] keys;
    logic [3:0][47:0] serials;
  } line_record_t;

  typedef struct packed {
    int era;
    longint accept_cycle;
    longint response_cycle;
    int value;
  } epoch_read_t;

  typedef struct packed {
    int era;
    int partition;
    int leaf;
    int epoch_low;
    int epoch_high;
    int seed;
    int level;
  } split_expectation_t;

  typedef struct packed {
    int era;
    int base;
    longint first_cycle;
    longint last_cycle;
    int spans_needed;
  } epoch_window_t;

  typedef struct packed {
    int window;
    longint cycle;
  } commit_beat_t;

  class rfc_tb_scoreboard;

    tuple_record_t tuples [QUEUE_LANES][$];
    int first_open [LANES];
    line_record_t lines [$];
    hash_config_t era_hash [$];
    int era_segments [$];
    int era_epoch_final [$];
    split_expectation_t expectations [$];
    epoch_read_t epoch_reads [$];
    epoch_window_t epoch_windows [$];
    commit_beat_t commit_beats [$];
    bit epoch_window_open;
    int era;
    bit core_reset_active;
    bit verbose;

    // order within a lane and leaf, current era
    longint last_sequence [LANES * LEAVES];
    int last_epoch [LANES * LEAVES];
    longint last_full_line [LANES];

    // results of the last reconstruction
    logic [63:0] map_history [];
    int commit_partition [];
    int commit_leaf [];
    int commit_seed [];
    int commit_level [];
    bit commit_known [];
    int commits;
    int segment_oldest [];
    int segment_newest_before [];

    // statistics
    longint accepted_total;
    longint seen_total;
    longint lines_total;
    longint partial_total;
    int open_commits_total;
    int open_lines_total;
    longint unrouted_total;
    int ambiguous_total;

    // data bit values seen per lane and line buffer entry, since the last core reset
    logic [511:0] seen_high [LANES][4];
    logic [511:0] seen_low [LANES][4];
    longint lane_lines [LANES];

    function new();
      era = 0;
      core_reset_active = 0;
      epoch_window_open = 0;
      verbose = $test$plusargs("verbose");
      era_hash.push_back(hash_reset());
      era_segments.push_back(0);
      era_epoch_final.push_back(-1);
      for (int lane = 0; lane < LANES; lane++) first_open[lane] = 0;
      clear_order();
      accepted_total = 0;
      seen_total = 0;
      lines_total = 0;
      partial_total = 0;
      open_commits_total = 0;
      open_lines_total = 0;
      unrouted_total = 0;
      ambiguous_total = 0;
      commits = 0;
      clear_bit_values();
    endfunction

    function void clear_bit_values();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_lines[lane] = 0;
        for (int entry = 0; entry < 4; entry++) begin
          seen_high[lane][entry] = '0;
          seen_low[lane][entry] = '0;
        end
      end
    endfunction

    function void clear_order();
      for (int index = 0; index < LANES * LEAVES; index++) begin
        last_sequence[index] = -1;
        last_epoch[index] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) last_full_line[lane] = -1;
    endfunction

    // era and segment bookkeeping
    function void set_hash(hash_config_t hash);
      era_hash[era] = hash;
    endfunction

    function void set_epoch_final(int epoch);
      era_epoch_final[era] = epoch;
    endfunction

    function void flush_boundary();
      era_segments[era]++;
    endfunction

    function int segment();
      return era_segments[era];
    endfunction

    function void core_reset_fall();
      core_reset_active = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = first_open[lane]; index < tuples[lane].size(); index++) begin
          if (!tuples[lane][index].seen) tuples[lane][index].may_drop = 1;
        end
      end
    endfunction

    function void core_reset_rise();
      core_reset_active = 0;
      era++;
      era_hash.push_back(hash_reset());
      era_segments.push_back(0);
      era_epoch_final.push_back(-1);
      clear_order();
      clear_bit_values();
    endfunction

    function longint next_sequence(int lane);
      return tuples[lane].size();
    endfunction

    function void accept(int lane, longint serial, logic [63:0] key);
      tuple_record_t record;
      if (serial != tuples[lane].size()) begin
        fail($sformatf("bench: lane %0d accepted serial %0d out of turn", lane, serial));
      end
      record.key = key;
      record.era = era;
      record.segment = era_segments[era];
      record.accept_cycle = cycle;
      record.seen = 0;
      record.may_drop = core_reset_active;
      tuples[lane].push_back(record);
      accepted_total++;
    endfunction

    // one egress line as handed over
    function void line(int port, logic [EGRESS_W-1:0] data);
      line_record_t record;
      logic [127:0] tuple;
      logic [63:0] payload;
      int tuple_lane;
      longint serial;
      int stream;
      bit first;
      int known;
      int entry;

      if ($isunknown(data[535:512])) begin
        fail($sformatf("egress %0d: unknown bits in the tag %h", port, data[535:512]));
        return;
      end
      record.port = port;
      record.leaf = int'(data[520:512]);
      record.epoch = int'(data[529:521]);
      record.count = int'(data[531:530]) + 1;
      record.lane = int'(data[534:532]);
      record.cycle = cycle;
      record.keys = '0;
      record.serials = '0;
      record.era = era;
      record.segment = 0;
      if (data[535]) fail($sformatf("egress %0d: reserved tag bit set", port));
      if (record.lane >= LANES) begin
        fail($sformatf("egress %0d: source lane %0d does not exist", port, record.lane));
        return;
      end
      if (port_of_lane(record.lane) != port) begin
        fail($sformatf("egress %0d: line of lane %0d on the wrong port", port, record.lane));
      end
      if (record.leaf >= FIRST_NEW_LEAF && record.epoch < record.leaf - 127) begin
        fail($sformatf("egress %0d: leaf %0d tagged with epoch %0d, before the commit that allocates it",
                       port, record.leaf, record.epoch));
      end

      // A lane's lines pass through its four line buffer entries in turn, so line n used entry n mod 4.
      entry = int'(lane_lines[record.lane] % 4);
      if (!$isunknown(data[511:0])) begin
        seen_high[record.lane][entry] |= data[511:0];
        seen_low[record.lane][entry] |= ~data[511:0];
      end
      lane_lines[record.lane]++;

      // positions past the count
      for (int slot = record.count; slot < 4; slot++) begin
        if (data[128 * slot +: 128] !== '0) begin
          fail($sformatf("egress %0d: line of lane %0d leaf %0d with %0d tuples holds %h in unused position %0d",
                         port, record.lane, record.leaf, record.count, data[128 * slot +: 128], slot));
        end
      end

      stream = record.lane * LEAVES + record.leaf;
      first = 1;
      known = 0;
      for (int slot = 0; slot < record.count; slot++) begin
        tuple = data[128 * slot +: 128];
        payload = payload_plain(tuple[127:64]);
        record.keys[slot] = tuple[63:0];
        record.serials[slot] = payload[47:0];
        if ($isunknown(tuple)) begin
          fail($sformatf("egress %0d: unknown bits in tuple %0d of a line of lane %0d leaf %0d",
                         port, slot, record.lane, record.leaf));
          continue;
        end
        tuple_lane = int'(payload[55:48]);
        serial = longint'(payload[47:0]);
        if (payload[63:56] != PAYLOAD_MARK || tuple_lane >= LANES || serial >= tuples[tuple_lane].size()) begin
          fail($sformatf("egress %0d: tuple %0d of lane %0d leaf %0d was never accepted (payload %h)",
                         port, slot, record.lane, record.leaf, payload));
          continue;
        end
        if (tuple_lane != record.lane) begin
          fail($sformatf("egress %0d: tuple of lane %0d in a line tagged lane %0d", port, tuple_lane, record.lane));
        end
        if (tuples[tuple_lane][serial].seen) begin
          fail($sformatf("egress %0d: tuple %0d of lane %0d left twice (leaf %0d)",
                         port, serial, tuple_lane, record.leaf));
          continue;
        end
        if (tuples[tuple_lane][serial].key !== tuple[63:0]) begin
          fail($sformatf("egress %0d: tuple %0d of lane %0d carries key %h, accepted with %h",
                         port, serial, tuple_lane, tuple[63:0], tuples[tuple_lane][serial].key));
        end
        tuples[tuple_lane][serial].seen = 1;
        seen_total++;
        if (tuple_lane == record.lane) known++;
        if (first) begin
          record.era = tuples[tuple_lane][serial].era;
          record.segment = tuples[tuple_lane][serial].segment;
          first = 0;
        end else if (record.era != tuples[tuple_lane][serial].era) begin
          fail($sformatf("egress %0d: line of lane %0d leaf %0d mixes tuples from both sides of a core reset",
                         port, record.lane, record.leaf));
        end else if (record.segment != tuples[tuple_lane][serial].segment) begin
          fail($sformatf("egress %0d: line of lane %0d leaf %0d mixes tuples from both sides of a flush",
                         port, record.lane, record.leaf));
        end
        if (tuple_lane == record.lane && record.era == era) begin
          if (serial <= last_sequence[stream]) begin
            fail($sformatf("egress %0d: tuple %0d of lane %0d leaf %0d overtook tuple %0d of the same leaf",
                           port, serial, tuple_lane, record.leaf, last_sequence[stream]));
          end
          last_sequence[stream] = serial;
        end
      end
      while (first_open[record.lane] < tuples[record.lane].size() && tuples[record.lane][first_open[record.lane]].seen)
        first_open[record.lane]++;

      if (record.era != era) begin
        if (!core_reset_active) begin
          fail($sformatf("egress %0d: line of lane %0d leaf %0d holds tuples from before the last core reset",
                         port, record.lane, record.leaf));
        end
      end else begin
        if (record.epoch < last_epoch[stream]) begin
          fail($sformatf("egress %0d: lane %0d leaf %0d epoch went back from %0d to %0d",
                         port, record.lane, record.leaf, last_epoch[stream], record.epoch));
        end
        last_epoch[stream] = record.epoch;

        // Only a tuple closes a line of four, so such lines of one lane leave in the order of their
        // newest tuples. Shorter lines can come from a commit, the tuple after it or a flush step, and are
        // not ordered here.
        if (record.count == 4 && known == 4) begin
          if (longint'(record.serials[3]) <= last_full_line[record.lane]) begin
            fail($sformatf("egress %0d: line of lane %0d closed by tuple %0d left after the line closed by tuple %0d",
                           port, record.lane, record.serials[3], last_full_line[record.lane]));
          end
          last_full_line[record.lane] = longint'(record.serials[3]);
        end
      end
      lines.push_back(record);
      lines_total++;
    endfunction

    // every tuple accepted before the current flush segment has left
    function int outstanding(bit before_segment_only);
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = first_open[lane]; index < tuples[lane].size(); index++) begin
          if (tuples[lane][index].seen || tuples[lane][index].may_drop) continue;
          if (before_segment_only && tuples[lane][index].era == era
              && tuples[lane][index].segment >= era_segments[era]) continue;
          total++;
        end
      end
      return total;
    endfunction

    function void check_drained(string where, bit before_segment_only);
      int total;
      total = outstanding(before_segment_only);
      if (total != 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int index = first_open[lane]; index < tuples[lane].size(); index++) begin
            if (tuples[lane][index].seen || tuples[lane][index].may_drop) continue;
            if (before_segment_only && tuples[lane][index].era == era
                && tuples[lane][index].segment >= era_segments[era]) continue;
            fail($sformatf("%s: %0d tuples never left, first lane %0d tuple %0d key %h accepted in cycle %0d",
                           where, total, lane, index, tuples[lane][index].key, tuples[lane][index].accept_cycle));
            return;
          end
        end
      end
    endfunction

    // every data bit of every lane's line buffer entries has carried both values
    function void check_bit_values(string where);
      logic [511:0] missing;
      int reported;
      reported = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < 4; entry++) begin
          missing = ~(seen_high[lane][entry] & seen_low[lane][entry]);
          if (missing == '0) continue;
          for (int bit_index = 0; bit_index < 512; bit_index++) begin
            if (!missing[bit_index]) continue;
            fail($sformatf("%s: data bit %0d of lane %0d line buffer entry %0d never %0d in %0d lines of the lane (%0d bits short)",
                           where, bit_index, lane, entry, seen_high[lane][entry][bit_index] ? 0 : 1,
                           lane_lines[lane], $countones(missing)));
            break;
          end
          reported++;
        end
      end
      if (reported == 0) begin
        note($sformatf("%s: every data bit of every lane's four line buffer entries carried 0 and 1", where));
      end
    endfunction

    // an EPOCH read bounds the epoch of tuples accepted well before or after it
    function void epoch_read(longint accept_cycle, longint response_cycle, int value);
      epoch_read_t read_record;
      read_record.era = era;
      read_record.accept_cycle = accept_cycle;
      read_record.response_cycle = response_cycle;
      read_record.value = value;
      epoch_reads.push_back(read_record);
    endfunction

    // The tag carries the epoch of the newest tuple, which EPOCH reads before and after its beat bound.
    // The margin covers the path from the commit beat to the register.
    function void check_tag_epochs(int era_index, ref int line_index [$]);
      localparam longint MARGIN = 16;
      epoch_read_t reads [$];
      line_record_t record;
      longint accepted;
      int low;
      int high;
      int first;
      int last;
      int middle;
      foreach (epoch_reads[i]) if (epoch_reads[i].era == era_index) reads.push_back(epoch_reads[i]);
      if (reads.size() == 0) return;
      foreach (line_index[i]) begin
        record = lines[line_index[i]];
        accepted = tuples[record.lane][record.serials[record.count - 1]].accept_cycle;

        // newest read answered well before the beat
        low = -1;
        first = 0;
        last = reads.size() - 1;
        while (first <= last) begin
          middle = (first + last) / 2;
          if (reads[middle].response_cycle < accepted - MARGIN) begin
            low = reads[middle].value;
            first = middle + 1;
          end else begin
            last = middle - 1;
          end
        end

        // oldest read accepted well after the beat
        high = -1;
        first = 0;
        last = reads.size() - 1;
        while (first <= last) begin
          middle = (first + last) / 2;
          if (reads[middle].accept_cycle > accepted + MARGIN) begin
            high = reads[middle].value;
            last = middle - 1;
          end else begin
            first = middle + 1;
          end
        end

        if (low >= 0 && record.epoch < low) begin
          fail($sformatf("era %0d: lane %0d leaf %0d line tagged epoch %0d, its newest tuple came after EPOCH read %0d (cycle %0d)",
                         era_index, record.lane, record.leaf, record.epoch, low, record.cycle));
        end
        if (high >= 0 && record.epoch > high) begin
          fail($sformatf("era %0d: lane %0d leaf %0d line tagged epoch %0d, its newest tuple came before EPOCH read %0d (cycle %0d)",
                         era_index, record.lane, record.leaf, record.epoch, high, record.cycle));
        end
      end
    endfunction

    // Exact epochs: while a window is open every empty ingress beat is a commit beat, so a tuple's
    // epoch is the base plus the commit beats ahead of it, and each line carries its newest tuple's.
    function void open_epoch_window(int base, int spans_needed);
      epoch_window_t window;
      window.era = era;
      window.base = base;
      window.first_cycle = cycle;
      window.last_cycle = -1;
      window.spans_needed = spans_needed;
      epoch_windows.push_back(window);
      epoch_window_open = 1;
    endfunction

    function void close_epoch_window();
      if (!epoch_window_open) return;
      epoch_windows[epoch_windows.size() - 1].last_cycle = cycle;
      epoch_window_open = 0;
    endfunction

    function void commit_beat(longint beat_cycle);
      commit_beat_t beat;
      if (!epoch_window_open) return;
      beat.window = epoch_windows.size() - 1;
      beat.cycle = beat_cycle;
      commit_beats.push_back(beat);
    endfunction

    function int beats_before(int window, longint at_cycle);
      int total;
      total = 0;
      foreach (commit_beats[i]) if (commit_beats[i].window == window && commit_beats[i].cycle < at_cycle) total++;
      return total;
    endfunction

    function void check_epoch_windows(int era_index, ref int line_index [$]);
      line_record_t record;
      longint newest;
      longint oldest;
      int expected;
      int checked;
      int spans;
      foreach (epoch_windows[w]) begin
        if (epoch_windows[w].era != era_index) continue;
        checked = 0;
        spans = 0;
        foreach (line_index[i]) begin
          record = lines[line_index[i]];
          newest = tuples[record.lane][record.serials[record.count - 1]].accept_cycle;
          oldest = tuples[record.lane][record.serials[0]].accept_cycle;
          if (newest < epoch_windows[w].first_cycle || newest > epoch_windows[w].last_cycle) continue;
          expected = (epoch_windows[w].base + beats_before(w, newest)) % 512;
          checked++;
          if (oldest >= epoch_windows[w].first_cycle && beats_before(w, oldest) != beats_before(w, newest)) spans++;
          if (record.epoch != expected) begin
            fail($sformatf("era %0d: lane %0d leaf %0d line tagged epoch %0d, its newest tuple (cycle %0d) came behind commit %0d",
                           era_index, record.lane, record.leaf, record.epoch, newest, expected));
          end
        end
        $display("SCOREBOARD era %0d: exact epochs from cycle %0d to %0d: %0d lines, %0d across a commit beat",
                 era_index, epoch_windows[w].first_cycle, epoch_windows[w].last_cycle, checked, spans);
        if (spans < epoch_windows[w].spans_needed) begin
          fail($sformatf("era %0d: %0d lines span a commit beat from cycle %0d, expected at least %0d",
                         era_index, spans, epoch_windows[w].first_cycle, epoch_windows[w].spans_needed));
        end
      end
    endfunction

    // last cycle in which a line of tuples accepted before the current flush segment left
    function longint last_line_before_segment();
      longint last;
      last = 0;
      for (int i = lines.size() - 1; i >= 0; i--) begin
        if (lines[i].era != era) break;
        if (lines[i].segment < era_segments[era]) begin
          last = lines[i].cycle;
          break;
        end
      end
      return last;
    endfunction

    function void expect_split(int era_index, int leaf, int epoch_low, int epoch_high, int seed, int level);
      split_expectation_t expectation;
      expectation.era = era_index;
      expectation.partition = -1;
      expectation.leaf = leaf;
      expectation.epoch_low = epoch_low;
      expectation.epoch_high = epoch_high;
      expectation.seed = seed;
      expectation.level = level;
      expectations.push_back(expectation);
    endfunction

    function void expect_partition_split(int era_index, int partition, int epoch_low, int epoch_high);
      split_expectation_t expectation;
      expectation.era = era_index;
      expectation.partition = partition;
      expectation.leaf = -1;
      expectation.epoch_low = epoch_low;
      expectation.epoch_high = epoch_high;
      expectation.seed = -1;
      expectation.level = -1;
      expectations.push_back(expectation);
    endfunction

    // Rebuild the map history of one era from its lines: the n-th commit takes leaf 127 + n, the keys of
    // that leaf give the partition and the split leaf, and the keys on both sides pin down the seed.
    function void reconstruct(int era_index, ref int line_index [$], ref int by_leaf [LEAVES][$],
                              ref bit partition_ambiguous [PARTITIONS], ref int ambiguous_epoch [PARTITIONS]);
      hash_config_t hash;
      int last;
      bit [7:0] seed_states;
      bit loose;
      logic [63:0] keys [$];
      logic [63:0] entry;
      int partition;
      route_t first_route;
      route_t this_route;
      bit consistent;
      bit [7:0] rule_set;
      bit [7:0] data_set;
      bit [7:0] chosen_set;
      int chosen;
      int split_leaf;
      bit [7:0] next_states;
      int choices;

      hash = era_hash[era_index];
      last = era_epoch_final[era_index] < 0 ? 0 : era_epoch_final[era_index];
      foreach (line_index[i]) begin
        line_record_t record;
        record = lines[line_index[i]];
        if (record.epoch > last) last = record.epoch;
        if (record.leaf >= FIRST_NEW_LEAF && record.leaf - 127 > last) last = record.leaf - 127;
      end
      if (era_epoch_final[era_index] >= 0 && last > era_epoch_final[era_index]) begin
        fail($sformatf("era %0d: lines show commit %0d, EPOCH read %0d", era_index, last, era_epoch_final[era_index]));
      end
      if (last > POOL_LEAVES) begin
        fail($sformatf("era %0d: %0d commits, more than the %0d free leaves", era_index, last, POOL_LEAVES));
        last = POOL_LEAVES;
      end
      commits = last;
      map_history = new[(last + 1) * PARTITIONS];
      commit_partition = new[last + 1];
      commit_leaf = new[last + 1];
      commit_seed = new[last + 1];
      commit_level = new[last + 1];
      commit_known = new[last + 1];
      for (int p = 0; p < PARTITIONS; p++) begin
        map_history[p] = entry_reset(p);
        partition_ambiguous[p] = 0;
        ambiguous_epoch[p] = 0;
      end
      seed_states = 8'b0000_0001;
      loose = 0;

      for (int n = 1; n <= last; n++) begin
        int new_leaf;
        new_leaf = 127 + n;
        for (int p = 0; p < PARTITIONS; p++) map_history[n * PARTITIONS + p] = map_history[(n - 1) * PARTITIONS + p];
        commit_known[n] = 0;
        commit_partition[n] = -1;
        commit_leaf[n] = -1;
        commit_seed[n] = -1;
        commit_level[n] = -1;
        keys.delete();
        foreach (by_leaf[new_leaf][i]) begin
          line_record_t record;
          record = lines[by_leaf[new_leaf][i]];
          for (int slot = 0; slot < record.count; slot++) keys.push_back(record.keys[slot]);
        end

        // no tuple ever reached the new leaf
        if (keys.size() == 0) begin
          open_commits_total++;
          note($sformatf("era %0d: commit %0d (leaf %0d) never carried a tuple, so its partition, kind and seed stay unchecked",
                         era_index, n, new_leaf));
          next_states = 0;
          for (int s = 0; s < 8; s++) begin
            if (seed_states[s]) begin
              next_states[(s + 1) % 8] = 1;
              next_states[(s + 2) % 8] = 1;
            end
          end
          seed_states = next_states;
          loose = 1;
          continue;
        end

        partition = partition_of(hash.base, keys[0]);
        consistent = 1;
        foreach (keys[i]) begin
          if (partition_of(hash.base, keys[i]) != partition) begin
            fail($sformatf("era %0d: new leaf %0d holds keys of partitions %0d and %0d",
                           era_index, new_leaf, partition, partition_of(hash.base, keys[i])));
            consistent = 0;
            break;
          end
        end
        if (!consistent) continue;
        entry = map_history[(n - 1) * PARTITIONS + partition];
        first_route = route(entry, hash, keys[0]);
        foreach (keys[i]) begin
          this_route = route(entry, hash, keys[i]);
          if (this_route.leaf != first_route.leaf) begin
            fail($sformatf("era %0d: new leaf %0d took keys of leaves %0d and %0d", era_index, new_leaf,
                           first_route.leaf, this_route.leaf));
            consistent = 0;
            break;
          end
        end
        if (!consistent) continue;
        split_leaf = first_route.leaf;
        if (first_route.level == 2) begin
          fail($sformatf("era %0d: commit %0d split leaf %0d, which is at level 2", era_index, n, split_leaf));
          partition_ambiguous[partition] = 1;
          continue;
        end

        // seeds allowed by the rule
        rule_set = 0;
        for (int s = 0; s < 8; s++) begin
          if (!seed_states[s]) continue;
          if (loose) begin
            rule_set[s] = 1;
            rule_set[(s + 1) % 8] = 1;
          end else begin
            rule_set[seed_choice(s, first_route.level, entry)] = 1;
          end
        end

        // seeds that fit the keys of both leaves
        data_set = 0;
        for (int c = 0; c < 8; c++) begin
          bit fits;
          fits = 1;
          foreach (keys[i]) if (!rehash_bit(hash.seeds[c], keys[i])) fits = 0;
          foreach (by_leaf[split_leaf][i]) begin
            line_record_t record;
            record = lines[by_leaf[split_leaf][i]];
            if (record.epoch < n) continue;
            for (int slot = 0; slot < record.count; slot++) begin
              if (partition_of(hash.base, record.keys[slot]) == partition
                  && rehash_bit(hash.seeds[c], record.keys[slot])) fits = 0;
            end
          end
          data_set[c] = fits;
        end

        chosen_set = rule_set & data_set;
        if (chosen_set == 0) begin
          fail($sformatf("era %0d: commit %0d (leaf %0d of partition %0d, level %0d) used a seed outside the seed rule: rule allows %b, keys fit %b",
                         era_index, n, split_leaf, partition, first_route.level, rule_set, data_set));
          chosen_set = data_set;
        end
        choices = $countones(chosen_set);
        chosen = -1;
        for (int c = 0; c < 8; c++) if (chosen_set[c] && chosen < 0) chosen = c;
        if (choices == 0) begin
          partition_ambiguous[partition] = 1;
          continue;
        end
        if (choices > 1) begin
          ambiguous_total++;
          if (!partition_ambiguous[partition]) ambiguous_epoch[partition] = n;
          partition_ambiguous[partition] = 1;
          note($sformatf("era %0d: commit %0d fits seeds %b, so partition %0d stays unchecked from epoch %0d",
                         era_index, n, chosen_set, partition, n));
        end
        next_states = 0;
        for (int c = 0; c < 8; c++) if (chosen_set[c]) next_states[(c + 1) % 8] = 1;
        seed_states = next_states;

        commit_known[n] = 1;
        commit_partition[n] = partition;
        commit_leaf[n] = split_leaf;
        commit_seed[n] = chosen;
        commit_level[n] = first_route.level;
        map_history[n * PARTITIONS + partition] = split_entry(entry, first_route.level, first_route.position,
                                                                chosen, new_leaf);
        if (verbose) begin
          $display("era %0d commit %0d: leaf %0d of partition %0d at level %0d, seed %0d, new leaf %0d with %0d tuples",
                   era_index, n, split_leaf, partition, first_route.level, chosen, new_leaf, keys.size());
        end
      end
    endfunction

    // Which side of the flush that opened a segment a commit lies on: 1 behind it, 0 ahead of it, -1 not
    // known. A line of the segment older than the commit puts it behind the flush, and a newer line of an
    // earlier segment puts it ahead. A commit beat between two flush steps shows neither.
    function int commit_side(int n, int segment);
      if (segment == 0) return 1;
      if (segment_oldest[segment] < n) return 1;
      if (segment_newest_before[segment] >= n) return 0;
      return -1;
    endfunction

    // Started state of a leaf after the marks between two of its lines, from epoch_low to epoch_high and
    // segment_low to segment_high: 1 for lines of four, 0 for the staggered first line, -1 for either.
    // A flush step clears the started bit, and a commit sets it for the split leaf and the new leaf.
    function int restart(int state, int leaf, int epoch_low, int epoch_high, int segment_low, int segment_high,
                         output bit unknown_used);
      bit behind;
      bit maybe;
      bit ours;
      int side;
      unknown_used = 0;
      behind = 0;
      maybe = 0;
      for (int n = epoch_low + 1; n <= epoch_high && n <= commits; n++) begin
        ours = n == leaf - 127 || (commit_known[n] && commit_leaf[n] == leaf);
        if (!ours && commit_known[n]) continue;
        side = segment_high == segment_low ? 1 : commit_side(n, segment_high);
        if (side == 0) continue;
        if (ours && side == 1) begin
          behind = 1;
        end else begin
          maybe = 1;
          if (!ours) unknown_used = 1;
        end
      end
      if (behind) return 1;
      if (segment_high != segment_low) return maybe ? -1 : 0;
      if (maybe && state != 1) return -1;
      return state;
    endfunction

    // line length: stagger of first lines after a reset or a flush, four tuples after a commit and
    // otherwise, partial lines only of tuples staged ahead of a commit of their leaf or a flush
    function void check_line_lengths(int era_index, ref int line_index [$]);
      int streams [int][$];
      int stream;
      int state;
      int stagger;
      int allowed;
      int epoch_low;
      int segment_low;
      int segment_newest [];
      bit unknown_used;
      line_record_t current;
      line_record_t following;
      bit has_following;
      bit explained;

      // oldest line of each segment, and newest line of the segments before it
      segment_oldest = new[era_segments[era_index] + 1];
      segment_newest_before = new[era_segments[era_index] + 1];
      segment_newest = new[era_segments[era_index] + 1];
      foreach (segment_oldest[s]) begin
        segment_oldest[s] = POOL_LEAVES + 1;
        segment_newest[s] = -1;
      end
      foreach (line_index[i]) begin
        current = lines[line_index[i]];
        if (current.epoch < segment_oldest[current.segment]) segment_oldest[current.segment] = current.epoch;
        if (current.epoch > segment_newest[current.segment]) segment_newest[current.segment] = current.epoch;
      end
      segment_newest_before[0] = -1;
      for (int s = 1; s < segment_newest.size(); s++) begin
        segment_newest_before[s] = segment_newest[s - 1] > segment_newest_before[s - 1] ? segment_newest[s - 1]
                                                                                         : segment_newest_before[s - 1];
      end

      foreach (line_index[i]) begin
        stream = lines[line_index[i]].lane * LEAVES + lines[line_index[i]].leaf;
        streams[stream].push_back(line_index[i]);
      end
      foreach (streams[key]) begin
        current = lines[streams[key][0]];
        state = 0;
        epoch_low = current.leaf >= FIRST_NEW_LEAF ? current.leaf - FIRST_NEW_LEAF : 0;
        segment_low = 0;
        for (int i = 0; i < streams[key].size(); i++) begin
          current = lines[streams[key][i]];
          state = restart(state, current.leaf, epoch_low, current.epoch, segment_low, current.segment, unknown_used);
          epoch_low = current.epoch;
          segment_low = current.segment;
          stagger = 1 + current.leaf % 4;
          if ((state != 0 && current.count == 4) || (state != 1 && current.count == stagger)) begin
            if (state == -1 && unknown_used && stagger != 4) open_lines_total++;
            state = 1;
            continue;
          end
          allowed = state == 0 ? stagger : 4;
          if (current.count > allowed) begin
            fail($sformatf("era %0d: lane %0d leaf %0d line of %0d tuples where the rule allows %0d (epoch %0d, cycle %0d)",
                           era_index, current.lane, current.leaf, current.count, allowed, current.epoch, current.cycle));
            state = 1;
            continue;
          end

          // a partial line needs a commit of its leaf or a flush right behind its tuples
          has_following = i + 1 < streams[key].size();
          if (has_following) following = lines[streams[key][i + 1]];
          explained = 0;
          if (has_following ? following.segment != current.segment : current.segment < era_segments[era_index]) begin
            explained = 1;
          end
          for (int n = current.epoch + 1; n <= commits; n++) begin
            if (has_following && following.epoch < n) break;
            if (commit_known[n] && commit_leaf[n] == current.leaf) explained = 1;
          end
          if (explained) begin
            partial_total++;
            continue;
          end
          for (int n = current.epoch + 1; n <= commits; n++) begin
            if (has_following && following.epoch < n) break;
            if (!commit_known[n]) explained = 1;
          end
          // an era cut by a core reset may hold commits that no line shows
          if (!has_following && era_epoch_final[era_index] < 0) explained = 1;
          if (explained) begin
            open_lines_total++;
            continue;
          end
          fail($sformatf("era %0d: lane %0d leaf %0d line of %0d tuples (epoch %0d, cycle %0d), short of the %0d the rule gives, with no commit or flush behind it",
                         era_index, current.lane, current.leaf, current.count, current.epoch, current.cycle, allowed));
        end
      end
    endfunction

    // every tuple went to the leaf that the map of its line's epoch gives
    function void check_routes(int era_index, ref int line_index [$], ref bit partition_ambiguous [PARTITIONS],
                               ref int ambiguous_epoch [PARTITIONS]);
      hash_config_t hash;
      line_record_t record;
      int partition;
      route_t expected;
      hash = era_hash[era_index];
      foreach (line_index[i]) begin
        record = lines[line_index[i]];
        if (record.epoch > commits) continue;
        for (int slot = 0; slot < record.count; slot++) begin
          partition = partition_of(hash.base, record.keys[slot]);
          if (partition_ambiguous[partition] && record.epoch >= ambiguous_epoch[partition]) begin
            unrouted_total++;
            continue;
          end
          expected = route(map_history[record.epoch * PARTITIONS + partition], hash, record.keys[slot]);
          if (expected.leaf != record.leaf) begin
            fail($sformatf("era %0d: key %h of lane %0d in leaf %0d at epoch %0d, the map gives leaf %0d (partition %0d, cycle %0d)",
                           era_index, record.keys[slot], record.lane, record.leaf, record.epoch, expected.leaf,
                           partition, record.cycle));
          end
        end
      end
    endfunction

    function void check_expectations(int era_index);
      bit found;
      foreach (expectations[i]) begin
        if (expectations[i].era != era_index) continue;
        found = 0;
        for (int n = expectations[i].epoch_low; n <= expectations[i].epoch_high && n <= commits; n++) begin
          if (!commit_known[n]) continue;
          if (expectations[i].leaf >= 0 && commit_leaf[n] != expectations[i].leaf) continue;
          if (expectations[i].partition >= 0 && commit_partition[n] != expectations[i].partition) continue;
          found = 1;
          if (expectations[i].seed >= 0 && commit_seed[n] != expectations[i].seed) begin
            fail($sformatf("era %0d: commit %0d split leaf %0d with seed %0d, expected seed %0d",
                           era_index, n, expectations[i].leaf, commit_seed[n], expectations[i].seed));
          end
          if (expectations[i].level >= 0 && commit_level[n] != expectations[i].level) begin
            fail($sformatf("era %0d: commit %0d split leaf %0d at level %0d, expected level %0d",
                           era_index, n, expectations[i].leaf, commit_level[n], expectations[i].level));
          end
        end
        if (!found) begin
          fail($sformatf("era %0d: no commit between epochs %0d and %0d split leaf %0d of partition %0d", era_index,
                         expectations[i].epoch_low, expectations[i].epoch_high, expectations[i].leaf,
                         expectations[i].partition));
        end
      end
    endfunction

    function void analyze_era(int era_index);
      int line_index [$];
      int by_leaf [LEAVES][$];
      bit partition_ambiguous [PARTITIONS];
      int ambiguous_epoch [PARTITIONS];
      int known;
      int open_before;
      foreach (lines[i]) begin
        if (lines[i].era != era_index) continue;
        line_index.push_back(i);
        by_leaf[lines[i].leaf].push_back(i);
      end
      open_before = open_commits_total;
      reconstruct(era_index, line_index, by_leaf, partition_ambiguous, ambiguous_epoch);
      check_routes(era_index, line_index, partition_ambiguous, ambiguous_epoch);
      check_tag_epochs(era_index, line_index);
      check_epoch_windows(era_index, line_index);
      check_line_lengths(era_index, line_index);
      check_expectations(era_index);
      known = 0;
      for (int n = 1; n <= commits; n++) if (commit_known[n]) known++;
      if (line_index.size() > 0 || commits > 0) begin
        $display("SCOREBOARD era %0d: %0d lines, %0d commits rebuilt, %0d open, %0d flushes",
                 era_index, line_index.size(), known, open_commits_total - open_before, era_segments[era_index]);
      end
    endfunction

    function void analyze();
      longint dropped;
      for (int index = 0; index <= era; index++) analyze_era(index);
      dropped = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (tuples[lane][i]) if (!tuples[lane][i].seen && tuples[lane][i].may_drop) dropped++;
      end
      $display("SCOREBOARD %0d tuples accepted, %0d left in %0d lines (%0d partial), %0d lost to core resets",
               accepted_total, seen_total, lines_total, partial_total, dropped);
      $display("SCOREBOARD open checks: %0d commits without tuples, %0d lines explained only by them, %0d tuples not routed, %0d ambiguous seeds",
               open_commits_total, open_lines_total, unrouted_total, ambiguous_total);
    endfunction

  endclass

endpackage
