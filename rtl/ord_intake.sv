// Intake of one pseudo-channel. The head register is the pin register of the
// host command port: a command goes straight into it when the buffer behind it
// is empty, and the match stage compares from it. A command that finds the head
// busy waits in a FIFO of INTAKE_DEPTH-1 slots, so the head and the FIFO hold
// every command that the host has credit for. Out of reset the host gets
// INTAKE_DEPTH credits, one per cycle, then one for each command taken.
module ord_intake
  import ord_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              host_cmd_valid,
  input  logic [CMD_W-1:0]  host_cmd,
  input  logic [DATA_W-1:0] host_wdata,
  output logic              host_cmd_credit,

  output logic              head_valid,
  output logic [CMD_W-1:0]  head_cmd,
  output logic [DATA_W-1:0] head_wdata,
  input  logic              head_take
);

  localparam int SLOTS = INTAKE_DEPTH - 1;
  localparam int PTR_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);
  localparam int OWED_W = $clog2(INTAKE_DEPTH + 1);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [CMD_W-1:0]   slot_cmd [SLOTS];
  logic [DATA_W-1:0]  slot_wdata [SLOTS];

  logic buffer_empty;
  logic head_free;
  logic push;
  logic pop;
  logic head_load;

  assign buffer_empty = (count == '0);
  assign head_free = !head_valid || head_take;
  assign pop = head_free && !buffer_empty;
  assign push = host_cmd_valid && !(head_free && buffer_empty);
  assign head_load = head_free && (!buffer_empty || host_cmd_valid);

  // Buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Buffer slots. Every arriving command is written into the slot at the
  // write pointer, which credits keep free, so that the gate does not wait
  // for the match stage. The pointer moves only when the command stays there.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_write;
    logic data_write;
    logic              cmd_clk;
    logic              data_clk;
    logic [CMD_W-1:0]  cmd_q;
    logic [DATA_W-1:0] wdata_q;

    assign slot_cmd[slot] = cmd_q;
    assign slot_wdata[slot] = wdata_q;
    assign slot_write = host_cmd_valid && (write_ptr == PTR_W'(slot));
    assign data_write = slot_write && (host_cmd[CMD_OPCODE_LSB+:4] == OPCODE_WRITE);

    ord_clock_gate u_cmd_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (cmd_clk)
    );

    ord_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_write),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge cmd_clk) begin
      cmd_q <= host_cmd;
    end

    always_ff @(posedge data_clk) begin
      wdata_q <= host_wdata;
    end
  end

  // Head register
  logic [CMD_W-1:0]  next_cmd;
  logic [DATA_W-1:0] next_wdata;
  logic              head_data_load;
  logic              head_cmd_clk;
  logic              head_data_clk;

  logic [CMD_W-1:0]  buffer_cmd;
  logic [DATA_W-1:0] buffer_wdata;

  always_comb begin
    buffer_cmd = '0;
    buffer_wdata = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      buffer_cmd = buffer_cmd | ((read_ptr == PTR_W'(slot)) ? slot_cmd[slot] : '0);
      buffer_wdata = buffer_wdata | ((read_ptr == PTR_W'(slot)) ? slot_wdata[slot] : '0);
    end
  end

  assign next_cmd = buffer_empty ? host_cmd : buffer_cmd;
  assign next_wdata = buffer_empty ? host_wdata : buffer_wdata;
  assign head_data_load = head_load && (next_cmd[CMD_OPCODE_LSB+:4] == OPCODE_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load || head_take) begin
      head_valid <= head_load;
    end
  end

  ord_clock_gate u_head_cmd_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_cmd_clk)
  );

  ord_clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      (head_data_load),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_cmd_clk) begin
    head_cmd <= next_cmd;
  end

  always_ff @(posedge head_data_clk) begin
    head_wdata <= next_wdata;
  end

  // Host credits
  logic [OWED_W-1:0] credits_owed;
  logic              credit_give;

  assign credit_give = (credits_owed != '0) || head_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= OWED_W'(INTAKE_DEPTH);
      host_cmd_credit <= 1'b0;
    end else begin
      if (credits_owed != '0) begin
        credits_owed <= credits_owed - 1'b1 + OWED_W'(head_take);
      end
      if (credit_give || host_cmd_credit) begin
        host_cmd_credit <= credit_give;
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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) push |-> (count < COUNT_W'(SLOTS)) || pop);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credits_owed <= OWED_W'(INTAKE_DEPTH));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) head_take |-> head_valid);

endmodule
