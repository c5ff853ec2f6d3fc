--- a/model/bfer_model.sv
+++ b/model/bfer_model.sv
@@ -160,7 +160,7 @@
     longint      finish_edge;
     bit          discarded;
 
-    // a route miss accepted while CTRL.MISS_DROP changes may show either outcome
+    // a route miss or reason-5 header accepted while its CTRL bit changes may show either outcome
     bit          alternate_allowed;
     logic [63:0] alternate_record;
     logic [1:0]  alternate_outcome;
@@ -189,6 +189,7 @@
 
     logic         enable;
     logic         miss_drop;
+    logic         proto_drop;
     logic [11:0]  default_vrf;
     logic [31:0]  bift_id[4];
     logic [31:0]  bift_cfg[4];
@@ -201,9 +202,11 @@
 
     int           next_id;
 
-    // MISS_DROP written but not yet answered
+    // MISS_DROP or PROTO_DROP written but not yet answered
     bit           miss_drop_changing;
     logic         miss_drop_next;
+    bit           proto_drop_changing;
+    logic         proto_drop_next;
     int           alternates_taken;
 
     // counter word after each update, for snapshot checks
@@ -229,6 +232,8 @@
       enable = 0;
       miss_drop = 0;
       miss_drop_changing = 0;
+      proto_drop = 0;
+      proto_drop_changing = 0;
       default_vrf = '0;
       for (int k = 0; k < 4; k++) begin
         bift_id[k] = '0;
@@ -270,18 +275,25 @@
     endfunction
 
     function logic [31:0] ctrl_value();
-      return {30'd0, miss_drop, enable};
+      return {29'd0, proto_drop, miss_drop, enable};
     endfunction
 
     function logic [1:0] miss_outcome(logic drop);
       return drop ? OUTCOME_DROP : OUTCOME_PUNT;
     endfunction
 
-    // Until the response of a CTRL write that changes MISS_DROP, a route miss may still see the old value or
-    // already the new one. Its record is expected with the old value and the new one is allowed as well.
+    function logic [1:0] proto_outcome(logic drop);
+      return drop ? OUTCOME_DROP : OUTCOME_PUNT;
+    endfunction
+
+    // Until the response of a CTRL write that changes MISS_DROP or PROTO_DROP, a header of the reason that
+    // the bit decides may still see the old value or already the new one. Its record is expected with the
+    // old value and the new one is allowed as well.
     function void ctrl_write_started(logic [31:0] value);
       miss_drop_changing = value[1] !== miss_drop;
       miss_drop_next = value[1];
+      proto_drop_changing = value[2] !== proto_drop;
+      proto_drop_next = value[2];
     endfunction
 
     function void allow_new_miss_drop(header_result result);
@@ -293,10 +305,21 @@
       result.alternate_record[23:22] = result.alternate_outcome;
     endfunction
 
+    function void allow_new_proto_drop(header_result result);
+      if (!proto_drop_changing || result.reason != 4'd5 || result.record_sent || result.discarded)
+        return;
+      result.alternate_allowed = 1;
+      result.alternate_outcome = proto_outcome(proto_drop_next);
+      result.alternate_record = result.record;
+      result.alternate_record[23:22] = result.alternate_outcome;
+    endfunction
+
     function void ctrl_write_answered(logic [31:0] value);
       enable = value[0];
       miss_drop = value[1];
       miss_drop_changing = 0;
+      proto_drop = value[2];
+      proto_drop_changing = 0;
     endfunction
 
     // the port showed the new outcome
@@ -450,13 +473,14 @@
 
       case (result.reason)
         4'd0:          result.outcome = OUTCOME_REPLICATE;
-        4'd5:          result.outcome = OUTCOME_PUNT;
+        4'd5:          result.outcome = proto_outcome(proto_drop);
         4'd7:          result.outcome = miss_outcome(miss_drop);
         default:       result.outcome = OUTCOME_DROP;
       endcase
 
       result.record = {meta[63:24], result.outcome, result.reason, 6'd0, 12'(result.count)};
       allow_new_miss_drop(result);
+      allow_new_proto_drop(result);
 
       // walk
       if (result.outcome == OUTCOME_REPLICATE) begin
