// Near-bank engine of one pseudo-channel for the testbench
module ord_engine_model
  import ord_pkg::*;
  import ord_ref_pkg::*;
#(
  parameter int PC = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          seed,
  input  logic [7:0]           fail_percent,

  input  logic                 launch_valid,
  input  logic [5:0]           launch_entry,
  input  logic [BANK_W-1:0]    launch_bank,
  input  logic [ROW_W-1:0]     launch_row_first,
  input  logic [ROW_W-1:0]     launch_row_last,
  input  logic [COL_W-1:0]     launch_col_first,
  input  logic [COL_W-1:0]     launch_col_last,
  input  logic [DESC_W-1:0]    launch_descriptor,

  input  logic                 release_hold,
  input  logic                 inject_result,
  input  logic                 inject_retire,
  input  logic [5:0]           inject_entry,
  input  logic                 inject_beat,
  input  logic [1:0]           inject_status,

  output logic                 holding,
  output logic                 busy,

  output logic                 memory_write_valid,
  output addr_t                memory_write_address,
  output data_t                memory_write_data,

  output logic                 eng_result_valid,
  output logic [5:0]           eng_result_entry,
  output logic                 eng_result_beat,
  output logic [DATA_W-1:0]    eng_result_data,
  output logic                 eng_retire_valid,
  output logic [5:0]           eng_retire_entry,
  output logic [1:0]           eng_retire_status
);

  typedef struct {
    logic [5:0] entry;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row_first;
    logic [COL_W-1:0] col_first;
    logic [COL_W-1:0] col_last;
    logic [DESC_W-1:0] descriptor;
  } job_t;

  typedef enum int {IDLE, HOLD, WAIT, BEAT0, BEAT1, RETIRE} state_t;

  job_t jobs[$];
  job_t job;
  state_t state;
  int count;
  logic [31:0] random_state;

  logic result_q;
  logic [5:0] result_entry_q;
  logic result_beat_q;
  data_t result_data_q;
  logic retire_q;
  logic [5:0] retire_entry_q;
  logic [1:0] retire_status_q;
  logic write_q;
  addr_t write_address_q;
  data_t write_data_q;

  assign eng_result_valid = result_q & rst_n;
  assign eng_result_entry = result_entry_q;
  assign eng_result_beat = result_beat_q;
  assign eng_result_data = result_data_q;
  assign eng_retire_valid = retire_q & rst_n;
  assign eng_retire_entry = retire_entry_q;
  assign eng_retire_status = retire_status_q;
  assign memory_write_valid = write_q & rst_n;
  assign memory_write_address = write_address_q;
  assign memory_write_data = write_data_q;
  assign holding = (state == HOLD);

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The descriptor's status, or with fail_percent set, sometimes a random error in place of OK
  function automatic logic [1:0] retire_status(logic [DESC_W-1:0] descriptor);
    logic [1:0] status;
    status = descriptor_status(descriptor);
    if (status == RETIRE_OK && next_random() % 100 < fail_percent) status = 2'(1 + next_random() % 3);
    return status;
  endfunction

  initial begin
    busy = 0;
    state = IDLE;
    count = 0;
    random_state = 32'h6a09_e667 + PC;
    result_q = 0;
    retire_q = 0;
    write_q = 0;
    result_entry_q = '0;
    result_beat_q = 0;
    result_data_q = '0;
    retire_entry_q = '0;
    retire_status_q = '0;
    write_address_q = '0;
    write_data_q = '0;
  end

  always @(posedge clk) begin
    result_q <= 0;
    retire_q <= 0;
    write_q <= 0;

    if (!rst_n) begin
      jobs.delete();
      state = IDLE;
      busy <= 0;
      random_state = seed ^ (32'h85eb_ca6b * (PC + 1));
      if (random_state == 0) random_state = 1;
    end else begin
      if (launch_valid) begin
        job_t incoming;
        incoming.entry = launch_entry;
        incoming.bank = launch_bank;
        incoming.row_first = launch_row_first;
        incoming.col_first = launch_col_first;
        incoming.col_last = launch_col_last;
        incoming.descriptor = launch_descriptor;
        jobs.push_back(incoming);
      end

      case (state)
        IDLE: begin
          if (jobs.size() > 0) begin
            job = jobs.pop_front();
            count = descriptor_delay(job.descriptor);
            state = descriptor_hold(job.descriptor) ? HOLD : WAIT;
          end
        end
        HOLD: begin
          if (release_hold) state = WAIT;
        end
        WAIT: begin
          if (count > 0) count--;
          else state = BEAT0;
        end
        BEAT0: begin
          if (beat_written(job.descriptor, job.col_first, job.col_last, 0)) begin
            send_beat(0);
          end
          state = BEAT1;
        end
        BEAT1: begin
          if (beat_written(job.descriptor, job.col_first, job.col_last, 1)) begin
            send_beat(1);
          end
          state = RETIRE;
        end
        RETIRE: begin
          retire_q <= 1;
          retire_entry_q <= job.entry;
          retire_status_q <= retire_status(job.descriptor);
          state = IDLE;
        end
        default: state = IDLE;
      endcase
      busy <= (state != IDLE) || (jobs.size() > 0) || launch_valid;

      // Tracking-error cases driven by the tests while the engine is idle
      if (inject_result) begin
        result_q <= 1;
        result_entry_q <= inject_entry;
        result_beat_q <= inject_beat;
        result_data_q <= spread({32'hbad0_0000, 24'(PC), 8'(inject_entry)});
      end
      if (inject_retire) begin
        retire_q <= 1;
        retire_entry_q <= inject_entry;
        retire_status_q <= inject_status;
      end
    end
  end

  // The engine writes its result into the DRAM core in the cycle it reports it
  task automatic send_beat(int beat);
    data_t data;
    data = result_data(PC, job.descriptor, beat);
    result_q <= 1;
    result_entry_q <= job.entry;
    result_beat_q <= 1'(beat);
    result_data_q <= data;
    write_q <= 1;
    write_address_q <= make_address(job.bank, job.row_first, job.col_first + COL_W'(beat));
    write_data_q <= data;
  endtask

endmodule
