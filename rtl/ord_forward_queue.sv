// Forward queue of one pseudo-channel. A forward waits here as a token
// (entry, beat, tag) until the return port is free and the result bank it
// reads has no write pending, then reads the result SRAM. The resolve stage
// and a granted waiter can each add a token in the same cycle. A waiter token
// is staged for one cycle first, because the grant ends late in its cycle. A
// staged or queued token counts as a use of its entry, which keeps the entry
// from being freed or reclaimed until its read has taken place.
module ord_forward_queue
  import ord_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    resolve_valid,
  input  logic                    push_resolve,
  input  logic [ENTRY_W-1:0]      resolve_index,
  input  logic                    resolve_beat,
  input  logic [TAG_W-1:0]        resolve_tag,
  input  logic                    waiter_present,
  input  logic                    push_waiter,
  input  logic [ENTRY_W-1:0]      waiter_index,
  input  logic                    waiter_beat,
  input  logic [TAG_W-1:0]        waiter_tag,
  output logic                    full,
  output logic                    space_two,

  input  logic                    port_ok,
  input  logic [1:0]              bank_blocked,
  output logic                    read,
  output logic [ENTRY_W-1:0]      read_index,
  output logic                    read_beat,
  output logic [TAG_W-1:0]        read_tag,

  output logic [TRACKED_OPS-1:0]  uses_early,
  input  logic [TRACKED_OPS-1:0]  resolve_entries
);

  localparam int PTR_W = $clog2(FORWARD_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(FORWARD_QUEUE_DEPTH + 1);

  logic [PTR_W-1:0]                           write_ptr;
  logic [PTR_W-1:0]                           read_ptr;
  logic [COUNT_W-1:0]                         count;
  logic [FORWARD_QUEUE_DEPTH-1:0][ENTRY_W-1:0] token_index;
  logic [FORWARD_QUEUE_DEPTH-1:0]             token_beat;
  logic [FORWARD_QUEUE_DEPTH-1:0][TAG_W-1:0]  token_tag;
  logic [FORWARD_QUEUE_DEPTH-1:0]             occupied;
  logic                                       head_valid;

  // Staged waiter token
  logic               staged_valid;
  logic [ENTRY_W-1:0] staged_index;
  logic               staged_beat;
  logic [TAG_W-1:0]   staged_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (push_waiter || staged_valid) begin
      staged_valid <= push_waiter;
    end
  end

  always_ff @(posedge clk) begin
    if (waiter_present) begin
      staged_index <= waiter_index;
      staged_beat <= waiter_beat;
      staged_tag <= waiter_tag;
    end
  end

  assign head_valid = (count != '0);
  assign full = ((count + COUNT_W'(staged_valid)) >= COUNT_W'(FORWARD_QUEUE_DEPTH));
  assign space_two = ((count + COUNT_W'(staged_valid)) <= COUNT_W'(FORWARD_QUEUE_DEPTH - 2));

  // Read of the head token
  assign read_index = token_index[read_ptr];
  assign read_beat = token_beat[read_ptr];
  assign read_tag = token_tag[read_ptr];
  assign read = head_valid && port_ok && !bank_blocked[read_beat];

  // Pointer and count without this cycle's forward are formed first, so that
  // the late forward decision only selects
  logic [PTR_W-1:0]   write_base;
  logic [COUNT_W-1:0] count_base;

  assign write_base = write_ptr + PTR_W'(staged_valid);
  assign count_base = count + COUNT_W'(staged_valid) - COUNT_W'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (resolve_valid || staged_valid) begin
        write_ptr <= push_resolve ? write_base + 1'b1 : write_base;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (resolve_valid || staged_valid || read) begin
        count <= push_resolve ? count_base + 1'b1 : count_base;
      end
    end
  end

  // Tokens
  // An empty position at the write pointer, or the one after it, is loaded
  // whenever a token could arrive there. The forward decision only selects
  // the source.
  for (genvar position = 0; position < FORWARD_QUEUE_DEPTH; position++) begin : g_token
    logic at_write;
    logic at_second;
    logic load;
    logic from_resolve;

    assign at_write = (write_ptr == PTR_W'(position));
    assign at_second = ((write_ptr + 1'b1) == PTR_W'(position));
    assign occupied[position] = (COUNT_W'(PTR_W'(position) - read_ptr) < count);
    assign load = !occupied[position] && ((at_write && (resolve_valid || staged_valid)) || (at_second && staged_valid));
    assign from_resolve = push_resolve && at_write;

    always_ff @(posedge clk) begin
      if (load) begin
        token_index[position] <= from_resolve ? resolve_index : staged_index;
        token_beat[position] <= from_resolve ? resolve_beat : staged_beat;
        token_tag[position] <= from_resolve ? resolve_tag : staged_tag;
      end
    end
  end

  // Entry uses
  logic [TRACKED_OPS-1:0] uses;

  always_comb begin
    uses = '0;
    for (int entry = 0; entry < TRACKED_OPS; entry++) begin
      if (staged_valid && (staged_index == ENTRY_W'(entry))) begin
        uses[entry] = 1'b1;
      end
    end
    for (int position = 0; position < FORWARD_QUEUE_DEPTH; position++) begin
      for (int entry = 0; entry < TRACKED_OPS; entry++) begin
        if (occupied[position] && (token_index[position] == ENTRY_W'(entry))) begin
          uses[entry] = 1'b1;
        end
      end
    end
  end

  // Registered superset of the uses. It is left stale for a cycle after a
  // read and holds every entry that the command in resolve hits, whether or
  // not it forwards.
  logic [TRACKED_OPS-1:0] uses_early_next;

  assign uses_early_next = uses | (resolve_valid ? resolve_entries : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uses_early <= '0;
    end else if (head_valid || staged_valid || resolve_valid || (uses_early != '0)) begin
      uses_early <= uses_early_next;
    end
  end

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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) push_resolve |-> !full);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) push_waiter |-> space_two);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (count + COUNT_W'(push_resolve) + COUNT_W'(staged_valid)) <= COUNT_W'(FORWARD_QUEUE_DEPTH) + COUNT_W'(read));

endmodule
