// Operation dispatch. The operation port is registered at the pins, and an operation is taken
// when op_valid meets op_ready of its pseudo-channel. Each pseudo-channel has a credit count
// for its operation queue in the partition, filled by the partition's op_credit pulses, and
// op_ready is high while a credit is left. In the cycle after the pins the fence sequencer
// marks the operation as a fence or not, and the operation goes to its partition.
module ord_dispatch
  import ord_pkg::*;
(
  input  logic                                clk,
  input  logic                                port_rst_n,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Operation port
  input  logic                                op_valid,
  output logic [PSEUDO_CHANNELS-1:0]          op_ready,
  input  logic [$clog2(PSEUDO_CHANNELS)-1:0]  op_pc,
  input  logic [BANK_W-1:0]                   op_bank,
  input  logic [ROW_W-1:0]                    op_row_first,
  input  logic [ROW_W-1:0]                    op_row_last,
  input  logic [COL_W-1:0]                    op_col_first,
  input  logic [COL_W-1:0]                    op_col_last,
  input  logic [DESC_W-1:0]                   op_descriptor,

  // Fence sequencer
  output logic                                dispatch_valid,
  output logic [$clog2(PSEUDO_CHANNELS)-1:0]  dispatch_pc,
  output logic [BANK_W-1:0]                   dispatch_bank,
  input  logic                                dispatch_fence,

  // Partitions, shared but for the one-hot valid
  input  logic [PSEUDO_CHANNELS-1:0]          channel_op_credit,
  output logic [PSEUDO_CHANNELS-1:0]          channel_op_valid,
  output logic                                channel_op_fence,
  output logic [BANK_W-1:0]                   channel_op_bank,
  output logic [ROW_W-1:0]                    channel_op_row_first,
  output logic [ROW_W-1:0]                    channel_op_row_last,
  output logic [COL_W-1:0]                    channel_op_col_first,
  output logic [COL_W-1:0]                    channel_op_col_last,
  output logic [DESC_W-1:0]                   channel_op_descriptor
);

  localparam int PC_W = $clog2(PSEUDO_CHANNELS);
  localparam int CREDIT_W = $clog2(OP_QUEUE_DEPTH + 1);
  localparam int WINDOW_W = BANK_W + 2 * ROW_W + 2 * COL_W;

  logic [PSEUDO_CHANNELS-1:0] taken_hot;
  logic                       taken;
  logic [PSEUDO_CHANNELS-1:0] credit;
  logic [WINDOW_W-1:0]        window;
  logic [DESC_W-1:0]          descriptor;
  logic [PSEUDO_CHANNELS-1:0] route;

  // Transfer at the pins
  always_comb begin
    taken_hot = '0;
    taken_hot[op_pc] = op_valid & op_ready[op_pc];
  end

  assign taken = |taken_hot;

  // Pin registers
  ord_pulse_register #(
    .WIDTH (1)
  ) u_taken (
    .clk     (clk),
    .rst_n   (port_rst_n),
    .scan_en (scan_en),
    .d       (taken),
    .q       (dispatch_valid)
  );

  ord_gated_register #(
    .WIDTH (PC_W + WINDOW_W)
  ) u_window (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (taken),
    .d       ({op_pc, op_bank, op_row_first, op_row_last, op_col_first, op_col_last}),
    .q       ({dispatch_pc, window})
  );

  ord_gated_register #(
    .WIDTH (DESC_W)
  ) u_descriptor (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (taken),
    .d       (op_descriptor),
    .q       (descriptor)
  );

  assign dispatch_bank = window[WINDOW_W-1 -: BANK_W];

  // Operation queue credits
  ord_pulse_register #(
    .WIDTH (PSEUDO_CHANNELS)
  ) u_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       (channel_op_credit),
    .q       (credit)
  );

  // The count and op_ready are worked out for both outcomes of the transfer at the pins, so
  // that the late pin arrival only selects between them.
  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_pc
    logic [CREDIT_W-1:0] count;
    logic [CREDIT_W-1:0] count_plus;
    logic [CREDIT_W-1:0] count_next;
    logic                ready_next;

    assign count_plus = count + CREDIT_W'(credit[p]);
    assign count_next = taken_hot[p] ? count_plus - 1'b1 : count_plus;
    assign ready_next = taken_hot[p] ? (count_plus > CREDIT_W'(1)) : (count_plus != '0);

    ord_gated_reset_register #(
      .WIDTH (CREDIT_W + 1)
    ) u_count (
      .clk     (clk),
      .rst_n   (port_rst_n),
      .scan_en (scan_en),
      .enable  (credit[p] | taken_hot[p]),
      .d       ({ready_next, count_next}),
      .q       ({op_ready[p], count})
    );

    overflow : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1) !(credit[p] && count == CREDIT_W'(OP_QUEUE_DEPTH)));
  end

  // Partition registers
  always_comb begin
    route = '0;
    route[dispatch_pc] = dispatch_valid;
  end

  ord_pulse_register #(
    .WIDTH (PSEUDO_CHANNELS)
  ) u_route (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       (route),
    .q       (channel_op_valid)
  );

  ord_gated_register #(
    .WIDTH (1 + WINDOW_W)
  ) u_channel_window (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (dispatch_valid),
    .d       ({dispatch_fence, window}),
    .q       ({channel_op_fence, channel_op_bank, channel_op_row_first, channel_op_row_last, channel_op_col_first, channel_op_col_last})
  );

  ord_gated_register #(
    .WIDTH (DESC_W)
  ) u_channel_descriptor (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (dispatch_valid),
    .d       (descriptor),
    .q       (channel_op_descriptor)
  );

endmodule
