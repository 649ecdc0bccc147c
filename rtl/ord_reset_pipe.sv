// Core reset pipeline: rst_n is registered at the pin, then staged out to each partition and
// to the units of the top. core_ready tells the AXI4-Lite slave when the register file can
// take a transfer. It falls in the cycle after rst_n is sampled low, before the units enter
// reset, and rises only after the units' own reset stage has released.
module ord_reset_pipe
  import ord_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic [CHANNELS-1:0] channel_rst_n,
  output logic                unit_rst_n,
  output logic                port_rst_n,
  output logic                core_ready
);

  logic pin_rst_n;
  logic spread_rst_n;

  // These few registers are not gated, because they must sample the reset in every cycle. The
  // operation port has a pin copy of its own.
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    port_rst_n <= rst_n;
    spread_rst_n <= pin_rst_n;
    channel_rst_n <= {CHANNELS{spread_rst_n}};
    unit_rst_n <= spread_rst_n;
    core_ready <= rst_n & unit_rst_n;
  end

endmodule
