// Binary index of an entry-wide or slot-wide one-hot vector
module ord_onehot_index
  import ord_pkg::*;
(
  input  logic [TRACKED_OPS-1:0] onehot,
  output logic [ENTRY_W-1:0]     index
);

  for (genvar bit_index = 0; bit_index < ENTRY_W; bit_index++) begin : g_bit
    logic [TRACKED_OPS-1:0] members;

    for (genvar position = 0; position < TRACKED_OPS; position++) begin : g_member
      assign members[position] = ((position >> bit_index) & 1) == 1;
    end

    assign index[bit_index] = |(onehot & members);
  end

endmodule
