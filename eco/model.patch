--- a/model/bfer_model.sv
+++ b/model/bfer_model.sv
@@ -159,6 +159,11 @@
     int          descriptors_left;
     longint      finish_edge;
     bit          discarded;
+
+    // a route miss accepted while CTRL.MISS_DROP changes may show either outcome
+    bit          alternate_allowed;
+    logic [63:0] alternate_record;
+    logic [1:0]  alternate_outcome;
   endclass
 
   // Elements pushed through an indexed array of queues are lost in Verilator 5.046, so every queue that is
@@ -183,6 +188,7 @@
     bit           counter_uncertain[CONTEXTS];
 
     logic         enable;
+    logic         miss_drop;
     logic [11:0]  default_vrf;
     logic [31:0]  bift_id[4];
     logic [31:0]  bift_cfg[4];
@@ -195,6 +201,11 @@
 
     int           next_id;
 
+    // MISS_DROP written but not yet answered
+    bit           miss_drop_changing;
+    logic         miss_drop_next;
+    int           alternates_taken;
+
     // counter word after each update, for snapshot checks
     counter_history history[int];
 
@@ -209,12 +220,15 @@
       for (int i = 0; i < NODES; i++)
         list_table[i] = 'x;
       next_id = 0;
+      alternates_taken = 0;
       reset_core();
     endfunction
 
     // core reset: configuration and statistics only
     function void reset_core();
       enable = 0;
+      miss_drop = 0;
+      miss_drop_changing = 0;
       default_vrf = '0;
       for (int k = 0; k < 4; k++) begin
         bift_id[k] = '0;
@@ -255,6 +269,56 @@
       endcase
     endfunction
 
+    function logic [31:0] ctrl_value();
+      return {30'd0, miss_drop, enable};
+    endfunction
+
+    function logic [1:0] miss_outcome(logic drop);
+      return drop ? OUTCOME_DROP : OUTCOME_PUNT;
+    endfunction
+
+    // Until the response of a CTRL write that changes MISS_DROP, a route miss may still see the old value or
+    // already the new one. Its record is expected with the old value and the new one is allowed as well.
+    function void ctrl_write_started(logic [31:0] value);
+      miss_drop_changing = value[1] !== miss_drop;
+      miss_drop_next = value[1];
+    endfunction
+
+    function void allow_new_miss_drop(header_result result);
+      if (!miss_drop_changing || result.reason != 4'd7 || result.record_sent || result.discarded)
+        return;
+      result.alternate_allowed = 1;
+      result.alternate_outcome = miss_outcome(miss_drop_next);
+      result.alternate_record = result.record;
+      result.alternate_record[23:22] = result.alternate_outcome;
+    endfunction
+
+    function void ctrl_write_answered(logic [31:0] value);
+      enable = value[0];
+      miss_drop = value[1];
+      miss_drop_changing = 0;
+    endfunction
+
+    // the port showed the new outcome
+    function void take_alternate(header_result result);
+      if (!result.alternate_allowed)
+        return;
+      case (result.outcome)
+        OUTCOME_DROP: stat_drop--;
+        OUTCOME_PUNT: stat_punt--;
+        default: ;
+      endcase
+      case (result.alternate_outcome)
+        OUTCOME_DROP: stat_drop++;
+        OUTCOME_PUNT: stat_punt++;
+        default: ;
+      endcase
+      result.record = result.alternate_record;
+      result.outcome = result.alternate_outcome;
+      result.alternate_allowed = 0;
+      alternates_taken++;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Header evaluation, counters and statistics
     // ------------------------------------------------------------------------
@@ -386,11 +450,13 @@
 
       case (result.reason)
         4'd0:          result.outcome = OUTCOME_REPLICATE;
-        4'd5, 4'd7:    result.outcome = OUTCOME_PUNT;
+        4'd5:          result.outcome = OUTCOME_PUNT;
+        4'd7:          result.outcome = miss_outcome(miss_drop);
         default:       result.outcome = OUTCOME_DROP;
       endcase
 
       result.record = {meta[63:24], result.outcome, result.reason, 6'd0, 12'(result.count)};
+      allow_new_miss_drop(result);
 
       // walk
       if (result.outcome == OUTCOME_REPLICATE) begin
