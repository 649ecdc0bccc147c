// Core-domain register file. The AXI4-Lite slave holds a request level with its address and
// data until the acknowledge comes back, and the access itself takes place in the first clk
// cycle that sees the request. The acknowledge follows the request level, so it falls again
// once the slave has dropped the request, or when an AXI reset has cleared it.
module ord_regfile
  import ord_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Request from the AXI4-Lite slave
  input  logic                               request,
  input  logic                               request_write,
  // Byte lanes and data bits that no register field uses are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                        request_address,
  input  logic [31:0]                        request_write_data,
  input  logic [3:0]                         request_write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               acknowledge,
  output logic [31:0]                        response_read_data,
  output logic [1:0]                         response,

  // Partition status pulses
  input  logic [PSEUDO_CHANNELS-1:0]         status_park,
  input  logic [PSEUDO_CHANNELS-1:0]         status_forward,
  input  logic [PSEUDO_CHANNELS-1:0]         status_tracking_error,
  input  logic [PSEUDO_CHANNELS-1:0]         status_retire_error,

  input  logic [PSEUDO_CHANNELS*BANKS-1:0]   bank_near,
  output logic                               forward_enable
);

  localparam int KINDS = 4;

  localparam logic [31:0] ID_VALUE = 32'h4C4F5244;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(DRAM_CREDITS), 8'(INTAKE_DEPTH), 8'(TRACKED_OPS)};

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  logic [KINDS*PSEUDO_CHANNELS-1:0] status;
  logic [31:0]                      counter [PSEUDO_CHANNELS][KINDS];
  logic                             access;
  logic                             is_id;
  logic                             is_control;
  logic                             is_config;
  logic                             is_counter;
  logic                             is_bank_mode;
  logic                             mapped;
  logic [31:0]                      read_value;
  logic [31:0]                      bank_word;
  logic [31:0]                      counter_word;

  // Status pulses, in the order of the counters at each pseudo-channel's address
  ord_pulse_register #(
    .WIDTH (KINDS * PSEUDO_CHANNELS)
  ) u_status (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       ({status_retire_error, status_tracking_error, status_forward, status_park}),
    .q       (status)
  );

  // Event counters, which wrap
  for (genvar p = 0; p < PSEUDO_CHANNELS; p++) begin : g_pc
    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      ord_gated_reset_register #(
        .WIDTH (32)
      ) u_counter (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (status[k*PSEUDO_CHANNELS+p]),
        .d       (counter[p][k] + 32'd1),
        .q       (counter[p][k])
      );
    end
  end

  // Handshake
  ord_pulse_register #(
    .WIDTH (1)
  ) u_acknowledge (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       (request),
    .q       (acknowledge)
  );

  assign access = request & !acknowledge;

  // Address map, on word addresses
  assign is_id = (request_address[15:2] == 14'h0000);
  assign is_control = (request_address[15:2] == 14'h0001);
  assign is_config = (request_address[15:2] == 14'h0002);
  assign is_counter = (request_address[15:7] == 9'h002);
  assign is_bank_mode = (request_address[15:6] == 10'h008);
  assign mapped = is_id | is_control | is_config | is_counter | is_bank_mode;

  assign counter_word = counter[request_address[6:4]][request_address[3:2]];
  assign bank_word = bank_near[request_address[5:2]*32 +: 32];

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_control) begin
      read_value = {31'd0, forward_enable};
    end
    if (is_config) begin
      read_value = CONFIG_VALUE;
    end
    if (is_counter) begin
      read_value = counter_word;
    end
    if (is_bank_mode) begin
      read_value = bank_word;
    end
  end

  // Response, held until the next access
  ord_gated_register #(
    .WIDTH (34)
  ) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access),
    .d       ({mapped ? RESPONSE_OKAY : RESPONSE_DECERR, request_write ? 32'd0 : read_value}),
    .q       ({response, response_read_data})
  );

  // CONTROL, where only byte 0 holds a field
  ord_gated_reset_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (access & request_write & is_control & request_write_strobe[0]),
    .d       (request_write_data[0]),
    .q       (forward_enable)
  );

endmodule
