// Read return of one pseudo-channel. DRAM read data has no back-pressure and
// takes the output register first, with the tag of its read from the in-order
// tag queue and its spare bits passed through. Forwarded beats wait in a
// three-beat FIFO (the SRAM data register and a two-beat skid), each with the
// failed bit of its entry, which leaves as spare bit 0 (poison). A forward may
// start its SRAM read only when no DRAM return holds the port and the FIFO has
// room for every beat already in flight.
module ord_return_merge
  import ord_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // DRAM read return
  input  logic               dram_rdata_valid,
  input  logic [DATA_W-1:0]  dram_rdata,
  input  logic [SPARE_W-1:0] dram_rdata_spare,

  // Read tags
  input  logic               read_issue,
  input  logic [TAG_W-1:0]   read_tag,
  output logic               read_tag_ok,

  // Forwarded beats
  input  logic               forward_read,
  input  logic [TAG_W-1:0]   forward_tag,
  input  logic               forward_poison,
  input  logic [DATA_W-1:0]  forward_data,
  output logic               port_ok,

  // Host read return
  output logic               host_rdata_valid,
  output logic [DATA_W-1:0]  host_rdata,
  output logic [SPARE_W-1:0] host_rdata_spare,
  output logic [TAG_W-1:0]   host_rdata_tag
);

  localparam int TAG_PTR_W = $clog2(READ_TAG_DEPTH);
  localparam int BEATS = 3;
  localparam int BEAT_PTR_W = 2;

  // DRAM pin register
  logic               pin_valid;
  logic [DATA_W-1:0]  pin_data;
  logic [SPARE_W-1:0] pin_spare;
  logic               pin_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (dram_rdata_valid || pin_valid) begin
      pin_valid <= dram_rdata_valid;
    end
  end

  ord_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (dram_rdata_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= dram_rdata;
    pin_spare <= dram_rdata_spare;
  end

  // Read-tag queue. Pointers carry a wrap bit, so that the read issue only
  // moves a pointer and needs no count.
  logic [TAG_PTR_W:0] tag_write_ptr;
  logic [TAG_PTR_W:0] tag_read_ptr;
  logic [TAG_W-1:0]   tag_slot [READ_TAG_DEPTH];

  logic [TAG_PTR_W:0] tag_used;

  assign tag_used = tag_write_ptr - tag_read_ptr;

  // A tag is written from the DRAM command register, a cycle after its read
  // issue, and the room flag is registered, so up to three reads are not yet
  // counted when it is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag_ok <= 1'b0;
    end else if (read_tag_ok != (tag_used < (TAG_PTR_W + 1)'(READ_TAG_DEPTH - 2))) begin
      read_tag_ok <= (tag_used < (TAG_PTR_W + 1)'(READ_TAG_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      tag_read_ptr <= '0;
    end else begin
      if (read_issue) begin
        tag_write_ptr <= tag_write_ptr + 1'b1;
      end
      if (pin_valid) begin
        tag_read_ptr <= tag_read_ptr + 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < READ_TAG_DEPTH; slot++) begin : g_tag
    always_ff @(posedge clk) begin
      if (read_issue && (tag_write_ptr[TAG_PTR_W-1:0] == TAG_PTR_W'(slot))) begin
        tag_slot[slot] <= read_tag;
      end
    end
  end

  // Forwarded beat FIFO
  logic                  read_in_flight;
  logic [TAG_W-1:0]      read_in_flight_tag;
  logic                  read_in_flight_poison;
  logic [BEAT_PTR_W-1:0] beat_write_ptr;
  logic [BEAT_PTR_W-1:0] beat_read_ptr;
  logic [1:0]            beat_count;
  logic [DATA_W-1:0]     beat_data [BEATS];
  logic [TAG_W-1:0]      beat_tag [BEATS];
  logic                  beat_poison [BEATS];
  logic                  beat_pop;

  assign port_ok = !pin_valid && ((3'(beat_count) + 3'(read_in_flight)) < 3'(BEATS));
  assign beat_pop = !pin_valid && (beat_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
    end else if (forward_read || read_in_flight) begin
      read_in_flight <= forward_read;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_read) begin
      read_in_flight_tag <= forward_tag;
      read_in_flight_poison <= forward_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= '0;
      beat_read_ptr <= '0;
      beat_count <= '0;
    end else begin
      if (read_in_flight) begin
        beat_write_ptr <= (beat_write_ptr == BEAT_PTR_W'(BEATS - 1)) ? '0 : beat_write_ptr + 1'b1;
      end
      if (beat_pop) begin
        beat_read_ptr <= (beat_read_ptr == BEAT_PTR_W'(BEATS - 1)) ? '0 : beat_read_ptr + 1'b1;
      end
      if (read_in_flight && !beat_pop) begin
        beat_count <= beat_count + 1'b1;
      end else if (beat_pop && !read_in_flight) begin
        beat_count <= beat_count - 1'b1;
      end
    end
  end

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic              beat_clk;
    logic [DATA_W-1:0] data_q;
    logic [TAG_W-1:0]  tag_q;
    logic              poison_q;

    assign beat_data[beat] = data_q;
    assign beat_tag[beat] = tag_q;
    assign beat_poison[beat] = poison_q;

    ord_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (read_in_flight && (beat_write_ptr == BEAT_PTR_W'(beat))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= forward_data;
      tag_q <= read_in_flight_tag;
      poison_q <= read_in_flight_poison;
    end
  end

  // Output register
  logic output_load;
  logic output_clk;

  assign output_load = pin_valid || beat_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rdata_valid <= 1'b0;
    end else if (output_load || host_rdata_valid) begin
      host_rdata_valid <= output_load;
    end
  end

  ord_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic [DATA_W-1:0] head_beat_data;
  logic [TAG_W-1:0]  head_beat_tag;
  logic              head_beat_poison;

  always_comb begin
    head_beat_data = '0;
    head_beat_tag = '0;
    head_beat_poison = 1'b0;
    for (int beat = 0; beat < BEATS; beat++) begin
      head_beat_data = head_beat_data | ((beat_read_ptr == BEAT_PTR_W'(beat)) ? beat_data[beat] : '0);
      head_beat_tag = head_beat_tag | ((beat_read_ptr == BEAT_PTR_W'(beat)) ? beat_tag[beat] : '0);
      head_beat_poison = head_beat_poison | ((beat_read_ptr == BEAT_PTR_W'(beat)) && beat_poison[beat]);
    end
  end

  always_ff @(posedge output_clk) begin
    host_rdata <= pin_valid ? pin_data : head_beat_data;
    host_rdata_spare <= pin_valid ? pin_spare : SPARE_W'(head_beat_poison);
    host_rdata_tag <= pin_valid ? tag_slot[tag_read_ptr[TAG_PTR_W-1:0]] : head_beat_tag;
  end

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

  // Invariants
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) pin_valid |-> (tag_write_ptr != tag_read_ptr));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) read_in_flight |-> (beat_count < 2'(BEATS)) || beat_pop);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) read_issue |-> (tag_used < (TAG_PTR_W + 1)'(READ_TAG_DEPTH)));

endmodule
