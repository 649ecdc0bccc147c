// Liard-ORD top: four ord_channel partitions, each ordering two pseudo-channels, with the host
// spine, operation dispatch, bank-mode fence sequencer, reset pipeline and the AXI4-Lite
// register file around them. Host ports pass a register in the host strip and one at
// mid-spine each way, the operation port is registered at the pins, and the DRAM core and
// engine ports go straight to the partitions' own pin registers.
module liard_ord
  import ord_pkg::*;
(
  input  logic                                clk,
  input  logic                                axi_clk,
  input  logic                                rst_n,
  input  logic                                axi_rst_n,

  // Scan
  input  logic                                scan_en,
  // Chains of the top itself are stitched in layout, so their inputs have no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out,

  // Host
  input  logic [PSEUDO_CHANNELS-1:0]          host_cmd_valid,
  input  logic [PSEUDO_CHANNELS*CMD_W-1:0]    host_cmd,
  input  logic [PSEUDO_CHANNELS*DATA_W-1:0]   host_wdata,
  output logic [PSEUDO_CHANNELS-1:0]          host_cmd_credit,
  output logic [PSEUDO_CHANNELS-1:0]          host_rdata_valid,
  output logic [PSEUDO_CHANNELS*DATA_W-1:0]   host_rdata,
  output logic [PSEUDO_CHANNELS*SPARE_W-1:0]  host_rdata_spare,
  output logic [PSEUDO_CHANNELS*TAG_W-1:0]    host_rdata_tag,

  // Operations
  input  logic                                op_valid,
  output logic [PSEUDO_CHANNELS-1:0]          op_ready,
  input  logic [$clog2(PSEUDO_CHANNELS)-1:0]  op_pc,
  input  logic [BANK_W-1:0]                   op_bank,
  input  logic [ROW_W-1:0]                    op_row_first,
  input  logic [ROW_W-1:0]                    op_row_last,
  input  logic [COL_W-1:0]                    op_col_first,
  input  logic [COL_W-1:0]                    op_col_last,
  input  logic [DESC_W-1:0]                   op_descriptor,
  output logic [PSEUDO_CHANNELS-1:0]          op_allocated,

  // DRAM core
  output logic [PSEUDO_CHANNELS-1:0]          dram_cmd_valid,
  output logic [PSEUDO_CHANNELS*CMD_W-1:0]    dram_cmd,
  output logic [PSEUDO_CHANNELS*DATA_W-1:0]   dram_wdata,
  input  logic [PSEUDO_CHANNELS-1:0]          dram_cmd_credit,
  input  logic [PSEUDO_CHANNELS-1:0]          dram_rdata_valid,
  input  logic [PSEUDO_CHANNELS*DATA_W-1:0]   dram_rdata,
  input  logic [PSEUDO_CHANNELS*SPARE_W-1:0]  dram_rdata_spare,

  // Engines
  input  logic [PSEUDO_CHANNELS-1:0]          eng_result_valid,
  input  logic [PSEUDO_CHANNELS*6-1:0]        eng_result_entry,
  input  logic [PSEUDO_CHANNELS-1:0]          eng_result_beat,
  input  logic [PSEUDO_CHANNELS*DATA_W-1:0]   eng_result_data,
  input  logic [PSEUDO_CHANNELS-1:0]          eng_retire_valid,
  input  logic [PSEUDO_CHANNELS*6-1:0]        eng_retire_entry,
  input  logic [PSEUDO_CHANNELS*2-1:0]        eng_retire_status,

  // AXI4-Lite
  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  input  logic [15:0]                         axi_awaddr,
  input  logic [2:0]                          axi_awprot,
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  input  logic [31:0]                         axi_wdata,
  input  logic [3:0]                          axi_wstrb,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  output logic [1:0]                          axi_bresp,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  input  logic [15:0]                         axi_araddr,
  input  logic [2:0]                          axi_arprot,
  output logic                                axi_rvalid,
  input  logic                                axi_rready,
  output logic [31:0]                         axi_rdata,
  output logic [1:0]                          axi_rresp
);

  logic [CHANNELS-1:0]                channel_rst_n;
  logic                               unit_rst_n;
  logic                               port_rst_n;
  logic                               core_ready;

  logic [PSEUDO_CHANNELS-1:0]         spine_cmd_valid;
  logic [PSEUDO_CHANNELS*CMD_W-1:0]   spine_cmd;
  logic [PSEUDO_CHANNELS*DATA_W-1:0]  spine_wdata;
  logic [PSEUDO_CHANNELS-1:0]         channel_cmd_credit;
  logic [PSEUDO_CHANNELS-1:0]         channel_rdata_valid;
  logic [PSEUDO_CHANNELS*DATA_W-1:0]  channel_rdata;
  logic [PSEUDO_CHANNELS*SPARE_W-1:0] channel_rdata_spare;
  logic [PSEUDO_CHANNELS*TAG_W-1:0]   channel_rdata_tag;

  logic [4*PSEUDO_CHANNELS-1:0]       dispatch_pc_hot;
  logic [BANKS-1:0]                   dispatch_bank_hot;
  logic                               dispatch_fence;
  logic [PSEUDO_CHANNELS-1:0]         channel_op_valid;
  logic                               channel_op_fence;
  logic [BANK_W-1:0]                  channel_op_bank;
  logic [ROW_W-1:0]                   channel_op_row_first;
  logic [ROW_W-1:0]                   channel_op_row_last;
  logic [COL_W-1:0]                   channel_op_col_first;
  logic [COL_W-1:0]                   channel_op_col_last;
  logic [DESC_W-1:0]                  channel_op_descriptor;
  logic [PSEUDO_CHANNELS-1:0]         channel_op_credit;
  logic [PSEUDO_CHANNELS-1:0]         channel_op_allocated;

  logic [PSEUDO_CHANNELS-1:0]         fence_drained_valid;
  logic [PSEUDO_CHANNELS*BANK_W-1:0]  fence_drained_bank;
  logic [PSEUDO_CHANNELS-1:0]         fence_release_valid;
  logic [PSEUDO_CHANNELS*BANK_W-1:0]  fence_release_bank;
  logic [PSEUDO_CHANNELS-1:0]         fence_retire_valid;
  logic [PSEUDO_CHANNELS*BANK_W-1:0]  fence_retire_bank;
  logic [PSEUDO_CHANNELS*BANKS-1:0]   bank_near;

  logic [PSEUDO_CHANNELS-1:0]         status_park;
  logic [PSEUDO_CHANNELS-1:0]         status_forward;
  logic [PSEUDO_CHANNELS-1:0]         status_tracking_error;
  logic [PSEUDO_CHANNELS-1:0]         status_retire_error;
  logic                               forward_enable;

  logic                               register_read_request;
  logic [15:0]                        register_read_address;
  logic                               register_read_acknowledge;
  logic [31:0]                        register_read_data;
  logic [1:0]                         register_read_response;
  logic                               register_write_request;
  logic [15:0]                        register_write_address;
  logic [31:0]                        register_write_data;
  logic [3:0]                         register_write_strobe;
  logic                               register_write_acknowledge;
  logic [1:0]                         register_write_response;

  // Reset pipeline
  ord_reset_pipe u_reset_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_rst_n (channel_rst_n),
    .unit_rst_n    (unit_rst_n),
    .port_rst_n    (port_rst_n),
    .core_ready    (core_ready)
  );

  // The host strip, op_allocated and op_ready take the core reset straight from the pin, so
  // that the host credits, the allocation reports and op_ready stop in the first cycle of a
  // core reset. The rest of the operation port follows one cycle later from a pin register,
  // which keeps the raw reset's load small.

  // Host spine
  ord_spine u_spine (
    .clk                 (clk),
    .port_rst_n          (rst_n),
    .rst_n               (unit_rst_n),
    .scan_en             (scan_en),
    .host_cmd_valid      (host_cmd_valid),
    .host_cmd            (host_cmd),
    .host_wdata          (host_wdata),
    .host_cmd_credit     (host_cmd_credit),
    .host_rdata_valid    (host_rdata_valid),
    .host_rdata          (host_rdata),
    .host_rdata_spare    (host_rdata_spare),
    .host_rdata_tag      (host_rdata_tag),
    .channel_cmd_valid   (spine_cmd_valid),
    .channel_cmd         (spine_cmd),
    .channel_wdata       (spine_wdata),
    .channel_cmd_credit  (channel_cmd_credit),
    .channel_rdata_valid (channel_rdata_valid),
    .channel_rdata       (channel_rdata),
    .channel_rdata_spare (channel_rdata_spare),
    .channel_rdata_tag   (channel_rdata_tag)
  );

  // Operation dispatch
  ord_dispatch u_dispatch (
    .clk                   (clk),
    .port_rst_n            (port_rst_n),
    .rst_n                 (unit_rst_n),
    .scan_en               (scan_en),
    .subsystem_rst_n       (rst_n),
    .op_valid              (op_valid),
    .op_ready              (op_ready),
    .op_pc                 (op_pc),
    .op_bank               (op_bank),
    .op_row_first          (op_row_first),
    .op_row_last           (op_row_last),
    .op_col_first          (op_col_first),
    .op_col_last           (op_col_last),
    .op_descriptor         (op_descriptor),
    .dispatch_pc_hot       (dispatch_pc_hot),
    .dispatch_bank_hot     (dispatch_bank_hot),
    .dispatch_fence        (dispatch_fence),
    .channel_op_credit     (channel_op_credit),
    .channel_op_valid      (channel_op_valid),
    .channel_op_fence      (channel_op_fence),
    .channel_op_bank       (channel_op_bank),
    .channel_op_row_first  (channel_op_row_first),
    .channel_op_row_last   (channel_op_row_last),
    .channel_op_col_first  (channel_op_col_first),
    .channel_op_col_last   (channel_op_col_last),
    .channel_op_descriptor (channel_op_descriptor)
  );

  // Bank-mode fences
  ord_fence_sequencer u_fence_sequencer (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .subsystem_rst_n (rst_n),
    .dispatch_pc_onehot   (dispatch_pc_hot),
    .dispatch_bank_onehot (dispatch_bank_hot),
    .dispatch_fence       (dispatch_fence),
    .retire_valid   (fence_retire_valid),
    .retire_bank    (fence_retire_bank),
    .drained_valid  (fence_drained_valid),
    .drained_bank   (fence_drained_bank),
    .release_valid  (fence_release_valid),
    .release_bank   (fence_release_bank),
    .bank_near      (bank_near)
  );

  // Allocation report
  ord_pulse_register #(
    .WIDTH (PSEUDO_CHANNELS)
  ) u_op_allocated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       (channel_op_allocated),
    .q       (op_allocated)
  );

  // Registers
  ord_regfile u_regfile (
    .clk                   (clk),
    .rst_n                 (unit_rst_n),
    .scan_en               (scan_en),
    .read_request          (register_read_request),
    .read_address          (register_read_address),
    .read_acknowledge      (register_read_acknowledge),
    .read_data             (register_read_data),
    .read_response         (register_read_response),
    .write_request         (register_write_request),
    .write_address         (register_write_address),
    .write_data            (register_write_data),
    .write_strobe          (register_write_strobe),
    .write_acknowledge     (register_write_acknowledge),
    .write_response        (register_write_response),
    .status_park           (status_park),
    .status_forward        (status_forward),
    .status_tracking_error (status_tracking_error),
    .status_retire_error   (status_retire_error),
    .bank_near             (bank_near),
    .forward_enable        (forward_enable)
  );

  ord_axi_slave u_axi_slave (
    .axi_clk                    (axi_clk),
    .axi_rst_n                  (axi_rst_n),
    .scan_en                    (scan_en),
    .axi_awvalid                (axi_awvalid),
    .axi_awready                (axi_awready),
    .axi_awaddr                 (axi_awaddr),
    .axi_awprot                 (axi_awprot),
    .axi_wvalid                 (axi_wvalid),
    .axi_wready                 (axi_wready),
    .axi_wdata                  (axi_wdata),
    .axi_wstrb                  (axi_wstrb),
    .axi_bvalid                 (axi_bvalid),
    .axi_bready                 (axi_bready),
    .axi_bresp                  (axi_bresp),
    .axi_arvalid                (axi_arvalid),
    .axi_arready                (axi_arready),
    .axi_araddr                 (axi_araddr),
    .axi_arprot                 (axi_arprot),
    .axi_rvalid                 (axi_rvalid),
    .axi_rready                 (axi_rready),
    .axi_rdata                  (axi_rdata),
    .axi_rresp                  (axi_rresp),
    .core_ready                 (core_ready),
    .register_read_request      (register_read_request),
    .register_read_address      (register_read_address),
    .register_read_acknowledge  (register_read_acknowledge),
    .register_read_data         (register_read_data),
    .register_read_response     (register_read_response),
    .register_write_request     (register_write_request),
    .register_write_address     (register_write_address),
    .register_write_data        (register_write_data),
    .register_write_strobe      (register_write_strobe),
    .register_write_acknowledge (register_write_acknowledge),
    .register_write_response    (register_write_response)
  );

  // Top chains
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // Channel 0, pseudo-channels 0 and 1
  ord_channel u_channel_0 (
    .clk                   (clk),
    .rst_n                 (channel_rst_n[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:0]),
    .scan_out              (scan_out[7:0]),
    .host_cmd_valid        (spine_cmd_valid[1:0]),
    .host_cmd              (spine_cmd[95:0]),
    .host_wdata            (spine_wdata[511:0]),
    .host_cmd_credit       (channel_cmd_credit[1:0]),
    .host_rdata_valid      (channel_rdata_valid[1:0]),
    .host_rdata            (channel_rdata[511:0]),
    .host_rdata_spare      (channel_rdata_spare[7:0]),
    .host_rdata_tag        (channel_rdata_tag[15:0]),
    .op_valid              (channel_op_valid[1:0]),
    .op_fence              (channel_op_fence),
    .op_bank               (channel_op_bank),
    .op_row_first          (channel_op_row_first),
    .op_row_last           (channel_op_row_last),
    .op_col_first          (channel_op_col_first),
    .op_col_last           (channel_op_col_last),
    .op_descriptor         (channel_op_descriptor),
    .op_credit             (channel_op_credit[1:0]),
    .op_allocated          (channel_op_allocated[1:0]),
    .fence_drained_valid   (fence_drained_valid[1:0]),
    .fence_drained_bank    (fence_drained_bank[11:0]),
    .fence_release_valid   (fence_release_valid[1:0]),
    .fence_release_bank    (fence_release_bank[11:0]),
    .fence_retire_valid    (fence_retire_valid[1:0]),
    .fence_retire_bank     (fence_retire_bank[11:0]),
    .config_forward_enable (forward_enable),
    .status_park           (status_park[1:0]),
    .status_forward        (status_forward[1:0]),
    .status_tracking_error (status_tracking_error[1:0]),
    .status_retire_error   (status_retire_error[1:0]),
    .dram_cmd_valid        (dram_cmd_valid[1:0]),
    .dram_cmd              (dram_cmd[95:0]),
    .dram_wdata            (dram_wdata[511:0]),
    .dram_cmd_credit       (dram_cmd_credit[1:0]),
    .dram_rdata_valid      (dram_rdata_valid[1:0]),
    .dram_rdata            (dram_rdata[511:0]),
    .dram_rdata_spare      (dram_rdata_spare[7:0]),
    .eng_result_valid      (eng_result_valid[1:0]),
    .eng_result_entry      (eng_result_entry[11:0]),
    .eng_result_beat       (eng_result_beat[1:0]),
    .eng_result_data       (eng_result_data[511:0]),
    .eng_retire_valid      (eng_retire_valid[1:0]),
    .eng_retire_entry      (eng_retire_entry[11:0]),
    .eng_retire_status     (eng_retire_status[3:0])
  );

  // Channel 1, pseudo-channels 2 and 3
  ord_channel u_channel_1 (
    .clk                   (clk),
    .rst_n                 (channel_rst_n[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:8]),
    .scan_out              (scan_out[15:8]),
    .host_cmd_valid        (spine_cmd_valid[3:2]),
    .host_cmd              (spine_cmd[191:96]),
    .host_wdata            (spine_wdata[1023:512]),
    .host_cmd_credit       (channel_cmd_credit[3:2]),
    .host_rdata_valid      (channel_rdata_valid[3:2]),
    .host_rdata            (channel_rdata[1023:512]),
    .host_rdata_spare      (channel_rdata_spare[15:8]),
    .host_rdata_tag        (channel_rdata_tag[31:16]),
    .op_valid              (channel_op_valid[3:2]),
    .op_fence              (channel_op_fence),
    .op_bank               (channel_op_bank),
    .op_row_first          (channel_op_row_first),
    .op_row_last           (channel_op_row_last),
    .op_col_first          (channel_op_col_first),
    .op_col_last           (channel_op_col_last),
    .op_descriptor         (channel_op_descriptor),
    .op_credit             (channel_op_credit[3:2]),
    .op_allocated          (channel_op_allocated[3:2]),
    .fence_drained_valid   (fence_drained_valid[3:2]),
    .fence_drained_bank    (fence_drained_bank[23:12]),
    .fence_release_valid   (fence_release_valid[3:2]),
    .fence_release_bank    (fence_release_bank[23:12]),
    .fence_retire_valid    (fence_retire_valid[3:2]),
    .fence_retire_bank     (fence_retire_bank[23:12]),
    .config_forward_enable (forward_enable),
    .status_park           (status_park[3:2]),
    .status_forward        (status_forward[3:2]),
    .status_tracking_error (status_tracking_error[3:2]),
    .status_retire_error   (status_retire_error[3:2]),
    .dram_cmd_valid        (dram_cmd_valid[3:2]),
    .dram_cmd              (dram_cmd[191:96]),
    .dram_wdata            (dram_wdata[1023:512]),
    .dram_cmd_credit       (dram_cmd_credit[3:2]),
    .dram_rdata_valid      (dram_rdata_valid[3:2]),
    .dram_rdata            (dram_rdata[1023:512]),
    .dram_rdata_spare      (dram_rdata_spare[15:8]),
    .eng_result_valid      (eng_result_valid[3:2]),
    .eng_result_entry      (eng_result_entry[23:12]),
    .eng_result_beat       (eng_result_beat[3:2]),
    .eng_result_data       (eng_result_data[1023:512]),
    .eng_retire_valid      (eng_retire_valid[3:2]),
    .eng_retire_entry      (eng_retire_entry[23:12]),
    .eng_retire_status     (eng_retire_status[7:4])
  );

  // Channel 2, pseudo-channels 4 and 5
  ord_channel u_channel_2 (
    .clk                   (clk),
    .rst_n                 (channel_rst_n[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[23:16]),
    .scan_out              (scan_out[23:16]),
    .host_cmd_valid        (spine_cmd_valid[5:4]),
    .host_cmd              (spine_cmd[287:192]),
    .host_wdata            (spine_wdata[1535:1024]),
    .host_cmd_credit       (channel_cmd_credit[5:4]),
    .host_rdata_valid      (channel_rdata_valid[5:4]),
    .host_rdata            (channel_rdata[1535:1024]),
    .host_rdata_spare      (channel_rdata_spare[23:16]),
    .host_rdata_tag        (channel_rdata_tag[47:32]),
    .op_valid              (channel_op_valid[5:4]),
    .op_fence              (channel_op_fence),
    .op_bank               (channel_op_bank),
    .op_row_first          (channel_op_row_first),
    .op_row_last           (channel_op_row_last),
    .op_col_first          (channel_op_col_first),
    .op_col_last           (channel_op_col_last),
    .op_descriptor         (channel_op_descriptor),
    .op_credit             (channel_op_credit[5:4]),
    .op_allocated          (channel_op_allocated[5:4]),
    .fence_drained_valid   (fence_drained_valid[5:4]),
    .fence_drained_bank    (fence_drained_bank[35:24]),
    .fence_release_valid   (fence_release_valid[5:4]),
    .fence_release_bank    (fence_release_bank[35:24]),
    .fence_retire_valid    (fence_retire_valid[5:4]),
    .fence_retire_bank     (fence_retire_bank[35:24]),
    .config_forward_enable (forward_enable),
    .status_park           (status_park[5:4]),
    .status_forward        (status_forward[5:4]),
    .status_tracking_error (status_tracking_error[5:4]),
    .status_retire_error   (status_retire_error[5:4]),
    .dram_cmd_valid        (dram_cmd_valid[5:4]),
    .dram_cmd              (dram_cmd[287:192]),
    .dram_wdata            (dram_wdata[1535:1024]),
    .dram_cmd_credit       (dram_cmd_credit[5:4]),
    .dram_rdata_valid      (dram_rdata_valid[5:4]),
    .dram_rdata            (dram_rdata[1535:1024]),
    .dram_rdata_spare      (dram_rdata_spare[23:16]),
    .eng_result_valid      (eng_result_valid[5:4]),
    .eng_result_entry      (eng_result_entry[35:24]),
    .eng_result_beat       (eng_result_beat[5:4]),
    .eng_result_data       (eng_result_data[1535:1024]),
    .eng_retire_valid      (eng_retire_valid[5:4]),
    .eng_retire_entry      (eng_retire_entry[35:24]),
    .eng_retire_status     (eng_retire_status[11:8])
  );

  // Channel 3, pseudo-channels 6 and 7
  ord_channel u_channel_3 (
    .clk                   (clk),
    .rst_n                 (channel_rst_n[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[31:24]),
    .scan_out              (scan_out[31:24]),
    .host_cmd_valid        (spine_cmd_valid[7:6]),
    .host_cmd              (spine_cmd[383:288]),
    .host_wdata            (spine_wdata[2047:1536]),
    .host_cmd_credit       (channel_cmd_credit[7:6]),
    .host_rdata_valid      (channel_rdata_valid[7:6]),
    .host_rdata            (channel_rdata[2047:1536]),
    .host_rdata_spare      (channel_rdata_spare[31:24]),
    .host_rdata_tag        (channel_rdata_tag[63:48]),
    .op_valid              (channel_op_valid[7:6]),
    .op_fence              (channel_op_fence),
    .op_bank               (channel_op_bank),
    .op_row_first          (channel_op_row_first),
    .op_row_last           (channel_op_row_last),
    .op_col_first          (channel_op_col_first),
    .op_col_last           (channel_op_col_last),
    .op_descriptor         (channel_op_descriptor),
    .op_credit             (channel_op_credit[7:6]),
    .op_allocated          (channel_op_allocated[7:6]),
    .fence_drained_valid   (fence_drained_valid[7:6]),
    .fence_drained_bank    (fence_drained_bank[47:36]),
    .fence_release_valid   (fence_release_valid[7:6]),
    .fence_release_bank    (fence_release_bank[47:36]),
    .fence_retire_valid    (fence_retire_valid[7:6]),
    .fence_retire_bank     (fence_retire_bank[47:36]),
    .config_forward_enable (forward_enable),
    .status_park           (status_park[7:6]),
    .status_forward        (status_forward[7:6]),
    .status_tracking_error (status_tracking_error[7:6]),
    .status_retire_error   (status_retire_error[7:6]),
    .dram_cmd_valid        (dram_cmd_valid[7:6]),
    .dram_cmd              (dram_cmd[383:288]),
    .dram_wdata            (dram_wdata[2047:1536]),
    .dram_cmd_credit       (dram_cmd_credit[7:6]),
    .dram_rdata_valid      (dram_rdata_valid[7:6]),
    .dram_rdata            (dram_rdata[2047:1536]),
    .dram_rdata_spare      (dram_rdata_spare[31:24]),
    .eng_result_valid      (eng_result_valid[7:6]),
    .eng_result_entry      (eng_result_entry[47:36]),
    .eng_result_beat       (eng_result_beat[7:6]),
    .eng_result_data       (eng_result_data[2047:1536]),
    .eng_retire_valid      (eng_retire_valid[7:6]),
    .eng_retire_entry      (eng_retire_entry[47:36]),
    .eng_retire_status     (eng_retire_status[15:12])
  );

endmodule
