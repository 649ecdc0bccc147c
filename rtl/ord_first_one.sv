// Lowest set bit of an entry-wide or slot-wide request vector, one-hot
module ord_first_one
  import ord_pkg::*;
(
  input  logic [TRACKED_OPS-1:0] request,
  output logic [TRACKED_OPS-1:0] grant
);

  localparam int LEVELS = $clog2(TRACKED_OPS);

  // Log-depth prefix OR, so bit i of the last level is request[i:0] reduced
  logic [LEVELS:0][TRACKED_OPS-1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign grant = request & ~(prefix[LEVELS] << 1);

endmodule
