// One channel of the orderer, the hardened partition: two pseudo-channels
// behind pin registers for the shared reset, operation and configuration
// inputs. Scan chains are stitched in layout, so scan_out is tied low here.
module ord_channel
  import ord_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // Host
  input  logic [1:0]           host_cmd_valid,
  input  logic [2*CMD_W-1:0]   host_cmd,
  input  logic [2*DATA_W-1:0]  host_wdata,
  output logic [1:0]           host_cmd_credit,
  output logic [1:0]           host_rdata_valid,
  output logic [2*DATA_W-1:0]  host_rdata,
  output logic [2*SPARE_W-1:0] host_rdata_spare,
  output logic [2*TAG_W-1:0]   host_rdata_tag,

  // Operations
  input  logic [1:0]           op_valid,
  input  logic                 op_fence,
  input  logic [BANK_W-1:0]    op_bank,
  input  logic [ROW_W-1:0]     op_row_first,
  input  logic [ROW_W-1:0]     op_row_last,
  input  logic [COL_W-1:0]     op_col_first,
  input  logic [COL_W-1:0]     op_col_last,
  input  logic [DESC_W-1:0]    op_descriptor,
  output logic [1:0]           op_credit,
  output logic [1:0]           op_allocated,

  // Fences
  output logic [1:0]           fence_drained_valid,
  output logic [2*BANK_W-1:0]  fence_drained_bank,
  input  logic [1:0]           fence_release_valid,
  input  logic [2*BANK_W-1:0]  fence_release_bank,
  output logic [1:0]           fence_retire_valid,
  output logic [2*BANK_W-1:0]  fence_retire_bank,

  // Configuration and status
  input  logic                 config_forward_enable,
  output logic [1:0]           status_park,
  output logic [1:0]           status_forward,
  output logic [1:0]           status_tracking_error,
  output logic [1:0]           status_retire_error,

  // DRAM core
  output logic [1:0]           dram_cmd_valid,
  output logic [2*CMD_W-1:0]   dram_cmd,
  output logic [2*DATA_W-1:0]  dram_wdata,
  input  logic [1:0]           dram_cmd_credit,
  input  logic [1:0]           dram_rdata_valid,
  input  logic [2*DATA_W-1:0]  dram_rdata,
  input  logic [2*SPARE_W-1:0] dram_rdata_spare,

  // Engines
  input  logic [1:0]           eng_result_valid,
  input  logic [11:0]          eng_result_entry,
  input  logic [1:0]           eng_result_beat,
  input  logic [2*DATA_W-1:0]  eng_result_data,
  input  logic [1:0]           eng_retire_valid,
  input  logic [11:0]          eng_retire_entry,
  input  logic [3:0]           eng_retire_status
);

  assign scan_out = '0;

  // Reset pin register, followed by one stage in each pseudo-channel
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration pin register
  logic forward_enable;

  always_ff @(posedge clk) begin
    if (!reset_n || (config_forward_enable != forward_enable)) begin
      forward_enable <= config_forward_enable;
    end
  end

  // Operation pin register
  logic [1:0]        op_valid_q;
  logic              op_fence_q;
  logic [BANK_W-1:0] op_bank_q;
  logic [ROW_W-1:0]  op_row_first_q;
  logic [ROW_W-1:0]  op_row_last_q;
  logic [COL_W-1:0]  op_col_first_q;
  logic [COL_W-1:0]  op_col_last_q;
  logic [DESC_W-1:0] op_descriptor_q;
  logic              op_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= '0;
    end else if ((op_valid != '0) || (op_valid_q != '0)) begin
      op_valid_q <= op_valid;
    end
  end

  ord_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_fence_q <= op_fence;
    op_bank_q <= op_bank;
    op_row_first_q <= op_row_first;
    op_row_last_q <= op_row_last;
    op_col_first_q <= op_col_first;
    op_col_last_q <= op_col_last;
    op_descriptor_q <= op_descriptor;
  end

  // Pseudo-channels
  ord_pseudo_channel u_pc_0 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .host_cmd_valid        (host_cmd_valid[0]),
    .host_cmd              (host_cmd[0*CMD_W+:CMD_W]),
    .host_wdata            (host_wdata[0*DATA_W+:DATA_W]),
    .host_cmd_credit       (host_cmd_credit[0]),
    .host_rdata_valid      (host_rdata_valid[0]),
    .host_rdata            (host_rdata[0*DATA_W+:DATA_W]),
    .host_rdata_spare      (host_rdata_spare[0*SPARE_W+:SPARE_W]),
    .host_rdata_tag        (host_rdata_tag[0*TAG_W+:TAG_W]),
    .op_valid              (op_valid_q[0]),
    .op_fence              (op_fence_q),
    .op_bank               (op_bank_q),
    .op_row_first          (op_row_first_q),
    .op_row_last           (op_row_last_q),
    .op_col_first          (op_col_first_q),
    .op_col_last           (op_col_last_q),
    .op_descriptor         (op_descriptor_q),
    .op_credit             (op_credit[0]),
    .op_allocated          (op_allocated[0]),
    .fence_drained_valid   (fence_drained_valid[0]),
    .fence_drained_bank    (fence_drained_bank[0*BANK_W+:BANK_W]),
    .fence_release_valid   (fence_release_valid[0]),
    .fence_release_bank    (fence_release_bank[0*BANK_W+:BANK_W]),
    .fence_retire_valid    (fence_retire_valid[0]),
    .fence_retire_bank     (fence_retire_bank[0*BANK_W+:BANK_W]),
    .config_forward_enable (forward_enable),
    .status_park           (status_park[0]),
    .status_forward        (status_forward[0]),
    .status_tracking_error (status_tracking_error[0]),
    .status_retire_error   (status_retire_error[0]),
    .dram_cmd_valid        (dram_cmd_valid[0]),
    .dram_cmd              (dram_cmd[0*CMD_W+:CMD_W]),
    .dram_wdata            (dram_wdata[0*DATA_W+:DATA_W]),
    .dram_cmd_credit       (dram_cmd_credit[0]),
    .dram_rdata_valid      (dram_rdata_valid[0]),
    .dram_rdata            (dram_rdata[0*DATA_W+:DATA_W]),
    .dram_rdata_spare      (dram_rdata_spare[0*SPARE_W+:SPARE_W]),
    .eng_result_valid      (eng_result_valid[0]),
    .eng_result_entry      (eng_result_entry[0*6+:6]),
    .eng_result_beat       (eng_result_beat[0]),
    .eng_result_data       (eng_result_data[0*DATA_W+:DATA_W]),
    .eng_retire_valid      (eng_retire_valid[0]),
    .eng_retire_entry      (eng_retire_entry[0*6+:6]),
    .eng_retire_status     (eng_retire_status[0*2+:2])
  );

  ord_pseudo_channel u_pc_1 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .host_cmd_valid        (host_cmd_valid[1]),
    .host_cmd              (host_cmd[1*CMD_W+:CMD_W]),
    .host_wdata            (host_wdata[1*DATA_W+:DATA_W]),
    .host_cmd_credit       (host_cmd_credit[1]),
    .host_rdata_valid      (host_rdata_valid[1]),
    .host_rdata            (host_rdata[1*DATA_W+:DATA_W]),
    .host_rdata_spare      (host_rdata_spare[1*SPARE_W+:SPARE_W]),
    .host_rdata_tag        (host_rdata_tag[1*TAG_W+:TAG_W]),
    .op_valid              (op_valid_q[1]),
    .op_fence              (op_fence_q),
    .op_bank               (op_bank_q),
    .op_row_first          (op_row_first_q),
    .op_row_last           (op_row_last_q),
    .op_col_first          (op_col_first_q),
    .op_col_last           (op_col_last_q),
    .op_descriptor         (op_descriptor_q),
    .op_credit             (op_credit[1]),
    .op_allocated          (op_allocated[1]),
    .fence_drained_valid   (fence_drained_valid[1]),
    .fence_drained_bank    (fence_drained_bank[1*BANK_W+:BANK_W]),
    .fence_release_valid   (fence_release_valid[1]),
    .fence_release_bank    (fence_release_bank[1*BANK_W+:BANK_W]),
    .fence_retire_valid    (fence_retire_valid[1]),
    .fence_retire_bank     (fence_retire_bank[1*BANK_W+:BANK_W]),
    .config_forward_enable (forward_enable),
    .status_park           (status_park[1]),
    .status_forward        (status_forward[1]),
    .status_tracking_error (status_tracking_error[1]),
    .status_retire_error   (status_retire_error[1]),
    .dram_cmd_valid        (dram_cmd_valid[1]),
    .dram_cmd              (dram_cmd[1*CMD_W+:CMD_W]),
    .dram_wdata            (dram_wdata[1*DATA_W+:DATA_W]),
    .dram_cmd_credit       (dram_cmd_credit[1]),
    .dram_rdata_valid      (dram_rdata_valid[1]),
    .dram_rdata            (dram_rdata[1*DATA_W+:DATA_W]),
    .dram_rdata_spare      (dram_rdata_spare[1*SPARE_W+:SPARE_W]),
    .eng_result_valid      (eng_result_valid[1]),
    .eng_result_entry      (eng_result_entry[1*6+:6]),
    .eng_result_beat       (eng_result_beat[1]),
    .eng_result_data       (eng_result_data[1*DATA_W+:DATA_W]),
    .eng_retire_valid      (eng_retire_valid[1]),
    .eng_retire_entry      (eng_retire_entry[1*6+:6]),
    .eng_retire_status     (eng_retire_status[1*2+:2])
  );

endmodule
