// ============================================================================
// bfer_model.sv : reference model of the disposition engine
// ============================================================================

package bfer_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int WALKERS        = 7;
  localparam int LANES          = 4;
  localparam int CONTEXTS       = 2048;
  localparam int ROUTES         = 4096;
  localparam int NODES          = 2048;
  localparam int CONTEXT_BITS   = 9;
  localparam int ROUTE_BITS     = 10;
  localparam int CONTEXT_KEY    = 36;
  localparam int ROUTE_KEY      = 76;
  localparam int MAX_COUNT      = 2048;

  localparam logic [1:0] OUTCOME_DROP      = 2'd0;
  localparam logic [1:0] OUTCOME_PUNT      = 2'd1;
  localparam logic [1:0] OUTCOME_REPLICATE = 2'd2;

  localparam int TABLE_CONTEXT = 1;
  localparam int TABLE_ROUTE   = 2;
  localparam int TABLE_LIST    = 3;

  // Register map
  localparam logic [17:0] ADDR_ID              = 18'h00000;
  localparam logic [17:0] ADDR_CTRL            = 18'h00004;
  localparam logic [17:0] ADDR_STATUS          = 18'h00008;
  localparam logic [17:0] ADDR_COMMAND         = 18'h0000C;
  localparam logic [17:0] ADDR_DEFAULT_VRF     = 18'h00010;
  localparam logic [17:0] ADDR_BIFT_ID         = 18'h00020;
  localparam logic [17:0] ADDR_BIFT_CFG        = 18'h00024;
  localparam logic [17:0] ADDR_STAT_DROP       = 18'h00040;
  localparam logic [17:0] ADDR_STAT_PUNT       = 18'h00044;
  localparam logic [17:0] ADDR_STAT_REPLICATE  = 18'h00048;
  localparam logic [17:0] ADDR_STAT_LIST_ERROR = 18'h0004C;
  localparam logic [17:0] ADDR_STAGE           = 18'h00100;
  localparam logic [17:0] ADDR_COMMIT          = 18'h00110;
  localparam logic [17:0] ADDR_COUNTER         = 18'h10000;

  localparam logic [31:0] ID_VALUE = {16'h4246, 8'(WALKERS), 8'h01};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // H3 hashes
  // --------------------------------------------------------------------------

  function automatic logic [31:0] h3_row(int unsigned table_id, int unsigned way, int unsigned bit_index);
    logic [31:0] x;
    x = 32'(table_id * 65536 + way * 256 + bit_index + 1);
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [8:0] context_hash(int unsigned way, logic [35:0] key);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < CONTEXT_KEY; i++)
      if (key[i])
        sum ^= h3_row(TABLE_CONTEXT, way, i);
    return sum[8:0];
  endfunction

  function automatic logic [9:0] route_hash(int unsigned way, logic [75:0] key);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < ROUTE_KEY; i++)
      if (key[i])
        sum ^= h3_row(TABLE_ROUTE, way, i);
    return sum[9:0];
  endfunction

  function automatic int context_index(int unsigned way, logic [15:0] bfir_id, logic [19:0] label);
    return int'(way) * 512 + int'(context_hash(way, {bfir_id, label}));
  endfunction

  function automatic int route_index(int unsigned way, logic [11:0] vrf, logic [31:0] source, logic [31:0] group);
    return int'(way) * 1024 + int'(route_hash(way, {vrf, source, group}));
  endfunction

  // --------------------------------------------------------------------------
  // Table words
  // --------------------------------------------------------------------------

  function automatic logic [63:0] context_word(bit valid, logic [15:0] bfir_id, logic [19:0] label, logic [11:0] vrf);
    logic [63:0] word;
    word = '0;
    word[48] = valid;
    word[47:32] = bfir_id;
    word[31:12] = label;
    word[11:0] = vrf;
    return word;
  endfunction

  function automatic logic [127:0] route_word(bit valid, logic [11:0] vrf, logic [31:0] source, logic [31:0] group,
                                              logic [11:0] count, logic [10:0] head);
    logic [127:0] word;
    word = '0;
    word[99] = valid;
    word[98:87] = vrf;
    word[86:55] = source;
    word[54:23] = group;
    word[22:11] = count;
    word[10:0] = head;
    return word;
  endfunction

  function automatic logic [38:0] list_word(logic [10:0] next, bit last, logic [15:0] bfr_id, logic [10:0] port);
    return {next, last, bfr_id, port};
  endfunction

  function automatic int walker_of(logic [19:0] entropy);
    logic [22:0] product;
    product = 23'(entropy) * 23'(WALKERS);
    return int'(product >> 20);
  endfunction

  function automatic int lane_of(int walker);
    case (walker)
      0, 1:    return 0;
      2, 3:    return 1;
      4, 5:    return 2;
      6:       return 3;
      default: return -1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Result of one header
  // --------------------------------------------------------------------------

  class header_result;
    int          id;
    longint      transfer_edge;
    logic [63:0] record;
    logic [1:0]  outcome;
    logic [3:0]  reason;
    int          context_entry;
    int          route;
    logic [11:0] vrf;
    int          walker;
    int          count;
    logic [95:0] descriptors[$];
    logic [15:0] length;

    // progress at the ports
    logic [63:0] record_seen;
    bit          record_sent;
    int          descriptors_left;
    longint      finish_edge;
    bit          discarded;
  endclass

  // Elements pushed through an indexed array of queues are lost in Verilator 5.046, so every queue that is
  // reached by an index sits in a class and is used through a handle.
  class counter_history;
    logic [63:0] words[$];
  endclass

  class walk_fifo;
    header_result items[$];
  endclass

  // --------------------------------------------------------------------------
  // Model state and function
  // --------------------------------------------------------------------------

  class bfer_model;
    logic [63:0]  context_table[CONTEXTS];
    logic [127:0] route_table[ROUTES];
    logic [38:0]  list_table[NODES];
    logic [63:0]  counter_table[CONTEXTS];
    bit           counter_uncertain[CONTEXTS];

    logic         enable;
    logic [11:0]  default_vrf;
    logic [31:0]  bift_id[4];
    logic [31:0]  bift_cfg[4];

    logic [31:0]  stat_drop;
    logic [31:0]  stat_punt;
    logic [31:0]  stat_replicate;
    logic [31:0]  stat_list_error;
    bit           stats_uncertain;

    int           next_id;

    // counter word after each update, for snapshot checks
    counter_history history[int];

    function new();
      for (int i = 0; i < CONTEXTS; i++) begin
        context_table[i] = 'x;
        counter_table[i] = 'x;
        counter_uncertain[i] = 1;
      end
      for (int i = 0; i < ROUTES; i++)
        route_table[i] = 'x;
      for (int i = 0; i < NODES; i++)
        list_table[i] = 'x;
      next_id = 0;
      reset_core();
    endfunction

    // core reset: configuration and statistics only
    function void reset_core();
      enable = 0;
      default_vrf = '0;
      for (int k = 0; k < 4; k++) begin
        bift_id[k] = '0;
        bift_cfg[k] = '0;
      end
      stat_drop = '0;
      stat_punt = '0;
      stat_replicate = '0;
      stat_list_error = '0;
      stats_uncertain = 0;
    endfunction

    function void clear_tables();
      for (int i = 0; i < CONTEXTS; i++) begin
        context_table[i] = '0;
        counter_table[i] = '0;
        counter_uncertain[i] = 0;
      end
      for (int i = 0; i < ROUTES; i++)
        route_table[i] = '0;
      for (int i = 0; i < NODES; i++)
        list_table[i] = '0;
      stat_drop = '0;
      stat_punt = '0;
      stat_replicate = '0;
      stat_list_error = '0;
      stats_uncertain = 0;
      history.delete();
    endfunction

    // INDEX bit 11 is ignored for contexts and list nodes
    function void commit(int table_id, int index, logic [127:0] staged);
      case (table_id)
        TABLE_CONTEXT: context_table[index % CONTEXTS] = staged[63:0];
        TABLE_ROUTE:   route_table[index % ROUTES] = staged;
        TABLE_LIST:    list_table[index % NODES] = staged[38:0];
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Header evaluation, counters and statistics
    // ------------------------------------------------------------------------

    function header_result evaluate(logic [767:0] data, logic [63:0] meta, longint edge_number);
      header_result result;
      logic [19:0] bift;
      logic [7:0]  ttl;
      logic [3:0]  nibble;
      logic [3:0]  version;
      logic [3:0]  bsl;
      logic [19:0] entropy;
      logic [5:0]  proto;
      logic [15:0] bfir_id;
      logic [19:0] label;
      logic [31:0] source;
      logic [31:0] group;
      int          entry;
      int          length;
      int          payload;
      int          own_index;
      bit          own_set;
      bit          context_hit;
      bit          route_hit;
      logic [127:0] route_entry;
      counter_history updates;

      result = new();
      result.id = next_id++;
      result.transfer_edge = edge_number;
      result.context_entry = -1;
      result.route = -1;
      result.walker = -1;
      result.count = 0;
      result.vrf = '0;
      result.length = meta[15:0];

      // fixed fields
      bift    = data[767:748];
      ttl     = data[743:736];
      nibble  = data[735:732];
      version = data[731:728];
      bsl     = data[727:724];
      entropy = data[723:704];
      proto   = data[693:688];
      bfir_id = data[687:672];

      // BIFT entry
      entry = -1;
      for (int k = 3; k >= 0; k--)
        if (bift_id[k][31] && bift_id[k][19:0] == bift)
          entry = k;

      length = (bsl >= 1 && bsl <= 3) ? (64 << (bsl - 1)) : 0;
      payload = 672 - length;

      // checks in reason order
      if (nibble != 4'b0101 || version != 4'd0) begin
        result.reason = 4'd1;
      end else if (length == 0 || (entry >= 0 && bsl != bift_cfg[entry][11:8])) begin
        result.reason = 4'd2;
      end else if (ttl == 8'd0) begin
        result.reason = 4'd3;
      end else begin
        own_set = 0;
        if (entry >= 0) begin
          own_index = int'(bift_cfg[entry][7:0]);
          if (own_index < length)
            own_set = data[payload + own_index];
        end
        if (!own_set)
          result.reason = 4'd4;
        else if (proto != 6'd2 && proto != 6'd4)
          result.reason = 4'd5;
        else
          result.reason = 4'd15;
      end

      // lookups for headers that passed the checks
      if (result.reason == 4'd15) begin
        context_hit = 1;
        if (proto == 6'd4) begin
          source = data[payload - 97 -: 32];
          group  = data[payload - 129 -: 32];
          result.vrf = default_vrf;
        end else begin
          label  = data[payload - 1 -: 20];
          source = data[payload - 129 -: 32];
          group  = data[payload - 161 -: 32];
          context_hit = 0;
          for (int w = 0; w < 4 && !context_hit; w++) begin
            int index;
            logic [63:0] word;
            index = context_index(w, bfir_id, label);
            word = context_table[index];
            if (word[48] === 1'b1 && word[47:32] === bfir_id && word[31:12] === label) begin
              context_hit = 1;
              result.context_entry = index;
              result.vrf = word[11:0];
            end
          end
        end

        if (!context_hit) begin
          result.reason = 4'd6;
        end else begin
          route_hit = 0;
          for (int w = 0; w < 4 && !route_hit; w++) begin
            int index;
            logic [127:0] word;
            index = route_index(w, result.vrf, source, group);
            word = route_table[index];
            if (word[99] === 1'b1 && word[98:87] === result.vrf && word[86:55] === source && word[54:23] === group) begin
              route_hit = 1;
              result.route = index;
              route_entry = word;
            end
          end
          if (!route_hit)
            result.reason = 4'd7;
          else if (route_entry[22:11] == 12'd0 || route_entry[22:11] > 12'd2048)
            result.reason = 4'd8;
          else begin
            result.reason = 4'd0;
            result.count = int'(route_entry[22:11]);
          end
        end
      end

      case (result.reason)
        4'd0:          result.outcome = OUTCOME_REPLICATE;
        4'd5, 4'd7:    result.outcome = OUTCOME_PUNT;
        default:       result.outcome = OUTCOME_DROP;
      endcase

      result.record = {meta[63:24], result.outcome, result.reason, 6'd0, 12'(result.count)};

      // walk
      if (result.outcome == OUTCOME_REPLICATE) begin
        logic [10:0] node;
        result.walker = walker_of(entropy);
        node = route_entry[10:0];
        for (int i = 0; i < result.count; i++) begin
          logic [38:0] word;
          bit last;
          bit list_error;
          word = list_table[node];
          last = (i == result.count - 1);
          list_error = (word[27] !== last);
          result.descriptors.push_back({meta[63:24], word[26:11], word[10:0], result.vrf, 12'(i), last, list_error,
                                        3'(result.walker)});
          if (list_error)
            stat_list_error++;
          node = word[38:28];
        end
      end
      result.descriptors_left = result.descriptors.size();

      // statistics
      case (result.outcome)
        OUTCOME_DROP:      stat_drop++;
        OUTCOME_PUNT:      stat_punt++;
        OUTCOME_REPLICATE: stat_replicate++;
        default: ;
      endcase

      // counters
      if (result.context_entry >= 0) begin
        logic [63:0] word;
        word = counter_table[result.context_entry];
        word[63:38] = word[63:38] + 26'd1;
        word[37:0] = word[37:0] + 38'(meta[15:0]);
        counter_table[result.context_entry] = word;
        if (!history.exists(result.context_entry))
          history[result.context_entry] = new();
        updates = history[result.context_entry];
        updates.words.push_back(word);
      end

      return result;
    endfunction

    // a header discarded by a core reset leaves its counter uncertain
    function void discard(header_result result);
      if (result.context_entry >= 0)
        counter_uncertain[result.context_entry] = 1;
    endfunction
  endclass

endpackage
