// Launch queue and bank fence of one pseudo-channel. Allocated operations
// wait here in allocation order for their LAUNCH. At allocation each records
// the older commands that are still in the pseudo-channel: the pass-through
// commands queued ahead of it (a count) and the parked commands to its bank (a
// slot mask). The head launches once both have left. A fencing operation holds
// younger commands to its bank at the match stage, reports the drain to the
// fence sequencer and launches only after the sequencer has released it.
module ord_launch
  import ord_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Allocation
  input  logic                    allocate,
  input  logic [ENTRY_W-1:0]      allocate_index,
  input  logic                    op_fence,
  input  logic [BANK_W-1:0]       op_bank,
  input  logic [ROW_W-1:0]        op_row_first,
  input  logic [ROW_W-1:0]        op_row_last,
  input  logic [COL_W-1:0]        op_col_first,
  input  logic [COL_W-1:0]        op_col_last,
  output logic                    launch_space,

  // Older commands
  input  logic [TRACKED_OPS-1:0]  bank_match,
  input  logic [TRACKED_OPS-1:0]  slot_valid,
  input  logic                    match_valid,
  input  logic [TRACKED_OPS-1:0]  park_slot,
  input  logic [BANK_W-1:0]       park_bank,
  input  logic [2:0]              pass_count_next,
  input  logic                    pass_pop,
  input  logic [BANK_W-1:0]       query_bank,
  output logic                    held,

  // Fence handshake
  input  logic                    fence_release_valid,
  input  logic [BANK_W-1:0]       fence_release_bank,
  output logic                    fence_drained_valid,
  output logic [BANK_W-1:0]       fence_drained_bank,

  // Head
  output logic                    launch_ready,
  output logic [ENTRY_W-1:0]      launch_index,
  output logic [BANK_W-1:0]       launch_bank,
  output logic [ROW_W-1:0]        launch_row_first,
  output logic [ROW_W-1:0]        launch_row_last,
  output logic [COL_W-1:0]        launch_col_first,
  output logic [COL_W-1:0]        launch_col_last,
  input  logic                    launch_take
);

  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef enum logic [1:0] {
    DRAINING,
    DRAINED,
    RELEASED
  } phase_t;

  logic [PTR_W-1:0]                   head_ptr;
  logic [PTR_W-1:0]                   tail_ptr;
  logic [COUNT_W-1:0]                 count;
  logic [DEPTH-1:0][ENTRY_W-1:0]      position_index;
  logic [DEPTH-1:0]                   position_fence;
  logic [DEPTH-1:0][BANK_W-1:0]       position_bank;
  logic [DEPTH-1:0][ROW_W-1:0]        position_row_first;
  logic [DEPTH-1:0][ROW_W-1:0]        position_row_last;
  logic [DEPTH-1:0][COL_W-1:0]        position_col_first;
  logic [DEPTH-1:0][COL_W-1:0]        position_col_last;
  logic [DEPTH-1:0][2:0]              position_ahead;
  logic [DEPTH-1:0][TRACKED_OPS-1:0]  position_mask;
  phase_t                             head_phase;

  logic                   head_valid;
  logic [TRACKED_OPS-1:0] mask_new;

  // A slot mask only counts slots that are still parked. The free slot is
  // added for the command in resolve, whether or not it parks, and its bit
  // is cleared again before the slot can take a younger command.
  assign head_valid = (count != '0);
  assign launch_space = (count != COUNT_W'(DEPTH));
  assign mask_new = bank_match | ((match_valid && (park_bank == op_bank)) ? park_slot : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (launch_take) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (allocate && !launch_take) begin
        count <= count + 1'b1;
      end else if (launch_take && !allocate) begin
        count <= count - 1'b1;
      end
    end
  end

  // Positions
  // The counts of commands ahead share a gate, since each position's enable
  // is too narrow for an inferred gate. Only a queued position has a count
  // above zero, and the gate opens in reset to load the reset value.
  logic ahead_clk;

  ord_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (allocate || head_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  for (genvar position = 0; position < DEPTH; position++) begin : g_position
    logic load;

    assign load = allocate && (tail_ptr == PTR_W'(position));

    always_ff @(posedge clk) begin
      if (load) begin
        position_index[position] <= allocate_index;
        position_fence[position] <= op_fence;
        position_bank[position] <= op_bank;
        position_row_first[position] <= op_row_first;
        position_row_last[position] <= op_row_last;
        position_col_first[position] <= op_col_first;
        position_col_last[position] <= op_col_last;
      end
    end

    always_ff @(posedge ahead_clk) begin
      if (!rst_n) begin
        position_ahead[position] <= '0;
      end else if (load) begin
        position_ahead[position] <= pass_count_next;
      end else if (pass_pop && (position_ahead[position] != '0)) begin
        position_ahead[position] <= position_ahead[position] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position_mask[position] <= '0;
      end else if (load) begin
        position_mask[position] <= mask_new;
      end else if ((position_mask[position] & park_slot) != '0) begin
        position_mask[position] <= position_mask[position] & ~park_slot;
      end
    end
  end

  // Head
  logic drained;
  logic head_fence;

  assign launch_index = position_index[head_ptr];
  assign launch_bank = position_bank[head_ptr];
  assign launch_row_first = position_row_first[head_ptr];
  assign launch_row_last = position_row_last[head_ptr];
  assign launch_col_first = position_col_first[head_ptr];
  assign launch_col_last = position_col_last[head_ptr];
  assign head_fence = position_fence[head_ptr];
  assign drained = (position_ahead[head_ptr] == '0) && ((position_mask[head_ptr] & slot_valid) == '0);
  assign launch_ready = head_valid && (head_fence ? (head_phase == RELEASED) : drained);

  // Fence handshake
  logic                release_valid_q;
  logic [BANK_W-1:0]   release_bank_q;
  logic                drain_report;
  logic                release_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else if (fence_release_valid || release_valid_q) begin
      release_valid_q <= fence_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fence_release_valid) begin
      release_bank_q <= fence_release_bank;
    end
  end

  assign drain_report = head_valid && head_fence && (head_phase == DRAINING) && drained;
  assign release_match = head_valid && head_fence && (head_phase == DRAINED) && release_valid_q && (release_bank_q == launch_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_phase <= DRAINING;
    end else if (launch_take) begin
      head_phase <= DRAINING;
    end else if (drain_report) begin
      head_phase <= DRAINED;
    end else if (release_match) begin
      head_phase <= RELEASED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_drained_valid <= 1'b0;
    end else if (drain_report || fence_drained_valid) begin
      fence_drained_valid <= drain_report;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_report) begin
      fence_drained_bank <= launch_bank;
    end
  end

  // Banks held at the match stage, from a fencing allocation to its launch
  logic [DEPTH-1:0] holding;

  for (genvar position = 0; position < DEPTH; position++) begin : g_held
    logic queued;

    assign queued = (COUNT_W'(PTR_W'(PTR_W'(position) - head_ptr)) < count);
    assign holding[position] = queued && position_fence[position] && (position_bank[position] == query_bank);
  end

  assign held = |holding;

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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) allocate |-> launch_space);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) launch_take |-> launch_ready);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(release_valid_q && !release_match));

endmodule
