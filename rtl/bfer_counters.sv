// =============================================================================
// bfer_counters.sv : context counters with same-context bypass
// =============================================================================

module bfer_counters
  import bfer_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,
  input  logic                            phase,

  // Counter update of a looked-up header
  input  logic                            lookup_count,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]  lookup_context_index,
  input  logic [LENGTH_WIDTH-1:0]         lookup_length,

  // Register read
  input  logic                            read_request,
  input  logic [CONTEXT_INDEX_WIDTH-1:0]  read_index,
  output logic                            read_done,
  output logic [63:0]                     snapshot,
  output logic                            force_slot,

  // Table clear
  input  logic                            clear_write,
  input  logic [MACRO_ADDRESS_WIDTH-1:0]  clear_index
);

  localparam int MACRO_SELECT_WIDTH = CONTEXT_INDEX_WIDTH - MACRO_ADDRESS_WIDTH;
  localparam int WAIT_WIDTH         = $clog2(FORCED_READ_SLOTS + 2);

  // Stages
  logic                            bypass;
  logic                            add_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]  add_index;
  logic [COUNTER_MACROS-1:0]       add_here;
  logic [COUNTER_MACROS-1:0]       add_bypass;
  logic [LENGTH_WIDTH-1:0]         add_length;
  logic                            sum_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]  sum_index;
  logic                            store_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]  store_index;

  // Register read
  logic [COUNTER_MACROS-1:0]       macro_busy;
  logic                            read_free;
  logic                            read_issue;
  logic                            read_taken;
  logic                            read_capture;
  logic [MACRO_SELECT_WIDTH-1:0]   capture_macro;
  logic [WAIT_WIDTH-1:0]           wait_slots;

  // Macros
  counter_word_t                   read_data [COUNTER_MACROS];
  counter_word_t                   sum       [COUNTER_MACROS];

  // ===========================================================================
  // Same-context bypass
  // ===========================================================================

  // A header two slots behind reads before the write-back of the one ahead,
  // so it takes the pending sum and skips its macro read.
  assign bypass = sum_valid & (sum_index == lookup_context_index);

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      add_valid   <= 1'b0;
      add_here    <= '0;
      sum_valid   <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      add_valid   <= lookup_count;
      sum_valid   <= add_valid;
      store_valid <= sum_valid;
      for (int macro = 0; macro < COUNTER_MACROS; macro++) begin
        add_here[macro] <= lookup_count & (lookup_context_index[10:8] == 3'(macro));
      end
    end
  end

  // The bypass select is kept per macro to hold its fanout to one word
  always_ff @(posedge clock) begin
    for (int macro = 0; macro < COUNTER_MACROS; macro++) begin
      add_bypass[macro] <= bypass & (lookup_context_index[10:8] == 3'(macro));
    end
  end

  always_ff @(posedge clock) begin
    add_length  <= lookup_length;
    add_index   <= lookup_context_index;
    sum_index   <= add_index;
    store_index <= sum_index;
  end

  // ===========================================================================
  // Register read
  // ===========================================================================

  // Macros used by a header read or write-back at the next edge
  for (genvar macro = 0; macro < COUNTER_MACROS; macro++) begin : g_busy
    assign macro_busy[macro] = (lookup_count & (lookup_context_index[10:8] == 3'(macro)))
                             | (store_valid & (store_index[10:8] == 3'(macro)));
  end

  assign read_free  = ~macro_busy[read_index[10:8]];
  assign read_issue = read_request & ~read_taken & read_free;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_taken   <= 1'b0;
      read_capture <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_taken   <= read_request & (read_taken | read_issue);
      read_capture <= read_issue;
      read_done    <= read_capture;
    end
  end

  always_ff @(posedge clock) begin
    if (read_issue) begin
      capture_macro <= read_index[10:8];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot <= '0;
    end else if (read_capture) begin
      snapshot <= read_data[capture_macro];
    end
  end

  // Slots waited, counted at header edges
  always_ff @(posedge clock) begin
    if (reset | ~read_request | read_taken) begin
      wait_slots <= '0;
    end else if (~phase & (wait_slots != WAIT_WIDTH'(FORCED_READ_SLOTS + 1))) begin
      wait_slots <= wait_slots + 1'b1;
    end
  end

  // Holds the header port closed for exactly one slot
  assign force_slot = wait_slots == WAIT_WIDTH'(FORCED_READ_SLOTS);

  // ===========================================================================
  // Counter macros, each with its own adder
  // ===========================================================================

  for (genvar macro = 0; macro < COUNTER_MACROS; macro++) begin : g_macro
    logic                           header_read;
    logic                           store;
    logic                           register_read;
    logic                           write_enable;
    logic [MACRO_ADDRESS_WIDTH-1:0] address;
    counter_word_t                  write_word;
    counter_word_t                  base;

    assign header_read   = lookup_count & ~bypass & (lookup_context_index[10:8] == 3'(macro));
    assign store         = store_valid & (store_index[10:8] == 3'(macro));
    assign register_read = read_issue & (read_index[10:8] == 3'(macro));
    assign write_enable  = store | clear_write;

    always_comb begin
      if (clear_write) begin
        address = clear_index;
      end else if (store) begin
        address = store_index[7:0];
      end else if (header_read) begin
        address = lookup_context_index[7:0];
      end else begin
        address = read_index[7:0];
      end
    end

    assign write_word = clear_write ? '0 : sum[macro];

    bfer_sram_256x64 u_sram (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .enable       (header_read | register_read | write_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_word),
      .read_data    (read_data[macro])
    );

    // Pending sum, written back three edges after its read
    assign base = add_bypass[macro] ? sum[macro] : read_data[macro];

    always_ff @(posedge clock) begin
      if (add_here[macro]) begin
        sum[macro].packets <= base.packets + 1'b1;
        sum[macro].bytes   <= base.bytes + BYTES_WIDTH'(add_length);
      end
    end
  end

endmodule
