--- a/rtl/ord_pseudo_channel.sv
+++ b/rtl/ord_pseudo_channel.sv
@@ -164,6 +164,7 @@
   logic                               result_error;
   logic                               retire_error;
   logic                               retire_tracking_error;
+  logic [TRACKED_OPS-1:0]             failed;
   logic                               match_valid;
   logic [TRACKED_OPS-1:0]             match_hit;
 
@@ -212,7 +213,8 @@
     .fence_retire_valid    (fence_retire_valid),
     .fence_retire_bank     (fence_retire_bank),
     .retire_error          (retire_error),
-    .retire_tracking_error (retire_tracking_error)
+    .retire_tracking_error (retire_tracking_error),
+    .failed                (failed)
   );
 
   // Match stage
@@ -529,6 +531,12 @@
   );
 
   // Read return
+  // The failed bit is taken at the forward's SRAM read. Its entry can't be
+  // reallocated before then, since the queued token counts as a use.
+  logic forward_poison;
+
+  assign forward_poison = failed[forward_read_index];
+
   ord_return_merge u_return_merge (
     .clk              (clk),
     .rst_n            (reset_n),
@@ -541,6 +549,7 @@
     .read_tag_ok      (read_tag_ok),
     .forward_read     (forward_read),
     .forward_tag      (forward_read_tag),
+    .forward_poison   (forward_poison),
     .forward_data     (forward_data),
     .port_ok          (port_ok),
     .host_rdata_valid (host_rdata_valid),
--- a/rtl/ord_range_table.sv
+++ b/rtl/ord_range_table.sv
@@ -1,6 +1,7 @@
 // Range table of one pseudo-channel. Each entry holds the window of one
 // operation, its state (FREE, PENDING, ACTIVE, DONE, CLOSED), the valid bits
-// of its two result beats and a not-forwardable bit. The next entry to
+// of its two result beats, a not-forwardable bit and whether its operation
+// retired with an error, which poisons forwards from it. The next entry to
 // allocate is chosen a cycle ahead: the lowest FREE entry, else the DONE entry
 // with no waiters and no forward use that retired first. Entries that the
 // command in the match register hits are left out of that choice, so that an
@@ -64,7 +65,8 @@
   output logic                                fence_retire_valid,
   output logic [BANK_W-1:0]                   fence_retire_bank,
   output logic                                retire_error,
-  output logic                                retire_tracking_error
+  output logic                                retire_tracking_error,
+  output logic [TRACKED_OPS-1:0]              failed
 );
 
   logic [TRACKED_OPS-1:0] closed;
@@ -128,6 +130,19 @@
   assign retire_tracking_error = retire_valid_q && !retire_ok;
   assign retire_error = retire_ok && (retire_status_q != RETIRE_OK);
 
+  // Failed operations
+  // An entry's bit follows the retire status while the entry is ACTIVE and
+  // holds from its retire on. It needs no reset and no clear at allocation,
+  // because only a retire after the allocation makes the entry DONE, and
+  // nothing forwards from an entry before that.
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < TRACKED_OPS; entry++) begin
+      if (active[entry]) begin
+        failed[entry] <= (retire_status_q != RETIRE_OK);
+      end
+    end
+  end
+
   // Retire report to the fence sequencer
   logic [BANK_W-1:0] retire_bank;
 
--- a/rtl/ord_return_merge.sv
+++ b/rtl/ord_return_merge.sv
@@ -1,7 +1,8 @@
 // Read return of one pseudo-channel. DRAM read data has no back-pressure and
 // takes the output register first, with the tag of its read from the in-order
 // tag queue and its spare bits passed through. Forwarded beats wait in a
-// three-beat FIFO (the SRAM data register and a two-beat skid). A forward may
+// three-beat FIFO (the SRAM data register and a two-beat skid), each with the
+// failed bit of its entry, which leaves as spare bit 0 (poison). A forward may
 // start its SRAM read only when no DRAM return holds the port and the FIFO has
 // room for every beat already in flight.
 module ord_return_merge
@@ -24,6 +25,7 @@
   // Forwarded beats
   input  logic               forward_read,
   input  logic [TAG_W-1:0]   forward_tag,
+  input  logic               forward_poison,
   input  logic [DATA_W-1:0]  forward_data,
   output logic               port_ok,
 
@@ -110,11 +112,13 @@
   // Forwarded beat FIFO
   logic                  read_in_flight;
   logic [TAG_W-1:0]      read_in_flight_tag;
+  logic                  read_in_flight_poison;
   logic [BEAT_PTR_W-1:0] beat_write_ptr;
   logic [BEAT_PTR_W-1:0] beat_read_ptr;
   logic [1:0]            beat_count;
   logic [DATA_W-1:0]     beat_data [BEATS];
   logic [TAG_W-1:0]      beat_tag [BEATS];
+  logic                  beat_poison [BEATS];
   logic                  beat_pop;
 
   assign port_ok = !pin_valid && ((3'(beat_count) + 3'(read_in_flight)) < 3'(BEATS));
@@ -131,6 +135,7 @@
   always_ff @(posedge clk) begin
     if (forward_read) begin
       read_in_flight_tag <= forward_tag;
+      read_in_flight_poison <= forward_poison;
     end
   end
 
@@ -158,9 +163,11 @@
     logic              beat_clk;
     logic [DATA_W-1:0] data_q;
     logic [TAG_W-1:0]  tag_q;
+    logic              poison_q;
 
     assign beat_data[beat] = data_q;
     assign beat_tag[beat] = tag_q;
+    assign beat_poison[beat] = poison_q;
 
     ord_clock_gate u_beat_gate (
       .clk         (clk),
@@ -172,6 +179,7 @@
     always_ff @(posedge beat_clk) begin
       data_q <= forward_data;
       tag_q <= read_in_flight_tag;
+      poison_q <= read_in_flight_poison;
     end
   end
 
@@ -198,19 +206,22 @@
 
   logic [DATA_W-1:0] head_beat_data;
   logic [TAG_W-1:0]  head_beat_tag;
+  logic              head_beat_poison;
 
   always_comb begin
     head_beat_data = '0;
     head_beat_tag = '0;
+    head_beat_poison = 1'b0;
     for (int beat = 0; beat < BEATS; beat++) begin
       head_beat_data = head_beat_data | ((beat_read_ptr == BEAT_PTR_W'(beat)) ? beat_data[beat] : '0);
       head_beat_tag = head_beat_tag | ((beat_read_ptr == BEAT_PTR_W'(beat)) ? beat_tag[beat] : '0);
+      head_beat_poison = head_beat_poison | ((beat_read_ptr == BEAT_PTR_W'(beat)) && beat_poison[beat]);
     end
   end
 
   always_ff @(posedge output_clk) begin
     host_rdata <= pin_valid ? pin_data : head_beat_data;
-    host_rdata_spare <= pin_valid ? pin_spare : '0;
+    host_rdata_spare <= pin_valid ? pin_spare : SPARE_W'(head_beat_poison);
     host_rdata_tag <= pin_valid ? tag_slot[tag_read_ptr[TAG_PTR_W-1:0]] : head_beat_tag;
   end
 
