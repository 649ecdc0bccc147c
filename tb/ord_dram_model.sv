// DRAM core of one pseudo-channel for the testbench
module ord_dram_model
  import ord_pkg::*;
  import ord_ref_pkg::*;
#(
  parameter int PC = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          seed,
  input  logic                 hold,
  input  logic [7:0]           stall_percent,
  input  logic [7:0]           latency_min,
  input  logic [7:0]           latency_max,

  input  logic                 dram_cmd_valid,
  input  logic [CMD_W-1:0]     dram_cmd,
  input  logic [DATA_W-1:0]    dram_wdata,
  output logic                 dram_cmd_credit,
  output logic                 dram_rdata_valid,
  output logic [DATA_W-1:0]    dram_rdata,
  output logic [SPARE_W-1:0]   dram_rdata_spare,

  output logic                 launch_valid,
  output logic [5:0]           launch_entry,
  output logic [BANK_W-1:0]    launch_bank,
  output logic [ROW_W-1:0]     launch_row_first,
  output logic [ROW_W-1:0]     launch_row_last,
  output logic [COL_W-1:0]     launch_col_first,
  output logic [COL_W-1:0]     launch_col_last,
  output logic [DESC_W-1:0]    launch_descriptor,

  input  logic                 engine_write_valid,
  input  addr_t                engine_write_address,
  input  data_t                engine_write_data,

  output int                   buffered,
  output int                   received
);

  typedef struct {
    logic [CMD_W-1:0] command;
    data_t wdata;
  } entry_t;

  typedef struct {
    longint due;
    data_t data;
    logic [SPARE_W-1:0] spare;
  } read_t;

  memory_image memory = new(PC);
  entry_t buffer[$];
  read_t returns[$];
  entry_t arrival;
  bit arrival_valid;
  longint cycle;
  longint last_due;
  logic [31:0] random_state;

  logic credit_q;
  logic rdata_valid_q;
  data_t rdata_q;
  logic [SPARE_W-1:0] spare_q;
  logic launch_q;
  entry_t launch_entry_q;
  int reads_open;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Nothing is driven while the shared core reset is low
  assign dram_cmd_credit = credit_q & rst_n;
  assign dram_rdata_valid = rdata_valid_q & rst_n;
  assign dram_rdata = rdata_q;
  assign dram_rdata_spare = spare_q;
  assign launch_valid = launch_q & rst_n;
  assign launch_entry = launch_entry_q.command[CMD_TAG_LSB +: 6];
  assign launch_bank = launch_entry_q.command[CMD_BANK_LSB +: BANK_W];
  assign launch_row_first = launch_entry_q.command[CMD_ROW_LSB +: ROW_W];
  assign launch_col_first = launch_entry_q.command[CMD_COL_LSB +: COL_W];
  assign launch_descriptor = launch_entry_q.wdata[LAUNCH_DESC_LSB +: DESC_W];
  assign launch_row_last = launch_entry_q.wdata[LAUNCH_ROW_LAST_LSB +: ROW_W];
  assign launch_col_last = launch_entry_q.wdata[LAUNCH_COL_LAST_LSB +: COL_W];

  initial begin
    reads_open = 0;
    cycle = 0;
    last_due = 0;
    arrival_valid = 0;
    credit_q = 0;
    rdata_valid_q = 0;
    rdata_q = '0;
    spare_q = '0;
    launch_q = 0;
    random_state = 32'h1234_5678 + PC;
    received = 0;
    buffered = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    credit_q <= 0;
    rdata_valid_q <= 0;
    launch_q <= 0;

    if (!rst_n) begin
      buffer.delete();
      returns.delete();
      arrival_valid = 0;
      last_due = 0;
      received <= 0;
      buffered <= 0;
      reads_open = 0;
      random_state = seed ^ (32'h9e37_79b9 * (PC + 1));
      if (random_state == 0) random_state = 1;
    end else begin
      // Write data arrives one cycle after its command
      if (arrival_valid) begin
        logic [3:0] opcode;
        opcode = command_opcode(arrival.command);
        if (opcode == OPCODE_WRITE || opcode == OPCODE_LAUNCH) begin
          arrival.wdata = dram_wdata;
        end else if (dram_wdata != '0 && checks_enabled) begin
          bench_error($sformatf("pc %0d: dram_wdata is not zero after a READ", PC));
        end
        buffer.push_back(arrival);
        arrival_valid = 0;
      end else if (dram_wdata != '0 && checks_enabled) begin
        bench_error($sformatf("pc %0d: dram_wdata is not zero in an idle cycle", PC));
      end

      if (dram_cmd_valid) begin
        if (buffer.size() >= DRAM_CREDITS) begin
          bench_error($sformatf("pc %0d: DRAM command sent with no credit (%0d buffered)", PC, buffer.size()));
        end
        if (command_opcode(dram_cmd) == OPCODE_READ) begin
          reads_open++;
          if (reads_open > READ_TAG_DEPTH) bench_error($sformatf("pc %0d: %0d READs outstanding at the DRAM core, more than READ_TAG_DEPTH", PC, reads_open));
        end
        arrival.command = dram_cmd;
        arrival.wdata = '0;
        arrival_valid = 1;
        received <= received + 1;
      end

      if (engine_write_valid) begin
        memory.write(engine_write_address, engine_write_data);
      end

      // Take one command out of the buffer
      if (buffer.size() > 0 && !hold && (next_random() % 100) >= stall_percent) begin
        entry_t head;
        addr_t address;
        head = buffer.pop_front();
        address = command_address(head.command);
        credit_q <= 1;
        case (command_opcode(head.command))
          OPCODE_READ: begin
            read_t item;
            int span;
            span = int'(latency_max) - int'(latency_min) + 1;
            item.due = cycle + longint'(latency_min) + longint'(span > 1 ? next_random() % span : 0);
            if (item.due <= last_due) item.due = last_due + 1;
            last_due = item.due;
            item.data = memory.read(address);
            item.spare = spare_of(address, item.data);
            returns.push_back(item);
          end
          OPCODE_WRITE: begin
            memory.write(address, head.wdata);
          end
          OPCODE_LAUNCH: begin
            launch_q <= 1;
            launch_entry_q <= head;
          end
          default: begin
            bench_error($sformatf("pc %0d: DRAM core received opcode %0d", PC, command_opcode(head.command)));
          end
        endcase
      end

      buffered <= buffer.size() + int'(arrival_valid);

      // Read data in command order
      if (returns.size() > 0 && returns[0].due <= cycle) begin
        read_t item;
        item = returns.pop_front();
        reads_open--;
        rdata_valid_q <= 1;
        rdata_q <= item.data;
        spare_q <= item.spare;
      end
    end
  end

endmodule
