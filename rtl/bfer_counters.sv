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
  output logic                            force_next_slot,

  // Table clear
  input  logic                            clear_write,
  input  logic [MACRO_ADDRESS_WIDTH-1:0]  clear_index
);

  localparam int MACRO_SELECT_WIDTH = CONTEXT_INDEX_WIDTH - MACRO_ADDRESS_WIDTH;
  localparam int WAIT_WIDTH         = $clog2(FORCED_READ_SLOTS + 2);

  // Stages
  logic                            bypass;
  logic [COUNTER_MACROS-1:0]       lookup_here;
  logic [COUNTER_MACROS-1:0]       fetch_here;
  logic [COUNTER_MACROS-1:0]       fetch_bypass;
  logic [LENGTH_WIDTH-1:0]         fetch_length;
  logic                            data_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]  data_index;
  logic [COUNTER_MACROS-1:0]       data_here;
  logic [COUNTER_MACROS-1:0]       data_bypass;
  logic [LENGTH_WIDTH-1:0]         data_length;
  logic                            fetch_valid;
  logic [CONTEXT_INDEX_WIDTH-1:0]  fetch_index;
  logic [COUNTER_MACROS-1:0]       sum_here;
  logic [MACRO_ADDRESS_WIDTH-1:0]  sum_address;

  // Register read
  logic [COUNTER_MACROS-1:0]       macro_busy;
  logic                            read_free;
  logic                            read_issue;
  logic                            read_taken;
  logic                            read_capture;
  logic                            read_load;
  logic [MACRO_SELECT_WIDTH-1:0]   capture_macro;
  logic [WAIT_WIDTH-1:0]           wait_slots;

  // Table clear
  logic                            table_clear;
  logic [MACRO_ADDRESS_WIDTH-1:0]  table_address;

  // Macros
  logic [COUNTER_MACROS-1:0]       macro_read;
  logic [COUNTER_MACROS-1:0]       macro_fetched;
  counter_word_t                   read_data [COUNTER_MACROS];
  counter_word_t                   read_word [COUNTER_MACROS];
  counter_word_t                   sum       [COUNTER_MACROS];

  // ===========================================================================
  // Same-context bypass
  // ===========================================================================

  // The header of the next slot reads its word before the write-back of the
  // one ahead, so it skips the macro read and adds to the pending sum.
  assign bypass = data_valid & (data_index == lookup_context_index);

  for (genvar macro = 0; macro < COUNTER_MACROS; macro++) begin : g_here
    assign lookup_here[macro] = lookup_count & (lookup_context_index[10:8] == 3'(macro));
  end

  // ===========================================================================
  // Stage registers
  // ===========================================================================

  // The bypass and macro selects are kept per macro to hold their fanout to
  // one word each.
  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_here  <= '0;
      data_valid  <= 1'b0;
      data_here   <= '0;
      sum_here    <= '0;
    end else begin
      fetch_valid <= lookup_count;
      fetch_here  <= lookup_here;
      data_valid  <= fetch_valid;
      data_here   <= fetch_here;
      sum_here    <= data_here;
    end
  end

  always_ff @(posedge clock) begin
    fetch_bypass <= lookup_here & {COUNTER_MACROS{bypass}};
    fetch_length <= lookup_length;
    fetch_index  <= lookup_context_index;
    data_bypass  <= fetch_bypass;
    data_length  <= fetch_length;
    data_index   <= fetch_index;
    sum_address  <= data_index[7:0];
  end

  // ===========================================================================
  // Register read
  // ===========================================================================

  // Macros used by a header read or write-back at the next edge
  assign macro_busy = (lookup_here & ~{COUNTER_MACROS{bypass}}) | sum_here;

  assign read_free  = ~macro_busy[read_index[10:8]];
  assign read_issue = read_request & ~read_taken & read_free;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_taken   <= 1'b0;
      read_capture <= 1'b0;
      read_load    <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_taken   <= read_request & (read_taken | read_issue);
      read_capture <= read_issue;
      read_load    <= read_capture;
      read_done    <= read_load;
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
    end else if (read_load) begin
      snapshot <= read_word[capture_macro];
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

  // Holds the header port closed for exactly one slot. The header port
  // decides the first cycle of a slot at the header edge before it, when the
  // count has yet to step, so it takes the step ahead.
  assign force_slot      = wait_slots == WAIT_WIDTH'(FORCED_READ_SLOTS);
  assign force_next_slot = read_request & ~read_taken & (wait_slots == WAIT_WIDTH'(FORCED_READ_SLOTS - 1));

  // ===========================================================================
  // Table clear registers
  // ===========================================================================

  // The table port issues the clear one cycle ahead, so these registers can
  // sit beside the macros. Like the other table write registers they have no
  // reset and clear by following the table port.
  always_ff @(posedge clock) begin
    table_clear   <= clear_write;
    table_address <= clear_index;
  end

  // ===========================================================================
  // Counter macros, each with its own adder
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      macro_fetched <= '0;
    end else begin
      macro_fetched <= macro_read;
    end
  end

  for (genvar macro = 0; macro < COUNTER_MACROS; macro++) begin : g_macro
    logic                           header_read;
    logic                           register_read;
    logic                           write_enable;
    logic [MACRO_ADDRESS_WIDTH-1:0] address;
    counter_word_t                  write_word;
    counter_word_t                  base;

    assign header_read        = lookup_here[macro] & ~bypass;
    assign register_read      = read_issue & (read_index[10:8] == 3'(macro));
    assign macro_read[macro]  = header_read | register_read;
    assign write_enable       = sum_here[macro] | table_clear;

    always_comb begin
      if (table_clear) begin
        address = table_address;
      end else if (sum_here[macro]) begin
        address = sum_address;
      end else if (header_read) begin
        address = lookup_context_index[7:0];
      end else begin
        address = read_index[7:0];
      end
    end

    assign write_word = table_clear ? '0 : sum[macro];

    bfer_sram_256x64 u_sram (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .enable       (macro_read[macro] | write_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_word),
      .read_data    (read_data[macro])
    );

    // Read data register, so the adder starts from a flip-flop
    always_ff @(posedge clock) begin
      if (macro_fetched[macro]) begin
        read_word[macro] <= read_data[macro];
      end
    end

    // Pending sum, written back at the edge after it is formed
    assign base = data_bypass[macro] ? sum[macro] : read_word[macro];

    always_ff @(posedge clock) begin
      if (data_here[macro]) begin
        sum[macro].packets <= base.packets + 1'b1;
        sum[macro].bytes   <= base.bytes + BYTES_WIDTH'(data_length);
      end
    end
  end

endmodule
