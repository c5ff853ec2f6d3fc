--- a/rtl/bfer.sv
+++ b/rtl/bfer.sv
@@ -143,6 +143,7 @@
   // Configuration
   logic                            enable;
   logic                            miss_drop;
+  logic                            proto_drop;
   logic [VRF_WIDTH-1:0]            default_vrf;
   logic [BIFT_ENTRIES-1:0]         bift_valid;
   logic [BIFT_ID_WIDTH-1:0]        bift_id       [BIFT_ENTRIES];
@@ -355,6 +356,7 @@
     .compare_handle    (compare_handle),
     .compare_epoch     (compare_epoch),
     .miss_drop         (miss_drop),
+    .proto_drop        (proto_drop),
     .record_valid      (record_valid),
     .record_outcome    (record_outcome),
     .record_epoch      (record_epoch),
@@ -462,6 +464,7 @@
     .busy              (core_busy),
     .enable            (enable),
     .miss_drop         (miss_drop),
+    .proto_drop        (proto_drop),
     .default_vrf       (default_vrf),
     .bift_valid        (bift_valid),
     .bift_id           (bift_id),
--- a/rtl/bfer_disposition.sv
+++ b/rtl/bfer_disposition.sv
@@ -23,6 +23,7 @@
 
   // Configuration
   input  logic                        miss_drop,
+  input  logic                        proto_drop,
 
   // Record stage, also the walker queue push
   output logic                        record_valid,
@@ -115,7 +116,7 @@
   always_comb begin
     if (reason == REASON_NONE) begin
       outcome = OUTCOME_REPLICATE;
-    end else if ((reason == REASON_PROTO) | ((reason == REASON_ROUTE_MISS) & ~miss_drop)) begin
+    end else if (((reason == REASON_PROTO) & ~proto_drop) | ((reason == REASON_ROUTE_MISS) & ~miss_drop)) begin
       outcome = OUTCOME_PUNT;
     end else begin
       outcome = OUTCOME_DROP;
--- a/rtl/bfer_table_port.sv
+++ b/rtl/bfer_table_port.sv
@@ -26,6 +26,7 @@
   // Configuration
   output logic                            enable,
   output logic                            miss_drop,
+  output logic                            proto_drop,
   output logic [VRF_WIDTH-1:0]            default_vrf,
   output logic [BIFT_ENTRIES-1:0]         bift_valid,
   output logic [BIFT_ID_WIDTH-1:0]        bift_id       [BIFT_ENTRIES],
@@ -175,7 +176,7 @@
     if (request_address == 16'h0000) begin
       read_word <= IDENTITY;
     end else if (request_address == 16'h0001) begin
-      read_word[1:0] <= {miss_drop, enable};
+      read_word[2:0] <= {proto_drop, miss_drop, enable};
     end else if (request_address == 16'h0002) begin
       read_word[2:0] <= {idle, fence_busy, clear_busy};
     end else if (request_address == 16'h0004) begin
@@ -309,6 +310,7 @@
     if (reset) begin
       enable       <= 1'b0;
       miss_drop    <= 1'b0;
+      proto_drop   <= 1'b0;
       default_vrf  <= '0;
       bift_valid   <= '0;
       bift_id      <= '{default: '0};
@@ -316,8 +318,9 @@
       bift_own_bit <= '{default: '0};
     end else if (accept & request_write) begin
       if (word_control) begin
-        enable    <= request_data[0];
-        miss_drop <= request_data[1];
+        enable     <= request_data[0];
+        miss_drop  <= request_data[1];
+        proto_drop <= request_data[2];
       end
       if (word_default_vrf) begin
         default_vrf <= request_data[VRF_WIDTH-1:0];
