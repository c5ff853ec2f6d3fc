// =============================================================================
// bfer_walker.sv : list walker with one-cycle node loop
// =============================================================================

module bfer_walker
  import bfer_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,
  input  logic                          phase,

  // Queue push
  input  logic                          push,
  input  walk_t                         push_walk,
  output logic [QUEUE_LEVEL_WIDTH-1:0]  queue_level,

  // List writes
  input  logic                          list_write,
  input  logic                          list_write_all,
  input  logic [NODE_WIDTH-1:0]         list_index,
  input  logic [LIST_WORD_WIDTH-1:0]    list_word,

  // Descriptor register
  output logic                          out_valid,
  output descriptor_t                   out_descriptor,
  output logic                          out_epoch,
  input  logic                          out_taken,
  output logic                          list_error
);

  localparam logic PARITY        = 1'(INDEX % 2);
  localparam int   ARRAY_DEPTH   = QUEUE_DEPTH - 1;
  localparam int   POINTER_WIDTH = $clog2(ARRAY_DEPTH);

  // Queue
  walk_t                          array [ARRAY_DEPTH];
  logic [POINTER_WIDTH-1:0]       array_write;
  logic [POINTER_WIDTH-1:0]       array_read;
  logic [QUEUE_LEVEL_WIDTH-1:0]   array_fill;
  logic                           array_empty;
  logic                           array_push;
  logic                           array_pop;
  walk_t                          array_front;
  logic                           next_valid;
  walk_t                          next;
  logic                           next_load;

  // Current walk
  logic                           walking;
  logic [COUNT_WIDTH-1:0]         remaining;
  logic [INDEX_WIDTH-1:0]         read_index;
  logic [HANDLE_WIDTH-1:0]        walk_handle;
  logic [VRF_WIDTH-1:0]           walk_vrf;
  logic                           walk_epoch;

  // List write registers
  logic                           table_write;
  logic                           table_write_all;
  logic [NODE_WIDTH-1:0]          table_address;
  list_word_t                     table_word;

  // Node loop
  logic                           own_edge;
  logic                           emit;
  logic                           continue_walk;
  logic                           start_walk;
  logic                           read_pending;
  logic                           node_full;
  list_word_t                     node;
  logic                           write_now;
  logic [NODE_WIDTH-1:0]          address;
  list_word_t                     read_data;
  logic                           last;

  // ===========================================================================
  // Loop decisions
  // ===========================================================================

  // Reads go only on edges of this walker's parity
  assign own_edge = phase == PARITY;

  // A node leaves for the descriptor register as its successor is read
  assign emit          = own_edge & node_full & ~out_valid;
  assign continue_walk = emit & walking;
  assign start_walk    = own_edge & ~walking & next_valid & (~node_full | ~out_valid) & ~table_write_all;

  // ===========================================================================
  // List write registers
  // ===========================================================================

  // The table port issues each list write one cycle ahead, so these
  // registers can sit beside the macro. They have no reset, so that a core
  // reset never cuts off an issued write in some copies only. They clear by
  // following the table port, which is reset.
  always_ff @(posedge clock) begin
    table_write     <= list_write;
    table_write_all <= list_write_all;
    table_address   <= list_index;
    table_word      <= list_word;
  end

  // ===========================================================================
  // List macro
  // ===========================================================================

  // List writes take the edges that reads leave free, every edge during a clear
  assign write_now = table_write & (table_write_all | ~own_edge);

  // Next address straight from the node register
  always_comb begin
    if (write_now) begin
      address = table_address;
    end else if (start_walk) begin
      address = next.head;
    end else begin
      address = node.next;
    end
  end

  bfer_sram_2048x39 u_sram (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .enable       (continue_walk | start_walk | write_now),
    .write_enable (write_now),
    .address      (address),
    .write_data   (table_word),
    .read_data    (read_data)
  );

  // ===========================================================================
  // Node register
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
      node_full    <= 1'b0;
    end else begin
      read_pending <= continue_walk | start_walk;
      if (read_pending) begin
        node_full <= 1'b1;
      end else if (emit) begin
        node_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      node <= read_data;
    end
  end

  // ===========================================================================
  // Current walk
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      walking <= 1'b0;
    end else if (start_walk) begin
      walking <= next.count != COUNT_WIDTH'(1);
    end else if (continue_walk) begin
      walking <= remaining != COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clock) begin
    if (start_walk) begin
      remaining   <= next.count - 1'b1;
      read_index  <= '0;
      walk_handle <= next.handle;
      walk_vrf    <= next.vrf;
      walk_epoch  <= next.epoch;
    end else if (continue_walk) begin
      remaining   <= remaining - 1'b1;
      read_index  <= read_index + 1'b1;
    end
  end

  // ===========================================================================
  // Descriptor register
  // ===========================================================================

  assign last = ~walking;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid  <= 1'b0;
      list_error <= 1'b0;
    end else begin
      if (emit) begin
        out_valid <= 1'b1;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
      list_error <= emit & (node.last != last);
    end
  end

  always_ff @(posedge clock) begin
    if (emit) begin
      out_descriptor.handle     <= walk_handle;
      out_descriptor.bfr_id     <= node.bfr_id;
      out_descriptor.port       <= node.port;
      out_descriptor.vrf        <= walk_vrf;
      out_descriptor.index      <= read_index;
      out_descriptor.last       <= last;
      out_descriptor.list_error <= node.last != last;
      out_descriptor.walker     <= WALKER_WIDTH'(INDEX);
      out_epoch                 <= walk_epoch;
    end
  end

  // ===========================================================================
  // Queue, a front register ahead of an array
  // ===========================================================================

  assign array_empty = array_fill == '0;
  assign next_load   = start_walk | ~next_valid;
  assign array_pop   = next_load & ~array_empty;
  assign array_push  = push & ~(next_load & array_empty);

  always_ff @(posedge clock) begin
    if (reset) begin
      next_valid  <= 1'b0;
      array_write <= '0;
      array_read  <= '0;
      array_fill  <= '0;
      queue_level <= '0;
    end else begin
      if (next_load) begin
        next_valid <= ~array_empty | push;
      end
      if (array_push) begin
        array_write <= (array_write == POINTER_WIDTH'(ARRAY_DEPTH - 1)) ? '0 : array_write + 1'b1;
      end
      if (array_pop) begin
        array_read <= (array_read == POINTER_WIDTH'(ARRAY_DEPTH - 1)) ? '0 : array_read + 1'b1;
      end
      array_fill  <= array_fill + QUEUE_LEVEL_WIDTH'(array_push) - QUEUE_LEVEL_WIDTH'(array_pop);
      queue_level <= queue_level + QUEUE_LEVEL_WIDTH'(push) - QUEUE_LEVEL_WIDTH'(start_walk);
    end
  end

  // Entry at the read pointer, by constant indices only
  always_comb begin
    array_front = array[0];
    for (int entry = 1; entry < ARRAY_DEPTH; entry++) begin
      if (array_read == POINTER_WIDTH'(entry)) begin
        array_front = array[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (next_load) begin
      next <= array_empty ? push_walk : array_front;
    end
  end

  always_ff @(posedge clock) begin
    if (array_push) begin
      array[array_write] <= push_walk;
    end
  end

endmodule
