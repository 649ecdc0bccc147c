// Range table of one pseudo-channel. Each entry holds the window of one
// operation, its state (FREE, PENDING, ACTIVE, DONE, CLOSED), the valid bits
// of its two result beats, a not-forwardable bit and whether its operation
// retired with an error, which poisons forwards from it. The next entry to
// allocate is chosen a cycle ahead: the lowest FREE entry, else the DONE entry
// with no waiters and no forward use that retired first. Entries that the
// command in the match register hits are left out of that choice, so that an
// allocation never takes an entry that the same cycle's resolve touches.
module ord_range_table
  import ord_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Allocation
  input  logic                                allocate_possible,
  input  logic                                candidate_enable,
  input  logic                                allocate,
  input  logic [BANK_W-1:0]                   op_bank,
  input  logic [ROW_W-1:0]                    op_row_first,
  input  logic [ROW_W-1:0]                    op_row_last,
  input  logic [COL_W-1:0]                    op_col_first,
  input  logic [COL_W-1:0]                    op_col_last,
  output logic                                candidate_valid,
  output logic [ENTRY_W-1:0]                  candidate_index,

  // Command in the match register
  input  logic                                match_valid,
  input  logic [TRACKED_OPS-1:0]              match_hit,

  // Windows
  output logic [TRACKED_OPS-1:0][BANK_W-1:0]  entry_bank,
  output logic [TRACKED_OPS-1:0][ROW_W-1:0]   entry_row_first,
  output logic [TRACKED_OPS-1:0][ROW_W-1:0]   entry_row_last,
  output logic [TRACKED_OPS-1:0][COL_W-1:0]   entry_col_first,
  output logic [TRACKED_OPS-1:0][COL_W-1:0]   entry_col_last,

  // States
  output logic [TRACKED_OPS-1:0]              pending,
  output logic [TRACKED_OPS-1:0]              active,
  output logic [TRACKED_OPS-1:0]              done,
  output logic [TRACKED_OPS-1:0]              live,
  output logic [TRACKED_OPS-1:0]              not_forwardable,
  output logic [TRACKED_OPS-1:0]              beat_valid_0,
  output logic [TRACKED_OPS-1:0]              beat_valid_1,

  // Transitions
  input  logic                                launch,
  input  logic [ENTRY_W-1:0]                  launch_index,
  input  logic                                launch_possible,
  input  logic [TRACKED_OPS-1:0]              close,
  input  logic [TRACKED_OPS-1:0]              close_possible,
  input  logic [TRACKED_OPS-1:0]              waiters,
  input  logic [TRACKED_OPS-1:0]              uses,
  input  logic                                result_set,
  input  logic [ENTRY_W-1:0]                  result_index,
  input  logic                                result_beat,

  // Retire port
  input  logic                                eng_retire_valid,
  input  logic [5:0]                          eng_retire_entry,
  input  logic [1:0]                          eng_retire_status,
  output logic [TRACKED_OPS-1:0]              retire_active,
  output logic                                fence_retire_valid,
  output logic [BANK_W-1:0]                   fence_retire_bank,
  output logic                                retire_error,
  output logic                                retire_tracking_error,
  output logic [TRACKED_OPS-1:0]              failed
);

  logic [TRACKED_OPS-1:0] closed;
  logic [TRACKED_OPS-1:0] candidate;
  logic [TRACKED_OPS-1:0] allocate_vec;
  logic [TRACKED_OPS-1:0] launch_vec;
  logic [TRACKED_OPS-1:0] result_vec;
  logic [TRACKED_OPS-1:0] release_vec;
  logic [TRACKED_OPS-1:0] same_bank;
  logic [TRACKED_OPS-1:0] retire_incoming;
  logic [TRACKED_OPS-1:0] match_hit_valid;
  logic [TRACKED_OPS-1:0] state_enable;

  assign allocate_vec = allocate ? candidate : '0;
  // An entry hit by the command in resolve is not freed at this edge, since
  // the command may park on it
  assign match_hit_valid = match_valid ? match_hit : '0;
  assign release_vec = closed & ~waiters & ~uses & ~match_hit_valid;

  // The state enable is a superset of the transitions, built from early
  // signals, and the transitions themselves only reach the data inputs
  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_decode
    logic at_launch;

    assign at_launch = (launch_index == ENTRY_W'(entry));
    assign launch_vec[entry] = launch && at_launch;
    assign result_vec[entry] = result_set && (result_index == ENTRY_W'(entry));
    assign same_bank[entry] = (entry_bank[entry] == op_bank);
    assign state_enable[entry] = (allocate_possible && candidate[entry]) || (launch_possible && at_launch) || retire_active[entry] || (done[entry] && close_possible[entry]) || release_vec[entry];
  end

  // Retire pin register, decoded ahead of it. Entry numbers 24 to 63 decode
  // to nothing, so their retire is a tracking error.
  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_retire_decode
    assign retire_incoming[entry] = eng_retire_valid && (eng_retire_entry == 6'(entry));
  end

  logic                   retire_valid_q;
  logic [TRACKED_OPS-1:0] retire_vec_q;
  logic [1:0]             retire_status_q;
  logic                   retire_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
      retire_vec_q <= '0;
    end else if (eng_retire_valid || retire_valid_q) begin
      retire_valid_q <= eng_retire_valid;
      retire_vec_q <= retire_incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_retire_valid) begin
      retire_status_q <= eng_retire_status;
    end
  end

  assign retire_active = retire_vec_q & active;
  assign retire_ok = |retire_active;
  assign retire_tracking_error = retire_valid_q && !retire_ok;
  assign retire_error = retire_ok && (retire_status_q != RETIRE_OK);

  // Failed operations
  // An entry's bit follows the retire status while the entry is ACTIVE and
  // holds from its retire on. It needs no reset and no clear at allocation,
  // because only a retire after the allocation makes the entry DONE, and
  // nothing forwards from an entry before that.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKED_OPS; entry++) begin
      if (active[entry]) begin
        failed[entry] <= (retire_status_q != RETIRE_OK);
      end
    end
  end

  // Retire report to the fence sequencer
  logic [BANK_W-1:0] retire_bank;

  always_comb begin
    retire_bank = '0;
    for (int entry = 0; entry < TRACKED_OPS; entry++) begin
      retire_bank = retire_bank | (retire_active[entry] ? entry_bank[entry] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_retire_valid <= 1'b0;
    end else if (retire_ok || fence_retire_valid) begin
      fence_retire_valid <= retire_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_ok) begin
      fence_retire_bank <= retire_bank;
    end
  end

  // Entry state. Live (not FREE) has a register of its own, because every
  // window compare and resolve decision waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      active <= '0;
      done <= '0;
      closed <= '0;
      live <= '0;
    end else begin
      for (int entry = 0; entry < TRACKED_OPS; entry++) begin
        if (state_enable[entry]) begin
          live[entry] <= allocate_vec[entry] || (live[entry] && !release_vec[entry]);
          pending[entry] <= allocate_vec[entry] || (pending[entry] && !launch_vec[entry]);
          active[entry] <= launch_vec[entry] || (active[entry] && !retire_active[entry]);
          done[entry] <= retire_active[entry] || (done[entry] && !close[entry] && !allocate_vec[entry]);
          closed[entry] <= (done[entry] && close[entry]) || (closed[entry] && !release_vec[entry]);
        end
      end
    end
  end

  // Result beats and forwarding
  // One gate serves the three groups, since each bit's own enable is too
  // narrow for an inferred gate. It opens in reset to load the reset value.
  logic beat_clk;

  ord_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (allocate || result_set || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_valid_0 <= '0;
      beat_valid_1 <= '0;
      not_forwardable <= '0;
    end else begin
      for (int entry = 0; entry < TRACKED_OPS; entry++) begin
        if (allocate_vec[entry] || (result_vec[entry] && !result_beat)) begin
          beat_valid_0[entry] <= !allocate_vec[entry];
        end
        if (allocate_vec[entry] || (result_vec[entry] && result_beat)) begin
          beat_valid_1[entry] <= !allocate_vec[entry];
        end
        if (allocate && (candidate[entry] || (live[entry] && same_bank[entry]))) begin
          not_forwardable[entry] <= !candidate[entry];
        end
      end
    end
  end

  // Windows
  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_window
    logic              window_clk;
    logic [BANK_W-1:0] bank_q;
    logic [ROW_W-1:0]  row_first_q;
    logic [ROW_W-1:0]  row_last_q;
    logic [COL_W-1:0]  col_first_q;
    logic [COL_W-1:0]  col_last_q;

    assign entry_bank[entry] = bank_q;
    assign entry_row_first[entry] = row_first_q;
    assign entry_row_last[entry] = row_last_q;
    assign entry_col_first[entry] = col_first_q;
    assign entry_col_last[entry] = col_last_q;

    ord_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (allocate_vec[entry]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      bank_q <= op_bank;
      row_first_q <= op_row_first;
      row_last_q <= op_row_last;
      col_first_q <= op_col_first;
      col_last_q <= op_col_last;
    end
  end

  // Retire order, one bit per pair of entries. Only pairs that have both
  // retired are ever compared, so the bits need no reset. A pair's own enable
  // is a single bit and gets no gate, so each row has a gate that opens on a
  // retire. A gate a row, rather than one for the matrix, keeps each gate's
  // flops close together.
  logic [TRACKED_OPS-1:0][TRACKED_OPS-1:0] retired_before;

  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_order_self
    assign retired_before[entry][entry] = 1'b0;
  end

  for (genvar first = 0; first < TRACKED_OPS - 1; first++) begin : g_order_row
    logic order_clk;

    ord_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (retire_ok),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    for (genvar second = first + 1; second < TRACKED_OPS; second++) begin : g_order_pair
      logic first_earlier;

      always_ff @(posedge order_clk) begin
        if (retire_active[first] || retire_active[second]) begin
          first_earlier <= retire_active[second];
        end
      end

      assign retired_before[first][second] = first_earlier;
      assign retired_before[second][first] = !first_earlier;
    end
  end

  // Next allocation candidate
  // Both outcomes of this edge's allocation are prepared and the allocation
  // only selects between them. After an allocation the next choice leaves
  // out the entry just taken; a reclaim right after a reclaim waits a cycle.
  logic [TRACKED_OPS-1:0] free_open;
  logic [TRACKED_OPS-1:0] free_other;
  logic [TRACKED_OPS-1:0] reclaimable;
  logic [TRACKED_OPS-1:0] oldest;
  logic [TRACKED_OPS-1:0] free_first;
  logic [TRACKED_OPS-1:0] free_second;
  logic                   free_any;
  logic                   free_other_any;
  logic                   candidate_free;
  logic [TRACKED_OPS-1:0] candidate_kept;
  logic [TRACKED_OPS-1:0] candidate_taken;
  logic                   candidate_valid_kept;
  logic                   candidate_valid_taken;
  logic [TRACKED_OPS-1:0] candidate_next;
  logic                   candidate_valid_next;

  assign free_open = ~live;
  assign free_other = free_open & ~candidate;
  assign reclaimable = done & ~waiters & ~uses & ~match_hit_valid;

  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_oldest
    logic [TRACKED_OPS-1:0] earlier;

    for (genvar other = 0; other < TRACKED_OPS; other++) begin : g_other
      assign earlier[other] = retired_before[other][entry];
    end

    assign oldest[entry] = reclaimable[entry] && !(|(reclaimable & earlier));
  end

  ord_first_one u_free_pick (
    .request (free_open),
    .grant   (free_first)
  );

  ord_first_one u_free_other_pick (
    .request (free_other),
    .grant   (free_second)
  );

  assign free_any = |free_open;
  assign free_other_any = |free_other;
  assign candidate_free = |(candidate & free_open);

  assign candidate_kept = free_any ? free_first : oldest;
  assign candidate_valid_kept = free_any || (|reclaimable);
  assign candidate_taken = free_other_any ? free_second : (candidate_free ? oldest : '0);
  assign candidate_valid_taken = free_other_any || (candidate_free && (|reclaimable));

  assign candidate_next = allocate ? candidate_taken : candidate_kept;
  assign candidate_valid_next = allocate ? candidate_valid_taken : candidate_valid_kept;

  // Renewed while an operation is on its way or waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else if (candidate_enable || allocate_possible) begin
      candidate_valid <= candidate_valid_next;
      candidate <= candidate_next;
    end
  end

  ord_onehot_index u_candidate_index (
    .onehot (candidate),
    .index  (candidate_index)
  );

  // Assertions start once the local reset has been low for eight cycles in a row.
  // From a random start the reset pipeline holds any pattern for its first cycles,
  // and the state means nothing before a reset. Nothing else reads these registers.
  logic [2:0] reset_low_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (candidate & (candidate - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) allocate |-> candidate_valid);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) live == (pending | active | done | closed));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) ((pending & active) | (pending & done) | (pending & closed) | (active & done) | (active & closed) | (done & closed)) == '0);

endmodule
