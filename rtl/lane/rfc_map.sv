// Split map on the single-port macro. The map is cleared to leaf p in entry p
// after reset, a commit beat writes its new entry in place of the read, and every
// tuple reads the entry of its base partition. The entry read is registered with
// the three seeds it names, ready for the rehash units.

module rfc_map
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear_active,
  input  logic [PART_W-1:0] clear_index,
  input  logic tuple_beat,
  input  logic commit_beat,
  input  logic [PART_W-1:0] hash_partition,
  input  logic [PART_W-1:0] commit_partition,
  input  logic [63:0] commit_entry,
  input  logic [SEEDS-1:0][63:0] seeds,
  output logic [63:0] entry,
  output logic [63:0] seed_level1,
  output logic [63:0] seed_left,
  output logic [63:0] seed_right
);

  logic access;
  logic write;
  logic [PART_W-1:0] address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  map_entry_t read_entry;

  // clear, commit write or tuple read
  assign access = clear_active || commit_beat || tuple_beat;
  assign write = clear_active || commit_beat;
  assign address = clear_active ? clear_index : (commit_beat ? commit_partition : hash_partition);
  assign write_data = clear_active ? (64'(clear_index) << ENTRY_LEAF0_LSB) : commit_entry;

  rfc_sram_map u_map (
    .clk(clk),
    .rst_n(rst_n),
    .access(access),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // entry and seed select
  assign read_entry = map_entry_t'(read_data);

  always_ff @(posedge clk) begin
    entry <= read_data;
    seed_level1 <= seeds[read_entry.seed1];
    seed_left <= seeds[read_entry.seed2_left];
    seed_right <= seeds[read_entry.seed2_right];
  end

endmodule
