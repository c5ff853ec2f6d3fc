// =============================================================================
// bfer_ctx_lookup.sv : context hashes, context read and route address
// =============================================================================

module bfer_ctx_lookup
  import bfer_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,

  // Checked header
  input  logic                            check_valid,
  input  logic [BFIR_WIDTH-1:0]           check_bfir,
  input  logic [LABEL_WIDTH-1:0]          check_label,
  input  logic [ADDRESS_WIDTH-1:0]        check_source,
  input  logic [ADDRESS_WIDTH-1:0]        check_group,
  input  logic [WALKER_WIDTH-1:0]         check_walker,
  input  logic [HANDLE_WIDTH-1:0]         check_handle,
  input  logic [LENGTH_WIDTH-1:0]         check_length,
  input  logic                            check_epoch,

  // Verdict, timed with the hash stage
  input  logic [REASON_WIDTH-1:0]         verdict_reason,
  input  logic                            verdict_lookup,

  // Configuration
  input  logic [VRF_WIDTH-1:0]            default_vrf,

  // Table writes
  input  logic                            write_context,
  input  logic                            write_all,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]  write_index,
  input  logic [63:0]                     write_word,

  // Looked-up header
  output logic                            lookup_valid,
  output logic [REASON_WIDTH-1:0]         lookup_reason,
  output logic                            lookup_route,
  output logic [VRF_WIDTH-1:0]            lookup_vrf,
  output logic [ROUTE_HASH_WIDTH-1:0]     lookup_route_address [WAYS],
  output logic [ADDRESS_WIDTH-1:0]        lookup_source,
  output logic [ADDRESS_WIDTH-1:0]        lookup_group,
  output logic [WALKER_WIDTH-1:0]         lookup_walker,
  output logic [HANDLE_WIDTH-1:0]         lookup_handle,
  output logic                            lookup_epoch,

  // Counter update
  output logic                            lookup_count,
  output logic [CONTEXT_INDEX_WIDTH-1:0]  lookup_context_index,
  output logic [LENGTH_WIDTH-1:0]         lookup_length
);

  // Hash stage
  logic [CONTEXT_KEY_WIDTH-1:0]  context_key;
  logic [ROUTE_PAIR_WIDTH-1:0]   pair_key;
  logic [CONTEXT_HASH_WIDTH-1:0] context_hash_next [WAYS];
  logic [ROUTE_HASH_WIDTH-1:0]   pair_hash_next    [WAYS];

  logic                          hash_valid;
  logic [BFIR_WIDTH-1:0]         hash_bfir;
  logic [LABEL_WIDTH-1:0]        hash_label;
  logic [ADDRESS_WIDTH-1:0]      hash_source;
  logic [ADDRESS_WIDTH-1:0]      hash_group;
  logic [WALKER_WIDTH-1:0]       hash_walker;
  logic [HANDLE_WIDTH-1:0]       hash_handle;
  logic [LENGTH_WIDTH-1:0]       hash_length;
  logic                          hash_epoch;
  logic [CONTEXT_HASH_WIDTH-1:0] hash_context [WAYS];
  logic [ROUTE_HASH_WIDTH-1:0]   hash_pair    [WAYS];

  // Read stage
  logic                          read_valid;
  logic [REASON_WIDTH-1:0]       read_reason;
  logic                          read_lookup;
  logic [BFIR_WIDTH-1:0]         read_bfir;
  logic [LABEL_WIDTH-1:0]        read_label;
  logic [ADDRESS_WIDTH-1:0]      read_source;
  logic [ADDRESS_WIDTH-1:0]      read_group;
  logic [WALKER_WIDTH-1:0]       read_walker;
  logic [HANDLE_WIDTH-1:0]       read_handle;
  logic [LENGTH_WIDTH-1:0]       read_length;
  logic                          read_epoch;
  logic [CONTEXT_HASH_WIDTH-1:0] read_context [WAYS];
  logic [ROUTE_HASH_WIDTH-1:0]   read_pair    [WAYS];

  // Table writes
  logic [CONTEXT_MACROS-1:0]      table_write;
  logic [MACRO_ADDRESS_WIDTH-1:0] table_address;
  logic [63:0]                    table_word;

  // Macros
  logic [63:0]                   read_data [CONTEXT_MACROS];

  // Compare per way
  context_word_t                 way_word   [WAYS];
  logic [WAYS-1:0]               way_hit;
  logic [ROUTE_HASH_WIDTH-1:0]   way_vrf_hash     [WAYS][WAYS];
  logic [ROUTE_HASH_WIDTH-1:0]   default_vrf_hash [WAYS];
  logic                          any_hit;
  logic [WAYS-1:0]               choice;
  logic [VRF_WIDTH-1:0]          slot_vrf         [WAYS];
  logic [ROUTE_HASH_WIDTH-1:0]   slot_vrf_hash    [WAYS][WAYS];
  logic [REASON_WIDTH-1:0]       reason;

  // Result stage, one candidate per context way
  logic [WAYS-1:0]               lookup_choice;
  logic [WAYS-1:0]               route_choice            [WAYS];
  logic [VRF_WIDTH-1:0]          candidate_vrf           [WAYS];
  logic [CONTEXT_HASH_WIDTH-1:0] candidate_row           [WAYS];
  logic [ROUTE_HASH_WIDTH-1:0]   candidate_route_address [WAYS][WAYS];

  // ===========================================================================
  // Hashes
  // ===========================================================================

  assign context_key = {check_bfir, check_label};
  assign pair_key    = {check_source, check_group};

  for (genvar way = 0; way < WAYS; way++) begin : g_hash
    bfer_hash #(
      .TABLE_NUMBER (TABLE_CONTEXT),
      .WAY          (way),
      .KEY_WIDTH    (CONTEXT_KEY_WIDTH),
      .HASH_WIDTH   (CONTEXT_HASH_WIDTH),
      .FIRST_ROW    (0)
    ) u_context_hash (
      .key  (context_key),
      .hash (context_hash_next[way])
    );

    // Route key bits 0 to 63 are the group and source
    bfer_hash #(
      .TABLE_NUMBER (TABLE_ROUTE),
      .WAY          (way),
      .KEY_WIDTH    (ROUTE_PAIR_WIDTH),
      .HASH_WIDTH   (ROUTE_HASH_WIDTH),
      .FIRST_ROW    (0)
    ) u_pair_hash (
      .key  (pair_key),
      .hash (pair_hash_next[way])
    );
  end

  // ===========================================================================
  // Hash stage
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= check_valid;
    end
  end

  always_ff @(posedge clock) begin
    hash_bfir    <= check_bfir;
    hash_label   <= check_label;
    hash_source  <= check_source;
    hash_group   <= check_group;
    hash_walker  <= check_walker;
    hash_handle  <= check_handle;
    hash_length  <= check_length;
    hash_epoch   <= check_epoch;
    hash_context <= context_hash_next;
    hash_pair    <= pair_hash_next;
  end

  // ===========================================================================
  // Table write registers
  // ===========================================================================

  // The table port issues each write one cycle ahead, so these registers sit
  // beside the macros and the write still lands on an even edge. They have no
  // reset, so that a core reset never cuts off an issued write. They clear by
  // following the table port, which is reset.
  always_ff @(posedge clock) begin
    for (int macro = 0; macro < CONTEXT_MACROS; macro++) begin
      table_write[macro] <= write_context & (write_all | (write_index[10:8] == 3'(macro)));
    end
  end

  always_ff @(posedge clock) begin
    table_address <= write_index[7:0];
    table_word    <= write_word;
  end

  // ===========================================================================
  // Context macros, two per way
  // ===========================================================================

  // Lookups read on odd edges and table writes come on even edges
  for (genvar macro = 0; macro < CONTEXT_MACROS; macro++) begin : g_macro
    localparam int WAY  = macro / 2;
    localparam int HALF = macro % 2;

    logic                           read_enable;
    logic [MACRO_ADDRESS_WIDTH-1:0] address;

    assign read_enable = hash_valid & verdict_lookup & (hash_context[WAY][8] == 1'(HALF));
    assign address     = table_write[macro] ? table_address : hash_context[WAY][7:0];

    bfer_sram_256x64 u_sram (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .enable       (read_enable | table_write[macro]),
      .write_enable (table_write[macro]),
      .address      (address),
      .write_data   (table_word),
      .read_data    (read_data[macro])
    );
  end

  // ===========================================================================
  // Read stage
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_reason  <= verdict_reason;
    read_lookup  <= verdict_lookup;
    read_bfir    <= hash_bfir;
    read_label   <= hash_label;
    read_source  <= hash_source;
    read_group   <= hash_group;
    read_walker  <= hash_walker;
    read_handle  <= hash_handle;
    read_length  <= hash_length;
    read_epoch   <= hash_epoch;
    read_context <= hash_context;
    read_pair    <= hash_pair;
  end

  // ===========================================================================
  // Compare per way
  // ===========================================================================

  // The VRF part of each route way's hash is taken from every context way
  // before the select, to keep the hash off the compare path.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_word[way] = read_context[way][8] ? read_data[2 * way + 1] : read_data[2 * way];
    assign way_hit[way]  = read_lookup
                         & way_word[way].valid
                         & (way_word[way].bfir_id == read_bfir)
                         & (way_word[way].label == read_label);

    for (genvar route_way = 0; route_way < WAYS; route_way++) begin : g_vrf_hash
      bfer_hash #(
        .TABLE_NUMBER (TABLE_ROUTE),
        .WAY          (route_way),
        .KEY_WIDTH    (VRF_WIDTH),
        .HASH_WIDTH   (ROUTE_HASH_WIDTH),
        .FIRST_ROW    (ROUTE_PAIR_WIDTH)
      ) u_vrf_hash (
        .key  (way_word[way].vrf),
        .hash (way_vrf_hash[way][route_way])
      );
    end

    bfer_hash #(
      .TABLE_NUMBER (TABLE_ROUTE),
      .WAY          (way),
      .KEY_WIDTH    (VRF_WIDTH),
      .HASH_WIDTH   (ROUTE_HASH_WIDTH),
      .FIRST_ROW    (ROUTE_PAIR_WIDTH)
    ) u_default_hash (
      .key  (default_vrf),
      .hash (default_vrf_hash[way])
    );

    // The last slot carries the default VRF when no way hits
    if (way == WAYS - 1) begin : g_last
      assign slot_vrf[way]      = way_hit[way] ? way_word[way].vrf : default_vrf;
      assign slot_vrf_hash[way] = way_hit[way] ? way_vrf_hash[way] : default_vrf_hash;
    end else begin : g_other
      assign slot_vrf[way]      = way_word[way].vrf;
      assign slot_vrf_hash[way] = way_vrf_hash[way];
    end
  end

  // ===========================================================================
  // Lowest hitting way
  // ===========================================================================

  // One-hot, with the last slot taken on a miss
  always_comb begin
    choice = WAYS'(1) << (WAYS - 1);
    for (int way = WAYS - 2; way >= 0; way--) begin
      if (way_hit[way]) begin
        choice = WAYS'(1) << way;
      end
    end
  end

  assign any_hit = |way_hit;

  always_comb begin
    if (read_reason != REASON_NONE) begin
      reason = read_reason;
    end else if (read_lookup & ~any_hit) begin
      reason = REASON_CONTEXT_MISS;
    end else begin
      reason = REASON_NONE;
    end
  end

  // ===========================================================================
  // Result stage
  // ===========================================================================

  // The choice is kept once more for each route way, so that each copy
  // can sit beside that way's macros.
  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid  <= 1'b0;
      lookup_count  <= 1'b0;
      lookup_choice <= '0;
      route_choice  <= '{default: '0};
    end else begin
      lookup_valid  <= read_valid;
      lookup_count  <= read_valid & any_hit;
      lookup_choice <= choice;
      route_choice  <= '{default: choice};
    end
  end

  always_ff @(posedge clock) begin
    lookup_reason <= reason;
    lookup_route  <= reason == REASON_NONE;
    lookup_source <= read_source;
    lookup_group  <= read_group;
    lookup_walker <= read_walker;
    lookup_handle <= read_handle;
    lookup_epoch  <= read_epoch;
    lookup_length <= read_length;
    candidate_vrf <= slot_vrf;
    candidate_row <= read_context;
    for (int way = 0; way < WAYS; way++) begin
      for (int route_way = 0; route_way < WAYS; route_way++) begin
        candidate_route_address[way][route_way] <= read_pair[route_way] ^ slot_vrf_hash[way][route_way];
      end
    end
  end

  // ===========================================================================
  // Select by the registered choice
  // ===========================================================================

  // Only this select lies between the result registers and the route and
  // counter macro pins.
  always_comb begin
    lookup_vrf           = '0;
    lookup_context_index = '0;
    lookup_route_address = '{default: '0};
    for (int way = 0; way < WAYS; way++) begin
      lookup_vrf           |= {VRF_WIDTH{lookup_choice[way]}} & candidate_vrf[way];
      lookup_context_index |= {CONTEXT_INDEX_WIDTH{lookup_choice[way]}} & {2'(way), candidate_row[way]};
      for (int route_way = 0; route_way < WAYS; route_way++) begin
        lookup_route_address[route_way] |= {ROUTE_HASH_WIDTH{route_choice[route_way][way]}} & candidate_route_address[way][route_way];
      end
    end
  end

endmodule
