// =============================================================================
// bfer_checker.sv : header checks, own bit and field extraction
// =============================================================================

module bfer_checker
  import bfer_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,

  // Header register
  input  logic                          header_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [HEADER_WIDTH-1:0]       header_data,
  input  logic [META_WIDTH-1:0]         header_meta,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          header_epoch,

  // BIFT entries
  input  logic [BIFT_ENTRIES-1:0]       bift_valid,
  input  logic [BIFT_ID_WIDTH-1:0]      bift_id       [BIFT_ENTRIES],
  input  logic [BSL_WIDTH-1:0]          bift_bsl      [BIFT_ENTRIES],
  input  logic [7:0]                    bift_select   [BIFT_ENTRIES],
  input  logic [BIFT_ENTRIES-1:0]       bift_in_range,

  // Checked header
  output logic                          check_valid,
  output logic [BFIR_WIDTH-1:0]         check_bfir,
  output logic [LABEL_WIDTH-1:0]        check_label,
  output logic [ADDRESS_WIDTH-1:0]      check_source,
  output logic [ADDRESS_WIDTH-1:0]      check_group,
  output logic [ENTROPY_WIDTH-1:0]      check_entropy,
  output logic [HANDLE_WIDTH-1:0]       check_handle,
  output logic [LENGTH_WIDTH-1:0]       check_length,
  output logic                          check_epoch,

  // Verdict, one edge after the checked header
  output logic [REASON_WIDTH-1:0]       verdict_reason,
  output logic                          verdict_lookup
);

  localparam int BITSTRING_TOP  = 672;
  localparam int BITSTRING_BASE = BITSTRING_TOP - 256;

  logic [BIFT_ID_WIDTH-1:0] bift_id_field;
  logic [7:0]               ttl;
  logic [3:0]               nibble;
  logic [3:0]               version;
  logic [BSL_WIDTH-1:0]     bsl;
  logic [PROTO_WIDTH-1:0]   proto;
  logic [255:0]             bitstring_window;

  logic                     bsl_known;
  logic                     proto_mpls;
  logic                     proto_ipv4;

  logic [LABEL_WIDTH-1:0]   label_at   [3];
  logic [ADDRESS_WIDTH-1:0] word_97_at [3];
  logic [ADDRESS_WIDTH-1:0] word_129_at[3];
  logic [ADDRESS_WIDTH-1:0] word_161_at[3];
  logic [LABEL_WIDTH-1:0]   label;
  logic [ADDRESS_WIDTH-1:0] word_97;
  logic [ADDRESS_WIDTH-1:0] word_129;
  logic [ADDRESS_WIDTH-1:0] word_161;

  logic [BIFT_ENTRIES-1:0]  entry_match;
  logic [15:0]              entry_slice [BIFT_ENTRIES];
  logic [BIFT_ENTRIES-1:0]  entry_bsl_equal;

  // Check stage
  logic                     format_bad;
  logic                     bsl_bad;
  logic                     ttl_zero;
  logic                     proto_bad;
  logic                     lookup_proto;
  logic [BIFT_ENTRIES-1:0]  check_match;
  logic [15:0]              check_slice [BIFT_ENTRIES];
  logic [3:0]               check_column [BIFT_ENTRIES];
  logic [BIFT_ENTRIES-1:0]  check_in_range;
  logic [BIFT_ENTRIES-1:0]  check_bsl_equal;
  logic [BIFT_ENTRIES-1:0]  check_own_bit;

  // Verdict
  logic                     any_match;
  logic                     match_bsl_equal;
  logic                     match_own_bit;
  logic [REASON_WIDTH-1:0]  reason;

  // ===========================================================================
  // Fixed fields
  // ===========================================================================

  assign bift_id_field    = header_data[767:748];
  assign ttl              = header_data[743:736];
  assign nibble           = header_data[735:732];
  assign version          = header_data[731:728];
  assign bsl              = header_data[727:724];
  assign proto            = header_data[693:688];
  assign bitstring_window = header_data[BITSTRING_TOP-1:BITSTRING_BASE];

  assign bsl_known   = (bsl == 4'd1) | (bsl == 4'd2) | (bsl == 4'd3);
  assign proto_mpls  = proto == 6'd2;
  assign proto_ipv4  = proto == 6'd4;

  // ===========================================================================
  // Payload fields for each BitString length
  // ===========================================================================

  for (genvar code = 0; code < 3; code++) begin : g_payload
    localparam int PAYLOAD = BITSTRING_TOP - (64 << code);
    assign label_at[code]    = header_data[PAYLOAD-1   -: LABEL_WIDTH];
    assign word_97_at[code]  = header_data[PAYLOAD-97  -: ADDRESS_WIDTH];
    assign word_129_at[code] = header_data[PAYLOAD-129 -: ADDRESS_WIDTH];
    assign word_161_at[code] = header_data[PAYLOAD-161 -: ADDRESS_WIDTH];
  end

  // An unknown BSL is dropped, so it may take the 64-bit layout
  always_comb begin
    case (bsl)
      4'd2: begin
        label    = label_at[1];
        word_97  = word_97_at[1];
        word_129 = word_129_at[1];
        word_161 = word_161_at[1];
      end
      4'd3: begin
        label    = label_at[2];
        word_97  = word_97_at[2];
        word_129 = word_129_at[2];
        word_161 = word_161_at[2];
      end
      default: begin
        label    = label_at[0];
        word_97  = word_97_at[0];
        word_129 = word_129_at[0];
        word_161 = word_161_at[0];
      end
    endcase
  end

  // ===========================================================================
  // BIFT match and own bit
  // ===========================================================================

  // The 256-way own-bit select is split over two stages: each entry keeps
  // one bit of every 16-bit group here and picks the group after the check
  // stage register.
  for (genvar entry = 0; entry < BIFT_ENTRIES; entry++) begin : g_entry
    assign entry_match[entry]     = bift_valid[entry] & (bift_id[entry] == bift_id_field);
    assign entry_bsl_equal[entry] = bift_bsl[entry] == bsl;

    for (genvar group = 0; group < 16; group++) begin : g_group
      assign entry_slice[entry][group] = bitstring_window[16 * group + int'(bift_select[entry][3:0])];
    end
  end

  // ===========================================================================
  // Check stage
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= header_valid;
    end
  end

  always_ff @(posedge clock) begin
    format_bad      <= (nibble != 4'b0101) | (version != 4'd0);
    bsl_bad         <= ~bsl_known;
    ttl_zero        <= ttl == 8'd0;
    proto_bad       <= ~proto_mpls & ~proto_ipv4;
    lookup_proto    <= proto_mpls;
    check_match     <= entry_match;
    check_slice     <= entry_slice;
    check_in_range  <= bift_in_range;
    check_bsl_equal <= entry_bsl_equal;
    for (int entry = 0; entry < BIFT_ENTRIES; entry++) begin
      check_column[entry] <= bift_select[entry][7:4];
    end
    check_bfir      <= header_data[687:672];
    check_label     <= label;
    check_source    <= proto_mpls ? word_129 : word_97;
    check_group     <= proto_mpls ? word_161 : word_129;
    check_entropy   <= header_data[723:704];
    check_handle    <= header_meta[63:24];
    check_length    <= header_meta[15:0];
    check_epoch     <= header_epoch;
  end

  // ===========================================================================
  // Own bit and lowest matching entry
  // ===========================================================================

  for (genvar entry = 0; entry < BIFT_ENTRIES; entry++) begin : g_own_bit
    assign check_own_bit[entry] = check_in_range[entry] & check_slice[entry][check_column[entry]];
  end

  always_comb begin
    any_match       = 1'b0;
    match_bsl_equal = 1'b0;
    match_own_bit   = 1'b0;
    for (int entry = BIFT_ENTRIES - 1; entry >= 0; entry--) begin
      if (check_match[entry]) begin
        any_match       = 1'b1;
        match_bsl_equal = check_bsl_equal[entry];
        match_own_bit   = check_own_bit[entry];
      end
    end
  end

  // ===========================================================================
  // Reason
  // ===========================================================================

  always_comb begin
    if (format_bad) begin
      reason = REASON_VERSION;
    end else if (bsl_bad | (any_match & ~match_bsl_equal)) begin
      reason = REASON_BSL;
    end else if (ttl_zero) begin
      reason = REASON_TTL;
    end else if (~any_match | ~match_own_bit) begin
      reason = REASON_OWN_BIT;
    end else if (proto_bad) begin
      reason = REASON_PROTO;
    end else begin
      reason = REASON_NONE;
    end
  end

  // Only a header that passes every check reads its context, so a header
  // dropped by the checks never reaches a counter.
  always_ff @(posedge clock) begin
    verdict_reason <= reason;
    verdict_lookup <= lookup_proto & (reason == REASON_NONE);
  end

endmodule
