diff -ru a/rtl/lane/dtl_lane.sv b/rtl/lane/dtl_lane.sv
--- a/rtl/lane/dtl_lane.sv
+++ b/rtl/lane/dtl_lane.sv
@@ -289,6 +289,8 @@
     .request_quad(request_quad),
     .request_data(request_data),
     .request_mask(request_mask),
+    .hold(hold),
+    .loader_enable(write_enable),
     .bank_read_data(bank_read_data)
   );
 
diff -ru a/rtl/lane/dtl_lane_ds_port.sv b/rtl/lane/dtl_lane_ds_port.sv
--- a/rtl/lane/dtl_lane_ds_port.sv
+++ b/rtl/lane/dtl_lane_ds_port.sv
@@ -17,12 +17,18 @@
   output logic [5:0]       request_quad,
   output logic [127:0]     request_data,
   output logic [3:0]       request_mask,
+  input  logic             hold,
+  input  logic [3:0]       loader_enable,
   input  logic [3:0][63:0] bank_read_data
 );
 
   logic         ready_next;
   logic         ready_q;
   logic         ready_seen_q;
+  logic         lost_bank_q;
+  logic         lost_last_q;
+  logic [3:0]   offered_banks;
+  logic         request_conflict;
   logic         valid_q;
   logic         write_q;
   logic [1:0]   slot_q;
@@ -37,9 +43,23 @@
   logic         response_valid_q;
   logic [127:0] response_data_q;
 
-  // Ready is high in every cycle out of reset. It stays a register of its own,
-  // so that a starvation guard for the loader needs to drive only ready_next.
-  assign ready_next = ~reset;
+  // Follow the losses of the bank cycle in R2 and the one before
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lost_bank_q <= 1'b0;
+      lost_last_q <= 1'b0;
+    end else begin
+      lost_bank_q <= hold;
+      lost_last_q <= lost_bank_q;
+    end
+  end
+
+  // Drop ready for one cycle so that the loader wins the bank cycle after its
+  // fourth loss in a row. A held write keeps its banks, so hold gives the
+  // third loss and a conflicting write accepted now gives the fourth.
+  assign offered_banks = ds_req_quad[0] ? 4'b1100 : 4'b0011;
+  assign request_conflict = ds_req_valid & ds_req_ready & ds_req_write & ((offered_banks & loader_enable) != 4'b0000);
+  assign ready_next = ~reset & ~(lost_last_q & lost_bank_q & hold & request_conflict);
 
   always_ff @(posedge clk) begin
     ready_q <= ready_next;
