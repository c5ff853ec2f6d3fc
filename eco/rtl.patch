--- a/rtl/bfer.sv
+++ b/rtl/bfer.sv
@@ -142,6 +142,7 @@
 
   // Configuration
   logic                            enable;
+  logic                            miss_drop;
   logic [VRF_WIDTH-1:0]            default_vrf;
   logic [BIFT_ENTRIES-1:0]         bift_valid;
   logic [BIFT_ID_WIDTH-1:0]        bift_id       [BIFT_ENTRIES];
@@ -353,6 +354,7 @@
     .compare_walker    (compare_walker),
     .compare_handle    (compare_handle),
     .compare_epoch     (compare_epoch),
+    .miss_drop         (miss_drop),
     .record_valid      (record_valid),
     .record_outcome    (record_outcome),
     .record_epoch      (record_epoch),
@@ -459,6 +461,7 @@
     .done_error        (core_error),
     .busy              (core_busy),
     .enable            (enable),
+    .miss_drop         (miss_drop),
     .default_vrf       (default_vrf),
     .bift_valid        (bift_valid),
     .bift_id           (bift_id),
--- a/rtl/bfer_disposition.sv
+++ b/rtl/bfer_disposition.sv
@@ -21,6 +21,9 @@
   input  logic [HANDLE_WIDTH-1:0]     compare_handle,
   input  logic                        compare_epoch,
 
+  // Configuration
+  input  logic                        miss_drop,
+
   // Record stage, also the walker queue push
   output logic                        record_valid,
   output logic [OUTCOME_WIDTH-1:0]    record_outcome,
@@ -112,7 +115,7 @@
   always_comb begin
     if (reason == REASON_NONE) begin
       outcome = OUTCOME_REPLICATE;
-    end else if ((reason == REASON_PROTO) | (reason == REASON_ROUTE_MISS)) begin
+    end else if ((reason == REASON_PROTO) | ((reason == REASON_ROUTE_MISS) & ~miss_drop)) begin
       outcome = OUTCOME_PUNT;
     end else begin
       outcome = OUTCOME_DROP;
--- a/rtl/bfer_table_port.sv
+++ b/rtl/bfer_table_port.sv
@@ -25,6 +25,7 @@
 
   // Configuration
   output logic                            enable,
+  output logic                            miss_drop,
   output logic [VRF_WIDTH-1:0]            default_vrf,
   output logic [BIFT_ENTRIES-1:0]         bift_valid,
   output logic [BIFT_ID_WIDTH-1:0]        bift_id       [BIFT_ENTRIES],
@@ -174,7 +175,7 @@
     if (request_address == 16'h0000) begin
       read_word <= IDENTITY;
     end else if (request_address == 16'h0001) begin
-      read_word[0] <= enable;
+      read_word[1:0] <= {miss_drop, enable};
     end else if (request_address == 16'h0002) begin
       read_word[2:0] <= {idle, fence_busy, clear_busy};
     end else if (request_address == 16'h0004) begin
@@ -307,6 +308,7 @@
   always_ff @(posedge clock) begin
     if (reset) begin
       enable       <= 1'b0;
+      miss_drop    <= 1'b0;
       default_vrf  <= '0;
       bift_valid   <= '0;
       bift_id      <= '{default: '0};
@@ -314,7 +316,8 @@
       bift_own_bit <= '{default: '0};
     end else if (accept & request_write) begin
       if (word_control) begin
-        enable <= request_data[0];
+        enable    <= request_data[0];
+        miss_drop <= request_data[1];
       end
       if (word_default_vrf) begin
         default_vrf <= request_data[VRF_WIDTH-1:0];
