// One spine register stage for one pseudo-channel, both directions
module ord_spine_stage
  import ord_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              command_valid_in,
  input  logic [CMD_W-1:0]  command_in,
  input  logic [DATA_W-1:0] write_data_in,
  output logic              command_valid_out,
  output logic [CMD_W-1:0]  command_out,
  output logic [DATA_W-1:0] write_data_out,

  input  logic               credit_in,
  input  logic               read_valid_in,
  input  logic [DATA_W-1:0]  read_data_in,
  input  logic [SPARE_W-1:0] read_spare_in,
  input  logic [TAG_W-1:0]   read_tag_in,
  output logic               credit_out,
  output logic               read_valid_out,
  output logic [DATA_W-1:0]  read_data_out,
  output logic [SPARE_W-1:0] read_spare_out,
  output logic [TAG_W-1:0]   read_tag_out
);

  localparam int GROUP_WIDTH = 64;
  localparam int GROUPS = DATA_W / GROUP_WIDTH;

  logic write_in;

  // Pulses
  ord_pulse_register #(
    .WIDTH (3)
  ) u_pulses (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       ({read_valid_in, credit_in, command_valid_in}),
    .q       ({read_valid_out, credit_out, command_valid_out})
  );

  // Command
  ord_gated_register #(
    .WIDTH (CMD_W)
  ) u_command (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (command_valid_in),
    .d       (command_in),
    .q       (command_out)
  );

  // Write data loads only with a WRITE, which is the only command that carries it
  assign write_in = command_valid_in & (command_in[CMD_OPCODE_LSB +: 4] == OPCODE_WRITE);

  for (genvar g = 0; g < GROUPS; g++) begin : g_write_data
    ord_gated_register #(
      .WIDTH (GROUP_WIDTH)
    ) u_group (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_in),
      .d       (write_data_in[g*GROUP_WIDTH +: GROUP_WIDTH]),
      .q       (write_data_out[g*GROUP_WIDTH +: GROUP_WIDTH])
    );
  end

  // Read return
  ord_gated_register #(
    .WIDTH (SPARE_W + TAG_W)
  ) u_read_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_valid_in),
    .d       ({read_spare_in, read_tag_in}),
    .q       ({read_spare_out, read_tag_out})
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_read_data
    ord_gated_register #(
      .WIDTH (GROUP_WIDTH)
    ) u_group (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_valid_in),
      .d       (read_data_in[g*GROUP_WIDTH +: GROUP_WIDTH]),
      .q       (read_data_out[g*GROUP_WIDTH +: GROUP_WIDTH])
    );
  end

endmodule
