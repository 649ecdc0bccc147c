// Bank-mode fence sequencer. Every bank of every pseudo-channel has a count of operations
// dispatched and not yet retired and a fence-in-progress flag, and it is in near-bank mode
// while its count is nonzero and no fence is in progress. The first operation for a bank in
// host mode is dispatched as a fence, and the partition's drained report ends the fence and is
// answered with a release. Retire and drained reports are registered before they update the
// banks, and the dispatch of the same cycle is folded into the same update.
module ord_fence_sequencer
  import ord_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  // The subsystem's rst_n port, read only by the assertions: from a random start the
  // pipelined resets hold any value until the port's low level has reached them
  input  logic                               subsystem_rst_n,

  // Dispatch lookup
  input  logic [4*PSEUDO_CHANNELS-1:0]       dispatch_pc_onehot,
  input  logic [BANKS-1:0]                   dispatch_bank_onehot,
  output logic                               dispatch_fence,

  // Partition reports and replies
  input  logic [PSEUDO_CHANNELS-1:0]         retire_valid,
  input  logic [PSEUDO_CHANNELS*BANK_W-1:0]  retire_bank,
  input  logic [PSEUDO_CHANNELS-1:0]         drained_valid,
  input  logic [PSEUDO_CHANNELS*BANK_W-1:0]  drained_bank,
  output logic [PSEUDO_CHANNELS-1:0]         release_valid,
  output logic [PSEUDO_CHANNELS*BANK_W-1:0]  release_bank,

  // Register view, bit 64*p+b is bank b of pseudo-channel p
  output logic [PSEUDO_CHANNELS*BANKS-1:0]   bank_near
);

  localparam int COUNT_W = $clog2(OP_QUEUE_DEPTH + TRACKED_OPS + 1);

  logic [PSEUDO_CHANNELS-1:0]        retire_event;
  logic [PSEUDO_CHANNELS*BANK_W-1:0] retire_event_bank;
  logic [PSEUDO_CHANNELS-1:0]        drained_event;
  logic [PSEUDO_CHANNELS*BANK_W-1:0] drained_event_bank;
  logic [BANKS-1:0]                  dispatch_bank_hot;
  logic [PSEUDO_CHANNELS*BANKS-1:0]  bank_idle;

  // Report registers
  ord_pulse_register #(
    .WIDTH (2 * PSEUDO_CHANNELS)
  ) u_events (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       ({drained_valid, retire_valid}),
    .q       ({drained_event, retire_event})
  );

  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_event_bank
    ord_gated_register #(
      .WIDTH (BANK_W)
    ) u_retire_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (retire_valid[p]),
      .d       (retire_bank[p*BANK_W +: BANK_W]),
      .q       (retire_event_bank[p*BANK_W +: BANK_W])
    );

    ord_gated_register #(
      .WIDTH (BANK_W)
    ) u_drained_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (drained_valid[p]),
      .d       (drained_bank[p*BANK_W +: BANK_W]),
      .q       (drained_event_bank[p*BANK_W +: BANK_W])
    );
  end

  // The release leaves in the same cycle as the bank turns to near-bank mode
  assign release_valid = drained_event;
  assign release_bank = drained_event_bank;

  // Dispatch decode
  assign dispatch_bank_hot = dispatch_bank_onehot;

  // Bank state
  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_pc
    logic [BANKS-1:0] retire_hot;
    logic [BANKS-1:0] drained_hot;

    always_comb begin
      retire_hot = '0;
      drained_hot = '0;
      retire_hot[retire_event_bank[p*BANK_W +: BANK_W]] = retire_event[p];
      drained_hot[drained_event_bank[p*BANK_W +: BANK_W]] = drained_event[p];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic               increment;
      logic               decrement;
      logic               drained;
      logic [COUNT_W-1:0] count;
      logic               fence;
      logic [COUNT_W-1:0] count_next;
      logic               fence_next;
      logic               zero;
      logic               step;
      logic               step_down;

      assign increment = dispatch_pc_onehot[(b/16)*PSEUDO_CHANNELS+p] & dispatch_bank_hot[b];
      assign decrement = retire_hot[b];
      assign drained = drained_hot[b];
      assign zero = (count == '0);
      assign bank_idle[p*BANKS+b] = zero & !fence;
      assign bank_near[p*BANKS+b] = !zero & !fence;

      // Both neighbours of the count are formed from the register alone, so
      // that the late dispatch decode only selects
      logic [COUNT_W-1:0] count_up;
      logic [COUNT_W-1:0] count_down;

      assign count_up = count + 1'b1;
      assign count_down = count - 1'b1;
      assign step = increment ^ decrement;
      assign step_down = decrement & !increment;
      assign count_next = !step ? count : (step_down ? count_down : count_up);

      // A new fence wins over a stray drained report for the same bank
      assign fence_next = (increment & zero & !fence) | (fence & !drained);

      ord_gated_reset_register #(
        .WIDTH (COUNT_W + 1)
      ) u_state (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (increment | decrement | drained),
        .d       ({fence_next, count_next}),
        .q       ({fence, count})
      );

      underflow : assert property (@(posedge clk) disable iff (subsystem_rst_n !== 1'b1 || rst_n !== 1'b1) !(decrement && !increment && zero));
    end
  end

  // Lookup for the dispatch register, on the decoded bank and pseudo-channel
  logic [PSEUDO_CHANNELS-1:0] pc_idle;

  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_lookup
    assign pc_idle[p] = |(bank_idle[p*BANKS +: BANKS] & dispatch_bank_hot);
  end

  assign dispatch_fence = |(pc_idle & dispatch_pc_onehot[PSEUDO_CHANNELS-1:0]);

endmodule
