// Result buffer of one pseudo-channel: two single-port 64x256 SRAMs, one per
// result beat, row = entry. An engine beat for an ACTIVE entry is written in
// the cycle after its pin register, or into the bank's one-beat write buffer
// when a forward reads that bank in that cycle. Engine beats are never held
// off. A full write buffer is written in the next cycle, and forward reads of
// its bank wait until then.
module ord_result_buffer
  import ord_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Engine result port
  input  logic                    eng_result_valid,
  input  logic [5:0]              eng_result_entry,
  input  logic                    eng_result_beat,
  input  logic [DATA_W-1:0]       eng_result_data,
  input  logic [TRACKED_OPS-1:0]  active,
  output logic                    result_set,
  output logic [ENTRY_W-1:0]      result_index,
  output logic                    result_beat,
  output logic                    result_error,

  // Forward reads
  input  logic                    read,
  input  logic [ENTRY_W-1:0]      read_index,
  input  logic                    read_beat,
  output logic [1:0]              bank_blocked,
  output logic [DATA_W-1:0]       read_data
);

  // Pin register
  logic              pin_valid;
  logic [5:0]        pin_entry;
  logic              pin_beat;
  logic [DATA_W-1:0] pin_data;
  logic              pin_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (eng_result_valid || pin_valid) begin
      pin_valid <= eng_result_valid;
    end
  end

  ord_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (eng_result_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_entry <= eng_result_entry;
    pin_beat <= eng_result_beat;
    pin_data <= eng_result_data;
  end

  // Accept only beats for ACTIVE entries
  logic [TRACKED_OPS-1:0] pin_vec;
  logic                   accept;

  for (genvar entry = 0; entry < TRACKED_OPS; entry++) begin : g_decode
    assign pin_vec[entry] = (pin_entry == 6'(entry));
  end

  assign accept = pin_valid && (|(pin_vec & active));
  assign result_set = accept;
  assign result_index = pin_entry[ENTRY_W-1:0];
  assign result_beat = pin_beat;
  assign result_error = pin_valid && !accept;

  // Banks
  logic [1:0]              bank_read;
  logic [1:0]              ram_enable;
  logic [1:0][5:0]         ram_address;
  logic [DATA_W-1:0]       ram_write_data [2];
  logic [DATA_W-1:0]       bank_data [2];
  logic                    read_beat_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic               incoming;
    logic               buffer_load;
    logic               buffer_valid;
    logic [ENTRY_W-1:0] buffer_row;
    logic [DATA_W-1:0]  buffer_data;
    logic               buffer_clk;
    logic [5:0]         address;

    assign incoming = accept && (pin_beat == 1'(bank));
    assign bank_read[bank] = read && (read_beat == 1'(bank));
    assign buffer_load = incoming && (buffer_valid || bank_read[bank]);
    assign bank_blocked[bank] = buffer_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid <= 1'b0;
      end else if (buffer_valid || buffer_load) begin
        buffer_valid <= buffer_load;
      end
    end

    ord_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_row <= pin_entry[ENTRY_W-1:0];
      buffer_data <= pin_data;
    end

    assign address = bank_read[bank] ? 6'(read_index) : (buffer_valid ? 6'(buffer_row) : pin_entry);

    assign ram_enable[bank] = bank_read[bank] || buffer_valid || incoming;
    assign ram_address[bank] = address;
    assign ram_write_data[bank] = buffer_valid ? buffer_data : pin_data;

    // Assertions start once the local reset has been low for eight cycles in a row.
    // From a random start the reset pipeline holds any pattern for its first cycles,
    // and the state means nothing before a reset. Nothing else reads these registers.
    logic [2:0] reset_low_cycles = '0;
    logic       checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        reset_low_cycles <= '0;
      end else if (reset_low_cycles != 3'd7) begin
        reset_low_cycles <= reset_low_cycles + 3'd1;
      end else begin
        checks_armed <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(bank_read[bank] && buffer_valid));
  end

  ord_sram_64x256 u_result_ram_0 (
    .clk          (clk),
    .chip_enable  (ram_enable[0]),
    .write_enable (!bank_read[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (bank_data[0])
  );

  ord_sram_64x256 u_result_ram_1 (
    .clk          (clk),
    .chip_enable  (ram_enable[1]),
    .write_enable (!bank_read[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (bank_data[1])
  );

  always_ff @(posedge clk) begin
    if (read) begin
      read_beat_q <= read_beat;
    end
  end

  assign read_data = read_beat_q ? bank_data[1] : bank_data[0];

endmodule
