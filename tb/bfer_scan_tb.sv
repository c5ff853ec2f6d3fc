// ============================================================================
// bfer_scan_tb.sv : shift check of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module bfer_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam real AXI_OFFSET_NS = 3.0;

  function automatic int longest();
    int length = 0;
    for (int c = 0; c < SCAN_CHAINS; c++)
      if (SCAN_LENGTH[c] > length)
        length = SCAN_LENGTH[c];
    return length;
  endfunction

  // Each chain checks at least PATTERN bits at its output.
  localparam int MAX_LENGTH = longest();
  localparam int PATTERN    = MAX_LENGTH + 64;
  localparam int CYCLES     = MAX_LENGTH + PATTERN;
  localparam int MIN_MATCH  = 64;

  // Ports of the block
  logic                   core_clk = 1'b1;
  logic                   axi_clk  = 1'b1;
  logic                   scan_en  = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in  = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  wire         disp_valid, hdr_ready;
  wire         s_axi_arready, s_axi_awready, s_axi_bvalid, s_axi_rvalid, s_axi_wready;
  wire [63:0]  disp_data;
  wire [383:0] rep_data;
  wire [3:0]   rep_valid;
  wire [1:0]   s_axi_bresp, s_axi_rresp;
  wire [31:0]  s_axi_rdata;

  bfer u_bfer (
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .disp_ready    (1'b0),
    .disp_valid    (disp_valid),
    .hdr_ready     (hdr_ready),
    .hdr_valid     (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_arvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awvalid (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wvalid  (1'b0),
    .scan_en       (scan_en),
    .disp_data     (disp_data),
    .hdr_data      (768'b0),
    .hdr_meta      (64'b0),
    .rep_data      (rep_data),
    .rep_ready     (4'b0),
    .rep_valid     (rep_valid),
    .s_axi_araddr  (18'b0),
    .s_axi_awaddr  (18'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at shift speed
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(AXI_OFFSET_NS);
    forever #(PERIOD_NS / 2) axi_clk = ~axi_clk;
  end

  // Patterns sent and seen
  bit   [31:0] state [SCAN_CHAINS];
  bit          sent  [SCAN_CHAINS][CYCLES];
  logic        seen  [SCAN_CHAINS][CYCLES];

  function automatic bit next_bit(int c);
    state[c] ^= state[c] << 13;
    state[c] ^= state[c] >> 17;
    state[c] ^= state[c] << 5;
    return state[c][0];
  endfunction

  // Each chain takes a bit at every falling edge of its clock and shows
  // at scan_out what it held after the rising edge before.
  task automatic shift(bit on_axi);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (on_axi)
        @(negedge axi_clk);
      else
        @(negedge core_clk);
      for (int c = 0; c < SCAN_CHAINS; c++)
        if (SCAN_ON_AXI[c] == on_axi) begin
          seen[c][cycle] = scan_out[c];
          sent[c][cycle] = next_bit(c);
          scan_in[c]     = sent[c][cycle];
        end
    end
  endtask

  // Chain length seen
  function automatic int delay_seen(int c);
    for (int delay = 1; delay <= CYCLES - MIN_MATCH; delay++) begin
      bit match = 1'b1;
      bit flip  = seen[c][delay] ^ sent[c][0];
      for (int cycle = delay; cycle < CYCLES && match; cycle++)
        if ($isunknown(seen[c][cycle]) || (seen[c][cycle] ^ flip) != sent[c][cycle - delay])
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic string polarity(logic inverted);
    return inverted === 1'b1 ? "inverted" : inverted === 1'b0 ? "true" : "unknown";
  endfunction

  // Verdict of one chain
  function automatic bit check_chain(int c);
    int    length   = SCAN_LENGTH[c];
    bit    inverts  = (length + SCAN_INVERTERS[c]) % 2;
    int    unknown  = 0;
    int    wrong    = 0;
    int    delay    = delay_seen(c);
    logic  first    = seen[c][length] ^ sent[c][0];
    bit    ok;
    string measured = delay < 0 ? "none" : $sformatf("%0d", delay);

    for (int cycle = length; cycle < CYCLES; cycle++)
      if ($isunknown(seen[c][cycle]))
        unknown++;
      else if ((seen[c][cycle] ^ inverts) != sent[c][cycle - length])
        wrong++;

    ok = wrong == 0 && unknown == 0 && delay == length && SCAN_UNTRACED[c] == 0;
    $display("chain %2d %s: length %0d, seen %s; %0d stages and %0d link inverters give %s, first bit out %s; %0d bits, %0d wrong, %0d X, %0d links untraced: %s",
             c, SCAN_ON_AXI[c] ? "axi_clk " : "core_clk", length, measured, length, SCAN_INVERTERS[c],
             polarity(inverts), polarity(first), CYCLES - length, wrong, unknown, SCAN_UNTRACED[c],
             ok ? "pass" : "FAIL");
    return ok;
  endfunction

  initial begin
    int seed;
    bit pass;

    pass = $bits(u_bfer.scan_out) == SCAN_CHAINS;
    if (!pass)
      $display("scan shift: the block has %0d scan outputs, the chain file %0d chains",
               $bits(u_bfer.scan_out), SCAN_CHAINS);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int c = 0; c < SCAN_CHAINS; c++)
      state[c] = (32'h9e3779b9 * (c + 1)) ^ seed | 32'h1;

    $display("scan shift: %0d chains, longest %0d, %0d cycles at %.1f ns, %0d bits checked per chain at least, seed %0d",
             SCAN_CHAINS, MAX_LENGTH, CYCLES, PERIOD_NS, PATTERN, seed);
    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int c = 0; c < SCAN_CHAINS; c++)
      if (!check_chain(c))
        pass = 1'b0;
    if (SCAN_UNCHAINED != 0)
      $display("scan shift: %0d scan flops lie on no chain", SCAN_UNCHAINED);

    if (pass) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "scan shift failed");
  end

  // Shift watchdog
  initial begin
    #((CYCLES + 10) * PERIOD_NS + AXI_OFFSET_NS);
    $display("scan shift: the shift did not end in time");
    $display("SCAN FAIL");
    $fatal(1, "scan shift timed out");
  end

endmodule
