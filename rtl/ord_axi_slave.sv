// AXI4-Lite slave on axi_clk. It serves one transfer at a time: after a handshake every ready
// stays low until the last response handshake, except the one for a write's missing half. A
// read and a complete write each go to the core-domain register file on their own request
// level, raised at the edge that takes them, so an AXI4-Lite reset at the next edge cannot drop
// either. A read taken with a write is answered first, and the write only after its handshake.
// axi_clk is clk divided by two with a fixed phase, so the handshake crosses without
// synchronizers.
module ord_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  // The protection type is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Core domain
  input  logic        core_ready,
  output logic        register_read_request,
  output logic [15:0] register_read_address,
  input  logic        register_read_acknowledge,
  input  logic [31:0] register_read_data,
  input  logic [1:0]  register_read_response,
  output logic        register_write_request,
  output logic [15:0] register_write_address,
  output logic [31:0] register_write_data,
  output logic [3:0]  register_write_strobe,
  input  logic        register_write_acknowledge,
  input  logic [1:0]  register_write_response
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef struct packed {
    logic address_held;
    logic data_held;
    logic read_held;
    logic write_cut;
    logic read_cut;
    logic write_request;
    logic read_request;
    logic write_response;
    logic read_response;
    logic address_ready;
    logic data_ready;
    logic read_ready;
  } control_t;

  control_t    state;
  control_t    state_next;
  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        write_wait;
  logic        read_wait;
  logic        write_done;
  logic        read_done;
  logic        idle;
  logic [1:0]  write_code;
  logic [1:0]  read_code;
  logic [31:0] read_value;

  assign address_take = axi_awvalid & state.address_ready;
  assign data_take = axi_wvalid & state.data_ready;
  assign read_take = axi_arvalid & state.read_ready;

  // Transfer sequence
  always_comb begin
    state_next = state;
    state_next.address_held = state.address_held | address_take;
    state_next.data_held = state.data_held | data_take;
    state_next.read_held = state.read_held | read_take;
    state_next.write_response = state.write_response & !axi_bready;
    state_next.read_response = state.read_response & !axi_rready;

    // Requests, raised at the take and held until the acknowledge or a core reset
    write_wait = state.write_request & core_ready & !register_write_acknowledge;
    read_wait = state.read_request & core_ready & !register_read_acknowledge;
    state_next.write_request = write_wait | (core_ready & !state.write_cut & (address_take | data_take) & state_next.address_held & state_next.data_held);
    state_next.read_request = read_wait | (core_ready & read_take);

    // Answers. A read always goes first, so a write waits until no read is open.
    read_done = state.read_held & !read_wait;
    write_done = state.address_held & state.data_held & !write_wait & !state.read_held & !state.read_response;
    if (read_done) begin
      state_next.read_held = 1'b0;
      state_next.read_cut = 1'b0;
      state_next.read_response = 1'b1;
    end
    if (write_done) begin
      state_next.address_held = 1'b0;
      state_next.data_held = 1'b0;
      state_next.write_cut = 1'b0;
      state_next.write_response = 1'b1;
    end

    // A held transfer that a core reset cuts off is answered with SLVERR once it is complete
    if (!core_ready) begin
      state_next.write_cut = state_next.address_held | state_next.data_held;
      state_next.read_cut = state_next.read_held;
    end

    // Readies
    idle = !(state_next.address_held | state_next.data_held | state_next.read_held | state_next.write_response | state_next.read_response);
    state_next.address_ready = core_ready & (idle | (state_next.data_held & !state_next.address_held));
    state_next.data_ready = core_ready & (idle | (state_next.address_held & !state_next.data_held));
    state_next.read_ready = core_ready & idle;
  end

  assign write_code = (state.write_cut | !core_ready) ? RESPONSE_SLVERR : register_write_response;
  assign read_code = (state.read_cut | !core_ready) ? RESPONSE_SLVERR : register_read_response;
  assign read_value = (state.read_cut | !core_ready) ? '0 : register_read_data;

  // The control flags are clocked only when one of them changes
  ord_gated_reset_register #(
    .WIDTH ($bits(control_t))
  ) u_state (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .scan_en (scan_en),
    .enable  (state_next != state),
    .d       (state_next),
    .q       (state)
  );

  // Holding registers
  ord_gated_register #(
    .WIDTH (16)
  ) u_write_address (
    .clk     (axi_clk),
    .scan_en (scan_en),
    .enable  (address_take),
    .d       (axi_awaddr),
    .q       (register_write_address)
  );

  ord_gated_register #(
    .WIDTH (36)
  ) u_write_data (
    .clk     (axi_clk),
    .scan_en (scan_en),
    .enable  (data_take),
    .d       ({axi_wstrb, axi_wdata}),
    .q       ({register_write_strobe, register_write_data})
  );

  ord_gated_register #(
    .WIDTH (16)
  ) u_read_address (
    .clk     (axi_clk),
    .scan_en (scan_en),
    .enable  (read_take),
    .d       (axi_araddr),
    .q       (register_read_address)
  );

  // Responses
  ord_gated_reset_register #(
    .WIDTH (2)
  ) u_write_response (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .scan_en (scan_en),
    .enable  (write_done),
    .d       (write_code),
    .q       (axi_bresp)
  );

  ord_gated_reset_register #(
    .WIDTH (2)
  ) u_read_response (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .scan_en (scan_en),
    .enable  (read_done),
    .d       (read_code),
    .q       (axi_rresp)
  );

  ord_gated_register #(
    .WIDTH (32)
  ) u_read_data (
    .clk     (axi_clk),
    .scan_en (scan_en),
    .enable  (read_done),
    .d       (read_value),
    .q       (axi_rdata)
  );

  // Ports
  assign axi_awready = state.address_ready;
  assign axi_wready = state.data_ready;
  assign axi_arready = state.read_ready;
  assign axi_bvalid = state.write_response;
  assign axi_rvalid = state.read_response;

  assign register_read_request = state.read_request;
  assign register_write_request = state.write_request;

endmodule
