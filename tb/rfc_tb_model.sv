// Register mirror, map model for directed keys, and the bench's random numbers

package rfc_tb_model_pkg;

  import rfc_tb_pkg::*;
  import rfc_tb_scoreboard_pkg::*;

  class rfc_tb_model;

    rfc_tb_scoreboard board;
    logic [63:0] random_state;

    // register mirror
    hash_config_t hash;
    logic [63:0] base_inverse;
    logic [15:0] threshold;
    bit enable;
    bit locked;

    // map model, valid only where the commit order is forced
    logic [63:0] entries [PARTITIONS];
    int leaf_partition [LEAVES];
    int seed_next;
    int epoch;

    // Started bits that marks set in every lane. A commit sets those of the split leaf and the new leaf,
    // and a reset or a flush clears them all. A lane that has closed a line of a leaf since has its own.
    bit started [LEAVES];

    function new(rfc_tb_scoreboard scoreboard);
      board = scoreboard;
      random_state = 64'h5EED_0F7A_3C91_D2B4;
      mirror_reset();
      map_reset();
    endfunction

    function logic [63:0] random64();
      return random_next(random_state);
    endfunction

    function bit percent(int chance);
      logic [63:0] value;
      if (chance >= 100) return 1;
      if (chance <= 0) return 0;
      value = random64();
      return (value % 100) < chance;
    endfunction

    function logic [63:0] key_in_partition(int partition);
      logic [63:0] value;
      value = random64();
      return base_inverse * {7'(partition), value[56:0]};
    endfunction

    function logic [63:0] key_for_leaf(int leaf);
      int partition;
      logic [63:0] key;
      route_t result;
      partition = leaf_partition[leaf];
      if (partition < 0) begin
        fail($sformatf("bench: leaf %0d has no partition in the model", leaf));
        return 0;
      end
      repeat (2000) begin
        key = key_in_partition(partition);
        result = route(entries[partition], hash, key);
        if (result.leaf == leaf) return key;
      end
      fail($sformatf("bench: no key found for leaf %0d", leaf));
      return 0;
    endfunction

    // map model
    function void map_reset();
      for (int p = 0; p < PARTITIONS; p++) entries[p] = entry_reset(p);
      for (int leaf = 0; leaf < LEAVES; leaf++) leaf_partition[leaf] = leaf < PARTITIONS ? leaf : -1;
      seed_next = 0;
      epoch = 0;
      flush();
    endfunction

    function void flush();
      for (int leaf = 0; leaf < LEAVES; leaf++) started[leaf] = 0;
    endfunction

    // length of the next line of a leaf in a lane that has closed none since the last mark
    function int next_line(int leaf);
      return started[leaf] ? 4 : 1 + leaf % 4;
    endfunction

    function void commit(int leaf, output int seed, output int level);
      int partition;
      int position;
      logic [63:0] entry;
      int new_leaf;
      partition = leaf_partition[leaf];
      entry = entries[partition];
      position = -1;
      for (int pos = 0; pos < 4; pos++) if (entry_leaf(entry, pos) == leaf && position < 0) position = pos;
      if (!entry[0]) level = 0;
      else if (position == 0) level = entry[1] ? 2 : 1;
      else if (position == 2) level = entry[2] ? 2 : 1;
      else level = 2;
      seed = seed_choice(seed_next, level, entry);
      epoch++;
      new_leaf = 127 + epoch;
      entries[partition] = split_entry(entry, level, position, seed, new_leaf);
      leaf_partition[new_leaf] = partition;
      started[leaf] = 1;
      started[new_leaf] = 1;
      seed_next = (seed + 1) % 8;
    endfunction

    // register mirror
    function void mirror_reset();
      hash = hash_reset();
      base_inverse = odd_inverse(hash.base);
      threshold = THRESHOLD_RESET;
      enable = 0;
      locked = 0;
    endfunction

    function bit is_hash_register(logic [11:0] address);
      return address == REG_BASE_LO || address == REG_BASE_HI
             || (address >= REG_SEED_LO && address <= 12'h07C && address[1:0] == 2'b00);
    endfunction

    function bit is_mapped(logic [11:0] address);
      return address == REG_CTRL || address == REG_STATUS || address == REG_THRESHOLD || address == REG_EPOCH
             || address == REG_NEXT_LEAF || address == REG_ID || is_hash_register(address);
    endfunction

    function logic [1:0] expected_write_resp(logic [11:0] address);
      if (address == REG_CTRL || address == REG_THRESHOLD) return RESP_OKAY;
      if (is_hash_register(address)) return locked ? RESP_SLVERR : RESP_OKAY;
      return RESP_SLVERR;
    endfunction

    function logic [31:0] hash_word(logic [11:0] address);
      if (address == REG_BASE_LO) return hash.base[31:0];
      if (address == REG_BASE_HI) return hash.base[63:32];
      return address[2] ? hash.seeds[(address - REG_SEED_LO) >> 3][63:32]
                        : hash.seeds[(address - REG_SEED_LO) >> 3][31:0];
    endfunction

    function void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      logic [31:0] word;
      int index;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (address == REG_CTRL) begin
        if (strobe[0]) begin
          enable = data[0];
          if (data[0]) locked = 1;
        end
      end else if (address == REG_THRESHOLD) begin
        threshold = (threshold & ~mask[15:0]) | (data[15:0] & mask[15:0]);
      end else if (is_hash_register(address)) begin
        word = (hash_word(address) & ~mask) | (data & mask);
        if (address == REG_BASE_LO) hash.base[31:0] = word | 32'd1;
        else if (address == REG_BASE_HI) hash.base[63:32] = word;
        else begin
          index = (address - REG_SEED_LO) >> 3;
          if (address[2]) hash.seeds[index][63:32] = word;
          else hash.seeds[index][31:0] = word | 32'd1;
        end
        base_inverse = odd_inverse(hash.base);
        board.set_hash(hash);
      end
    endfunction

    function logic [31:0] mirror_value(logic [11:0] address);
      if (address == REG_CTRL) return {31'd0, enable};
      if (address == REG_THRESHOLD) return {16'd0, threshold};
      if (address == REG_ID) return ID_VALUE;
      if (is_hash_register(address)) return hash_word(address);
      return 0;
    endfunction

    // register access
    function void check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] resp);
      logic [1:0] expected;
      expected = expected_write_resp(address);
      if (resp !== expected) begin
        fail($sformatf("write of %h to %03h (strobe %b) answered %b, expected %b", data, address, strobe, resp, expected));
      end
      if (resp === RESP_OKAY && expected == RESP_OKAY) apply_write(address, data, strobe);
    endfunction

    function void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] resp);
      if (is_mapped(address)) begin
        if (resp !== RESP_OKAY) fail($sformatf("read of %03h answered %b, expected OKAY", address, resp));
      end else begin
        if (resp !== RESP_SLVERR) fail($sformatf("read of unmapped %03h answered %b, expected SLVERR", address, resp));
        if (data !== 0) fail($sformatf("read of unmapped %03h returned %h, expected 0", address, data));
      end
    endfunction

    function void check_value(logic [11:0] address, logic [31:0] data);
      if (data !== mirror_value(address)) begin
        fail($sformatf("register %03h reads %h, expected %h", address, data, mirror_value(address)));
      end
    endfunction

  endclass

endpackage
