// Match stage of one pseudo-channel, the single order point between host
// commands and operations. Each cycle it takes either the operation at the
// head of the operation queue, which is allocated its entry at this edge, or
// the intake head, whose key is compared against every entry window and whose
// hit vector is registered. A command to a bank that a fence holds waits in
// the intake, and a command with a reserved opcode is dropped here.
module ord_match
  import ord_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Intake head
  input  logic                                head_valid,
  input  logic [CMD_W-1:0]                    head_cmd,
  input  logic [DATA_W-1:0]                   head_wdata,
  output logic                                head_take,

  // Allocation
  input  logic                                op_valid,
  input  logic                                candidate_valid,
  input  logic                                launch_space,
  output logic                                allocate,

  // Table
  input  logic [TRACKED_OPS-1:0][BANK_W-1:0]  entry_bank,
  input  logic [TRACKED_OPS-1:0][ROW_W-1:0]   entry_row_first,
  input  logic [TRACKED_OPS-1:0][ROW_W-1:0]   entry_row_last,
  input  logic [TRACKED_OPS-1:0][COL_W-1:0]   entry_col_first,
  input  logic [TRACKED_OPS-1:0][COL_W-1:0]   entry_col_last,
  input  logic [TRACKED_OPS-1:0]              live,
  output logic [BANK_W-1:0]                   key_bank,
  input  logic                                held,

  // Match register
  input  logic                                resolve_stall,
  output logic                                match_valid,
  output logic [CMD_W-1:0]                    match_cmd,
  output logic [DATA_W-1:0]                   match_wdata,
  output logic [TRACKED_OPS-1:0]              match_hit,
  output logic [TRACKED_OPS-1:0]              match_hit_copy,
  output logic [TRACKED_OPS-1:0]              match_result_0,
  output logic [TRACKED_OPS-1:0]              match_result_1,

  output logic                                reserved_error
);

  logic [3:0]        key_opcode;
  logic [ROW_W-1:0]  key_row;
  logic [COL_W-1:0]  key_col;
  logic [COL_W-1:0]  key_col_previous;

  assign key_opcode = head_cmd[CMD_OPCODE_LSB+:4];
  assign key_bank = head_cmd[CMD_BANK_LSB+:BANK_W];
  assign key_row = head_cmd[CMD_ROW_LSB+:ROW_W];
  assign key_col = head_cmd[CMD_COL_LSB+:COL_W];
  assign key_col_previous = key_col - 1'b1;

  // Window compare
  logic [TRACKED_OPS-1:0] hit;
  logic [TRACKED_OPS-1:0] result_0;
  logic [TRACKED_OPS-1:0] result_1;

  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_entry
    logic bank_equal;
    logic row_inside;
    logic col_inside;
    logic row_first_equal;

    assign bank_equal = (entry_bank[entry] == key_bank);
    assign row_inside = (entry_row_first[entry] <= key_row) && (key_row <= entry_row_last[entry]);
    assign col_inside = (entry_col_first[entry] <= key_col) && (key_col <= entry_col_last[entry]);
    assign row_first_equal = (entry_row_first[entry] == key_row);

    assign hit[entry] = live[entry] && bank_equal && row_inside && col_inside;
    assign result_0[entry] = row_first_equal && (entry_col_first[entry] == key_col);
    assign result_1[entry] = row_first_equal && (entry_col_first[entry] == key_col_previous);
  end

  // Stage control
  logic match_ready;
  logic op_wants;
  logic is_command;
  logic load_command;
  logic load_wdata;

  assign match_ready = !match_valid || !resolve_stall;
  // An operation is allocated only into an empty match stage, and an
  // operation that can be allocated keeps new commands out until then. The
  // decision so comes straight from registers, and no command resolves at
  // the edge at which the table takes the new entry.
  assign op_wants = op_valid && candidate_valid && launch_space;
  assign allocate = op_wants && !match_valid;

  assign is_command = (key_opcode == OPCODE_READ) || (key_opcode == OPCODE_WRITE);
  assign head_take = head_valid && match_ready && !op_wants && !(is_command && held);
  assign reserved_error = head_take && !is_command;

  assign load_command = head_take && is_command;
  assign load_wdata = load_command && (key_opcode == OPCODE_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (match_ready && (match_valid || load_command)) begin
      match_valid <= load_command;
    end
  end

  // Match register. The hit vector is kept twice, so that the copy for the
  // wait-queue rows does not load the resolve decision.
  logic command_clk;
  logic wdata_clk;

  ord_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load_command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  ord_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (load_wdata),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge command_clk) begin
    match_cmd <= head_cmd;
    match_hit <= hit;
    match_hit_copy <= hit;
    match_result_0 <= hit & result_0;
    match_result_1 <= hit & result_1;
  end

  always_ff @(posedge wdata_clk) begin
    match_wdata <= head_wdata;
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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(allocate && head_take));

endmodule
