// =============================================================================
// bfer_pkg.sv : sizes, formats and hash rows of bfer
// =============================================================================

package bfer_pkg;

  // ===========================================================================
  // Sizing
  // ===========================================================================

  localparam int WALKERS            = 7;
  localparam int LANES              = 4;
  localparam int WALKER_WIDTH       = 3;
  localparam int QUEUE_DEPTH        = 12;
  localparam int QUEUE_LEVEL_WIDTH  = 4;
  localparam int DISPOSITION_DEPTH  = 5;
  localparam int DISPOSITION_ROOM   = DISPOSITION_DEPTH + 2;
  localparam int OUTSTANDING_WIDTH  = 8;
  localparam int FORCED_READ_SLOTS  = 8;
  // Cycles from the header register to the record stage
  localparam int RECORD_STAGES      = 7;

  // ===========================================================================
  // Field widths
  // ===========================================================================

  localparam int HEADER_WIDTH       = 768;
  localparam int META_WIDTH         = 64;
  localparam int HANDLE_WIDTH       = 40;
  localparam int LENGTH_WIDTH       = 16;
  localparam int BIFT_ID_WIDTH      = 20;
  localparam int BSL_WIDTH          = 4;
  localparam int ENTROPY_WIDTH      = 20;
  localparam int PROTO_WIDTH        = 6;
  localparam int BFIR_WIDTH         = 16;
  localparam int LABEL_WIDTH        = 20;
  localparam int ADDRESS_WIDTH      = 32;
  localparam int VRF_WIDTH          = 12;
  localparam int REASON_WIDTH       = 4;
  localparam int OUTCOME_WIDTH      = 2;
  localparam int COUNT_WIDTH        = 12;
  localparam int NODE_WIDTH         = 11;
  localparam int BFR_ID_WIDTH       = 16;
  localparam int PORT_WIDTH         = 11;
  localparam int INDEX_WIDTH        = 12;
  localparam int PACKETS_WIDTH      = 26;
  localparam int BYTES_WIDTH        = 38;

  // ===========================================================================
  // Tables
  // ===========================================================================

  localparam int WAYS               = 4;
  localparam int BIFT_ENTRIES       = 4;
  localparam int CONTEXT_MACROS     = 8;
  localparam int ROUTE_MACROS       = 16;
  localparam int COUNTER_MACROS     = 8;
  localparam int CONTEXT_HASH_WIDTH = 9;
  localparam int ROUTE_HASH_WIDTH   = 10;
  localparam int CONTEXT_INDEX_WIDTH = 11;
  localparam int ROUTE_INDEX_WIDTH  = 12;
  localparam int CONTEXT_KEY_WIDTH  = LABEL_WIDTH + BFIR_WIDTH;
  localparam int ROUTE_PAIR_WIDTH   = 2 * ADDRESS_WIDTH;
  localparam int TABLE_CONTEXT      = 1;
  localparam int TABLE_ROUTE        = 2;
  localparam int TABLE_LIST         = 3;
  localparam int MACRO_ADDRESS_WIDTH = 8;
  localparam int LIST_DEPTH         = 2048;
  localparam int STAGE_WIDTH        = 128;

  localparam logic [COUNT_WIDTH-1:0] COUNT_LIMIT = 12'd2048;

  // ===========================================================================
  // Outcomes and reason codes
  // ===========================================================================

  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_DROP      = 2'd0;
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_PUNT      = 2'd1;
  localparam logic [OUTCOME_WIDTH-1:0] OUTCOME_REPLICATE = 2'd2;

  localparam logic [REASON_WIDTH-1:0] REASON_NONE         = 4'd0;
  localparam logic [REASON_WIDTH-1:0] REASON_VERSION      = 4'd1;
  localparam logic [REASON_WIDTH-1:0] REASON_BSL          = 4'd2;
  localparam logic [REASON_WIDTH-1:0] REASON_TTL          = 4'd3;
  localparam logic [REASON_WIDTH-1:0] REASON_OWN_BIT      = 4'd4;
  localparam logic [REASON_WIDTH-1:0] REASON_PROTO        = 4'd5;
  localparam logic [REASON_WIDTH-1:0] REASON_CONTEXT_MISS = 4'd6;
  localparam logic [REASON_WIDTH-1:0] REASON_ROUTE_MISS   = 4'd7;
  localparam logic [REASON_WIDTH-1:0] REASON_COUNT        = 4'd8;

  // ===========================================================================
  // Table words
  // ===========================================================================

  typedef struct packed {
    logic [14:0]              unused;
    logic                     valid;
    logic [BFIR_WIDTH-1:0]    bfir_id;
    logic [LABEL_WIDTH-1:0]   label;
    logic [VRF_WIDTH-1:0]     vrf;
  } context_word_t;

  typedef struct packed {
    logic [27:0]              unused;
    logic                     valid;
    logic [VRF_WIDTH-1:0]     vrf;
    logic [ADDRESS_WIDTH-1:0] source;
    logic [ADDRESS_WIDTH-1:0] group;
    logic [COUNT_WIDTH-1:0]   count;
    logic [NODE_WIDTH-1:0]    head;
  } route_word_t;

  typedef struct packed {
    logic [NODE_WIDTH-1:0]    next;
    logic                     last;
    logic [BFR_ID_WIDTH-1:0]  bfr_id;
    logic [PORT_WIDTH-1:0]    port;
  } list_word_t;

  typedef struct packed {
    logic [PACKETS_WIDTH-1:0] packets;
    logic [BYTES_WIDTH-1:0]   bytes;
  } counter_word_t;

  localparam int LIST_WORD_WIDTH  = $bits(list_word_t);
  localparam int RECORD_WIDTH     = 64;
  localparam int DESCRIPTOR_WIDTH = 96;

  // ===========================================================================
  // Port formats
  // ===========================================================================

  typedef struct packed {
    logic [HANDLE_WIDTH-1:0]  handle;
    logic [OUTCOME_WIDTH-1:0] outcome;
    logic [REASON_WIDTH-1:0]  reason;
    logic [5:0]               reserved;
    logic [COUNT_WIDTH-1:0]   count;
  } record_t;

  typedef struct packed {
    logic [HANDLE_WIDTH-1:0]  handle;
    logic [BFR_ID_WIDTH-1:0]  bfr_id;
    logic [PORT_WIDTH-1:0]    port;
    logic [VRF_WIDTH-1:0]     vrf;
    logic [INDEX_WIDTH-1:0]   index;
    logic                     last;
    logic                     list_error;
    logic [WALKER_WIDTH-1:0]  walker;
  } descriptor_t;

  // One queued walk
  typedef struct packed {
    logic [HANDLE_WIDTH-1:0]  handle;
    logic [VRF_WIDTH-1:0]     vrf;
    logic [COUNT_WIDTH-1:0]   count;
    logic [NODE_WIDTH-1:0]    head;
    logic                     epoch;
  } walk_t;

  // ===========================================================================
  // H3 hash rows
  // ===========================================================================

  function automatic logic [31:0] h3_row(input int table_number, input int way, input int row);
    logic [31:0] x;
    x = 32'(table_number * 65536 + way * 256 + row + 1);
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // ===========================================================================
  // Lane of each walker
  // ===========================================================================

  // Lanes 0 to N-5 carry two walkers each, the others one
  function automatic int lane_of_walker(input int walker);
    int paired_lanes;
    paired_lanes = (WALKERS > LANES) ? WALKERS - LANES : 0;
    if (walker < 2 * paired_lanes) begin
      return walker / 2;
    end
    return walker - paired_lanes;
  endfunction

endpackage
