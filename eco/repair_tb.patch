--- a/tb/bfer_tb.sv
+++ b/tb/bfer_tb.sv
@@ -161,9 +161,9 @@
            (core_reset_end < core_reset_start || number <= core_reset_end + 3);
   endfunction
 
-  // AXI edges a+2 to b+1, which every reading of "from AXI edge a+1" includes
+  // AXI edges a+1 to b+1
   function automatic bit axi_quiet(longint number);
-    return axi_reset_start >= 0 && number >= axi_reset_start + 4 &&
+    return axi_reset_start >= 0 && number >= axi_reset_start + 2 &&
            (axi_reset_end < axi_reset_start || number <= axi_reset_end + 2);
   endfunction
 
@@ -172,13 +172,24 @@
            (axi_reset_end < axi_reset_start || number <= axi_reset_end + 2);
   endfunction
 
+  // The slot phase restarts with the core reset, so the edges that end a slot have the parity of edge q
+  function automatic bit slot_first_cycle(longint number);
+    return (number - core_reset_end) % 2 != 0;
+  endfunction
+
+  function automatic string slot_cycle_name(bit first_cycle);
+    string name;
+    name = first_cycle ? "first" : "second";
+    return name;
+  endfunction
+
   // outputs are judged once the power-on reset has acted
   function automatic bit core_checked(longint number);
     return core_reset_seen && number >= core_reset_first + 2;
   endfunction
 
   function automatic bit axi_checked(longint number);
-    return axi_reset_seen && number >= axi_reset_first + 4;
+    return axi_reset_seen && number >= axi_reset_first + 2;
   endfunction
 
   // ==========================================================================
@@ -189,6 +200,7 @@
   logic [63:0]  header_queue_meta[$];
   bit           header_offered;
   int           header_valid_percent;
+  int           header_valid_parity;
   int           lane_ready_percent[4];
   int           lane_ready_pulse[4];
   int           disp_ready_percent;
@@ -198,6 +210,7 @@
   initial begin
     header_offered = 0;
     header_valid_percent = 100;
+    header_valid_parity = -1;
     disp_ready_percent = 100;
     for (int i = 0; i < 4; i++) begin
       lane_ready_percent[i] = 100;
@@ -225,7 +238,8 @@
     s_axi_rready = 1;
   end
 
-  // a header that is not taken stays on the port unchanged
+  // A header that is not taken stays on the port unchanged. With header_valid_parity at 0 or 1, hdr_valid is
+  // high only in cycles that end at edges of that parity.
   always @(posedge core_clk) begin
     if (hdr_valid && hdr_ready)
       header_offered = 0;
@@ -234,7 +248,8 @@
       hdr_meta <= header_queue_meta.pop_front();
       header_offered = 1;
     end
-    hdr_valid <= header_offered && chance(header_valid_percent);
+    hdr_valid <= header_offered && chance(header_valid_percent) &&
+                 (header_valid_parity < 0 || (edge_count + 1) % 2 == header_valid_parity);
   end
 
   always @(posedge core_clk) begin
@@ -353,6 +368,21 @@
     end
   endfunction
 
+  // a header whose record showed no walk, where one was expected, is followed no further
+  function automatic void drop_walk(header_result result, longint number);
+    walk_fifo fifo;
+    if (result.walker < 0 || result.descriptors_left == 0)
+      return;
+    fifo = walker_queue[result.walker];
+    for (int i = 0; i < fifo.items.size(); i++)
+      if (fifo.items[i] == result) begin
+        fifo.items.delete(i);
+        break;
+      end
+    result.descriptors_left = 0;
+    finish_check(result, number);
+  endfunction
+
   // a core reset throws away every header that is not finished
   function automatic void discard_all(longint number);
     foreach (headers[i])
@@ -374,7 +404,8 @@
   // Port monitor
   // ==========================================================================
 
-  logic         previous_hdr_ready;
+  logic         previous_hdr_transfer;
+  logic         previous_hdr_refused;
   logic         previous_disp_valid;
   logic         previous_disp_ready;
   logic [63:0]  previous_disp_data;
@@ -395,7 +426,8 @@
   int           r_count;
 
   initial begin
-    previous_hdr_ready = 0;
+    previous_hdr_transfer = 0;
+    previous_hdr_refused = 0;
     previous_disp_valid = 0;
     previous_disp_ready = 0;
     previous_rep_valid = '0;
@@ -466,7 +498,8 @@
     else
       last_busy_edge = k;
 
-    previous_hdr_ready = hdr_ready;
+    previous_hdr_transfer = hdr_valid && hdr_ready;
+    previous_hdr_refused = hdr_valid && !hdr_ready;
     previous_disp_valid = disp_valid;
     previous_disp_ready = disp_ready;
     previous_disp_data = disp_data;
@@ -479,23 +512,51 @@
   // Header port
   // --------------------------------------------------------------------------
 
-  // a header slot that passed without hdr_ready while a header waited
-  int     hdr_ready_low_cycles = 0;
+  // With room and no clear, the port is open again in the second cycle after a transfer, so a header
+  // refused two or more edges after the last transfer found its slot taken by a counter read.
+  longint last_transfer_edge = -1;
   longint last_slot_gap_edge = -1;
+  int     slot_gaps = 0;
+
+  // slots whose two cycles both refused a header
+  int     closed_slots = 0;
+
+  // transfers by the cycle of their slot
+  int     first_cycle_transfers = 0;
+  int     second_cycle_transfers = 0;
+
+  // offers of the header on the port that were refused, and the most a test allows
+  int     refused_offers = 0;
+  int     refusal_limit = -1;
 
   task automatic monitor_header(longint k);
     header_result result;
     walk_fifo fifo;
