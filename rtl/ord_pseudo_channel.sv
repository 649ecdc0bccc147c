// One pseudo-channel of the orderer. Host commands pass the intake, the match
// stage (the order point, where operations are also allocated their entries)
// and the resolve stage, which parks, forwards or passes each command. Parked
// commands leave the wait queue when their operations retire, and the DRAM
// command port takes waiters, LAUNCH commands and pass-through commands. Read
// data returns from the DRAM core or from the result buffer.
module ord_pseudo_channel
  import ord_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Host
  input  logic               host_cmd_valid,
  input  logic [CMD_W-1:0]   host_cmd,
  input  logic [DATA_W-1:0]  host_wdata,
  output logic               host_cmd_credit,
  output logic               host_rdata_valid,
  output logic [DATA_W-1:0]  host_rdata,
  output logic [SPARE_W-1:0] host_rdata_spare,
  output logic [TAG_W-1:0]   host_rdata_tag,

  // Operations
  input  logic               op_valid,
  input  logic               op_fence,
  input  logic [BANK_W-1:0]  op_bank,
  input  logic [ROW_W-1:0]   op_row_first,
  input  logic [ROW_W-1:0]   op_row_last,
  input  logic [COL_W-1:0]   op_col_first,
  input  logic [COL_W-1:0]   op_col_last,
  input  logic [DESC_W-1:0]  op_descriptor,
  output logic               op_credit,
  output logic               op_allocated,

  // Fences
  output logic               fence_drained_valid,
  output logic [BANK_W-1:0]  fence_drained_bank,
  input  logic               fence_release_valid,
  input  logic [BANK_W-1:0]  fence_release_bank,
  output logic               fence_retire_valid,
  output logic [BANK_W-1:0]  fence_retire_bank,

  // Configuration and status
  input  logic               config_forward_enable,
  output logic               status_park,
  output logic               status_forward,
  output logic               status_tracking_error,
  output logic               status_retire_error,

  // DRAM core
  output logic               dram_cmd_valid,
  output logic [CMD_W-1:0]   dram_cmd,
  output logic [DATA_W-1:0]  dram_wdata,
  input  logic               dram_cmd_credit,
  input  logic               dram_rdata_valid,
  input  logic [DATA_W-1:0]  dram_rdata,
  input  logic [SPARE_W-1:0] dram_rdata_spare,

  // Engine
  input  logic               eng_result_valid,
  input  logic [5:0]         eng_result_entry,
  input  logic               eng_result_beat,
  input  logic [DATA_W-1:0]  eng_result_data,
  input  logic               eng_retire_valid,
  input  logic [5:0]         eng_retire_entry,
  input  logic [1:0]         eng_retire_status
);

  // Last reset stage, local to this pseudo-channel
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Intake
  logic              head_valid;
  logic [CMD_W-1:0]  head_cmd;
  logic [DATA_W-1:0] head_wdata;
  logic              head_take;

  ord_intake u_intake (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .host_cmd_valid  (host_cmd_valid),
    .host_cmd        (host_cmd),
    .host_wdata      (host_wdata),
    .host_cmd_credit (host_cmd_credit),
    .head_valid      (head_valid),
    .head_cmd        (head_cmd),
    .head_wdata      (head_wdata),
    .head_take       (head_take)
  );

  // Operation queue
  logic              op_head_valid;
  logic              op_head_fence;
  logic [BANK_W-1:0] op_head_bank;
  logic [BANK_W-1:0] op_head_bank_copy;
  logic [ROW_W-1:0]  op_head_row_first;
  logic [ROW_W-1:0]  op_head_row_last;
  logic [COL_W-1:0]  op_head_col_first;
  logic [COL_W-1:0]  op_head_col_last;
  logic [DESC_W-1:0] op_head_descriptor;
  logic              allocate;

  ord_op_queue u_op_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_fence        (op_fence),
    .op_bank         (op_bank),
    .op_row_first    (op_row_first),
    .op_row_last     (op_row_last),
    .op_col_first    (op_col_first),
    .op_col_last     (op_col_last),
    .op_descriptor   (op_descriptor),
    .op_credit       (op_credit),
    .op_allocated    (op_allocated),
    .head_valid      (op_head_valid),
    .head_fence      (op_head_fence),
    .head_bank       (op_head_bank),
    .head_bank_copy  (op_head_bank_copy),
    .head_row_first  (op_head_row_first),
    .head_row_last   (op_head_row_last),
    .head_col_first  (op_head_col_first),
    .head_col_last   (op_head_col_last),
    .head_descriptor (op_head_descriptor),
    .allocate        (allocate)
  );

  // Launch head, ready to go
  logic launch_ready;

  // Range table
  logic                               candidate_valid;
  logic [ENTRY_W-1:0]                 candidate_index;
  logic [TRACKED_OPS-1:0][BANK_W-1:0] entry_bank;
  logic [TRACKED_OPS-1:0][ROW_W-1:0]  entry_row_first;
  logic [TRACKED_OPS-1:0][ROW_W-1:0]  entry_row_last;
  logic [TRACKED_OPS-1:0][COL_W-1:0]  entry_col_first;
  logic [TRACKED_OPS-1:0][COL_W-1:0]  entry_col_last;
  logic [TRACKED_OPS-1:0]             pending;
  logic [TRACKED_OPS-1:0]             active;
  logic [TRACKED_OPS-1:0]             done;
  logic [TRACKED_OPS-1:0]             live;
  logic [TRACKED_OPS-1:0]             not_forwardable;
  logic [TRACKED_OPS-1:0]             beat_valid_0;
  logic [TRACKED_OPS-1:0]             beat_valid_1;
  logic [TRACKED_OPS-1:0]             retire_active;
  logic [TRACKED_OPS-1:0]             waiters;
  logic [TRACKED_OPS-1:0]             waiters_early;
  logic [TRACKED_OPS-1:0]             uses_early;
  logic [TRACKED_OPS-1:0]             resolve_close;
  logic [TRACKED_OPS-1:0]             issue_close;
  logic                               launch_take;
  logic [ENTRY_W-1:0]                 launch_index;
  logic                               result_set;
  logic [ENTRY_W-1:0]                 result_index;
  logic                               result_beat;
  logic                               result_error;
  logic                               retire_error;
  logic                               retire_tracking_error;
  logic [TRACKED_OPS-1:0]             failed;
  logic                               match_valid;
  logic [TRACKED_OPS-1:0]             match_hit;

  ord_range_table u_range_table (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .allocate_possible     (op_head_valid),
    .candidate_enable      (op_valid),
    .allocate              (allocate),
    .op_bank               (op_head_bank),
    .op_row_first          (op_head_row_first),
    .op_row_last           (op_head_row_last),
    .op_col_first          (op_head_col_first),
    .op_col_last           (op_head_col_last),
    .candidate_valid       (candidate_valid),
    .candidate_index       (candidate_index),
    .match_valid           (match_valid),
    .match_hit             (match_hit),
    .entry_bank            (entry_bank),
    .entry_row_first       (entry_row_first),
    .entry_row_last        (entry_row_last),
    .entry_col_first       (entry_col_first),
    .entry_col_last        (entry_col_last),
    .pending               (pending),
    .active                (active),
    .done                  (done),
    .live                  (live),
    .not_forwardable       (not_forwardable),
    .beat_valid_0          (beat_valid_0),
    .beat_valid_1          (beat_valid_1),
    .launch                (launch_take),
    .launch_index          (launch_index),
    .launch_possible       (launch_ready),
    .close                 (resolve_close | issue_close),
    .close_possible        ((match_valid ? match_hit : '0) | issue_close),
    .waiters               (waiters_early),
    .uses                  (uses_early),
    .result_set            (result_set),
    .result_index          (result_index),
    .result_beat           (result_beat),
    .eng_retire_valid      (eng_retire_valid),
    .eng_retire_entry      (eng_retire_entry),
    .eng_retire_status     (eng_retire_status),
    .retire_active         (retire_active),
    .fence_retire_valid    (fence_retire_valid),
    .fence_retire_bank     (fence_retire_bank),
    .retire_error          (retire_error),
    .retire_tracking_error (retire_tracking_error),
    .failed                (failed)
  );

  // Match stage
  logic                   launch_space;
  logic                   held;
  logic [BANK_W-1:0]      key_bank;
  logic                   resolve_stall;
  logic [CMD_W-1:0]       match_cmd;
  logic [DATA_W-1:0]      match_wdata;
  logic [TRACKED_OPS-1:0] match_hit_copy;
  logic [TRACKED_OPS-1:0] park_entries;
  logic [TRACKED_OPS-1:0] match_result_0;
  logic [TRACKED_OPS-1:0] match_result_1;
  logic                   reserved_error;

  ord_match u_match (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_cmd        (head_cmd),
    .head_wdata      (head_wdata),
    .head_take       (head_take),
    .op_valid        (op_head_valid),
    .candidate_valid (candidate_valid),
    .launch_space    (launch_space),
    .allocate        (allocate),
    .entry_bank      (entry_bank),
    .entry_row_first (entry_row_first),
    .entry_row_last  (entry_row_last),
    .entry_col_first (entry_col_first),
    .entry_col_last  (entry_col_last),
    .live            (live),
    .key_bank        (key_bank),
    .held            (held),
    .resolve_stall   (resolve_stall),
    .match_valid     (match_valid),
    .match_cmd       (match_cmd),
    .match_wdata     (match_wdata),
    .match_hit       (match_hit),
    .match_hit_copy  (match_hit_copy),
    .match_result_0  (match_result_0),
    .match_result_1  (match_result_1),
    .reserved_error  (reserved_error)
  );

  // Resolve stage
  logic                   slot_free;
  logic                   write_buffer_full;
  logic                   forward_full;
  logic                   forward_space;
  logic                   pass_full;
  logic                   park;
  logic                   park_write;
  logic                   park_blocked;
  logic                   park_forward_candidate;
  logic                   forward;
  logic                   pass;
  logic [ENTRY_W-1:0]     hit_index;
  logic                   hit_beat;
  logic                   forward_enable;

  assign forward_enable = config_forward_enable;

  ord_resolve u_resolve (
    .match_valid            (match_valid),
    .match_opcode           (match_cmd[CMD_OPCODE_LSB+:4]),
    .match_hit              (match_hit),
    .match_result_0         (match_result_0),
    .match_result_1         (match_result_1),
    .pending                (pending),
    .active                 (active),
    .done                   (done),
    .live                   (live),
    .not_forwardable        (not_forwardable),
    .beat_valid_0           (beat_valid_0),
    .beat_valid_1           (beat_valid_1),
    .waiters                (waiters),
    .waiters_early          (waiters_early),
    .forward_enable         (forward_enable),
    .slot_free              (slot_free),
    .write_buffer_full      (write_buffer_full),
    .forward_full           (forward_full),
    .pass_full              (pass_full),
    .stall                  (resolve_stall),
    .park                   (park),
    .park_write             (park_write),
    .park_blocked           (park_blocked),
    .park_forward_candidate (park_forward_candidate),
    .forward                (forward),
    .pass                   (pass),
    .hit_index              (hit_index),
    .hit_beat               (hit_beat),
    .close                  (resolve_close)
  );

  // Wait queue
  assign park_entries = match_hit_copy & live;

  logic [TRACKED_OPS-1:0] park_slot;
  logic [TRACKED_OPS-1:0] slot_valid;
  logic                   dram_credit_ok;
  logic                   read_tag_ok;
  logic                   grant_valid;
  logic                   grant_dram;
  logic                   grant_forward;
  logic                   grant_write;
  logic [CMD_W-1:0]       grant_cmd;
  logic [ENTRY_W-1:0]     grant_forward_index;
  logic                   grant_forward_beat;
  logic [DATA_W-1:0]      grant_wdata;
  logic [TRACKED_OPS-1:0] bank_match;
  logic                   waiter_present;
  logic [2:0]             pass_count;
  logic                   pass_popped;

  ord_wait_queue u_wait_queue (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .match_valid            (match_valid),
    .match_write            (match_valid && (match_cmd[CMD_OPCODE_LSB+:4] == OPCODE_WRITE)),
    .match_hit              (match_hit),
    .park                   (park),
    .park_write             (park_write),
    .park_blocked           (park_blocked),
    .park_cmd               (match_cmd),
    .park_wdata             (match_wdata),
    .park_entries           (park_entries),
    .park_forward_candidate (park_forward_candidate),
    .park_forward_index     (hit_index),
    .park_forward_beat      (hit_beat),
    .slot_free              (slot_free),
    .park_slot              (park_slot),
    .slot_valid             (slot_valid),
    .write_buffer_full      (write_buffer_full),
    .pending                (pending),
    .active                 (active),
    .done                   (done),
    .not_forwardable        (not_forwardable),
    .beat_valid_0           (beat_valid_0),
    .beat_valid_1           (beat_valid_1),
    .result_set             (result_set),
    .result_index           (result_index),
    .result_beat            (result_beat),
    .retire_active          (retire_active),
    .forward_enable         (forward_enable),
    .waiters                (waiters),
    .waiters_early          (waiters_early),
    .pass_count             (pass_count),
    .pass_popped            (pass_popped),
    .dram_credit_ok         (dram_credit_ok),
    .read_tag_ok            (read_tag_ok),
    .forward_space          (forward_space),
    .grant_valid            (grant_valid),
    .grant_dram             (grant_dram),
    .grant_forward          (grant_forward),
    .grant_write            (grant_write),
    .grant_cmd              (grant_cmd),
    .grant_forward_index    (grant_forward_index),
    .grant_forward_beat     (grant_forward_beat),
    .grant_wdata            (grant_wdata),
    .closing                (issue_close),
    .waiter_present         (waiter_present),
    .launch_bank            (op_head_bank_copy),
    .bank_match             (bank_match)
  );

  // Launch queue and fences
  logic [2:0]        pass_count_next;
  logic              pass_pop;
  logic [BANK_W-1:0] launch_bank;
  logic [ROW_W-1:0]  launch_row_first;
  logic [ROW_W-1:0]  launch_row_last;
  logic [COL_W-1:0]  launch_col_first;
  logic [COL_W-1:0]  launch_col_last;

  ord_launch u_launch (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .allocate            (allocate),
    .allocate_index      (candidate_index),
    .op_fence            (op_head_fence),
    .op_bank             (op_head_bank),
    .op_row_first        (op_head_row_first),
    .op_row_last         (op_head_row_last),
    .op_col_first        (op_head_col_first),
    .op_col_last         (op_head_col_last),
    .launch_space        (launch_space),
    .bank_match          (bank_match),
    .slot_valid          (slot_valid),
    .match_valid         (match_valid),
    .park_slot           (park_slot),
    .park_bank           (match_cmd[CMD_BANK_LSB+:BANK_W]),
    .pass_count_next     (pass_count_next),
    .pass_pop            (pass_pop),
    .query_bank          (key_bank),
    .held                (held),
    .fence_release_valid (fence_release_valid),
    .fence_release_bank  (fence_release_bank),
    .fence_drained_valid (fence_drained_valid),
    .fence_drained_bank  (fence_drained_bank),
    .launch_ready        (launch_ready),
    .launch_index        (launch_index),
    .launch_bank         (launch_bank),
    .launch_row_first    (launch_row_first),
    .launch_row_last     (launch_row_last),
    .launch_col_first    (launch_col_first),
    .launch_col_last     (launch_col_last),
    .launch_take         (launch_take)
  );

  // Descriptors, row = entry
  logic [DESC_W-1:0] descriptor;

  ord_sram_64x64_2p u_descriptor_ram (
    .clk           (clk),
    .read_enable   (launch_take),
    .read_address  (6'(launch_index)),
    .read_data     (descriptor),
    .write_enable  (allocate),
    .write_address (6'(candidate_index)),
    .write_data    (op_head_descriptor)
  );

  // DRAM command port
  logic             read_issue;
  logic [TAG_W-1:0] read_tag;

  ord_dram_issue u_dram_issue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .pass_load        (match_valid),
    .pass_push        (pass),
    .pass_cmd         (match_cmd),
    .pass_wdata       (match_wdata),
    .pass_full        (pass_full),
    .pass_count_next  (pass_count_next),
    .pass_pop         (pass_pop),
    .pass_count       (pass_count),
    .pass_popped      (pass_popped),
    .waiter_present   (waiter_present),
    .grant_valid      (grant_valid),
    .grant_dram       (grant_dram),
    .grant_write      (grant_write),
    .grant_cmd        (grant_cmd),
    .grant_wdata      (grant_wdata),
    .launch_ready     (launch_ready),
    .launch_index     (launch_index),
    .launch_bank      (launch_bank),
    .launch_row_first (launch_row_first),
    .launch_row_last  (launch_row_last),
    .launch_col_first (launch_col_first),
    .launch_col_last  (launch_col_last),
    .launch_take      (launch_take),
    .descriptor       (descriptor),
    .dram_cmd_credit  (dram_cmd_credit),
    .dram_credit_ok   (dram_credit_ok),
    .read_tag_ok      (read_tag_ok),
    .read_issue       (read_issue),
    .read_tag         (read_tag),
    .dram_cmd_valid   (dram_cmd_valid),
    .dram_cmd         (dram_cmd),
    .dram_wdata       (dram_wdata)
  );

  // Forward queue
  logic               forward_read;
  logic [ENTRY_W-1:0] forward_read_index;
  logic               forward_read_beat;
  logic [TAG_W-1:0]   forward_read_tag;
  logic               port_ok;
  logic [1:0]         bank_blocked;

  ord_forward_queue u_forward_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .resolve_valid (match_valid),
    .push_resolve  (forward),
    .resolve_index (hit_index),
    .resolve_beat  (hit_beat),
    .resolve_tag   (match_cmd[CMD_TAG_LSB+:TAG_W]),
    .waiter_present (waiter_present),
    .push_waiter   (grant_forward),
    .waiter_index  (grant_forward_index),
    .waiter_beat   (grant_forward_beat),
    .waiter_tag    (grant_cmd[CMD_TAG_LSB+:TAG_W]),
    .full          (forward_full),
    .space_two     (forward_space),
    .port_ok       (port_ok),
    .bank_blocked  (bank_blocked),
    .read          (forward_read),
    .read_index    (forward_read_index),
    .read_beat     (forward_read_beat),
    .read_tag      (forward_read_tag),
    .uses_early    (uses_early),
    .resolve_entries (match_hit)
  );

  // Result buffer
  logic [DATA_W-1:0] forward_data;

  ord_result_buffer u_result_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .eng_result_valid (eng_result_valid),
    .eng_result_entry (eng_result_entry),
    .eng_result_beat  (eng_result_beat),
    .eng_result_data  (eng_result_data),
    .active           (active),
    .result_set       (result_set),
    .result_index     (result_index),
    .result_beat      (result_beat),
    .result_error     (result_error),
    .read             (forward_read),
    .read_index       (forward_read_index),
    .read_beat        (forward_read_beat),
    .bank_blocked     (bank_blocked),
    .read_data        (forward_data)
  );

  // Read return
  // The failed bit is taken at the forward's SRAM read. Its entry can't be
  // reallocated before then, since the queued token counts as a use.
  logic forward_poison;

  assign forward_poison = failed[forward_read_index];

  ord_return_merge u_return_merge (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .dram_rdata_valid (dram_rdata_valid),
    .dram_rdata       (dram_rdata),
    .dram_rdata_spare (dram_rdata_spare),
    .read_issue       (read_issue),
    .read_tag         (read_tag),
    .read_tag_ok      (read_tag_ok),
    .forward_read     (forward_read),
    .forward_tag      (forward_read_tag),
    .forward_poison   (forward_poison),
    .forward_data     (forward_data),
    .port_ok          (port_ok),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata       (host_rdata),
    .host_rdata_spare (host_rdata_spare),
    .host_rdata_tag   (host_rdata_tag)
  );

  // Status
  ord_status u_status (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .park                  (park),
    .forward               (forward_read),
    .reserved_error        (reserved_error),
    .result_error          (result_error),
    .retire_tracking_error (retire_tracking_error),
    .retire_error          (retire_error),
    .status_park           (status_park),
    .status_forward        (status_forward),
    .status_tracking_error (status_tracking_error),
    .status_retire_error   (status_retire_error)
  );

endmodule
