// Constants and field layouts shared by the lane and the top

package rfc_pkg;

  // widths
  localparam int KEY_W = 64;
  localparam int TUPLE_W = 128;
  localparam int PART_W = 7;
  localparam int LEAF_W = 9;
  localparam int EPOCH_W = 9;
  localparam int SEED_INDEX_W = 3;
  localparam int SEEDS = 8;
  localparam int VERSION_W = 2;
  localparam int THRESHOLD_W = 16;
  localparam int COUNT_W = 16;
  localparam int LINE_W = 512;
  localparam int TAG_W = 20;
  localparam int LEVEL_W = 6;
  localparam int PARTITIONS = 128;
  localparam int LEAVES = 512;

  // configuration reset values
  localparam logic [63:0] BASE_RESET = 64'h9E3779B97F4A7C15;
  localparam logic [SEEDS-1:0][63:0] SEED_RESET = {
    64'h1D8E4E27C47D124F,
    64'h589965CC75374CC3,
    64'h8EBC6AF09C88C6E3,
    64'hE7037ED1A0B428DB,
    64'hA0761D6478BD642F,
    64'hD6E8FEB86659FD93,
    64'h94D049BB133111EB,
    64'hBF58476D1CE4E5B9
  };
  localparam logic [THRESHOLD_W-1:0] THRESHOLD_RESET = 16'd4096;

  // broadcast addresses
  localparam logic [3:0] BC_BASE = 4'd0;
  localparam logic [3:0] BC_THRESHOLD = 4'd1;
  localparam logic [3:0] BC_POOL_EMPTY = 4'd2;
  localparam logic [3:0] BC_SEED0 = 4'd8;

  // map entry fields
  localparam int ENTRY_SPLIT1 = 0;
  localparam int ENTRY_SPLIT2_LEFT = 1;
  localparam int ENTRY_SPLIT2_RIGHT = 2;
  localparam int ENTRY_SEED1_LSB = 3;
  localparam int ENTRY_SEED2_LEFT_LSB = 6;
  localparam int ENTRY_SEED2_RIGHT_LSB = 9;
  localparam int ENTRY_LEAF0_LSB = 12;
  localparam int ENTRY_LEAF1_LSB = 21;
  localparam int ENTRY_LEAF2_LSB = 30;
  localparam int ENTRY_LEAF3_LSB = 39;
  localparam int ENTRY_VERSION_LSB = 48;

  typedef struct packed {
    logic [13:0] reserved;
    logic [VERSION_W-1:0] version;
    logic [LEAF_W-1:0] leaf3;
    logic [LEAF_W-1:0] leaf2;
    logic [LEAF_W-1:0] leaf1;
    logic [LEAF_W-1:0] leaf0;
    logic [SEED_INDEX_W-1:0] seed2_right;
    logic [SEED_INDEX_W-1:0] seed2_left;
    logic [SEED_INDEX_W-1:0] seed1;
    logic split2_right;
    logic split2_left;
    logic split1;
  } map_entry_t;

  // leaf-state record fields, two records a 64-bit word
  localparam int RECORD_FILL_LSB = 0;
  localparam int RECORD_COUNT_LSB = 2;
  localparam int RECORD_STARTED = 19;
  localparam int RECORD_EPOCH_LSB = 20;

  typedef struct packed {
    logic held;
    logic [1:0] base;
    logic [EPOCH_W-1:0] epoch;
    logic started;
    logic reserved_low;
    logic [COUNT_W-1:0] count;
    logic [1:0] fill;
  } leaf_record_t;

  // lane line tag fields
  localparam int TAG_LEAF_LSB = 0;
  localparam int TAG_EPOCH_LSB = 9;
  localparam int TAG_COUNT_LSB = 18;

  typedef struct packed {
    logic [1:0] count_less_one;
    logic [EPOCH_W-1:0] epoch;
    logic [LEAF_W-1:0] leaf;
  } line_tag_t;

  // mark beats in in_data
  localparam int COMMIT_PART_LSB = 0;
  localparam int COMMIT_LEAF_LSB = 7;
  localparam int COMMIT_ENTRY_LSB = 64;
  localparam int FLUSH_LEAF_LSB = 0;

  // egress word fields
  localparam int EGRESS_W = 536;
  localparam int EGRESS_LEAF_LSB = 512;
  localparam int EGRESS_EPOCH_LSB = 521;
  localparam int EGRESS_COUNT_LSB = 530;
  localparam int EGRESS_LANE_LSB = 532;

endpackage
