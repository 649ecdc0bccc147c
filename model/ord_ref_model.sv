// Reference model of the ordering rules, used by the testbench as its scoreboard
package ord_ref_pkg;
  import ord_pkg::*;

  typedef logic [DATA_W-1:0] data_t;
  typedef logic [BANK_W+ROW_W+COL_W-1:0] addr_t;

  // Engine behaviour carried in the bench's descriptors
  localparam int RESULT_BOTH = 0;
  localparam int RESULT_BEAT0 = 1;
  localparam int RESULT_NONE = 2;

  // Forward predictions
  localparam int FORWARD_NEVER = 0;
  localparam int FORWARD_ALWAYS = 1;
  localparam int FORWARD_EITHER = 2;

  // Cycles around a CONTROL write in which either forward_enable value may act
  localparam int CONTROL_SETTLE = 40;

  int unsigned error_count = 0;
  bit checks_enabled = 0;
  string case_name[PSEUDO_CHANNELS];

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH ERROR [%0t] %s", $time, message);
    end
    if (error_count == 40) begin
      $display("BENCH ERROR further messages suppressed");
    end
  endfunction

  // Command fields
  function automatic logic [CMD_W-1:0] make_command(logic [3:0] opcode, logic [BANK_W-1:0] bank,
                                                    logic [ROW_W-1:0] row, logic [COL_W-1:0] column,
                                                    logic [TAG_W-1:0] tag, logic [7:0] user);
    return {opcode, bank, row, column, tag, user};
  endfunction

  function automatic logic [3:0] command_opcode(logic [CMD_W-1:0] command);
    return command[CMD_OPCODE_LSB +: 4];
  endfunction

  function automatic addr_t command_address(logic [CMD_W-1:0] command);
    return command[CMD_COL_LSB +: BANK_W + ROW_W + COL_W];
  endfunction

  function automatic logic [TAG_W-1:0] command_tag(logic [CMD_W-1:0] command);
    return command[CMD_TAG_LSB +: TAG_W];
  endfunction

  function automatic addr_t make_address(logic [BANK_W-1:0] bank, logic [ROW_W-1:0] row, logic [COL_W-1:0] column);
    return {bank, row, column};
  endfunction

  // Bench data patterns
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  function automatic data_t spread(logic [63:0] seed);
    data_t value;
    for (int i = 0; i < DATA_W / 64; i++) begin
      value[i*64 +: 64] = mix64(seed + 64'(i) * 64'h9e3779b97f4a7c15);
    end
    return value;
  endfunction

  function automatic data_t initial_data(int pc, addr_t address);
    return spread({8'h1d, 8'(pc), 20'h0, address});
  endfunction

  // Spare bits of a DRAM read are never zero. A forward carries only the poison bit (bit 0).
  function automatic logic [SPARE_W-1:0] spare_of(addr_t address, data_t data);
    logic [63:0] hash;
    hash = mix64(64'(address) ^ data[63:0] ^ data[DATA_W-1 -: 64]);
    return SPARE_W'(hash % 15) + SPARE_W'(1);
  endfunction

  function automatic data_t result_data(int pc, logic [DESC_W-1:0] descriptor, int beat);
    return spread(descriptor ^ {8'he5, 8'(pc), 47'h0, 1'(beat)});
  endfunction

  // Descriptor layout: [1:0] result mode, [3:2] retire status, [4] hold, [15:8] delay, [63:16] payload
  function automatic logic [DESC_W-1:0] make_descriptor(int mode, int status, bit hold, int delay, logic [47:0] payload);
    return {payload, 8'(delay), 3'b0, hold, 2'(status), 2'(mode)};
  endfunction

  function automatic int descriptor_mode(logic [DESC_W-1:0] descriptor);
    return int'(descriptor[1:0]);
  endfunction

  function automatic logic [1:0] descriptor_status(logic [DESC_W-1:0] descriptor);
    return descriptor[3:2];
  endfunction

  function automatic bit descriptor_hold(logic [DESC_W-1:0] descriptor);
    return descriptor[4];
  endfunction

  function automatic int descriptor_delay(logic [DESC_W-1:0] descriptor);
    return int'(descriptor[15:8]);
  endfunction

  // Beat 1 exists only when the window has a second column
  function automatic bit beat_written(logic [DESC_W-1:0] descriptor, logic [COL_W-1:0] col_first,
                                      logic [COL_W-1:0] col_last, int beat);
    int mode;
    mode = descriptor_mode(descriptor);
    if (mode == RESULT_NONE) return 0;
    if (beat == 0) return 1;
    return (mode != RESULT_BEAT0) && (col_last > col_first);
  endfunction

  // Memory image of one pseudo-channel's DRAM
  class memory_image;
    int pc;
    data_t words[addr_t];

    function new(int pc_index);
      pc = pc_index;
    endfunction

    function data_t read(addr_t address);
      if (words.exists(address)) return words[address];
      return initial_data(pc, address);
    endfunction

    function void write(addr_t address, data_t data);
      words[address] = data;
    endfunction
  endclass

  class host_command;
    int index;
    logic [CMD_W-1:0] command;
    data_t wdata;
    longint sample_cycle;
    logic [3:0] opcode;
    addr_t address;
    logic [TAG_W-1:0] tag;
    bit at_dram;
    longint dram_cycle;
    bit returned;
  endclass

  class operation;
    int seq;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row_first;
    logic [ROW_W-1:0] row_last;
    logic [COL_W-1:0] col_first;
    logic [COL_W-1:0] col_last;
    logic [DESC_W-1:0] descriptor;
    longint dispatch_cycle;
    int lo;
    int hi;
    bit allocated;
    longint allocated_cycle;
    int fence;
    int entry;
    bit launched;
    longint launch_cycle;
    bit retired;
    longint retire_cycle;
    logic [1:0] retire_status;
    bit beat_valid[2];
    bit gone;
    longint gone_cycle;
    operation gone_by;
    bit waiter_timed;

    function bit contains(addr_t address);
      logic [BANK_W-1:0] b;
      logic [ROW_W-1:0] r;
      logic [COL_W-1:0] c;
      {b, r, c} = address;
      return (b == bank) && (r >= row_first) && (r <= row_last) && (c >= col_first) && (c <= col_last);
    endfunction

    // Result beat at this address, or -1
    function int result_beat(addr_t address);
      if (address == make_address(bank, row_first, col_first)) return 0;
      if (col_last > col_first && address == make_address(bank, row_first, col_first + 1)) return 1;
      return -1;
    endfunction

    function bit writes(addr_t address);
      int beat;
      beat = result_beat(address);
      return beat >= 0 && beat_written(descriptor, col_first, col_last, beat);
    endfunction

    function bit surely_before(int index);
      return hi >= 0 && hi <= index;
    endfunction
  endclass

  class channel_state;
    int pc;
    host_command commands[$];
    host_command reads[int];
    host_command writes_out[$];
    operation ops[$];
    int next_allocation;
    int credits;
    longint credit_cycle[$];
    memory_image base;
    int write_index[addr_t][$];
    int access_index[addr_t][$];
    bit wdata_due;
    host_command wdata_command;
    operation wdata_launch;
    logic [CMD_W-1:0] launch_command;
    int forwards;
    int poisoned_forwards;
    int tracking_expected;
    int retire_errors_expected;
    int bank_ops[BANKS];
    longint bank_retire_cycle[BANKS];

    function new(int pc_index);
      pc = pc_index;
      base = new(pc_index);
      clear();
    endfunction

    function void clear();
      commands.delete();
      reads.delete();
      writes_out.delete();
      ops.delete();
      next_allocation = 0;
      credits = 0;
      credit_cycle.delete();
      write_index.delete();
      access_index.delete();
      wdata_due = 0;
      forwards = 0;
      poisoned_forwards = 0;
      tracking_expected = 0;
      retire_errors_expected = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_ops[b] = 0;
        bank_retire_cycle[b] = -1000;
      end
    endfunction
  endclass

  class ord_ref_model;
    channel_state channel[PSEUDO_CHANNELS];
    longint control_change_cycle[$];
    bit control_value[$];
    bit forward_enable;
    longint forward_latency[$];
    longint retire_issue[$];

    function new();
      for (int p = 0; p < PSEUDO_CHANNELS; p++) channel[p] = new(p);
      forward_enable = 1;
    endfunction

    function void fail(int p, string message);
      if (case_name[p] != "") bench_error($sformatf("pc %0d, case %s: %s", p, case_name[p], message));
      else bench_error($sformatf("pc %0d: %s", p, message));
    endfunction

    // Core reset: every command and operation in flight is lost
    function void core_reset();
      for (int p = 0; p < PSEUDO_CHANNELS; p++) channel[p].clear();
      control_change_cycle.delete();
      control_value.delete();
      forward_enable = 1;
    endfunction

    function void rebase(int p, memory_image image);
      channel[p].base.words = image.words;
    endfunction

    // CONTROL.forward_enable as written over AXI
    function void control_written(bit value, longint cycle);
      control_change_cycle.push_back(cycle);
      control_value.push_back(value);
      forward_enable = value;
    endfunction

    // 0 off throughout, 1 on throughout, 2 changed in the window
    function int forward_enable_over(longint from_cycle, longint to_cycle);
      bit value;
      value = forward_enable;
      for (int i = 0; i < control_change_cycle.size(); i++) begin
        if (control_change_cycle[i] + CONTROL_SETTLE >= from_cycle && control_change_cycle[i] - CONTROL_SETTLE <= to_cycle) return 2;
      end
      return value ? 1 : 0;
    endfunction

    // Host port
    function void host_sampled(int p, logic [CMD_W-1:0] command, data_t wdata, longint cycle);
      channel_state c;
      host_command h;
      c = channel[p];
      h = new();
      h.index = c.commands.size();
      h.command = command;
      h.wdata = wdata;
      h.sample_cycle = cycle;
      h.opcode = command_opcode(command);
      h.address = command_address(command);
      h.tag = command_tag(command);
      c.commands.push_back(h);
      if (h.opcode == OPCODE_READ) begin
        if (c.reads.exists(int'(h.tag))) fail(p, $sformatf("bench reused READ tag %0d", h.tag));
        c.reads[int'(h.tag)] = h;
        c.access_index[h.address].push_back(h.index);
      end else if (h.opcode == OPCODE_WRITE) begin
        c.writes_out.push_back(h);
        c.write_index[h.address].push_back(h.index);
        c.access_index[h.address].push_back(h.index);
      end else begin
        c.tracking_expected++;
      end
    endfunction

    function void credit(int p, longint cycle);
      channel[p].credits++;
      channel[p].credit_cycle.push_back(cycle);
    endfunction

    // Commands with index below this have surely passed the match stage
    function int matched_floor(int p);
      int floor_count;
      floor_count = channel[p].credits - INTAKE_DEPTH;
      return floor_count < 0 ? 0 : floor_count;
    endfunction

    // Operation port
    function void op_dispatched(int p, logic [BANK_W-1:0] bank, logic [ROW_W-1:0] row_first, logic [ROW_W-1:0] row_last,
                                logic [COL_W-1:0] col_first, logic [COL_W-1:0] col_last,
                                logic [DESC_W-1:0] descriptor, longint cycle);
      channel_state c;
      operation x;
      c = channel[p];
      x = new();
      x.seq = c.ops.size();
      x.bank = bank;
      x.row_first = row_first;
      x.row_last = row_last;
      x.col_first = col_first;
      x.col_last = col_last;
      x.descriptor = descriptor;
      x.dispatch_cycle = cycle;
      x.lo = matched_floor(p);
      x.hi = -1;
      x.entry = -1;
      // A fence is certain only when the bank has been idle in host mode for a while
      if (c.bank_ops[bank] > 0) x.fence = 0;
      else if (c.bank_retire_cycle[bank] + 40 < cycle) x.fence = 1;
      else x.fence = 2;
      c.bank_ops[bank]++;
      c.ops.push_back(x);
    endfunction

    function void op_allocated(int p, longint cycle);
      channel_state c;
      c = channel[p];
      if (c.next_allocation >= c.ops.size()) begin
        fail(p, "op_allocated with no operation waiting for allocation");
        return;
      end
      c.ops[c.next_allocation].hi = c.commands.size();
      c.ops[c.next_allocation].allocated = 1;
      c.ops[c.next_allocation].allocated_cycle = cycle;
      c.next_allocation++;
    endfunction

    function int allocations(int p);
      return channel[p].next_allocation;
    endfunction

    function operation find_active(int p, int entry);
      foreach (channel[p].ops[i]) begin
        operation x;
        x = channel[p].ops[i];
        if (x.launched && !x.retired && !x.gone && x.entry == entry) return x;
      end
      return null;
    endfunction

    // Engine port
    function void eng_result(int p, int entry, int beat, data_t data, longint cycle);
      operation x;
      x = find_active(p, entry);
      if (x == null) begin
        $display("note: pc %0d result for entry %0d, which is not ACTIVE, at cycle %0d", p, entry, cycle);
        channel[p].tracking_expected++;
        return;
      end
      x.beat_valid[beat] = 1;
      if (data != result_data(p, x.descriptor, beat)) fail(p, $sformatf("engine model result for entry %0d differs from the descriptor's", entry));
    endfunction

    function void eng_retire(int p, int entry, logic [1:0] status, longint cycle);
      operation x;
      x = find_active(p, entry);
      if (x == null) begin
        $display("note: pc %0d retire for entry %0d, which is not ACTIVE, at cycle %0d", p, entry, cycle);
        channel[p].tracking_expected++;
        return;
      end
      x.retired = 1;
      x.retire_cycle = cycle;
      x.retire_status = status;
      if (status != 0) channel[p].retire_errors_expected++;
      channel[p].bank_ops[x.bank]--;
      channel[p].bank_retire_cycle[x.bank] = cycle;
    endfunction

    // DRAM command port
    function void dram_command(int p, logic [CMD_W-1:0] command, longint cycle);
      channel_state c;
      logic [3:0] opcode;
      c = channel[p];
      opcode = command_opcode(command);
      c.wdata_due = 0;
      c.wdata_command = null;
      c.wdata_launch = null;
      if (opcode == OPCODE_READ) begin
        host_command h;
        int tag;
        tag = int'(command_tag(command));
        if (!c.reads.exists(tag)) begin
          fail(p, $sformatf("DRAM READ with tag %0d matches no outstanding host READ (cmd %h)", tag, command));
          return;
        end
        h = c.reads[tag];
        if (h.command != command) fail(p, $sformatf("DRAM READ %h differs from host READ %h", command, h.command));
        if (h.at_dram) fail(p, $sformatf("host READ tag %0d sent to DRAM twice", tag));
        h.at_dram = 1;
        h.dram_cycle = cycle;
        command_left(p, h, cycle);
      end else if (opcode == OPCODE_WRITE) begin
        int found;
        found = -1;
        foreach (c.writes_out[i]) begin
          if (found < 0 && c.writes_out[i].command == command) found = i;
        end
        if (found < 0) begin
          fail(p, $sformatf("DRAM WRITE %h matches no outstanding host WRITE", command));
          return;
        end
        c.wdata_due = 1;
        c.wdata_command = c.writes_out[found];
        c.wdata_command.dram_cycle = cycle;
      end else if (opcode == OPCODE_LAUNCH) begin
        c.wdata_due = 1;
        c.launch_command = command;
      end else begin
        fail(p, $sformatf("DRAM command with opcode %0d", opcode));
      end
    endfunction

    // Write data follows its command by one cycle
    function void dram_wdata(int p, data_t wdata, longint cycle);
      channel_state c;
      c = channel[p];
      if (!c.wdata_due) return;
      c.wdata_due = 0;
      if (c.wdata_command != null) begin
        host_command h;
        int found;
        h = c.wdata_command;
        found = -1;
        foreach (c.writes_out[i]) begin
          if (found < 0 && c.writes_out[i].command == h.command && c.writes_out[i].wdata == wdata) found = i;
        end
        if (found < 0) begin
          fail(p, $sformatf("DRAM WRITE %h carries data that no outstanding host WRITE has", h.command));
          return;
        end
        h = c.writes_out[found];
        c.writes_out.delete(found);
        h.at_dram = 1;
        h.dram_cycle = cycle - 1;
        command_left(p, h, cycle - 1);
      end else begin
        launch(p, c.launch_command, wdata, cycle - 1);
      end
    endfunction

    // Order checks when a host command reaches the DRAM core
    function void command_left(int p, host_command h, longint cycle);
      logic [BANK_W-1:0] bank;
      int same_address[$];
      bank = h.address[ROW_W + COL_W +: BANK_W];

      // Commands to one address reach the DRAM core in match order
      same_address = channel[p].access_index[h.address];
      foreach (same_address[i]) begin
        host_command y;
        y = channel[p].commands[same_address[i]];
        if (y.index > h.index && y.at_dram) begin
          fail(p, $sformatf("command %h (index %0d) reached the DRAM core after the younger command %h (index %0d) to its address",
                            h.command, h.index, y.command, y.index));
        end
      end
      foreach (channel[p].ops[i]) begin
        operation x;
        x = channel[p].ops[i];
        if (x.launched && x.bank == bank && h.index < x.lo) begin
          fail(p, $sformatf("command %h older than the operation in entry %0d reached the DRAM core after its LAUNCH", h.command, x.entry));
        end
        // Older or younger, no command in the window may reach the bank while the operation runs
        if (x.launched && !x.retired && !x.surely_before(h.index) && x.contains(h.address)) begin
          fail(p, $sformatf("command %h (index %0d) in the window of the running operation in entry %0d reached the DRAM core before its retire",
                            h.command, h.index, x.entry));
        end
        if (x.surely_before(h.index) && x.contains(h.address)) begin
          if (!x.retired) begin
            fail(p, $sformatf("command %h left before the operation it waits on (bank %0d) retired", h.command, x.bank));
          end else if (!x.waiter_timed && h.sample_cycle + 12 < x.retire_cycle) begin
            x.waiter_timed = 1;
            retire_issue.push_back(cycle - 1 - x.retire_cycle);
          end
        end
        if (x.fence == 1 && x.surely_before(h.index) && x.bank == bank && !x.launched) begin
          fail(p, $sformatf("command %h to a fenced bank %0d left before the fence released", h.command, bank));
        end
      end
    endfunction

    function void launch(int p, logic [CMD_W-1:0] command, data_t wdata, longint cycle);
      channel_state c;
      operation x;
      logic [DESC_W-1:0] descriptor;
      int entry;
      c = channel[p];
      descriptor = wdata[LAUNCH_DESC_LSB +: DESC_W];
      entry = int'(command[CMD_TAG_LSB +: 6]);
      x = null;
      foreach (c.ops[i]) begin
        if (x == null && !c.ops[i].launched && c.ops[i].descriptor == descriptor) x = c.ops[i];
      end
      if (x == null) begin
        fail(p, $sformatf("LAUNCH with descriptor %h matches no dispatched operation", descriptor));
        return;
      end
      if (command != make_command(OPCODE_LAUNCH, x.bank, x.row_first, x.col_first, TAG_W'(entry), 8'h0)) begin
        fail(p, $sformatf("LAUNCH command %h does not carry the operation's bank, window and entry", command));
      end
      if (command[CMD_TAG_LSB + 6 +: 2] != 0) fail(p, "LAUNCH tag field has nonzero upper bits");
      if (wdata != data_t'({x.col_last, x.row_last, descriptor}) + (data_t'(entry) << LAUNCH_ENTRY_LSB)) begin
        fail(p, $sformatf("LAUNCH write data %h is not descriptor, row_last, col_last and entry", wdata[127:0]));
      end
      if (!x.allocated) fail(p, "LAUNCH before op_allocated was seen");
      foreach (c.ops[i]) begin
        if (i < x.seq && !c.ops[i].launched) fail(p, $sformatf("LAUNCH of operation %0d went before that of the older operation %0d", x.seq, i));
      end
      foreach (c.ops[i]) begin
        operation y;
        y = c.ops[i];
        if (y != x && y.launched && !y.gone && y.entry == entry) begin
          if (!y.retired) fail(p, $sformatf("entry %0d given to a new operation while its operation is live", entry));
          y.gone = 1;
          y.gone_cycle = cycle;
          y.gone_by = x;
        end
      end
      // Older commands to the bank must have reached the DRAM core first
      foreach (c.commands[i]) begin
        host_command h;
        h = c.commands[i];
        if (h.index < x.lo && h.opcode == OPCODE_WRITE && !h.at_dram && h.address[ROW_W + COL_W +: BANK_W] == x.bank) begin
          fail(p, $sformatf("LAUNCH for bank %0d sent before the older WRITE %h", x.bank, h.command));
        end
      end
      x.entry = entry;
      x.launched = 1;
      x.launch_cycle = cycle;
    endfunction

    // Values a READ may legally return from the linearized command and operation order
    function void predict_data(int p, host_command r, ref data_t candidates[$]);
      channel_state c;
      int write_events[$];
      operation op_events[$];
      bit any_sure;
      c = channel[p];
      candidates.delete();
      if (c.write_index.exists(r.address)) begin
        int writes_here[$];
        writes_here = c.write_index[r.address];
        foreach (writes_here[i]) begin
          if (writes_here[i] < r.index) write_events.push_back(writes_here[i]);
        end
      end
      foreach (c.ops[i]) begin
        if (c.ops[i].writes(r.address) && c.ops[i].lo <= r.index) op_events.push_back(c.ops[i]);
      end
      any_sure = write_events.size() > 0;
      foreach (op_events[i]) if (op_events[i].surely_before(r.index)) any_sure = 1;
      if (!any_sure) candidates.push_back(c.base.read(r.address));

      // A write survives unless a later event, surely before the READ, overwrote it
      foreach (write_events[i]) begin
        bit covered;
        int j;
        j = write_events[i];
        covered = 0;
        foreach (write_events[k]) if (write_events[k] > j) covered = 1;
        foreach (op_events[k]) if (op_events[k].surely_before(r.index) && op_events[k].lo > j) covered = 1;
        if (!covered) candidates.push_back(c.commands[j].wdata);
      end
      foreach (op_events[i]) begin
        bit covered;
        operation x;
        x = op_events[i];
        covered = 0;
        foreach (write_events[k]) if (x.hi >= 0 && write_events[k] >= x.hi) covered = 1;
        foreach (op_events[k]) if (op_events[k].seq > x.seq && op_events[k].surely_before(r.index)) covered = 1;
        if (!covered) candidates.push_back(result_data(p, x.descriptor, x.result_beat(r.address)));
      end
    endfunction

    // A WRITE into a retired operation's window closes its entry, which may then be freed
    function bit maybe_freed(int p, operation x, host_command r);
      if (!x.retired) return 0;
      foreach (channel[p].commands[i]) begin
        host_command w;
        w = channel[p].commands[i];
        if (w.index < r.index && w.opcode == OPCODE_WRITE && w.index >= x.lo && x.contains(w.address)) return 1;
      end
      return 0;
    endfunction

    // Whether the READ must, must not, or may be forwarded.
    // A parked READ takes its forward decision when it issues, after the waiters ahead of it
    // have left, so waiters alone never prevent a forward here; a WRITE between the operation
    // and the READ closes the entry and does.
    function int predict_forward(int p, host_command r, longint cycle);
      channel_state c;
      operation hits[$];
      operation x;
      int enable;
      int beat;
      int status;
      int dispatched;
      c = channel[p];
      foreach (c.ops[i]) begin
        operation y;
        y = c.ops[i];
        if (y.lo <= r.index && y.contains(r.address) && !(y.gone && (y.gone_cycle < r.sample_cycle || y.gone_by.surely_before(r.index)))) hits.push_back(y);
      end
      if (hits.size() == 0) return FORWARD_NEVER;
      enable = forward_enable_over(r.sample_cycle, cycle);
      if (enable == 0) return FORWARD_NEVER;
      if (hits.size() > 1) begin
        int sure;
        bit any_result;
        sure = 0;
        any_result = 0;
        foreach (hits[i]) begin
          // An entry reclaimed around the READ's match may or may not still be hit
          if (hits[i].surely_before(r.index) && !maybe_freed(p, hits[i], r) && !(hits[i].gone && r.index >= hits[i].gone_by.lo)) sure++;
          if (hits[i].writes(r.address)) any_result = 1;
        end
        if (sure >= 2 || !any_result) return FORWARD_NEVER;
        return FORWARD_EITHER;
      end
      x = hits[0];
      beat = x.result_beat(r.address);
      if (beat < 0 || !beat_written(x.descriptor, x.col_first, x.col_last, beat)) return FORWARD_NEVER;
      status = FORWARD_ALWAYS;
      if (enable == 2 || !x.surely_before(r.index)) status = FORWARD_EITHER;

      // A WRITE into the window after the operation closes it
      foreach (c.commands[i]) begin
        host_command w;
        w = c.commands[i];
        if (w.index < r.index && w.opcode == OPCODE_WRITE && w.index >= x.lo && x.contains(w.address)) begin
          if (x.hi >= 0 && w.index >= x.hi) return FORWARD_NEVER;
          status = FORWARD_EITHER;
        end
      end

      // A newer operation on the bank makes the entry unforwardable
      foreach (c.ops[i]) begin
        operation z;
        z = c.ops[i];
        if (z.seq > x.seq && z.bank == x.bank && z.dispatch_cycle < cycle) begin
          if (z.surely_before(r.index)) return FORWARD_NEVER;
          status = FORWARD_EITHER;
        end
      end

      // Reclaim is possible only once the table has been filled, and only by an operation that
      // was not already allocated elsewhere before this one retired
      dispatched = 0;
      foreach (c.ops[i]) if (c.ops[i].dispatch_cycle < cycle) dispatched++;
      if (dispatched > TRACKED_OPS && x.retired) begin
        foreach (c.ops[i]) begin
          operation z;
          z = c.ops[i];
          if (z == x || z.dispatch_cycle >= cycle) continue;
          if (z.launched && z.entry != x.entry) continue;
          if (z.allocated && z.allocated_cycle < x.retire_cycle) continue;
          status = FORWARD_EITHER;
        end
      end
      return status;
    endfunction

    function void host_return(int p, logic [TAG_W-1:0] tag, data_t data, logic [SPARE_W-1:0] spare, longint cycle);
      channel_state c;
      host_command r;
      data_t candidates[$];
      bit matched;
      bit forwarded;
      int expect_forward;
      c = channel[p];
      if (!c.reads.exists(int'(tag))) begin
        fail(p, $sformatf("read return with tag %0d matches no outstanding READ", tag));
        return;
      end
      r = c.reads[int'(tag)];
      c.reads.delete(int'(tag));
      r.returned = 1;
      forwarded = !r.at_dram;
      if (forwarded) begin
        c.forwards++;
        forward_latency.push_back(cycle - 1 - r.sample_cycle);
        poison_check(p, r, data, spare);
      end else if (spare != spare_of(r.address, data)) begin
        fail(p, $sformatf("READ tag %0d returned spare %h, DRAM gave %h", tag, spare, spare_of(r.address, data)));
      end

      predict_data(p, r, candidates);
      matched = 0;
      foreach (candidates[i]) if (candidates[i] == data) matched = 1;
      if (!matched) begin
        fail(p, $sformatf("READ %h (index %0d, %s) returned %h..., expected %h... (%0d legal values)",
                          r.command, r.index, forwarded ? "forwarded" : "from DRAM", data[63:0],
                          candidates.size() > 0 ? candidates[0][63:0] : 64'h0, candidates.size()));
      end

      expect_forward = predict_forward(p, r, cycle);
      if (forwarded && expect_forward == FORWARD_NEVER) begin
        fail(p, $sformatf("READ %h was forwarded where the rules send it to the DRAM core", r.command));
      end
      if (!forwarded && expect_forward == FORWARD_ALWAYS) begin
        fail(p, $sformatf("READ %h went to the DRAM core where the rules forward it", r.command));
      end
    endfunction

    // A forward carries the result of a retired operation, and its poison bit is set exactly when
    // that operation retired with a nonzero status. Operations from before a core reset are gone,
    // so a forward after it can't match them.
    function void poison_check(int p, host_command r, data_t data, logic [SPARE_W-1:0] spare);
      bit from_good;
      bit from_failed;
      from_good = 0;
      from_failed = 0;
      foreach (channel[p].ops[i]) begin
        operation x;
        x = channel[p].ops[i];
        if (x.retired && x.writes(r.address) && data == result_data(p, x.descriptor, x.result_beat(r.address))) begin
          if (x.retire_status != 0) from_failed = 1;
          else from_good = 1;
        end
      end
      if (spare[0]) channel[p].poisoned_forwards++;
      if (spare[SPARE_W-1:1] != 0) begin
        fail(p, $sformatf("forwarded READ tag %0d returned spare %h, only the poison bit may be set", r.tag, spare));
      end
      if (!from_good && !from_failed) begin
        fail(p, $sformatf("forwarded READ tag %0d carries no retired operation's result", r.tag));
      end else if (spare[0] && !from_failed) begin
        fail(p, $sformatf("forwarded READ tag %0d is poisoned, but its operation retired with status 0", r.tag));
      end else if (!spare[0] && !from_good) begin
        fail(p, $sformatf("forwarded READ tag %0d is not poisoned, but its operation retired with an error", r.tag));
      end
    endfunction

    // Parked-command bounds for PARK_COUNT
    function void park_bounds(int p, output int lower, output int upper);
      channel_state c;
      c = channel[p];
      lower = 0;
      upper = 0;
      foreach (c.commands[k]) begin
        host_command h;
        bit may;
        bit must;
        h = c.commands[k];
        if (h.opcode != OPCODE_READ && h.opcode != OPCODE_WRITE) continue;
        may = 0;
        must = 0;
        foreach (c.ops[i]) begin
          operation x;
          x = c.ops[i];
          if (x.lo <= h.index && x.contains(h.address)) begin
            may = 1;
            if (x.surely_before(h.index) && h.index + INTAKE_DEPTH < c.credit_cycle.size() &&
                (!x.retired || c.credit_cycle[h.index + INTAKE_DEPTH] < x.retire_cycle)) must = 1;
          end
        end
        if (may) upper++;
        if (must) lower++;
      end
    endfunction

    // Everything sent must have completed
    function void quiet_check(int p);
      channel_state c;
      c = channel[p];
      if (c.reads.size() != 0) fail(p, $sformatf("%0d READs never returned", c.reads.size()));
      if (c.writes_out.size() != 0) fail(p, $sformatf("%0d WRITEs never reached the DRAM core", c.writes_out.size()));
      if (c.next_allocation != c.ops.size()) fail(p, $sformatf("%0d operations never allocated", c.ops.size() - c.next_allocation));
      foreach (c.ops[i]) begin
        if (!c.ops[i].launched) fail(p, $sformatf("operation %0d (bank %0d) never launched", i, c.ops[i].bank));
        else if (!c.ops[i].retired) fail(p, $sformatf("operation %0d (entry %0d) never retired", i, c.ops[i].entry));
      end
    endfunction

    function int outstanding(int p);
      return channel[p].reads.size() + channel[p].writes_out.size();
    endfunction

    function int live_ops(int p);
      int count;
      count = 0;
      foreach (channel[p].ops[i]) if (!channel[p].ops[i].retired) count++;
      return count;
    endfunction
  endclass

endpackage
