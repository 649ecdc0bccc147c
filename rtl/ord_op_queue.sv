// Operation queue of one pseudo-channel. Operations from the dispatch wait
// here in order until the match stage allocates an entry to the head. The
// dispatch holds one credit per slot: OP_QUEUE_DEPTH credits go out one per
// cycle after reset, then one for each operation allocated.
module ord_op_queue
  import ord_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              op_valid,
  input  logic              op_fence,
  input  logic [BANK_W-1:0] op_bank,
  input  logic [ROW_W-1:0]  op_row_first,
  input  logic [ROW_W-1:0]  op_row_last,
  input  logic [COL_W-1:0]  op_col_first,
  input  logic [COL_W-1:0]  op_col_last,
  input  logic [DESC_W-1:0] op_descriptor,
  output logic              op_credit,
  output logic              op_allocated,

  output logic              head_valid,
  output logic              head_fence,
  output logic [BANK_W-1:0] head_bank,
  output logic [BANK_W-1:0] head_bank_copy,
  output logic [ROW_W-1:0]  head_row_first,
  output logic [ROW_W-1:0]  head_row_last,
  output logic [COL_W-1:0]  head_col_first,
  output logic [COL_W-1:0]  head_col_last,
  output logic [DESC_W-1:0] head_descriptor,
  input  logic              allocate
);

  localparam int PTR_W = $clog2(OP_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(OP_QUEUE_DEPTH + 1);
  localparam int OP_W = 1 + BANK_W + 2 * ROW_W + 2 * COL_W + DESC_W;

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [OP_W-1:0]    slot_op [OP_QUEUE_DEPTH];
  logic [OP_W-1:0]    incoming_op;

  assign incoming_op = {op_fence, op_bank, op_row_first, op_row_last, op_col_first, op_col_last, op_descriptor};

  assign head_valid = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (op_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (allocate) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (op_valid && !allocate) begin
        count <= count + 1'b1;
      end else if (allocate && !op_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // Slots
  for (genvar slot = 0; slot < OP_QUEUE_DEPTH; slot++) begin : g_slot
    logic            slot_clk;
    logic [OP_W-1:0] op_q;

    assign slot_op[slot] = op_q;

    ord_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (op_valid && (write_ptr == PTR_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      op_q <= incoming_op;
    end
  end

  // Head register, loaded with the next head at every edge at which the head
  // moves or the queue fills from empty, so that the window compares and the
  // allocation do not wait for the slot multiplexer
  logic [PTR_W-1:0] next_read_ptr;
  logic [OP_W-1:0]  next_head;
  logic [OP_W-1:0]  head_op;

  assign next_read_ptr = read_ptr + PTR_W'(allocate);
  assign next_head = (op_valid && (write_ptr == next_read_ptr)) ? incoming_op : slot_op[next_read_ptr];

  ord_gated_register #(
    .WIDTH (OP_W)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_valid || op_valid),
    .d       (next_head),
    .q       (head_op)
  );

  assign {head_fence, head_bank, head_row_first, head_row_last, head_col_first, head_col_last, head_descriptor} = head_op;

  // A copy of the head bank for the wait queue's bank compares
  ord_gated_register #(
    .WIDTH (BANK_W)
  ) u_head_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_valid || op_valid),
    .d       (next_head[OP_W-2 -: BANK_W]),
    .q       (head_bank_copy)
  );

  // Credits and allocation pulse
  logic [COUNT_W-1:0] credits_owed;
  logic               credit_give;

  assign credit_give = (credits_owed != '0) || allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= COUNT_W'(OP_QUEUE_DEPTH);
      op_credit <= 1'b0;
      op_allocated <= 1'b0;
    end else begin
      if (credits_owed != '0) begin
        credits_owed <= credits_owed - 1'b1 + COUNT_W'(allocate);
      end
      if (credit_give || op_credit) begin
        op_credit <= credit_give;
      end
      if (allocate || op_allocated) begin
        op_allocated <= allocate;
      end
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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) op_valid |-> (count < COUNT_W'(OP_QUEUE_DEPTH)) || allocate);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) allocate |-> head_valid);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credits_owed <= COUNT_W'(OP_QUEUE_DEPTH));

endmodule
