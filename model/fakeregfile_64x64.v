// Simulation model of the kit's 64x64 two-port register file, from its LEF and Liberty pins
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer bit_index;

  // Read before write on one address in one cycle
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index]) begin
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

endmodule
