// ============================================================================
// bfer_xcheck_tb.sv : four-state check of the control outputs
// ============================================================================

`timescale 1ns / 1ps

module bfer_xcheck_tb;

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
  // Clocks and inputs
  // ==========================================================================

  int     edge_count;
  int     errors;
  int     checked_edges;
  bit     checking;
  bit     random_ready;
  int     random_state;

  initial begin
    core_clk = 0;
    axi_clk = 0;
    #1;
    forever begin
      core_clk = 1;
      axi_clk = ~axi_clk;
      #0.357;
      core_clk = 0;
      #0.357;
    end
  end

  initial begin
    edge_count = 0;
    errors = 0;
    checked_edges = 0;
    checking = 0;
    random_ready = 0;
    random_state = 32'h1234_5679;
    core_rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    hdr_valid = 0;
    hdr_data = '0;
    hdr_meta = '0;
    disp_ready = 1;
    rep_ready = 4'hF;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_bready = 1;
    s_axi_rready = 1;
  end

  always @(negedge core_clk)
    if (random_ready) begin
      rep_ready = 4'(next_random());
      disp_ready = next_random() % 4 != 0;
    end else begin
      rep_ready = 4'hF;
      disp_ready = 1;
    end

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic void complain(string message);
    errors++;
    $error("%s", message);
  endfunction

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (edge_count > 200000) begin
      complain("watchdog expired");
      $finish;
    end
    if (checking) begin
      checked_edges <= checked_edges + 1;
      if ($isunknown({hdr_ready, disp_valid, rep_valid})) begin
        errors++;
        complain($sformatf("edge %0d: unknown core control output hdr_ready %b disp_valid %b rep_valid %b",
                           edge_count, hdr_ready, disp_valid, rep_valid));
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        errors++;
        complain($sformatf("edge %0d: unknown AXI control output aw %b w %b ar %b b %b r %b", edge_count,
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // ==========================================================================
  // AXI access
  // ==========================================================================

  task automatic axi_write(logic [17:0] address, logic [31:0] data);
    int waited;
    @(negedge core_clk);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        @(negedge core_clk);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (++waited > 2000) begin
        complain($sformatf("write to %h not accepted", address));
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > 5000) begin
        complain($sformatf("write to %h not answered", address));
        return;
      end
    end while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [17:0] address, output logic [31:0] data);
    int waited;
    @(negedge core_clk);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > 2000) begin
        complain($sformatf("read of %h not accepted", address));
        return;
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge core_clk);
    s_axi_arvalid = 0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > 5000) begin
        complain($sformatf("read of %h not answered", address));
        return;
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
  endtask

  task automatic commit(int table_id, int index, logic [127:0] word);
    for (int j = 0; j < 4; j++)
      axi_write(18'h00100 + 18'(4 * j), word[32 * j +: 32]);
    axi_write(18'h00110, {1'b0, 3'(table_id), 16'd0, 12'(index)});
  endtask

  // ==========================================================================
  // Headers
  // ==========================================================================

  // a proto 4 header with BSL 1, own bit 0 set and the given group
  function automatic logic [767:0] header(logic [31:0] group, logic [19:0] entropy, logic [7:0] ttl);
    logic [767:0] data;
    for (int i = 0; i < 24; i++)
      data[32 * i +: 32] = next_random();
    data[767:748] = 20'h00777;
    data[743:736] = ttl;
    data[735:728] = 8'h50;
    data[727:724] = 4'd1;
    data[723:704] = entropy;
    data[693:688] = 6'd4;
    data[608] = 1'b1;
    data[608 - 97 -: 32] = 32'h0A00_0001;
    data[608 - 129 -: 32] = group;
    return data;
  endfunction

  task automatic send(logic [767:0] data);
    int waited;
    @(negedge core_clk);
    hdr_valid = 1;
    hdr_data = data;
    hdr_meta = {40'(next_random()), 8'd0, 16'd100};
    waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > 5000) begin
        complain("header not accepted");
        break;
      end
    end while (hdr_ready !== 1'b1);
    @(negedge core_clk);
    hdr_valid = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int polls;
    int route;

    // outputs are judged from the fourth edge with both resets low
    repeat (4) @(posedge axi_clk);
    checking = 1;
    repeat (4) @(posedge axi_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;

    axi_read(18'h00000, value);
    $display("xcheck: ID %h at edge %0d", value, edge_count);
    axi_write(18'h0000C, 32'h1);
    polls = 0;
    do begin
      repeat (50) @(posedge core_clk);
      axi_read(18'h00008, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 100);
    $display("xcheck: STATUS %h at edge %0d", value, edge_count);

    // one route of three nodes for group 1 on the default VRF
    axi_write(18'h00020 + 18'(8 * 2), 32'h8000_0777);
    axi_write(18'h00024 + 18'(8 * 2), 32'h0000_0100);
    axi_write(18'h00010, 32'h0000_0123);
    for (int node = 0; node < 3; node++)
      commit(3, node, 128'({11'(node + 1), node == 2, 16'(node), 11'(node)}));
    route = 0;
    begin
      logic [75:0] key;
      logic [31:0] sum;
      key = {12'h123, 32'h0A00_0001, 32'h0000_0001};
      sum = '0;
      for (int i = 0; i < 76; i++)
        if (key[i])
          sum ^= row(2, 0, i);
      route = int'(sum[9:0]);
    end
    commit(2, route, {28'd0, 1'b1, 12'h123, 32'h0A00_0001, 32'h0000_0001, 12'd3, 11'd0});
    axi_write(18'h00004, 32'h1);

    // replicate, punt and drop, with ready inputs that toggle
    random_ready = 1;
    for (int i = 0; i < 40; i++) begin
      send(header(i % 3 == 0 ? 32'h0000_0002 : 32'h0000_0001, 20'(next_random()), i % 7 == 0 ? 8'd0 : 8'd9));
    end
    random_ready = 0;
    axi_read(18'h10000, value);
    axi_read(18'h00040, value);
    repeat (300) @(posedge core_clk);

    // a core reset and an AXI reset in turn
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (20) @(posedge core_clk);
    @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 0;
    repeat (4) @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 1;
    axi_read(18'h00000, value);
    repeat (20) @(posedge core_clk);

    $display("xcheck: %0d edges checked, %0d errors", checked_edges, errors);
    if (errors == 0 && checked_edges > 1000)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  function automatic logic [31:0] row(int table_id, int way, int bit_index);
    logic [31:0] x;
    x = 32'(table_id * 65536 + way * 256 + bit_index + 1);
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

endmodule
