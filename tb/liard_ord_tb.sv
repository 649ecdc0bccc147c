`timescale 1ns / 1ps

// Top-level testbench of liard_ord
module liard_ord_tb;
  import ord_pkg::*;
  import ord_ref_pkg::*;

  localparam int PCS = PSEUDO_CHANNELS;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 2;
  // Cycles after rst_n falls in which outputs may still carry pre-reset traffic
  localparam int RESET_LAG = 6;
  // Edges from the retire's sampling to the edge that loads the waiter into the DRAM command register
  localparam int RETIRE_ISSUE_CYCLES = 1;
  localparam int FORWARD_LATENCY_LIMIT = 12;
  localparam int AXI_TIMEOUT = 400;
  localparam int READ_AFTER_RESPONSE = -1;
  localparam int READ_WRITE_GAPS [3] = '{0, 1, READ_AFTER_RESPONSE};

  localparam logic [31:0] ID_VALUE = 32'h4C4F5244;
  localparam logic [31:0] CONFIG_VALUE = {8'h0, 8'(DRAM_CREDITS), 8'(INTAKE_DEPTH), 8'(TRACKED_OPS)};
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Design ports
  logic                      scan_en;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic [PCS-1:0]            host_cmd_valid;
  logic [PCS*CMD_W-1:0]      host_cmd;
  logic [PCS*DATA_W-1:0]     host_wdata;
  logic [PCS-1:0]            host_cmd_credit;
  logic [PCS-1:0]            host_rdata_valid;
  logic [PCS*DATA_W-1:0]     host_rdata;
  logic [PCS*SPARE_W-1:0]    host_rdata_spare;
  logic [PCS*TAG_W-1:0]      host_rdata_tag;
  logic                      op_valid;
  logic [PCS-1:0]            op_ready;
  logic [2:0]                op_pc;
  logic [BANK_W-1:0]         op_bank;
  logic [ROW_W-1:0]          op_row_first;
  logic [ROW_W-1:0]          op_row_last;
  logic [COL_W-1:0]          op_col_first;
  logic [COL_W-1:0]          op_col_last;
  logic [DESC_W-1:0]         op_descriptor;
  logic [PCS-1:0]            op_allocated;
  logic [PCS-1:0]            dram_cmd_valid;
  logic [PCS*CMD_W-1:0]      dram_cmd;
  logic [PCS*DATA_W-1:0]     dram_wdata;
  logic [PCS-1:0]            dram_cmd_credit;
  logic [PCS-1:0]            dram_rdata_valid;
  logic [PCS*DATA_W-1:0]     dram_rdata;
  logic [PCS*SPARE_W-1:0]    dram_rdata_spare;
  logic [PCS-1:0]            eng_result_valid;
  logic [PCS*6-1:0]          eng_result_entry;
  logic [PCS-1:0]            eng_result_beat;
  logic [PCS*DATA_W-1:0]     eng_result_data;
  logic [PCS-1:0]            eng_retire_valid;
  logic [PCS*6-1:0]          eng_retire_entry;
  logic [PCS*2-1:0]          eng_retire_status;
  logic                      axi_awvalid;
  logic                      axi_awready;
  logic [15:0]               axi_awaddr;
  logic [2:0]                axi_awprot;
  logic                      axi_wvalid;
  logic                      axi_wready;
  logic [31:0]               axi_wdata;
  logic [3:0]                axi_wstrb;
  logic                      axi_bvalid;
  logic                      axi_bready;
  logic [1:0]                axi_bresp;
  logic                      axi_arvalid;
  logic                      axi_arready;
  logic [15:0]               axi_araddr;
  logic [2:0]                axi_arprot;
  logic                      axi_rvalid;
  logic                      axi_rready;
  logic [31:0]               axi_rdata;
  logic [1:0]                axi_rresp;

  liard_ord dut (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .host_cmd_valid    (host_cmd_valid),
    .host_cmd          (host_cmd),
    .host_wdata        (host_wdata),
    .host_cmd_credit   (host_cmd_credit),
    .host_rdata_valid  (host_rdata_valid),
    .host_rdata        (host_rdata),
    .host_rdata_spare  (host_rdata_spare),
    .host_rdata_tag    (host_rdata_tag),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_pc             (op_pc),
    .op_bank           (op_bank),
    .op_row_first      (op_row_first),
    .op_row_last       (op_row_last),
    .op_col_first      (op_col_first),
    .op_col_last       (op_col_last),
    .op_descriptor     (op_descriptor),
    .op_allocated      (op_allocated),
    .dram_cmd_valid    (dram_cmd_valid),
    .dram_cmd          (dram_cmd),
    .dram_wdata        (dram_wdata),
    .dram_cmd_credit   (dram_cmd_credit),
    .dram_rdata_valid  (dram_rdata_valid),
    .dram_rdata        (dram_rdata),
    .dram_rdata_spare  (dram_rdata_spare),
    .eng_result_valid  (eng_result_valid),
    .eng_result_entry  (eng_result_entry),
    .eng_result_beat   (eng_result_beat),
    .eng_result_data   (eng_result_data),
    .eng_retire_valid  (eng_retire_valid),
    .eng_retire_entry  (eng_retire_entry),
    .eng_retire_status (eng_retire_status),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // Bench state
  ord_ref_model scoreboard = new();
  longint cycle;
  int reset_age;
  bit checks_on;
  string test_name;
  int unsigned seed;
  logic [31:0] random_state;
  longint cycle_limit;

  typedef struct {
    logic [CMD_W-1:0] command;
    data_t wdata;
    int after_allocations;
  } host_item_t;

  typedef struct {
    int pc;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row_first;
    logic [ROW_W-1:0] row_last;
    logic [COL_W-1:0] col_first;
    logic [COL_W-1:0] col_last;
    logic [DESC_W-1:0] descriptor;
  } op_item_t;

  host_item_t host_queue[PCS][$];
  op_item_t op_queue[$];
  int host_credits[PCS];
  bit host_pause[PCS];
  bit tag_busy[PCS][256];
  int next_tag[PCS];
  int accepted[PCS];
  int ops_sent[PCS];
  int op_counter;
  int max_credits_seen[PCS];
  int starve_run[PCS];
  int starve_max[PCS];
  bit flow_watch[PCS];
  bit traffic_stop;
  bit axi_busy;
  int running;
  longint axi_accepted_cycle;
  bit op_ready_dropped[PCS];
  int live_allocated_max[PCS];

  // Bench model controls
  logic [PCS-1:0] dram_hold;
  logic [7:0] dram_stall_percent[PCS];
  logic [7:0] dram_latency_min[PCS];
  logic [7:0] dram_latency_max[PCS];
  int dram_buffered[PCS];
  int dram_received[PCS];
  logic [PCS-1:0] engine_release;
  logic [PCS-1:0] engine_holding;
  logic [PCS-1:0] engine_busy;
  logic [PCS-1:0] inject_result;
  logic [PCS-1:0] inject_retire;
  logic [5:0] inject_entry[PCS];
  logic inject_beat[PCS];
  logic [1:0] inject_status[PCS];
  logic [7:0] engine_fail_percent[PCS];

  // Clocks: axi_clk rises with every second clk edge, in the same time step
  initial begin
    clk = 0;
    axi_clk = 0;
    period_ns = 0.9;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Bench DRAM cores and engines
  for (genvar p = 0; p < PCS; p++) begin : g_pc
    logic launch_valid;
    logic [5:0] launch_entry;
    logic [BANK_W-1:0] launch_bank;
    logic [ROW_W-1:0] launch_row_first;
    logic [ROW_W-1:0] launch_row_last;
    logic [COL_W-1:0] launch_col_first;
    logic [COL_W-1:0] launch_col_last;
    logic [DESC_W-1:0] launch_descriptor;
    logic write_valid;
    addr_t write_address;
    data_t write_data;
    logic reset_seen;

    ord_dram_model #(.PC(p)) u_dram (
      .clk                  (clk),
      .rst_n                (rst_n),
      .seed                 (seed),
      .hold                 (dram_hold[p]),
      .stall_percent        (dram_stall_percent[p]),
      .latency_min          (dram_latency_min[p]),
      .latency_max          (dram_latency_max[p]),
      .dram_cmd_valid       (dram_cmd_valid[p]),
      .dram_cmd             (dram_cmd[p*CMD_W +: CMD_W]),
      .dram_wdata           (dram_wdata[p*DATA_W +: DATA_W]),
      .dram_cmd_credit      (dram_cmd_credit[p]),
      .dram_rdata_valid     (dram_rdata_valid[p]),
      .dram_rdata           (dram_rdata[p*DATA_W +: DATA_W]),
      .dram_rdata_spare     (dram_rdata_spare[p*SPARE_W +: SPARE_W]),
      .launch_valid         (launch_valid),
      .launch_entry         (launch_entry),
      .launch_bank          (launch_bank),
      .launch_row_first     (launch_row_first),
      .launch_row_last      (launch_row_last),
      .launch_col_first     (launch_col_first),
      .launch_col_last      (launch_col_last),
      .launch_descriptor    (launch_descriptor),
      .engine_write_valid   (write_valid),
      .engine_write_address (write_address),
      .engine_write_data    (write_data),
      .buffered             (dram_buffered[p]),
      .received             (dram_received[p])
    );

    ord_engine_model #(.PC(p)) u_engine (
      .clk                  (clk),
      .rst_n                (rst_n),
      .seed                 (seed),
      .fail_percent         (engine_fail_percent[p]),
      .launch_valid         (launch_valid),
      .launch_entry         (launch_entry),
      .launch_bank          (launch_bank),
      .launch_row_first     (launch_row_first),
      .launch_row_last      (launch_row_last),
      .launch_col_first     (launch_col_first),
      .launch_col_last      (launch_col_last),
      .launch_descriptor    (launch_descriptor),
      .release_hold         (engine_release[p]),
      .inject_result        (inject_result[p]),
      .inject_retire        (inject_retire[p]),
      .inject_entry         (inject_entry[p]),
      .inject_beat          (inject_beat[p]),
      .inject_status        (inject_status[p]),
      .holding              (engine_holding[p]),
      .busy                 (engine_busy[p]),
      .memory_write_valid   (write_valid),
      .memory_write_address (write_address),
      .memory_write_data    (write_data),
      .eng_result_valid     (eng_result_valid[p]),
      .eng_result_entry     (eng_result_entry[p*6 +: 6]),
      .eng_result_beat      (eng_result_beat[p]),
      .eng_result_data      (eng_result_data[p*DATA_W +: DATA_W]),
      .eng_retire_valid     (eng_retire_valid[p]),
      .eng_retire_entry     (eng_retire_entry[p*6 +: 6]),
      .eng_retire_status    (eng_retire_status[p*2 +: 2])
    );

    // The reference image restarts from the DRAM contents left by a core reset
    initial reset_seen = 0;
    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1;
      end else if (reset_seen) begin
        reset_seen <= 0;
        scoreboard.rebase(p, u_dram.memory);
      end
    end
  end

  // Monitors and drivers of the core-clock ports
  always @(posedge clk) begin
    if (!rst_n) reset_age = reset_age + 1;
    else reset_age = 0;

    if (reset_age == 1) begin
      scoreboard.core_reset();
      for (int p = 0; p < PCS; p++) begin
        host_queue[p].delete();
        host_credits[p] = 0;
        ops_sent[p] = 0;
        for (int t = 0; t < 256; t++) tag_busy[p][t] = 0;
      end
      op_queue.delete();
    end

    if (checks_on) monitor_ports();
    drive_ports();
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      string open_cases;
      open_cases = "";
      for (int p = 0; p < PCS; p++) if (case_name[p] != "") open_cases = {open_cases, $sformatf(" %s (pc %0d)", case_name[p], p)};
      if (open_cases == "") open_cases = " none";
      bench_error($sformatf("watchdog: run passed %0d cycles, cases still open:%s", cycle_limit, open_cases));
      for (int p = 0; p < PCS; p++) begin
        $display("  pc %0d: queued %0d, credits %0d, outstanding %0d, live operations %0d, engine %b/%b, DRAM buffered %0d",
                 p, host_queue[p].size(), host_credits[p], scoreboard.outstanding(p), scoreboard.live_ops(p),
                 engine_busy[p], engine_holding[p], dram_buffered[p]);
      end
      finish_run();
    end
  end

  task automatic monitor_ports();
    bit in_reset;
    bit settled;
    in_reset = !rst_n;
    settled = in_reset && reset_age > RESET_LAG;
    for (int p = 0; p < PCS; p++) begin
      // Host side
      if (host_cmd_valid[p] && !in_reset) begin
        scoreboard.host_sampled(p, host_cmd[p*CMD_W +: CMD_W], host_wdata[p*DATA_W +: DATA_W], cycle);
        accepted[p]++;
      end
      if (host_cmd_credit[p]) begin
        if (settled) bench_error($sformatf("pc %0d: host_cmd_credit during reset", p));
        if (!in_reset) begin
          host_credits[p]++;
          scoreboard.credit(p, cycle);
          if (host_credits[p] > INTAKE_DEPTH) bench_error($sformatf("pc %0d: host holds %0d credits, more than INTAKE_DEPTH", p, host_credits[p]));
        end
      end
      if (host_rdata_valid[p]) begin
        if (settled) bench_error($sformatf("pc %0d: host_rdata_valid during reset", p));
        if (!in_reset) begin
          logic [TAG_W-1:0] tag;
          tag = host_rdata_tag[p*TAG_W +: TAG_W];
          scoreboard.host_return(p, tag, host_rdata[p*DATA_W +: DATA_W], host_rdata_spare[p*SPARE_W +: SPARE_W], cycle);
          tag_busy[p][tag] = 0;
        end
      end

      // DRAM side
      if (!in_reset) begin
        scoreboard.dram_wdata(p, dram_wdata[p*DATA_W +: DATA_W], cycle);
        if (dram_cmd_valid[p]) scoreboard.dram_command(p, dram_cmd[p*CMD_W +: CMD_W], cycle);
      end else if (settled && dram_cmd_valid[p]) begin
        bench_error($sformatf("pc %0d: dram_cmd_valid during reset", p));
      end

      // Engine side
      if (eng_result_valid[p] && !in_reset) begin
        scoreboard.eng_result(p, int'(eng_result_entry[p*6 +: 6]), int'(eng_result_beat[p]), eng_result_data[p*DATA_W +: DATA_W], cycle);
      end
      if (eng_retire_valid[p] && !in_reset) begin
        scoreboard.eng_retire(p, int'(eng_retire_entry[p*6 +: 6]), eng_retire_status[p*2 +: 2], cycle);
      end

      // Operation side
      if (op_allocated[p]) begin
        if (settled) bench_error($sformatf("pc %0d: op_allocated during reset", p));
        if (!in_reset) begin
          int live;
          scoreboard.op_allocated(p, cycle);
          live = scoreboard.allocations(p) - retired_count(p);
          if (live > live_allocated_max[p]) live_allocated_max[p] = live;
          if (live > TRACKED_OPS) bench_error($sformatf("pc %0d: %0d operations allocated and not retired", p, live));
        end
      end
      if (in_reset && reset_age > 1 && op_ready[p]) bench_error($sformatf("pc %0d: op_ready high after edge 0 of a core reset", p));
      if (!op_ready[p] && !in_reset) op_ready_dropped[p] = 1;

      // Intake flow while the forward queue has room
      if (flow_watch[p] && host_queue[p].size() > 0 && host_credits[p] == 0) begin
        starve_run[p]++;
        if (starve_run[p] > starve_max[p]) starve_max[p] = starve_run[p];
      end else begin
        starve_run[p] = 0;
      end
    end

    if (op_valid && op_ready[op_pc] && !in_reset) begin
      if (scoreboard.channel[op_pc].ops.size() - scoreboard.allocations(int'(op_pc)) >= OP_QUEUE_DEPTH) begin
        bench_error($sformatf("pc %0d: operation taken with %0d operations waiting for allocation", op_pc, OP_QUEUE_DEPTH));
      end
      scoreboard.op_dispatched(int'(op_pc), op_bank, op_row_first, op_row_last, op_col_first, op_col_last, op_descriptor, cycle);
    end
  endtask

  function automatic int retired_count(int p);
    int count;
    count = 0;
    foreach (scoreboard.channel[p].ops[i]) if (scoreboard.channel[p].ops[i].retired) count++;
    return count;
  endfunction

  task automatic drive_ports();
    // Operation port: the head operation stays until op_ready takes it
    if (op_valid && op_ready[op_pc] && rst_n) begin
      if (op_queue.size() > 0) void'(op_queue.pop_front());
    end
    if (op_queue.size() > 0) begin
      op_valid <= 1;
      op_pc <= 3'(op_queue[0].pc);
      op_bank <= op_queue[0].bank;
      op_row_first <= op_queue[0].row_first;
      op_row_last <= op_queue[0].row_last;
      op_col_first <= op_queue[0].col_first;
      op_col_last <= op_queue[0].col_last;
      op_descriptor <= op_queue[0].descriptor;
    end else begin
      op_valid <= 0;
    end

    for (int p = 0; p < PCS; p++) begin
      bit send;
      send = rst_n && host_credits[p] > 0 && host_queue[p].size() > 0 && !host_pause[p];
      if (send && host_queue[p][0].after_allocations >= 0) begin
        send = scoreboard.allocations(p) >= host_queue[p][0].after_allocations;
      end
      if (send && command_opcode(host_queue[p][0].command) == OPCODE_READ) begin
        int tag;
        tag = take_tag(p);
        if (tag < 0) send = 0;
        else host_queue[p][0].command[CMD_TAG_LSB +: TAG_W] = TAG_W'(tag);
      end
      if (send) begin
        host_item_t item;
        item = host_queue[p].pop_front();
        host_credits[p]--;
        host_cmd_valid[p] <= 1;
        host_cmd[p*CMD_W +: CMD_W] <= item.command;
        host_wdata[p*DATA_W +: DATA_W] <= item.wdata;
      end else begin
        host_cmd_valid[p] <= 0;
        host_cmd[p*CMD_W +: CMD_W] <= '0;
        host_wdata[p*DATA_W +: DATA_W] <= '0;
      end
    end
  endtask

  // Case names, reported by the scoreboard and the watchdog
  task automatic begin_case(int p, string name);
    case_name[p] = name;
  endtask

  task automatic end_case(int p);
    case_name[p] = "";
  endtask

  // A timed case holds the operation port, so that its operations are not queued behind others
  int op_port_owner = -1;

  task automatic claim_op_port(int p);
    while (op_port_owner >= 0 || op_queue.size() > 0) @(negedge clk);
    op_port_owner = p;
  endtask

  task automatic release_op_port();
    op_port_owner = -1;
  endtask

  // Stimulus helpers
  function automatic int take_tag(int p);
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (next_tag[p] + i) % 256;
      if (!tag_busy[p][t]) begin
        tag_busy[p][t] = 1;
        next_tag[p] = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  // The READ tag is chosen when the command leaves the host queue
  function automatic void send_read(int p, int bank, int row, int column, int after_allocations = -1);
    host_item_t item;
    item.command = make_command(OPCODE_READ, BANK_W'(bank), ROW_W'(row), COL_W'(column), TAG_W'(0), 8'(random32()));
    item.wdata = '0;
    item.after_allocations = after_allocations;
    host_queue[p].push_back(item);
  endfunction

  function automatic data_t send_write(int p, int bank, int row, int column, int after_allocations = -1);
    host_item_t item;
    item.command = make_command(OPCODE_WRITE, BANK_W'(bank), ROW_W'(row), COL_W'(column), TAG_W'(random32()), 8'(random32()));
    item.wdata = spread({random32(), random32()});
    item.after_allocations = after_allocations;
    host_queue[p].push_back(item);
    return item.wdata;
  endfunction

  function automatic void send_raw(int p, logic [3:0] opcode, int bank, int row, int column);
    host_item_t item;
    item.command = make_command(opcode, BANK_W'(bank), ROW_W'(row), COL_W'(column), TAG_W'(random32()), 8'(random32()));
    item.wdata = spread({random32(), random32()});
    item.after_allocations = -1;
    host_queue[p].push_back(item);
  endfunction

  // Returns the operation's index in the pseudo-channel's dispatch order
  function automatic int send_op(int p, int bank, int row_first, int row_last, int col_first, int col_last,
                                 int mode = RESULT_BOTH, int status = 0, bit hold = 0, int delay = 3);
    op_item_t item;
    op_counter++;
    item.pc = p;
    item.bank = BANK_W'(bank);
    item.row_first = ROW_W'(row_first);
    item.row_last = ROW_W'(row_last);
    item.col_first = COL_W'(col_first);
    item.col_last = COL_W'(col_last);
    item.descriptor = make_descriptor(mode, status, hold, delay, {16'(op_counter), random32()});
    op_queue.push_back(item);
    ops_sent[p]++;
    return ops_sent[p] - 1;
  endfunction

  function automatic operation op_of(int p, int index);
    if (index < scoreboard.channel[p].ops.size()) return scoreboard.channel[p].ops[index];
    return null;
  endfunction

  // Waits, all on the falling edge to stay clear of the sampling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int p);
    while (host_queue[p].size() > 0) @(negedge clk);
  endtask

  task automatic wait_allocated(int p, int index);
    while (scoreboard.allocations(p) <= index) @(negedge clk);
  endtask

  task automatic wait_launched(int p, int index);
    operation x;
    forever begin
      x = op_of(p, index);
      if (x != null && x.launched) break;
      @(negedge clk);
    end
  endtask

  task automatic wait_retired(int p, int index);
    operation x;
    forever begin
      x = op_of(p, index);
      if (x != null && x.retired) break;
      @(negedge clk);
    end
  endtask

  task automatic wait_holding(int p);
    while (!engine_holding[p]) @(negedge clk);
  endtask

  task automatic release_engine(int p);
    wait_holding(p);
    engine_release[p] = 1;
    @(negedge clk);
    engine_release[p] = 0;
    @(negedge clk);
  endtask

  task automatic wait_channel_quiet(int p);
    forever begin
      if (host_queue[p].size() == 0 && scoreboard.outstanding(p) == 0 && scoreboard.live_ops(p) == 0 &&
          !engine_busy[p] && dram_buffered[p] == 0 && host_credits[p] == INTAKE_DEPTH) break;
      @(negedge clk);
    end
  endtask

  task automatic wait_all_quiet();
    while (op_queue.size() > 0) @(negedge clk);
    for (int p = 0; p < PCS; p++) wait_channel_quiet(p);
    wait_cycles(20);
  endtask

  task automatic wait_outstanding(int p);
    while (host_queue[p].size() > 0 || scoreboard.outstanding(p) > 0) @(negedge clk);
  endtask

  task automatic wait_outstanding_except(int p, int count);
    while (host_queue[p].size() > 0 || scoreboard.outstanding(p) > count) @(negedge clk);
  endtask

  task automatic wait_matched(int p);
    while (scoreboard.matched_floor(p) < scoreboard.channel[p].commands.size()) @(negedge clk);
  endtask

  task automatic set_dram(int p, int latency_min, int latency_max, int stall_percent);
    dram_latency_min[p] = 8'(latency_min);
    dram_latency_max[p] = 8'(latency_max);
    dram_stall_percent[p] = 8'(stall_percent);
  endtask

  // AXI4-Lite master. It drives and looks half a clk cycle before each rising edge of axi_clk, away
  // from every clk edge, so what it sees is what the slave samples on that rising edge.
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk) @(negedge clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input bit sync = 1);
    bit address_done;
    bit data_done;
    bit address_ready;
    bit data_ready;
    bit response_valid;
    logic [1:0] response_seen;
    int waited;
    while (axi_busy) axi_step();
    axi_busy = 1;
    if (sync) axi_step();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1;
    address_done = 0;
    data_done = 0;
    completed = 0;
    response = 'x;
    waited = 0;
    address_ready = axi_awready;
    data_ready = axi_wready;
    response_valid = 0;
    response_seen = '0;
    forever begin
      axi_step();
      if (!axi_rst_n) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        axi_busy = 0;
        return;
      end
      if (address_done && data_done && response_valid) begin
        response = response_seen;
        completed = 1;
        axi_bready = 0;
        axi_busy = 0;
        return;
      end
      if (axi_awvalid && address_ready) begin
        address_done = 1;
        axi_awvalid = 0;
      end
      if (axi_wvalid && data_ready) begin
        data_done = 1;
        axi_wvalid = 0;
      end
      if (address_done && data_done && axi_accepted_cycle < 0) axi_accepted_cycle = cycle;
      address_ready = axi_awready;
      data_ready = axi_wready;
      response_valid = axi_bvalid;
      response_seen = axi_bresp;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("AXI write to %h got no response", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        axi_busy = 0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input bit sync = 1);
    bit address_done;
    bit address_ready;
    bit data_valid;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    int waited;
    while (axi_busy) axi_step();
    axi_busy = 1;
    if (sync) axi_step();
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    address_done = 0;
    completed = 0;
    response = 'x;
    data = 'x;
    waited = 0;
    address_ready = axi_arready;
    data_valid = 0;
    data_seen = '0;
    response_seen = '0;
    forever begin
      axi_step();
      if (!axi_rst_n) begin
        axi_arvalid = 0;
        axi_rready = 0;
        axi_busy = 0;
        return;
      end
      if (address_done && data_valid) begin
        data = data_seen;
        response = response_seen;
        completed = 1;
        axi_rready = 0;
        axi_busy = 0;
        return;
      end
      if (axi_arvalid && address_ready) begin
        address_done = 1;
        axi_arvalid = 0;
        if (axi_accepted_cycle < 0) axi_accepted_cycle = cycle;
      end
      address_ready = axi_arready;
      data_valid = axi_rvalid;
      data_seen = axi_rdata;
      response_seen = axi_rresp;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("AXI read of %h got no response", address));
        axi_arvalid = 0;
        axi_rready = 0;
        axi_busy = 0;
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed || response != RESP_OKAY) bench_error($sformatf("register read of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) bench_error($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input logic [1:0] expected_response = RESP_OKAY);
    logic [1:0] response;
    bit completed;
    if (address == 16'h0004 && strobe[0]) scoreboard.control_written(data[0], cycle);
    axi_write(address, data, strobe, response, completed);
    if (address == 16'h0004 && strobe[0]) scoreboard.control_written(data[0], cycle);
    if (!completed || response != expected_response) begin
      bench_error($sformatf("register write of %h answered %0d, expected %0d", address, response, expected_response));
    end
  endtask

  // AXI protocol monitor
  int axi_writes_open;
  int axi_reads_open;
  int axi_aw_count;
  int axi_w_count;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_writes_open = 0;
      axi_reads_open = 0;
      axi_aw_count = 0;
      axi_w_count = 0;
    end else if (checks_on) begin
      bit core_settled;
      core_settled = !rst_n && reset_age > RESET_LAG;
      if (core_settled && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))) begin
        bench_error("AXI slave accepted a transfer while the core was in reset");
      end
      if (axi_bvalid && axi_bready) begin
        if (axi_aw_count == 0 || axi_w_count == 0) bench_error("AXI write response with no write outstanding");
        else begin
          axi_aw_count--;
          axi_w_count--;
        end
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_reads_open == 0) bench_error("AXI read response with no read outstanding");
        else axi_reads_open--;
      end
      if (axi_awvalid && axi_awready) axi_aw_count++;
      if (axi_wvalid && axi_wready) axi_w_count++;
      if (axi_arvalid && axi_arready) axi_reads_open++;
    end
  end

  // Ready must stay low while the AXI reset is held (one cycle for it to act)
  int axi_reset_age;
  always @(posedge axi_clk) begin
    if (!axi_rst_n) axi_reset_age = axi_reset_age + 1;
    else axi_reset_age = 0;
    if (checks_on && axi_reset_age > 1 && (axi_awready || axi_wready || axi_arready)) begin
      bench_error("AXI ready high while axi_rst_n is held low");
    end
  end

  // Resets
  // Resets change on a falling clk edge, half a cycle from where they are sampled
  task automatic core_reset(int length = RESET_CYCLES);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic axi_reset(int length = AXI_RESET_CYCLES);
    axi_step();
    axi_rst_n = 0;
    repeat (length) axi_step();
    axi_rst_n = 1;
  endtask

  task automatic both_reset();
    axi_step();
    rst_n = 0;
    axi_rst_n = 0;
    repeat (RESET_CYCLES / 2) axi_step();
    rst_n = 1;
    axi_rst_n = 1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    forever begin
      bit ready;
      ready = rst_n && (op_ready == '1);
      for (int p = 0; p < PCS; p++) if (host_credits[p] != INTAKE_DEPTH) ready = 0;
      if (ready) break;
      @(negedge clk);
      waited++;
      if (waited == 300) bench_error("design did not grant its credits after reset");
    end
  endtask

  // Registers
  function automatic logic [15:0] park_address(int p);
    return 16'h0100 + 16'(p * 16);
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < PCS; p++) begin
      int lower;
      int upper;
      scoreboard.park_bounds(p, lower, upper);
      reg_read(park_address(p), value);
      if (int'(value) < lower || int'(value) > upper) begin
        bench_error($sformatf("pc %0d: PARK_COUNT %0d outside %0d..%0d", p, value, lower, upper));
      end
      reg_expect(park_address(p) + 4, 32'(scoreboard.channel[p].forwards));
      reg_expect(park_address(p) + 8, 32'(scoreboard.channel[p].tracking_expected));
      reg_expect(park_address(p) + 12, 32'(scoreboard.channel[p].retire_errors_expected));
      reg_expect(16'h0200 + 16'(p * 8), 32'h0);
      reg_expect(16'h0204 + 16'(p * 8), 32'h0);
    end
  endtask

  task automatic bank_mode_expect(int p, int bank, bit expected);
    logic [31:0] value;
    reg_read(16'h0200 + 16'(p * 8) + (bank >= 32 ? 16'h4 : 16'h0), value);
    if (value[bank % 32] != expected) begin
      bench_error($sformatf("pc %0d: BANK_MODE bit for bank %0d is %0d, expected %0d", p, bank, value[bank % 32], expected));
    end
  endtask

  // Start and end of every run
  task automatic start_run();
    rst_n = 0;
    axi_rst_n = 0;
    repeat (2 * RESET_CYCLES) axi_step();
    rst_n = 1;
    axi_rst_n = 1;
    @(negedge clk);
    checks_on = 1;
    checks_enabled = 1;
    wait_ready();
    for (int p = 0; p < PCS; p++) op_ready_dropped[p] = 0;
  endtask

  task automatic end_run();
    wait_all_quiet();
    for (int p = 0; p < PCS; p++) begin
      scoreboard.quiet_check(p);
      if (host_credits[p] != INTAKE_DEPTH) bench_error($sformatf("pc %0d: host holds %0d credits at the end", p, host_credits[p]));
    end
    check_counters();
    finish_run();
  endtask

  task automatic finish_run();
    $display("cycles %0d, errors %0d", cycle, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Random traffic with operations on one pseudo-channel
  task automatic random_mix(int p, int commands, int operations, int hold_percent = 0);
    int per_op;
    per_op = commands / (operations + 1);
    for (int i = 0; i < commands && !traffic_stop; i++) begin
      int bank;
      int row;
      int column;
      if (operations > 0 && i % per_op == per_op / 2 && i / per_op < operations) begin
        int first_row;
        int first_col;
        bank = 40 + random_range(0, 3);
        first_row = random_range(0, 3) * 4;
        first_col = random_range(0, 3) * 8;
        void'(send_op(p, bank, first_row, first_row + random_range(0, 2), first_col, first_col + random_range(1, 5),
                      random_range(0, 2), 0, random_range(0, 99) < hold_percent, random_range(0, 6)));
      end
      if (random_range(0, 99) < 50) begin
        bank = 40 + random_range(0, 3);
        row = random_range(0, 15);
        column = random_range(0, 31);
      end else begin
        bank = random_range(0, 39);
        row = random_range(0, 1023);
        column = random_range(0, 63);
      end
      if (random_range(0, 99) < 55) send_read(p, bank, row, column);
      else void'(send_write(p, bank, row, column));
      if (random_range(0, 99) < 10) wait_cycles(random_range(1, 6));
    end
  endtask

  task automatic release_all(int p);
    while (engine_busy[p] || scoreboard.live_ops(p) > 0) begin
      if (engine_holding[p]) release_engine(p);
      else @(negedge clk);
    end
  endtask

  // Bank and window sweep. A round fills the range table with 24 operations on distinct banks, the
  // first held in its engine, and queues 8 more, which wait with their fences in progress. Eight
  // rounds move the banks through all 64 positions of each pseudo-channel.
  typedef struct {
    int row_first;
    int row_last;
    int col_first;
    int col_last;
  } window_t;

  window_t sweep_window[PCS][TRACKED_OPS];
  int sweep_near[PCS][TRACKED_OPS];
  int sweep_queued[PCS][OP_QUEUE_DEPTH];

  // Odd rounds invert the bound bits that the same position had in the round before
  function automatic window_t sweep_pick(int p, int k, int round);
    window_t w;
    if (round % 2 == 1) begin
      w.row_first = 16'hffff - sweep_window[p][k].row_last;
      w.row_last = 16'hffff - sweep_window[p][k].row_first;
      w.col_first = 63 - sweep_window[p][k].col_last;
      w.col_last = 63 - sweep_window[p][k].col_first;
    end else begin
      w.row_first = random_range(1, 16'hfffb);
      w.row_last = w.row_first + random_range(0, 2);
      w.col_first = random_range(1, 60);
      w.col_last = w.col_first + random_range(1, 2);
    end
    sweep_window[p][k] = w;
    return w;
  endfunction

  function automatic logic [63:0] sweep_near_mask(int base);
    logic [63:0] mask;
    mask = '0;
    for (int k = 0; k < TRACKED_OPS; k++) mask[(base + 8 + k) % BANKS] = 1'b1;
    return mask;
  endfunction

  task automatic sweep_setup(int p, int base, int round);
    for (int k = 0; k < TRACKED_OPS; k++) begin
      window_t w;
      int pick;
      int mode;
      w = sweep_pick(p, k, round);
      pick = random_range(0, 19);
      mode = pick < 14 ? RESULT_BOTH : (pick < 17 ? RESULT_BEAT0 : RESULT_NONE);
      sweep_near[p][k] = send_op(p, (base + 8 + k) % BANKS, w.row_first, w.row_last, w.col_first, w.col_last,
                                 mode, random_range(0, 9) == 0 ? random_range(1, 3) : 0, k == 0, random_range(0, 2));
    end
    for (int k = 0; k < OP_QUEUE_DEPTH; k++) begin
      int row;
      int column;
      row = random_range(0, 16'hfff0);
      column = random_range(0, 60);
      sweep_queued[p][k] = send_op(p, (base + k) % BANKS, row, row + random_range(0, 3), column, column + random_range(0, 3),
                                   RESULT_BOTH, 0, 0, 1);
    end
    for (int k = 0; k < TRACKED_OPS; k++) wait_launched(p, sweep_near[p][k]);
    while (scoreboard.channel[p].ops.size() < ops_sent[p]) @(negedge clk);
    wait_cycles(12);
  endtask

  task automatic bank_mode_all(int p, logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(16'h0200 + 16'(p * 8), low);
    reg_read(16'h0204 + 16'(p * 8), high);
    if ({high, low} != expected) bench_error($sformatf("pc %0d: BANK_MODE reads %h, expected %h", p, {high, low}, expected));
  endtask

  function automatic void send_either(int p, int bank, int row, int column);
    if (random32() % 2 == 0) send_read(p, bank, row, column);
    else void'(send_write(p, bank, row, column));
  endfunction

  task automatic sweep_round(int p, int round);
    int base;
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    int pool[$];
    int reclaim[OP_QUEUE_DEPTH];

    base = 8 * (round % 8);
    begin_case(p, $sformatf("sweep_%0d", round));
    reg_read(park_address(p), parks_before);
    sweep_setup(p, base, round);
    bank_mode_all(p, sweep_near_mask(base));

    // Every bound from just outside, then one corner from inside, which parks
    for (int k = 0; k < TRACKED_OPS; k++) begin
      operation x;
      int row_first;
      int row_last;
      int col_first;
      int col_last;
      x = op_of(p, sweep_near[p][k]);
      row_first = int'(x.row_first);
      row_last = int'(x.row_last);
      col_first = int'(x.col_first);
      col_last = int'(x.col_last);
      send_either(p, x.bank, row_first - 1, random_range(col_first, col_last));
      send_either(p, x.bank, row_last + 1, random_range(col_first, col_last));
      send_either(p, x.bank, random_range(row_first, row_last), col_first - 1);
      send_either(p, x.bank, random_range(row_first, row_last), col_last + 1);
    end
    for (int k = 0; k < TRACKED_OPS; k++) begin
      operation x;
      x = op_of(p, sweep_near[p][k]);
      // A beat-1 READ parked until the retire is left to the review cases
      if (round % 2 == 0 || (x.result_beat(make_address(x.bank, x.row_last, x.col_last)) == 1 &&
                             x.writes(make_address(x.bank, x.row_last, x.col_last)))) begin
        send_read(p, x.bank, x.row_first, x.col_first);
      end else begin
        send_read(p, x.bank, x.row_last, x.col_last);
      end
    end
    wait_sent(p);
    wait_matched(p);
    wait_cycles(4);

    // Waiters released with no DRAM credit left in some rounds. The credits stay out until every
    // operation has retired, so that each of the 24 slots is ready and must still wait.
    if (round % 3 == 1) begin
      int received;
      dram_hold[p] = 1;
      for (int i = 0; i < DRAM_CREDITS; i++) send_read(p, (base + 40) % BANKS, i, 0);
      while (dram_buffered[p] < DRAM_CREDITS) @(negedge clk);
      received = dram_received[p];
      release_engine(p);
      for (int k = 0; k < TRACKED_OPS; k++) wait_retired(p, sweep_near[p][k]);
      wait_cycles(10);
      if (dram_received[p] != received) bench_error($sformatf("pc %0d: %0d commands left with no DRAM credit", p, dram_received[p] - received));
      dram_hold[p] = 0;
    end else begin
      release_engine(p);
    end
    for (int k = 0; k < TRACKED_OPS; k++) wait_retired(p, sweep_near[p][k]);
    for (int k = 0; k < OP_QUEUE_DEPTH; k++) wait_retired(p, sweep_queued[p][k]);
    wait_outstanding(p);

    // Forwards from both beats of every entry
    for (int k = 0; k < TRACKED_OPS; k++) begin
      operation x;
      x = op_of(p, sweep_near[p][k]);
      send_read(p, x.bank, x.row_first, x.col_first);
      send_read(p, x.bank, x.row_first, x.col_first + 1);
    end
    wait_outstanding(p);

    // With no entry free, each new operation takes the entry that retired first
    foreach (scoreboard.channel[p].ops[i]) begin
      operation x;
      x = scoreboard.channel[p].ops[i];
      if (x.launched && x.retired && !x.gone) pool.push_back(i);
    end
    pool.sort() with (scoreboard.channel[p].ops[item].retire_cycle);
    for (int k = 0; k < OP_QUEUE_DEPTH; k++) begin
      int row;
      row = random_range(0, 16'hfff0);
      reclaim[k] = send_op(p, (base + 32 + k) % BANKS, row, row, 0, 1, RESULT_BOTH, 0, 0, 1);
    end
    for (int k = 0; k < OP_QUEUE_DEPTH; k++) begin
      wait_launched(p, reclaim[k]);
      if (pool.size() == TRACKED_OPS && op_of(p, reclaim[k]).entry != scoreboard.channel[p].ops[pool[k]].entry) begin
        bench_error($sformatf("pc %0d: new operation took entry %0d, the oldest DONE entry is %0d", p,
                              op_of(p, reclaim[k]).entry, scoreboard.channel[p].ops[pool[k]].entry));
      end
    end
    if (pool.size() != TRACKED_OPS) bench_error($sformatf("pc %0d: %0d DONE entries before the reclaims, expected a full table", p, pool.size()));

    // A WRITE just inside a bound closes the entry, one just outside leaves it forwarding
    for (int k = 0; k < TRACKED_OPS; k++) begin
      operation x;
      int row;
      int column;
      x = op_of(p, sweep_near[p][k]);
      if (x.gone) continue;
      row = random_range(int'(x.row_first), int'(x.row_last));
      column = random_range(int'(x.col_first), int'(x.col_last));
      case (random_range(0, 7))
        0: row = int'(x.row_first) - 1;
        1: row = int'(x.row_first);
        2: row = int'(x.row_last);
        3: row = int'(x.row_last) + 1;
        4: column = int'(x.col_first) - 1;
        5: column = int'(x.col_first);
        6: column = int'(x.col_last);
        default: column = int'(x.col_last) + 1;
      endcase
      void'(send_write(p, x.bank, row, column));
      send_read(p, x.bank, x.row_first, x.col_first);
    end
    for (int k = 0; k < OP_QUEUE_DEPTH; k++) wait_retired(p, reclaim[k]);
    wait_outstanding(p);

    // Exactly the inside probes parked
    reg_read(park_address(p), parks_after);
    if (parks_after - parks_before != 32'(TRACKED_OPS)) begin
      bench_error($sformatf("pc %0d: %0d commands parked in the sweep, expected %0d", p, parks_after - parks_before, TRACKED_OPS));
    end
    bank_mode_all(p, '0);
    end_case(p);
  endtask

  task automatic sweep_all(int first, int rounds);
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          for (int r = first; r < first + rounds; r++) sweep_round(pc, r);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
  endtask

  // Operations live on a third of the banks of every pseudo-channel when the core reset lands
  task automatic sweep_reset(int round);
    int base;
    base = (24 * round + 56) % BANKS;
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          sweep_setup(pc, base, 2 * round);
          bank_mode_all(pc, sweep_near_mask(base));
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
    core_reset();
    wait_ready();
    for (int p = 0; p < PCS; p++) bank_mode_all(p, '0);
  endtask

  // Tests
  // Sustained independent traffic, then forwards and retire-to-issue timing
  task automatic test_workload();
    localparam int WINDOW = 500;
    localparam int WINDOW_OPS = 4;
    localparam int WINDOW_READ_GAP = 40;
    int counts[PCS];
    int poisoned[PCS];
    int clean[PCS];
    int minimum;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    int forward_first;
    int issue_first;
    longint worst_forward;
    longint worst_issue;

    for (int p = 0; p < PCS; p++) set_dram(p, 12, 12, 0);

    // Good and failed operations on banks that the traffic leaves alone. Their results are read
    // in turn all through the full-load window.
    for (int p = 0; p < PCS; p++) begin
      for (int k = 0; k < WINDOW_OPS; k++) begin
        void'(send_op(p, 48 + k, 16 * p, 16 * p + 1, 8, 9, RESULT_BOTH, k % 2 == 1 ? 1 + (p + k) % 3 : 0, 0, 1));
      end
      poisoned[p] = poison_count(p);
      clean[p] = clean_count(p);
    end
    for (int p = 0; p < PCS; p++) begin
      for (int i = 0; i < WINDOW + 200; i++) begin
        if (i >= 3 * WINDOW_READ_GAP && i % WINDOW_READ_GAP == 0) begin
          send_read(p, 48 + (i / WINDOW_READ_GAP) % WINDOW_OPS, 16 * p, 8 + (i / (WINDOW_OPS * WINDOW_READ_GAP)) % 2);
        end
        if (random32() % 2 == 0) send_read(p, random_range(0, 47), random_range(0, 65535), random_range(0, 63));
        else void'(send_write(p, random_range(0, 47), random_range(0, 65535), random_range(0, 63)));
      end
    end

    // Full-load window, then an idle window of the same length
    wait_cycles(80);
    for (int p = 0; p < PCS; p++) counts[p] = accepted[p];
    load_start = $realtime;
    wait_cycles(WINDOW);
    load_end = $realtime;
    minimum = 100;
    for (int p = 0; p < PCS; p++) begin
      int rate;
      rate = (accepted[p] - counts[p]) * 100 / WINDOW;
      if (rate < minimum) minimum = rate;
    end
    wait_all_quiet();
    idle_start = $realtime;
    wait_cycles(WINDOW);
    idle_end = $realtime;
    $display("FIGURE intake_rate_pct %0d", minimum);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (minimum < 100) bench_error($sformatf("intake rate %0d commands per 100 cycles, below 100", minimum));
    for (int p = 0; p < PCS; p++) begin
      if (poison_count(p) - poisoned[p] < 4 || clean_count(p) - clean[p] < 4) begin
        bench_error($sformatf("pc %0d: %0d poisoned and %0d clean forwards under load, expected 4 or more of each", p,
                              poison_count(p) - poisoned[p], clean_count(p) - clean[p]));
      end
    end

    // From here on any operation may fail
    for (int p = 0; p < PCS; p++) engine_fail_percent[p] = 8'd25;

    // Uncontended forwards and parked waiters
    forward_first = scoreboard.forward_latency.size();
    issue_first = scoreboard.retire_issue.size();
    for (int p = 0; p < PCS; p++) set_dram(p, 6, 6, 0);
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          workload_forwards(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
    wait_all_quiet();

    worst_forward = 0;
    for (int i = forward_first; i < scoreboard.forward_latency.size(); i++) begin
      if (scoreboard.forward_latency[i] > worst_forward) worst_forward = scoreboard.forward_latency[i];
    end
    worst_issue = 0;
    for (int i = issue_first; i < scoreboard.retire_issue.size(); i++) begin
      if (scoreboard.retire_issue[i] > worst_issue) worst_issue = scoreboard.retire_issue[i];
      if (scoreboard.retire_issue[i] != RETIRE_ISSUE_CYCLES) begin
        bench_error($sformatf("waiter left %0d cycles after its retire, the design's figure is %0d", scoreboard.retire_issue[i], RETIRE_ISSUE_CYCLES));
      end
    end
    if (scoreboard.forward_latency.size() - forward_first < 2 * PCS) bench_error("too few forwards measured");
    if (scoreboard.retire_issue.size() - issue_first < PCS) bench_error("too few waiters timed");
    $display("FIGURE forward_latency_cycles %0d", worst_forward);
    $display("FIGURE retire_issue_cycles %0d", worst_issue);
    if (worst_forward > FORWARD_LATENCY_LIMIT) bench_error($sformatf("forwarded read took %0d cycles", worst_forward));

    // Operations mixed with traffic
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          random_mix(pc, 150, 4);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);

    // Every bank, entry and window bound
    wait_all_quiet();
    sweep_all(0, 8);
  endtask

  task automatic workload_forwards(int p);
    int x;
    int y;
    int row;
    row = 16 * p;
    x = send_op(p, 62, row, row + 3, 4, 7);
    wait_retired(p, x);
    wait_cycles(10);
    send_read(p, 62, row, 4);
    wait_outstanding(p);
    wait_cycles(5);
    send_read(p, 62, row, 5);
    wait_outstanding(p);

    // One parked READ and one parked WRITE, each timed from its retire
    y = send_op(p, 61, row, row + 1, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    send_read(p, 61, row + 1, 2);
    wait_sent(p);
    wait_cycles(15);
    release_engine(p);
    wait_retired(p, y);
    wait_outstanding(p);
    y = send_op(p, 61, row + 4, row + 5, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    void'(send_write(p, 61, row + 5, 3));
    wait_sent(p);
    wait_cycles(15);
    release_engine(p);
    wait_retired(p, y);
    wait_outstanding(p);
  endtask

  // Forwards by their poison bit, counted by the scoreboard
  function automatic int poison_count(int p);
    return scoreboard.channel[p].poisoned_forwards;
  endfunction

  function automatic int clean_count(int p);
    return scoreboard.channel[p].forwards - scoreboard.channel[p].poisoned_forwards;
  endfunction

  task automatic expect_forwards(int p, int poisoned_before, int clean_before, int poisoned, int clean);
    if (poison_count(p) - poisoned_before != poisoned || clean_count(p) - clean_before != clean) begin
      bench_error($sformatf("pc %0d: %0d poisoned and %0d clean forwards, expected %0d and %0d", p,
                            poison_count(p) - poisoned_before, clean_count(p) - clean_before, poisoned, clean));
    end
  endtask

  // Poison on forwarded reads, on every pseudo-channel, then with forwarding turned off and on
  task automatic test_poison();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          poison_channel(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
    poison_forward_enable();
  endtask

  task automatic poison_channel(int p);
    int good;
    int bad;
    int held;
    int last;
    int fill[TRACKED_OPS - 1];
    int poisoned;
    int clean;
    int forwards;

    // Both beats of a good and a failed operation
    begin_case(p, "poison_forward");
    good = send_op(p, 20, 4, 5, 8, 9);
    bad = send_op(p, 21, 4, 5, 8, 9, RESULT_BOTH, 1 + p % 3);
    wait_retired(p, good);
    wait_retired(p, bad);
    poisoned = poison_count(p);
    clean = clean_count(p);
    send_read(p, 20, 4, 8);
    send_read(p, 21, 4, 8);
    send_read(p, 21, 4, 9);
    send_read(p, 20, 4, 9);
    wait_outstanding(p);
    expect_forwards(p, poisoned, clean, 2, 2);
    end_case(p);

    // Forwards of both kinds between DRAM returns, so that the return FIFO holds both
    begin_case(p, "poison_mixed");
    set_dram(p, 3, 3, 0);
    poisoned = poison_count(p);
    clean = clean_count(p);
    for (int i = 0; i < 12; i++) begin
      send_read(p, 5, 100 + i, i);
      send_read(p, 21, 4, 8 + i % 2);
      send_read(p, 20, 4, 9 - i % 2);
      if (i % 3 == 0) send_read(p, 5, 200 + i, i);
    end
    wait_outstanding(p);
    expect_forwards(p, poisoned, clean, 12, 12);
    set_dram(p, 6, 6, 0);
    end_case(p);

    // READs parked on a held operation leave as forwards from the retire that releases them
    begin_case(p, "poison_waiter");
    for (int status = 0; status < 2; status++) begin
      held = send_op(p, 22, 4 + 2 * status, 5 + 2 * status, 8, 9, RESULT_BOTH, status == 1 ? 1 + (p + 1) % 3 : 0, 1, 1);
      wait_holding(p);
      poisoned = poison_count(p);
      clean = clean_count(p);
      send_read(p, 22, 4 + 2 * status, 8);
      send_read(p, 22, 4 + 2 * status, 9);
      wait_sent(p);
      wait_cycles(10);
      release_engine(p);
      wait_retired(p, held);
      wait_outstanding(p);
      expect_forwards(p, poisoned, clean, 2 * status, 2 - 2 * status);
    end
    end_case(p);

    // A WRITE closes the failed entry, which is then freed. Its results come from the DRAM core.
    begin_case(p, "poison_freed");
    forwards = scoreboard.channel[p].forwards;
    void'(send_write(p, 21, 4, 8));
    wait_outstanding(p);
    wait_cycles(4);
    send_read(p, 21, 4, 8);
    send_read(p, 21, 4, 9);
    wait_outstanding(p);
    if (scoreboard.channel[p].forwards != forwards) bench_error($sformatf("pc %0d: READ of a closed failed entry was forwarded", p));
    end_case(p);

    // A failed entry with queued forwards is kept from a reclaim. Once they have left, the entry is
    // reclaimed for a good operation, which forwards clean, and the failed results come from the
    // DRAM core.
    begin_case(p, "poison_reclaimed");
    bad = send_op(p, 23, 4, 5, 8, 9, RESULT_BOTH, 1 + (p + 2) % 3);
    wait_retired(p, bad);
    for (int k = 0; k < TRACKED_OPS - 1; k++) fill[k] = send_op(p, 30 + k, 4, 5, 8, 9, RESULT_BOTH, 0, 0, 1);
    for (int k = 0; k < TRACKED_OPS - 1; k++) wait_retired(p, fill[k]);
    set_dram(p, 25, 25, 0);
    poisoned = poison_count(p);
    clean = clean_count(p);
    claim_op_port(p);
    for (int i = 0; i < 32; i++) send_read(p, 5, 300 + i, 0);
    wait_cycles(30);
    send_read(p, 23, 4, 8);
    send_read(p, 23, 4, 9);
    wait_matched(p);
    last = send_op(p, 54, 4, 5, 8, 9, RESULT_BOTH, 0, 0, 0);
    wait_allocated(p, last);
    release_op_port();
    wait_retired(p, last);
    wait_outstanding(p);
    expect_forwards(p, poisoned, clean, 2, 0);
    if (op_of(p, last).entry == op_of(p, bad).entry) begin
      bench_error($sformatf("pc %0d: entry %0d was reclaimed while its forwards waited", p, op_of(p, bad).entry));
    end
    set_dram(p, 6, 6, 0);
    last = send_op(p, 55, 4, 5, 8, 9, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, last);
    if (op_of(p, last).entry != op_of(p, bad).entry) begin
      bench_error($sformatf("pc %0d: new operation took entry %0d, the failed DONE entry is %0d", p, op_of(p, last).entry, op_of(p, bad).entry));
    end
    poisoned = poison_count(p);
    clean = clean_count(p);
    send_read(p, 23, 4, 8);
    send_read(p, 23, 4, 9);
    send_read(p, 55, 4, 8);
    send_read(p, 55, 4, 9);
    wait_outstanding(p);
    expect_forwards(p, poisoned, clean, 0, 2);
    end_case(p);
  endtask

  // CONTROL.forward_enable at 0 sends a READ of a failed result to the DRAM core, which returns its
  // own spare bits. Set again, the same READ is forwarded with poison.
  task automatic poison_forward_enable();
    int bad[PCS];
    int poisoned[PCS];
    int clean[PCS];
    for (int p = 0; p < PCS; p++) bad[p] = send_op(p, 24, 4, 5, 8, 9, RESULT_BOTH, 1 + p % 3, 0, 1);
    for (int p = 0; p < PCS; p++) wait_retired(p, bad[p]);
    for (int enable = 0; enable < 2; enable++) begin
      reg_write(16'h0004, 32'(enable));
      wait_cycles(2 * CONTROL_SETTLE);
      for (int p = 0; p < PCS; p++) begin
        begin_case(p, $sformatf("poison_forward_enable_%0d", enable));
        poisoned[p] = poison_count(p);
        clean[p] = clean_count(p);
        send_read(p, 24, 4, 8);
        send_read(p, 24, 4, 9);
      end
      for (int p = 0; p < PCS; p++) begin
        wait_outstanding(p);
        expect_forwards(p, poisoned[p], clean[p], 2 * enable, 0);
        end_case(p);
      end
    end
  endtask

  // A core reset lands in traffic with failed entries DONE. The first operations after it take
  // those entries again, and READs parked on them are forwarded as soon as they retire. Each round
  // starts from an empty table, so that the failed operations hold the lowest entries.
  task automatic test_poison_reset();
    int bad[PCS][4];
    int bad_entry[PCS][4];
    int good[PCS];
    int later[PCS];
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        core_reset();
        wait_ready();
      end
      for (int p = 0; p < PCS; p++) begin
        for (int k = 0; k < 4; k++) bad[p][k] = send_op(p, 25 + k, 4, 5, 8, 9, RESULT_BOTH, 1 + (p + k) % 3, 0, 1);
      end
      for (int p = 0; p < PCS; p++) begin
        for (int k = 0; k < 4; k++) begin
          wait_retired(p, bad[p][k]);
          bad_entry[p][k] = op_of(p, bad[p][k]).entry;
        end
        begin_case(p, $sformatf("poison_reset_%0d", round));
      end

      // Forwards from the failed entries in the traffic
      for (int p = 0; p < PCS; p++) begin
        automatic int pc = p;
        engine_fail_percent[pc] = 8'd30;
        set_dram(pc, 4, 20, 20);
        for (int k = 0; k < 4; k++) send_read(pc, 25 + k, 4, 8 + k % 2);
        running++;
        fork
          begin
            random_mix(pc, 60, 2, 30);
            running--;
          end
        join_none
        for (int k = 0; k < 4; k++) send_read(pc, 25 + k, 4, 9 - k % 2);
      end
      wait_cycles(30 + 20 * round);
      traffic_stop = 1;
      while (running > 0) @(negedge clk);
      traffic_stop = 0;
      for (int p = 0; p < PCS; p++) engine_fail_percent[p] = '0;

      // The new operations cover the failed ones' windows and retire at once
      fork
        core_reset();
        begin
          @(negedge clk);
          while (rst_n) @(negedge clk);
          @(negedge clk);
          for (int p = 0; p < PCS; p++) begin
            good[p] = send_op(p, 25, 4, 5, 8, 9, RESULT_BOTH, 0, 0, 0);
            later[p] = send_op(p, 26, 4, 5, 8, 9, RESULT_BOTH, 1 + p % 3, 0, 0);
            send_read(p, 27, 4, 8);
            send_read(p, 25, 4, 8, 1);
            send_read(p, 25, 4, 9, 1);
            send_read(p, 26, 4, 9, 2);
            send_read(p, 28, 4, 9);
          end
        end
      join
      for (int p = 0; p < PCS; p++) set_dram(p, 6, 6, 0);
      wait_all_quiet();
      for (int p = 0; p < PCS; p++) begin
        scoreboard.quiet_check(p);
        if (op_of(p, good[p]).entry != bad_entry[p][0] || op_of(p, later[p]).entry != bad_entry[p][1]) begin
          bench_error($sformatf("pc %0d: operations after the reset took entries %0d and %0d, the failed ones had %0d and %0d", p,
                                op_of(p, good[p]).entry, op_of(p, later[p]).entry, bad_entry[p][0], bad_entry[p][1]));
        end
        expect_forwards(p, 0, 0, 1, 2);
        end_case(p);
      end
    end
  endtask

  // Parking on PENDING and ACTIVE entries, forwards, closes and one-beat results
  task automatic test_park_forward();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          park_forward_channel(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
  endtask

  task automatic park_forward_channel(int p);
    int x;
    int y;
    int z;
    int w;

    // Commands that passed the match stage before the operation see the old data
    send_read(p, 5, 100, 8);
    void'(send_write(p, 5, 100, 9));
    send_read(p, 5, 100, 9);
    send_read(p, 5, 101, 8);
    wait_sent(p);
    wait_matched(p);

    // PENDING: the LAUNCH has no DRAM credit
    dram_hold[p] = 1;
    for (int i = 0; i < DRAM_CREDITS; i++) send_read(p, 20, i, 0);
    while (dram_buffered[p] < DRAM_CREDITS) @(negedge clk);
    x = send_op(p, 5, 100, 103, 8, 11, RESULT_BOTH, 0, 1, 2);
    wait_allocated(p, x);
    send_read(p, 5, 100, 8);
    send_read(p, 5, 101, 9);
    wait_sent(p);
    wait_cycles(12);
    if (op_of(p, x).launched) bench_error($sformatf("pc %0d: LAUNCH left with no DRAM credit", p));
    dram_hold[p] = 0;

    // ACTIVE
    wait_holding(p);
    send_read(p, 5, 100, 9);
    send_read(p, 5, 103, 11);
    wait_sent(p);
    wait_cycles(10);
    release_engine(p);
    wait_retired(p, x);
    wait_outstanding(p);

    // DONE: both beats forward, other addresses go to the DRAM core
    send_read(p, 5, 100, 8);
    send_read(p, 5, 100, 9);
    send_read(p, 5, 102, 10);
    send_read(p, 5, 100, 8);
    wait_outstanding(p);

    // A WRITE closes the window
    void'(send_write(p, 5, 103, 11));
    send_read(p, 5, 100, 8);
    send_read(p, 5, 100, 9);
    wait_outstanding(p);

    // One-beat result: beat 1 comes from the DRAM core with its old data
    y = send_op(p, 6, 200, 201, 4, 7, RESULT_BEAT0, 0, 0, 2);
    wait_retired(p, y);
    send_read(p, 6, 200, 4);
    send_read(p, 6, 200, 5);
    wait_outstanding(p);

    // No result at all
    w = send_op(p, 6, 300, 300, 0, 1, RESULT_NONE, 0, 0, 1);
    wait_retired(p, w);
    send_read(p, 6, 300, 0);
    send_read(p, 6, 300, 1);
    wait_outstanding(p);

    // WRITE then READ of one address parked on one operation
    z = send_op(p, 7, 300, 300, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    void'(send_write(p, 7, 300, 0));
    send_read(p, 7, 300, 0);
    send_read(p, 7, 300, 1);
    void'(send_write(p, 7, 300, 2));
    send_read(p, 7, 300, 2);
    wait_sent(p);
    wait_cycles(8);
    release_engine(p);
    wait_retired(p, z);
    wait_outstanding(p);

    // Forwards from one result bank while the engine writes the same bank of another entry
    begin_case(p, "result_bank_write_buffer");
    x = send_op(p, 8, 40, 40, 2, 3, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, x);
    for (int offset = 0; offset < 12; offset++) begin
      int beat;
      beat = offset % 2;
      y = send_op(p, 9, offset, offset, 0, 1, RESULT_BOTH, 0, 1, 0);
      wait_holding(p);
      for (int i = 0; i < 14; i++) send_read(p, 8, 40, 2 + beat);
      wait_cycles(offset / 2);
      engine_release[p] = 1;
      @(negedge clk);
      engine_release[p] = 0;
      wait_retired(p, y);
      wait_outstanding(p);
      send_read(p, 9, offset, 0);
      send_read(p, 9, offset, 1);
      wait_outstanding(p);
    end
    end_case(p);

    write_buffer_same_slot(p);
    double_forward(p);
  endtask

  // Older WRITEs of one operation leave one per cycle after its retire, so the wait-queue write
  // buffer does not drain. Meanwhile a WRITE parks in slot 0 and leaves from the buffer, and a second
  // WRITE parks in slot 0 again and leaves while both buffer beats hold that slot. The DRAM core must
  // get the second WRITE's data. The parity of the older WRITEs moves the first into either beat.
  task automatic write_buffer_same_slot(int p);
    begin_case(p, "write_buffer_same_slot");
    for (int round = 0; round < 8; round++) begin
      int first;
      int older;
      int third;
      int fourth;
      int row;
      int count;
      int delay;

      row = 50 + 4 * round;
      count = 19 + round % 2;
      delay = 2 + round / 2;
      first = send_op(p, 43, row, row, 0, 1, RESULT_BOTH, 0, 1, 0);
      older = send_op(p, 44, row, row, 0, 31, RESULT_NONE, 0, 1, 0);
      third = send_op(p, 45, row, row, 0, 3, RESULT_NONE, 0, 0, 2);
      fourth = send_op(p, 46, row, row, 0, 3, RESULT_NONE, 0, 0, 2);
      wait_launched(p, fourth);
      wait_holding(p);

      // Slot 0 waits for the first operation, slots 1 to count for the older WRITEs' operation
      send_read(p, 43, row, 1);
      for (int i = 0; i < count; i++) void'(send_write(p, 44, row, i));
      wait_sent(p);
      wait_matched(p);
      wait_cycles(6);
      release_engine(p);
      wait_holding(p);
      wait_cycles(6);

      // The third and fourth operations retire a few cycles apart while the older WRITEs leave. The
      // free slot is only chosen again while a command is in resolve, so a READ to another bank goes
      // just ahead of each WRITE to move the choice to slot 0.
      engine_release[p] = 1;
      @(negedge clk);
      engine_release[p] = 0;
      wait_cycles(delay);
      send_read(p, 42, row, 0);
      void'(send_write(p, 45, row, 2));
      wait_cycles(6);
      send_read(p, 42, row + 1, 0);
      void'(send_write(p, 46, row, 2));
      wait_retired(p, fourth);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // Waiters forward while the resolve stage forwards a stream of READs, so two tokens reach the
  // forward queue in many cycles, with its write pointer at every position in turn
  task automatic double_forward(int p);
    begin_case(p, "double_forward");
    for (int round = 0; round < 8; round++) begin
      int source;
      int held;

      source = send_op(p, 47, round, round, 0, 1, RESULT_BOTH, 0, 0, 1);
      held = send_op(p, 48, round, round, 0, 1, RESULT_BOTH, 0, 1, 0);
      wait_retired(p, source);
      wait_holding(p);
      for (int i = 0; i < 10; i++) send_read(p, 48, round, i % 2);
      for (int i = 0; i < round; i++) send_read(p, 47, round, i % 2);
      wait_sent(p);
      wait_outstanding_except(p, 10);
      for (int i = 0; i < 20; i++) send_read(p, 47, round, i % 2);
      wait_cycles(3);
      engine_release[p] = 1;
      @(negedge clk);
      engine_release[p] = 0;
      wait_retired(p, held);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // Bank-mode fences
  task automatic test_fence();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          fence_channel(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
  endtask

  task automatic fence_channel(int p);
    int x;
    int x2;
    int y;
    int v;
    int u;
    int bank;
    bank = 30 + (p % 2) * 20;

    // Host-mode fence with older commands still inside the partition
    dram_hold[p] = 1;
    for (int i = 0; i < 6; i++) void'(send_write(p, bank, i, 0));
    for (int i = 0; i < 4; i++) send_read(p, bank, i, 1);
    wait_sent(p);
    wait_cycles(4);
    x = send_op(p, bank, 50, 51, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_allocated(p, x);
    send_read(p, bank, 60, 0);
    send_read(p, bank, 50, 0);
    void'(send_write(p, bank, 61, 1));
    send_read(p, bank + 1, 0, 0);
    wait_cycles(30);
    if (op_of(p, x).launched) bench_error($sformatf("pc %0d: LAUNCH sent before older commands to its bank left", p));
    bank_mode_expect(p, bank, 0);
    dram_hold[p] = 0;
    wait_holding(p);
    wait_cycles(10);
    bank_mode_expect(p, bank, 1);

    // Near-bank mode: a second operation needs no fence
    x2 = send_op(p, bank, 70, 70, 0, 1, RESULT_BOTH, 0, 0, 2);
    wait_allocated(p, x2);
    send_read(p, bank, 80, 0);
    void'(send_write(p, bank, 81, 0));
    send_read(p, bank, 70, 0);
    wait_cycles(20);
    release_engine(p);
    wait_retired(p, x2);
    wait_outstanding(p);
    wait_cycles(20);
    bank_mode_expect(p, bank, 0);

    // An operation allocated while commands to its bank wait in the intake (host mode)
    begin_case(p, "intake_order_fence");
    dram_hold[p] = 1;
    for (int i = 0; i < DRAM_CREDITS; i++) send_read(p, 20, i, 3);
    while (dram_buffered[p] < DRAM_CREDITS) @(negedge clk);
    for (int i = 0; i < 3; i++) send_read(p, bank + 2, 0, i);
    for (int i = 0; i < 3; i++) void'(send_write(p, bank + 2, 1, i));
    wait_sent(p);
    y = send_op(p, bank + 2, 0, 1, 0, 7, RESULT_BOTH, 0, 0, 1);
    wait_cycles(30);
    dram_hold[p] = 0;
    wait_retired(p, y);
    wait_outstanding(p);

    end_case(p);

    // The same in near-bank mode
    begin_case(p, "intake_order_near");
    v = send_op(p, bank + 3, 40, 40, 0, 1, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    dram_hold[p] = 1;
    for (int i = 0; i < DRAM_CREDITS; i++) send_read(p, 21, i, 3);
    while (dram_buffered[p] < DRAM_CREDITS) @(negedge clk);
    for (int i = 0; i < 3; i++) send_read(p, bank + 3, 0, i);
    for (int i = 0; i < 3; i++) void'(send_write(p, bank + 3, 0, i + 4));
    wait_sent(p);
    u = send_op(p, bank + 3, 0, 0, 0, 7, RESULT_BOTH, 0, 0, 1);
    wait_cycles(30);
    dram_hold[p] = 0;
    wait_cycles(10);
    release_engine(p);
    wait_retired(p, u);
    wait_outstanding(p);
    send_read(p, bank + 3, 0, 0);
    send_read(p, bank + 3, 0, 1);
    send_read(p, bank + 3, 0, 2);
    wait_outstanding(p);
    end_case(p);
    wait_cycles(20);
    bank_mode_expect(p, bank, 0);
    bank_mode_expect(p, bank + 3, 0);
    launch_other_bank(p);
    launch_positions(p);
  endtask

  // Filler operations until the next operation sent takes the given launch-queue position. Operations
  // take the positions in turn from the last reset.
  task automatic launch_pad(int p, int position);
    int filler;
    filler = -1;
    while (ops_sent[p] % 4 != (position + 4) % 4) filler = send_op(p, 59, 500 + ops_sent[p], 500 + ops_sent[p], 0, 0, RESULT_NONE, 0, 0, 0);
    if (filler >= 0) wait_launched(p, filler);
  endtask

  // At each launch-queue position: an operation left PENDING with no DRAM credit must launch once a
  // credit is back, although younger commands have parked on it, and an operation must wait for
  // the older commands to its bank that are parked on another operation
  task automatic launch_positions(int p);
    begin_case(p, "launch_positions");
    for (int position = 0; position < 4; position++) begin
      int keeper;
      int pending;
      int holder;
      int waiting;
      int row;

      // The held operation keeps bank 56 in near-bank mode, so the next one has no fence
      row = 100 * position;
      keeper = send_op(p, 56, row + 50, row + 50, 0, 1, RESULT_BOTH, 0, 1, 1);
      wait_holding(p);
      launch_pad(p, position);
      dram_hold[p] = 1;
      for (int i = 0; i < DRAM_CREDITS; i++) send_read(p, 57, row + i, 0);
      while (dram_buffered[p] < DRAM_CREDITS) @(negedge clk);
      pending = send_op(p, 56, row, row, 0, 15, RESULT_BOTH, 0, 0, 1);
      wait_allocated(p, pending);
      for (int i = 0; i < 10; i++) begin
        if (i % 3 == 0) void'(send_write(p, 56, row, 2 + i));
        else send_read(p, 56, row, 2 + i);
      end
      wait_sent(p);
      wait_cycles(10);
      if (op_of(p, pending).launched) bench_error($sformatf("pc %0d: LAUNCH left with no DRAM credit", p));
      dram_hold[p] = 0;
      wait_launched(p, pending);
      release_engine(p);
      wait_retired(p, pending);
      wait_outstanding(p);

      // The waiting operation follows the holder into the next position
      launch_pad(p, position - 1);
      holder = send_op(p, 58, row, row, 0, 7, RESULT_BOTH, 0, 1, 1);
      wait_holding(p);
      for (int i = 0; i < 4; i++) send_read(p, 58, row, 2 + i);
      wait_sent(p);
      wait_matched(p);
      wait_cycles(4);
      waiting = send_op(p, 58, row + 5, row + 5, 0, 1, RESULT_BOTH, 0, 0, 1);
      wait_allocated(p, waiting);
      wait_cycles(40);
      if (op_of(p, waiting).launched) bench_error($sformatf("pc %0d: LAUNCH at position %0d left before older commands to its bank", p, position));
      release_engine(p);
      wait_retired(p, waiting);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // An operation allocated while READs to another bank park must launch without waiting for them
  task automatic launch_other_bank(int p);
    int a;
    int b;
    begin_case(p, "launch_other_bank");
    for (int offset = 0; offset < 6; offset++) begin
      a = send_op(p, 1, 10, 10, 0, 3, RESULT_BOTH, 0, 1, 1);
      wait_holding(p);
      for (int i = 0; i < offset; i++) send_read(p, 1, 10, i % 4);
      b = send_op(p, 2, 10, 10, 0, 1, RESULT_BOTH, 0, 0, 1);
      for (int i = offset; i < 12; i++) send_read(p, 1, 10, i % 4);
      wait_allocated(p, b);
      wait_cycles(60);
      if (!op_of(p, b).launched) bench_error($sformatf("pc %0d: LAUNCH waited for READs parked on another bank", p));
      release_engine(p);
      wait_retired(p, b);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // Wait queue, forward queue, operation queue and credits run out
  task automatic test_exhaustion();
    fork
      exhaust_wait_queue(0);
      exhaust_forward_queue(1);
      exhaust_operations(2);
      exhaust_credits(3);
      exhaust_wait_queue(4);
      exhaust_forward_queue(5);
      random_stress(6);
      random_stress(7);
    join

    // Every slot of every wait queue
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          for (int round = 0; round < 6; round++) slot_round(pc, round);
          for (int count = 7; count < TRACKED_OPS; count += 8) order_reuse(pc, count, count / 8);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
  endtask

  // Each slot holds a waiter of its own entry, parked in slot order. The waiters become ready with no
  // DRAM credit left and must wait for one. The WRITEs among them then close their own entries and
  // no other, so that exactly the entries with a parked READ forward afterwards. A round makes the
  // slots whose number has bit (round / 2) set WRITEs, and odd rounds invert that choice and pass a
  // command to another bank between the parks.
  task automatic slot_round(int p, int round);
    int ops[TRACKED_OPS];
    int base;
    int other;
    int row;
    int received;
    bit is_write;

    begin_case(p, $sformatf("slot_round_%0d", round));
    base = (24 * round) % BANKS;
    other = (base + 32) % BANKS;
    row = 1000 + 16 * round;
    for (int k = 0; k < TRACKED_OPS; k++) ops[k] = send_op(p, (base + k) % BANKS, row, row + 1, 0, 3, RESULT_BOTH, 0, k == 0, 1);
    for (int k = 0; k < TRACKED_OPS; k++) wait_launched(p, ops[k]);

    // Waiters at addresses other than the results, after a READ to another bank that renews the
    // choice of free slot
    send_read(p, other, 2100, 0);
    for (int k = 0; k < TRACKED_OPS; k++) begin
      is_write = (((k >> (round / 2)) & 1) == 1) != (round % 2 == 1);
      if (is_write) void'(send_write(p, (base + k) % BANKS, row + 1, 3));
      else send_read(p, (base + k) % BANKS, row + 1, 2);
      if (round % 2 == 1) send_read(p, other, random_range(0, 999), 0);
    end
    wait_sent(p);
    wait_matched(p);
    wait_cycles(4);

    // Released with no DRAM credit
    dram_hold[p] = 1;
    for (int i = 0; i < DRAM_CREDITS; i++) send_read(p, other, 2000 + i, 1);
    while (dram_buffered[p] < DRAM_CREDITS) @(negedge clk);
    received = dram_received[p];
    release_engine(p);
    for (int k = 0; k < TRACKED_OPS; k++) wait_retired(p, ops[k]);
    wait_cycles(10);
    if (dram_received[p] != received) bench_error($sformatf("pc %0d: %0d waiters left with no DRAM credit", p, dram_received[p] - received));
    dram_hold[p] = 0;
    wait_outstanding(p);

    // Results of the closed entries come from the DRAM core, the others are forwarded
    for (int k = 0; k < TRACKED_OPS; k++) send_read(p, (base + k) % BANKS, row, k % 2);
    wait_outstanding(p);
    end_case(p);
  endtask

  // Slot count ends up holding the oldest waiter of an operation X, with younger waiters of X in
  // slots 0 to count - 1, which also depend on a held operation Z. When the oldest leaves, its slot is
  // the only free one and a new waiter of X and Z parks there. Every order bit that pointed at the
  // slot must have been cleared, or the new waiter and the older ones wait for each other.
  task automatic order_reuse(int p, int count, int round);
    int y;
    int x;
    int z;
    int row;

    begin_case(p, $sformatf("order_reuse_%0d", count));
    row = 3000 + 8 * round;
    y = send_op(p, 60, row, row, 0, 23, RESULT_BOTH, 0, 1, 1);
    x = send_op(p, 61, row, row + 1, 0, 23, RESULT_BOTH, 0, 1, 1);
    z = send_op(p, 61, row + 1, row + 1, 0, 23, RESULT_BOTH, 0, 1, 1);
    wait_launched(p, z);
    wait_holding(p);

    // Slots 0 to count - 1 wait for Y, slot count for X alone. Each group of waiters follows a READ
    // to another bank, which renews the choice of free slot.
    send_read(p, 62, row, 1);
    for (int i = 0; i < count; i++) send_read(p, 60, row, i);
    send_read(p, 61, row, 5);
    wait_sent(p);
    wait_matched(p);
    wait_cycles(4);
    release_engine(p);
    wait_holding(p);
    wait_cycles(count + 10);

    // Younger waiters of X and Z take slots 0 to count - 1
    send_read(p, 62, row, 2);
    for (int i = 0; i < count; i++) send_read(p, 61, row + 1, i);
    wait_sent(p);
    wait_matched(p);
    wait_cycles(4);

    // X retires and its oldest waiter leaves, then a new one takes its slot
    release_engine(p);
    wait_holding(p);
    wait_cycles(10);
    send_read(p, 62, row, 0);
    send_read(p, 61, row + 1, count);
    wait_sent(p);
    wait_cycles(8);
    release_engine(p);
    wait_retired(p, z);
    wait_outstanding(p);
    end_case(p);
  endtask

  task automatic exhaust_wait_queue(int p);
    int x;
    x = send_op(p, 5, 0, 3, 0, 15, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    flow_watch[p] = 1;
    for (int i = 0; i < TRACKED_OPS + 2 * INTAKE_DEPTH + 8; i++) begin
      if (i % 3 == 0) void'(send_write(p, 5, i % 4, 2 + i % 14));
      else send_read(p, 5, i % 4, i % 16);
    end
    wait_cycles(100);
    flow_watch[p] = 0;
    if (starve_max[p] < 20) bench_error($sformatf("pc %0d: intake kept accepting with the wait queue full", p));
    if (host_queue[p].size() == 0) bench_error($sformatf("pc %0d: all commands entered with the wait queue full", p));
    starve_max[p] = 0;
    release_engine(p);
    wait_retired(p, x);
    wait_outstanding(p);
  endtask

  task automatic exhaust_forward_queue(int p);
    int x;
    set_dram(p, 24, 24, 0);
    x = send_op(p, 8, 10, 10, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, x);
    wait_cycles(5);

    // Forwards behind a train of DRAM returns, with independent WRITEs
    flow_watch[p] = 1;
    for (int i = 0; i < 48; i++) begin
      case (i % 4)
        0: send_read(p, 9, i, 0);
        1: send_read(p, 8, 10, i % 2);
        2: void'(send_write(p, 11, i, 1));
        default: send_read(p, 9, i, 2);
      endcase
    end
    wait_sent(p);
    if (starve_max[p] > 12) bench_error($sformatf("pc %0d: intake stalled %0d cycles while the forward queue had room", p, starve_max[p]));
    starve_max[p] = 0;
    wait_outstanding(p);

    // Fill the forward queue outright
    for (int i = 0; i < 24; i++) send_read(p, 9, 100 + i, 0);
    for (int i = 0; i < 2 * FORWARD_QUEUE_DEPTH + 4; i++) send_read(p, 8, 10, i % 2);
    for (int i = 0; i < 8; i++) void'(send_write(p, 12, i, 0));
    wait_outstanding(p);
    flow_watch[p] = 0;
    starve_max[p] = 0;
    set_dram(p, 6, 6, 0);
  endtask

  task automatic exhaust_operations(int p);
    localparam int COUNT = TRACKED_OPS + OP_QUEUE_DEPTH + 2;
    op_ready_dropped[p] = 0;
    for (int i = 0; i < COUNT; i++) begin
      void'(send_op(p, 10 + i % 40, 2 * i, 2 * i, 0, 1, RESULT_BOTH, 0, 1, 1));
    end
    while (op_queue.size() > 0 && !op_ready_dropped[p]) @(negedge clk);
    wait_cycles(200);
    if (!op_ready_dropped[p]) bench_error($sformatf("pc %0d: op_ready never dropped with the range table full", p));
    if (scoreboard.allocations(p) > TRACKED_OPS) bench_error($sformatf("pc %0d: %0d operations allocated into %0d entries", p, scoreboard.allocations(p), TRACKED_OPS));
    send_read(p, 10, 0, 0);
    send_read(p, 11, 2, 1);
    release_all(p);
    if (live_allocated_max[p] != TRACKED_OPS) bench_error($sformatf("pc %0d: at most %0d operations live, expected a full table", p, live_allocated_max[p]));
    wait_outstanding(p);
  endtask

  task automatic exhaust_credits(int p);
    dram_hold[p] = 1;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) send_read(p, 3, i, 0);
      else void'(send_write(p, 3, i, 1));
    end
    wait_cycles(60);
    if (dram_received[p] != DRAM_CREDITS) bench_error($sformatf("pc %0d: DRAM core got %0d commands with no credit back", p, dram_received[p]));
    if (host_credits[p] != 0) bench_error($sformatf("pc %0d: host still has %0d credits", p, host_credits[p]));
    dram_hold[p] = 0;
    wait_outstanding(p);
    set_dram(p, 2, 30, 50);
    for (int i = 0; i < 150; i++) begin
      if (i % 3 == 0) void'(send_write(p, 4, i % 8, i % 5));
      else send_read(p, 4, i % 8, i % 5);
    end
    wait_outstanding(p);
    set_dram(p, 6, 6, 0);
  endtask

  task automatic random_stress(int p);
    set_dram(p, 3, 25, 30);
    random_mix(p, 250, 8);
    wait_outstanding(p);
    set_dram(p, 6, 6, 0);
  endtask

  // Reclaim of DONE entries
  task automatic test_reclaim();
    fork
      reclaim_channel(0);
      reclaim_channel(5);
      random_stress(2);
    join

    // Alone on the operation port, so that the new operation lands while the tokens wait
    forward_reclaim_channel(3);
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      if (pc == 3) continue;
      running++;
      fork
        begin
          forward_reclaim_tokens(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);

    // One pseudo-channel at a time, so that each operation reaches the match stage when planned
    for (int p = 0; p < PCS; p++) reclaim_park_race(p);
  endtask

  task automatic reclaim_channel(int p);
    int first[TRACKED_OPS];
    int oldest;
    int n;
    int victim;
    longint best;

    // Fill the table with DONE entries
    for (int i = 0; i < TRACKED_OPS; i++) begin
      first[i] = send_op(p, 50 + i % 4, 100 + 2 * i, 100 + 2 * i, 0, 1, RESULT_BOTH, 0, 0, 1);
      wait_retired(p, first[i]);
    end
    wait_cycles(10);

    // The entry that retired first is taken
    n = send_op(p, 60, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_launched(p, n);
    if (op_of(p, n).entry != op_of(p, first[0]).entry) begin
      bench_error($sformatf("pc %0d: new operation took entry %0d, the oldest DONE entry is %0d", p, op_of(p, n).entry, op_of(p, first[0]).entry));
    end
    wait_retired(p, n);
    send_read(p, 50, 100, 0);
    send_read(p, 50, 100, 1);
    wait_outstanding(p);

    // A READ to the next victim between match and resolve
    for (int offset = -3; offset <= 5; offset++) begin
      victim = offset + 4;
      if (offset < 0) begin
        send_read(p, 50 + victim % 4, 100 + 2 * victim, 0);
        wait_cycles(-offset);
        n = send_op(p, 61, 4 * victim, 4 * victim, 0, 1, RESULT_BOTH, 0, 0, 1);
      end else begin
        n = send_op(p, 61, 4 * victim, 4 * victim, 0, 1, RESULT_BOTH, 0, 0, 1);
        wait_cycles(offset);
        send_read(p, 50 + victim % 4, 100 + 2 * victim, 0);
      end
      wait_retired(p, n);
      wait_outstanding(p);
    end

    // A queued forward keeps its entry from being reclaimed
    set_dram(p, 25, 25, 0);
    victim = 10;
    for (int i = 0; i < 32; i++) send_read(p, 21, i, 0);
    wait_cycles(30);
    send_read(p, 50 + victim % 4, 100 + 2 * victim, 0);
    send_read(p, 50 + victim % 4, 100 + 2 * victim, 1);
    wait_matched(p);
    n = send_op(p, 50 + victim % 4, 100 + 2 * victim, 100 + 2 * victim, 0, 1, RESULT_BOTH, 0, 0, 0);
    wait_retired(p, n);
    wait_outstanding(p);
    set_dram(p, 6, 6, 0);
    send_read(p, 50 + victim % 4, 100 + 2 * victim, 0);
    wait_outstanding(p);
  endtask

  // Forward tokens wait behind a train of DRAM returns. The entry that retired first, which the next
  // reclaim would take, has tokens queued while a new operation is allocated and writes its result.
  task automatic forward_reclaim_channel(int p);
    int first[TRACKED_OPS];
    int n;
    int latency_first;
    longint worst;

    for (int i = 0; i < TRACKED_OPS; i++) first[i] = send_op(p, 40 + i, 200 + 2 * i, 200 + 2 * i, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, first[TRACKED_OPS - 1]);
    wait_cycles(10);

    begin_case(p, "forward_behind_return");
    set_dram(p, 25, 25, 0);
    latency_first = scoreboard.forward_latency.size();
    for (int i = 0; i < 30; i++) send_read(p, 21, i, 0);
    send_read(p, 41, 202, 0);
    send_read(p, 41, 202, 1);
    wait_outstanding(p);
    worst = 0;
    for (int i = latency_first; i < scoreboard.forward_latency.size(); i++) begin
      if (scoreboard.forward_latency[i] > worst) worst = scoreboard.forward_latency[i];
    end
    if (scoreboard.forward_latency.size() - latency_first != 2) bench_error($sformatf("pc %0d: %0d forwards behind the DRAM returns, expected 2", p, scoreboard.forward_latency.size() - latency_first));
    if (worst <= 9) bench_error($sformatf("pc %0d: forward took %0d cycles, so it never waited behind a DRAM return", p, worst));
    end_case(p);

    // The oldest DONE entry with four tokens queued must not be reclaimed
    begin_case(p, "forward_reclaim");
    forward_reclaim(p, 4, 30);
    end_case(p);

    // A READ of the entry that the next reclaim takes, with the new operation on the same window
    begin_case(p, "reclaim_in_flight");
    for (int offset = -3; offset <= 6; offset++) begin
      operation oldest;
      oldest = null;
      foreach (scoreboard.channel[p].ops[i]) begin
        operation x;
        x = scoreboard.channel[p].ops[i];
        if (x.retired && !x.gone && (oldest == null || x.retire_cycle < oldest.retire_cycle)) oldest = x;
      end
      if (offset < 0) begin
        send_read(p, oldest.bank, oldest.row_first, oldest.col_first);
        wait_cycles(-offset);
        n = send_op(p, oldest.bank, oldest.row_first, oldest.row_last, oldest.col_first, oldest.col_last, RESULT_BOTH, 0, 0, 1);
      end else begin
        n = send_op(p, oldest.bank, oldest.row_first, oldest.row_last, oldest.col_first, oldest.col_last, RESULT_BOTH, 0, 0, 1);
        while (op_of(p, n) == null) @(negedge clk);
        wait_cycles(offset);
        send_read(p, oldest.bank, oldest.row_first, oldest.col_first);
      end
      wait_retired(p, n);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // The DONE entry that retired first, or with skip, the one after
  function automatic operation oldest_done(int p, int skip = 0);
    operation done[$];
    foreach (scoreboard.channel[p].ops[i]) begin
      if (scoreboard.channel[p].ops[i].retired && !scoreboard.channel[p].ops[i].gone) done.push_back(scoreboard.channel[p].ops[i]);
    end
    done.sort() with (item.retire_cycle);
    return skip < done.size() ? done[skip] : null;
  endfunction

  // Tokens of the oldest DONE entry wait behind a train of DRAM returns while a new operation is
  // allocated, so the entry must not be reclaimed. The operation is sent once the last of these
  // READs is sampled, so that it is allocated after they have left the match register and long
  // before the returns free the port.
  task automatic forward_reclaim(int p, int tokens, int bank);
    operation victim;
    int index;
    int n;
    bit waiting;
    claim_op_port(p);
    victim = oldest_done(p);
    set_dram(p, 25, 25, 0);
    index = scoreboard.channel[p].commands.size() + 30;
    for (int i = 0; i < 30; i++) send_read(p, 21, 40 + i, 0);
    for (int i = 0; i < tokens; i++) send_read(p, victim.bank, victim.row_first, victim.col_first + i % 2);
    while (scoreboard.channel[p].commands.size() < index + tokens) @(negedge clk);
    wait_cycles(3);
    n = send_op(p, bank, ops_sent[p], ops_sent[p], 0, 1, RESULT_BOTH, 0, 0, 0);
    wait_allocated(p, n);
    release_op_port();
    waiting = 0;
    for (int i = 0; i < tokens; i++) if (!scoreboard.channel[p].commands[index + i].returned) waiting = 1;
    if (waiting) begin
      wait_launched(p, n);
      if (op_of(p, n).entry == victim.entry) begin
        bench_error($sformatf("pc %0d: entry %0d reclaimed while %0d forward tokens of it waited", p, victim.entry, tokens));
      end
    end else begin
      bench_error($sformatf("pc %0d: %0d forward tokens returned before the allocation, the case did not race", p, tokens));
    end
    wait_retired(p, n);
    wait_outstanding(p);
    set_dram(p, 6, 6, 0);
  endtask

  // One to three tokens, which a return port taken by DRAM data must hold back as well
  task automatic forward_reclaim_tokens(int p);
    int first[TRACKED_OPS];
    for (int i = 0; i < TRACKED_OPS; i++) first[i] = send_op(p, 40 + i, 400 + 2 * i, 400 + 2 * i, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, first[TRACKED_OPS - 1]);
    wait_cycles(10);
    begin_case(p, "forward_reclaim_tokens");
    for (int tokens = 1; tokens <= 3; tokens++) forward_reclaim(p, tokens, 31);
    end_case(p);
  endtask

  // A READ hits the DONE entry that the next reclaim would take and a held operation on the same
  // window, so it parks on both. Were that entry reclaimed while the READ is in the match register,
  // the READ would wait on the new operation, whose LAUNCH waits for the READ.
  task automatic reclaim_park_race(int p);
    begin_case(p, "reclaim_park_race");
    for (int offset = -4; offset <= 2; offset++) begin
      operation next;
      int q;
      int n;

      // The held operation takes the entry that retired first
      next = oldest_done(p, 1);
      q = send_op(p, next.bank, next.row_first, next.row_last, next.col_first, next.col_last, RESULT_NONE, 0, 1, 1);
      wait_holding(p);
      if (offset < 0) begin
        send_read(p, next.bank, next.row_last, next.col_last);
        wait_cycles(-offset);
        n = send_op(p, next.bank, next.row_first, next.row_last, next.col_first, next.col_last, RESULT_BOTH, 0, 0, 1);
      end else begin
        n = send_op(p, next.bank, next.row_first, next.row_last, next.col_first, next.col_last, RESULT_BOTH, 0, 0, 1);
        wait_cycles(offset);
        send_read(p, next.bank, next.row_last, next.col_last);
      end
      wait_allocated(p, n);
      wait_cycles(20);
      release_engine(p);
      wait_retired(p, n);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // Tracking errors, failed retires, reserved opcodes
  task automatic test_errors();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          errors_channel(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
  endtask

  task automatic inject(int p, bit result, bit retire, int entry, int beat, int status);
    while (engine_busy[p]) @(negedge clk);
    inject_result[p] = result;
    inject_retire[p] = retire;
    inject_entry[p] = 6'(entry);
    inject_beat[p] = 1'(beat);
    inject_status[p] = 2'(status);
    @(negedge clk);
    inject_result[p] = 0;
    inject_retire[p] = 0;
    @(negedge clk);
  endtask

  task automatic errors_channel(int p);
    int x;
    int y;
    int z;

    // Results and retires for FREE entries
    inject(p, 1, 0, 5, 0, 0);
    inject(p, 0, 1, 9, 0, 1);
    inject(p, 1, 0, 31, 1, 0);
    inject(p, 0, 1, 31, 0, 0);

    // ... and for a DONE entry, which keeps its own result
    x = send_op(p, 15, 10, 10, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, x);
    inject(p, 1, 0, op_of(p, x).entry, 0, 0);
    inject(p, 0, 1, op_of(p, x).entry, 0, 0);
    send_read(p, 15, 10, 0);
    send_read(p, 15, 10, 1);
    wait_outstanding(p);

    // Failed retires still release their waiters
    y = send_op(p, 16, 20, 21, 0, 3, RESULT_BOTH, 1 + p % 3, 1, 1);
    wait_holding(p);
    send_read(p, 16, 21, 2);
    send_read(p, 16, 20, 0);
    void'(send_write(p, 16, 20, 3));
    wait_sent(p);
    wait_cycles(6);
    release_engine(p);
    wait_retired(p, y);
    z = send_op(p, 17, 1, 1, 0, 1, RESULT_BEAT0, 3, 0, 1);
    wait_retired(p, z);
    send_read(p, 17, 1, 0);
    wait_outstanding(p);

    // Two and three tracking errors in one cycle, one pulse each
    begin_case(p, "tracking_errors_same_cycle");
    inject(p, 1, 1, 7, 0, 0);
    inject(p, 1, 1, 63, 1, 2);
    for (int offset = 0; offset < 6; offset++) begin
      send_raw(p, 4'h6, 3, 4, 4);
      wait_cycles(offset);
      inject(p, 1, 1, 24 + offset, offset % 2, 1);
    end
    wait_outstanding(p);
    end_case(p);

    // Reserved opcodes are dropped
    send_raw(p, 4'h0, 3, 3, 3);
    send_raw(p, 4'h3, 3, 3, 3);
    send_raw(p, OPCODE_LAUNCH, 3, 3, 3);
    send_read(p, 3, 3, 3);
    send_raw(p, 4'hf, 3, 3, 3);
    void'(send_write(p, 3, 3, 3));
    send_read(p, 3, 3, 3);
    wait_outstanding(p);

    // Enough reserved opcodes to carry into the second byte of the counter
    for (int i = 0; i < 260; i++) send_raw(p, 4'(5 + i % 3), i % BANKS, i, i % 64);
    wait_sent(p);
    tracking_burst(p);
  endtask

  // Results and retires for entries that are not ACTIVE in every cycle of a burst, and reserved
  // opcodes inside it. One pulse goes out per cycle, and when more than eight errors wait the excess
  // is not counted. By the burst's end more than eight have waited, so eight pulses follow the burst's
  // last cycle and the counter grows by exactly the burst's length plus seven. The reserved opcodes
  // start and end well inside the burst, so their pipeline does not change that number.
  task automatic tracking_burst(int p);
    localparam int BURST = 44;
    localparam int RESERVED = 24;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int expected_before;
    int index;
    int added;
    int grown;
    longint burst_end;

    begin_case(p, "tracking_burst");
    wait_outstanding(p);
    while (engine_busy[p]) @(negedge clk);
    wait_cycles(20);
    reg_read(park_address(p) + 8, count_before);
    expected_before = scoreboard.channel[p].tracking_expected;
    index = scoreboard.channel[p].commands.size();
    inject_result[p] = 1;
    inject_retire[p] = 1;
    for (int i = 0; i < BURST; i++) begin
      inject_entry[p] = 6'(TRACKED_OPS + i % (64 - TRACKED_OPS));
      inject_beat[p] = 1'(i);
      inject_status[p] = 2'(1 + i % 3);
      if (i == 6) for (int k = 0; k < RESERVED; k++) send_raw(p, 4'(9 + k % 7), k, k, k);
      @(negedge clk);
    end
    inject_result[p] = 0;
    inject_retire[p] = 0;
    burst_end = cycle;
    wait_sent(p);
    wait_cycles(30);
    if (scoreboard.channel[p].commands[index + RESERVED - 1].sample_cycle + 6 > burst_end) begin
      bench_error($sformatf("pc %0d: reserved opcodes of the tracking burst reached the port too late", p));
    end
    reg_read(park_address(p) + 8, count_after);
    added = scoreboard.channel[p].tracking_expected - expected_before;
    grown = int'(count_after - count_before);
    if (added != 2 * BURST + RESERVED) bench_error($sformatf("pc %0d: %0d tracking errors seen at the ports, %0d sent", p, added, 2 * BURST + RESERVED));
    if (grown != BURST + 7) begin
      bench_error($sformatf("pc %0d: TRACKING_ERROR_COUNT grew by %0d in a %0d-cycle burst of %0d errors, expected %0d",
                            p, grown, BURST, added, BURST + 7));
    end

    // The counter model takes what was dropped
    scoreboard.channel[p].tracking_expected += grown - added;
    end_case(p);
  endtask

  // Operation X (bank 5, columns 0..3) has retired with no waiters and Y (columns 3..5) runs. With the
  // DRAM credits held out, C1 to column 0 passes and waits in the pass-through queue, a READ of column 3
  // parks on X and Y, and C2 to column 0 parks behind that READ only because X now has a waiter. C1 must
  // still reach the DRAM core before C2. The credits come back after Y's retire, with one or two
  // pass-through commands ahead. In the other rounds one credit comes back at each cycle around C2's
  // park while Y still runs, so that the first pass-through command may leave in the park cycle.
  task automatic pass_queue_order(int p);
    begin_case(p, "pass_queue_order");
    for (int pair = 0; pair < 3; pair++) begin
      for (int round = 0; round < 18; round++) begin
        int x;
        int y;
        int row;
        int first;
        bit late;
        bit two_ahead;
        host_command older;
        host_command middle;
        host_command younger;
        row = 100 + 20 * pair + round;
        late = round < 2;
        two_ahead = round != 0;
        x = send_op(p, 5, row, row, 0, 3, RESULT_NONE, 0, 0, 1);
        wait_retired(p, x);
        y = send_op(p, 5, row, row, 3, 5, RESULT_NONE, 0, 1, 1);
        wait_holding(p);
        wait_outstanding(p);
        wait_cycles(4);

        dram_hold[p] = 1;
        first = scoreboard.channel[p].commands.size() + DRAM_CREDITS + int'(two_ahead);
        for (int i = 0; i < DRAM_CREDITS; i++) void'(send_write(p, 40, row, i));
        if (two_ahead) send_read(p, 41, row, 0);
        if (pair == 0) send_read(p, 5, row, 0);
        else void'(send_write(p, 5, row, 0));
        send_read(p, 5, row, 3);
        if (pair == 1) send_read(p, 5, row, 0);
        else void'(send_write(p, 5, row, 0));

        if (!late) begin
          wait_cycles(round + 2);
          dram_hold[p] = 0;
          @(negedge clk);
          dram_hold[p] = 1;
        end
        wait_sent(p);
        wait_cycles(20);
        release_engine(p);
        wait_retired(p, y);
        wait_cycles(10);
        dram_hold[p] = 0;
        wait_outstanding(p);

        older = scoreboard.channel[p].commands[first];
        middle = scoreboard.channel[p].commands[first + 1];
        younger = scoreboard.channel[p].commands[first + 2];
        if (!older.at_dram || !younger.at_dram || older.dram_cycle >= younger.dram_cycle) begin
          bench_error($sformatf("pc %0d: pass_queue_order pair %0d round %0d, C1 at DRAM cycle %0d, C2 at %0d",
                                p, pair, round, older.dram_cycle, younger.dram_cycle));
        end
        // Once Y has retired, the waiter goes ahead of the pass-through queue
        if (!middle.at_dram || middle.dram_cycle >= older.dram_cycle) begin
          bench_error($sformatf("pc %0d: pass_queue_order pair %0d round %0d, parked READ at DRAM cycle %0d, after the pass-through C1 at %0d",
                                p, pair, round, middle.dram_cycle, older.dram_cycle));
        end
        send_read(p, 5, row, 0);
        wait_outstanding(p);
      end
    end
    end_case(p);
  endtask

  // Second-review cases
  task automatic test_review_cases();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          review_channel(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);
    wait_all_quiet();
    review_reset_cases();

    // Known table state after the reset above
    table_full_back_to_back(4);
    fork
      free_park_race(0);
      free_park_race(1);
      free_park_race(6);
    join

    // The full table on every pseudo-channel, from empty tables again
    wait_all_quiet();
    core_reset();
    wait_ready();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          table_full_back_to_back(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);

    // Beats never written, in every entry, from empty tables again
    wait_all_quiet();
    core_reset();
    wait_ready();
    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          unwritten_beats(pc);
          running--;
        end
      join_none
    end
    while (running > 0) @(negedge clk);

    // Parked commands behind older pass-through commands to their address
    wait_all_quiet();
    fork
      pass_queue_order(1);
      pass_queue_order(4);
      pass_queue_order(6);
    join
  endtask

  task automatic review_channel(int p);
    int a;
    int b;
    int c;
    int x;
    int y;
    int z;
    int w;
    int first_issue;

    // Decision 1: a command sent once op_allocated is seen is younger
    a = send_op(p, 5, 0, 0, 0, 1, RESULT_BOTH, 0, 1, 1);
    b = send_op(p, 6, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1);
    void'(send_write(p, 5, 0, 0, a + 1));
    void'(send_write(p, 6, 0, 1, b + 1));
    wait_sent(p);
    wait_cycles(10);
    release_engine(p);
    wait_retired(p, b);
    send_read(p, 5, 0, 0);
    send_read(p, 6, 0, 1);
    send_read(p, 6, 0, 0);
    wait_outstanding(p);

    // Decision 2: a queued forward keeps its CLOSED entry from being freed
    x = send_op(p, 8, 10, 10, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, x);
    set_dram(p, 25, 25, 0);
    for (int i = 0; i < 30; i++) send_read(p, 21, i, 0);
    wait_cycles(30);
    send_read(p, 8, 10, 0);
    send_read(p, 8, 10, 1);
    void'(send_write(p, 8, 10, 1));
    wait_matched(p);
    c = send_op(p, 9, 3, 3, 0, 1, RESULT_BOTH, 0, 0, 0);
    wait_retired(p, c);
    wait_outstanding(p);
    set_dram(p, 6, 6, 0);

    // Decision 3: waiters drain while new WRITEs park, engine beats beside forwards
    w = send_op(p, 17, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, w);
    y = send_op(p, 10, 0, 0, 0, 7, RESULT_BOTH, 0, 1, 1);
    z = send_op(p, 11, 0, 0, 0, 7, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    for (int i = 2; i < 8; i++) void'(send_write(p, 10, 0, i));
    wait_sent(p);
    wait_cycles(4);
    engine_release[p] = 1;
    @(negedge clk);
    engine_release[p] = 0;
    for (int i = 2; i < 8; i++) void'(send_write(p, 11, 0, i));
    wait_retired(p, y);
    wait_holding(p);
    for (int i = 0; i < 8; i++) send_read(p, 17, 0, i % 2);
    release_engine(p);
    for (int i = 0; i < 8; i++) send_read(p, 17, 0, i % 2);
    wait_retired(p, z);
    for (int i = 0; i < 8; i++) begin
      send_read(p, 10, 0, i);
      send_read(p, 11, 0, i);
    end
    wait_outstanding(p);

    // Decision 4: a parked WRITE closes its entry before the next forward decision
    w = send_op(p, 12, 5, 5, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    void'(send_write(p, 12, 5, 2));
    wait_sent(p);
    wait_cycles(6);
    release_engine(p);
    wait_retired(p, w);
    send_read(p, 12, 5, 0);
    send_read(p, 12, 5, 1);
    wait_outstanding(p);

    // Decision 5: a newer operation on the bank stops forwards from older entries
    x = send_op(p, 13, 7, 7, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, x);
    y = send_op(p, 13, 9, 9, 0, 1, RESULT_BOTH, 0, 1, 1);
    wait_allocated(p, y);
    wait_cycles(2);
    send_read(p, 13, 7, 0);
    wait_outstanding(p);
    release_engine(p);
    wait_retired(p, y);
    z = send_op(p, 13, 7, 7, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_allocated(p, z);
    wait_cycles(2);
    send_read(p, 13, 7, 0);
    send_read(p, 13, 7, 1);
    wait_cycles(10);
    release_engine(p);
    wait_retired(p, z);
    wait_outstanding(p);
    send_read(p, 13, 7, 0);
    wait_outstanding(p);

    // R-3: beat 1 of a reused entry is not valid
    a = send_op(p, 14, 1, 1, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, a);
    void'(send_write(p, 14, 1, 0));
    wait_outstanding(p);
    wait_cycles(10);
    b = send_op(p, 15, 2, 2, 0, 1, RESULT_BEAT0, 0, 0, 1);
    wait_retired(p, b);
    send_read(p, 15, 2, 0);
    send_read(p, 15, 2, 1);
    wait_outstanding(p);

    // R-12: a parked WRITE and a parked READ each leave the cycle after the retire
    first_issue = scoreboard.retire_issue.size();
    c = send_op(p, 16, 3, 3, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    void'(send_write(p, 16, 3, 3));
    wait_sent(p);
    wait_cycles(15);
    release_engine(p);
    wait_retired(p, c);
    wait_outstanding(p);
    c = send_op(p, 16, 4, 4, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    send_read(p, 16, 4, 2);
    wait_sent(p);
    wait_cycles(15);
    release_engine(p);
    wait_retired(p, c);
    wait_outstanding(p);
    for (int i = first_issue; i < scoreboard.retire_issue.size(); i++) begin
      if (scoreboard.retire_issue[i] != RETIRE_ISSUE_CYCLES) begin
        bench_error($sformatf("pc %0d: parked command left %0d cycles after its retire", p, scoreboard.retire_issue[i]));
      end
    end

    op_allocated_order(p);
    matched_before_allocation(p);
    write_read_parked(p);
    parked_write_closes(p);
    newer_overlap_unforwardable(p);
    write_buffer_bypass(p);
    result_bank_collision(p);
  endtask

  // A command at the match stage in the edge of an allocation is older: it reaches the DRAM core before
  // the LAUNCH, a later one parks until the retire. The WRITE is swept across the allocation edge.
  task automatic matched_before_allocation(int p);
    longint older_delta;
    longint younger_delta;
    begin_case(p, "matched_before_allocation");
    older_delta = -1000;
    younger_delta = 1000;
    for (int offset = -6; offset < 4; offset++) begin
      int x;
      int index;
      int row;
      operation op;
      host_command write;
      longint delta;
      row = 40 + offset;
      if (offset < 0) begin
        void'(send_write(p, 24, row, 0));
        wait_cycles(-offset);
        x = send_op(p, 24, row, row, 0, 3, RESULT_BOTH, 0, 1, 1);
      end else begin
        x = send_op(p, 24, row, row, 0, 3, RESULT_BOTH, 0, 1, 1);
        while (op_of(p, x) == null) @(negedge clk);
        wait_cycles(offset);
        void'(send_write(p, 24, row, 0));
      end
      wait_sent(p);
      wait_cycles(2);
      index = scoreboard.channel[p].commands.size() - 1;
      wait_holding(p);
      wait_cycles(8);
      release_engine(p);
      wait_retired(p, x);
      wait_outstanding(p);
      op = op_of(p, x);
      write = scoreboard.channel[p].commands[index];
      delta = write.sample_cycle - op.dispatch_cycle;
      if (write.dram_cycle < op.launch_cycle) begin
        if (delta > older_delta) older_delta = delta;
      end else if (delta < younger_delta) begin
        younger_delta = delta;
      end
      send_read(p, 24, row, 0);
      wait_outstanding(p);
    end
    if (older_delta >= younger_delta) begin
      bench_error($sformatf("pc %0d: WRITE %0d cycles after the operation was older, one at %0d younger", p, older_delta, younger_delta));
    end
    if (older_delta == -1000 || younger_delta == 1000) begin
      bench_error($sformatf("pc %0d: matched_before_allocation sweep missed the allocation edge (%0d, %0d)", p, older_delta, younger_delta));
    end
    end_case(p);
  endtask

  // Operations leave op_allocated in order, and a READ sent on seeing it gets the result
  task automatic op_allocated_order(int p);
    int first;
    int second;
    begin_case(p, "op_allocated_order");
    first = send_op(p, 22, 1, 1, 0, 1, RESULT_BOTH, 0, 1, 1);
    second = send_op(p, 23, 1, 1, 0, 1, RESULT_BOTH, 0, 0, 1);
    send_read(p, 22, 1, 0, first + 1);
    send_read(p, 23, 1, 1, second + 1);
    wait_sent(p);
    wait_cycles(10);
    release_engine(p);
    wait_retired(p, second);
    wait_outstanding(p);
    end_case(p);
  endtask

  // WRITE and READ of one address parked on one operation, and the next operation on that window
  task automatic write_read_parked(int p);
    int x;
    int y;
    begin_case(p, "write_read_parked");
    x = send_op(p, 28, 3, 3, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    void'(send_write(p, 28, 3, 0));
    send_read(p, 28, 3, 0);
    void'(send_write(p, 28, 3, 1));
    send_read(p, 28, 3, 1);
    send_read(p, 28, 3, 0);
    wait_sent(p);
    wait_cycles(6);
    release_engine(p);
    y = send_op(p, 28, 3, 3, 0, 3, RESULT_BOTH, 0, 0, 1);
    send_read(p, 28, 3, 0);
    wait_retired(p, y);
    wait_outstanding(p);
    send_read(p, 28, 3, 0);
    send_read(p, 28, 3, 1);
    wait_outstanding(p);
    end_case(p);
  endtask

  // A parked WRITE closes its entry before the READ parked behind it decides
  task automatic parked_write_closes(int p);
    int x;
    begin_case(p, "parked_write_closes");
    x = send_op(p, 26, 5, 5, 0, 3, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    void'(send_write(p, 26, 5, 3));
    send_read(p, 26, 5, 0);
    send_read(p, 26, 5, 1);
    wait_sent(p);
    wait_cycles(6);
    release_engine(p);
    wait_retired(p, x);
    wait_outstanding(p);
    send_read(p, 26, 5, 0);
    wait_outstanding(p);
    end_case(p);
  endtask

  // A (row 10, columns 4..7) then B (row 10, columns 4..15) on one bank. B overwrites A's result
  // addresses, so once a WRITE has closed and freed B, a READ that hits A alone must not forward.
  task automatic newer_overlap_unforwardable(int p);
    int a;
    int b;
    begin_case(p, "newer_overlap_unforwardable");
    a = send_op(p, 27, 10, 10, 4, 7, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, a);
    b = send_op(p, 27, 10, 10, 4, 15, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, b);
    send_read(p, 27, 10, 4);
    send_read(p, 27, 10, 5);
    wait_outstanding(p);
    void'(send_write(p, 27, 10, 9));
    wait_outstanding(p);
    wait_cycles(4);
    send_read(p, 27, 10, 4);
    send_read(p, 27, 10, 5);
    send_read(p, 27, 10, 6);
    wait_outstanding(p);
    end_case(p);
  endtask

  // WRITEs park in a stream while the retire lands at each point of it, so waiters read the
  // wait-queue SRAM while new data waits in its write buffer, and some leave from the buffer
  task automatic write_buffer_bypass(int p);
    begin_case(p, "write_buffer_bypass");
    for (int offset = 0; offset < 10; offset++) begin
      int x;
      x = send_op(p, 29, offset, offset, 0, 15, RESULT_BOTH, 0, 1, 0);
      wait_holding(p);
      for (int i = 2; i < 12; i++) void'(send_write(p, 29, offset, i));
      wait_cycles(offset);
      engine_release[p] = 1;
      @(negedge clk);
      engine_release[p] = 0;
      wait_retired(p, x);
      wait_outstanding(p);
      for (int i = 0; i < 12; i++) send_read(p, 29, offset, i);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // Back-to-back forwards from both result beats while an engine writes two consecutive beats
  task automatic result_bank_collision(int p);
    int x;
    begin_case(p, "result_bank_collision");
    x = send_op(p, 31, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, x);
    for (int offset = 0; offset < 8; offset++) begin
      int y;
      y = send_op(p, 32, offset, offset, 0, 1, RESULT_BOTH, 0, 1, 0);
      wait_holding(p);
      for (int i = 0; i < 6; i++) send_read(p, 31, 0, 0);
      for (int i = 0; i < 6; i++) send_read(p, 31, 0, i % 2);
      wait_cycles(offset);
      engine_release[p] = 1;
      @(negedge clk);
      engine_release[p] = 0;
      wait_retired(p, y);
      send_read(p, 32, offset, 0);
      send_read(p, 32, offset, 1);
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // With 23 operations live, three more arrive on successive cycles. One takes the last entry and
  // two wait in the operation queue until entries can be reclaimed.
  task automatic table_full_back_to_back(int p);
    int last;
    begin_case(p, "table_full_back_to_back");
    for (int i = 0; i < TRACKED_OPS - 1; i++) void'(send_op(p, 33 + i % 3, 4 * i, 4 * i, 0, 1, RESULT_BOTH, 0, i == 0, 0));
    while (scoreboard.allocations(p) < TRACKED_OPS - 1) @(negedge clk);
    claim_op_port(p);
    for (int i = 0; i < 3; i++) last = send_op(p, 36, 8 * i, 8 * i, 0, 1, RESULT_BOTH, 0, 0, 0);
    send_read(p, 36, 0, 0);
    send_read(p, 36, 8, 1);
    void'(send_write(p, 36, 16, 0));
    wait_cycles(60);
    if (scoreboard.allocations(p) != TRACKED_OPS) begin
      bench_error($sformatf("pc %0d: %0d operations allocated with %0d live and one entry left", p, scoreboard.allocations(p), TRACKED_OPS - 1));
    end
    release_op_port();
    release_engine(p);
    wait_retired(p, last);
    wait_outstanding(p);
    send_read(p, 36, 16, 0);
    wait_outstanding(p);
    end_case(p);
  endtask

  // Every entry holds an operation that writes no result. Once they have retired, one more operation
  // reclaims an entry and writes both beats, which opens the beat registers' clock gate with each
  // beat. A READ of any other entry's result addresses must still go to the DRAM core. From an empty
  // table the first round fills every entry, and the second reclaims all of them, so that each entry
  // is read in at least one round. Every operation has a bank of its own, so that no allocation makes
  // another entry unforwardable.
  task automatic unwritten_beats(int p);
    int ops[TRACKED_OPS];
    int extra;
    int bank;
    begin_case(p, "unwritten_beats");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < TRACKED_OPS; i++) begin
        bank = 8 + 24 * round + i;
        ops[i] = send_op(p, bank, 4 * i, 4 * i, 0, 1, RESULT_NONE, 0, 0, 0);
      end
      for (int i = 0; i < TRACKED_OPS; i++) wait_retired(p, ops[i]);
      extra = send_op(p, 56 + round, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 0);
      wait_retired(p, extra);
      wait_outstanding(p);
      for (int i = 0; i < TRACKED_OPS; i++) begin
        bank = 8 + 24 * round + i;
        send_read(p, bank, 4 * i, 0);
        send_read(p, bank, 4 * i, 1);
      end
      wait_outstanding(p);
    end
    end_case(p);
  endtask

  // Operation A retires, B (same bank) is launched and held, a WRITE closes A and on the next cycle a
  // READ parks on A and B. The table is full, so an entry freed in that edge would go to C, and the
  // READ would then wait on C while C's LAUNCH waits on the READ.
  task automatic free_park_race(int p);
    int a;
    int b;
    int c;
    begin_case(p, "free_park_race");
    for (int i = 0; i < TRACKED_OPS - 2; i++) void'(send_op(p, 37 + i % 2, 2 * i, 2 * i, 0, 1, RESULT_BOTH, 0, 0, 0));
    a = send_op(p, 9, 10, 10, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_retired(p, a);
    wait_cycles(50);
    b = send_op(p, 9, 10, 10, 1, 1, RESULT_BOTH, 0, 1, 1);
    wait_holding(p);
    wait_cycles(4);
    void'(send_write(p, 9, 10, 0));
    send_read(p, 9, 10, 1);
    wait_sent(p);
    wait_cycles(6);
    c = send_op(p, 9, 12, 12, 0, 1, RESULT_BOTH, 0, 0, 1);
    wait_allocated(p, c);
    wait_cycles(6);
    release_engine(p);
    wait_retired(p, c);
    wait_outstanding(p);
    send_read(p, 9, 10, 0);
    send_read(p, 9, 10, 1);
    wait_outstanding(p);
    end_case(p);
  endtask

  task automatic review_reset_cases();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    int x;
    int received;

    // Decision 6: DRAM credits restart at DRAM_CREDITS after a core reset
    dram_hold[0] = 1;
    received = dram_received[0];
    for (int i = 0; i < 12; i++) send_read(0, 2, i, 0);
    wait_cycles(40);
    if (dram_received[0] - received != DRAM_CREDITS) bench_error($sformatf("DRAM core got %0d commands before any credit", dram_received[0] - received));

    // R-6: a core reset with reads and operations in flight
    for (int p = 1; p < PCS; p++) begin
      set_dram(p, 10, 20, 20);
      for (int i = 0; i < 20; i++) send_read(p, 4, i, 0);
      void'(send_op(p, 5, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 6));
      for (int i = 0; i < 10; i++) void'(send_write(p, 5, 0, i % 4));
    end
    wait_cycles(25);
    fork
      core_reset();
      begin
        // R-7: accesses presented in the first cycle after the reset
        @(negedge clk);
        while (rst_n) @(negedge clk);
        @(negedge clk);
        x = send_op(3, 7, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1);
        for (int p = 0; p < PCS; p++) send_read(p, 2, 100, 0);
        for (int p = 0; p < PCS; p++) void'(send_write(p, 7, 0, 0));
        while (!rst_n) axi_step();
        axi_read(16'h0000, value, response, completed, 0);
        if (!completed || response != RESP_OKAY || value != ID_VALUE) bench_error($sformatf("first AXI read after reset gave %h, response %0d", value, response));
      end
    join
    for (int i = 0; i < 12; i++) send_read(0, 2, 200 + i, 0);
    wait_cycles(40);
    if (dram_received[0] != DRAM_CREDITS) bench_error($sformatf("after reset, DRAM core got %0d commands before any credit", dram_received[0]));
    dram_hold[0] = 0;
    for (int p = 0; p < PCS; p++) set_dram(p, 6, 6, 0);
    wait_all_quiet();
    for (int p = 0; p < PCS; p++) send_read(p, 7, 0, 0);
    wait_all_quiet();
  endtask

  // Open AXI4-Lite transfers driven by hand, with the readies checked at every step
  task automatic axi_readies_expect(string phase, bit address, bit data, bit read);
    if ({axi_awready, axi_wready, axi_arready} != {address, data, read}) begin
      bench_error($sformatf("AXI readies (aw, w, ar) %b%b%b %s, expected %b%b%b", axi_awready, axi_wready, axi_arready,
                            phase, address, data, read));
    end
  endtask

  // Waits with bready and rready low until the response is valid, and three steps more. Called
  // just before the edge after the take or after the handshake of the response ahead, where the
  // response must be at least two edges away.
  task automatic axi_hold_response(bit write, string phase, bit address, bit data, bit edge_after = 1);
    int waited;
    waited = 0;
    while (!(write ? axi_bvalid : axi_rvalid)) begin
      axi_readies_expect(phase, address, data, 0);
      axi_step();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("AXI response never came %s", phase));
        return;
      end
    end
    if (edge_after && waited < 2) bench_error($sformatf("AXI response less than two edges after its take %s", phase));
    repeat (3) begin
      axi_readies_expect(phase, address, data, 0);
      if (!(write ? axi_bvalid : axi_rvalid)) bench_error($sformatf("AXI response valid fell without a handshake %s", phase));
      axi_step();
    end
    axi_readies_expect(phase, address, data, 0);
  endtask

  task automatic axi_answer(bit write, logic [1:0] expected_response, logic [31:0] expected_data);
    if (write) begin
      if (axi_bresp != expected_response) bench_error($sformatf("AXI write answered %0d, expected %0d", axi_bresp, expected_response));
      axi_bready = 1;
      axi_step();
      axi_bready = 0;
    end else begin
      if (axi_rresp != expected_response || axi_rdata != expected_data) begin
        bench_error($sformatf("AXI read answered %0d with %h, expected %0d with %h", axi_rresp, axi_rdata, expected_response, expected_data));
      end
      axi_rready = 1;
      axi_step();
      axi_rready = 0;
    end
  endtask

  // One transfer at a time: from the handshake to the last response handshake every ready is low,
  // except the one for the missing half of a write
  task automatic axi_open_readies();
    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    axi_bready = 0;
    axi_rready = 0;

    // Read alone
    axi_readies_expect("when idle", 1, 1, 1);
    axi_araddr = 16'h0000;
    axi_arvalid = 1;
    axi_step();
    axi_arvalid = 0;
    axi_hold_response(0, "during a read", 0, 0);
    axi_answer(0, RESP_OKAY, ID_VALUE);
    axi_readies_expect("after a read's response", 1, 1, 1);

    // Write alone
    axi_awaddr = 16'h0004;
    axi_wdata = 32'h1;
    axi_wstrb = 4'h1;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_step();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_hold_response(1, "during a write", 0, 0);
    axi_answer(1, RESP_OKAY, 0);
    axi_readies_expect("after a write's response", 1, 1, 1);

    // Write address, then data
    axi_awvalid = 1;
    axi_step();
    axi_awvalid = 0;
    repeat (3) begin
      axi_readies_expect("with the write address taken", 0, 1, 0);
      axi_step();
    end
    axi_wvalid = 1;
    axi_step();
    axi_wvalid = 0;
    axi_hold_response(1, "during a write taken in halves", 0, 0);
    axi_answer(1, RESP_OKAY, 0);
    axi_readies_expect("after a write's response", 1, 1, 1);

    // Write data, then address
    axi_wvalid = 1;
    axi_step();
    axi_wvalid = 0;
    repeat (3) begin
      axi_readies_expect("with the write data taken", 1, 0, 0);
      axi_step();
    end
    axi_awvalid = 1;
    axi_step();
    axi_awvalid = 0;
    axi_hold_response(1, "during a write taken in halves", 0, 0);
    axi_answer(1, RESP_OKAY, 0);
    axi_readies_expect("after a write's response", 1, 1, 1);

    // A read with the write address goes first, and the data half stays open
    axi_araddr = 16'h0008;
    axi_arvalid = 1;
    axi_awvalid = 1;
    axi_step();
    axi_arvalid = 0;
    axi_awvalid = 0;
    axi_hold_response(0, "during a read with the write address taken", 0, 1);
    axi_answer(0, RESP_OKAY, CONFIG_VALUE);
    repeat (2) begin
      axi_readies_expect("with the write address taken", 0, 1, 0);
      axi_step();
    end
    axi_wvalid = 1;
    axi_step();
    axi_wvalid = 0;
    axi_hold_response(1, "during the rest of the write", 0, 0);
    axi_answer(1, RESP_OKAY, 0);
    axi_readies_expect("after a write's response", 1, 1, 1);

    // The same with the data half taken at the next edge, and while the read's response waits
    for (int late = 0; late < 2; late++) begin
      axi_araddr = 16'h0000;
      axi_arvalid = 1;
      axi_awvalid = 1;
      axi_step();
      axi_arvalid = 0;
      axi_awvalid = 0;
      if (late) axi_hold_response(0, "during a read with the write address taken", 0, 1);
      axi_readies_expect("with the write address taken", 0, 1, 0);
      axi_wvalid = 1;
      axi_step();
      axi_wvalid = 0;
      if (!late) axi_hold_response(0, "during a read with a write completed behind it", 0, 0, 0);
      repeat (3) begin
        axi_readies_expect("during a read with a write completed behind it", 0, 0, 0);
        if (axi_bvalid) bench_error("AXI write answered before the response of the read taken ahead of it");
        axi_step();
      end
      axi_answer(0, RESP_OKAY, ID_VALUE);
      axi_hold_response(1, "during a write completed behind a read", 0, 0, 0);
      axi_answer(1, RESP_OKAY, 0);
      axi_readies_expect("after a write's response", 1, 1, 1);
    end

    // A read with a whole write to the same register is answered first, with the value from
    // before the write, and the write's response waits for the read's handshake
    scoreboard.control_written(0, cycle);
    axi_wdata = 32'h0;
    axi_araddr = 16'h0004;
    axi_arvalid = 1;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_step();
    axi_arvalid = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_hold_response(0, "during a read taken with a write", 0, 0);
    if (axi_bvalid) bench_error("AXI write answered before the response of the read taken with it");
    axi_answer(0, RESP_OKAY, 32'h1);
    axi_hold_response(1, "during a write taken with a read", 0, 0, 0);
    axi_answer(1, RESP_OKAY, 0);
    axi_readies_expect("after a write's response", 1, 1, 1);
    axi_busy = 0;
    reg_expect(16'h0004, 32'h0, 32'h1);
    reg_write(16'h0004, 32'h1, 4'h1);
  endtask

  // A write of 1 to CONTROL is left waiting for bready, a write of 0 is offered behind it, and an
  // AXI4-Lite reset comes before either response. The second write must not be taken, and what the
  // slave took must be performed.
  task automatic axi_second_write_reset();
    bit address_ready;
    bit data_ready;
    bit address_taken;
    bit data_taken;
    int waited;

    reg_write(16'h0004, 32'h0, 4'h1);
    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    scoreboard.control_written(1, cycle);
    axi_bready = 0;
    axi_awaddr = 16'h0004;
    axi_wdata = 32'h1;
    axi_wstrb = 4'h1;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_step();
    axi_awvalid = 0;
    axi_wvalid = 0;
    waited = 0;
    while (!axi_bvalid && waited <= AXI_TIMEOUT) begin
      axi_readies_expect("during a write", 0, 0, 0);
      axi_step();
      waited++;
    end
    if (!axi_bvalid) bench_error("AXI write to CONTROL got no response");

    // Second write, offered for four edges
    axi_wdata = 32'h0;
    axi_awvalid = 1;
    axi_wvalid = 1;
    address_taken = 0;
    data_taken = 0;
    repeat (4) begin
      address_ready = axi_awready;
      data_ready = axi_wready;
      axi_step();
      if (axi_awvalid && address_ready) begin
        address_taken = 1;
        axi_awvalid = 0;
      end
      if (axi_wvalid && data_ready) begin
        data_taken = 1;
        axi_wvalid = 0;
      end
    end
    if (address_taken || data_taken) bench_error("AXI slave took a second write while the first response was open");
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_rst_n = 0;
    repeat (AXI_RESET_CYCLES) axi_step();
    axi_rst_n = 1;
    axi_busy = 0;
    if (address_taken && data_taken) scoreboard.control_written(0, cycle);
    reg_expect(16'h0004, (address_taken && data_taken) ? 32'h0 : 32'h1, 32'h1);
    reg_write(16'h0004, 32'h1, 4'h1);
  endtask

  // A write to CONTROL taken at an edge with bready low, and an AXI4-Lite reset first sampled
  // delay edges later. The write must be performed.
  task automatic axi_take_then_reset(bit value, int delay);
    logic [31:0] control;
    reg_write(16'h0004, 32'(!value), 4'h1);
    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    scoreboard.control_written(value, cycle);
    axi_bready = 0;
    axi_awaddr = 16'h0004;
    axi_wdata = 32'(value);
    axi_wstrb = 4'h1;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_readies_expect("before a write", 1, 1, 1);
    axi_step();
    axi_awvalid = 0;
    axi_wvalid = 0;
    repeat (delay - 1) axi_step();
    axi_rst_n = 0;
    repeat (AXI_RESET_CYCLES) axi_step();
    axi_rst_n = 1;
    axi_busy = 0;
    reg_read(16'h0004, control);
    if (control[0] != value) begin
      bench_error($sformatf("CONTROL reads %0d after a write of %0d and an AXI reset %0d edges after its take", control[0], value, delay));
    end
  endtask

  // A read of CONTROL taken with the write address, and the write data taken gap edges later (0
  // for the same edge), or once the read's response is valid. Without a reset, the read returns
  // the value from before the write and is answered first. With an AXI4-Lite reset first sampled
  // at the edge after the write data's take, neither is answered. The write must be performed.
  task automatic axi_read_write_reset(bit value, int gap, bit reset);
    logic [31:0] control;
    int waited;
    reg_write(16'h0004, 32'(!value), 4'h1);
    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    scoreboard.control_written(value, cycle);
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 16'h0004;
    axi_araddr = 16'h0004;
    axi_wdata = 32'(value);
    axi_wstrb = 4'h1;
    axi_readies_expect("before a read with a write", 1, 1, 1);
    axi_arvalid = 1;
    axi_awvalid = 1;
    axi_wvalid = (gap == 0);
    axi_step();
    axi_arvalid = 0;
    axi_awvalid = 0;
    if (gap != 0) begin
      axi_wvalid = 0;
      if (gap == READ_AFTER_RESPONSE) begin
        waited = 0;
        while (!axi_rvalid && waited <= AXI_TIMEOUT) begin
          axi_step();
          waited++;
        end
      end else begin
        repeat (gap - 1) axi_step();
      end
      axi_readies_expect("with a read and the write address taken", 0, 1, 0);
      axi_wvalid = 1;
      axi_step();
    end
    axi_wvalid = 0;
    if (reset) begin
      axi_rst_n = 0;
      repeat (AXI_RESET_CYCLES) axi_step();
      axi_rst_n = 1;
    end else begin
      waited = 0;
      while (!axi_rvalid && !axi_bvalid && waited <= AXI_TIMEOUT) begin
        axi_step();
        waited++;
      end
      if (axi_bvalid) bench_error("AXI write answered before the read taken ahead of it");
      repeat (3) begin
        if (axi_bvalid) bench_error("AXI write answered before the read's handshake");
        axi_step();
      end
      axi_answer(0, RESP_OKAY, 32'(!value));
      waited = 0;
      while (!axi_bvalid && waited <= AXI_TIMEOUT) begin
        axi_step();
        waited++;
      end
      axi_answer(1, RESP_OKAY, 0);
    end
    axi_busy = 0;
    reg_read(16'h0004, control);
    if (control[0] != value) begin
      bench_error($sformatf("CONTROL reads %0d after a write of %0d whose data came %s after a read%s", control[0], value,
                            gap == READ_AFTER_RESPONSE ? "with its response open" : $sformatf("%0d edges", gap),
                            reset ? " and an AXI reset before either response" : ""));
    end
  endtask

  task automatic axi_reset_after_take();
    axi_second_write_reset();
    for (int delay = 1; delay <= 3; delay++) begin
      axi_take_then_reset(1, delay);
      axi_take_then_reset(0, delay);
    end
    foreach (READ_WRITE_GAPS[gap]) begin
      for (int reset = 1; reset >= 0; reset--) begin
        axi_read_write_reset(1, READ_WRITE_GAPS[gap], reset);
        axi_read_write_reset(0, READ_WRITE_GAPS[gap], reset);
      end
    end
    reg_write(16'h0004, 32'h1, 4'h1);
  endtask

  // A write and a read taken together, both cut off by a core reset with bready and rready low. The
  // write is answered only after the read's handshake.
  task automatic axi_cut_pair();
    int waited;
    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 16'h0004;
    axi_wdata = 32'h1;
    axi_wstrb = 4'h1;
    axi_araddr = 16'h0000;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_arvalid = 1;
    axi_step();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    fork
      core_reset();
    join_none
    waited = 0;
    while (!axi_rvalid && waited <= AXI_TIMEOUT) begin
      if (axi_bvalid) bench_error("AXI write cut by a core reset answered before the read taken with it");
      axi_step();
      waited++;
    end
    if (!axi_rvalid) bench_error("AXI read cut by a core reset got no response");
    repeat (4) begin
      if (axi_bvalid) bench_error("AXI write cut by a core reset answered before the read's handshake");
      axi_step();
    end
    if (!(axi_rresp == RESP_SLVERR && axi_rdata == 0) && !(axi_rresp == RESP_OKAY && axi_rdata == ID_VALUE)) begin
      bench_error($sformatf("AXI read cut by a core reset answered %0d with %h", axi_rresp, axi_rdata));
    end
    axi_rready = 1;
    axi_step();
    axi_rready = 0;
    waited = 0;
    while (!axi_bvalid && waited <= AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (!axi_bvalid) bench_error("AXI write cut by a core reset got no response");
    else if (axi_bresp != RESP_OKAY && axi_bresp != RESP_SLVERR) bench_error($sformatf("AXI write cut by a core reset answered %0d", axi_bresp));
    axi_bready = 1;
    axi_step();
    axi_bready = 0;
    axi_busy = 0;
    wait_ready();
    reg_expect(16'h0004, 32'h1, 32'h1);
  endtask

  // A read is taken with a write address of CONTROL and its response is held open. A core reset
  // then cuts the write, whose data half is taken after it. The write must not be performed, and
  // its SLVERR must wait for the read's handshake.
  task automatic axi_cut_behind_read();
    int waited;
    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 16'h0004;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h1;
    axi_araddr = 16'h0000;
    axi_arvalid = 1;
    axi_awvalid = 1;
    axi_step();
    axi_arvalid = 0;
    axi_awvalid = 0;
    waited = 0;
    while (!axi_rvalid && waited <= AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    core_reset();
    wait_ready();
    axi_step();
    axi_wvalid = 1;
    waited = 0;
    while (!axi_wready && waited <= AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    axi_step();
    axi_wvalid = 0;
    if (waited > AXI_TIMEOUT) bench_error("AXI data half of a write cut behind a read never taken");
    repeat (4) begin
      if (axi_bvalid) bench_error("AXI write cut behind an open read answered before the read's handshake");
      axi_readies_expect("during a read with a cut write behind it", 0, 0, 0);
      axi_step();
    end
    if (!axi_rvalid || axi_rresp != RESP_OKAY || axi_rdata != ID_VALUE) begin
      bench_error($sformatf("AXI read held across a core reset answered %0d with %h", axi_rresp, axi_rdata));
    end
    axi_rready = 1;
    axi_step();
    axi_rready = 0;
    waited = 0;
    while (!axi_bvalid && waited <= AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    if (!axi_bvalid || axi_bresp != RESP_SLVERR) bench_error($sformatf("AXI write cut behind an open read answered %0d", axi_bresp));
    axi_bready = 1;
    axi_step();
    axi_bready = 0;
    axi_busy = 0;
    reg_expect(16'h0004, 32'h1, 32'h1);
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    logic [15:0] unmapped[8];
    int x;

    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0004, 32'h1, 32'h1);
    reg_expect(16'h0008, CONFIG_VALUE);
    for (int p = 0; p < PCS; p++) begin
      for (int r = 0; r < 4; r++) reg_expect(park_address(p) + 16'(4 * r), 32'h0);
      reg_expect(16'h0200 + 16'(8 * p), 32'h0);
      reg_expect(16'h0204 + 16'(8 * p), 32'h0);
    end

    // Read-only registers ignore writes
    reg_write(16'h0000, 32'h1234_5678);
    reg_write(16'h0008, 32'hffff_ffff);
    reg_write(park_address(3), 32'h55);
    reg_write(park_address(6) + 16'h8, 32'h66);
    reg_write(16'h0200 + 16'(8 * 7) + 16'h4, 32'hffff_ffff);
    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0008, CONFIG_VALUE);
    reg_expect(park_address(3), 32'h0);
    reg_expect(park_address(6) + 16'h8, 32'h0);
    reg_expect(16'h0200 + 16'(8 * 7) + 16'h4, 32'h0);

    // CONTROL byte strobes
    reg_write(16'h0004, 32'h0, 4'hf);
    reg_expect(16'h0004, 32'h0, 32'h1);
    reg_write(16'h0004, 32'h1, 4'h0);
    reg_expect(16'h0004, 32'h0, 32'h1);
    reg_write(16'h0004, 32'hffff_ffff, 4'he);
    reg_expect(16'h0004, 32'h0, 32'h1);
    reg_write(16'h0004, 32'h1, 4'h1);
    reg_expect(16'h0004, 32'h1, 32'h1);

    // Unmapped addresses
    unmapped = '{16'h000c, 16'h0010, 16'h00fc, 16'h0180, 16'h01f0, 16'h0240, 16'h0300, 16'hfffc};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, response, completed);
      if (!completed || response != RESP_DECERR || value != 0) bench_error($sformatf("read of unmapped %h gave %h, response %0d", unmapped[i], value, response));
      reg_write(unmapped[i], 32'hffff_ffff, 4'hf, RESP_DECERR);
    end
    reg_expect(16'h0004, 32'h1, 32'h1);

    // forward_enable = 0 sends would-be forwards to the DRAM core
    for (int p = 0; p < PCS; p++) void'(send_op(p, 40 + p, 3, 3, 0, 1, RESULT_BOTH, 0, 0, 1));
    for (int p = 0; p < PCS; p++) wait_retired(p, 0);
    reg_write(16'h0004, 32'h0, 4'h1);
    wait_cycles(2 * CONTROL_SETTLE);
    for (int p = 0; p < PCS; p++) begin
      send_read(p, 40 + p, 3, 0);
      send_read(p, 40 + p, 3, 1);
    end
    wait_all_quiet();
    wait_cycles(CONTROL_SETTLE);
    reg_write(16'h0004, 32'h1, 4'h1);
    wait_cycles(2 * CONTROL_SETTLE);
    for (int p = 0; p < PCS; p++) begin
      send_read(p, 40 + p, 3, 0);
      send_read(p, 40 + p, 3, 1);
    end
    wait_all_quiet();

    // BANK_MODE for a high bank, and counters after traffic
    x = send_op(6, 44, 0, 0, 0, 1, RESULT_BOTH, 0, 1, 1);
    wait_holding(6);
    wait_cycles(10);
    reg_expect(16'h0200 + 16'(8 * 6) + 16'h4, 32'h1 << 12);
    reg_expect(16'h0200 + 16'(8 * 6), 32'h0);
    send_raw(6, 4'h9, 0, 0, 0);
    release_engine(6);
    wait_retired(6, x);
    for (int p = 0; p < PCS; p++) random_mix(p, 30, 1);
    wait_all_quiet();
    axi_open_readies();
  endtask

  // An AXI transfer with a reset landing at a given offset; reports what came back
  task automatic axi_cut(bit write, int offset_clk, bit core, output bit slverr);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint fall;
    longint answered;
    slverr = 0;
    fall = -1;
    answered = -1;
    axi_accepted_cycle = -1;
    fork
      begin
        if (write) axi_write(16'h0004, 32'h1, 4'hf, response, completed);
        else axi_read(16'h0000, value, response, completed);
        answered = cycle;
      end
      begin
        axi_step();
        repeat (offset_clk) @(negedge clk);
        fall = cycle + 1;
        if (core) core_reset();
        else axi_reset();
      end
    join
    if (core) begin
      // A transfer taken before the reset and still open a few cycles into it must end in SLVERR
      if (!completed) bench_error("AXI transfer cut by a core reset got no response");
      else if (response == RESP_SLVERR) slverr = 1;
      else if (response != RESP_OKAY || (!write && value != ID_VALUE)) bench_error($sformatf("AXI transfer cut by a core reset answered %0d with %h", response, value));
      else if (axi_accepted_cycle >= 0 && axi_accepted_cycle < fall && answered > fall + RESET_LAG) begin
        bench_error($sformatf("AXI transfer open across a core reset answered OKAY %0d cycles into the reset", answered - fall));
      end
    end else if (completed && (response != RESP_OKAY || (!write && value != ID_VALUE))) begin
      bench_error($sformatf("AXI transfer around an AXI reset answered %0d with %h", response, value));
    end
    wait_cycles(4);
  endtask

  // A core reset while every pseudo-channel holds all its operation credits. op_ready must be low
  // from the cycle after edge 0, so an operation offered in any cycle of the reset is never taken.
  task automatic reset_with_op_credits();
    int index[PCS];

    claim_op_port(0);
    wait_ready();
    @(negedge clk);
    if (op_ready != '1) bench_error($sformatf("op_ready %h before the reset, expected every credit held", op_ready));
    rst_n = 0;

    // One operation offered in every cycle of the reset, pseudo-channel 0 first
    for (int step = 0; step < RESET_CYCLES; step++) begin
      @(negedge clk);
      if (op_ready != '0) bench_error($sformatf("op_ready %h after edge %0d of a core reset", op_ready, step));
      op_valid = 1;
      op_pc = 3'(step % PCS);
      op_bank = BANK_W'(43);
      op_row_first = '0;
      op_row_last = '0;
      op_col_first = '0;
      op_col_last = COL_W'(1);
      op_descriptor = make_descriptor(RESULT_BOTH, 0, 0, 1, 48'(step));
      if (op_ready[op_pc]) bench_error($sformatf("pc %0d: operation offered after edge %0d of a core reset is taken at edge %0d", op_pc, step, step + 1));
    end
    rst_n = 1;
    @(negedge clk);
    release_op_port();

    // Nothing of the offered operations may appear, and the credits come back in full
    wait_ready();
    for (int p = 0; p < PCS; p++) begin
      if (scoreboard.allocations(p) != 0) bench_error($sformatf("pc %0d: %0d operations allocated after the reset", p, scoreboard.allocations(p)));
      index[p] = send_op(p, 43, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1);
      send_read(p, 43, 0, 0);
    end
    for (int p = 0; p < PCS; p++) wait_retired(p, index[p]);
    wait_all_quiet();
    for (int p = 0; p < PCS; p++) begin
      scoreboard.quiet_check(p);
      if (scoreboard.allocations(p) != 1) bench_error($sformatf("pc %0d: %0d operations allocated after the reset, expected 1", p, scoreboard.allocations(p)));
    end

    // The cases that follow expect every entry FREE
    core_reset();
    wait_ready();
  endtask

  // Core reset alone
  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    bit slverr;
    int slverrs;

    for (int round = 0; round < 3; round++) sweep_reset(round);

    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PCS; p++) begin
        automatic int pc = p;
        set_dram(pc, 4, 20, 20);
        running++;
        fork
          begin
            random_mix(pc, 60, 2, 30);
            running--;
          end
        join_none
      end
      wait_cycles(40 + 25 * round);
      traffic_stop = 1;
      while (running > 0) @(negedge clk);
      traffic_stop = 0;
      fork
        core_reset();
        begin
          @(negedge clk);
          while (rst_n) @(negedge clk);
          @(negedge clk);
          void'(send_op(round, 41, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1));
          for (int p = 0; p < PCS; p++) send_read(p, 41, 0, 0);
          while (!rst_n) axi_step();
          axi_read(16'h0004, value, response, completed, 0);
          if (!completed || response != RESP_OKAY || value[0] != 1) bench_error($sformatf("first AXI read after reset gave %h, response %0d", value, response));
        end
      join
      for (int p = 0; p < PCS; p++) set_dram(p, 6, 6, 0);
      wait_all_quiet();
      for (int p = 0; p < PCS; p++) begin
        scoreboard.quiet_check(p);
        if (host_credits[p] != INTAKE_DEPTH) bench_error($sformatf("pc %0d: %0d host credits after reset", p, host_credits[p]));
      end
    end

    // A core reset in each clk cycle of an AXI transfer
    slverrs = 0;
    for (int offset = 0; offset < 16; offset++) begin
      axi_cut(offset % 2 == 1, offset, 1, slverr);
      slverrs += slverr;
      wait_ready();
    end
    if (slverrs == 0) bench_error("no AXI transfer was cut off by a core reset");
    reg_expect(16'h0004, 32'h1, 32'h1);

    // Half a write taken before a core reset, the other half after it
    axi_half_cut(1);
    axi_half_cut(0);
    axi_cut_pair();
    axi_cut_behind_read();

    reset_with_op_credits();
  endtask

  // The slave takes the write address (or data) alone, then a core reset comes. It takes the other
  // half once the core is out of reset and answers SLVERR without performing the write, which would
  // clear CONTROL.forward_enable.
  task automatic axi_half_cut(bit address_first);
    bit ready;
    bit valid;
    int waited;
    logic [1:0] response;

    while (axi_busy) axi_step();
    axi_busy = 1;
    axi_step();
    axi_bready = 1;
    axi_awaddr = 16'h0004;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hf;
    for (int half = 0; half < 2; half++) begin
      bit address_half;
      address_half = (half == 0) == address_first;
      if (half == 1) begin
        core_reset();
        wait_ready();
        axi_step();
      end
      if (address_half) axi_awvalid = 1;
      else axi_wvalid = 1;
      ready = address_half ? axi_awready : axi_wready;
      waited = 0;
      forever begin
        axi_step();
        if (ready) break;
        ready = address_half ? axi_awready : axi_wready;
        waited++;
        if (waited > AXI_TIMEOUT) begin
          if (address_half) bench_error("AXI address half of a cut write never taken");
          else bench_error("AXI data half of a cut write never taken");
          break;
        end
      end
      axi_awvalid = 0;
      axi_wvalid = 0;
    end

    // Response
    valid = axi_bvalid;
    response = axi_bresp;
    waited = 0;
    while (!valid && waited <= AXI_TIMEOUT) begin
      axi_step();
      valid = axi_bvalid;
      response = axi_bresp;
      waited++;
    end
    axi_step();
    axi_bready = 0;
    axi_busy = 0;
    if (!valid) bench_error("AXI write cut in halves by a core reset got no response");
    else if (response != RESP_SLVERR) bench_error($sformatf("AXI write cut in halves by a core reset answered %0d", response));
    reg_expect(16'h0004, 32'h1, 32'h1);
  endtask

  // AXI reset alone, core traffic running
  task automatic test_reset_axi();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    bit slverr;

    for (int p = 0; p < PCS; p++) begin
      automatic int pc = p;
      running++;
      fork
        begin
          random_mix(pc, 120, 3);
          running--;
        end
      join_none
    end
    for (int offset = 0; offset < 20; offset++) begin
      axi_cut(offset % 2 == 1, offset, 0, slverr);
      axi_read(16'h0000, value, response, completed);
      if (!completed || response != RESP_OKAY || value != ID_VALUE) bench_error($sformatf("first AXI read after an AXI reset gave %h, response %0d", value, response));
    end
    fork
      axi_reset();
      begin
        while (axi_rst_n) axi_step();
        while (!axi_rst_n) axi_step();
        axi_write(16'h0004, 32'h1, 4'h1, response, completed, 0);
        if (!completed || response != RESP_OKAY) bench_error("first AXI write after an AXI reset failed");
      end
    join
    while (running > 0) @(negedge clk);
    reg_expect(16'h0008, CONFIG_VALUE);
    axi_reset_after_take();
  endtask

  // Both resets together from random states
  task automatic test_reset_both();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;

    for (int round = 0; round < 10; round++) begin
      bit write;
      int offset;
      for (int p = 0; p < PCS; p++) begin
        automatic int pc = p;
        set_dram(pc, random_range(2, 10), random_range(10, 30), random_range(0, 40));
        running++;
        fork
          begin
            random_mix(pc, random_range(20, 80), random_range(0, 3), 20);
            running--;
          end
        join_none
      end
      wait_cycles(random_range(10, 120));
      traffic_stop = 1;
      while (running > 0) @(negedge clk);
      traffic_stop = 0;
      write = random32() % 2 == 1;
      offset = round;
      fork
        begin
          if (write) axi_write(16'h0004, 32'h1, 4'hf, response, completed);
          else axi_read(16'h0000, value, response, completed);
          if (completed && response != RESP_OKAY && response != RESP_SLVERR) bench_error($sformatf("AXI transfer cut by both resets answered %0d", response));
        end
        begin
          axi_step();
          repeat (offset) @(negedge clk);
          both_reset();
        end
        begin
          @(negedge clk);
          while (rst_n) @(negedge clk);
          @(negedge clk);
          void'(send_op(round % PCS, 42, 0, 0, 0, 1, RESULT_BOTH, 0, 0, 1));
          for (int p = 0; p < PCS; p++) send_read(p, 42, 0, 0);
        end
      join
      while (!rst_n || !axi_rst_n) axi_step();
      axi_read(16'h0000, value, response, completed, 0);
      if (!completed || response != RESP_OKAY || value != ID_VALUE) bench_error($sformatf("first AXI read after both resets gave %h, response %0d", value, response));
      for (int p = 0; p < PCS; p++) set_dram(p, 6, 6, 0);
      if (round % 3 == 2) begin
        wait_all_quiet();
        for (int p = 0; p < PCS; p++) begin
          scoreboard.quiet_check(p);
          if (host_credits[p] != INTAKE_DEPTH) bench_error($sformatf("pc %0d: %0d host credits after reset", p, host_credits[p]));
        end
      end
    end
  endtask

  initial begin
    cycle = 0;
    reset_age = 0;
    checks_on = 0;
    op_counter = 0;
    traffic_stop = 0;
    axi_busy = 0;
    running = 0;
    axi_accepted_cycle = -1;
    scan_en = 0;
    scan_in = '0;
    host_cmd_valid = '0;
    host_cmd = '0;
    host_wdata = '0;
    op_valid = 0;
    op_pc = '0;
    op_bank = '0;
    op_row_first = '0;
    op_row_last = '0;
    op_col_first = '0;
    op_col_last = '0;
    op_descriptor = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_reset_age = 0;
    dram_hold = '0;
    engine_release = '0;
    inject_result = '0;
    inject_retire = '0;
    for (int p = 0; p < PCS; p++) begin
      host_credits[p] = 0;
      host_pause[p] = 0;
      next_tag[p] = 0;
      accepted[p] = 0;
      ops_sent[p] = 0;
      starve_run[p] = 0;
      starve_max[p] = 0;
      flow_watch[p] = 0;
      op_ready_dropped[p] = 0;
      live_allocated_max[p] = 0;
      max_credits_seen[p] = 0;
      inject_entry[p] = '0;
      inject_beat[p] = 0;
      inject_status[p] = '0;
      engine_fail_percent[p] = '0;
      for (int t = 0; t < 256; t++) tag_busy[p][t] = 0;
      set_dram(p, 6, 6, 0);
    end
    rst_n = 0;
    axi_rst_n = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    cycle_limit = 60000;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    start_run();
    case (test_name)
      "workload":      test_workload();
      "park_forward":  test_park_forward();
      "fence":         test_fence();
      "exhaustion":    test_exhaustion();
      "reclaim":       test_reclaim();
      "errors": begin
        test_errors();
        test_poison();
      end
      "review_cases":  test_review_cases();
      "registers":     test_registers();
      "reset_core": begin
        test_reset_core();
        test_poison_reset();
      end
      "reset_axi":     test_reset_axi();
      "reset_both":    test_reset_both();
      "poison":        test_poison();
      "poison_reset":  test_poison_reset();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
