// Core-domain register file. The AXI4-Lite slave holds a read request and a write request,
// each a level with its own address, until its acknowledge comes back, and each access takes
// place in the first clk cycle that sees its request. A read and a write seen at the same edge
// are both performed there, and the read returns the value from before the write. Each
// acknowledge follows its request level two clk cycles later, so it falls
// again once the slave has dropped the request, or when an AXI reset has cleared it.
module ord_regfile
  import ord_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Requests from the AXI4-Lite slave
  input  logic                               read_request,
  // Byte lanes and data bits that no register field uses are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                        read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               read_acknowledge,
  output logic [31:0]                        read_data,
  output logic [1:0]                         read_response,
  input  logic                               write_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                        write_address,
  input  logic [31:0]                        write_data,
  input  logic [3:0]                         write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               write_acknowledge,
  output logic [1:0]                         write_response,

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
  logic                             read_seen;
  logic                             write_seen;
  logic                             read_access;
  logic                             write_access;
  logic                             is_id;
  logic                             is_control;
  logic                             is_config;
  logic                             is_counter;
  logic                             is_bank_mode;
  logic                             mapped;
  logic                             write_control;
  logic                             write_mapped;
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
      // Four bytes, each counting when every byte below it is full. The full
      // flags are registered with their bytes, so no carry ripples.
      logic       event_now;
      logic [2:0] byte_full;

      assign event_now = status[k*PSEUDO_CHANNELS+p];

      for (genvar b = 0; b < 4; b++) begin : g_byte
        logic [7:0] value;
        logic       step;

        if (b == 0) begin : g_first
          assign step = event_now;
        end else begin : g_carry
          assign step = event_now && (&byte_full[b-1:0]);
        end

        if (b < 3) begin : g_flagged
          ord_gated_reset_register #(
            .WIDTH (9)
          ) u_byte (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (step),
            .d       ({value == 8'hFE, value + 8'd1}),
            .q       ({byte_full[b], value})
          );
        end else begin : g_last
          ord_gated_reset_register #(
            .WIDTH (8)
          ) u_byte (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (step),
            .d       (value + 8'd1),
            .q       (value)
          );
        end

        assign counter[p][k][8*b +: 8] = value;
      end
    end
  end

  // Handshakes. The slave raises each request at the edge that takes the transfer, and its
  // acknowledge lags it by two clk cycles so that the response still comes two axi_clk edges
  // after the take.
  ord_pulse_register #(
    .WIDTH (4)
  ) u_acknowledge (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       ({read_seen, read_request, write_seen, write_request}),
    .q       ({read_acknowledge, read_seen, write_acknowledge, write_seen})
  );

  assign read_access = read_request & !read_seen;
  assign write_access = write_request & !write_seen;

  // Address map, on word addresses
  assign is_id = (read_address[15:2] == 14'h0000);
  assign is_control = (read_address[15:2] == 14'h0001);
  assign is_config = (read_address[15:2] == 14'h0002);
  assign is_counter = (read_address[15:7] == 9'h002);
  assign is_bank_mode = (read_address[15:6] == 10'h008);
  assign mapped = is_id | is_control | is_config | is_counter | is_bank_mode;

  assign write_control = (write_address[15:2] == 14'h0001);
  assign write_mapped = (write_address[15:2] <= 14'h0002) | (write_address[15:7] == 9'h002) | (write_address[15:6] == 10'h008);

  // The decoded read is registered with CONTROL as it is at the access edge, and the reply is
  // selected from it until the slave samples it with the acknowledge, two clk cycles later. A
  // counter or bank mode read may so include events of those cycles.
  logic        read_mapped;
  logic        read_id;
  logic        read_control;
  logic        read_config;
  logic        read_counter;
  logic        read_bank_mode;
  logic [4:0]  read_index;
  logic        read_forward_enable;
  logic        written_mapped;
  logic        written_control;
  logic        control_data;
  logic        control_strobe;
  logic        performed;

  ord_gated_register #(
    .WIDTH (12)
  ) u_read_access (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_access),
    .d       ({mapped, is_id, is_control, is_config, is_counter, is_bank_mode, read_address[6:2], forward_enable}),
    .q       ({read_mapped, read_id, read_control, read_config, read_counter, read_bank_mode, read_index, read_forward_enable})
  );

  ord_gated_register #(
    .WIDTH (4)
  ) u_write_access (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_access),
    .d       ({write_mapped, write_control, write_data[0], write_strobe[0]}),
    .q       ({written_mapped, written_control, control_data, control_strobe})
  );

  assign counter_word = counter[read_index[4:2]][read_index[1:0]];
  assign bank_word = bank_near[read_index[3:0]*32 +: 32];

  always_comb begin
    read_value = '0;
    if (read_id) begin
      read_value = ID_VALUE;
    end
    if (read_control) begin
      read_value = {31'd0, read_forward_enable};
    end
    if (read_config) begin
      read_value = CONFIG_VALUE;
    end
    if (read_counter) begin
      read_value = counter_word;
    end
    if (read_bank_mode) begin
      read_value = bank_word;
    end
  end

  assign read_response = read_mapped ? RESPONSE_OKAY : RESPONSE_DECERR;
  assign read_data = read_value;
  assign write_response = written_mapped ? RESPONSE_OKAY : RESPONSE_DECERR;

  // CONTROL, where only byte 0 holds a field. It is written from the registered access, one
  // clk cycle after the access edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      performed <= 1'b0;
    end else if (write_access || performed) begin
      performed <= write_access;
    end
  end


  ord_gated_reset_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (performed & written_control & control_strobe),
    .d       (control_data),
    .q       (forward_enable)
  );

endmodule
