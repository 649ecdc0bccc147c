// Group of one-cycle pulses, clocked only while a pulse enters or leaves
module ord_pulse_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  ord_gated_reset_register #(
    .WIDTH (WIDTH)
  ) u_register (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  ((|d) | (|q)),
    .d       (d),
    .q       (q)
  );

endmodule
