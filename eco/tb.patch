--- a/tb/bfer_tb.sv
+++ b/tb/bfer_tb.sv
@@ -577,6 +577,13 @@
     end
   endtask
 
+  // A route miss accepted around a CTRL write that changes MISS_DROP may show either outcome. The record on
+  // the port takes the new one here, at the falling edge, so that the check at the next rising edge is exact.
+  always @(negedge core_clk)
+    if (disp_valid && pending_records.size() > 0 && pending_records[0].alternate_allowed &&
+        disp_data == pending_records[0].alternate_record)
+      model.take_alternate(pending_records[0]);
+
   // --------------------------------------------------------------------------
   // Replica lanes
   // --------------------------------------------------------------------------
@@ -1606,6 +1613,8 @@
       "table_writes": runner.test_table_writes();
       "lane_order":   runner.test_lane_order();
       "workload":     runner.test_workload();
+      "miss_drop":    runner.test_miss_drop();
+      "miss_drop_rate": runner.test_miss_drop_rate();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/bfer_tb_tests.svh
+++ b/tb/bfer_tb_tests.svh
@@ -1685,3 +1685,477 @@
                        2 * (header_window_count - 1)));
       final_checks(contexts);
     endtask
+
+    // -----------------------------------------------------------------------
+    // miss_drop: CTRL.MISS_DROP, its read-back and the resets
+    // -----------------------------------------------------------------------
+
+    logic [31:0] stat_base[3];
+
+    // Route misses accepted before the response may see either value, so the model allows both for them
+    task automatic write_ctrl(logic [31:0] value, output longint accepted, output longint answered,
+                              output logic [1:0] response, input bit cut_expected = 0);
+      bit dropped;
+      if (value[0])
+        enable_known_zero = 0;
+      model.ctrl_write_started(value);
+      foreach (pending_records[i])
+        model.allow_new_miss_drop(pending_records[i]);
+      axi_write(ADDR_CTRL, value, response, dropped, accepted, answered);
+
+      // a header at the response edge is still allowed either value
+      @(negedge core_clk);
+      if (dropped || response != RESP_OKAY) begin
+        if (!cut_expected)
+          fail($sformatf("write of %h to CTRL: dropped %0d, response %b", value, dropped, response));
+        model.ctrl_write_answered(model.ctrl_value());
+      end else begin
+        model.ctrl_write_answered(value);
+      end
+      enable_known_zero = !model.enable;
+    endtask
+
+    task automatic set_ctrl(logic [31:0] value);
+      longint accepted;
+      longint answered;
+      logic [1:0] response;
+      write_ctrl(value, accepted, answered, response);
+    endtask
+
+    task automatic read_stat_base();
+      read_register(ADDR_STAT_DROP, stat_base[0]);
+      read_register(ADDR_STAT_PUNT, stat_base[1]);
+      read_register(ADDR_STAT_REPLICATE, stat_base[2]);
+    endtask
+
+    // the statistics moved by exactly the outcomes seen on the port
+    task automatic check_stat_moves(int first, string phase);
+      int seen[3];
+      logic [31:0] now[3];
+      seen = '{0, 0, 0};
+      for (int i = first; i < headers.size(); i++)
+        if (!headers[i].discarded && headers[i].record_sent && headers[i].record_seen[23:22] < 3)
+          seen[headers[i].record_seen[23:22]]++;
+      read_register(ADDR_STAT_DROP, now[0]);
+      read_register(ADDR_STAT_PUNT, now[1]);
+      read_register(ADDR_STAT_REPLICATE, now[2]);
+      for (int o = 0; o < 3; o++)
+        if (now[o] - stat_base[o] != 32'(seen[o]))
+          fail($sformatf("%s: %s moved by %0d, %0d such records seen", phase,
+                         o == 0 ? "STAT_DROP" : o == 1 ? "STAT_PUNT" : "STAT_REPLICATE", now[o] - stat_base[o],
+                         seen[o]));
+      $display("bench: %s: %0d drop, %0d punt, %0d replicate records", phase, seen[0], seen[1], seen[2]);
+      stat_base = now;
+    endtask
+
+    // route misses that transferred between two edges carry the outcome
+    function automatic int expect_miss_outcome(int first, longint after_edge, longint before_edge,
+                                               logic [1:0] outcome, string phase);
+      int misses;
+      misses = 0;
+      for (int i = first; i < headers.size(); i++)
+        if (!headers[i].discarded && headers[i].record_sent && headers[i].record_seen[21:18] == 4'd7 &&
+            headers[i].transfer_edge > after_edge && headers[i].transfer_edge < before_edge) begin
+          misses++;
+          if (headers[i].record_seen[23:22] != outcome)
+            fail($sformatf("%s: route miss of header %0d at edge %0d has outcome %0d, expected %0d", phase,
+                           headers[i].id, headers[i].transfer_edge, headers[i].record_seen[23:22], outcome));
+        end
+      return misses;
+    endfunction
+
+    task automatic check_miss_phase(int first, logic [1:0] outcome, string phase);
+      wait_idle(20000);
+      if (expect_miss_outcome(first, -1, 64'h7FFF_FFFF_FFFF_FFFF, outcome, phase) == 0)
+        fail($sformatf("%s: no route miss was sent", phase));
+      check_stat_moves(first, phase);
+      check_statistics();
+    endtask
+
+    // every reason, with route misses of MPLS and IPv4 headers and of an invalid entry
+    task automatic send_miss_mix(flow hits[$], flow misses[$], flow others[$], int count);
+      for (int i = 0; i < count; i++) begin
+        int pick;
+        pick = random_range(0, 99);
+        if (pick < 30) begin
+          send_flow(hits[random_range(0, hits.size() - 1)], -1);
+        end else if (pick < 65) begin
+          send_flow(misses[random_range(0, misses.size() - 1)], -1);
+        end else if (pick < 75) begin
+          header_fields h;
+          h = flow_fields(misses[random_range(0, misses.size() - 1)], -1);
+          h.proto = 6'(chance(50) ? 6'd3 : 6'd0);
+          send_fields(h);
+        end else if (pick < 85) begin
+          send_flow(others[random_range(0, others.size() - 1)], -1);
+        end else begin
+          send_mutated(misses[random_range(0, misses.size() - 1)]);
+        end
+      end
+    endtask
+
+    // the ready outputs rise within four AXI cycles after edge q+3
+    function automatic void check_first_access(string kind, longint accepted);
+      $display("bench: CTRL %s offered after the core reset r=%0d q=%0d, accepted at %0d", kind, core_reset_start,
+               core_reset_end, accepted);
+      if (accepted < 0 || accepted > core_reset_end + 3 + 8)
+        fail($sformatf("CTRL %s after the core reset accepted at edge %0d, q=%0d", kind, accepted, core_reset_end));
+    endfunction
+
+    // a CTRL access offered in the first cycle after a core reset ends
+    task automatic ctrl_access_after_core_reset(bit write, logic [31:0] value);
+      logic [31:0] data;
+      logic [1:0] response;
+      bit dropped;
+      longint accepted;
+      longint answered;
+      string kind;
+      kind = write ? "write" : "read";
+      if (write) begin
+        write_ctrl(value, accepted, answered, response, 1);
+        check_first_access(kind, accepted);
+        if (accepted >= 0 && accepted < core_reset_start + 3) begin
+          if (response != RESP_SLVERR)
+            fail($sformatf("CTRL write accepted at %0d, r=%0d, answered %b, expected SLVERR", accepted,
+                           core_reset_start, response));
+          read_expect(ADDR_CTRL, 32'h0, 32'h3);
+          $display("bench: CTRL write accepted at %0d cut by the core reset at %0d", accepted, core_reset_start);
+          write_ctrl(value, accepted, answered, response);
+        end else if (response != RESP_OKAY) begin
+          fail($sformatf("CTRL write accepted at %0d after the core reset r=%0d q=%0d answered %b", accepted,
+                         core_reset_start, core_reset_end, response));
+        end
+      end else begin
+        axi_read(ADDR_CTRL, data, response, dropped, accepted, answered);
+        check_first_access(kind, accepted);
+        if (dropped || response != RESP_OKAY || (data & 32'h3) != value)
+          fail($sformatf("CTRL read after the core reset: %h, response %b, expected %h", data, response, value));
+      end
+    endtask
+
+    task automatic axi_reset_pulse();
+      @(posedge axi_clk);
+      drive_axi_reset(0);
+      repeat (3) @(posedge axi_clk);
+      drive_axi_reset(1);
+      stage_reset();
+      @(posedge axi_clk);
+    endtask
+
+    task automatic test_miss_drop();
+      flow contexts[$];
+      flow hits[$];
+      flow misses[$];
+      flow others[$];
+      int first;
+      logic [31:0] values[$];
+      logic [31:0] data;
+      logic [1:0] response;
+      bit dropped;
+      longint accepted;
+      longint answered;
+      longint offered;
+
+      bring_up();
+      next_node = 0;
+      for (int i = 0; i < 3; i++) begin
+        flow c;
+        new_context_flow(12'(12'h310 + i), i, c);
+        contexts.push_back(c);
+      end
+      foreach (contexts[i]) begin
+        flow f;
+        f = copy_flow(contexts[i]);
+        add_walk(f, i + 1, i + 1, random_range(0, 3));
+        hits.push_back(f);
+        misses.push_back(copy_flow(contexts[i]));
+        f = copy_flow(contexts[i]);
+        add_walk(f, 0, 0, 0);
+        others.push_back(f);
+      end
+      begin
+        flow v;
+        flow invalid;
+        v = ipv4_flow();
+        add_walk(v, 2, 2, 1);
+        hits.push_back(v);
+        misses.push_back(ipv4_flow());
+        invalid = copy_flow(contexts[0]);
+        commit_entry(TABLE_ROUTE, route_index(0, invalid.vrf, invalid.source, invalid.group),
+                     route_word(0, invalid.vrf, invalid.source, invalid.group, 12'd2, 11'd0));
+        misses.push_back(invalid);
+        v = ipv4_flow();
+        add_walk(v, 2049, 0, 2);
+        others.push_back(v);
+      end
+
+      // read-back of both bits
+      read_expect(ADDR_CTRL, 32'd0, 32'h3);
+      values = '{32'h2, 32'h3, 32'h1, 32'h0, 32'h3, 32'h0, 32'h2, 32'h1, 32'h2, 32'h0, 32'h1, 32'h3};
+      foreach (values[i]) begin
+        set_ctrl(values[i]);
+        read_expect(ADDR_CTRL, values[i], 32'h3);
+      end
+
+      // route misses punted with the bit clear
+      set_ctrl(32'h1);
+      read_stat_base();
+      first = headers.size();
+      send_miss_mix(hits, misses, others, 400);
+      check_miss_phase(first, OUTCOME_PUNT, "MISS_DROP 0");
+      foreach (contexts[i])
+        check_counter(contexts[i].context_entry, 1);
+
+      // and dropped with it set
+      set_ctrl(32'h3);
+      read_expect(ADDR_CTRL, 32'h3, 32'h3);
+      first = headers.size();
+      send_miss_mix(hits, misses, others, 400);
+      check_miss_phase(first, OUTCOME_DROP, "MISS_DROP 1");
+      foreach (contexts[i])
+        check_counter(contexts[i].context_entry, 1);
+      count_reasons();
+      expect_reasons(0, 8);
+
+      // ENABLE alone cleared keeps MISS_DROP
+      set_ctrl(32'h2);
+      read_expect(ADDR_CTRL, 32'h2, 32'h3);
+      set_ctrl(32'h3);
+      first = headers.size();
+      send_miss_mix(hits, misses, others, 60);
+      check_miss_phase(first, OUTCOME_DROP, "MISS_DROP kept");
+
+      // AXI reset alone in traffic, then a CTRL read at once
+      first = headers.size();
+      send_miss_mix(hits, misses, others, 400);
+      wait_edges(100);
+      axi_reset_pulse();
+      axi_read(ADDR_CTRL, data, response, dropped, accepted, answered);
+      if (dropped || response != RESP_OKAY || (data & 32'h3) != 32'h3)
+        fail($sformatf("CTRL read after the AXI reset: %h, response %b, expected 3", data, response));
+      $display("bench: CTRL read after the AXI reset a=%0d b=%0d accepted at %0d, %0d headers waiting",
+               axi_reset_start, axi_reset_end, accepted, headers_waiting());
+      if (headers_waiting() == 0)
+        fail("traffic ended before the AXI reset");
+      check_miss_phase(first, OUTCOME_DROP, "after the AXI reset");
+
+      // AXI reset alone in traffic, then a CTRL write at once
+      first = headers.size();
+      send_miss_mix(hits, misses, others, 400);
+      wait_edges(100);
+      axi_reset_pulse();
+      offered = edge_count;
+      write_ctrl(32'h1, accepted, answered, response);
+      $display("bench: CTRL write after the AXI reset a=%0d b=%0d accepted at %0d, answered at %0d",
+               axi_reset_start, axi_reset_end, accepted, answered);
+      read_expect(ADDR_CTRL, 32'h1, 32'h3);
+      wait_idle(20000);
+      if (expect_miss_outcome(first, -1, offered - 9, OUTCOME_DROP, "before the CTRL write") == 0)
+        fail("no route miss before the CTRL write");
+      if (expect_miss_outcome(first, answered, 64'h7FFF_FFFF_FFFF_FFFF, OUTCOME_PUNT, "after the CTRL write") == 0)
+        fail("no route miss after the CTRL write");
+      check_stat_moves(first, "CTRL written after the AXI reset");
+      check_statistics();
+      $display("bench: %0d route misses showed the new value before the write response", model.alternates_taken);
+
+      // long core reset in traffic with the bit set, then a CTRL read at once
+      set_ctrl(32'h3);
+      for (int i = 0; i < 4; i++)
+        lane_ready_percent[i] = 80;
+      send_miss_mix(hits, misses, others, 300);
+      wait_edges(random_range(150, 250));
+      drive_core_reset(0);
+      wait_edges(6);
+      drive_core_reset(1);
+      @(posedge core_clk);
+      ctrl_access_after_core_reset(0, 32'h0);
+      check_core_registers_reset();
+      stat_base = '{0, 0, 0};
+      wait_edges(50);
+      configure();
+      first = headers.size();
+      set_ctrl(32'h1);
+      check_miss_phase(first, OUTCOME_PUNT, "after the core reset");
+      for (int i = 0; i < 4; i++)
+        lane_ready_percent[i] = 100;
+
+      // One-cycle core resets with walks in flight, at an AXI edge and between two, then a CTRL write at once
+      for (int parity = 0; parity < 2; parity++) begin
+        set_ctrl(32'h3);
+        send_miss_mix(hits, misses, others, 100);
+        while (headers_waiting() > 0)
+          @(posedge core_clk);
+        @(posedge axi_clk);
+        repeat (parity)
+          @(posedge core_clk);
+        drive_core_reset(0);
+        @(posedge core_clk);
+        drive_core_reset(1);
+        @(posedge core_clk);
+        ctrl_access_after_core_reset(1, 32'h3);
+        read_expect(ADDR_CTRL, 32'h3, 32'h3);
+        read_expect(ADDR_STAT_DROP, 32'd0);
+        read_expect(ADDR_STAT_PUNT, 32'd0);
+        stat_base = '{0, 0, 0};
+        configure();
+        first = headers.size();
+        send_miss_mix(hits, misses, others, 200);
+        check_miss_phase(first, OUTCOME_DROP, "CTRL written after the core reset");
+      end
+
+      final_checks(contexts);
+    endtask
+
+    // -----------------------------------------------------------------------
+    // miss_drop_rate: full header rate with MISS_DROP set and changed
+    // -----------------------------------------------------------------------
+
+    task automatic send_rate_mix(flow replicate[$], flow miss[$], flow drop[$], flow v, int count,
+                                 int miss_percent, ref int turn);
+      for (int i = 0; i < count; i++) begin
+        header_fields h;
+        int pick;
+        pick = random_range(0, 99);
+        if (pick < miss_percent) begin
+          h = flow_fields(miss[random_range(0, miss.size() - 1)], -1);
+        end else if (pick < miss_percent + 8) begin
+          h = flow_fields(drop[random_range(0, drop.size() - 1)], -1);
+        end else if (pick < miss_percent + 12) begin
+          h = flow_fields(miss[random_range(0, miss.size() - 1)], -1);
+          h.proto = 6'd6;
+        end else if (pick < miss_percent + 16) begin
+          h = flow_fields(v, -1);
+          h.ttl = 8'd0;
+        end else begin
+          h = flow_fields(replicate[random_range(0, replicate.size() - 1)], turn);
+          turn = (turn + 1) % WALKERS;
+        end
+        send_fields(h);
+      end
+    endtask
+
+    task automatic check_rate(string phase);
+      real rate;
+      rate = real'(header_window_count - 1) * 1000.0 / (real'(header_last_edge - header_first_edge) * period_ns);
+      $display("bench: %s: %0d headers from edge %0d to %0d, %0.2f M headers/s, latency %0d to %0d", phase,
+               header_window_count, header_first_edge, header_last_edge, rate, latency_minimum, latency_maximum);
+      if (header_last_edge - header_first_edge > 2 * (header_window_count - 1))
+        fail($sformatf("%s: headers took %0d cycles, expected %0d", phase, header_last_edge - header_first_edge,
+                       2 * (header_window_count - 1)));
+      if (latency_minimum != 9 || latency_maximum != 9)
+        fail($sformatf("%s: record latency from %0d to %0d cycles, expected 9", phase, latency_minimum,
+                       latency_maximum));
+    endtask
+
+    task automatic test_miss_drop_rate();
+      flow contexts[$];
+      flow replicate[$];
+      flow miss[$];
+      flow drop[$];
+      flow v;
+      int turn;
+      int first;
+      longint starts[$];
+      longint answers[$];
+      logic [31:0] written[$];
+      int next_to_response;
+
+      bring_up();
+      next_node = 0;
+      for (int i = 0; i < 4; i++) begin
+        flow c;
+        new_context_flow(12'(random32()), i, c);
+        contexts.push_back(c);
+      end
+      v = ipv4_flow();
+      contexts.push_back(v);
+      foreach (contexts[i]) begin
+        for (int j = 0; j < 4; j++) begin
+          flow f;
+          int walk;
+          f = copy_flow(contexts[i]);
+          walk = (4 * i + j) % 8 == 7 ? 4 : (4 * i + j) % 8 + 1;
+          add_walk(f, walk, walk, random_range(0, 3));
+          replicate.push_back(f);
+        end
+        miss.push_back(copy_flow(contexts[i]));
+        begin
+          flow f;
+          f = copy_flow(contexts[i]);
+          add_walk(f, 0, 0, 0);
+          drop.push_back(f);
+        end
+      end
+      set_ctrl(32'h3);
+      turn = 0;
+
+      // MISS_DROP set, with the statistics read in traffic
+      read_stat_base();
+      first = headers.size();
+      clear_rates();
+      header_window_open = 1;
+      send_rate_mix(replicate, miss, drop, v, 2400, 20, turn);
+      while (headers_waiting() > 0) begin
+        logic [31:0] value;
+        read_register(ADDR_STAT_DROP, value);
+        if (value > model.stat_drop)
+          fail($sformatf("STAT_DROP %0d above the %0d headers dropped", value, model.stat_drop));
+        read_register(ADDR_STAT_PUNT, value);
+        if (value > model.stat_punt)
+          fail($sformatf("STAT_PUNT %0d above the %0d headers punted", value, model.stat_punt));
+      end
+      wait_idle(40000);
+      header_window_open = 0;
+      check_rate("MISS_DROP 1");
+      check_miss_phase(first, OUTCOME_DROP, "MISS_DROP 1 at full rate");
+      foreach (contexts[i])
+        if (contexts[i].context_entry >= 0)
+          check_counter(contexts[i].context_entry, 1);
+
+      // MISS_DROP changed in traffic, each write answered with route misses around it
+      first = headers.size();
+      clear_rates();
+      header_window_open = 1;
+      send_rate_mix(replicate, miss, drop, v, 3000, 60, turn);
+      while (headers_waiting() > 300) begin
+        longint accepted;
+        longint answered;
+        logic [1:0] response;
+        logic [31:0] value;
+        wait_edges(random_range(40, 200));
+        value = model.miss_drop ? 32'h1 : 32'h3;
+        starts.push_back(edge_count);
+        write_ctrl(value, accepted, answered, response);
+        answers.push_back(answered);
+        written.push_back(value);
+      end
+      wait_idle(40000);
+      header_window_open = 0;
+      check_rate("MISS_DROP changed");
+
+      // after each response the new value, up to the next write
+      next_to_response = 0;
+      foreach (answers[j]) begin
+        longint window_end;
+        longint next_miss;
+        int misses;
+        window_end = j + 1 < answers.size() ? starts[j + 1] - 9 : 64'h7FFF_FFFF_FFFF_FFFF;
+        misses = expect_miss_outcome(first, answers[j], window_end, model.miss_outcome(written[j][1]),
+                                     $sformatf("write %0d", j));
+        next_miss = -1;
+        for (int i = first; i < headers.size() && next_miss < 0; i++)
+          if (headers[i].transfer_edge > answers[j] && headers[i].reason == 4'd7)
+            next_miss = headers[i].transfer_edge;
+        if (misses == 0 || next_miss > answers[j] + 16)
+          fail($sformatf("write %0d answered at %0d: %0d route misses after it, the first at %0d", j, answers[j],
+                         misses, next_miss));
+        if (next_miss >= 0 && next_miss <= answers[j] + 2)
+          next_to_response++;
+      end
+      $display("bench: %0d CTRL writes in traffic, %0d with a route miss in the next slot, %0d misses early",
+               answers.size(), next_to_response, model.alternates_taken);
+      if (answers.size() < 8 || next_to_response == 0)
+        fail("too few CTRL writes with a route miss next to the response");
+      check_stat_moves(first, "MISS_DROP changed at full rate");
+      final_checks(contexts);
+    endtask
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -27,7 +27,8 @@
 # RTL_DIR points the bench at another copy of the sources
 rtl_dir=${RTL_DIR:-rtl}
 
-tests=(outcomes ready_random counters long_lists list_limits core_reset axi_reset table_writes lane_order workload)
+tests=(outcomes ready_random counters long_lists list_limits core_reset axi_reset table_writes lane_order workload
+       miss_drop miss_drop_rate)
 
 rm -f "$build/obj/Vbfer_tb"
 verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
