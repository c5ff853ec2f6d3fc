// =============================================================================
// bfer_sram_256x128.sv : 256x128 SRAM macro with its own clock gate
// =============================================================================

module bfer_sram_256x128 (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clock;
  logic chip_enable;

  // Macro clock runs only on an access
  bfer_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Memory stays idle during scan shift
  assign chip_enable = enable & ~scan_enable;

  fakeram_256x128 u_macro (
    .clk     (gated_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
