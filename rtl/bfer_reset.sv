// =============================================================================
// bfer_reset.sv : core and AXI reset registers
// =============================================================================

module bfer_reset (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  output logic core_reset,
  output logic core_port_reset,
  output logic core_reset_seen,
  output logic axi_reset
);

  logic core_pin;
  logic core_request;
  logic core_request_held;
  logic axi_pin;

  // ===========================================================================
  // Core domain
  // ===========================================================================

  // Pin register
  always_ff @(posedge core_clk) begin
    core_pin <= core_rst_n;
  end

  // Distribution stages
  always_ff @(posedge core_clk) begin
    core_request      <= ~core_pin;
    core_request_held <= core_request;
    core_reset        <= core_request | core_request_held;
  end

  // The port valid and ready registers clear one edge after the pin sees the
  // reset, and stay clear without a gap until the distributed reset ends.
  assign core_port_reset = ~core_pin | core_request | core_reset;

  // Covers every cycle from the pin register to the end of the internal
  // reset, so the AXI domain sees even a one-cycle pulse, and the table port
  // starts nothing that the internal reset would cut off.
  assign core_reset_seen = ~core_pin | core_request | core_reset;

  // ===========================================================================
  // AXI domain
  // ===========================================================================

  always_ff @(posedge axi_clk) begin
    axi_pin <= axi_rst_n;
  end

  assign axi_reset = ~axi_pin;

endmodule
