// Testbench constants, hashing, map entries and the seed rule

package rfc_tb_pkg;

  // lane count of the build
`ifdef RFC_TB_LANES
  localparam int LANES = `RFC_TB_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int LANES_LOW = (LANES + 1) / 2;

  // Arrays of queues keep eight entries whatever LANES is, because Verilator 5.046 loses push_back on
  // an element of an unpacked array of queues whose size is not a power of two.
  localparam int QUEUE_LANES = 8;

  localparam int PARTITIONS = 128;
  localparam int LEAVES = 512;
  localparam int FIRST_NEW_LEAF = 128;
  localparam int POOL_LEAVES = 384;
  localparam int EGRESS_W = 536;
  localparam logic [7:0] PAYLOAD_MARK = 8'hA5;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_EPOCH = 12'h00C;
  localparam logic [11:0] REG_NEXT_LEAF = 12'h010;
  localparam logic [11:0] REG_ID = 12'h014;
  localparam logic [11:0] REG_BASE_LO = 12'h020;
  localparam logic [11:0] REG_BASE_HI = 12'h024;
  localparam logic [11:0] REG_SEED_LO = 12'h040;
  localparam logic [31:0] ID_VALUE = {16'h5246, 8'h01, 8'(LANES)};

  // Port 0 takes the lower half of the lanes, and the odd lane of an odd count.
  function automatic int port_of_lane(int lane);
    return lane < LANES_LOW ? 0 : 1;
  endfunction

  function automatic int first_lane_of_port(int port);
    return port == 0 ? 0 : LANES_LOW;
  endfunction

  function automatic int lanes_of_port(int port);
    return port == 0 ? LANES_LOW : LANES - LANES_LOW;
  endfunction

  localparam int STATUS_HASH_LOCKED = 0;
  localparam int STATUS_INIT_BUSY = 1;
  localparam int STATUS_FLUSH_BUSY = 2;
  localparam int STATUS_FLUSH_DONE = 3;
  localparam int STATUS_POOL_EMPTY = 4;
  localparam int STATUS_INGRESS_READY = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // hash reset values
  localparam logic [63:0] BASE_RESET = 64'h9E3779B97F4A7C15;
  localparam logic [7:0][63:0] SEEDS_RESET = {
    64'h1D8E4E27C47D124F, 64'h589965CC75374CC3, 64'h8EBC6AF09C88C6E3, 64'hE7037ED1A0B428DB,
    64'hA0761D6478BD642F, 64'hD6E8FEB86659FD93, 64'h94D049BB133111EB, 64'hBF58476D1CE4E5B9
  };
  localparam logic [15:0] THRESHOLD_RESET = 16'd4096;

  typedef struct packed {
    logic [63:0] base;
    logic [7:0][63:0] seeds;
  } hash_config_t;

  typedef struct packed {
    int leaf;
    int level;
    int position;
  } route_t;

  // shared state of the bench
  int error_count = 0;
  int error_lines = 0;
  longint cycle = 0;
  real now_ns = 0.0;
  real period_ns = 0.68;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (first_error == "") first_error = message;
    if (error_lines < 40) begin
      error_lines++;
      $display("ERROR at %0.3f ns (cycle %0d): %s", now_ns, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns (cycle %0d): %s", now_ns, cycle, message);
  endfunction

  function automatic hash_config_t hash_reset();
    hash_config_t config_value;
    config_value.base = BASE_RESET;
    config_value.seeds = SEEDS_RESET;
    return config_value;
  endfunction

  // hashing
  function automatic int partition_of(logic [63:0] base, logic [63:0] key);
    logic [63:0] product;
    product = base * key;
    return int'(product[63:57]);
  endfunction

  function automatic bit rehash_bit(logic [63:0] seed, logic [63:0] key);
    logic [63:0] product;
    product = seed * key;
    return product[63];
  endfunction

  // Newton steps double the correct low bits of an odd inverse: 3, 6, 12, 24, 48, 96.
  function automatic logic [63:0] odd_inverse(logic [63:0] value);
    logic [63:0] inverse;
    inverse = value;
    repeat (5) inverse = inverse * (64'd2 - value * inverse);
    return inverse;
  endfunction

  // map entry fields
  function automatic logic [63:0] entry_reset(int partition);
    return 64'(partition) << 12;
  endfunction

  function automatic int entry_leaf(logic [63:0] entry, int position);
    return int'(entry[12 + 9 * position +: 9]);
  endfunction

  function automatic int entry_seed1(logic [63:0] entry);
    return int'(entry[5:3]);
  endfunction

  function automatic route_t route(logic [63:0] entry, hash_config_t hash, logic [63:0] key);
    route_t result;
    bit b1;
    bit b2;
    result.level = 0;
    result.position = 0;
    if (entry[0]) begin
      b1 = rehash_bit(hash.seeds[entry[5:3]], key);
      if (!b1) begin
        result.level = entry[1] ? 2 : 1;
        if (entry[1]) begin
          b2 = rehash_bit(hash.seeds[entry[8:6]], key);
          result.position = b2 ? 1 : 0;
        end
      end else begin
        result.level = entry[2] ? 2 : 1;
        result.position = 2;
        if (entry[2]) begin
          b2 = rehash_bit(hash.seeds[entry[11:9]], key);
          result.position = b2 ? 3 : 2;
        end
      end
    end
    result.leaf = entry_leaf(entry, result.position);
    return result;
  endfunction

  // split of one leaf, as the engine builds it
  function automatic logic [63:0] split_entry(logic [63:0] entry, int level, int position, int seed, int new_leaf);
    logic [63:0] result;
    result = entry;
    result[49:48] = entry[49:48] + 2'd1;
    if (level == 0) begin
      result[0] = 1'b1;
      result[5:3] = 3'(seed);
      result[38:30] = 9'(new_leaf);
    end else if (position == 0) begin
      result[1] = 1'b1;
      result[8:6] = 3'(seed);
      result[29:21] = 9'(new_leaf);
    end else begin
      result[2] = 1'b1;
      result[11:9] = 3'(seed);
      result[47:39] = 9'(new_leaf);
    end
    return result;
  endfunction

  function automatic int seed_choice(int seed_next, int level, logic [63:0] entry);
    if (level == 1 && seed_next == entry_seed1(entry)) return (seed_next + 1) % 8;
    return seed_next;
  endfunction

  // payload: mark, lane and per-lane serial number
  // We spread the fields over all 64 bits, because the plain lane and serial keep their upper bits at 0
  // in every tuple and would hide an egress data bit stuck at 0. Both steps can be inverted.
  localparam logic [63:0] PAYLOAD_SPREAD = 64'hC2B2AE3D27D4EB4F;

  function automatic logic [63:0] payload_of(int lane, longint serial);
    logic [63:0] plain;
    plain = {PAYLOAD_MARK, 8'(lane), 48'(serial)};
    return (plain ^ (plain >> 32)) * PAYLOAD_SPREAD;
  endfunction

  function automatic logic [63:0] payload_plain(logic [63:0] payload);
    logic [63:0] mixed;
    mixed = payload * odd_inverse(PAYLOAD_SPREAD);
    return mixed ^ (mixed >> 32);
  endfunction

  // bench random numbers, independent of the simulator's generator
  function automatic logic [63:0] random_next(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state * 64'h2545F4914F6CDD1D;
  endfunction

endpackage
