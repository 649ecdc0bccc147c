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
  // The subsystem's rst_n port. It clears op_ready, and the assertions read it because
  // from a random start the pipelined resets hold any value until its low level reaches them.
  input  logic                                subsystem_rst_n,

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
  output logic [4*PSEUDO_CHANNELS-1:0]        dispatch_pc_hot,
  output logic [BANKS-1:0]                    dispatch_bank_hot,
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
  logic                       dispatch_valid;

  // Transfer at the pins
  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_taken
    assign taken_hot[p] = op_valid && (op_pc == PC_W'(p)) && op_ready[p];
  end

  assign taken = |taken_hot;

  // Pin registers. The fields are loaded whenever op_valid is high, so that no
  // clock gate waits for the ready lookup.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dispatch_valid <= 1'b0;
    end else if (taken || dispatch_valid) begin
      dispatch_valid <= taken;
    end
  end

  ord_gated_register #(
    .WIDTH (WINDOW_W)
  ) u_window (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (op_valid),
    .d       ({op_bank, op_row_first, op_row_last, op_col_first, op_col_last}),
    .q       (window)
  );

  ord_gated_register #(
    .WIDTH (DESC_W)
  ) u_descriptor (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (op_valid),
    .d       (op_descriptor),
    .q       (descriptor)
  );

  // Decoded copies for the fence sequencer's bank update, the pseudo-channel
  // one as a pulse of the transfer
  logic [BANKS-1:0] bank_hot;

  always_comb begin
    bank_hot = '0;
    bank_hot[op_bank] = 1'b1;
  end

  // Four copies, one for each quarter of the banks, to keep the fan-out low
  ord_pulse_register #(
    .WIDTH (4 * PSEUDO_CHANNELS)
  ) u_taken_hot (
    .clk     (clk),
    .rst_n   (port_rst_n),
    .scan_en (scan_en),
    .d       ({4{taken_hot}}),
    .q       (dispatch_pc_hot)
  );

  ord_gated_register #(
    .WIDTH (BANKS)
  ) u_decoded (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (op_valid),
    .d       (bank_hot),
    .q       (dispatch_bank_hot)
  );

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

  // A transfer at the pins reaches the count one cycle later, from the pin
  // register. op_ready is worked out for both outcomes of the transfer at
  // the pins, so that the late pin arrival only selects between them.
  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_pc
    logic                spent;
    logic [CREDIT_W-1:0] count;
    logic [CREDIT_W-1:0] count_next;

    assign spent = dispatch_pc_hot[p];
    assign count_next = count + CREDIT_W'(credit[p]) - CREDIT_W'(spent);

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        count <= '0;
      end else if (credit[p] || spent) begin
        count <= count_next;
      end
    end

    // op_ready takes the reset straight from the pin, so that it is low in the cycle after
    // edge 0 and no operation is taken while the count clears. It is released one edge
    // before the count, when no credit or transfer can reach it.
    always_ff @(posedge clk) begin
      if (!subsystem_rst_n) begin
        op_ready[p] <= 1'b0;
      end else if (credit[p] || spent || taken_hot[p]) begin
        op_ready[p] <= taken_hot[p] ? (count_next > CREDIT_W'(1)) : (count_next != '0);
      end
    end

    overflow : assert property (@(posedge clk) disable iff (subsystem_rst_n !== 1'b1 || port_rst_n !== 1'b1) !(credit[p] && !spent && count == CREDIT_W'(OP_QUEUE_DEPTH)));
  end

  // Partition registers
  assign route = dispatch_pc_hot[PSEUDO_CHANNELS-1:0];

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
