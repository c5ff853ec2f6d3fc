// =============================================================================
// bfer_ingress.sv : header register, slot phase and header ready
// =============================================================================

module bfer_ingress
  import bfer_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    port_reset,

  // Header port
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [HEADER_WIDTH-1:0] hdr_data,
  input  logic [META_WIDTH-1:0]   hdr_meta,

  // Admission
  input  logic                    enable,
  input  logic                    clear_busy,
  input  logic                    walker_room,
  input  logic                    disposition_room,
  input  logic                    force_slot,
  input  logic                    epoch,

  // Slot phase, 0 in the cycle before a header edge
  output logic                    phase,

  // Header register
  output logic                    header_valid,
  output logic [HEADER_WIDTH-1:0] header_data,
  output logic [META_WIDTH-1:0]   header_meta,
  output logic                    header_epoch
);

  // ===========================================================================
  // Slot phase
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ===========================================================================
  // Header ready
  // ===========================================================================

  // Raised only for a phase 0 cycle, so it is never high twice in a row
  always_ff @(posedge clock) begin
    if (port_reset) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= phase
                 & enable
                 & ~clear_busy
                 & walker_room
                 & disposition_room
                 & ~force_slot;
    end
  end

  // ===========================================================================
  // Header register
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= hdr_valid & hdr_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (hdr_ready) begin
      header_data  <= hdr_data;
      header_meta  <= hdr_meta;
      header_epoch <= epoch;
    end
  end

endmodule
