// =============================================================================
// bfer_route_lookup.sv : route read and compare per way
// =============================================================================

module bfer_route_lookup
  import bfer_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,

  // Looked-up header
  input  logic                          lookup_valid,
  input  logic [REASON_WIDTH-1:0]       lookup_reason,
  input  logic                          lookup_route,
  input  logic [VRF_WIDTH-1:0]          lookup_vrf,
  input  logic [ROUTE_HASH_WIDTH-1:0]   lookup_route_address [WAYS],
  input  logic [ADDRESS_WIDTH-1:0]      lookup_source,
  input  logic [ADDRESS_WIDTH-1:0]      lookup_group,
  input  logic [WALKER_WIDTH-1:0]       lookup_walker,
  input  logic [HANDLE_WIDTH-1:0]       lookup_handle,
  input  logic                          lookup_epoch,

  // Table writes
  input  logic                          write_route,
  input  logic                          write_all,
  input  logic [ROUTE_INDEX_WIDTH-1:0]  write_index,
  input  logic [STAGE_WIDTH-1:0]        write_word,

  // Compared header
  output logic                          compare_valid,
  output logic [REASON_WIDTH-1:0]       compare_reason,
  output logic [WAYS-1:0]               compare_first,
  output logic [WAYS-1:0]               compare_in_range,
  output logic [COUNT_WIDTH-1:0]        compare_count [WAYS],
  output logic [NODE_WIDTH-1:0]         compare_head  [WAYS],
  output logic [VRF_WIDTH-1:0]          compare_vrf,
  output logic [WALKER_WIDTH-1:0]       compare_walker,
  output logic [HANDLE_WIDTH-1:0]       compare_handle,
  output logic                          compare_epoch
);

  localparam int MACROS_PER_WAY = ROUTE_MACROS / WAYS;

  // Read stage
  logic                          read_valid;
  logic [REASON_WIDTH-1:0]       read_reason;
  logic                          read_route;
  logic [VRF_WIDTH-1:0]          read_vrf;
  logic [1:0]                    read_bank [WAYS];
  logic [ADDRESS_WIDTH-1:0]      read_source;
  logic [ADDRESS_WIDTH-1:0]      read_group;
  logic [WALKER_WIDTH-1:0]       read_walker;
  logic [HANDLE_WIDTH-1:0]       read_handle;
  logic                          read_epoch;

  // Table writes
  logic [ROUTE_MACROS-1:0]        table_write;
  logic [MACRO_ADDRESS_WIDTH-1:0] table_address;
  logic [STAGE_WIDTH-1:0]         table_word;

  // Macros
  logic [STAGE_WIDTH-1:0]        read_data [ROUTE_MACROS];

  // Compare
  route_word_t                   way_word [WAYS];
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               way_first;
  logic [WAYS-1:0]               way_in_range;

  // ===========================================================================
  // Table write registers
  // ===========================================================================

  // The table port issues each write one cycle ahead, so these registers sit
  // beside the macros and the write still lands on an even edge. They have no
  // reset, so that a core reset never cuts off an issued write. They clear by
  // following the table port, which is reset.
  always_ff @(posedge clock) begin
    for (int macro = 0; macro < ROUTE_MACROS; macro++) begin
      table_write[macro] <= write_route & (write_all | (write_index[11:8] == 4'(macro)));
    end
  end

  always_ff @(posedge clock) begin
    table_address <= write_index[7:0];
    table_word    <= write_word;
  end

  // ===========================================================================
  // Route macros, four per way
  // ===========================================================================

  // Lookups read on odd edges and table writes come on even edges
  for (genvar macro = 0; macro < ROUTE_MACROS; macro++) begin : g_macro
    localparam int WAY  = macro / MACROS_PER_WAY;
    localparam int BANK = macro % MACROS_PER_WAY;

    logic                           read_enable;
    logic [MACRO_ADDRESS_WIDTH-1:0] address;

    assign read_enable = lookup_valid & lookup_route & (lookup_route_address[WAY][9:8] == 2'(BANK));
    assign address     = table_write[macro] ? table_address : lookup_route_address[WAY][7:0];

    bfer_sram_256x128 u_sram (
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
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_reason <= lookup_reason;
    read_route  <= lookup_route;
    read_vrf    <= lookup_vrf;
    read_source <= lookup_source;
    read_group  <= lookup_group;
    read_walker <= lookup_walker;
    read_handle <= lookup_handle;
    read_epoch  <= lookup_epoch;
    for (int way = 0; way < WAYS; way++) begin
      read_bank[way] <= lookup_route_address[way][9:8];
    end
  end

  // ===========================================================================
  // Compare per way
  // ===========================================================================

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_word[way]     = read_data[MACROS_PER_WAY * way + int'(read_bank[way])];
    assign way_hit[way]      = read_route
                             & way_word[way].valid
                             & (way_word[way].vrf == read_vrf)
                             & (way_word[way].source == read_source)
                             & (way_word[way].group == read_group);
    assign way_in_range[way] = (way_word[way].count != '0) & (way_word[way].count <= COUNT_LIMIT);
  end

  // Lowest hitting way, one-hot
  always_comb begin
    way_first = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        way_first = WAYS'(1) << way;
      end
    end
  end

  // ===========================================================================
  // Compare stage
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    compare_reason   <= read_reason;
    compare_first    <= way_first;
    compare_in_range <= way_in_range;
    compare_vrf      <= read_vrf;
    compare_walker   <= read_walker;
    compare_handle   <= read_handle;
    compare_epoch    <= read_epoch;
    for (int way = 0; way < WAYS; way++) begin
      compare_count[way] <= way_word[way].count;
      compare_head[way]  <= way_word[way].head;
    end
  end

endmodule
