// Host spine: a register stage in the host strip at the pins and one at mid-spine,
// in both directions, for every pseudo-channel. Commands pass strip then mid-spine on
// their way to the partitions, and read returns and credits pass mid-spine then strip on
// their way back, so every pseudo-channel sees the same two-cycle latency each way.
module ord_spine
  import ord_pkg::*;
(
  input  logic                                clk,
  input  logic                                port_rst_n,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Host pins
  input  logic [PSEUDO_CHANNELS-1:0]          host_cmd_valid,
  input  logic [PSEUDO_CHANNELS*CMD_W-1:0]    host_cmd,
  input  logic [PSEUDO_CHANNELS*DATA_W-1:0]   host_wdata,
  output logic [PSEUDO_CHANNELS-1:0]          host_cmd_credit,
  output logic [PSEUDO_CHANNELS-1:0]          host_rdata_valid,
  output logic [PSEUDO_CHANNELS*DATA_W-1:0]   host_rdata,
  output logic [PSEUDO_CHANNELS*SPARE_W-1:0]  host_rdata_spare,
  output logic [PSEUDO_CHANNELS*TAG_W-1:0]    host_rdata_tag,

  // Partition side
  output logic [PSEUDO_CHANNELS-1:0]          channel_cmd_valid,
  output logic [PSEUDO_CHANNELS*CMD_W-1:0]    channel_cmd,
  output logic [PSEUDO_CHANNELS*DATA_W-1:0]   channel_wdata,
  input  logic [PSEUDO_CHANNELS-1:0]          channel_cmd_credit,
  input  logic [PSEUDO_CHANNELS-1:0]          channel_rdata_valid,
  input  logic [PSEUDO_CHANNELS*DATA_W-1:0]   channel_rdata,
  input  logic [PSEUDO_CHANNELS*SPARE_W-1:0]  channel_rdata_spare,
  input  logic [PSEUDO_CHANNELS*TAG_W-1:0]    channel_rdata_tag
);

  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_pc
    logic               command_valid;
    logic [CMD_W-1:0]   command;
    logic [DATA_W-1:0]  write_data;
    logic               credit;
    logic               read_valid;
    logic [DATA_W-1:0]  read_data;
    logic [SPARE_W-1:0] read_spare;
    logic [TAG_W-1:0]   read_tag;

    // Host strip
    ord_spine_stage u_strip (
      .clk               (clk),
      .rst_n             (port_rst_n),
      .scan_en           (scan_en),
      .command_valid_in  (host_cmd_valid[p]),
      .command_in        (host_cmd[p*CMD_W +: CMD_W]),
      .write_data_in     (host_wdata[p*DATA_W +: DATA_W]),
      .command_valid_out (command_valid),
      .command_out       (command),
      .write_data_out    (write_data),
      .credit_in         (credit),
      .read_valid_in     (read_valid),
      .read_data_in      (read_data),
      .read_spare_in     (read_spare),
      .read_tag_in       (read_tag),
      .credit_out        (host_cmd_credit[p]),
      .read_valid_out    (host_rdata_valid[p]),
      .read_data_out     (host_rdata[p*DATA_W +: DATA_W]),
      .read_spare_out    (host_rdata_spare[p*SPARE_W +: SPARE_W]),
      .read_tag_out      (host_rdata_tag[p*TAG_W +: TAG_W])
    );

    // Mid-spine
    ord_spine_stage u_mid (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .command_valid_in  (command_valid),
      .command_in        (command),
      .write_data_in     (write_data),
      .command_valid_out (channel_cmd_valid[p]),
      .command_out       (channel_cmd[p*CMD_W +: CMD_W]),
      .write_data_out    (channel_wdata[p*DATA_W +: DATA_W]),
      .credit_in         (channel_cmd_credit[p]),
      .read_valid_in     (channel_rdata_valid[p]),
      .read_data_in      (channel_rdata[p*DATA_W +: DATA_W]),
      .read_spare_in     (channel_rdata_spare[p*SPARE_W +: SPARE_W]),
      .read_tag_in       (channel_rdata_tag[p*TAG_W +: TAG_W]),
      .credit_out        (credit),
      .read_valid_out    (read_valid),
      .read_data_out     (read_data),
      .read_spare_out    (read_spare),
      .read_tag_out      (read_tag)
    );
  end

endmodule
