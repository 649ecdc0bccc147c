// DRAM command port of one pseudo-channel. Each cycle one command goes into
// the DRAM command register: a granted waiter first, else a LAUNCH whose older
// commands have left, else the head of the pass-through FIFO, and only with a
// DRAM credit (a READ also needs room in the read-tag queue). Write data
// follows in the next cycle from the wait-queue SRAM, the popped pass-through
// slot or the descriptor SRAM, so a popped WRITE slot is kept for one more
// cycle before it is reused.
module ord_dram_issue
  import ord_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Pass-through FIFO
  input  logic              pass_load,
  input  logic              pass_push,
  input  logic [CMD_W-1:0]  pass_cmd,
  input  logic [DATA_W-1:0] pass_wdata,
  output logic              pass_full,
  output logic [2:0]        pass_count_next,
  output logic              pass_pop,
  output logic [2:0]        pass_count,
  output logic              pass_popped,

  // Waiters
  input  logic              waiter_present,
  input  logic              grant_valid,
  input  logic              grant_dram,
  input  logic              grant_write,
  input  logic [CMD_W-1:0]  grant_cmd,
  input  logic [DATA_W-1:0] grant_wdata,

  // Launch
  input  logic              launch_ready,
  input  logic [ENTRY_W-1:0] launch_index,
  input  logic [BANK_W-1:0] launch_bank,
  input  logic [ROW_W-1:0]  launch_row_first,
  input  logic [ROW_W-1:0]  launch_row_last,
  input  logic [COL_W-1:0]  launch_col_first,
  input  logic [COL_W-1:0]  launch_col_last,
  output logic              launch_take,
  input  logic [DESC_W-1:0] descriptor,

  // Credits and read tags
  input  logic              dram_cmd_credit,
  output logic              dram_credit_ok,
  input  logic              read_tag_ok,
  output logic              read_issue,
  output logic [TAG_W-1:0]  read_tag,

  // DRAM command port
  output logic              dram_cmd_valid,
  output logic [CMD_W-1:0]  dram_cmd,
  output logic [DATA_W-1:0] dram_wdata
);

  localparam int PASS_DEPTH = 3;
  localparam int PTR_W = 2;
  localparam int CREDIT_W = $clog2(DRAM_CREDITS + 1);

  typedef enum logic [1:0] {
    DATA_NONE,
    DATA_WAITER,
    DATA_PASS,
    DATA_LAUNCH
  } data_source_t;

  // Pass-through FIFO
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [2:0]         count;
  logic               held;
  logic [PTR_W-1:0]   held_ptr;
  logic [CMD_W-1:0]   slot_cmd [PASS_DEPTH];
  logic [DATA_W-1:0]  slot_wdata [PASS_DEPTH];
  logic [CMD_W-1:0]   head_cmd;
  logic               head_read;
  logic               head_write;

  always_comb begin
    head_cmd = '0;
    for (int slot = 0; slot < PASS_DEPTH; slot++) begin
      head_cmd = head_cmd | ((read_ptr == PTR_W'(slot)) ? slot_cmd[slot] : '0);
    end
  end

  assign head_read = (head_cmd[CMD_OPCODE_LSB+:4] == OPCODE_READ);
  assign head_write = (head_cmd[CMD_OPCODE_LSB+:4] == OPCODE_WRITE);
  assign pass_full = ((count + 3'(held)) == 3'(PASS_DEPTH));
  assign pass_count_next = count + 3'(pass_push) - 3'(pass_pop);
  assign pass_count = count;

  for (genvar slot = 0; slot < PASS_DEPTH; slot++) begin : g_slot
    logic              slot_write;
    logic              cmd_clk;
    logic              data_clk;
    logic [CMD_W-1:0]  cmd_q;
    logic [DATA_W-1:0] wdata_q;

    assign slot_cmd[slot] = cmd_q;
    assign slot_wdata[slot] = wdata_q;

    // The slot at the write pointer is loaded whenever a command is in
    // resolve and the slot is empty, because the pass decision is late
    assign slot_write = pass_load && (count != 3'(PASS_DEPTH)) && (write_ptr == PTR_W'(slot));

    ord_clock_gate u_cmd_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (cmd_clk)
    );

    ord_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (slot_write && (pass_cmd[CMD_OPCODE_LSB+:4] == OPCODE_WRITE)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge cmd_clk) begin
      cmd_q <= pass_cmd;
    end

    always_ff @(posedge data_clk) begin
      wdata_q <= pass_wdata;
    end
  end

  // Arbitration
  logic              credit_taken;
  logic              launch_go;
  logic [CMD_W-1:0]  launch_cmd;
  logic [CMD_W-1:0]  cmd_next;
  logic              issue;
  data_source_t      source_next;

  assign launch_go = !grant_valid && launch_ready && dram_credit_ok;
  assign pass_pop = !grant_valid && !launch_ready && (count != '0) && dram_credit_ok && (!head_read || read_tag_ok);
  assign launch_take = launch_go;
  // A granted waiter takes a credit before the forward check is known, and a
  // forward gives it back a cycle later, which only delays the next issue
  assign issue = grant_dram || launch_go || pass_pop;
  assign credit_taken = grant_valid || launch_go || pass_pop;

  assign launch_cmd = {OPCODE_LAUNCH, launch_bank, launch_row_first, launch_col_first, TAG_W'(launch_index), 8'h00};
  // A granted waiter is loaded even when it leaves as a forward, so that the
  // late forward check only reaches the valid bit
  assign cmd_next = grant_valid ? grant_cmd : (launch_go ? launch_cmd : head_cmd);
  assign read_issue = dram_cmd_valid && (dram_cmd[CMD_OPCODE_LSB+:4] == OPCODE_READ);
  assign read_tag = dram_cmd[CMD_TAG_LSB+:TAG_W];

  always_comb begin
    source_next = DATA_NONE;
    if (grant_valid && grant_write) begin
      source_next = DATA_WAITER;
    end else if (launch_go) begin
      source_next = DATA_LAUNCH;
    end else if (pass_pop && head_write) begin
      source_next = DATA_PASS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      held <= 1'b0;
    end else begin
      if (pass_push) begin
        write_ptr <= (write_ptr == PTR_W'(PASS_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pass_pop) begin
        read_ptr <= (read_ptr == PTR_W'(PASS_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (pass_push != pass_pop) begin
        count <= pass_count_next;
      end
      if (held || (pass_pop && head_write)) begin
        held <= pass_pop && head_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_pop && head_write) begin
      held_ptr <= read_ptr;
    end
  end

  // Pop seen by the wait queue a cycle late, so that no slot counter adds
  // load to the pop in the retire cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_popped <= 1'b0;
    end else if (pass_pop || pass_popped) begin
      pass_popped <= pass_pop;
    end
  end

  // DRAM credits
  logic                dram_credit_q;
  logic                credit_refund;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_credit_q <= 1'b0;
      credit_refund <= 1'b0;
      credits <= CREDIT_W'(DRAM_CREDITS);
    end else begin
      if (dram_cmd_credit || dram_credit_q) begin
        dram_credit_q <= dram_cmd_credit;
      end
      if (grant_valid || credit_refund) begin
        credit_refund <= grant_valid && !grant_dram;
      end
      if (dram_credit_q || credit_refund || credit_taken) begin
        credits <= credits + CREDIT_W'(dram_credit_q) + CREDIT_W'(credit_refund) - CREDIT_W'(credit_taken);
      end
    end
  end

  assign dram_credit_ok = (credits != '0);

  // Command register. Its gate opens whenever a command could go, because
  // the grant is known too late for a clock gate.
  logic cmd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_cmd_valid <= 1'b0;
    end else if (issue || dram_cmd_valid) begin
      dram_cmd_valid <= issue;
    end
  end

  ord_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (waiter_present || launch_ready || (count != '0)),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    dram_cmd <= cmd_next;
  end

  // Write data register, one cycle behind its command. The live flag comes
  // out of reset set, so the register is cleared once during reset.
  data_source_t        source;
  logic                wdata_live;
  logic [ENTRY_W-1:0]  launch_data_index;
  logic [ROW_W-1:0]    launch_data_row_last;
  logic [COL_W-1:0]    launch_data_col_last;
  logic [DATA_W-1:0]   launch_wdata;
  logic [DATA_W-1:0]   wdata_next;
  logic                wdata_load;
  logic                wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= DATA_NONE;
      wdata_live <= 1'b1;
    end else begin
      if ((source_next != DATA_NONE) || (source != DATA_NONE)) begin
        source <= source_next;
      end
      if ((source != DATA_NONE) || wdata_live) begin
        wdata_live <= (source != DATA_NONE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_go) begin
      launch_data_index <= launch_index;
      launch_data_row_last <= launch_row_last;
      launch_data_col_last <= launch_col_last;
    end
  end

  always_comb begin
    launch_wdata = '0;
    launch_wdata[LAUNCH_DESC_LSB+:DESC_W] = descriptor;
    launch_wdata[LAUNCH_ROW_LAST_LSB+:ROW_W] = launch_data_row_last;
    launch_wdata[LAUNCH_COL_LAST_LSB+:COL_W] = launch_data_col_last;
    launch_wdata[LAUNCH_ENTRY_LSB+:ENTRY_W] = launch_data_index;
  end

  logic [DATA_W-1:0] held_wdata;

  always_comb begin
    held_wdata = '0;
    for (int slot = 0; slot < PASS_DEPTH; slot++) begin
      held_wdata = held_wdata | ((held_ptr == PTR_W'(slot)) ? slot_wdata[slot] : '0);
    end
  end

  always_comb begin
    case (source)
      DATA_WAITER: wdata_next = grant_wdata;
      DATA_PASS:   wdata_next = held_wdata;
      DATA_LAUNCH: wdata_next = launch_wdata;
      default:     wdata_next = '0;
    endcase
  end

  assign wdata_load = (source != DATA_NONE) || wdata_live;

  ord_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    dram_wdata <= wdata_next;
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
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) pass_push |-> !pass_full);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credits <= CREDIT_W'(DRAM_CREDITS));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credit_taken |-> dram_credit_ok);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(grant_dram && launch_go));

endmodule
