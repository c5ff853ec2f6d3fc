// ============================================================================
// bfer_tb_tests.svh : runs of the top-level testbench
// ============================================================================

    int next_node;
    int reason_seen[16];

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------

    function automatic header_fields flow_fields(flow f, int walker);
      return good_fields(f.mpls, f.bfir_id, f.label, f.source, f.group, walker);
    endfunction

    function automatic void send_fields(header_fields h);
      send_header(build_header(h), next_meta());
    endfunction

    // a route for the flow, with a fresh chain of nodes
    task automatic add_walk(flow f, int count, int length, int way);
      int head;
      head = next_node;
      if (length > 0) begin
        add_chain(next_node, length, random_range(0, 60000));
        next_node += length;
      end
      add_route(f.vrf, f.source, f.group, count, head, way, f.route);
    endtask

    task automatic send_random_traffic(flow flows[$], int count, int mutate_percent);
      for (int i = 0; i < count; i++) begin
        flow f;
        f = flows[random_range(0, flows.size() - 1)];
        if (chance(mutate_percent))
          send_mutated(f);
        else
          send_flow(f, -1);
      end
    endtask

    task automatic expect_reasons(int first, int last);
      for (int reason = first; reason <= last; reason++)
        if (reason_seen[reason] == 0)
          fail($sformatf("run produced no header with reason %0d", reason));
    endtask

    function automatic void count_reasons();
      for (int i = 0; i < 16; i++)
        reason_seen[i] = 0;
      foreach (headers[i])
        reason_seen[headers[i].reason]++;
    endfunction

    task automatic expect_idle_status();
      logic [31:0] status;
      longint accepted;
      longint answered;
      wait_edges(10);
      read_status(status, accepted, answered);
      if (!status[2])
        fail("STATUS.IDLE is 0 with no header outstanding");
    endtask

    task automatic final_checks(flow flows[$]);
      logic [31:0] status;
      longint accepted;
      longint answered;
      wait_idle(20000);
      check_statistics();
      foreach (flows[i])
        if (flows[i].context_entry >= 0)
          check_counter(flows[i].context_entry, 1);
      read_status(status, accepted, answered);
      if (status[2:0] != 3'b100)
        fail($sformatf("STATUS %h when idle, expected IDLE alone", status));
    endtask

    // -----------------------------------------------------------------------
    // Register map checks
    // -----------------------------------------------------------------------

    task automatic register_checks();
      logic [17:0] unmapped[$];
      logic [31:0] value;

      read_expect(ADDR_ID | 18'h3, ID_VALUE);
      write_expect(ADDR_ID, 32'h0, RESP_SLVERR);
      write_expect(ADDR_STATUS, 32'h7, RESP_SLVERR);
      write_expect(ADDR_STAT_DROP, 32'h1, RESP_SLVERR);
      write_expect(ADDR_STAT_PUNT, 32'h1, RESP_SLVERR);
      write_expect(ADDR_STAT_REPLICATE, 32'h1, RESP_SLVERR);
      write_expect(ADDR_STAT_LIST_ERROR, 32'h1, RESP_SLVERR);
      write_expect(ADDR_COUNTER + 18'(8 * 3), 32'h1, RESP_SLVERR);
      write_expect(ADDR_COUNTER + 18'(8 * 3 + 4), 32'h1, RESP_SLVERR);
      read_expect(ADDR_ID, ID_VALUE);
      read_expect(ADDR_STAT_DROP, 32'd0);

      unmapped = '{18'h00014, 18'h0001C, 18'h00050, 18'h000FC, 18'h00114, 18'h00200, 18'h01000, 18'h0FFFC,
                   18'h14000, 18'h20000, 18'h3FFFC};
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 32'd0, 32'd0, RESP_SLVERR);
        write_expect(unmapped[i], random32(), RESP_SLVERR);
      end

      read_expect(ADDR_COMMAND, 32'd0);
      read_expect(ADDR_COMMIT, 32'd0);

      // staging registers, strobes ignored, address bits 1:0 ignored
      for (int j = 0; j < 4; j++) begin
        stage_shadow[j] = random32();
        write_register(ADDR_STAGE + 18'(4 * j), stage_shadow[j]);
      end
      for (int j = 0; j < 4; j++)
        read_expect(ADDR_STAGE + 18'(4 * j), stage_shadow[j]);
      stage_shadow[1] = random32();
      write_register(ADDR_STAGE + 18'h6, stage_shadow[1]);
      read_expect(ADDR_STAGE + 18'h5, stage_shadow[1]);
      stage_shadow[2] = random32();
      write_expect(ADDR_STAGE + 18'h8, stage_shadow[2], RESP_OKAY, 4'h0);
      read_expect(ADDR_STAGE + 18'h8, stage_shadow[2]);
      for (int j = 0; j < 4; j++)
        stage_known[j] = 1;

      // configuration read back
      read_expect(ADDR_CTRL, 32'd0, 32'h1);
      read_expect(ADDR_DEFAULT_VRF, 32'(default_vrf_value), 32'hFFF);
      for (int k = 0; k < 4; k++) begin
        read_expect(ADDR_BIFT_ID + 18'(8 * k), model.bift_id[k], 32'h800F_FFFF);
        read_expect(ADDR_BIFT_CFG + 18'(8 * k), model.bift_cfg[k], 32'h0000_0FFF);
      end
    endtask

    // -----------------------------------------------------------------------
    // Own bit in every entry and every 16-bit group
    // -----------------------------------------------------------------------

    task automatic own_bit_round(flow target, int bsl, int own[4]);
      for (int k = 0; k < 4; k++)
        write_bift(k, 1, 20'h30000 + 20'(k), 4'(bsl), 8'(own[k]));
      for (int k = 0; k < 4; k++)
        for (int value = 0; value < 2; value++) begin
          header_fields h;
          h = flow_fields(target, -1);
          h.bift_id = 20'h30000 + 20'(k);
          h.bsl = 4'(bsl);
          h.layout_bits = 64 << (bsl - 1);
          h.own_bit = own[k];
          h.own_value = value[0];
          send_fields(h);
        end
      // the entries change only once these headers are checked
      while (headers_waiting() > 0)
        @(posedge core_clk);
      wait_edges(4);
    endtask

    task automatic own_bit_sweep(flow target);
      int own[4];
      for (int bsl = 1; bsl <= 3; bsl++) begin
        int length;
        length = 64 << (bsl - 1);
        for (int group = 0; group < length / 16; group++) begin
          for (int k = 0; k < 4; k++)
            own[k] = 16 * group + (5 * group + 7 * k + bsl) % 16;
          own_bit_round(target, bsl, own);
        end
        own = '{0, length - 1, length - 16, 15};
        own_bit_round(target, bsl, own);
        own = '{length - 1, 0, 15, length - 16};
        own_bit_round(target, bsl, own);
      end
      wait_idle(5000);
      configure();
    endtask

    // -----------------------------------------------------------------------
    // Entries in every macro, at a row and at each of its one-bit neighbours
    // -----------------------------------------------------------------------

    // Context entry w * 512 + hash sits in context and counter macro 2w + hash[8], route entry
    // w * 1024 + hash in route macro 4w + hash[9:8]; both at word hash[7:0].
    task automatic macro_sweep(output flow contexts[$], output flow routes[$]);
      int head;
      head = next_node;
      add_chain(next_node, 3, random_range(0, 60000));
      next_node += 3;
      for (int macro = 0; macro < 8; macro++) begin
        int word;
        word = random_range(0, 255);
        for (int flipped = -1; flipped < 8; flipped++) begin
          flow f;
          int row;
          row = 256 * (macro % 2) + (flipped < 0 ? word : word ^ (1 << flipped));
          f = new();
          f.mpls = 1;
          f.bfir_id = 16'(random32());
          f.label = label_for_row(macro / 2, f.bfir_id, row);
          f.vrf = 12'(random32());
          f.source = random32();
          f.group = random32();
          f.route = -1;
          f.context_entry = 512 * (macro / 2) + row;
          commit_entry(TABLE_CONTEXT, f.context_entry, 128'(context_word(1, f.bfir_id, f.label, f.vrf)));
          contexts.push_back(f);
        end
      end
      for (int macro = 0; macro < 16; macro++) begin
        int word;
        word = random_range(0, 255);
        for (int flipped = -1; flipped < 8; flipped++) begin
          flow f;
          int row;
          row = 256 * (macro % 4) + (flipped < 0 ? word : word ^ (1 << flipped));
          f = ipv4_flow();
          f.group = group_for_row(macro / 4, f.vrf, f.source, row);
          f.route = 1024 * (macro / 4) + row;
          commit_entry(TABLE_ROUTE, f.route, route_word(1, f.vrf, f.source, f.group, 12'((flipped + 1) % 3),
                                                        11'(head)));
          routes.push_back(f);
        end
      end
    endtask

    task automatic macro_traffic(flow contexts[$], flow routes[$]);
      int first;
      first = headers.size();
      for (int pass = 0; pass < 2; pass++) begin
        foreach (contexts[i])
          send_flow(contexts[i], -1);
        foreach (routes[i])
          send_flow(routes[i], -1);
      end
      wait_idle(20000);

      // every entry written must be one that the model finds
      for (int i = first; i < headers.size(); i++)
        if (headers[i].reason == 4'd6 || (headers[i].reason == 4'd7 && headers[i].context_entry < 0))
          fail($sformatf("header %0d of the macro sweep has no entry in the model", headers[i].id));
    endtask

    // -----------------------------------------------------------------------
    // outcomes: every reason code and the register map
    // -----------------------------------------------------------------------

    task automatic test_outcomes();
      flow a;
      flow b;
      flow twin_context;
      flow v;
      flow e;
      flow twin_route;
      flow zero;
      flow big;
      flow huge;
      flow invalid;
      flow miss;
      flow other_vrf;
      flow v_miss;
      flow index_flow;
      flow all[$];
      header_fields h;
      int index;

      reset_both();
      read_expect(ADDR_COUNTER + 18'(8 * 5 + 4), 32'd0);
      read_expect(ADDR_ID, ID_VALUE);
      table_clear();
      configure();
      register_checks();

      // contexts, with one key in ways 1 and 3 and one stored invalid
      next_node = 0;
      new_context_flow(12'h101, 0, a);
      new_context_flow(12'h202, 2, b);
      new_context_flow(12'h303, 1, twin_context);
      if (twin_context.context_entry < 512 || twin_context.context_entry >= 1024)
        fail("twin context not in way 1");
      commit_entry(TABLE_CONTEXT, context_index(3, twin_context.bfir_id, twin_context.label),
                   128'(context_word(1, twin_context.bfir_id, twin_context.label, 12'h304)));
      e = new();
      e.mpls = 1;
      e.bfir_id = 16'(random32());
      e.label = 20'(random32());
      e.vrf = 12'h405;
      e.source = random32();
      e.group = random32();
      e.context_entry = -1;
      commit_entry(TABLE_CONTEXT, context_index(0, e.bfir_id, e.label),
                   128'(context_word(0, e.bfir_id, e.label, 12'h405)));
      v = ipv4_flow();

      // INDEX bit 11 is ignored for contexts and list nodes
      begin
        flow high;
        high = new();
        high.mpls = 1;
        high.bfir_id = 16'(random32());
        high.label = 20'(random32());
        high.vrf = 12'h506;
        high.source = random32();
        high.group = random32();
        high.context_entry = context_index(2, high.bfir_id, high.label);
        commit_entry(TABLE_CONTEXT, high.context_entry + 2048,
                     128'(context_word(1, high.bfir_id, high.label, high.vrf)));
        commit_entry(TABLE_LIST, 1500 + 2048, 128'(list_word(11'd1500, 1, 16'hB17B, 11'd11)));
        add_route(high.vrf, high.source, high.group, 1, 1500, 0, high.route);
        index_flow = high;
      end

      // routes
      add_walk(a, 3, 3, 0);
      add_walk(b, 1, 1, 3);
      add_walk(twin_context, 2, 2, 0);
      add_route(12'h304, twin_context.source, twin_context.group, 1, b.route, 0, index);
      add_walk(v, 2, 2, 1);
      add_route(e.vrf, e.source, e.group, 1, 0, 0, index);
      twin_route = copy_flow(a);
      add_walk(twin_route, 1, 1, 1);
      commit_entry(TABLE_ROUTE, route_index(2, twin_route.vrf, twin_route.source, twin_route.group),
                   route_word(1, twin_route.vrf, twin_route.source, twin_route.group, 12'd3, 11'd0));
      zero = copy_flow(a);
      add_walk(zero, 0, 0, 0);
      big = copy_flow(a);
      add_walk(big, 2049, 0, 2);
      huge = copy_flow(v);
      add_walk(huge, 4095, 0, 0);
      invalid = copy_flow(a);
      commit_entry(TABLE_ROUTE, route_index(0, invalid.vrf, invalid.source, invalid.group),
                   route_word(0, invalid.vrf, invalid.source, invalid.group, 12'd2, 11'd0));
      miss = copy_flow(a);
      other_vrf = copy_flow(a);
      add_route(12'h7FF, other_vrf.source, other_vrf.group, 2, 0, 0, index);
      v_miss = copy_flow(v);

      // unsupported tables leave the route as it is
      stage_word(route_word(1, a.vrf, a.source, a.group, 12'd5, 11'd0), 4);
      write_expect(ADDR_COMMIT, commit_value(0, a.route), RESP_SLVERR);
      write_expect(ADDR_COMMIT, commit_value(4, a.route), RESP_SLVERR);
      write_expect(ADDR_COMMIT, commit_value(7, a.route), RESP_SLVERR);

      set_enable(1);

      // reason 0
      send_flow(a, 0);
      send_flow(b, 3);
      send_flow(twin_context, 4);
      send_flow(twin_route, 5);
      send_flow(v, 2);
      send_flow(index_flow, 6);

      // reason 1
      h = flow_fields(a, 1);
      h.nibble = 4'b0100;
      send_fields(h);
      h = flow_fields(a, 1);
      h.version = 4'd1;
      send_fields(h);
      h = flow_fields(v, 1);
      h.nibble = 4'b1101;
      h.ttl = 8'd0;
      h.bsl = 4'd0;
      send_fields(h);

      // reason 2
      for (int bsl = 0; bsl < 16; bsl += 4) begin
        h = flow_fields(v, 1);
        h.bsl = 4'(bsl);
        send_fields(h);
      end
      h = flow_fields(v, 1);
      h.bsl = 4'd15;
      h.ttl = 8'd0;
      send_fields(h);
      h = good_fields(0, 0, 0, v.source, v.group, 1);
      h.bift_id = bift_entries[0].id;
      h.bsl = 4'd3;
      h.layout_bits = 256;
      h.own_bit = bift_entries[0].own_bit;
      send_fields(h);
      h = good_fields(0, 0, 0, v.source, v.group, 1);
      h.bift_id = bift_entries[1].id;
      h.bsl = 4'd1;
      h.layout_bits = 64;
      h.own_bit = 0;
      send_fields(h);

      // reason 3
      h = flow_fields(a, 1);
      h.ttl = 8'd0;
      send_fields(h);
      h = flow_fields(v, 1);
      h.ttl = 8'd0;
      h.own_value = 0;
      h.proto = 6'd7;
      send_fields(h);

      // reason 4: another set, an invalid entry, own bit clear
      h = flow_fields(v, 1);
      h.bift_id = 20'hFFFFF;
      send_fields(h);
      h = flow_fields(v, 1);
      h.bift_id = 20'h66666;
      send_fields(h);
      h = flow_fields(a, 1);
      h.own_value = 0;
      send_fields(h);
      h = flow_fields(v, 1);
      h.own_value = 0;
      h.proto = 6'd9;
      send_fields(h);

      // reason 5
      for (int i = 0; i < 5; i++) begin
        h = flow_fields(a, 1);
        h.proto = 6'(i == 4 ? 63 : (i < 2 ? i : 2 * i - 1));
        send_fields(h);
      end

      // reason 6
      h = flow_fields(a, 1);
      h.label = a.label ^ 20'h1;
      send_fields(h);
      h = flow_fields(a, 1);
      h.bfir_id = a.bfir_id ^ 16'h8000;
      send_fields(h);
      send_flow(e, 1);

      // reason 7
      send_flow(miss, 1);
      send_flow(other_vrf, 1);
      send_flow(invalid, 1);
      send_flow(v_miss, 1);

      // reason 8
      send_flow(zero, 1);
      send_flow(big, 1);
      send_flow(huge, 1);

      wait_idle(5000);
      count_reasons();
      expect_reasons(0, 8);

      // every field broken at random
      all = '{a, b, twin_context, v, twin_route, zero, big, huge, invalid, miss, other_vrf, v_miss, e};
      send_random_traffic(all, 400, 40);
      wait_idle(20000);

      // an own bit beyond the BitString reads as clear
      write_bift(3, 1, 20'h55555, 4'd1, 8'd100);
      for (int i = 0; i < 4; i++) begin
        h = flow_fields(v, 1);
        h.bift_id = 20'h55555;
        h.bsl = 4'd1;
        h.layout_bits = 64;
        h.own_bit = -1;
        h.entropy[4] = 1'b1;
        send_fields(h);
      end

      final_checks('{a, b, twin_context, e});

      // COUNTER_HI returns the last snapshot whichever context it names
      begin
        logic [63:0] word;
        word = model.counter_table[a.context_entry];
        read_expect(ADDR_COUNTER + 18'(8 * a.context_entry), word[31:0]);
        read_expect(ADDR_COUNTER + 18'(8 * b.context_entry + 4), word[63:32]);
      end
      own_bit_sweep(v);
      begin
        flow contexts[$];
        flow routes[$];
        macro_sweep(contexts, routes);
        macro_traffic(contexts, routes);
        final_checks(contexts);
      end

      count_reasons();
      $display("bench: reasons 0-8 seen %0d %0d %0d %0d %0d %0d %0d %0d %0d", reason_seen[0], reason_seen[1],
               reason_seen[2], reason_seen[3], reason_seen[4], reason_seen[5], reason_seen[6], reason_seen[7],
               reason_seen[8]);
    endtask

    // -----------------------------------------------------------------------
    // ready_random: random ready on every sending port
    // -----------------------------------------------------------------------

    task automatic test_ready_random();
      flow contexts[3];
      flow flows[$];
      bit traffic_done;

      bring_up();
      next_node = 0;
      for (int i = 0; i < 3; i++)
        new_context_flow(12'(random32()), i, contexts[i]);
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) begin
          flow f;
          f = copy_flow(contexts[i]);
          add_walk(f, random_range(1, 10), random_range(1, 10), random_range(0, 3));
          flows.push_back(f);
        end
      for (int j = 0; j < 3; j++) begin
        flow f;
        f = ipv4_flow();
        add_walk(f, random_range(1, 10), random_range(1, 10), random_range(0, 3));
        flows.push_back(f);
      end

      // a second entry with the id of entry 0 and another BSL: entry 0 wins
      write_bift(3, 1, bift_entries[0].id, 4'd3, 8'd5);
      set_enable(1);

      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 30 + 15 * i;
      disp_ready_percent = 60;
      header_valid_percent = 70;
      axi_ready_random = 1;

      send_random_traffic(flows, 700, 20);
      traffic_done = 0;
      fork
        begin
          while (headers_waiting() > 0 || outstanding > 0) begin
            logic [31:0] value;
            logic [31:0] stage;
            read_register(ADDR_STAT_REPLICATE, value);
            if (value > model.stat_replicate)
              fail($sformatf("STAT_REPLICATE %0d above the %0d headers replicated", value, model.stat_replicate));
            stage = random32();
            write_register(ADDR_STAGE + 18'hC, stage);
            read_expect(ADDR_STAGE + 18'hC, stage);
            stage_shadow[3] = stage;
            check_counter(contexts[random_range(0, 2)].context_entry, 0);
          end
          traffic_done = 1;
        end
      join
      wait_idle(20000);
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 100;
      disp_ready_percent = 100;
      final_checks('{contexts[0], contexts[1], contexts[2]});
      count_reasons();
      expect_reasons(0, 2);
    endtask

    // -----------------------------------------------------------------------
    // counters: one context, then two contexts of one macro, at full rate
    // -----------------------------------------------------------------------

    task automatic stream_and_read(flow first, flow second, int count);
      flow hit_first;
      flow hit_second;
      int slots_missed;
      longint start;
      hit_first = copy_flow(first);
      hit_second = copy_flow(second);
      add_walk(hit_first, 1, 1, 0);
      add_walk(hit_second, 1, 1, 0);
      for (int i = 0; i < count; i++) begin
        flow f;
        f = (i % 2 == 0) ? first : second;
        if (chance(50))
          f = (i % 2 == 0) ? hit_first : hit_second;
        send_flow(f, -1);
      end
      start = edge_count;
      fork
        while (headers_waiting() > 0) begin
          check_counter(first.context_entry, 0);
          if (second.context_entry != first.context_entry)
            check_counter(second.context_entry, 0);
        end
      join
      $display("bench: %0d headers of contexts %0d and %0d in %0d cycles, counter reads up to %0d cycles", count,
               first.context_entry, second.context_entry, edge_count - start, counter_read_latency_max);
    endtask

    task automatic test_counters();
      flow single;
      flow first;
      flow second;
      flow idle;
      int index;

      bring_up();
      next_node = 0;
      new_context_flow(12'h0A1, 0, single);
      new_context_flow(12'h0B2, 0, first);
      second = null;
      while (second == null) begin
        logic [15:0] bfir_id;
        logic [19:0] label;
        int candidate;
        bfir_id = 16'(random32());
        label = 20'(random32());
        candidate = context_index(0, bfir_id, label);
        if (candidate[10:8] == first.context_entry[10:8] && candidate != first.context_entry &&
            candidate != single.context_entry) begin
          second = new();
          second.mpls = 1;
          second.bfir_id = bfir_id;
          second.label = label;
          second.vrf = 12'h0C3;
          second.source = random32();
          second.group = random32();
          add_context(bfir_id, label, 12'h0C3, 0, second.context_entry);
        end
      end
      new_context_flow(12'h0D4, 3, idle);
      set_enable(1);

      stream_and_read(single, single, 600);
      stream_and_read(first, second, 600);
      wait_idle(5000);
      check_counter(single.context_entry, 1);
      check_counter(first.context_entry, 1);
      check_counter(second.context_entry, 1);
      check_counter(idle.context_entry, 1);
      final_checks('{single, first, second, idle});
    endtask

    // -----------------------------------------------------------------------
    // long_lists: every walker busy on long walks
    // -----------------------------------------------------------------------

    task automatic test_long_lists();
      flow ring;
      flow second_ring;
      real worst;
      int ring_length;

      bring_up();
      ring_length = 64;
      for (int i = 0; i < ring_length; i++)
        commit_entry(TABLE_LIST, i, 128'(list_word(11'((i + 1) % ring_length), i == ring_length - 1, 16'(i * 3 + 1),
                                                   11'(i))));
      ring = ipv4_flow();
      add_route(ring.vrf, ring.source, ring.group, 1500, 0, 0, ring.route);
      second_ring = ipv4_flow();
      add_route(second_ring.vrf, second_ring.source, second_ring.group, 1400, 17, 1, second_ring.route);
      set_enable(1);

      clear_rates();
      for (int w = 0; w < WALKERS; w++)
        send_flow(w % 2 == 0 ? ring : second_ring, w);

      // list writes to unused nodes while both walker groups are busy
      wait_edges(400);
      for (int i = 0; i < 16; i++)
        commit_entry(TABLE_LIST, 1000 + i, 128'(list_word(11'(1000 + i + 1), i == 15, 16'(i), 11'(i))));
      wait_idle(20000);

      worst = 0.0;
      for (int w = 0; w < WALKERS; w++) begin
        real mean;
        if (walker_sent[w] < 2) begin
          fail($sformatf("walker %0d sent %0d descriptors", w, walker_sent[w]));
          continue;
        end
        mean = real'(walker_last_edge[w] - walker_first_edge[w]) / real'(walker_sent[w] - 1);
        $display("bench: walker %0d sent %0d descriptors, mean interval %0.4f cycles", w, walker_sent[w], mean);
        if (mean > worst)
          worst = mean;
      end
      $display("FIGURE replica_interval_cycles %0.4f", worst);
      if (worst > 2.0)
        fail($sformatf("replica interval %0.4f cycles above 2", worst));
      final_checks('{});
    endtask

    // -----------------------------------------------------------------------
    // list_limits: long, circular and mismatched lists, limit counts
    // -----------------------------------------------------------------------

    task automatic test_list_limits();
      flow full;
      flow over;
      flow zero;
      flow one;
      flow tail;
      flow wrap;
      flow huge;
      flow circle;
      flow self;
      flow flagged;
      flow filler;

      bring_up();

      // one list through every node
      for (int i = 0; i < NODES; i++)
        commit_entry(TABLE_LIST, i, 128'(list_word(11'((i + 1) % NODES), i == NODES - 1, 16'(i ^ 16'h5A5A),
                                                   11'(NODES - 1 - i))));
      full = ipv4_flow();
      add_route(full.vrf, full.source, full.group, 2048, 0, 0, full.route);
      over = ipv4_flow();
      add_route(over.vrf, over.source, over.group, 2049, 0, 1, over.route);
      zero = ipv4_flow();
      add_route(zero.vrf, zero.source, zero.group, 0, 0, 2, zero.route);
      huge = ipv4_flow();
      add_route(huge.vrf, huge.source, huge.group, 4095, 0, 3, huge.route);
      one = ipv4_flow();
      add_route(one.vrf, one.source, one.group, 1, 5, 0, one.route);
      tail = ipv4_flow();
      add_route(tail.vrf, tail.source, tail.group, 3, 2045, 0, tail.route);
      wrap = ipv4_flow();
      add_route(wrap.vrf, wrap.source, wrap.group, 5, 2045, 0, wrap.route);
      filler = ipv4_flow();
      add_route(filler.vrf, filler.source, filler.group, 4, 100, 0, filler.route);
      set_enable(1);

      send_flow(full, 0);
      send_flow(over, 1);
      send_flow(zero, 1);
      send_flow(huge, 1);
      send_flow(one, 2);
      send_flow(tail, 3);
      send_flow(wrap, 4);
      for (int i = 0; i < 40; i++)
        send_flow(filler, random_range(1, 5));
      send_flow(one, 0);
      wait_idle(20000);

      // every walker, counts with each of their low bits set and clear, ending on the node flagged last
      begin
        int counts[9];
        flow walks[9];
        counts = '{1, 2, 7, 8, 9, 15, 16, 100, 300};
        foreach (counts[i]) begin
          walks[i] = ipv4_flow();
          add_route(walks[i].vrf, walks[i].source, walks[i].group, counts[i], NODES - counts[i], i % 4, walks[i].route);
        end
        for (int w = 0; w < WALKERS; w++)
          foreach (walks[i])
            send_flow(walks[i], w);
        wait_idle(20000);
      end

      // circular lists and last flags that disagree with the count
      commit_entry(TABLE_LIST, 100, 128'(list_word(11'd101, 0, 16'h0100, 11'd1)));
      commit_entry(TABLE_LIST, 101, 128'(list_word(11'd100, 1, 16'h0101, 11'd2)));
      commit_entry(TABLE_LIST, 200, 128'(list_word(11'd200, 0, 16'h0200, 11'd3)));
      commit_entry(TABLE_LIST, 300, 128'(list_word(11'd301, 1, 16'h0300, 11'd4)));
      commit_entry(TABLE_LIST, 301, 128'(list_word(11'd302, 0, 16'h0301, 11'd5)));
      commit_entry(TABLE_LIST, 302, 128'(list_word(11'd303, 1, 16'h0302, 11'd6)));
      circle = ipv4_flow();
      add_route(circle.vrf, circle.source, circle.group, 7, 100, 0, circle.route);
      self = ipv4_flow();
      add_route(self.vrf, self.source, self.group, 300, 200, 0, self.route);
      flagged = ipv4_flow();
      add_route(flagged.vrf, flagged.source, flagged.group, 3, 300, 0, flagged.route);
      send_flow(circle, 0);
      send_flow(self, 1);
      send_flow(flagged, 2);
      send_flow(circle, 3);
      send_flow(flagged, 5);
      final_checks('{});
      count_reasons();
      expect_reasons(0, 0);
      expect_reasons(8, 8);
      $display("bench: %0d list errors", model.stat_list_error);
    endtask

    // -----------------------------------------------------------------------
    // core_reset: core reset alone, in traffic and with AXI accesses in flight
    // -----------------------------------------------------------------------

    task automatic core_setup(output flow flows[$], output flow counted);
      flow base;
      next_node = 0;
      new_context_flow(12'h111, 0, base);
      counted = base;
      for (int i = 0; i < 4; i++) begin
        flow f;
        f = copy_flow(base);
        add_walk(f, random_range(1, 12), random_range(1, 12), random_range(0, 3));
        flows.push_back(f);
      end
      for (int i = 0; i < 2; i++) begin
        flow f;
        f = ipv4_flow();
        add_walk(f, random_range(1, 12), random_range(1, 12), random_range(0, 3));
        flows.push_back(f);
      end
    endtask

    task automatic check_core_registers_reset();
      read_expect(ADDR_CTRL, 32'd0, 32'h1);
      read_expect(ADDR_DEFAULT_VRF, 32'd0, 32'hFFF);
      for (int k = 0; k < 4; k++) begin
        read_expect(ADDR_BIFT_ID + 18'(8 * k), 32'd0, 32'h800F_FFFF);
        read_expect(ADDR_BIFT_CFG + 18'(8 * k), 32'd0, 32'h0000_0FFF);
      end
      read_expect(ADDR_STAT_DROP, 32'd0);
      read_expect(ADDR_STAT_PUNT, 32'd0);
      read_expect(ADDR_STAT_REPLICATE, 32'd0);
      read_expect(ADDR_STAT_LIST_ERROR, 32'd0);
      read_expect(ADDR_COUNTER + 18'(8 * random_range(0, 2047) + 4), 32'd0);
      for (int j = 0; j < 4; j++)
        if (stage_known[j])
          read_expect(ADDR_STAGE + 18'(4 * j), stage_shadow[j]);
    endtask

    // an access offered in the first AXI cycle after the reset ends
    task automatic access_after_core_reset(longint cut_answer);
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      longint deadline;
      axi_read(ADDR_ID, data, response, dropped, accepted, answered);
      deadline = core_reset_end + 3 + 8;
      if (cut_answer + 8 > deadline)
        deadline = cut_answer + 8;
      if (dropped || response != RESP_OKAY || data != ID_VALUE)
        fail($sformatf("ID read after the core reset: %h, response %b", data, response));
      if (accepted > deadline)
        fail($sformatf("AXI accepted the first access after the core reset at edge %0d, q=%0d", accepted,
                       core_reset_end));
    endtask

    // Descriptors held in every walker and lane register are discarded by a core reset
    task automatic reset_with_lanes_held(flow held, int offset);
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 0;
      wait_edges(2);
      for (int w = 0; w < WALKERS; w++)
        send_flow(held, w);
      while (headers_waiting() > 0)
        @(posedge core_clk);
      wait_edges(40);
      @(posedge axi_clk);
      repeat (offset)
        @(posedge core_clk);
      drive_core_reset(0);
      @(posedge core_clk);
      drive_core_reset(1);
      wait_edges(4);
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 100;
      $display("bench: core reset at edge %0d with every lane stalled", core_reset_start);
      access_after_core_reset(-1);
      wait_edges(100);
      configure();
      set_enable(1);
      expect_idle_status();
    endtask

    task automatic test_core_reset();
      flow flows[$];
      flow counted;
      flow probe;
      flow held;
      int cuts[2];
      int pulse_edge;

      bring_up();
      core_setup(flows, counted);
      probe = ipv4_flow();
      add_walk(probe, 2, 2, 0);
      held = ipv4_flow();
      add_walk(held, 4, 4, 1);
      cuts = '{0, 0};
      set_enable(1);

      // long reset in the middle of traffic
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 80;
      send_random_traffic(flows, 300, 10);
      wait_edges(random_range(150, 250));
      drive_core_reset(0);
      wait_edges(6);
      drive_core_reset(1);
      @(posedge core_clk);
      access_after_core_reset(-1);
      check_core_registers_reset();
      wait_edges(50);
      configure();
      set_enable(1);
      wait_idle(20000);
      expect_idle_status();
      check_statistics();
      check_counter(counted.context_entry, 1);

      // One-cycle pulses with an access in flight, at edges h+1 to h+4 after its handshake h, so both
      // phases of axi_clk are covered.
      for (int offset = 1; offset <= 4; offset++)
        for (int access = 0; access < 2; access++) begin
          logic [127:0] changed;
          flow target;
          logic [1:0] response;
          bit dropped;
          longint accepted;
          longint answered;
          longint handshake;
          logic [31:0] data;
          int route_count;

          target = probe;
          route_count = int'(model.route_table[target.route][22:11]);
          changed = model.route_table[target.route];
          changed[22:11] = 12'(route_count % 12 + 1);
          if (access == 1)
            stage_word(changed, 4);
          send_random_traffic(flows, 60, 0);
          wait_edges(40);
          @(posedge axi_clk);
          handshake = -1;
          fork
            begin
              if (access == 0)
                axi_read(ADDR_COUNTER + 18'(8 * counted.context_entry), data, response, dropped, accepted, answered);
              else
                axi_write(ADDR_COMMIT, commit_value(TABLE_ROUTE, target.route), response, dropped, accepted,
                          answered);
            end
            begin
              bit address_done;
              bit data_done;
              address_done = 0;
              data_done = access == 0;
              while (!(address_done && data_done)) begin
                @(posedge axi_clk);
                if (access == 0 && s_axi_arvalid && s_axi_arready)
                  address_done = 1;
                if (access == 1 && s_axi_awvalid && s_axi_awready)
                  address_done = 1;
                if (access == 1 && s_axi_wvalid && s_axi_wready)
                  data_done = 1;
              end
              handshake = edge_count;
              repeat (offset - 1)
                @(posedge core_clk);
              drive_core_reset(0);
              @(posedge core_clk);
              drive_core_reset(1);
            end
          join
          wait_edges(2);
          if (dropped)
            fail("access dropped by a core reset");
          else if (response == RESP_SLVERR)
            cuts[core_reset_start % 2]++;
          if (core_reset_start != handshake + offset)
            fail("core reset pulse at the wrong edge");
          if (access == 1 && response == RESP_OKAY)
            model.commit(TABLE_ROUTE, target.route, changed);
          $display("bench: one-cycle core reset at edge %0d, %s accepted at %0d, answered %b at %0d", core_reset_start,
                   access == 0 ? "counter read" : "route COMMIT", accepted, response, answered);
          access_after_core_reset(answered);
          check_core_registers_reset();
          configure();
          set_enable(1);
          wait_idle(20000);

          // the cut write had no effect
          send_flow(target, -1);
          wait_idle(2000);
          expect_idle_status();
          if (access == 1 && response == RESP_SLVERR && int'(headers[$].record_seen[11:0]) != route_count) begin
            fail($sformatf("route count %0d after a COMMIT that got SLVERR, expected %0d",
                           headers[$].record_seen[11:0], route_count));
            model.commit(TABLE_ROUTE, target.route, changed);
          end
        end
      for (int parity = 0; parity < 2; parity++)
        if (cuts[parity] == 0)
          fail($sformatf("no access was cut by a core reset at an %s edge", parity == 0 ? "AXI" : "odd"));

      reset_with_lanes_held(held, 0);
      reset_with_lanes_held(held, 1);

      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 100;
      send_random_traffic(flows, 100, 10);
      final_checks('{counted});
    endtask

    // -----------------------------------------------------------------------
    // axi_reset: AXI reset alone, in traffic, with a counter read waiting
    // -----------------------------------------------------------------------

    // another context whose counter shares the reference's counter macro
    task automatic context_in_macro(flow reference, logic [11:0] vrf, output flow f);
      int way;
      int row;
      way = reference.context_entry / 512;
      row = (reference.context_entry % 512) ^ random_range(1, 255);
      f = new();
      f.mpls = 1;
      f.bfir_id = 16'(random32());
      f.label = label_for_row(way, f.bfir_id, row);
      f.vrf = vrf;
      f.source = random32();
      f.group = random32();
      f.route = -1;
      f.context_entry = 512 * way + row;
      commit_entry(TABLE_CONTEXT, f.context_entry, 128'(context_word(1, f.bfir_id, f.label, f.vrf)));
    endtask

    // An AXI reset while the core waits for a forced slot to read a counter. Two contexts of one macro in
    // alternate slots leave it no free edge, so the read cannot finish before the slot it takes, and the
    // ready outputs must stay low until then.
    task automatic axi_reset_in_forced_read(flow first, flow second, flow quiet);
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      longint handshake;
      longint ready_edge;
      logic [63:0] expected;
      for (int i = 0; i < 400; i++)
        send_flow(i % 2 == 0 ? first : second, -1);
      wait_edges(100);
      @(posedge axi_clk);
      handshake = -1;
      ready_edge = -1;
      fork
        axi_read(ADDR_COUNTER + 18'(8 * first.context_entry), data, response, dropped, accepted, answered);
        begin
          do
            @(posedge axi_clk);
          while (!(s_axi_arvalid && s_axi_arready));
          handshake = edge_count;
          repeat (2)
            @(posedge axi_clk);
          drive_axi_reset(0);
          @(posedge axi_clk);
          drive_axi_reset(1);
          stage_reset();
        end
      join
      if (!dropped)
        fail($sformatf("counter read answered at edge %0d before the AXI reset at %0d", answered, axi_reset_start));

      // the next read is offered at once, and the ready outputs are watched until they rise
      expected = model.counter_table[quiet.context_entry];
      fork
        read_expect(ADDR_COUNTER + 18'(8 * quiet.context_entry), expected[31:0]);
        while (ready_edge < 0) begin
          @(posedge axi_clk);
          if (s_axi_awready || s_axi_wready || s_axi_arready)
            ready_edge = edge_count;
        end
      join
      read_expect(ADDR_COUNTER + 18'(8 * quiet.context_entry + 4), expected[63:32]);
      $display("bench: counter read at %0d cut by the AXI reset at %0d, ready again at %0d, slot taken at %0d",
               handshake, axi_reset_start, ready_edge, last_slot_gap_edge);
      if (last_slot_gap_edge <= handshake)
        fail("no header slot was taken for the counter read cut by the AXI reset");
      else if (ready_edge <= last_slot_gap_edge)
        fail($sformatf("AXI ready at edge %0d after the AXI reset, before the old counter read took its slot at %0d",
                       ready_edge, last_slot_gap_edge));
      wait_idle(5000);
    endtask

    // Address and data of a write apart, and a read while write data waits alone
    task automatic axi_channels_apart();
      longint address_edge;
      longint data_edge;
      longint read_edge;
      for (int round = 0; round < 2; round++) begin
        logic [31:0] value;
        int j;
        value = random32();
        j = 1 + round;
        fork
          collect_responses(1, 0);
          if (round == 0) begin
            send_write_data(value, data_edge);
            wait_edges(16);
            send_write_address(ADDR_STAGE + 18'(4 * j), address_edge);
          end else begin
            send_write_address(ADDR_STAGE + 18'(4 * j), address_edge);
            wait_edges(16);
            send_write_data(value, data_edge);
          end
        join
        if (b_codes.size() == 1 && b_codes[0] != RESP_OKAY)
          fail($sformatf("write of STAGE%0d answered %b", j, b_codes[0]));
        if (b_edges.size() == 1 && (b_edges[0] <= address_edge || b_edges[0] <= data_edge))
          fail($sformatf("write of STAGE%0d answered at %0d, address taken at %0d and data at %0d", j, b_edges[0],
                         address_edge, data_edge));
        stage_shadow[j] = value;
        read_expect(ADDR_STAGE + 18'(4 * j), value);
      end

      // transactions act in the order of their responses
      begin
        logic [31:0] value;
        logic [31:0] old;
        old = stage_shadow[3];
        value = random32();
        fork
          collect_responses(1, 1);
          begin
            send_write_data(value, data_edge);
            send_read_address(ADDR_STAGE + 18'hC, read_edge);
            wait_edges(16);
            send_write_address(ADDR_STAGE + 18'hC, address_edge);
          end
        join
        if (b_edges.size() == 1 && r_edges.size() == 1) begin
          if (r_codes[0] != RESP_OKAY || b_codes[0] != RESP_OKAY)
            fail("read and write of STAGE3 not answered OKAY");
          else if (r_values[0] != (r_edges[0] < b_edges[0] ? old : value))
            fail($sformatf("read of STAGE3 answered at %0d returned %h, write answered at %0d, old %h, new %h",
                           r_edges[0], r_values[0], b_edges[0], old, value));
        end
        stage_shadow[3] = value;
        read_expect(ADDR_STAGE + 18'hC, value);
      end
    endtask

    // A read holds the slave while two writes and a read wait; writes and reads are then served in turn
    task automatic axi_turns();
      for (int round = 0; round < 3; round++) begin
        logic [31:0] first_value;
        logic [31:0] second_value;
        longint hold_edge;
        longint address_edge;
        longint data_edge;
        longint read_edge;
        first_value = random32();
        second_value = random32();
        read_response_held = 1;
        fork
          collect_responses(2, 2);
          begin
            send_read_address(ADDR_ID, hold_edge);
            while (!s_axi_rvalid)
              @(posedge axi_clk);
            fork
              begin
                send_write_address(ADDR_STAGE, address_edge);
                send_write_address(ADDR_STAGE, address_edge);
              end
              begin
                send_write_data(first_value, data_edge);
                send_write_data(second_value, data_edge);
              end
              send_read_address(ADDR_STAGE, read_edge);
            join
            wait_edges(4);
            read_response_held = 0;
          end
        join
        if (b_edges.size() == 2 && r_edges.size() == 2) begin
          if (r_values[0] != ID_VALUE)
            fail($sformatf("ID read returned %h", r_values[0]));
          if (!(r_edges[0] < b_edges[0] && b_edges[0] < r_edges[1] && r_edges[1] < b_edges[1]))
            fail($sformatf("round %0d: responses R %0d, B %0d, R %0d, B %0d, expected a read, a write, a read, a write",
                           round, r_edges[0], b_edges[0], r_edges[1], b_edges[1]));
          if (r_values[1] != first_value)
            fail($sformatf("round %0d: STAGE0 read between the writes returned %h, expected %h", round, r_values[1],
                           first_value));
        end
        stage_shadow[0] = second_value;
        read_expect(ADDR_STAGE, second_value);
      end
    endtask

    task automatic test_axi_reset();
      flow busy;
      flow partner;
      flow quiet;
      flow busy_route;
      flow quiet_route;
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      logic [63:0] expected;

      bring_up();
      next_node = 0;
      new_context_flow(12'h0E1, 0, busy);
      new_context_flow(12'h0E2, 1, quiet);
      busy_route = copy_flow(busy);
      add_walk(busy_route, 2, 2, 0);
      quiet_route = copy_flow(quiet);
      add_walk(quiet_route, 3, 3, 0);
      set_enable(1);

      for (int i = 0; i < 40; i++)
        send_flow(chance(50) ? quiet : quiet_route, -1);
      wait_idle(5000);

      // counter read of a busy macro dropped by the AXI reset
      for (int i = 0; i < 800; i++)
        send_flow(chance(50) ? busy : busy_route, -1);
      wait_edges(100);
      @(posedge axi_clk);
      fork
        axi_read(ADDR_COUNTER + 18'(8 * busy.context_entry), data, response, dropped, accepted, answered);
        begin
          do
            @(posedge axi_clk);
          while (!(s_axi_arvalid && s_axi_arready));
          drive_axi_reset(0);
          repeat (3) @(posedge axi_clk);
          drive_axi_reset(1);
          stage_reset();
        end
      join
      if (!dropped)
        $display("bench: counter read answered at edge %0d before the AXI reset at %0d", answered, axi_reset_start);

      // a read of another counter in the first cycle after the reset
      @(posedge axi_clk);
      expected = model.counter_table[quiet.context_entry];
      read_expect(ADDR_COUNTER + 18'(8 * quiet.context_entry), expected[31:0]);
      read_expect(ADDR_COUNTER + 18'(8 * quiet.context_entry + 4), expected[63:32]);
      $display("bench: AXI reset a=%0d b=%0d, counter of context %0d read back", axi_reset_start, axi_reset_end,
               quiet.context_entry);

      // a write and a read offered together after the reset: the write goes first
      wait_edges(60);
      @(posedge axi_clk);
      fork
        axi_write(ADDR_COMMIT, commit_value(TABLE_LIST, 2000), response, dropped, accepted, answered);
        begin
          wait_edges(3);
          drive_axi_reset(0);
          repeat (3) @(posedge axi_clk);
          drive_axi_reset(1);
          stage_reset();
        end
      join
      @(posedge axi_clk);
      begin
        logic [31:0] stage;
        logic [1:0] write_response;
        logic [1:0] read_response;
        bit write_dropped;
        bit read_dropped;
        longint write_accepted;
        longint write_answered;
        longint read_accepted;
        longint read_answered;
        stage = random32();
        fork
          axi_write(ADDR_STAGE, stage, write_response, write_dropped, write_accepted, write_answered);
          axi_read(ADDR_STAGE, data, read_response, read_dropped, read_accepted, read_answered);
        join
        if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != stage)
          fail($sformatf("write and read of STAGE0 after the AXI reset: read %h, expected %h", data, stage));
        if (write_answered >= read_answered)
          fail("read served before the write offered with it after the AXI reset");
        stage_shadow[0] = stage;
      end
      for (int j = 1; j < 4; j++)
        read_expect(ADDR_STAGE + 18'(4 * j), 32'd0);

      wait_idle(20000);
      context_in_macro(busy, 12'h0E3, partner);
      axi_reset_in_forced_read(busy, partner, quiet);
      axi_channels_apart();
      axi_turns();
      final_checks('{busy, quiet, partner});
    endtask

    // -----------------------------------------------------------------------
    // table_writes: writes, fences and a clear during traffic
    // -----------------------------------------------------------------------

    task automatic fence_and_wait(flow late, int late_walker);
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      logic [31:0] status;
      longint status_accepted;
      longint status_answered;
      int late_id;
      int polls;
      axi_write(ADDR_COMMAND, 32'h2, response, dropped, accepted, answered);
      if (dropped || response != RESP_OKAY) begin
        fail("COMMAND.FENCE not accepted");
        return;
      end
      fence_accept_edge = accepted > last_write_data_edge ? accepted : last_write_data_edge;
      fence_answer_edge = answered;
      late_id = -1;
      if (late != null) begin
        send_flow(late, late_walker);
        while (headers_waiting() > 0)
          @(posedge core_clk);
        late_id = headers[$].id;
      end
      polls = 0;
      do begin
        read_status(status, status_accepted, status_answered);
        polls++;
        if (polls > 2000) begin
          fail("FENCE_BUSY never fell");
          break;
        end
      end while (status[1]);
      if (late_id >= 0)
        foreach (headers[i])
          if (headers[i].id == late_id && headers[i].finish_edge >= 0 && headers[i].finish_edge < status_accepted)
            fail("fence waited for a header accepted after it");
      fence_accept_edge = -1;
    endtask

    // A fence while older walks are held by stalled lanes. The lanes then let one descriptor go at a time,
    // so the number of walks still held passes through every value while STATUS is read.
    task automatic fence_with_walks_held(flow single, int offset);
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      logic [31:0] status;
      longint status_accepted;
      longint status_answered;
      int polls;
      for (int i = 0; i < LANES; i++)
        lane_ready_percent[i] = 0;
      wait_edges(2);
      for (int i = 0; i < 6 * WALKERS; i++)
        send_flow(single, i % WALKERS);
      while (headers_waiting() > 0)
        @(posedge core_clk);
      wait_edges(20);
      axi_write(ADDR_COMMAND, 32'h2, response, dropped, accepted, answered);
      if (dropped || response != RESP_OKAY) begin
        fail("COMMAND.FENCE not accepted");
        return;
      end
      fence_accept_edge = accepted > last_write_data_edge ? accepted : last_write_data_edge;
      fence_answer_edge = answered;
      polls = 0;
      fork
        begin
          int lane;
          lane = 0;
          @(posedge axi_clk);
          wait_edges(offset);
          while (outstanding > 0) begin
            if (rep_valid[lane])
              lane_ready_pulse[lane] = 1;
            wait_edges(10);
            lane = (lane + 1) % LANES;
          end
        end
        do begin
          read_status(status, status_accepted, status_answered);
          polls++;
          if (polls > 2000) begin
            fail("FENCE_BUSY never fell");
            break;
          end
        end while (status[1]);
      join
      fence_accept_edge = -1;
      $display("bench: fence over %0d held walks, %0d STATUS reads", 6 * WALKERS, polls);
      for (int i = 0; i < LANES; i++)
        lane_ready_percent[i] = 100;
    endtask

    // A clear waits for a walk that a stalled lane holds, and the walk goes on reading the old list
    task automatic clear_with_walk_held(int walker);
      flow held;
      int lane;
      commit_entry(TABLE_LIST, 100, 128'(list_word(11'd101, 0, 16'h0100, 11'd1)));
      commit_entry(TABLE_LIST, 101, 128'(list_word(11'd100, 1, 16'h0101, 11'd2)));
      held = ipv4_flow();
      add_route(held.vrf, held.source, held.group, 300, 100, 0, held.route);
      lane = lane_of(walker);
      lane_ready_percent[lane] = 0;
      wait_edges(2);
      send_flow(held, walker);
      while (headers_waiting() > 0)
        @(posedge core_clk);
      if (headers[$].count != 300)
        fail("the walk to hold through the clear was not replicated");
      wait_edges(40);
      fork
        table_clear();
        begin
          wait_edges(3000);
          lane_ready_percent[lane] = 100;
        end
      join
    endtask

    task automatic test_table_writes();
      flow base;
      flow route_a;
      flow route_b;
      flow route_c;
      flow route_d;
      flow route_e;
      flow long_walk;
      flow single;
      flow flows[$];
      int nodes_a;
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      longint clear_answered;
      logic [31:0] status;
      longint status_accepted;
      longint status_answered;

      bring_up();
      next_node = 0;
      new_context_flow(12'h0F1, 0, base);
      route_a = copy_flow(base);
      nodes_a = next_node;
      add_walk(route_a, 8, 8, 0);
      route_c = ipv4_flow();
      add_walk(route_c, 4, 4, 1);
      single = ipv4_flow();
      add_walk(single, 1, 1, 3);
      commit_entry(TABLE_LIST, 60, 128'(list_word(11'd60, 0, 16'h6060, 11'd60)));
      long_walk = ipv4_flow();
      add_route(long_walk.vrf, long_walk.source, long_walk.group, 2000, 60, 2, long_walk.route);
      set_enable(1);

      // new route and list written while traffic runs on others
      send_random_traffic('{route_a, route_c}, 300, 0);
      route_b = copy_flow(base);
      next_node = 20;
      add_walk(route_b, 6, 6, 2);
      send_random_traffic('{route_a, route_b, route_c}, 200, 0);

      // fence in traffic, with a long walk accepted after it
      wait_edges(100);
      fence_and_wait(long_walk, 5);
      while (headers_waiting() > 0)
        @(posedge core_clk);

      // retire route a, fence, then reuse its nodes
      send_random_traffic('{route_c, route_b}, 300, 0);
      commit_entry(TABLE_ROUTE, route_a.route, route_word(0, route_a.vrf, route_a.source, route_a.group, 12'd8,
                                                         11'(nodes_a)));
      fence_and_wait(null, 0);
      for (int i = 0; i < 5; i++)
        commit_entry(TABLE_LIST, nodes_a + i, 128'(list_word(11'(nodes_a + i + 1), i == 4, 16'(16'hD000 + i),
                                                             11'(i + 7))));
      route_d = copy_flow(base);
      add_route(route_d.vrf, route_d.source, route_d.group, 5, nodes_a, 1, route_d.route);
      send_random_traffic('{route_a, route_b, route_c, route_d}, 200, 0);
      wait_idle(20000);
      fence_with_walks_held(single, 0);
      wait_idle(5000);
      expect_idle_status();
      fence_with_walks_held(single, 1);
      wait_idle(5000);
      expect_idle_status();

      // Clear during traffic, with a table write and a counter read waiting on it. The traffic is IPv4, so
      // the context written during the clear cannot change how a header is looked up.
      send_random_traffic('{route_c}, 200, 0);
      wait_edges(120);
      axi_write(ADDR_COMMAND, 32'h1, response, dropped, accepted, answered);
      if (dropped || response != RESP_OKAY)
        fail("COMMAND.CLEAR not accepted");
      model.clear_tables();
      clear_answered = answered;
      commit_entry(TABLE_CONTEXT, base.context_entry, 128'(context_word(1, base.bfir_id, base.label, base.vrf)));
      read_expect(ADDR_COUNTER + 18'(8 * base.context_entry), 32'd0);
      read_status(status, status_accepted, status_answered);
      if (status[0])
        fail("table write answered while the clear was still busy");
      foreach (headers[i])
        if (headers[i].transfer_edge > clear_answered + 2 && headers[i].transfer_edge < accepted)
          fail($sformatf("header %0d accepted during the table clear", headers[i].id));
      next_node = 30;
      route_e = copy_flow(base);
      add_walk(route_e, 3, 3, 0);
      send_random_traffic('{route_b, route_e}, 100, 0);
      begin
        header_fields h;
        h = flow_fields(base, -1);
        h.label = ~base.label;
        send_fields(h);
      end
      final_checks('{base});
      count_reasons();
      expect_reasons(0, 0);
      expect_reasons(6, 7);

      clear_with_walk_held(3);
      final_checks('{base});
    endtask

    // -----------------------------------------------------------------------
    // lane_order: one flow with lane ready toggling
    // -----------------------------------------------------------------------

    // With its lane stalled, a walker takes headers until its queue is full. The interface description gives
    // no depth, so the bounds come from the 12-entry queue of the specification and what can be held beyond
    // it: the walk in progress, the descriptor at the lane and the headers in the pipeline.
    task automatic queue_depth_check(flow single);
      for (int w = 0; w < WALKERS; w++) begin
        int lane;
        int first;
        int taken;
        longint last_taken;
        lane = lane_of(w);
        lane_ready_percent[lane] = 0;
        wait_edges(2);
        first = headers.size();
        for (int i = 0; i < 24; i++)
          send_flow(single, w);
        taken = 0;
        last_taken = edge_count;
        while (edge_count - last_taken < 200) begin
          @(posedge core_clk);
          if (headers.size() - first != taken) begin
            taken = headers.size() - first;
            last_taken = edge_count;
          end
        end
        $display("bench: walker %0d with lane %0d stalled took %0d headers", w, lane, taken);
        if (taken < 12 || taken > 18)
          fail($sformatf("walker %0d with its lane stalled took %0d headers, expected 12 to 18", w, taken));
        lane_ready_percent[lane] = 100;
        wait_idle(5000);
      end
    endtask

    task automatic test_lane_order();
      flow base;
      flow routes[$];
      logic [19:0] entropy;

      bring_up();
      next_node = 0;
      new_context_flow(12'h0AB, 0, base);
      for (int i = 1; i <= 8; i++) begin
        flow f;
        f = copy_flow(base);
        add_walk(f, i, i, random_range(0, 3));
        routes.push_back(f);
      end
      set_enable(1);

      // one flow, one walker
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 50;
      entropy = entropy_for(1);
      for (int i = 0; i < 250; i++) begin
        header_fields h;
        h = flow_fields(routes[random_range(0, routes.size() - 1)], -1);
        h.entropy = entropy;
        send_fields(h);
      end
      wait_idle(20000);

      // two walkers of one lane and a lane ready that toggles
      for (int i = 0; i < 300; i++)
        send_flow(routes[random_range(0, routes.size() - 1)], random_range(0, 3));
      for (int cycle = 0; cycle < 3000 && headers_waiting() + outstanding > 0; cycle++) begin
        @(posedge core_clk);
        for (int i = 0; i < 4; i++)
          lane_ready_percent[i] = (cycle % 2 == 0) ? 100 : 0;
      end
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 30;
      wait_idle(20000);

      // every walker, sparse ready
      for (int i = 0; i < 300; i++)
        send_flow(routes[random_range(0, routes.size() - 1)], -1);
      wait_idle(30000);
      for (int i = 0; i < 4; i++)
        lane_ready_percent[i] = 100;

      // each walker alone on a stalled lane
      queue_depth_check(routes[0]);
      final_checks('{base});
    endtask

    // -----------------------------------------------------------------------
    // workload: sustained rate, latency and activity for power
    // -----------------------------------------------------------------------

    task automatic test_workload();
      flow contexts[$];
      flow replicate[$];
      flow punt[$];
      flow drop[$];
      flow v;
      int turn;
      real rate;
      int count;

      bring_up();
      next_node = 0;
      for (int i = 0; i < 4; i++) begin
        flow c;
        new_context_flow(12'(random32()), i, c);
        contexts.push_back(c);
      end
      v = ipv4_flow();
      contexts.push_back(v);
      // replica counts 1 to 7 and an extra 4, for a mean below 4
      foreach (contexts[i]) begin
        for (int j = 0; j < 4; j++) begin
          flow f;
          int walk;
          f = copy_flow(contexts[i]);
          walk = (4 * i + j) % 8 == 7 ? 4 : (4 * i + j) % 8 + 1;
          add_walk(f, walk, walk, random_range(0, 3));
          replicate.push_back(f);
        end
        punt.push_back(copy_flow(contexts[i]));
        begin
          flow f;
          f = copy_flow(contexts[i]);
          add_walk(f, 0, 0, 0);
          drop.push_back(f);
        end
      end
      set_enable(1);

      // replicated headers are steered to the walkers in turn
      count = 2400;
      turn = 0;
      clear_rates();
      header_window_open = 1;
      for (int i = 0; i < count; i++) begin
        flow f;
        header_fields h;
        int pick;
        pick = random_range(0, 99);
        if (pick < 64)
          f = replicate[random_range(0, replicate.size() - 1)];
        else if (pick < 80)
          f = punt[random_range(0, punt.size() - 1)];
        else
          f = drop[random_range(0, drop.size() - 1)];
        if (pick < 64) begin
          h = flow_fields(f, turn);
          turn = (turn + 1) % WALKERS;
        end else begin
          h = flow_fields(f, -1);
        end
        if (pick >= 94) begin
          h = flow_fields(v, -1);
          h.ttl = 8'd0;
        end
        send_fields(h);
      end
      wait_idle(40000);
      header_window_open = 0;

      begin
        int replicated;
        int replicas;
        replicated = 0;
        replicas = 0;
        foreach (headers[i])
          if (headers[i].count > 0 && headers[i].transfer_edge >= header_first_edge) begin
            replicated++;
            replicas += headers[i].count;
          end
        $display("bench: %0d headers replicated, %0.2f replicas each", replicated,
                 real'(replicas) / real'(replicated));
        if (replicas > 4 * replicated)
          fail("workload replica count averages above 4");
      end
      rate = real'(header_window_count - 1) * 1000.0 / (real'(header_last_edge - header_first_edge) * period_ns);
      $display("bench: %0d headers from edge %0d to %0d", header_window_count, header_first_edge, header_last_edge);
      $display("FIGURE headers_mpps %0.2f", rate);
      $display("FIGURE disposition_latency_cycles %0d", latency_maximum);
      if (latency_minimum != latency_maximum)
        fail($sformatf("record latency varied from %0d to %0d cycles", latency_minimum, latency_maximum));
      if (latency_maximum > 10)
        fail($sformatf("record latency %0d cycles", latency_maximum));
      if (header_last_edge - header_first_edge > 2 * (header_window_count - 1))
        fail($sformatf("headers took %0d cycles, expected %0d", header_last_edge - header_first_edge,
                       2 * (header_window_count - 1)));
      final_checks(contexts);
    endtask