-    if (hdr_ready && previous_hdr_ready)
-      fail("hdr_ready high in two consecutive cycles");
-    hdr_ready_low_cycles = hdr_ready ? 0 : hdr_ready_low_cycles + 1;
-    if (hdr_ready_low_cycles >= 3 && hdr_ready_low_cycles % 2 == 1 && header_offered)
+    if (hdr_ready && previous_hdr_transfer)
+      fail("hdr_ready high in the cycle after a transfer");
+    if (hdr_valid && !hdr_ready && last_transfer_edge >= 0 && k >= last_transfer_edge + 2) begin
       last_slot_gap_edge = k;
+      slot_gaps++;
+    end
+    if (hdr_valid && !hdr_ready && previous_hdr_refused && !slot_first_cycle(k))
+      closed_slots++;
+    if (hdr_valid && !hdr_ready) begin
+      refused_offers++;
+      if (refusal_limit >= 0 && refused_offers == refusal_limit + 1)
+        fail($sformatf("offer %0d of a header refused, in the %s cycle of its slot", refused_offers,
+                       slot_cycle_name(slot_first_cycle(k))));
+    end
     if (core_quiet(k) && hdr_ready)
       fail($sformatf("hdr_ready high inside the core reset window (r=%0d q=%0d)", core_reset_start, core_reset_end));
     if (hdr_valid && hdr_ready) begin
       if (enable_known_zero)
         fail("header accepted while CTRL.ENABLE is 0");
