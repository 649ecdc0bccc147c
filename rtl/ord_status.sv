// Status pulses of one pseudo-channel. Up to three tracking errors can occur
// in one cycle (a reserved opcode, a result and a retire for entries that are
// not ACTIVE), so they are counted and sent one pulse per cycle.
module ord_status
  (
  input  logic clk,
  input  logic rst_n,

  input  logic park,
  input  logic forward,
  input  logic reserved_error,
  input  logic result_error,
  input  logic retire_tracking_error,
  input  logic retire_error,

  output logic status_park,
  output logic status_forward,
  output logic status_tracking_error,
  output logic status_retire_error
);

  logic [2:0] tracking_owed;
  logic [2:0] tracking_new;
  logic [3:0] tracking_total;
  logic       tracking_give;

  // Sources registered first, to keep the sum off their paths
  logic reserved_error_q;
  logic result_error_q;
  logic retire_tracking_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_error_q <= 1'b0;
      result_error_q <= 1'b0;
      retire_tracking_error_q <= 1'b0;
    end else if (reserved_error || result_error || retire_tracking_error || reserved_error_q || result_error_q || retire_tracking_error_q) begin
      reserved_error_q <= reserved_error;
      result_error_q <= result_error;
      retire_tracking_error_q <= retire_tracking_error;
    end
  end

  assign tracking_new = 3'(reserved_error_q) + 3'(result_error_q) + 3'(retire_tracking_error_q);
  assign tracking_total = 4'(tracking_owed) + 4'(tracking_new);
  assign tracking_give = (tracking_total != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_park <= 1'b0;
      status_forward <= 1'b0;
      status_tracking_error <= 1'b0;
      status_retire_error <= 1'b0;
      tracking_owed <= '0;
    end else begin
      if (park || status_park) begin
        status_park <= park;
      end
      if (forward || status_forward) begin
        status_forward <= forward;
      end
      if (retire_error || status_retire_error) begin
        status_retire_error <= retire_error;
      end
      if (tracking_give || status_tracking_error) begin
        status_tracking_error <= tracking_give;
      end
      // Saturates only under a sustained stream of errors from every source
      if (tracking_give) begin
        tracking_owed <= (tracking_total > 4'd8) ? 3'd7 : 3'(tracking_total - 1'b1);
      end
    end
  end

endmodule
