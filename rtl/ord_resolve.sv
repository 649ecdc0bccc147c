// Resolve stage of one pseudo-channel. The command in the match register is
// parked when it hits a PENDING or ACTIVE entry or an entry with waiters,
// forwarded when it is a READ of a valid result beat of exactly one DONE
// entry, and passed to the DRAM core otherwise. A passing WRITE closes the
// DONE entries it hits. The decision uses the entry states of this cycle, so
// a hit on an entry freed since the match is ignored.
module ord_resolve
  import ord_pkg::*;
(
  // Match register
  input  logic                    match_valid,
  input  logic [3:0]              match_opcode,
  input  logic [TRACKED_OPS-1:0]  match_hit,
  input  logic [TRACKED_OPS-1:0]  match_result_0,
  input  logic [TRACKED_OPS-1:0]  match_result_1,

  // Entry states
  input  logic [TRACKED_OPS-1:0]  pending,
  input  logic [TRACKED_OPS-1:0]  active,
  input  logic [TRACKED_OPS-1:0]  done,
  input  logic [TRACKED_OPS-1:0]  live,
  input  logic [TRACKED_OPS-1:0]  not_forwardable,
  input  logic [TRACKED_OPS-1:0]  beat_valid_0,
  input  logic [TRACKED_OPS-1:0]  beat_valid_1,
  input  logic [TRACKED_OPS-1:0]  waiters,
  input  logic [TRACKED_OPS-1:0]  waiters_early,
  input  logic                    forward_enable,

  // Room downstream
  input  logic                    slot_free,
  input  logic                    write_buffer_full,
  input  logic                    forward_full,
  input  logic                    pass_full,

  // Decision
  output logic                    stall,
  output logic                    park,
  output logic                    park_write,
  output logic                    park_blocked,
  output logic                    park_forward_candidate,
  output logic                    forward,
  output logic                    pass,
  output logic [ENTRY_W-1:0]      hit_index,
  output logic                    hit_beat,
  output logic [TRACKED_OPS-1:0]  close
);

  localparam int TREE_LEVELS = ENTRY_W;
  localparam int TREE_WIDTH = 1 << TREE_LEVELS;

  logic [TRACKED_OPS-1:0] hit_entries;
  logic                   is_read;
  logic                   is_write;

  assign is_read = (match_opcode == OPCODE_READ);
  assign is_write = (match_opcode == OPCODE_WRITE);
  assign hit_entries = match_hit & live;

  // More than one live hit
  logic [TREE_LEVELS:0][TREE_WIDTH-1:0] tree_any;
  logic [TREE_LEVELS:0][TREE_WIDTH-1:0] tree_many;

  assign tree_any[0] = TREE_WIDTH'(hit_entries);
  assign tree_many[0] = '0;

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    for (genvar node = 0; node < TREE_WIDTH; node++) begin : g_node
      if (node < (TREE_WIDTH >> (level + 1))) begin : g_pair
        assign tree_any[level+1][node] = tree_any[level][2*node] || tree_any[level][2*node+1];
        assign tree_many[level+1][node] = tree_many[level][2*node] || tree_many[level][2*node+1] || (tree_any[level][2*node] && tree_any[level][2*node+1]);
      end else begin : g_unused
        assign tree_any[level+1][node] = 1'b0;
        assign tree_many[level+1][node] = 1'b0;
      end
    end
  end

  // Hit classes
  logic blocked;
  logic behind_waiters;
  logic single;
  logic result_address;
  logic beat_ready;
  logic need_park;
  logic can_forward;

  assign blocked = |(hit_entries & (pending | active));
  assign behind_waiters = |(hit_entries & waiters);
  assign need_park = blocked || behind_waiters;
  assign single = tree_any[TREE_LEVELS][0] && !tree_many[TREE_LEVELS][0];
  assign result_address = |(hit_entries & (match_result_0 | match_result_1));
  assign hit_beat = |(hit_entries & match_result_1);
  assign beat_ready = |(hit_entries & done & ~not_forwardable & ((match_result_0 & beat_valid_0) | (match_result_1 & beat_valid_1)));
  assign can_forward = is_read && single && beat_ready && forward_enable;

  ord_onehot_index u_hit_index (
    .onehot (hit_entries),
    .index  (hit_index)
  );

  // Stall and decision
  logic go;

  // The stall uses a registered superset of the waiters, so that it is known
  // early enough for the intake. It can only stall a command that finds the
  // wait queue or its write buffer full.
  logic may_park;

  assign may_park = |(hit_entries & (pending | active | waiters_early));
  assign stall = match_valid && (pass_full || (is_read && forward_full) || (may_park && (!slot_free || (is_write && write_buffer_full))));
  assign go = match_valid && !stall;
  assign park = go && need_park;
  assign park_write = park && is_write;
  assign park_blocked = blocked;
  assign park_forward_candidate = is_read && single && result_address;
  assign forward = go && !need_park && can_forward;
  assign pass = go && !need_park && !can_forward;
  assign close = (pass && is_write) ? (hit_entries & done) : '0;

endmodule
