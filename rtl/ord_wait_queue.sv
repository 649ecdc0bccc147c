// Wait queue of one pseudo-channel. A parked command takes a slot with a row
// in the dependence matrix (the entries it hit) and a row in the slot order
// matrix (the older slots that share one of those entries), both written at
// park time. A slot is ready when none of its entries is PENDING or ACTIVE and
// no older slot that shares an entry is still parked. A slot that parks on
// DONE or CLOSED entries alone also counts the pass-through commands queued
// ahead of it and waits until they have left. The retiring entry
// counts as DONE in its retire cycle, so a fixed-priority pick puts a waiter
// into the DRAM command register at the next edge. Parked WRITE data sits in a
// single-port SRAM (row = slot) behind a two-beat write buffer and is read by
// the grant of its slot. The grant ends late in the retire cycle, so nothing
// that it decides drives a clock gate.
module ord_wait_queue
  import ord_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Park
  input  logic                                match_valid,
  input  logic                                match_write,
  input  logic [TRACKED_OPS-1:0]              match_hit,
  input  logic                                park,
  input  logic                                park_write,
  input  logic                                park_blocked,
  input  logic [CMD_W-1:0]                    park_cmd,
  input  logic [DATA_W-1:0]                   park_wdata,
  input  logic [TRACKED_OPS-1:0]              park_entries,
  input  logic                                park_forward_candidate,
  input  logic [ENTRY_W-1:0]                  park_forward_index,
  input  logic                                park_forward_beat,
  output logic                                slot_free,
  output logic [TRACKED_OPS-1:0]              park_slot,
  output logic [TRACKED_OPS-1:0]              slot_valid,
  output logic                                write_buffer_full,

  // Entry states
  input  logic [TRACKED_OPS-1:0]              pending,
  input  logic [TRACKED_OPS-1:0]              active,
  input  logic [TRACKED_OPS-1:0]              done,
  input  logic [TRACKED_OPS-1:0]              not_forwardable,
  input  logic [TRACKED_OPS-1:0]              beat_valid_0,
  input  logic [TRACKED_OPS-1:0]              beat_valid_1,
  input  logic                                result_set,
  input  logic [ENTRY_W-1:0]                  result_index,
  input  logic                                result_beat,
  input  logic [TRACKED_OPS-1:0]              retire_active,
  input  logic                                forward_enable,
  output logic [TRACKED_OPS-1:0]              waiters,
  output logic [TRACKED_OPS-1:0]              waiters_early,

  // Pass-through queue
  input  logic [2:0]                          pass_count,
  input  logic                                pass_popped,

  // Resources
  input  logic                                dram_credit_ok,
  input  logic                                read_tag_ok,
  input  logic                                forward_space,

  // Grant
  output logic                                grant_valid,
  output logic                                grant_dram,
  output logic                                grant_forward,
  output logic                                grant_write,
  output logic [CMD_W-1:0]                    grant_cmd,
  output logic [ENTRY_W-1:0]                  grant_forward_index,
  output logic                                grant_forward_beat,
  output logic [DATA_W-1:0]                   grant_wdata,
  output logic [TRACKED_OPS-1:0]              closing,
  output logic                                waiter_present,

  // Launch check
  input  logic [BANK_W-1:0]                   launch_bank,
  output logic [TRACKED_OPS-1:0]              bank_match
);

  // Slots
  logic [TRACKED_OPS-1:0]                   valid;
  logic [TRACKED_OPS-1:0]                   valid_order;
  logic [TRACKED_OPS-1:0]                   valid_wait;
  logic [TRACKED_OPS-1:0]                   grant;
  logic [TRACKED_OPS-1:0][CMD_W-1:0]        slot_cmd;
  logic [TRACKED_OPS-1:0][TRACKED_OPS-1:0]  depends;
  logic [TRACKED_OPS-1:0][TRACKED_OPS-1:0]  order;
  logic [TRACKED_OPS-1:0]                   forward_candidate;
  logic [TRACKED_OPS-1:0]                   forward_beat;
  logic [TRACKED_OPS-1:0][ENTRY_W-1:0]      forward_index;
  logic [TRACKED_OPS-1:0]                   is_write;
  logic [TRACKED_OPS-1:0]                   park_vec;
  logic [TRACKED_OPS-1:0]                   order_new;
  logic [TRACKED_OPS-1:0]                   behind_pass;
  logic [1:0]                               ahead_new;
  logic                                     park_load;
  logic                                     valid_clk;

  assign park_vec = park ? park_slot : '0;
  assign park_load = match_valid;

  // An older command to the address of a park on DONE or CLOSED entries
  // alone may still be in the pass-through queue, because those entries had
  // no waiters when it passed. Such a slot takes the queue's count (at most
  // two, since a full queue stalls resolve) as a thermometer code, so that
  // the ready check reads one register bit. With a PENDING or ACTIVE entry
  // every older command to the address has parked or left already.
  assign ahead_new = park_blocked ? 2'b00 : {pass_count[1], (pass_count != 3'd0)};

  // The valid bits of all slots share a gate, since each slot's enable is
  // too narrow for an inferred gate. A park needs a command in resolve and
  // a grant a full slot, and the gate opens in reset to load the reset value.
  ord_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (park_load || waiter_present || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  for (genvar slot = 0; slot < TRACKED_OPS; slot++) begin : g_slot
    logic                   slot_clk;
    logic [CMD_W-1:0]       cmd_q;
    logic [TRACKED_OPS-1:0] depends_q;
    logic                   candidate_q;
    logic [ENTRY_W-1:0]     index_q;
    logic                   beat_q;
    logic [1:0]             ahead_q;

    assign slot_cmd[slot] = cmd_q;
    assign depends[slot] = depends_q;
    assign forward_candidate[slot] = candidate_q;
    assign forward_index[slot] = index_q;
    assign forward_beat[slot] = beat_q;
    assign behind_pass[slot] = ahead_q[0];
    assign is_write[slot] = (slot_cmd[slot][CMD_OPCODE_LSB+:4] == OPCODE_WRITE);
    assign bank_match[slot] = valid_wait[slot] && (slot_cmd[slot][CMD_BANK_LSB+:BANK_W] == launch_bank);
    assign order_new[slot] = valid_order[slot] && (|(depends[slot] & park_entries));

    // The free slot that a park would take is loaded whenever a command is
    // in resolve, because the park decision comes too late for the gate. The
    // slot is empty, so a load without a park is harmless.
    ord_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (park_load && park_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Dependence rows of empty slots are masked by valid, so a row is only
    // written at park
    always_ff @(posedge slot_clk) begin
      cmd_q <= park_cmd;
      depends_q <= park_entries;
      candidate_q <= park_forward_candidate;
      index_q <= park_forward_index;
      beat_q <= park_forward_beat;
    end

    // Two copies serve the order checks and the waiter columns, to keep the
    // fan-out of each valid bit low
    always_ff @(posedge valid_clk) begin
      if (!rst_n) begin
        valid[slot] <= 1'b0;
        valid_order[slot] <= 1'b0;
        valid_wait[slot] <= 1'b0;
      end else if (park_vec[slot] || grant[slot]) begin
        valid[slot] <= park_vec[slot];
        valid_order[slot] <= park_vec[slot];
        valid_wait[slot] <= park_vec[slot];
      end
    end

    // Pass-through commands ahead. The pop arrives a cycle late, and the
    // count taken at park already excludes the pop of the cycle before.
    always_ff @(posedge valid_clk) begin
      if (park_vec[slot]) begin
        ahead_q <= ahead_new;
      end else if (pass_popped) begin
        ahead_q <= {1'b0, ahead_q[1]};
      end
    end

    // The column of the free slot is cleared in every row, so a command that
    // parks there is younger than every other. The row of the free slot
    // itself is loaded whether or not a command parks. Both only happen while
    // a command is in resolve, since the free slot's bits are masked by its
    // valid bit until a park.
    always_ff @(posedge clk) begin
      if (park_load && (park_slot[slot] || (|(order[slot] & park_slot)))) begin
        order[slot] <= park_slot[slot] ? order_new : (order[slot] & ~park_slot);
      end
    end
  end

  // An entry that an issued WRITE is closing still counts as waited on, so
  // that no command can forward from it before it is CLOSED
  always_comb begin
    waiters = closing;
    for (int slot = 0; slot < TRACKED_OPS; slot++) begin
      waiters = waiters | (valid_wait[slot] ? depends[slot] : '0);
    end
  end

  assign waiter_present = |valid;
  assign slot_valid = valid;

  // Superset of the next cycle's waiters. It is left stale for a cycle after
  // a slot leaves and holds every entry that the command in resolve hits,
  // whether or not it parks.
  logic [TRACKED_OPS-1:0] waiters_early_next;

  assign waiters_early_next = waiters | (match_valid ? match_hit : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiters_early <= '0;
    end else if (waiter_present || match_valid || (waiters_early != '0)) begin
      waiters_early <= waiters_early_next;
    end
  end

  // Forwarding state of each entry. A result beat at the pin register in this
  // cycle counts as valid, since it is written before the retire that it
  // may meet.
  logic [TRACKED_OPS-1:0] forward_base_0;
  logic [TRACKED_OPS-1:0] forward_base_1;
  logic [TRACKED_OPS-1:0] result_now_0;
  logic [TRACKED_OPS-1:0] result_now_1;

  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_result
    assign result_now_0[entry] = result_set && !result_beat && (result_index == ENTRY_W'(entry));
    assign result_now_1[entry] = result_set && result_beat && (result_index == ENTRY_W'(entry));
  end

  assign forward_base_0 = ~not_forwardable & (beat_valid_0 | result_now_0) & {TRACKED_OPS{forward_enable}};
  assign forward_base_1 = ~not_forwardable & (beat_valid_1 | result_now_1) & {TRACKED_OPS{forward_enable}};

  // Blocking state of each slot, prepared a cycle ahead: no PENDING or ACTIVE
  // entry left, or exactly one, and whether the retire now at the pin names
  // it. The retire cycle then only combines registered bits, so a slot that
  // the retire frees can still load the DRAM command register at the next
  // edge. The free slot is prepared with the entries of the command in
  // resolve, whether or not it parks.
  // Ready and pick. A READ needs room for both a DRAM read and a forward, so
  // that the pick does not wait for the forward check.
  logic [TRACKED_OPS-1:0] blocking;
  logic [TRACKED_OPS-1:0] finished;
  logic [TRACKED_OPS-1:0] ready;
  logic [TRACKED_OPS-1:0] forward_now;
  logic [TRACKED_OPS-1:0] eligible;
  logic                   read_room;

  assign blocking = pending | (active & ~retire_active);
  assign finished = (done & ~closing) | retire_active;
  assign read_room = dram_credit_ok && read_tag_ok && forward_space;

  for (genvar slot = 0; slot < TRACKED_OPS; slot++) begin : g_ready
    assign ready[slot] = valid[slot] && !(|(depends[slot] & blocking)) && !(|(order[slot] & valid_order)) && !behind_pass[slot];
    assign forward_now[slot] = forward_candidate[slot] && (|(depends[slot] & finished & (forward_beat[slot] ? forward_base_1 : forward_base_0)));
    assign eligible[slot] = ready[slot] && (is_write[slot] ? dram_credit_ok : read_room);
  end

  ord_first_one u_grant_pick (
    .request (eligible),
    .grant   (grant)
  );

  assign grant_valid = |eligible;

  // Granted command
  logic [TRACKED_OPS-1:0] grant_depends;
  logic [ENTRY_W-1:0]     grant_index;

  always_comb begin
    grant_cmd = '0;
    grant_forward_index = '0;
    grant_depends = '0;
    for (int slot = 0; slot < TRACKED_OPS; slot++) begin
      grant_cmd = grant_cmd | (grant[slot] ? slot_cmd[slot] : '0);
      grant_forward_index = grant_forward_index | (grant[slot] ? forward_index[slot] : '0);
      grant_depends = grant_depends | (grant[slot] ? depends[slot] : '0);
    end
  end

  assign grant_forward = |(grant & forward_now);
  assign grant_forward_beat = |(grant & forward_beat);
  assign grant_write = |(grant & is_write);
  assign grant_dram = grant_valid && !grant_forward;

  ord_onehot_index u_grant_index (
    .onehot (grant),
    .index  (grant_index)
  );

  // Entries that an issued WRITE closes, one cycle after its grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= '0;
    end else if (waiter_present || (closing != '0)) begin
      closing <= grant_write ? grant_depends : '0;
    end
  end

  // Free slot, chosen a cycle ahead
  logic [TRACKED_OPS-1:0] free_first;
  logic [TRACKED_OPS-1:0] free_second;
  logic [TRACKED_OPS-1:0] park_slot_next;

  ord_first_one u_free_first (
    .request (~valid),
    .grant   (free_first)
  );

  ord_first_one u_free_second (
    .request (~valid & ~park_slot),
    .grant   (free_second)
  );

  assign park_slot_next = park ? free_second : free_first;

  // A free slot stays free until a park takes it, so the choice is only
  // renewed while a command is in resolve or no slot is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_slot <= '0;
    end else if (match_valid || !slot_free) begin
      park_slot <= park_slot_next;
    end
  end

  assign slot_free = |park_slot;

  // Two-beat write buffer in front of the data SRAM, filled at park and
  // drained in order whenever no grant reads the SRAM
  logic [1:0]                         buffer_valid;
  logic [1:0][ENTRY_W-1:0]            buffer_slot;
  logic [DATA_W-1:0]                  buffer_data [2];
  logic                               fill_ptr;
  logic                               drain_ptr;
  logic                               drain;
  logic [ENTRY_W-1:0]                 park_index;

  ord_onehot_index u_park_index (
    .onehot (park_slot),
    .index  (park_index)
  );

  assign drain = !grant_write && buffer_valid[drain_ptr];
  assign write_buffer_full = &buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      fill_ptr <= 1'b0;
      drain_ptr <= 1'b0;
    end else begin
      if (park_write) begin
        fill_ptr <= !fill_ptr;
      end
      if (drain) begin
        drain_ptr <= !drain_ptr;
      end
      for (int beat = 0; beat < 2; beat++) begin
        if ((park_write && (fill_ptr == 1'(beat))) || (drain && (drain_ptr == 1'(beat)))) begin
          buffer_valid[beat] <= park_write && (fill_ptr == 1'(beat));
        end
      end
    end
  end

  for (genvar beat = 0; beat < 2; beat++) begin : g_buffer
    logic               buffer_clk;
    logic [ENTRY_W-1:0] slot_q;
    logic [DATA_W-1:0]  data_q;

    assign buffer_slot[beat] = slot_q;
    assign buffer_data[beat] = data_q;

    // Loaded whenever a WRITE is in resolve and the beat is empty, since the
    // park decision is late
    ord_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (match_write && !buffer_valid[beat] && (fill_ptr == 1'(beat))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      slot_q <= park_index;
      data_q <= park_wdata;
    end
  end

  // Data SRAM, read by the grant of a parked WRITE
  logic [DATA_W-1:0] ram_read_data;

  ord_sram_64x256 u_wait_data_ram (
    .clk          (clk),
    .chip_enable  (grant_write || buffer_valid[drain_ptr]),
    .write_enable (!grant_write),
    .address      (grant_write ? 6'(grant_index) : 6'(buffer_slot[drain_ptr])),
    .write_data   (buffer_data[drain_ptr]),
    .read_data    (ram_read_data)
  );

  // Data not yet in the SRAM is taken from the buffer beat that holds it, the
  // newer beat when both hold the slot. Nothing drains in a read cycle, so
  // the beat is still there in the next cycle.
  logic [1:0] buffer_hit;
  logic [1:0] from_buffer_next;
  logic [1:0] from_buffer;

  for (genvar beat = 0; beat < 2; beat++) begin : g_bypass
    logic [TRACKED_OPS-1:0] slot_vec;

    for (genvar slot = 0; slot < TRACKED_OPS; slot++) begin : g_decode
      assign slot_vec[slot] = (buffer_slot[beat] == ENTRY_W'(slot));
    end

    assign buffer_hit[beat] = grant_write && buffer_valid[beat] && (|(grant & slot_vec));
  end

  assign from_buffer_next[0] = buffer_hit[0] && !(buffer_hit[1] && (drain_ptr == 1'b0));
  assign from_buffer_next[1] = buffer_hit[1] && !(buffer_hit[0] && (drain_ptr == 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_buffer <= '0;
    end else if (waiter_present || (from_buffer != '0)) begin
      from_buffer <= from_buffer_next;
    end
  end

  assign grant_wdata = from_buffer[0] ? buffer_data[0] : (from_buffer[1] ? buffer_data[1] : ram_read_data);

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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) park_write |-> !buffer_valid[fill_ptr]);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) park |-> slot_free);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) park |-> (pass_count < 3'd3));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (grant & ~valid) == '0);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (park_vec & valid) == '0);

endmodule
