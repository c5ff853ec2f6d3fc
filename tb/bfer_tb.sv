// ============================================================================
// bfer_tb.sv : self-checking top-level testbench of bfer
// ============================================================================

`timescale 1ns / 1ps

module bfer_tb;
  import bfer_model_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         hdr_valid;
  logic         hdr_ready;
  logic [767:0] hdr_data;
  logic [63:0]  hdr_meta;

  logic         disp_valid;
  logic         disp_ready;
  logic [63:0]  disp_data;

  logic [3:0]   rep_valid;
  logic [3:0]   rep_ready;
  logic [383:0] rep_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [17:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [17:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  bfer dut (.*);

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  real         period_ns;
  longint      watchdog_cycles;
  longint      edge_count;
  int          error_count = 0;
  bit          trace = 0;
  bfer_model   model;
  bit [63:0]   random_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("error: edge %0d (%0t): %s", edge_count, $time, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles at every core_clk rising edge, so it rises at even edges
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    axi_clk = 1'b0;
    #1;
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial edge_count = 0;

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  function automatic bit axi_edge(longint number);
    return number % 2 == 0;
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  longint core_reset_start;
  longint core_reset_end;
  longint core_reset_starts[$];
  longint axi_reset_start;
  longint axi_reset_end;
  bit     core_reset_seen;
  longint core_reset_first;
  longint axi_reset_first;
  bit     axi_reset_seen;
  bit     core_pin_low;
  bit     axi_pin_low;
  int     axi_epoch;

  initial begin
    core_reset_start = -1;
    core_reset_end = -1;
    axi_reset_start = -1;
    axi_reset_end = -1;
    core_pin_low = 0;
    axi_pin_low = 0;
    core_reset_seen = 0;
    axi_reset_seen = 0;
    axi_epoch = 0;
  end

  // ports must be quiet from edge r+2 until edge q+3
  function automatic bit core_quiet(longint number);
    return core_reset_start >= 0 && number >= core_reset_start + 2 &&
           (core_reset_end < core_reset_start || number <= core_reset_end + 3);
  endfunction

  // from edge r+1 the block may already drop what it offers
  function automatic bit core_acting(longint number);
    return core_reset_start >= 0 && number >= core_reset_start + 1 &&
           (core_reset_end < core_reset_start || number <= core_reset_end + 3);
  endfunction

  function automatic bit core_axi_quiet(longint number);
    return core_reset_start >= 0 && number >= core_reset_start + 3 &&
           (core_reset_end < core_reset_start || number <= core_reset_end + 3);
  endfunction

  // AXI edges a+2 to b+1, which every reading of "from AXI edge a+1" includes
  function automatic bit axi_quiet(longint number);
    return axi_reset_start >= 0 && number >= axi_reset_start + 4 &&
           (axi_reset_end < axi_reset_start || number <= axi_reset_end + 2);
  endfunction

  function automatic bit axi_acting(longint number);
    return axi_reset_start >= 0 && number >= axi_reset_start + 2 &&
           (axi_reset_end < axi_reset_start || number <= axi_reset_end + 2);
  endfunction

  // outputs are judged once the power-on reset has acted
  function automatic bit core_checked(longint number);
    return core_reset_seen && number >= core_reset_first + 2;
  endfunction

  function automatic bit axi_checked(longint number);
    return axi_reset_seen && number >= axi_reset_first + 4;
  endfunction

  // ==========================================================================
  // Stimulus: headers and ready inputs
  // ==========================================================================

  logic [767:0] header_queue_data[$];
  logic [63:0]  header_queue_meta[$];
  bit           header_offered;
  int           header_valid_percent;
  int           lane_ready_percent[4];
  int           lane_ready_pulse[4];
  int           disp_ready_percent;
  bit           axi_ready_random;
  bit           read_response_held;

  initial begin
    header_offered = 0;
    header_valid_percent = 100;
    disp_ready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      lane_ready_percent[i] = 100;
      lane_ready_pulse[i] = 0;
    end
    axi_ready_random = 0;
    read_response_held = 0;
    hdr_valid = 0;
    hdr_data = '0;
    hdr_meta = '0;
    disp_ready = 1;
    rep_ready = 4'hF;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    axi_rst_n = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_bready = 1;
    s_axi_rready = 1;
  end

  // a header that is not taken stays on the port unchanged
  always @(posedge core_clk) begin
    if (hdr_valid && hdr_ready)
      header_offered = 0;
    if (!header_offered && header_queue_data.size() > 0) begin
      hdr_data <= header_queue_data.pop_front();
      hdr_meta <= header_queue_meta.pop_front();
      header_offered = 1;
    end
    hdr_valid <= header_offered && chance(header_valid_percent);
  end

  always @(posedge core_clk) begin
    for (int i = 0; i < 4; i++)
      if (lane_ready_pulse[i] > 0) begin
        rep_ready[i] <= 1'b1;
        lane_ready_pulse[i]--;
      end else begin
        rep_ready[i] <= chance(lane_ready_percent[i]);
      end
    disp_ready <= chance(disp_ready_percent);
  end

  always @(posedge axi_clk) begin
    s_axi_bready <= axi_ready_random ? chance(50) : 1'b1;
    s_axi_rready <= read_response_held ? 1'b0 : axi_ready_random ? chance(50) : 1'b1;
  end

  // The runner class sets these and a module process applies them at the falling edge. Verilator does not
  // evaluate the design's combinational logic again after a class method writes a port signal, so tasks
  // never write the ports themselves.
  logic         drive_core_rst_n;
  logic         drive_axi_rst_n;
  logic         drive_awvalid;
  logic [17:0]  drive_awaddr;
  logic         drive_wvalid;
  logic [31:0]  drive_wdata;
  logic [3:0]   drive_wstrb;
  logic         drive_arvalid;
  logic [17:0]  drive_araddr;

  initial begin
    drive_core_rst_n = 0;
    drive_axi_rst_n = 0;
    drive_awvalid = 0;
    drive_awaddr = '0;
    drive_wvalid = 0;
    drive_wdata = '0;
    drive_wstrb = '0;
    drive_arvalid = 0;
    drive_araddr = '0;
  end

  always @(negedge core_clk) begin
    core_rst_n <= drive_core_rst_n;
    axi_rst_n <= drive_axi_rst_n;
    s_axi_awvalid <= drive_awvalid;
    s_axi_awaddr <= drive_awaddr;
    s_axi_wvalid <= drive_wvalid;
    s_axi_wdata <= drive_wdata;
    s_axi_wstrb <= drive_wstrb;
    s_axi_arvalid <= drive_arvalid;
    s_axi_araddr <= drive_araddr;
  end

  function automatic void send_header(logic [767:0] data, logic [63:0] meta);
    header_queue_data.push_back(data);
    header_queue_meta.push_back(meta);
  endfunction

  function automatic int headers_waiting();
    return header_queue_data.size() + int'(header_offered);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  header_result headers[$];
  header_result pending_records[$];
  walk_fifo     walker_queue[WALKERS];
  int           outstanding;
  longint       last_idle_edge;
  longint       last_busy_edge;
  bit           enable_known_zero;

  // latency and rate figures
  int           latency_minimum;
  int           latency_maximum;
  int           latency_records;
  longint       header_first_edge;
  longint       header_last_edge;
  int           header_window_count;
  bit           header_window_open;
  longint       walker_first_edge[WALKERS];
  longint       walker_last_edge[WALKERS];
  int           walker_sent[WALKERS];

  initial begin
    outstanding = 0;
    last_idle_edge = 0;
    last_busy_edge = -1;
    enable_known_zero = 1;
    header_window_open = 0;
    clear_rates();
  end

  function automatic void clear_rates();
    latency_minimum = 1 << 30;
    latency_maximum = -1;
    latency_records = 0;
    header_first_edge = -1;
    header_last_edge = -1;
    header_window_count = 0;
    for (int w = 0; w < WALKERS; w++) begin
      walker_first_edge[w] = -1;
      walker_last_edge[w] = -1;
      walker_sent[w] = 0;
    end
  endfunction

  function automatic void finish_check(header_result result, longint number);
    if (result.record_sent && result.descriptors_left == 0 && result.finish_edge < 0) begin
      result.finish_edge = number;
      outstanding--;
    end
  endfunction

  // a core reset throws away every header that is not finished
  function automatic void discard_all(longint number);
    foreach (headers[i])
      if (headers[i].finish_edge < 0 && !headers[i].discarded) begin
        headers[i].discarded = 1;
        headers[i].finish_edge = number;
        model.discard(headers[i]);
      end
    pending_records.delete();
    for (int w = 0; w < WALKERS; w++) begin
      walk_fifo fifo;
      fifo = walker_queue[w];
      fifo.items.delete();
    end
    outstanding = 0;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  logic         previous_hdr_ready;
  logic         previous_disp_valid;
  logic         previous_disp_ready;
  logic [63:0]  previous_disp_data;
  logic [3:0]   previous_rep_valid;
  logic [3:0]   previous_rep_ready;
  logic [383:0] previous_rep_data;
  logic         previous_bvalid;
  logic         previous_bready;
  logic [1:0]   previous_bresp;
  logic         previous_rvalid;
  logic         previous_rready;
  logic [31:0]  previous_rdata;
  logic [1:0]   previous_rresp;
  int           aw_count;
  int           w_count;
  int           b_count;
  int           ar_count;
  int           r_count;

  initial begin
    previous_hdr_ready = 0;
    previous_disp_valid = 0;
    previous_disp_ready = 0;
    previous_rep_valid = '0;
    previous_rep_ready = '0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  end

  always @(posedge core_clk) begin
    longint k;
    k = edge_count;

    // reset pins
    if (!core_rst_n && !core_pin_low) begin
      core_reset_start = k;
      core_reset_starts.push_back(k);
      if (!core_reset_seen)
        core_reset_first = k;
      core_reset_seen = 1;
    end
    if (core_rst_n && core_pin_low)
      core_reset_end = k;
    core_pin_low = !core_rst_n;
    if (axi_edge(k)) begin
      if (!axi_rst_n && !axi_pin_low) begin
        axi_reset_start = k;
        if (!axi_reset_seen)
          axi_reset_first = k;
        axi_reset_seen = 1;
      end
      if (axi_rst_n && axi_pin_low)
        axi_reset_end = k;
      axi_pin_low = !axi_rst_n;
    end

    if (core_checked(k)) begin
      monitor_header(k);
      monitor_record(k);
      monitor_lanes(k);
    end
    if (axi_edge(k) && axi_checked(k))
      monitor_axi(k);

    // headers up to edge r+1 are discarded
    if (k == core_reset_start + 1) begin
      discard_all(k);
      model.reset_core();
      enable_known_zero = 1;
    end
    if (axi_edge(k) && k == axi_reset_start) begin
      axi_epoch <= axi_epoch + 1;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end

    if (outstanding == 0)
      last_idle_edge = k;
    else
      last_busy_edge = k;

    previous_hdr_ready = hdr_ready;
    previous_disp_valid = disp_valid;
    previous_disp_ready = disp_ready;
    previous_disp_data = disp_data;
    previous_rep_valid = rep_valid;
    previous_rep_ready = rep_ready;
    previous_rep_data = rep_data;
  end

  // --------------------------------------------------------------------------
  // Header port
  // --------------------------------------------------------------------------

  // a header slot that passed without hdr_ready while a header waited
  int     hdr_ready_low_cycles = 0;
  longint last_slot_gap_edge = -1;

  task automatic monitor_header(longint k);
    header_result result;
    walk_fifo fifo;
    if (hdr_ready && previous_hdr_ready)
      fail("hdr_ready high in two consecutive cycles");
    hdr_ready_low_cycles = hdr_ready ? 0 : hdr_ready_low_cycles + 1;
    if (hdr_ready_low_cycles >= 3 && hdr_ready_low_cycles % 2 == 1 && header_offered)
      last_slot_gap_edge = k;
    if (core_quiet(k) && hdr_ready)
      fail($sformatf("hdr_ready high inside the core reset window (r=%0d q=%0d)", core_reset_start, core_reset_end));
    if (hdr_valid && hdr_ready) begin
      if (enable_known_zero)
        fail("header accepted while CTRL.ENABLE is 0");
      result = model.evaluate(hdr_data, hdr_meta, k);
      if (trace)
        $display("trace: edge %0d header %0d record %h walker %0d count %0d", k, result.id, result.record,
                 result.walker, result.count);
      result.finish_edge = -1;
      headers.push_back(result);

      // A header taken inside the reset window has already been reported. It is not followed further,
      // so later checks stay meaningful.
      if (core_quiet(k)) begin
        result.discarded = 1;
        result.finish_edge = k;
        model.discard(result);
        model.stats_uncertain = 1;
      end else begin
        pending_records.push_back(result);
        if (result.descriptors.size() > 0) begin
          fifo = walker_queue[result.walker];
          fifo.items.push_back(result);
        end
        outstanding++;
      end
      if (header_window_open) begin
        if (header_first_edge < 0)
          header_first_edge = k;
        header_last_edge = k;
        header_window_count++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Disposition port
  // --------------------------------------------------------------------------

  int late_record_reported = -1;

  task automatic monitor_record(longint k);
    header_result result;
    bit waiting;
    waiting = previous_disp_valid && !previous_disp_ready && !core_acting(k);
    if (core_quiet(k) && disp_valid)
      fail("disp_valid high inside the core reset window");
    if (disp_valid) begin
      if (waiting && disp_data != previous_disp_data)
        fail($sformatf("record changed while waiting: %h to %h", previous_disp_data, disp_data));
      if (pending_records.size() == 0) begin
        if (!core_acting(k))
          fail($sformatf("record %h with no header outstanding", disp_data));
      end else begin
        result = pending_records[0];
        if (disp_data != result.record)
          fail($sformatf("record of header %0d: got %h, expected %h", result.id, disp_data, result.record));
        if (k < result.transfer_edge + 9)
          fail($sformatf("record of header %0d offered early at latency %0d", result.id, k - result.transfer_edge));
        if (disp_ready) begin
          if (trace)
            $display("trace: edge %0d record %h", k, disp_data);
          void'(pending_records.pop_front());
          result.record_seen = disp_data;
          result.record_sent = 1;
          latency_records++;
          if (k - result.transfer_edge < latency_minimum)
            latency_minimum = int'(k - result.transfer_edge);
          if (k - result.transfer_edge > latency_maximum)
            latency_maximum = int'(k - result.transfer_edge);
          finish_check(result, k);
        end
      end
    end else begin
      if (waiting)
        fail("disp_valid fell before the record transferred");
      if (pending_records.size() > 0 && k >= pending_records[0].transfer_edge + 9 && !core_acting(k) &&
          pending_records[0].id != late_record_reported) begin
        fail($sformatf("record of header %0d not offered at latency %0d", pending_records[0].id,
                       k - pending_records[0].transfer_edge));
        late_record_reported = pending_records[0].id;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Replica lanes
  // --------------------------------------------------------------------------

  task automatic monitor_lanes(longint k);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [95:0] data;
      bit waiting;
      int walker;
      data = rep_data[96 * lane +: 96];
      waiting = previous_rep_valid[lane] && !previous_rep_ready[lane] && !core_acting(k);
      if (core_quiet(k) && rep_valid[lane])
        fail($sformatf("rep_valid[%0d] high inside the core reset window", lane));
      if (rep_valid[lane] && rep_ready[lane] && trace)
        $display("trace: edge %0d lane %0d descriptor %h", k, lane, data);
      if (rep_valid[lane]) begin
        if (waiting && data != previous_rep_data[96 * lane +: 96])
          fail($sformatf("lane %0d descriptor changed while waiting", lane));
        walker = int'(data[2:0]);
        if (walker >= WALKERS || lane_of(walker) != lane) begin
          fail($sformatf("descriptor %h of walker %0d on lane %0d", data, walker, lane));
        end else if (walker_queue[walker].items.size() == 0) begin
          if (!core_acting(k))
            fail($sformatf("descriptor %h on lane %0d with no walk outstanding on walker %0d", data, lane, walker));
        end else begin
          header_result result;
          logic [95:0] expected;
          walk_fifo fifo;
          fifo = walker_queue[walker];
          result = fifo.items[0];
          expected = result.descriptors[result.descriptors.size() - result.descriptors_left];
          if (data != expected)
            fail($sformatf("lane %0d walker %0d header %0d: got %h, expected %h", lane, walker, result.id, data,
                           expected));
          if (rep_ready[lane]) begin
            result.descriptors_left--;
            if (walker_first_edge[walker] < 0)
              walker_first_edge[walker] = k;
            walker_last_edge[walker] = k;
            walker_sent[walker]++;
            if (result.descriptors_left == 0) begin
              void'(fifo.items.pop_front());
              finish_check(result, k);
            end
          end
        end
      end else if (waiting) begin
        fail($sformatf("rep_valid[%0d] fell before the descriptor transferred", lane));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI slave
  // --------------------------------------------------------------------------

  task automatic monitor_axi(longint k);
    bit b_waiting;
    bit r_waiting;
    b_waiting = previous_bvalid && !previous_bready && !axi_acting(k);
    r_waiting = previous_rvalid && !previous_rready && !axi_acting(k);

    if (axi_quiet(k) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI ready or valid high inside the AXI reset window (a=%0d b=%0d)", axi_reset_start,
                     axi_reset_end));
    if (core_axi_quiet(k) && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high inside the core reset window (r=%0d q=%0d)", core_reset_start,
                     core_reset_end));

    if (b_waiting && (!s_axi_bvalid || s_axi_bresp != previous_bresp))
      fail("write response changed or withdrawn before it transferred");
    if (r_waiting && (!s_axi_rvalid || s_axi_rdata != previous_rdata || s_axi_rresp != previous_rresp))
      fail("read response changed or withdrawn before it transferred");

    if (trace && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bvalid || s_axi_rvalid))
      $display("trace: edge %0d axi aw %b%b %h w %b%b %h b %b%b %b ar %b%b %h r %b%b %h %b", k, s_axi_awvalid,
               s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_bvalid, s_axi_bready,
               s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata,
               s_axi_rresp);
    // transactions around an AXI reset are dropped by both sides
    if (!axi_acting(k)) begin
      if (s_axi_awvalid && s_axi_awready)
        aw_count++;
      if (s_axi_wvalid && s_axi_wready)
        w_count++;
      if (s_axi_arvalid && s_axi_arready)
        ar_count++;
      if (s_axi_bvalid && s_axi_bready) begin
        if (b_count >= aw_count || b_count >= w_count)
          fail("write response with no write outstanding");
        b_count++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (r_count >= ar_count)
          fail("read response with no read outstanding");
        r_count++;
      end
    end

    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  endtask

  // ==========================================================================
  // AXI responses
  // ==========================================================================

  longint last_write_offered;
  longint last_write_data_edge;
  longint last_read_offered;

  // A transaction accepted at or before edge r whose response appears after edge r+4 was cut off. The core
  // domain may still act at edge r+1, so a response offered up to r+4 may be either.
  function automatic bit cut_by_core_reset(longint accepted, longint offered);
    foreach (core_reset_starts[i])
      if (accepted >= 0 && accepted <= core_reset_starts[i] && offered > core_reset_starts[i] + 4)
        return 1;
    return 0;
  endfunction

  longint fence_accept_edge;
  longint fence_answer_edge;

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [31:0] stage_shadow[4];
  bit          stage_known[4];

  initial
    for (int j = 0; j < 4; j++)
      stage_known[j] = 0;

  function automatic void stage_reset();
    for (int j = 0; j < 4; j++) begin
      stage_shadow[j] = '0;
      stage_known[j] = 1;
    end
  endfunction

  function automatic logic [31:0] commit_value(int table_id, int index);
    return {1'b0, 3'(table_id), 16'd0, 12'(index)};
  endfunction

  // ==========================================================================
  // Headers
  // ==========================================================================

  class header_fields;
    logic [19:0] bift_id;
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
    int          own_bit;
    bit          own_value;
    bit          mpls_layout;
    int          layout_bits;
  endclass

  typedef struct {
    logic [19:0] id;
    logic [3:0]  bsl;
    logic [7:0]  own_bit;
  } bift_entry_t;

  bift_entry_t bift_entries[3];
  logic [11:0] default_vrf_value;
  longint      handle_sequence;

  initial begin
    bift_entries[0] = '{20'h1A2B3, 4'd2, 8'd17};
    bift_entries[1] = '{20'h0BEEF, 4'd3, 8'd201};
    bift_entries[2] = '{20'h00777, 4'd1, 8'd63};
    default_vrf_value = 12'h2A5;
    handle_sequence = 1;
  end

  function automatic logic [767:0] build_header(header_fields f);
    logic [767:0] data;
    int payload;
    for (int i = 0; i < 24; i++)
      data[32 * i +: 32] = random32();
    data[767:748] = f.bift_id;
    data[743:736] = f.ttl;
    data[735:732] = f.nibble;
    data[731:728] = f.version;
    data[727:724] = f.bsl;
    data[723:704] = f.entropy;
    data[693:688] = f.proto;
    data[687:672] = f.bfir_id;
    payload = 672 - f.layout_bits;
    if (f.own_bit >= 0 && f.own_bit < f.layout_bits)
      data[payload + f.own_bit] = f.own_value;
    if (f.mpls_layout) begin
      data[payload - 1 -: 20] = f.label;
      data[payload - 129 -: 32] = f.source;
      data[payload - 161 -: 32] = f.group;
    end else begin
      data[payload - 97 -: 32] = f.source;
      data[payload - 129 -: 32] = f.group;
    end
    return data;
  endfunction

  function automatic logic [63:0] next_meta();
    logic [63:0] meta;
    meta[63:24] = 40'(handle_sequence * 40'h9E37_79B9 + handle_sequence);
    meta[23:16] = 8'(random32());
    meta[15:0] = 16'(random_range(64, 9600));
    handle_sequence++;
    return meta;
  endfunction

  function automatic logic [19:0] entropy_for(int walker);
    int low;
    int high;
    logic [19:0] entropy;
    low = (walker * 1048576 + WALKERS - 1) / WALKERS;
    high = ((walker + 1) * 1048576 + WALKERS - 1) / WALKERS - 1;
    entropy = 20'(random_range(low, high));
    if (walker_of(entropy) != walker)
      fail("entropy helper broken");
    return entropy;
  endfunction

  // a header that passes every check, for an MPLS or IPv4 flow
  function automatic header_fields good_fields(bit mpls, logic [15:0] bfir_id, logic [19:0] label,
                                               logic [31:0] source, logic [31:0] group, int walker);
    header_fields f;
    int entry;
    f = new();
    entry = random_range(0, 2);
    f.bift_id = bift_entries[entry].id;
    f.ttl = 8'(random_range(1, 255));
    f.nibble = 4'b0101;
    f.version = 4'd0;
    f.bsl = bift_entries[entry].bsl;
    f.layout_bits = 64 << (f.bsl - 1);
    f.entropy = walker < 0 ? 20'(random32()) : entropy_for(walker);
    f.proto = mpls ? 6'd2 : 6'd4;
    f.mpls_layout = mpls;
    f.bfir_id = bfir_id;
    f.label = label;
    f.source = source;
    f.group = group;
    f.own_bit = bift_entries[entry].own_bit;
    f.own_value = 1;
    return f;
  endfunction

  // ==========================================================================
  // Keys for chosen table rows
  // ==========================================================================

  // The H3 hash is linear in the key bits, so the low key bits that move a hash by a given value come from
  // Gaussian elimination over their rows.
  function automatic logic [31:0] solve_hash(int unsigned table_id, int unsigned way, int bits, int width,
                                             logic [31:0] change);
    logic [31:0] basis_row[32];
    logic [31:0] basis_bits[32];
    bit          basis_used[32];
    logic [31:0] mask;
    logic [31:0] chosen;
    mask = (32'd1 << width) - 1;
    for (int pivot = 0; pivot < 32; pivot++)
      basis_used[pivot] = 0;
    for (int i = 0; i < bits; i++) begin
      logic [31:0] row;
      logic [31:0] used;
      row = h3_row(table_id, way, i) & mask;
      used = 32'd1 << i;
      for (int pivot = width - 1; pivot >= 0 && row != 0; pivot--)
        if (row[pivot]) begin
          if (basis_used[pivot]) begin
            row ^= basis_row[pivot];
            used ^= basis_bits[pivot];
          end else begin
            basis_used[pivot] = 1;
            basis_row[pivot] = row;
            basis_bits[pivot] = used;
            row = 0;
          end
        end
    end
    change &= mask;
    chosen = 0;
    for (int pivot = width - 1; pivot >= 0; pivot--)
      if (change[pivot]) begin
        if (!basis_used[pivot]) begin
          fail($sformatf("no key bits reach hash %h of table %0d way %0d", change, table_id, way));
          return 0;
        end
        change ^= basis_row[pivot];
        chosen ^= basis_bits[pivot];
      end
    return chosen;
  endfunction

  // a label that puts the key in a chosen row of a context way
  function automatic logic [19:0] label_for_row(int way, logic [15:0] bfir_id, int row);
    logic [19:0] label;
    label = 20'(solve_hash(TABLE_CONTEXT, way, 20, CONTEXT_BITS,
                           32'(context_hash(way, {bfir_id, 20'd0})) ^ 32'(row)));
    if (context_index(way, bfir_id, label) != way * 512 + row)
      fail("context row helper broken");
    return label;
  endfunction

  // a group that puts the key in a chosen row of a route way
  function automatic logic [31:0] group_for_row(int way, logic [11:0] vrf, logic [31:0] source, int row);
    logic [31:0] group;
    group = solve_hash(TABLE_ROUTE, way, 32, ROUTE_BITS, 32'(route_hash(way, {vrf, source, 32'd0})) ^ 32'(row));
    if (route_index(way, vrf, source, group) != way * 1024 + row)
      fail("route row helper broken");
    return group;
  endfunction

  // ==========================================================================
  // Flows
  // ==========================================================================

  class flow;
    bit          mpls;
    logic [15:0] bfir_id;
    logic [19:0] label;
    logic [11:0] vrf;
    logic [31:0] source;
    logic [31:0] group;
    int          context_entry;
    int          route;
  endclass

  function automatic flow ipv4_flow();
    flow f;
    f = new();
    f.mpls = 0;
    f.bfir_id = 16'(random32());
    f.label = 20'(random32());
    f.vrf = default_vrf_value;
    f.source = random32();
    f.group = random32();
    f.context_entry = -1;
    f.route = -1;
    return f;
  endfunction

  function automatic flow copy_flow(flow original);
    flow f;
    f = new();
    f.mpls = original.mpls;
    f.bfir_id = original.bfir_id;
    f.label = original.label;
    f.vrf = original.vrf;
    f.source = random32();
    f.group = random32();
    f.context_entry = original.context_entry;
    f.route = -1;
    return f;
  endfunction

  function automatic void send_flow(flow f, int walker);
    send_header(build_header(good_fields(f.mpls, f.bfir_id, f.label, f.source, f.group, walker)), next_meta());
  endfunction

  // one field broken at random, or none
  function automatic void send_mutated(flow f);
    header_fields h;
    h = good_fields(f.mpls, f.bfir_id, f.label, f.source, f.group, -1);
    case (random_range(0, 15))
      0: h.nibble = 4'(random32());
      1: h.version = 4'(random_range(1, 15));
      2: h.bsl = 4'(random32());
      3: h.ttl = 8'd0;
      4: h.bift_id = 20'(random32());
      5: h.own_value = 0;
      6: h.proto = 6'(random32());
      7: h.label = 20'(random32());
      8: h.group = random32();
      9: begin
        h.ttl = 8'd0;
        h.proto = 6'd9;
      end
      default: ;
    endcase
    send_header(build_header(h), next_meta());
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  int counter_read_latency_max;

  initial counter_read_latency_max = 0;

  // Tasks live in a class because Verilator would otherwise inline every call.
  class bench_runner;

    localparam int AXI_TIMEOUT = 10000;

    // -----------------------------------------------------------------------
    // AXI master
    // -----------------------------------------------------------------------

    task automatic axi_write(input logic [17:0] address, input logic [31:0] data, output logic [1:0] response,
                             output bit dropped, output longint accepted, output longint answered,
                             input logic [3:0] strobe = 4'hF);
      int epoch;
      bit address_done;
      bit data_done;
      longint offered;
      longint start;
      epoch = axi_epoch;
      start = edge_count;
      dropped = 0;
      address_done = 0;
      data_done = 0;
      response = 2'bxx;
      accepted = -1;
      answered = -1;
      drive_awvalid = 1;
      drive_awaddr = address;
      drive_wvalid = 1;
      drive_wdata = data;
      drive_wstrb = strobe;
      while (!(address_done && data_done)) begin
        @(posedge axi_clk);
        if (axi_epoch != epoch || edge_count - start > AXI_TIMEOUT) begin
          if (axi_epoch == epoch)
            fail($sformatf("write to %h not accepted after %0d cycles", address, AXI_TIMEOUT));
          drive_awvalid = 0;
          drive_wvalid = 0;
          dropped = 1;
          return;
        end
        if (!address_done && s_axi_awvalid && s_axi_awready) begin
          address_done = 1;
          accepted = edge_count;
        end
        if (!data_done && s_axi_wvalid && s_axi_wready) begin
          data_done = 1;
          last_write_data_edge = edge_count;
        end
        if (address_done)
          drive_awvalid = 0;
        if (data_done)
          drive_wvalid = 0;
      end
      offered = -1;
      forever begin
        @(posedge axi_clk);
        if (axi_epoch != epoch || edge_count - start > AXI_TIMEOUT) begin
          if (axi_epoch == epoch)
            fail($sformatf("write to %h not answered after %0d cycles", address, AXI_TIMEOUT));
          dropped = 1;
          return;
        end
        if (s_axi_bvalid && offered < 0)
          offered = edge_count;
        if (s_axi_bvalid && s_axi_bready) begin
          response = s_axi_bresp;
          answered = edge_count;
          break;
        end
      end
      last_write_offered = offered;
      if (cut_by_core_reset(accepted, offered) && response != RESP_SLVERR)
        fail($sformatf("write to %h cut off by a core reset answered %b, expected SLVERR", address, response));
    endtask

    task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit dropped, output longint accepted, output longint answered);
      int epoch;
      longint offered;
      longint start;
      epoch = axi_epoch;
      start = edge_count;
      dropped = 0;
      response = 2'bxx;
      data = 'x;
      accepted = -1;
      answered = -1;
      drive_arvalid = 1;
      drive_araddr = address;
      forever begin
        @(posedge axi_clk);
        if (axi_epoch != epoch || edge_count - start > AXI_TIMEOUT) begin
          if (axi_epoch == epoch)
            fail($sformatf("read of %h not accepted after %0d cycles", address, AXI_TIMEOUT));
          drive_arvalid = 0;
          dropped = 1;
          return;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          accepted = edge_count;
          drive_arvalid = 0;
          break;
        end
      end
      offered = -1;
      forever begin
        @(posedge axi_clk);
        if (axi_epoch != epoch || edge_count - start > AXI_TIMEOUT) begin
          if (axi_epoch == epoch)
            fail($sformatf("read of %h not answered after %0d cycles", address, AXI_TIMEOUT));
          dropped = 1;
          return;
        end
        if (s_axi_rvalid && offered < 0)
          offered = edge_count;
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          answered = edge_count;
          break;
        end
      end
      last_read_offered = offered;
      if (cut_by_core_reset(accepted, offered) && response != RESP_SLVERR)
        fail($sformatf("read of %h cut off by a core reset answered %b, expected SLVERR", address, response));
    endtask

    // -----------------------------------------------------------------------
    // AXI channels one at a time
    // -----------------------------------------------------------------------

    // responses seen by collect_responses
    longint      b_edges[$];
    logic [1:0]  b_codes[$];
    longint      r_edges[$];
    logic [31:0] r_values[$];
    logic [1:0]  r_codes[$];

    // Each task drives one channel until its handshake, so address and data of a write can be offered apart
    // and several transactions can wait in the slave together. The valid falls inside the loop, as in
    // axi_write: lowered after the loop, Verilator 5.046 never drove it high.
    task automatic send_write_address(logic [17:0] address, output longint handshake);
      longint start;
      start = edge_count;
      handshake = -1;
      drive_awvalid = 1;
      drive_awaddr = address;
      forever begin
        @(posedge axi_clk);
        if (s_axi_awvalid && s_axi_awready) begin
          handshake = edge_count;
          drive_awvalid = 0;
          break;
        end
        if (edge_count - start > AXI_TIMEOUT) begin
          fail($sformatf("write address %h not accepted", address));
          drive_awvalid = 0;
          break;
        end
      end
    endtask

    task automatic send_write_data(logic [31:0] data, output longint handshake);
      longint start;
      start = edge_count;
      handshake = -1;
      drive_wvalid = 1;
      drive_wdata = data;
      drive_wstrb = 4'hF;
      forever begin
        @(posedge axi_clk);
        if (s_axi_wvalid && s_axi_wready) begin
          handshake = edge_count;
          drive_wvalid = 0;
          break;
        end
        if (edge_count - start > AXI_TIMEOUT) begin
          fail($sformatf("write data %h not accepted", data));
          drive_wvalid = 0;
          break;
        end
      end
      last_write_data_edge = handshake;
    endtask

    task automatic send_read_address(logic [17:0] address, output longint handshake);
      longint start;
      start = edge_count;
      handshake = -1;
      drive_arvalid = 1;
      drive_araddr = address;
      forever begin
        @(posedge axi_clk);
        if (s_axi_arvalid && s_axi_arready) begin
          handshake = edge_count;
          drive_arvalid = 0;
          break;
        end
        if (edge_count - start > AXI_TIMEOUT) begin
          fail($sformatf("read address %h not accepted", address));
          drive_arvalid = 0;
          break;
        end
      end
    endtask

    // responses in the order they transfer
    task automatic collect_responses(int writes, int reads);
      longint start;
      start = edge_count;
      b_edges.delete();
      b_codes.delete();
      r_edges.delete();
      r_values.delete();
      r_codes.delete();
      while (b_edges.size() < writes || r_edges.size() < reads) begin
        @(posedge axi_clk);
        if (s_axi_bvalid && s_axi_bready) begin
          b_edges.push_back(edge_count);
          b_codes.push_back(s_axi_bresp);
        end
        if (s_axi_rvalid && s_axi_rready) begin
          r_edges.push_back(edge_count);
          r_values.push_back(s_axi_rdata);
          r_codes.push_back(s_axi_rresp);
        end
        if (edge_count - start > AXI_TIMEOUT) begin
          fail($sformatf("%0d of %0d write and %0d of %0d read responses", b_edges.size(), writes,
                         r_edges.size(), reads));
          return;
        end
      end
    endtask

    // -----------------------------------------------------------------------
    // Register access
    // -----------------------------------------------------------------------

    task automatic write_expect(logic [17:0] address, logic [31:0] data, logic [1:0] expected,
                                logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      axi_write(address, data, response, dropped, accepted, answered, strobe);
      if (dropped)
        fail($sformatf("write to %h dropped", address));
      else if (response != expected)
        fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    endtask

    task automatic write_register(logic [17:0] address, logic [31:0] data);
      write_expect(address, data, RESP_OKAY);
    endtask

    task automatic read_register(logic [17:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      axi_read(address, data, response, dropped, accepted, answered);
      if (dropped)
        fail($sformatf("read of %h dropped", address));
      else if (response != RESP_OKAY)
        fail($sformatf("read of %h answered %b, expected OKAY", address, response));
    endtask

    task automatic read_expect(logic [17:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                               logic [1:0] expected_response = RESP_OKAY);
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      axi_read(address, data, response, dropped, accepted, answered);
      if (dropped)
        fail($sformatf("read of %h dropped", address));
      else if (response != expected_response)
        fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
      else if (expected_response == RESP_OKAY && (data & mask) != (expected & mask))
        fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    task automatic read_status(output logic [31:0] status, output longint accepted, output longint answered);
      logic [1:0] response;
      bit dropped;
      axi_read(ADDR_STATUS, status, response, dropped, accepted, answered);
      if (dropped || response != RESP_OKAY) begin
        fail("STATUS read failed");
        return;
      end
      if (status[2] && last_idle_edge < accepted - 8)
        fail("STATUS.IDLE is 1 while headers were outstanding throughout the read");
      if (!status[2] && last_busy_edge < accepted - 8)
        fail("STATUS.IDLE is 0 while no header was outstanding around the read");
      if (fence_accept_edge >= 0) begin
        bit older_unfinished;
        longint latest_finish;
        older_unfinished = 0;
        latest_finish = -1;
        foreach (headers[i]) begin
          if (headers[i].transfer_edge <= fence_accept_edge &&
              (headers[i].finish_edge < 0 || headers[i].finish_edge >= answered))
            older_unfinished = 1;
          if (headers[i].transfer_edge <= fence_answer_edge &&
              (headers[i].finish_edge < 0 || headers[i].finish_edge > latest_finish))
            latest_finish = headers[i].finish_edge < 0 ? answered : headers[i].finish_edge;
        end
        if (!status[1] && older_unfinished)
          fail("STATUS.FENCE_BUSY is 0 while a header older than the fence is not finished");
        if (status[1] && latest_finish < accepted - 8)
          fail("STATUS.FENCE_BUSY is 1 with every header up to the fence response finished");
      end
    endtask

    // -----------------------------------------------------------------------
    // Table writes
    // -----------------------------------------------------------------------

    task automatic stage_word(logic [127:0] word, int words);
      for (int j = 0; j < words; j++)
        if (!stage_known[j] || stage_shadow[j] != word[32 * j +: 32]) begin
          write_register(ADDR_STAGE + 18'(4 * j), word[32 * j +: 32]);
          stage_shadow[j] = word[32 * j +: 32];
          stage_known[j] = 1;
        end
    endtask

    task automatic commit_entry(int table_id, int index, logic [127:0] word);
      stage_word(word, table_id == TABLE_ROUTE ? 4 : 2);
      write_register(ADDR_COMMIT, commit_value(table_id, index));
      model.commit(table_id, index, {stage_shadow[3], stage_shadow[2], stage_shadow[1], stage_shadow[0]});
    endtask

    // place a context_entry in the first free way from the given one
    task automatic add_context(logic [15:0] bfir_id, logic [19:0] label, logic [11:0] vrf, int way, output int index);
      index = -1;
      for (int w = way; w < 4 && index < 0; w++) begin
        int candidate;
        candidate = context_index(w, bfir_id, label);
        if (model.context_table[candidate][48] !== 1'b1)
          index = candidate;
      end
      if (index < 0) begin
        fail("no free context slot");
        return;
      end
      commit_entry(TABLE_CONTEXT, index, 128'(context_word(1, bfir_id, label, vrf)));
    endtask

    task automatic add_route(logic [11:0] vrf, logic [31:0] source, logic [31:0] group, int count, int head,
                             int way, output int index);
      index = -1;
      for (int w = way; w < 4 && index < 0; w++) begin
        int candidate;
        candidate = route_index(w, vrf, source, group);
        if (model.route_table[candidate][99] !== 1'b1)
          index = candidate;
      end
      if (index < 0) begin
        fail("no free route slot");
        return;
      end
      commit_entry(TABLE_ROUTE, index, route_word(1, vrf, source, group, 12'(count), 11'(head)));
    endtask

    // a chain of nodes first, first+1, ... with the last flag on the final node
    task automatic add_chain(int first, int length, int bfr_base);
      for (int i = 0; i < length; i++)
        commit_entry(TABLE_LIST, first + i,
                     128'(list_word(11'(i == length - 1 ? first : first + i + 1), i == length - 1,
                                    16'(bfr_base + i), 11'(random32()))));
    endtask

    task automatic new_context_flow(logic [11:0] vrf, int way, output flow f);
      f = new();
      f.mpls = 1;
      f.bfir_id = 16'(random32());
      f.label = 20'(random32());
      f.vrf = vrf;
      f.source = random32();
      f.group = random32();
      f.route = -1;
      add_context(f.bfir_id, f.label, vrf, way, f.context_entry);
    endtask

    // -----------------------------------------------------------------------
    // Bring-up
    // -----------------------------------------------------------------------

    task automatic wait_edges(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_idle(int limit);
      longint start;
      start = edge_count;
      while (headers_waiting() > 0 || outstanding > 0) begin
        @(posedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("not idle after %0d cycles: %0d waiting, %0d outstanding", limit, headers_waiting(),
                         outstanding));
          return;
        end
      end
      wait_edges(4);
    endtask

    task automatic drive_core_reset(bit value);
      drive_core_rst_n = value;
    endtask

    task automatic drive_axi_reset(bit value);
      drive_axi_rst_n = value;
    endtask

    task automatic reset_both();
      @(posedge axi_clk);
      drive_core_reset(0);
      drive_axi_reset(0);
      wait_edges(8);
      @(posedge axi_clk);
      drive_core_reset(1);
      drive_axi_reset(1);
      stage_reset();
      wait_edges(2);
    endtask

    task automatic set_enable(bit value);
      if (value)
        enable_known_zero = 0;
      write_register(ADDR_CTRL, 32'(value));
      if (!value)
        enable_known_zero = 1;
      model.enable = value;
    endtask

    task automatic write_bift(int k, bit valid, logic [19:0] id, logic [3:0] bsl, logic [7:0] own_bit);
      write_register(ADDR_BIFT_ID + 18'(8 * k), {valid, 11'd0, id});
      model.bift_id[k] = {valid, 11'd0, id};
      write_register(ADDR_BIFT_CFG + 18'(8 * k), {20'd0, bsl, own_bit});
      model.bift_cfg[k] = {20'd0, bsl, own_bit};
    endtask

    task automatic configure();
      for (int k = 0; k < 3; k++)
        write_bift(k, 1, bift_entries[k].id, bift_entries[k].bsl, bift_entries[k].own_bit);
      write_bift(3, 0, 20'h66666, 4'd1, 8'd3);
      write_register(ADDR_DEFAULT_VRF, 32'(default_vrf_value));
      model.default_vrf = default_vrf_value;
    endtask

    // issue a table clear and wait for CLEAR_BUSY to fall
    task automatic table_clear();
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      logic [31:0] status;
      longint status_accepted;
      longint status_answered;
      longint last_busy_read;
      longint drained;
      int polls;
      axi_write(ADDR_COMMAND, 32'h1, response, dropped, accepted, answered);
      if (dropped || response != RESP_OKAY) begin
        fail("COMMAND.CLEAR not accepted");
        return;
      end
      model.clear_tables();
      last_busy_read = -1;
      polls = 0;
      do begin
        read_status(status, status_accepted, status_answered);
        if (status[0])
          last_busy_read = status_accepted;
        else if (polls == 0 && status_accepted < answered + 100)
          fail("STATUS.CLEAR_BUSY not set after the COMMAND.CLEAR response");
        polls++;
        if (polls > 2000) begin
          fail("CLEAR_BUSY never fell");
          return;
        end
        if (status[0])
          wait_edges(40);
      end while (status[0]);
      foreach (headers[i])
        if (headers[i].transfer_edge <= answered && !headers[i].discarded &&
            (headers[i].finish_edge < 0 || headers[i].finish_edge > status_answered))
          fail($sformatf("CLEAR_BUSY fell before header %0d, accepted ahead of the clear, was finished",
                         headers[i].id));

      drained = answered;
      foreach (headers[i])
        if (headers[i].transfer_edge <= answered && headers[i].finish_edge > drained)
          drained = headers[i].finish_edge;
      if (last_busy_read > drained + 2100 + 8)
        fail($sformatf("table clear took more than 2,100 cycles after the drain (%0d)", last_busy_read - drained));
      foreach (headers[i])
        if (headers[i].transfer_edge > answered + 2 && headers[i].transfer_edge <= last_busy_read)
          fail($sformatf("header %0d accepted during a table clear", headers[i].id));
    endtask

    task automatic bring_up();
      logic [31:0] value;
      reset_both();
      read_expect(ADDR_ID, ID_VALUE);
      table_clear();
      configure();
    endtask

    // -----------------------------------------------------------------------
    // Counters and statistics
    // -----------------------------------------------------------------------

    // a snapshot is the counter after some prefix of its headers
    task automatic check_counter(int context_entry, bit exact);
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0] response;
      bit dropped;
      longint accepted;
      longint answered;
      logic [63:0] snapshot;
      int packets;
      int lower;
      int upper;
      axi_read(ADDR_COUNTER + 18'(8 * context_entry), low, response, dropped, accepted, answered);
      if (dropped || response != RESP_OKAY) begin
        fail($sformatf("COUNTER_LO[%0d] read failed", context_entry));
        return;
      end
      if (answered - accepted > counter_read_latency_max)
        counter_read_latency_max = int'(answered - accepted);
      if (answered - accepted > 64)
        fail($sformatf("COUNTER_LO[%0d] read took %0d cycles", context_entry, answered - accepted));
      read_register(ADDR_COUNTER + 18'(8 * context_entry + 4), high);
      snapshot = {high[31:6], high[5:0], low};
      if (model.counter_uncertain[context_entry])
        return;
      if (exact) begin
        if (snapshot != model.counter_table[context_entry])
          fail($sformatf("counter %0d: got %h, expected %h", context_entry, snapshot,
                         model.counter_table[context_entry]));
        return;
      end

      // bounds from finished and transferred headers
      lower = 0;
      upper = 0;
      foreach (headers[i])
        if (headers[i].context_entry == context_entry && !headers[i].discarded) begin
          if (headers[i].finish_edge >= 0 && headers[i].finish_edge < accepted)
            lower++;
          if (headers[i].transfer_edge < answered)
            upper++;
        end
      packets = int'(snapshot[63:38]);
      if (packets == 0) begin
        if (snapshot[37:0] != 0 || lower > 0)
          fail($sformatf("counter %0d snapshot %h with %0d headers finished", context_entry, snapshot, lower));
      end else if (!model.history.exists(context_entry) || packets > model.history[context_entry].words.size()) begin
        fail($sformatf("counter %0d snapshot %h counts more headers than sent", context_entry, snapshot));
      end else if (model.history[context_entry].words[packets - 1] != snapshot) begin
        fail($sformatf("counter %0d snapshot %h, expected %h after %0d headers", context_entry, snapshot,
                       model.history[context_entry].words[packets - 1], packets));
      end
      if (packets < lower || packets > upper)
        fail($sformatf("counter %0d counts %0d headers, expected %0d to %0d", context_entry, packets, lower, upper));
    endtask

    task automatic check_statistics();
      if (model.stats_uncertain)
        return;
      read_expect(ADDR_STAT_DROP, model.stat_drop);
      read_expect(ADDR_STAT_PUNT, model.stat_punt);
      read_expect(ADDR_STAT_REPLICATE, model.stat_replicate);
      read_expect(ADDR_STAT_LIST_ERROR, model.stat_list_error);
    endtask

    `include "bfer_tb_tests.svh"

  endclass

  bench_runner runner;

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    longint seed;
    model = new();
    for (int w = 0; w < WALKERS; w++)
      walker_queue[w] = new();
    trace = $test$plusargs("trace");
    fence_accept_edge = -1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "outcomes";
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) ^ {32'd0, test_name.len() * 32'h01000193};
    foreach (test_name[i])
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;
    watchdog_cycles = test_name == "list_limits" ? 200000 : 80000;
    $display("bench: test %s, period %0.3f ns", test_name, period_ns);

    runner = new();
    case (test_name)
      "outcomes":     runner.test_outcomes();
      "ready_random": runner.test_ready_random();
      "counters":     runner.test_counters();
      "long_lists":   runner.test_long_lists();
      "list_limits":  runner.test_list_limits();
      "core_reset":   runner.test_core_reset();
      "axi_reset":    runner.test_axi_reset();
      "table_writes": runner.test_table_writes();
      "lane_order":   runner.test_lane_order();
      "workload":     runner.test_workload();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    runner.wait_idle(20000);
    foreach (pending_records[i])
      fail($sformatf("record of header %0d never sent", pending_records[i].id));
    for (int w = 0; w < WALKERS; w++)
      if (walker_queue[w].items.size() > 0)
        fail($sformatf("walker %0d has %0d walks left", w, walker_queue[w].items.size()));
    $display("bench: %0d headers, %0d edges", headers.size(), edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    wait (edge_count > 0);
    while (edge_count < watchdog_cycles)
      @(posedge core_clk);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
    $finish;
  end

endmodule
