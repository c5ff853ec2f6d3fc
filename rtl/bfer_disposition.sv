// =============================================================================
// bfer_disposition.sv : record formation and disposition port
// =============================================================================

module bfer_disposition
  import bfer_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        port_reset,

  // Compared header
  input  logic                        compare_valid,
  input  logic [REASON_WIDTH-1:0]     compare_reason,
  input  logic [WAYS-1:0]             compare_first,
  input  logic [WAYS-1:0]             compare_in_range,
  input  logic [COUNT_WIDTH-1:0]      compare_count [WAYS],
  input  logic [NODE_WIDTH-1:0]       compare_head  [WAYS],
  input  logic [VRF_WIDTH-1:0]        compare_vrf,
  input  logic [WALKER_WIDTH-1:0]     compare_walker,
  input  logic [HANDLE_WIDTH-1:0]     compare_handle,
  input  logic                        compare_epoch,

  // Configuration
  input  logic                        miss_drop,
  input  logic                        proto_drop,

  // Record stage, also the walker queue push
  output logic                        record_valid,
  output logic [OUTCOME_WIDTH-1:0]    record_outcome,
  output logic                        record_epoch,
  output logic [WALKER_WIDTH-1:0]     record_walker,
  output walk_t                       record_walk,

  // Disposition port
  output logic                        disp_valid,
  input  logic                        disp_ready,
  output logic [RECORD_WIDTH-1:0]     disp_data,

  // Arrivals, room and departures
  input  logic                        header_arrival,
  input  logic                        header_waited,
  output logic                        disposition_room,
  output logic                        record_left,
  output logic                        record_left_epoch
);

  localparam int POINTER_WIDTH = $clog2(DISPOSITION_DEPTH);
  localparam int FILL_WIDTH    = $clog2(DISPOSITION_DEPTH + 1);
  localparam int ROOM_WIDTH    = $clog2(DISPOSITION_ROOM + 2);
  localparam int ENTRY_WIDTH   = RECORD_WIDTH + 1;

  // Select
  logic                        any_hit;
  logic                        hit_in_range;
  logic [COUNT_WIDTH-1:0]      hit_count;
  logic [NODE_WIDTH-1:0]       hit_head;
  logic [REASON_WIDTH-1:0]     reason;
  logic [OUTCOME_WIDTH-1:0]    outcome;
  record_t                     record_next;

  // Record stage
  record_t                     record;
  logic [VRF_WIDTH-1:0]        record_vrf;
  logic [NODE_WIDTH-1:0]       record_head;

  // Latency alignment
  logic [RECORD_STAGES-1:0]    waited_line;
  logic                        record_waited;
  logic                        late_valid;
  logic [ENTRY_WIDTH-1:0]      late_entry;
  logic                        arrive_valid;
  logic [ENTRY_WIDTH-1:0]      arrive_entry;

  // Output FIFO
  logic [ENTRY_WIDTH-1:0]      fifo [DISPOSITION_DEPTH];
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [FILL_WIDTH-1:0]       fifo_fill;
  logic                        fifo_empty;
  logic [ENTRY_WIDTH-1:0]      fifo_head;
  logic                        source_valid;
  logic [ENTRY_WIDTH-1:0]      source_entry;
  logic                        take;
  logic                        push;
  logic                        pop;

  // Skid and output registers
  logic                        skid_valid;
  logic [ENTRY_WIDTH-1:0]      skid_entry;
  logic                        output_epoch;
  logic                        output_load;

  // Headers holding a disposition slot
  logic [ROOM_WIDTH-1:0]       holding;

  // ===========================================================================
  // Route select and record
  // ===========================================================================

  // The lowest hitting way and its count check come registered, one-hot
  always_comb begin
    hit_count = '0;
    hit_head  = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_count |= {COUNT_WIDTH{compare_first[way]}} & compare_count[way];
      hit_head  |= {NODE_WIDTH{compare_first[way]}} & compare_head[way];
    end
  end

  assign any_hit      = |compare_first;
  assign hit_in_range = |(compare_first & compare_in_range);

  always_comb begin
    if (compare_reason != REASON_NONE) begin
      reason = compare_reason;
    end else if (~any_hit) begin
      reason = REASON_ROUTE_MISS;
    end else if (~hit_in_range) begin
      reason = REASON_COUNT;
    end else begin
      reason = REASON_NONE;
    end
  end

  always_comb begin
    if (reason == REASON_NONE) begin
      outcome = OUTCOME_REPLICATE;
    end else if (((reason == REASON_PROTO) & ~proto_drop) | ((reason == REASON_ROUTE_MISS) & ~miss_drop)) begin
      outcome = OUTCOME_PUNT;
    end else begin
      outcome = OUTCOME_DROP;
    end
  end

  assign record_next.handle   = compare_handle;
  assign record_next.outcome  = outcome;
  assign record_next.reason   = reason;
  assign record_next.reserved = '0;
  assign record_next.count    = (reason == REASON_NONE) ? hit_count : '0;

  // ===========================================================================
  // Record stage
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= compare_valid;
    end
  end

  always_ff @(posedge clock) begin
    record           <= record_next;
    record_outcome   <= outcome;
    record_epoch     <= compare_epoch;
    record_walker    <= compare_walker;
    record_vrf       <= compare_vrf;
    record_head      <= hit_head;
  end

  assign record_walk = '{
    handle: record.handle,
    vrf:    record_vrf,
    count:  record.count,
    head:   record_head,
    epoch:  record_epoch
  };

  // ===========================================================================
  // Latency alignment
  // ===========================================================================

  // A header that waited a cycle in the header register for its slot reaches
  // the record stage one cycle later after its transfer than one that entered
  // at once. The record of the latter waits that cycle here, so every record
  // is offered at the same latency. Records come at header edges alone, so
  // a waiting record never meets a new one.
  always_ff @(posedge clock) begin
    if (reset) begin
      waited_line <= '0;
      late_valid  <= 1'b0;
    end else begin
      waited_line <= {waited_line[RECORD_STAGES-2:0], header_waited};
      late_valid  <= record_valid & ~record_waited;
    end
  end

  assign record_waited = waited_line[RECORD_STAGES-1];

  always_ff @(posedge clock) begin
    late_entry <= {record_epoch, record};
  end

  assign arrive_valid = late_valid | (record_valid & record_waited);
  assign arrive_entry = late_valid ? late_entry : {record_epoch, record};

  // ===========================================================================
  // Output FIFO, passed through when empty
  // ===========================================================================

  assign fifo_empty   = fifo_fill == '0;
  assign source_valid = ~fifo_empty | arrive_valid;
  // The pointers wrap at five entries, so the head is read by compare, and
  // a pointer value past the last entry, which no run reaches, reads zero
  // rather than an undefined word that the equivalence proof cannot match.
  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < DISPOSITION_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        fifo_head = fifo[entry];
      end
    end
  end

  assign source_entry = fifo_empty ? arrive_entry : fifo_head;

  // The skid register decides, so the port ready never reaches this logic
  assign take = source_valid & ~skid_valid;
  assign pop  = take & ~fifo_empty;
  assign push = arrive_valid & ~(take & fifo_empty);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_fill     <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DISPOSITION_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DISPOSITION_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_fill <= fifo_fill + FILL_WIDTH'(push) - FILL_WIDTH'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      fifo[write_pointer] <= arrive_entry;
    end
  end

  // ===========================================================================
  // Skid and output registers
  // ===========================================================================

  assign output_load = ~disp_valid | disp_ready;

  always_ff @(posedge clock) begin
    if (port_reset) begin
      disp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        disp_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid ? ~output_load : take & ~output_load;
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      {output_epoch, disp_data} <= skid_valid ? skid_entry : source_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (~skid_valid) begin
      skid_entry <= source_entry;
    end
  end

  // ===========================================================================
  // Departures and room
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      record_left <= 1'b0;
    end else begin
      record_left <= disp_valid & disp_ready;
    end
  end

  always_ff @(posedge clock) begin
    record_left_epoch <= output_epoch;
  end

  // Counted from the transfer until its record has left
  always_ff @(posedge clock) begin
    if (reset) begin
      holding <= '0;
    end else begin
      holding <= holding + ROOM_WIDTH'(header_arrival) - ROOM_WIDTH'(record_left);
    end
  end

  assign disposition_room = holding + ROOM_WIDTH'(header_arrival) < ROOM_WIDTH'(DISPOSITION_ROOM);

endmodule
