--- a/tb/bfer_tb.sv
+++ b/tb/bfer_tb.sv
@@ -577,8 +577,9 @@
     end
   endtask
 
-  // A route miss accepted around a CTRL write that changes MISS_DROP may show either outcome. The record on
-  // the port takes the new one here, at the falling edge, so that the check at the next rising edge is exact.
+  // A route miss or reason-5 header accepted around a CTRL write that changes its bit may show either
+  // outcome. The record on the port takes the new one here, at the falling edge, so that the check at the next
+  // rising edge is exact.
   always @(negedge core_clk)
     if (disp_valid && pending_records.size() > 0 && pending_records[0].alternate_allowed &&
         disp_data == pending_records[0].alternate_record)
--- a/tb/bfer_tb_tests.svh
+++ b/tb/bfer_tb_tests.svh
@@ -123,7 +123,7 @@
         stage_known[j] = 1;
 
       // configuration read back
-      read_expect(ADDR_CTRL, 32'd0, 32'h1);
+      read_expect(ADDR_CTRL, 32'd0, 32'h7);
       read_expect(ADDR_DEFAULT_VRF, 32'(default_vrf_value), 32'hFFF);
       for (int k = 0; k < 4; k++) begin
         read_expect(ADDR_BIFT_ID + 18'(8 * k), model.bift_id[k], 32'h800F_FFFF);
@@ -789,7 +789,7 @@
     endtask
 
     task automatic check_core_registers_reset();