+      last_transfer_edge = k;
+      refused_offers = 0;
+      if (slot_first_cycle(k))
+        first_cycle_transfers++;
+      else
+        second_cycle_transfers++;
       result = model.evaluate(hdr_data, hdr_meta, k);
       if (trace)
         $display("trace: edge %0d header %0d record %h walker %0d count %0d", k, result.id, result.record,
@@ -549,7 +610,7 @@
         result = pending_records[0];
         if (disp_data != result.record)
           fail($sformatf("record of header %0d: got %h, expected %h", result.id, disp_data, result.record));
-        if (k < result.transfer_edge + 9)
+        if (k < result.transfer_edge + 10)
           fail($sformatf("record of header %0d offered early at latency %0d", result.id, k - result.transfer_edge));
         if (disp_ready) begin
           if (trace)
@@ -568,7 +629,7 @@
     end else begin
       if (waiting)
         fail("disp_valid fell before the record transferred");
-      if (pending_records.size() > 0 && k >= pending_records[0].transfer_edge + 9 && !core_acting(k) &&
+      if (pending_records.size() > 0 && k >= pending_records[0].transfer_edge + 10 && !core_acting(k) &&
           pending_records[0].id != late_record_reported) begin
         fail($sformatf("record of header %0d not offered at latency %0d", pending_records[0].id,
                        k - pending_records[0].transfer_edge));
@@ -637,6 +698,37 @@
     end
   endtask
 
+  // A table entry whose COMMIT an AXI reset cut off may hold its old word or the staged one. A walk that
+  // probes it may then show the descriptor of the other word, listed here by packet handle. The lane check
+  // takes it at the falling edge, so the check at the next rising edge is exact. The descriptor each probe
+  // showed is kept for the test.
+  logic [95:0] alternate_descriptor[logic [39:0]];
+  logic [95:0] probe_descriptor[logic [39:0]];
+
+  always @(negedge core_clk)
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [95:0] data;
+      int walker;
+      data = rep_data[96 * lane +: 96];
+      walker = int'(data[2:0]);
+      if (rep_valid[lane] && alternate_descriptor.exists(data[95:56]))
+        probe_descriptor[data[95:56]] = data;
+      if (rep_valid[lane] && walker < WALKERS && alternate_descriptor.exists(data[95:56]) &&
+          data == alternate_descriptor[data[95:56]] && walker_queue[walker].items.size() > 0) begin
+        header_result result;
+        walk_fifo fifo;
+        int position;
+        fifo = walker_queue[walker];
+        result = fifo.items[0];
+        position = result.descriptors.size() - result.descriptors_left;
+        if (result.record[63:24] == data[95:56] && result.descriptors[position] != data) begin
+          if (data[3] != result.descriptors[position][3])
+            model.stat_list_error = data[3] ? model.stat_list_error + 1 : model.stat_list_error - 1;
+          result.descriptors[position] = data;
+        end
+      end
+    end
+
   // --------------------------------------------------------------------------
   // AXI slave
   // --------------------------------------------------------------------------
@@ -648,8 +740,8 @@
     r_waiting = previous_rvalid && !previous_rready && !axi_acting(k);
 
     if (axi_quiet(k) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
-      fail($sformatf("AXI ready or valid high inside the AXI reset window (a=%0d b=%0d)", axi_reset_start,
-                     axi_reset_end));
+      fail($sformatf("AXI ready or valid high inside the AXI reset window (a=%0d b=%0s)", axi_reset_start,
+                     axi_reset_end < axi_reset_start ? "not yet" : $sformatf("%0d", axi_reset_end)));
     if (core_axi_quiet(k) && (s_axi_awready || s_axi_wready || s_axi_arready))
       fail($sformatf("AXI ready high inside the core reset window (r=%0d q=%0d)", core_reset_start,
                      core_reset_end));
--- a/tb/bfer_tb_tests.svh
+++ b/tb/bfer_tb_tests.svh
@@ -483,9 +483,191 @@
     endtask
 
     // -----------------------------------------------------------------------
+    // Header slots: senders of either phase
+    // -----------------------------------------------------------------------
+
+    // parity of the edges that end the first cycle of each slot
+    function automatic int first_cycle_parity();
+      return int'((core_reset_end + 1) % 2);
+    endfunction
+
+    // a sender that offers only in the first, or only in the second, cycle of each slot
+    function automatic void set_sender_phase(bit first_cycle);
+      header_valid_parity = first_cycle ? first_cycle_parity() : 1 - first_cycle_parity();
+    endfunction
+
+    // Route misses, drops and one-node walks steered in turn, so that only the header port paces them
+    task automatic send_paced(flow records[$], flow walks[$], int count, ref int turn);
+      for (int i = 0; i < count; i++)
+        if (i % 3 == 2) begin
+          send_flow(walks[random_range(0, walks.size() - 1)], turn);
+          turn = (turn + 1) % WALKERS;
+        end else begin
+          send_flow(records[random_range(0, records.size() - 1)], -1);
+        end
+    endtask
+
+    // One header offered every other cycle to an idle block is taken within its first two offers
+    task automatic single_header_in_phase(flow f, bit first_cycle);
+      int first;
+      longint start;
+      wait_idle(5000);
+      set_sender_phase(first_cycle);
+      refusal_limit = 1;
+      first = headers.size();
+      start = edge_count;
+      send_flow(f, -1);
+      while (headers.size() == first && edge_count - start < 200)
+        @(posedge core_clk);
+      refusal_limit = -1;
+      if (headers.size() == first)
+        fail($sformatf("header offered in the %s cycle of each slot for 200 cycles, never taken",
+                       slot_cycle_name(first_cycle)));
+      else
+        $display("bench: one header offered in the %s cycle of each slot from edge %0d, taken at %0d",
+                 slot_cycle_name(first_cycle), start, headers[first].transfer_edge);
+      header_valid_parity = -1;
+      wait_idle(5000);
+    endtask
+
+    // A sender of one header every two cycles, in either phase, gets each header at its first offer, at one
+    // header every two cycles and the fixed latency
+    task automatic stream_in_phase(flow records[$], flow walks[$], bit first_cycle, int count, ref int turn);
+      int first_before;
+      int second_before;
+      longint start;
+      string phase;
+      phase = $sformatf("sender in the %s cycle of each slot", slot_cycle_name(first_cycle));
+      wait_idle(5000);
+      set_sender_phase(first_cycle);
+      first_before = first_cycle_transfers;
+      second_before = second_cycle_transfers;
+      clear_rates();
+      header_window_open = 1;
+      refusal_limit = 0;
+      send_paced(records, walks, count, turn);
+      start = edge_count;
+      while (headers_waiting() > 0 && edge_count - start < 2 * count + 200)
+        @(posedge core_clk);
+      refusal_limit = -1;
+      header_window_open = 0;
+      if (headers_waiting() > 0)
+        fail($sformatf("%s: %0d of %0d headers left after %0d cycles", phase, headers_waiting(), count,
+                       edge_count - start));
+      header_valid_parity = -1;
+      wait_idle(5000);
+      if (header_window_count != count)
+        fail($sformatf("%s: %0d of %0d headers taken", phase, header_window_count, count));
+      else
+        check_rate(phase);
+      if ((first_cycle ? first_cycle_transfers - first_before : second_cycle_transfers - second_before) !=
+          header_window_count)
+        fail($sformatf("%s: %0d headers taken in the first cycle of a slot and %0d in the second", phase,
+                       first_cycle_transfers - first_before, second_cycle_transfers - second_before));
+    endtask
+
+    // A random sender that settles on one header every two cycles keeps being served at its first offer
+    task automatic random_sender_settles(flow records[$], flow walks[$], bit first_cycle, ref int turn);
+      int first;
+      longint start;
+      wait_idle(5000);
+      header_valid_percent = 50;
+      send_paced(records, walks, 120, turn);
+      wait_edges(random_range(60, 100));
+      header_valid_percent = 100;
+      set_sender_phase(first_cycle);
+
+      // the pattern holds from the second edge on, and the port owes nothing once a header has transferred
+      wait_edges(2);
+      first = headers.size();
+      start = edge_count;
+      while (headers.size() == first && edge_count - start < 200)
+        @(posedge core_clk);
+      refusal_limit = 0;
+      first = headers.size();
+      while (headers_waiting() > 0 && edge_count - start < 600)
+        @(posedge core_clk);
+      refusal_limit = -1;
+      if (headers_waiting() > 0)
+        fail($sformatf("random sender settled in the %s cycle of each slot: %0d headers left",
+                       slot_cycle_name(first_cycle), headers_waiting()));
+      $display("bench: random sender settled in the %s cycle of each slot, %0d headers taken after it settled",
+               slot_cycle_name(first_cycle), headers.size() - first);
+      header_valid_parity = -1;
+      wait_idle(5000);
+    endtask
+
+    // With the disposition port stalled, the port takes only the headers whose records the block can hold,
+    // whatever the sender's phase, and every record leaves in order once the port is released
+    task automatic disposition_stall_in_phase(flow records[$], flow walks[$], int sender, ref int turn);
+      int first;
+      wait_idle(5000);
+      if (sender >= 0)
+        set_sender_phase(sender == 1);
+      disp_ready_percent = 0;
+      wait_edges(2);
+      first = headers.size();
+      send_paced(records, walks, 30, turn);
+      wait_edges(200);
+      $display("bench: %0d headers taken from a sender %s with the disposition port stalled", headers.size() - first,
+               sender < 0 ? "in every cycle" : $sformatf("in the %s cycle of each slot", slot_cycle_name(sender == 1)));
+      disp_ready_percent = 100;
+      wait_idle(5000);
+      header_valid_parity = -1;
+    endtask
+
+    task automatic header_phases(flow records[$], flow walks[$]);
+      int turn;
+      turn = 0;
+      for (int cycle = 0; cycle < 2; cycle++)
+        single_header_in_phase(records[0], cycle == 0);
+      for (int cycle = 0; cycle < 2; cycle++)
+        stream_in_phase(records, walks, cycle == 1, 200, turn);
+      for (int cycle = 0; cycle < 2; cycle++)
+        random_sender_settles(records, walks, cycle == 0, turn);
+      for (int sender = -1; sender <= 1; sender++)
+        disposition_stall_in_phase(records, walks, sender, turn);
+    endtask
+
+    // -----------------------------------------------------------------------
     // ready_random: random ready on every sending port
     // -----------------------------------------------------------------------
 
+    // A record is counted at edge t+8 or t+9 of its header's transfer at edge t, so a read counts every header
+    // of the outcome that transferred more than nine edges before its handshake, and none that transferred
+    // eight edges or less before its response.
+    task automatic check_statistic_in_traffic(logic [17:0] address, logic [1:0] outcome, string name);
+      logic [31:0] value;
+      logic [1:0] response;
+      bit dropped;
+      longint accepted;
+      longint answered;
+      int modelled;
+      int uncounted;
+      int unsure;
+      axi_read(address, value, response, dropped, accepted, answered);
+      if (dropped || response != RESP_OKAY) begin
+        fail($sformatf("%s read failed", name));
+        return;
+      end
+      if (model.stats_uncertain)
+        return;
+      modelled = int'(outcome == OUTCOME_DROP ? model.stat_drop : outcome == OUTCOME_PUNT ? model.stat_punt :
+                      model.stat_replicate);
+      uncounted = 0;
+      unsure = 0;
+      for (int i = headers.size() - 1; i >= 0 && headers[i].transfer_edge + 9 >= accepted; i--)
+        if (!headers[i].discarded && headers[i].outcome == outcome) begin
+          if (headers[i].transfer_edge + 8 >= answered)
+            uncounted++;
+          else
+            unsure++;
+        end
+      if (int'(value) > modelled - uncounted || int'(value) < modelled - uncounted - unsure)
+        fail($sformatf("%s %0d read from %0d to %0d, expected %0d to %0d", name, value, accepted, answered,
+                       modelled - uncounted - unsure, modelled - uncounted));
+    endtask
+
     task automatic test_ready_random();
       flow contexts[3];
       flow flows[$];
@@ -509,9 +691,26 @@
         flows.push_back(f);
       end
 
+      // route misses, drops and one-node walks for the slot phases
+      begin
+        flow records[$];
+        flow walks[$];
+        for (int i = 0; i < 3; i++) begin
+          flow f;
+          records.push_back(copy_flow(contexts[i]));
+          f = copy_flow(contexts[i]);
+          add_walk(f, 0, 0, random_range(0, 3));
+          records.push_back(f);
+          f = copy_flow(contexts[i]);
+          add_walk(f, 1, 1, random_range(0, 3));
+          walks.push_back(f);
+        end
+        set_enable(1);
+        header_phases(records, walks);
+      end
+
       // a second entry with the id of entry 0 and another BSL: entry 0 wins
       write_bift(3, 1, bift_entries[0].id, 4'd3, 8'd5);
-      set_enable(1);
 
       for (int i = 0; i < 4; i++)
         lane_ready_percent[i] = 30 + 15 * i;
@@ -529,6 +728,8 @@
             read_register(ADDR_STAT_REPLICATE, value);
             if (value > model.stat_replicate)
               fail($sformatf("STAT_REPLICATE %0d above the %0d headers replicated", value, model.stat_replicate));
+            check_statistic_in_traffic(ADDR_STAT_DROP, OUTCOME_DROP, "STAT_DROP");
+            check_statistic_in_traffic(ADDR_STAT_REPLICATE, OUTCOME_REPLICATE, "STAT_REPLICATE");
             stage = random32();
             write_register(ADDR_STAGE + 18'hC, stage);
             read_expect(ADDR_STAGE + 18'hC, stage);
@@ -579,6 +780,52 @@
                first.context_entry, second.context_entry, edge_count - start, counter_read_latency_max);
     endtask
 
+    // Two contexts of one counter macro in alternate slots, so that each counter read takes exactly one slot.
+    // A sender of one header every two cycles, in either phase, sees exactly one offer refused for it. A
+    // sender that offers in every cycle sees both cycles of that slot refused; it keeps the phase of its first
+    // transfer, so it starts once in each.
+    task automatic forced_reads_in_phase(flow first, flow second, bit first_cycle, bit every_cycle);
+      int slots;
+      int reads;
+      string name;
+      name = $sformatf("sender in %s cycle of each slot", every_cycle ?
+                       $sformatf("every cycle from the %s", slot_cycle_name(first_cycle)) :
+                       $sformatf("the %s", slot_cycle_name(first_cycle)));
+      wait_idle(5000);
+      set_sender_phase(first_cycle);
+      for (int i = 0; i < 400; i++)
+        send_flow(i % 2 == 0 ? first : second, -1);
+      if (every_cycle) begin
+        repeat (200)
+          if (headers_waiting() == 400)
+            @(posedge core_clk);
+        if (headers_waiting() == 400)
+          fail($sformatf("%s: first header not taken", name));
+        header_valid_parity = -1;
+      end
+      wait_edges(40);
+      slots = 0;
+      reads = 0;
+      for (int read = 0; read < 6; read++) begin
+        int taken;
+        taken = every_cycle ? closed_slots : slot_gaps;
+        check_counter(read % 2 == 0 ? first.context_entry : second.context_entry, 0);
+        if (headers_waiting() == 0) begin
+          fail($sformatf("%s ran dry during counter read %0d", name, read));
+          break;
+        end
+        taken = (every_cycle ? closed_slots : slot_gaps) - taken;
+        if (taken != 1)
+          fail($sformatf("counter read %0d from a %s took %0d slots, expected 1", read, name, taken));
+        slots += taken;
+        reads++;
+      end
+      header_valid_parity = -1;
+      wait_idle(5000);
+      $display("bench: %0d counter reads from a %s took %0d slots, reads up to %0d cycles", reads, name, slots,
+               counter_read_latency_max);
+    endtask
+
     task automatic test_counters();
       flow single;
       flow first;
@@ -615,6 +862,8 @@
 
       stream_and_read(single, single, 600);
       stream_and_read(first, second, 600);
+      for (int mode = 0; mode < 4; mode++)
+        forced_reads_in_phase(first, second, mode[0], mode[1]);
       wait_idle(5000);
       check_counter(single.context_entry, 1);
       check_counter(first.context_entry, 1);
@@ -1166,6 +1415,291 @@
       end
     endtask
 
+    // -----------------------------------------------------------------------
+    // COMMIT cut off by an AXI reset
+    // -----------------------------------------------------------------------
+
+    function automatic logic [95:0] node_descriptor(logic [63:0] meta, logic [38:0] node, logic [11:0] vrf,
+                                                    int walker);
+      return {meta[63:24], node[26:11], node[10:0], vrf, 12'd0, 1'b1, node[27] !== 1'b1, 3'(walker)};
+    endfunction
+
+    // a header whose one-node walk may show the node or VRF of the other word
+    task automatic send_probe(flow f, int walker, logic [38:0] other_node, logic [11:0] other_vrf);
+      logic [63:0] meta;
+      meta = next_meta();
+      alternate_descriptor[meta[63:24]] = node_descriptor(meta, other_node, other_vrf, walker);
+      send_header(build_header(flow_fields(f, walker)), meta);
+    endtask
+
+    // A COMMIT whose later handshake is at AXI edge A, with axi_rst_n low for length AXI cycles from just after
+    // AXI edge A + offset, or from just before A for offset -1
+    task automatic commit_cut(int table_id, int index, logic [127:0] word, int offset, int length,
+                              output bit dropped, output string cut);
+      logic [1:0] response;
+      longint accepted;
+      longint answered;
+      longint handshake;
+      stage_word(word, 2);
+      @(posedge axi_clk);
+      handshake = -1;
+      fork
+        axi_write(ADDR_COMMIT, commit_value(table_id, index), response, dropped, accepted, answered);
+        begin
+          if (offset >= 0) begin
+            bit address_done;
+            bit data_done;
+            address_done = 0;
+            data_done = 0;
+            while (!(address_done && data_done)) begin
+              @(posedge axi_clk);
+              if (s_axi_awvalid && s_axi_awready)
+                address_done = 1;
+              if (s_axi_wvalid && s_axi_wready)
+                data_done = 1;
+            end
+            handshake = edge_count;
+            repeat (offset)
+              @(posedge axi_clk);
+          end
+          drive_axi_reset(0);
+          repeat (length)
+            @(posedge axi_clk);
+          drive_axi_reset(1);
+          stage_reset();
+        end
+      join
+      repeat (2)
+        @(posedge axi_clk);
+      if (offset < 0)
+        handshake = accepted;
+      cut = $sformatf("COMMIT of table %0d entry %0d accepted at %0d, AXI reset a=%0d b=%0d", table_id, index,
+                      handshake, axi_reset_start, axi_reset_end);
+      if (axi_reset_start != handshake + 2 * (offset + 1) || axi_reset_end != axi_reset_start + 2 * length)
+        fail($sformatf("%s: reset expected at a=%0d b=%0d", cut, handshake + 2 * (offset + 1),
+                       handshake + 2 * (offset + 1 + length)));
+      if (!dropped && response != RESP_OKAY)
+        fail($sformatf("%s: answered %b before the reset", cut, response));
+    endtask
+
+    // A context entry keeps its old word or takes the staged one, whose VRF has a route of the same count
+    task automatic context_commit_cuts();
+      flow f;
+      logic [11:0] vrfs[2];
+      int node;
+      int index;
+      int staged;
+      int kept;
+      vrfs[0] = 12'h0C5;
+      vrfs[1] = 12'h73A;
+      new_context_flow(vrfs[0], 0, f);
+      node = next_node;
+      next_node++;
+      commit_entry(TABLE_LIST, node, 128'(list_word(11'(node), 1, 16'h51C7, 11'h2D3)));
+      add_route(vrfs[0], f.source, f.group, 1, node, 0, index);
+      add_route(vrfs[1], f.source, f.group, 1, node, 1, index);
+      staged = 0;
+      kept = 0;
+      for (int offset = -1; offset <= 4; offset++)
+        for (int length = 2; length <= 3; length++) begin
+          logic [11:0] old_vrf;
+          logic [11:0] new_vrf;
+          logic [63:0] new_word;
+          logic [39:0] handle;
+          bit dropped;
+          string cut;
+          int first;
+          header_result result;
+          old_vrf = model.context_table[f.context_entry][11:0];
+          new_vrf = old_vrf == vrfs[0] ? vrfs[1] : vrfs[0];
+          new_word = context_word(1, f.bfir_id, f.label, new_vrf);
+          commit_cut(TABLE_CONTEXT, f.context_entry, 128'(new_word), offset, length, dropped, cut);
+          first = headers.size();
+          send_probe(f, random_range(0, WALKERS - 1), model.list_table[node], new_vrf);
+          repeat (100)
+            if (headers.size() == first || !headers[first].record_sent)
+              @(posedge core_clk);
+          if (headers.size() == first || !headers[first].record_sent) begin
+            fail($sformatf("%s: no record for the probe of its key", cut));
+            continue;
+          end
+
+          // a record without its walk leaves no walk to wait for
+          result = headers[first];
+          handle = result.record[63:24];
+          if (result.record_seen[23:22] != OUTCOME_REPLICATE) begin
+            fail($sformatf("%s: its key gets reason %0d", cut, result.record_seen[21:18]));
+            drop_walk(result, edge_count);
+            wait_idle(5000);
+            continue;
+          end
+          wait_idle(5000);
+          if (!probe_descriptor.exists(handle)) begin
+            fail($sformatf("%s: no descriptor for the probe of its key", cut));
+          end else if (probe_descriptor[handle][28:17] == new_vrf) begin
+            model.commit(TABLE_CONTEXT, f.context_entry, 128'(new_word));
+            staged++;
+          end else if (probe_descriptor[handle][28:17] != old_vrf) begin
+            fail($sformatf("%s: its key finds VRF %h, neither %h nor %h", cut, probe_descriptor[handle][28:17],
+                           old_vrf, new_vrf));
+          end else begin
+            if (!dropped)
+              fail($sformatf("%s: answered OKAY, yet its key still finds VRF %h", cut, old_vrf));
+            kept++;
+          end
+        end
+      $display("bench: %0d context COMMITs cut by an AXI reset: %0d kept the old word, %0d took the staged word",
+               staged + kept, kept, staged);
+    endtask
+
+    // A list node keeps its old word or takes the staged one, and does so in every walker's copy
+    task automatic list_commit_cuts();
+      flow f;
+      int node;
+      logic [38:0] words[2];
+      int staged;
+      int kept;
+      f = ipv4_flow();
+      node = next_node;
+      next_node += 3;
+      words[0] = list_word(11'(node + 1), 1, 16'hB0A1, 11'h155);
+      words[1] = list_word(11'(node + 2), 1, 16'h4F5E, 11'h6AA);
+      commit_entry(TABLE_LIST, node, 128'(words[0]));
+      add_route(f.vrf, f.source, f.group, 1, node, 0, f.route);
+      staged = 0;
+      kept = 0;
+      for (int offset = -1; offset <= 4; offset++)
+        for (int length = 2; length <= 3; length++) begin
+          logic [38:0] old_word;
+          logic [38:0] new_word;
+          bit dropped;
+          string cut;
+          int first;
+          int new_copies;
+          int old_copies;
+          old_word = model.list_table[node];
+          new_word = old_word == words[0] ? words[1] : words[0];
+          commit_cut(TABLE_LIST, node, 128'(new_word), offset, length, dropped, cut);
+          first = headers.size();
+          for (int w = 0; w < WALKERS; w++)
+            send_probe(f, w, new_word, f.vrf);
+          wait_idle(5000);
+          if (headers.size() != first + WALKERS) begin
+            fail($sformatf("%s: probes of the node not taken", cut));
+            continue;
+          end
+          new_copies = 0;
+          old_copies = 0;
+          for (int i = first; i < first + WALKERS; i++)
+            if (probe_descriptor.exists(headers[i].record[63:24])) begin
+              if (probe_descriptor[headers[i].record[63:24]][55:29] == new_word[26:0])
+                new_copies++;
+              else if (probe_descriptor[headers[i].record[63:24]][55:29] == old_word[26:0])
+                old_copies++;
+            end
+          if (new_copies + old_copies != WALKERS) begin
+            fail($sformatf("%s: %0d walkers read neither word", cut, WALKERS - new_copies - old_copies));
+          end else if (new_copies == WALKERS) begin
+            model.commit(TABLE_LIST, node, 128'(new_word));
+            staged++;
+          end else if (new_copies > 0) begin
+            fail($sformatf("%s: %0d walkers read the staged word and %0d the old", cut, new_copies, old_copies));
+          end else begin
+            if (!dropped)
+              fail($sformatf("%s: answered OKAY, yet the walkers read the old word", cut));
+            kept++;
+          end
+        end
+      $display("bench: %0d list COMMITs cut by an AXI reset: %0d kept the old word, %0d took the staged word",
+               staged + kept, kept, staged);
+    endtask
+
+    // -----------------------------------------------------------------------
+    // AXI resets with a response due
+    // -----------------------------------------------------------------------
+
+    // A DEFAULT_VRF access whose handshake is at AXI edge H, with axi_rst_n low for length AXI cycles from just
+    // after AXI edge H + offset. The master keeps BREADY and RREADY high and offers nothing more, so no
+    // response may transfer from AXI edge a+1 on.
+    task automatic reset_with_response_due(bit write, int offset, int length);
+      logic [31:0] data;
+      logic [1:0] response;
+      bit dropped;
+      longint accepted;
+      longint answered;
+      longint handshake;
+      logic [11:0] old_vrf;
+      logic [11:0] new_vrf;
+      string cut;
+      old_vrf = model.default_vrf;
+      new_vrf = old_vrf ^ 12'hA5C;
+      @(posedge axi_clk);
+      handshake = -1;
+      fork
+        if (write)
+          axi_write(ADDR_DEFAULT_VRF, 32'(new_vrf), response, dropped, accepted, answered);
+        else
+          axi_read(ADDR_DEFAULT_VRF, data, response, dropped, accepted, answered);
+        begin
+          bit address_done;
+          bit data_done;
+          address_done = 0;
+          data_done = !write;
+          while (!(address_done && data_done)) begin
+            @(posedge axi_clk);
+            if (write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready)
+              address_done = 1;
+            if (s_axi_wvalid && s_axi_wready)
+              data_done = 1;
+          end
+          handshake = edge_count;
+          repeat (offset)
+            @(posedge axi_clk);
+          drive_axi_reset(0);
+          @(posedge axi_clk);
+          cut = $sformatf("DEFAULT_VRF %0s accepted at %0d, AXI reset a=%0d b=%0d", write ? "write" : "read",
+                          handshake, edge_count, edge_count + 2 * length);
+          for (int i = 1; i < length + 6; i++) begin
+            if (i == length) begin
+              drive_axi_reset(1);
+              stage_reset();
+            end
+            @(posedge axi_clk);
+            if (s_axi_bvalid && s_axi_bready)
+              fail($sformatf("%s: write response at edge %0d", cut, edge_count));
+            if (s_axi_rvalid && s_axi_rready)
+              fail($sformatf("%s: read response at edge %0d", cut, edge_count));
+          end
+        end
+      join
+      if (axi_reset_start != handshake + 2 * (offset + 1) || axi_reset_end != axi_reset_start + 2 * length)
+        fail($sformatf("%s: reset seen at a=%0d b=%0d", cut, axi_reset_start, axi_reset_end));
+
+      // the value read, or written in full or not at all
+      if (!dropped) begin
+        if (response != RESP_OKAY || (!write && data[11:0] != old_vrf))
+          fail($sformatf("%s: answered %b with %h before the reset", cut, response, data));
+        if (write)
+          model.default_vrf = new_vrf;
+      end
+      read_register(ADDR_DEFAULT_VRF, data);
+      if (data[11:0] != model.default_vrf && !(write && dropped && data[11:0] == new_vrf))
+        fail($sformatf("%s: DEFAULT_VRF reads %h after it", cut, data[11:0]));
+      model.default_vrf = data[11:0];
+      $display("bench: %s, %0s, value %h", cut, dropped ? "dropped" : "answered", data[11:0]);
+      if (model.default_vrf != default_vrf_value) begin
+        write_register(ADDR_DEFAULT_VRF, 32'(default_vrf_value));
+        model.default_vrf = default_vrf_value;
+      end
+    endtask
+
+    task automatic resets_with_responses_due();
+      for (int write = 0; write < 2; write++)
+        for (int length = 1; length <= 2; length++)
+          for (int offset = 0; offset <= 4; offset++)
+            reset_with_response_due(write[0], offset, length);
+    endtask
+
     task automatic test_axi_reset();
       flow busy;
       flow partner;
@@ -1264,6 +1798,9 @@
       axi_reset_in_forced_read(busy, partner, quiet);
       axi_channels_apart();
       axi_turns();
+      resets_with_responses_due();
+      context_commit_cuts();
+      list_commit_cuts();
       final_checks('{busy, quiet, partner});
     endtask
 
@@ -1392,6 +1929,76 @@
       join
     endtask
 
+    // A core reset that ends at an edge q of the given parity, which sets the slot phase
+    task automatic core_reset_to_phase(int parity);
+      @(posedge axi_clk);
+      drive_core_reset(0);
+      wait_edges(parity == 0 ? 7 : 6);
+      drive_core_reset(1);
+      wait_edges(4);
+      if (core_reset_end % 2 != parity)
+        fail($sformatf("core reset ended at edge %0d, expected an edge of parity %0d", core_reset_end, parity));
+      configure();
+      set_enable(1);
+    endtask
+
+    // The core takes a clear at an AXI edge, so the parity of q decides whether the cycle after it is the first
+    // or the second cycle of a slot. The sender offers in that cycle, so a header waits on the port as the
+    // clear closes it, and is taken once the clear ends.
+    task automatic clear_with_header_offered(flow flows[$], bit first_cycle);
+      int first;
+      core_reset_to_phase(first_cycle ? 0 : 1);
+      set_sender_phase(first_cycle);
+      first = headers.size();
+      send_random_traffic(flows, 300, 0);
+      wait_edges(random_range(100, 140));
+      if (headers_waiting() == 0)
+        fail("traffic ended before the clear");
+      table_clear();
+      $display("bench: clear with a header offered in the %s cycle of each slot, %0d headers taken before it",
+               slot_cycle_name(first_cycle), headers.size() - first);
+      wait_idle(20000);
+      header_valid_parity = -1;
+    endtask
+
+    // A clear taken at or near the edge at which a lone header transfers. Whichever cycle of its slot the
+    // header took, it finishes with the tables as they were, and its counter ends at zero. Its counter sits in
+    // row 0 of its macro and its walk starts at node 0, the first words the clear zeroes.
+    task automatic clear_at_lone_header(int delay);
+      flow f;
+      int index;
+      f = new();
+      f.mpls = 1;
+      f.bfir_id = 16'(random32());
+      f.label = label_for_row(1, f.bfir_id, 0);
+      f.vrf = 12'h0F7;
+      f.source = random32();
+      f.group = random32();
+      f.context_entry = 512;
+      commit_entry(TABLE_CONTEXT, f.context_entry, 128'(context_word(1, f.bfir_id, f.label, f.vrf)));
+      add_chain(0, 2, random_range(1, 60000));
+      add_route(f.vrf, f.source, f.group, 2, 0, 0, f.route);
+      wait_idle(5000);
+      @(posedge axi_clk);
+      fork
+        table_clear();
+        begin
+          wait_edges(delay);
+          @(negedge core_clk);
+          send_flow(f, -1);
+        end
+      join
+      wait_idle(5000);
+      if (headers[$].transfer_edge > last_write_offered)
+        $display("bench: clear answered at %0d, lone header taken after it at %0d", last_write_offered,
+                 headers[$].transfer_edge);
+      else
+        $display("bench: clear answered at %0d, lone header taken at %0d in the %s cycle of its slot",
+                 last_write_offered, headers[$].transfer_edge,
+                 slot_cycle_name(slot_first_cycle(headers[$].transfer_edge)));
+      check_counter(f.context_entry, 1);
+    endtask
+
     task automatic test_table_writes();
       flow base;
       flow route_a;
@@ -1493,6 +2100,18 @@
 
       clear_with_walk_held(3);
       final_checks('{base});
+
+      // clears taken as a lone header transfers, in either cycle of its slot
+      for (int parity = 0; parity < 2; parity++) begin
+        core_reset_to_phase(parity);
+        for (int delay = 3; delay <= 5; delay++)
+          clear_at_lone_header(delay);
+      end
+
+      // clears with a header on the port in the cycle after the core takes them; the tables are empty after
+      for (int cycle = 0; cycle < 2; cycle++)
+        clear_with_header_offered('{route_c, single, ipv4_flow()}, cycle == 0);
+      final_checks('{base});
     endtask
 
     // -----------------------------------------------------------------------
@@ -2054,11 +2673,11 @@
                axi_reset_start, axi_reset_end, accepted, answered);
       read_expect(ADDR_CTRL, 32'h1, 32'h7);
       wait_idle(20000);
-      if (expect_miss_outcome(first, -1, offered - 9, OUTCOME_DROP, "before the CTRL write") == 0)
+      if (expect_miss_outcome(first, -1, offered - 10, OUTCOME_DROP, "before the CTRL write") == 0)
         fail("no route miss before the CTRL write");
       if (expect_miss_outcome(first, answered, 64'h7FFF_FFFF_FFFF_FFFF, OUTCOME_PUNT, "after the CTRL write") == 0)
         fail("no route miss after the CTRL write");
-      if (expect_proto_outcome(first, -1, offered - 9, OUTCOME_DROP, "before the CTRL write") == 0)
+      if (expect_proto_outcome(first, -1, offered - 10, OUTCOME_DROP, "before the CTRL write") == 0)
         fail("no reason-5 header before the CTRL write");
       if (expect_proto_outcome(first, answered, 64'h7FFF_FFFF_FFFF_FFFF, OUTCOME_PUNT, "after the CTRL write") == 0)
         fail("no reason-5 header after the CTRL write");
@@ -2150,8 +2769,8 @@
       if (header_last_edge - header_first_edge > 2 * (header_window_count - 1))
         fail($sformatf("%s: headers took %0d cycles, expected %0d", phase, header_last_edge - header_first_edge,
                        2 * (header_window_count - 1)));
-      if (latency_minimum != 9 || latency_maximum != 9)
-        fail($sformatf("%s: record latency from %0d to %0d cycles, expected 9", phase, latency_minimum,
+      if (latency_minimum != 10 || latency_maximum != 10)
+        fail($sformatf("%s: record latency from %0d to %0d cycles, expected 10", phase, latency_minimum,
                        latency_maximum));
     endtask
 
@@ -2166,7 +2785,7 @@
       int changes;
       int next_to_response;
       name = reason == 4'd5 ? "reason-5 header" : "route miss";
-      if (expect_reason_outcome(first, reason, -1, starts[0] - 9, written_outcome(reason, start_value),
+      if (expect_reason_outcome(first, reason, -1, starts[0] - 10, written_outcome(reason, start_value),
                                 "before the first write") == 0)
         fail($sformatf("no %s before the first CTRL write", name));
       changes = 0;
@@ -2175,7 +2794,7 @@
         longint window_end;
         longint next_header;
         int matched;
-        window_end = j + 1 < answers.size() ? starts[j + 1] - 9 : 64'h7FFF_FFFF_FFFF_FFFF;
+        window_end = j + 1 < answers.size() ? starts[j + 1] - 10 : 64'h7FFF_FFFF_FFFF_FFFF;
         matched = expect_reason_outcome(first, reason, answers[j], window_end, written_outcome(reason, written[j]),
                                         $sformatf("write %0d", j));
         next_header = -1;
