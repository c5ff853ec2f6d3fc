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
  input  logic                    clear_closing,
  input  logic                    walker_room,
  input  logic                    disposition_room,
  input  logic                    force_slot,
  input  logic                    force_next_slot,
  input  logic                    epoch,

  // Slot phase, 0 in the cycle before a header edge
  output logic                    phase,

  // A header transferred at the last edge, counted from here on
  output logic                    header_arrival,

  // Header register, entering the pipeline at a header edge
  output logic                    header_valid,
  output logic                    header_waited,
  output logic [HEADER_WIDTH-1:0] header_data,
  output logic [META_WIDTH-1:0]   header_meta,
  output logic                    header_epoch
);

  logic admitted;
  logic transfer;
  logic waiting;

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

  // A header slot starts at a header edge and lasts two cycles. Both cycles
  // before a header edge offer its slot: the phase 0 cycle, whose header
  // enters at once, and the phase 1 cycle ahead of it, whose header waits one
  // cycle in the header register. A sender's pattern of either phase is
  // therefore served. The phase 1 cycle decides one cycle earlier, so it
  // looks ahead to a forced counter read in its slot.
  always_ff @(posedge clock) begin
    if (port_reset) begin
      admitted <= 1'b0;
    end else begin
      admitted <= enable
                & ~clear_closing
                & walker_room
                & disposition_room
                & (phase ? ~force_slot : ~force_next_slot);
    end
  end

  // The arrival register masks the cycle after every transfer, so at most
  // one header transfers every two cycles and no slot takes two. The input
  // thus reaches no register behind the admission logic.
  assign hdr_ready = admitted & ~header_arrival;
  assign transfer  = hdr_valid & hdr_ready;

  // ===========================================================================
  // Header register
  // ===========================================================================

  // A header taken in a phase 1 cycle waits in the header register for the
  // next header edge. hdr_ready is low in that cycle, so the register holds
  // it.
  always_ff @(posedge clock) begin
    if (reset) begin
      header_arrival <= 1'b0;
      waiting        <= 1'b0;
      header_valid   <= 1'b0;
      header_waited  <= 1'b0;
    end else begin
      header_arrival <= transfer;
      waiting        <= transfer & phase;
      header_valid   <= (transfer & ~phase) | waiting;
      header_waited  <= waiting;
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