-      read_expect(ADDR_CTRL, 32'd0, 32'h1);
+      read_expect(ADDR_CTRL, 32'd0, 32'h7);
       read_expect(ADDR_DEFAULT_VRF, 32'd0, 32'hFFF);
       for (int k = 0; k < 4; k++) begin
         read_expect(ADDR_BIFT_ID + 18'(8 * k), 32'd0, 32'h800F_FFFF);
@@ -1687,20 +1687,23 @@
     endtask
 
     // -----------------------------------------------------------------------
-    // miss_drop: CTRL.MISS_DROP, its read-back and the resets
+    // miss_drop: CTRL.MISS_DROP and PROTO_DROP, their read-back and the resets
     // -----------------------------------------------------------------------
 
     logic [31:0] stat_base[3];
 
-    // Route misses accepted before the response may see either value, so the model allows both for them
+    // Route misses and reason-5 headers accepted before the response may see either value of their bit, so
+    // the model allows both for them
     task automatic write_ctrl(logic [31:0] value, output longint accepted, output longint answered,
                               output logic [1:0] response, input bit cut_expected = 0);
       bit dropped;
       if (value[0])
         enable_known_zero = 0;
       model.ctrl_write_started(value);
-      foreach (pending_records[i])
+      foreach (pending_records[i]) begin
         model.allow_new_miss_drop(pending_records[i]);
+        model.allow_new_proto_drop(pending_records[i]);
+      end
       axi_write(ADDR_CTRL, value, response, dropped, accepted, answered);
 
       // a header at the response edge is still allowed either value
@@ -1722,6 +1725,14 @@
       write_ctrl(value, accepted, answered, response);
     endtask
 
+    function automatic logic [31:0] ctrl_word(bit enable, bit miss_drop, bit proto_drop);
+      return {29'd0, proto_drop, miss_drop, enable};
+    endfunction
+
+    task automatic set_ctrl_bits(bit enable, bit miss_drop, bit proto_drop);
+      set_ctrl(ctrl_word(enable, miss_drop, proto_drop));
+    endtask
+
     task automatic read_stat_base();
       read_register(ADDR_STAT_DROP, stat_base[0]);
       read_register(ADDR_STAT_PUNT, stat_base[1]);
@@ -1748,28 +1759,101 @@
       stat_base = now;
     endtask
 
-    // route misses that transferred between two edges carry the outcome
-    function automatic int expect_miss_outcome(int first, longint after_edge, longint before_edge,
-                                               logic [1:0] outcome, string phase);
-      int misses;
-      misses = 0;
+    // headers of one reason that transferred between two edges carry the outcome
+    function automatic int expect_reason_outcome(int first, logic [3:0] reason, longint after_edge,
+                                                 longint before_edge, logic [1:0] outcome, string phase);
+      int matched;
+      matched = 0;
       for (int i = first; i < headers.size(); i++)
-        if (!headers[i].discarded && headers[i].record_sent && headers[i].record_seen[21:18] == 4'd7 &&
+        if (!headers[i].discarded && headers[i].record_sent && headers[i].record_seen[21:18] == reason &&
             headers[i].transfer_edge > after_edge && headers[i].transfer_edge < before_edge) begin
-          misses++;
+          matched++;
           if (headers[i].record_seen[23:22] != outcome)
-            fail($sformatf("%s: route miss of header %0d at edge %0d has outcome %0d, expected %0d", phase,
+            fail($sformatf("%s: reason %0d header %0d at edge %0d has outcome %0d, expected %0d", phase, reason,
                            headers[i].id, headers[i].transfer_edge, headers[i].record_seen[23:22], outcome));
         end
-      return misses;
+      return matched;
+    endfunction
+
+    function automatic int expect_miss_outcome(int first, longint after_edge, longint before_edge,
+                                               logic [1:0] outcome, string phase);
+      return expect_reason_outcome(first, 4'd7, after_edge, before_edge, outcome, phase);
+    endfunction
+
+    function automatic int expect_proto_outcome(int first, longint after_edge, longint before_edge,
+                                                logic [1:0] outcome, string phase);
+      return expect_reason_outcome(first, 4'd5, after_edge, before_edge, outcome, phase);
     endfunction
 
-    task automatic check_miss_phase(int first, logic [1:0] outcome, string phase);
+    task automatic check_miss_phase(int first, logic [1:0] outcome, string phase,
+                                    logic [1:0] proto_outcome = OUTCOME_PUNT);
       wait_idle(20000);
       if (expect_miss_outcome(first, -1, 64'h7FFF_FFFF_FFFF_FFFF, outcome, phase) == 0)
         fail($sformatf("%s: no route miss was sent", phase));
+      if (expect_proto_outcome(first, -1, 64'h7FFF_FFFF_FFFF_FFFF, proto_outcome, phase) == 0)
+        fail($sformatf("%s: no reason-5 header was sent", phase));
+      check_stat_moves(first, phase);
+      check_statistics();
+    endtask
+
+    function automatic int descriptors_sent();
+      int sent;
+      sent = 0;
+      for (int w = 0; w < WALKERS; w++)
+        sent += walker_sent[w];
+      return sent;
+    endfunction
+
+    function automatic logic [5:0] other_proto();
+      logic [5:0] proto;
+      do
+        proto = 6'(random32());
+      while (proto == 6'd2 || proto == 6'd4);
+      return proto;
+    endfunction
+
+    // reason 5 on route hits and misses of both layouts, and route misses
+    task automatic send_drop_mix(flow hits[$], flow misses[$], int count);
+      for (int i = 0; i < count; i++) begin
+        header_fields h;
+        if (chance(50)) begin
+          h = flow_fields(chance(50) ? hits[random_range(0, hits.size() - 1)] :
+                                       misses[random_range(0, misses.size() - 1)], -1);
+          h.proto = other_proto();
+        end else begin
+          h = flow_fields(misses[random_range(0, misses.size() - 1)], -1);
+        end
+        send_fields(h);
+      end
+    endtask
+
+    // reasons 5 and 7 alone under one setting of both bits
+    task automatic check_drop_combination(flow hits[$], flow misses[$], flow contexts[$], bit miss_drop,
+                                          bit proto_drop);
+      string phase;
+      int first;
+      int sent;
+      phase = $sformatf("MISS_DROP %0d PROTO_DROP %0d", miss_drop, proto_drop);
+      set_ctrl_bits(1, miss_drop, proto_drop);
+      read_expect(ADDR_CTRL, ctrl_word(1, miss_drop, proto_drop), 32'h7);
+      read_stat_base();
+      sent = descriptors_sent();
+      first = headers.size();
+      send_drop_mix(hits, misses, 160);
+      wait_idle(20000);
+      for (int i = first; i < headers.size(); i++)
+        if (headers[i].record_sent && headers[i].record_seen[21:18] != 4'd5 && headers[i].record_seen[21:18] != 4'd7)
+          fail($sformatf("%s: header %0d has reason %0d", phase, headers[i].id, headers[i].record_seen[21:18]));
+      if (expect_proto_outcome(first, -1, 64'h7FFF_FFFF_FFFF_FFFF, model.proto_outcome(proto_drop), phase) == 0)
+        fail($sformatf("%s: no reason-5 header was sent", phase));
+      if (expect_miss_outcome(first, -1, 64'h7FFF_FFFF_FFFF_FFFF, model.miss_outcome(miss_drop), phase) == 0)
+        fail($sformatf("%s: no route miss was sent", phase));
       check_stat_moves(first, phase);
       check_statistics();
+      if (descriptors_sent() != sent)
+        fail($sformatf("%s: %0d descriptors sent", phase, descriptors_sent() - sent));
+      foreach (contexts[i])
+        check_counter(contexts[i].context_entry, 1);
     endtask
 
     // every reason, with route misses of MPLS and IPv4 headers and of an invalid entry
@@ -1818,7 +1902,7 @@
           if (response != RESP_SLVERR)
             fail($sformatf("CTRL write accepted at %0d, r=%0d, answered %b, expected SLVERR", accepted,
                            core_reset_start, response));
-          read_expect(ADDR_CTRL, 32'h0, 32'h3);
+          read_expect(ADDR_CTRL, 32'h0, 32'h7);
           $display("bench: CTRL write accepted at %0d cut by the core reset at %0d", accepted, core_reset_start);
           write_ctrl(value, accepted, answered, response);
         end else if (response != RESP_OKAY) begin
@@ -1828,7 +1912,7 @@
       end else begin
         axi_read(ADDR_CTRL, data, response, dropped, accepted, answered);
         check_first_access(kind, accepted);
-        if (dropped || response != RESP_OKAY || (data & 32'h3) != value)
+        if (dropped || response != RESP_OKAY || (data & 32'h7) != value)
           fail($sformatf("CTRL read after the core reset: %h, response %b, expected %h", data, response, value));
       end
     endtask
@@ -1889,12 +1973,14 @@
         others.push_back(v);
       end
 
-      // read-back of both bits
-      read_expect(ADDR_CTRL, 32'd0, 32'h3);
-      values = '{32'h2, 32'h3, 32'h1, 32'h0, 32'h3, 32'h0, 32'h2, 32'h1, 32'h2, 32'h0, 32'h1, 32'h3};
+      // read-back of the three bits, then each bit set and cleared alone under every value of the others
+      read_expect(ADDR_CTRL, 32'd0, 32'h7);
+      values = '{32'h2, 32'h3, 32'h1, 32'h0, 32'h3, 32'h0, 32'h2, 32'h1, 32'h2, 32'h0, 32'h1, 32'h3,
+                 32'h7, 32'h3, 32'h1, 32'h5, 32'h1, 32'h3, 32'h2, 32'h6, 32'h2, 32'h0, 32'h4, 32'h6,
+                 32'h4, 32'h5, 32'h7, 32'h6, 32'h7, 32'h5, 32'h4, 32'h0, 32'h1, 32'h0, 32'h2, 32'h3};
       foreach (values[i]) begin
         set_ctrl(values[i]);
-        read_expect(ADDR_CTRL, values[i], 32'h3);
+        read_expect(ADDR_CTRL, values[i], 32'h7);
       end
 
       // route misses punted with the bit clear
@@ -1908,7 +1994,7 @@
 
       // and dropped with it set
       set_ctrl(32'h3);
-      read_expect(ADDR_CTRL, 32'h3, 32'h3);
+      read_expect(ADDR_CTRL, 32'h3, 32'h7);
       first = headers.size();
       send_miss_mix(hits, misses, others, 400);
       check_miss_phase(first, OUTCOME_DROP, "MISS_DROP 1");
@@ -1917,13 +2003,31 @@
       count_reasons();
       expect_reasons(0, 8);
 
-      // ENABLE alone cleared keeps MISS_DROP
-      set_ctrl(32'h2);
-      read_expect(ADDR_CTRL, 32'h2, 32'h3);
-      set_ctrl(32'h3);
+      // both bits with reasons 5 and 7, each setting entered from two others
+      check_drop_combination(hits, misses, contexts, 0, 1);
+      check_drop_combination(hits, misses, contexts, 1, 1);
+      check_drop_combination(hits, misses, contexts, 1, 0);
+      check_drop_combination(hits, misses, contexts, 0, 0);
+      check_drop_combination(hits, misses, contexts, 1, 1);
+      check_drop_combination(hits, misses, contexts, 0, 1);
+      check_drop_combination(hits, misses, contexts, 0, 0);
+      check_drop_combination(hits, misses, contexts, 1, 0);
+
+      // every reason with PROTO_DROP alone set
+      set_ctrl_bits(1, 0, 1);
+      first = headers.size();
+      send_miss_mix(hits, misses, others, 400);
+      check_miss_phase(first, OUTCOME_PUNT, "PROTO_DROP 1", OUTCOME_DROP);
+      foreach (contexts[i])
+        check_counter(contexts[i].context_entry, 1);
+
+      // ENABLE alone cleared keeps both bits
+      set_ctrl_bits(0, 1, 1);
+      read_expect(ADDR_CTRL, ctrl_word(0, 1, 1), 32'h7);
+      set_ctrl_bits(1, 1, 1);
       first = headers.size();
       send_miss_mix(hits, misses, others, 60);
-      check_miss_phase(first, OUTCOME_DROP, "MISS_DROP kept");
+      check_miss_phase(first, OUTCOME_DROP, "both bits kept", OUTCOME_DROP);
 
       // AXI reset alone in traffic, then a CTRL read at once
       first = headers.size();
@@ -1931,13 +2035,13 @@
       wait_edges(100);
       axi_reset_pulse();
       axi_read(ADDR_CTRL, data, response, dropped, accepted, answered);
-      if (dropped || response != RESP_OKAY || (data & 32'h3) != 32'h3)
-        fail($sformatf("CTRL read after the AXI reset: %h, response %b, expected 3", data, response));
+      if (dropped || response != RESP_OKAY || (data & 32'h7) != 32'h7)
+        fail($sformatf("CTRL read after the AXI reset: %h, response %b, expected 7", data, response));
       $display("bench: CTRL read after the AXI reset a=%0d b=%0d accepted at %0d, %0d headers waiting",
                axi_reset_start, axi_reset_end, accepted, headers_waiting());
       if (headers_waiting() == 0)
         fail("traffic ended before the AXI reset");
-      check_miss_phase(first, OUTCOME_DROP, "after the AXI reset");
+      check_miss_phase(first, OUTCOME_DROP, "after the AXI reset", OUTCOME_DROP);
 
       // AXI reset alone in traffic, then a CTRL write at once
       first = headers.size();
@@ -1948,18 +2052,22 @@
       write_ctrl(32'h1, accepted, answered, response);
       $display("bench: CTRL write after the AXI reset a=%0d b=%0d accepted at %0d, answered at %0d",
                axi_reset_start, axi_reset_end, accepted, answered);
-      read_expect(ADDR_CTRL, 32'h1, 32'h3);
+      read_expect(ADDR_CTRL, 32'h1, 32'h7);
       wait_idle(20000);
       if (expect_miss_outcome(first, -1, offered - 9, OUTCOME_DROP, "before the CTRL write") == 0)
         fail("no route miss before the CTRL write");
       if (expect_miss_outcome(first, answered, 64'h7FFF_FFFF_FFFF_FFFF, OUTCOME_PUNT, "after the CTRL write") == 0)
         fail("no route miss after the CTRL write");
+      if (expect_proto_outcome(first, -1, offered - 9, OUTCOME_DROP, "before the CTRL write") == 0)
+        fail("no reason-5 header before the CTRL write");
+      if (expect_proto_outcome(first, answered, 64'h7FFF_FFFF_FFFF_FFFF, OUTCOME_PUNT, "after the CTRL write") == 0)
+        fail("no reason-5 header after the CTRL write");
       check_stat_moves(first, "CTRL written after the AXI reset");
       check_statistics();
-      $display("bench: %0d route misses showed the new value before the write response", model.alternates_taken);
+      $display("bench: %0d headers showed the new value before the write response", model.alternates_taken);
 
-      // long core reset in traffic with the bit set, then a CTRL read at once
-      set_ctrl(32'h3);
+      // long core reset in traffic with both bits set, then a CTRL read at once
+      set_ctrl_bits(1, 1, 1);
       for (int i = 0; i < 4; i++)
         lane_ready_percent[i] = 80;
       send_miss_mix(hits, misses, others, 300);
@@ -1981,7 +2089,7 @@
 
       // One-cycle core resets with walks in flight, at an AXI edge and between two, then a CTRL write at once
       for (int parity = 0; parity < 2; parity++) begin
-        set_ctrl(32'h3);
+        set_ctrl_bits(1, 1, 1);
         send_miss_mix(hits, misses, others, 100);
         while (headers_waiting() > 0)
           @(posedge core_clk);
@@ -1992,26 +2100,26 @@
         @(posedge core_clk);
         drive_core_reset(1);
         @(posedge core_clk);
-        ctrl_access_after_core_reset(1, 32'h3);
-        read_expect(ADDR_CTRL, 32'h3, 32'h3);
+        ctrl_access_after_core_reset(1, ctrl_word(1, 1, parity[0]));
+        read_expect(ADDR_CTRL, ctrl_word(1, 1, parity[0]), 32'h7);
         read_expect(ADDR_STAT_DROP, 32'd0);
         read_expect(ADDR_STAT_PUNT, 32'd0);
         stat_base = '{0, 0, 0};
         configure();
         first = headers.size();
         send_miss_mix(hits, misses, others, 200);
-        check_miss_phase(first, OUTCOME_DROP, "CTRL written after the core reset");
+        check_miss_phase(first, OUTCOME_DROP, "CTRL written after the core reset", model.proto_outcome(parity[0]));
       end
 
       final_checks(contexts);
     endtask
 
     // -----------------------------------------------------------------------
-    // miss_drop_rate: full header rate with MISS_DROP set and changed
+    // miss_drop_rate: full header rate with MISS_DROP and PROTO_DROP set and changed
     // -----------------------------------------------------------------------
 
     task automatic send_rate_mix(flow replicate[$], flow miss[$], flow drop[$], flow v, int count,
-                                 int miss_percent, ref int turn);
+                                 int miss_percent, int proto_percent, ref int turn);
       for (int i = 0; i < count; i++) begin
         header_fields h;
         int pick;
@@ -2020,10 +2128,10 @@
           h = flow_fields(miss[random_range(0, miss.size() - 1)], -1);
         end else if (pick < miss_percent + 8) begin
           h = flow_fields(drop[random_range(0, drop.size() - 1)], -1);
-        end else if (pick < miss_percent + 12) begin
+        end else if (pick < miss_percent + 8 + proto_percent) begin
           h = flow_fields(miss[random_range(0, miss.size() - 1)], -1);
           h.proto = 6'd6;
-        end else if (pick < miss_percent + 16) begin
+        end else if (pick < miss_percent + 12 + proto_percent) begin
           h = flow_fields(v, -1);
           h.ttl = 8'd0;
         end else begin
@@ -2047,6 +2155,48 @@
                        latency_maximum));
     endtask
 
+    function automatic logic [1:0] written_outcome(logic [3:0] reason, logic [31:0] value);
+      return reason == 4'd5 ? model.proto_outcome(value[2]) : model.miss_outcome(value[1]);
+    endfunction
+
+    // after each response the new value, up to the next write
+    task automatic check_write_windows(int first, logic [3:0] reason, logic [31:0] start_value, longint starts[$],
+                                       longint answers[$], logic [31:0] written[$]);
+      string name;
+      int changes;
+      int next_to_response;
+      name = reason == 4'd5 ? "reason-5 header" : "route miss";
+      if (expect_reason_outcome(first, reason, -1, starts[0] - 9, written_outcome(reason, start_value),
+                                "before the first write") == 0)
+        fail($sformatf("no %s before the first CTRL write", name));
+      changes = 0;
+      next_to_response = 0;
+      foreach (answers[j]) begin
+        longint window_end;
+        longint next_header;
+        int matched;
+        window_end = j + 1 < answers.size() ? starts[j + 1] - 9 : 64'h7FFF_FFFF_FFFF_FFFF;
+        matched = expect_reason_outcome(first, reason, answers[j], window_end, written_outcome(reason, written[j]),
+                                        $sformatf("write %0d", j));
+        next_header = -1;
+        for (int i = first; i < headers.size() && next_header < 0; i++)
+          if (headers[i].transfer_edge > answers[j] && headers[i].reason == reason)
+            next_header = headers[i].transfer_edge;
+        if (matched == 0 || next_header > answers[j] + 16)
+          fail($sformatf("write %0d answered at %0d: %0d %ss after it, the first at %0d", j, answers[j], matched,
+                         name, next_header));
+        if (written_outcome(reason, written[j]) != written_outcome(reason, j == 0 ? start_value : written[j - 1])) begin
+          changes++;
+          if (next_header >= 0 && next_header <= answers[j] + 2)
+            next_to_response++;
+        end
+      end
+      $display("bench: %0d CTRL writes in traffic, %0d changed the outcome of a %s, %0d with one in the next slot",
+               answers.size(), changes, name, next_to_response);
+      if (changes < 8 || next_to_response == 0)
+        fail($sformatf("too few CTRL writes that change a %s with one next to the response", name));
+    endtask
+
     task automatic test_miss_drop_rate();
       flow contexts[$];
       flow replicate[$];
@@ -2058,7 +2208,7 @@
       longint starts[$];
       longint answers[$];
       logic [31:0] written[$];
-      int next_to_response;
+      logic [31:0] start_value;
 
       bring_up();
       next_node = 0;
@@ -2086,15 +2236,15 @@
           drop.push_back(f);
         end
       end
-      set_ctrl(32'h3);
+      set_ctrl_bits(1, 1, 1);
       turn = 0;
 
-      // MISS_DROP set, with the statistics read in traffic
+      // both bits set, with the statistics read in traffic
       read_stat_base();
       first = headers.size();
       clear_rates();
       header_window_open = 1;
-      send_rate_mix(replicate, miss, drop, v, 2400, 20, turn);
+      send_rate_mix(replicate, miss, drop, v, 2400, 20, 4, turn);
       while (headers_waiting() > 0) begin
         logic [31:0] value;
         read_register(ADDR_STAT_DROP, value);
@@ -2106,24 +2256,31 @@
       end
       wait_idle(40000);
       header_window_open = 0;
-      check_rate("MISS_DROP 1");
-      check_miss_phase(first, OUTCOME_DROP, "MISS_DROP 1 at full rate");
+      check_rate("both bits 1");
+      check_miss_phase(first, OUTCOME_DROP, "both bits 1 at full rate", OUTCOME_DROP);
       foreach (contexts[i])
         if (contexts[i].context_entry >= 0)
           check_counter(contexts[i].context_entry, 1);
 
-      // MISS_DROP changed in traffic, each write answered with route misses around it
+      // One bit or both changed by each write in traffic, with route misses and reason-5 headers in alternate
+      // slots around every response
       first = headers.size();
+      start_value = model.ctrl_value();
       clear_rates();
       header_window_open = 1;
-      send_rate_mix(replicate, miss, drop, v, 3000, 60, turn);
+      for (int i = 0; i < 1500; i++) begin
+        send_rate_mix(replicate, miss, drop, v, 1, 84, 0, turn);
+        send_rate_mix(replicate, miss, drop, v, 1, 0, 84, turn);
+      end
       while (headers_waiting() > 300) begin
         longint accepted;
         longint answered;
         logic [1:0] response;
         logic [31:0] value;
+        int change;
         wait_edges(random_range(40, 200));
-        value = model.miss_drop ? 32'h1 : 32'h3;
+        change = random_range(1, 3);
+        value = ctrl_word(1, model.miss_drop ^ change[0], model.proto_drop ^ change[1]);
         starts.push_back(edge_count);
         write_ctrl(value, accepted, answered, response);
         answers.push_back(answered);
@@ -2131,31 +2288,10 @@
       end
       wait_idle(40000);
       header_window_open = 0;
-      check_rate("MISS_DROP changed");
-
-      // after each response the new value, up to the next write
-      next_to_response = 0;
-      foreach (answers[j]) begin
-        longint window_end;
-        longint next_miss;
-        int misses;
-        window_end = j + 1 < answers.size() ? starts[j + 1] - 9 : 64'h7FFF_FFFF_FFFF_FFFF;
-        misses = expect_miss_outcome(first, answers[j], window_end, model.miss_outcome(written[j][1]),
-                                     $sformatf("write %0d", j));
-        next_miss = -1;
-        for (int i = first; i < headers.size() && next_miss < 0; i++)
-          if (headers[i].transfer_edge > answers[j] && headers[i].reason == 4'd7)
-            next_miss = headers[i].transfer_edge;
-        if (misses == 0 || next_miss > answers[j] + 16)
-          fail($sformatf("write %0d answered at %0d: %0d route misses after it, the first at %0d", j, answers[j],
-                         misses, next_miss));
-        if (next_miss >= 0 && next_miss <= answers[j] + 2)
-          next_to_response++;
-      end
-      $display("bench: %0d CTRL writes in traffic, %0d with a route miss in the next slot, %0d misses early",
-               answers.size(), next_to_response, model.alternates_taken);
-      if (answers.size() < 8 || next_to_response == 0)
-        fail("too few CTRL writes with a route miss next to the response");
-      check_stat_moves(first, "MISS_DROP changed at full rate");
+      check_rate("both bits changed");
+      check_write_windows(first, 4'd7, start_value, starts, answers, written);
+      check_write_windows(first, 4'd5, start_value, starts, answers, written);
+      $display("bench: %0d headers showed the new value before the write response", model.alternates_taken);
+      check_stat_moves(first, "both bits changed at full rate");
       final_checks(contexts);
     endtask
