// =============================================================================
// bfer_table_port.sv : core registers, table writes, clear and fence
// =============================================================================

module bfer_table_port
  import bfer_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            reset_seen,
  input  logic                            phase,

  // Request from the AXI domain
  input  logic                            request,
  input  logic                            request_write,
  input  logic [15:0]                     request_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     request_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [STAGE_WIDTH-1:0]          stage_word,
  output logic                            done,
  output logic [31:0]                     done_data,
  output logic                            done_error,
  output logic                            busy,

  // Configuration
  output logic                            enable,
  output logic                            miss_drop,
  output logic                            proto_drop,
  output logic [VRF_WIDTH-1:0]            default_vrf,
  output logic [BIFT_ENTRIES-1:0]         bift_valid,
  output logic [BIFT_ID_WIDTH-1:0]        bift_id       [BIFT_ENTRIES],
  output logic [BSL_WIDTH-1:0]            bift_bsl      [BIFT_ENTRIES],
  output logic [7:0]                      bift_select   [BIFT_ENTRIES],
  output logic [BIFT_ENTRIES-1:0]         bift_in_range,

  // Header port control
  output logic                            clear_closing,
  output logic                            epoch,
  input  logic                            hdr_ready,
  input  logic                            header_arrival,
  input  logic                            header_epoch,

  // Header events
  input  logic                            record_valid,
  input  logic [OUTCOME_WIDTH-1:0]        record_outcome,
  input  logic                            record_epoch,
  input  logic                            record_left,
  input  logic                            record_left_epoch,
  input  logic [LANES-1:0]                walk_left,
  input  logic [LANES-1:0]                walk_left_epoch,
  input  logic [WALKERS-1:0]              list_error,

  // Table writes
  output logic                            write_context,
  output logic                            write_route,
  output logic                            write_counter,
  output logic                            write_all,
  output logic [INDEX_WIDTH-1:0]          write_index,
  output logic [STAGE_WIDTH-1:0]          write_word,

  // List writes, one stage nearer the walkers
  output logic                            list_write,
  output logic                            list_write_all,
  output logic [NODE_WIDTH-1:0]           list_index,
  output logic [LIST_WORD_WIDTH-1:0]      list_word,

  // Counter reads
  output logic                            counter_request,
  output logic [CONTEXT_INDEX_WIDTH-1:0]  counter_index,
  input  logic                            counter_done,
  input  logic [63:0]                     snapshot
);

  localparam logic [31:0] IDENTITY = {16'h4246, 8'(WALKERS), 8'h01};
  localparam int          STATS    = 4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COMMIT,
    STATE_COUNTER,
    STATE_DONE
  } state_t;

  // Decode, registered ahead of the request
  logic                          decoded;
  logic                          word_id;
  logic                          word_control;
  logic                          word_status;
  logic                          word_command;
  logic                          word_default_vrf;
  logic                          word_bift;
  logic                          word_stat;
  logic                          word_commit;
  logic                          word_counter;
  logic [1:0]                    bift_entry;
  logic [2:0]                    commit_table;
  logic                          commit_known;
  logic                          read_only;
  logic                          mapped;
  logic [31:0]                   read_word;

  // Requests
  state_t                        state;
  logic                          accept;
  logic                          commit_issue;
  logic [1:0]                    pending_table;
  logic [INDEX_WIDTH-1:0]        pending_index;
  logic [STAGE_WIDTH-1:0]        pending_word;
  logic                          commit_context;
  logic                          commit_route;
  logic                          commit_list;
  logic                          write_list;
  logic                          finish;
  logic [31:0]                   finish_data;
  logic                          finish_error;

  // Configuration fields
  logic [7:0]                    bift_own_bit [BIFT_ENTRIES];

  // Clear and fence
  logic                          clear_busy;
  logic                          fence_busy;
  logic                          zeroing;
  logic [CONTEXT_INDEX_WIDTH-1:0] clear_index;
  logic                          clear_start;
  logic                          fence_start;
  logic [OUTSTANDING_WIDTH-1:0]  outstanding [2];
  logic                          drained;
  logic                          old_epoch_done;
  logic                          idle;

  // Statistics
  logic [31:0]                   stat [STATS];
  logic [$clog2(WALKERS+1)-1:0]  list_errors;
  logic [$clog2(WALKERS+1)-1:0]  list_errors_seen;

  // ===========================================================================
  // Address decode
  // ===========================================================================

  // The request's address and data stay unchanged while it is raised, so
  // their decode is registered here and the request is taken one cycle
  // later, with the decode complete.
  assign bift_entry   = request_address[2:1];
  assign commit_table = request_data[30:28];

  always_ff @(posedge clock) begin
    if (reset) begin
      decoded <= 1'b0;
    end else begin
      decoded <= request;
    end
  end

  always_ff @(posedge clock) begin
    word_id          <= request_address == 16'h0000;
    word_control     <= request_address == 16'h0001;
    word_status      <= request_address == 16'h0002;
    word_command     <= request_address == 16'h0003;
    word_default_vrf <= request_address == 16'h0004;
    word_bift        <= request_address[15:3] == 13'h0001;
    word_stat        <= request_address[15:2] == 14'h0004;
    word_commit      <= request_address == 16'h0044;
    word_counter     <= request_address[15:12] == 4'h4;
    commit_known     <= (commit_table == 3'(TABLE_CONTEXT))
                      | (commit_table == 3'(TABLE_ROUTE))
                      | (commit_table == 3'(TABLE_LIST));
  end

  assign mapped    = word_id | word_control | word_status | word_command | word_default_vrf
                   | word_bift | word_stat | word_commit | word_counter;
  assign read_only = word_id | word_status | word_stat | word_counter;

  // Register values are taken one cycle before the request
  always_ff @(posedge clock) begin
    read_word <= '0;
    if (request_address == 16'h0000) begin
      read_word <= IDENTITY;
    end else if (request_address == 16'h0001) begin
      read_word[2:0] <= {proto_drop, miss_drop, enable};
    end else if (request_address == 16'h0002) begin
      read_word[2:0] <= {idle, fence_busy, clear_busy};
    end else if (request_address == 16'h0004) begin
      read_word[VRF_WIDTH-1:0] <= default_vrf;
    end else if ((request_address[15:3] == 13'h0001) & ~request_address[0]) begin
      read_word[31]                <= bift_valid[bift_entry];
      read_word[BIFT_ID_WIDTH-1:0] <= bift_id[bift_entry];
    end else if (request_address[15:3] == 13'h0001) begin
      read_word[11:0] <= {bift_bsl[bift_entry], bift_own_bit[bift_entry]};
    end else if (request_address[15:2] == 14'h0004) begin
      read_word <= stat[request_address[1:0]];
    end else if (request_address[15:12] == 4'h4) begin
      read_word <= snapshot[63:32];
    end
  end

  // ===========================================================================
  // Request handling
  // ===========================================================================

  // Nothing starts once the core reset is seen, so a write that the AXI side
  // ends with SLVERR has done nothing. A write taken before raises its done
  // level by the edge at which the pin register takes the reset, and the
  // level outlasts the first AXI edge that sees the reset.
  assign accept       = (state == STATE_IDLE) & request & decoded & ~reset_seen;
  assign commit_issue = (state == STATE_COMMIT) & ~clear_busy & ~phase & ~reset_seen;

  // Requests that finish at once
  always_comb begin
    finish       = 1'b0;
    finish_data  = '0;
    finish_error = 1'b0;
    if (accept) begin
      if (~mapped) begin
        finish       = 1'b1;
        finish_error = 1'b1;
      end else if (request_write & (read_only | (word_commit & ~commit_known))) begin
        finish       = 1'b1;
        finish_error = 1'b1;
      end else if (request_write & ~word_commit) begin
        finish = 1'b1;
      end else if (~request_write & ~(word_counter & ~request_address[0])) begin
        finish      = 1'b1;
        finish_data = read_word;
      end
    end else if ((state == STATE_COUNTER) & counter_done) begin
      finish      = 1'b1;
      finish_data = snapshot[31:0];
    end else if (commit_issue) begin
      finish = 1'b1;
    end
  end

  // Each macro group registers the write once more beside its macros, and
  // the lists once more on the way. A write is therefore issued in a phase 0
  // cycle, so a context or route macro takes it on an even edge, away from
  // lookup reads. A list write stays up for two cycles, so each parity group
  // of walkers takes it on an edge it does not read on.
  //
  // The done level rises at the issue, as the write stages beyond have no
  // reset and always finish it. Lists wait for phase 0 as well: when a core
  // reset follows the issue at once, the phase register is reset to 0 just
  // before the last list write, which is the value that write expects.
  always_ff @(posedge clock) begin
    if (reset) begin
      state           <= STATE_IDLE;
      commit_context  <= 1'b0;
      commit_route    <= 1'b0;
      commit_list     <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      commit_context <= commit_issue & (pending_table == 2'(TABLE_CONTEXT));
      commit_route   <= commit_issue & (pending_table == 2'(TABLE_ROUTE));
      commit_list    <= (commit_issue & (pending_table == 2'(TABLE_LIST))) | (commit_list & phase);
      case (state)
        STATE_IDLE: begin
          if (finish) begin
            state <= STATE_DONE;
          end else if (accept & word_commit) begin
            state <= STATE_COMMIT;
          end else if (accept) begin
            state <= STATE_COUNTER;
          end
        end
        STATE_COMMIT: begin
          if (finish) begin
            state <= STATE_DONE;
          end
        end
        STATE_COUNTER: begin
          counter_request <= ~clear_busy & ~counter_done;
          if (finish) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (~request) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      pending_table <= commit_table[1:0];
      pending_index <= request_data[INDEX_WIDTH-1:0];
      counter_index <= request_address[11:1];
    end
  end

  // The staged word is taken with the request. An AXI reset may zero the
  // staging registers before the write issues, and the entry must still end
  // with its old word or the staged one.
  always_ff @(posedge clock) begin
    if (accept & word_commit) begin
      pending_word <= stage_word;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      done_data  <= '0;
      done_error <= 1'b0;
    end else if (finish) begin
      done_data  <= finish_data;
      done_error <= finish_error;
    end
  end

  assign done = state == STATE_DONE;
  assign busy = state != STATE_IDLE;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      enable       <= 1'b0;
      miss_drop    <= 1'b0;
      proto_drop   <= 1'b0;
      default_vrf  <= '0;
      bift_valid   <= '0;
      bift_id      <= '{default: '0};
      bift_bsl     <= '{default: '0};
      bift_own_bit <= '{default: '0};
    end else if (accept & request_write) begin
      if (word_control) begin
        enable     <= request_data[0];
        miss_drop  <= request_data[1];
        proto_drop <= request_data[2];
      end
      if (word_default_vrf) begin
        default_vrf <= request_data[VRF_WIDTH-1:0];
      end
      if (word_bift & ~request_address[0]) begin
        bift_valid[bift_entry] <= request_data[31];
        bift_id[bift_entry]    <= request_data[BIFT_ID_WIDTH-1:0];
      end
      if (word_bift & request_address[0]) begin
        bift_bsl[bift_entry]     <= request_data[11:8];
        bift_own_bit[bift_entry] <= request_data[7:0];
      end
    end
  end

  // Own bit position in the top 256 bits of the BitString field
  for (genvar entry = 0; entry < BIFT_ENTRIES; entry++) begin : g_own_bit
    always_ff @(posedge clock) begin
      case (bift_bsl[entry])
        4'd1: begin
          bift_select[entry]   <= 8'd192 + bift_own_bit[entry];
          bift_in_range[entry] <= bift_own_bit[entry] < 8'd64;
        end
        4'd2: begin
          bift_select[entry]   <= 8'd128 + bift_own_bit[entry];
          bift_in_range[entry] <= bift_own_bit[entry] < 8'd128;
        end
        4'd3: begin
          bift_select[entry]   <= bift_own_bit[entry];
          bift_in_range[entry] <= 1'b1;
        end
        default: begin
          bift_select[entry]   <= bift_own_bit[entry];
          bift_in_range[entry] <= 1'b0;
        end
      endcase
    end
  end

  // ===========================================================================
  // Outstanding headers per epoch
  // ===========================================================================

  for (genvar side = 0; side < 2; side++) begin : g_epoch
    logic                         arrival;
    logic                         walk_arrival;
    logic                         record_departure;
    logic [LANES-1:0]             walk_departure;
    logic [OUTSTANDING_WIDTH-1:0] departures;

    // A header holds one count for its record and one for its walk
    assign arrival          = header_arrival & (header_epoch == 1'(side));
    assign walk_arrival     = record_valid & (record_outcome == OUTCOME_REPLICATE) & (record_epoch == 1'(side));
    assign record_departure = record_left & (record_left_epoch == 1'(side));
    assign walk_departure   = walk_left & ((side == 1) ? walk_left_epoch : ~walk_left_epoch);

    always_comb begin
      departures = OUTSTANDING_WIDTH'(record_departure);
      for (int lane = 0; lane < LANES; lane++) begin
        departures = departures + OUTSTANDING_WIDTH'(walk_departure[lane]);
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        outstanding[side] <= '0;
      end else begin
        outstanding[side] <= outstanding[side]
                           + OUTSTANDING_WIDTH'(arrival)
                           + OUTSTANDING_WIDTH'(walk_arrival)
                           - departures;
      end
    end
  end

  assign drained        = (outstanding[0] == '0) & (outstanding[1] == '0) & ~header_arrival;
  assign old_epoch_done = (outstanding[~epoch] == '0) & ~(header_arrival & (header_epoch != epoch));
  assign idle           = drained;

  // ===========================================================================
  // Fence and clear
  // ===========================================================================

  assign clear_start = accept & request_write & word_command & request_data[0] & ~clear_busy;

  // The header port decides a slot's first cycle one cycle ahead, so it sees
  // a clear that starts at the same edge.
  assign clear_closing = clear_busy | clear_start;
  assign fence_start = accept & request_write & word_command & request_data[1] & ~fence_busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      epoch      <= 1'b0;
      fence_busy <= 1'b0;
    end else if (fence_start) begin
      epoch      <= ~epoch;
      fence_busy <= 1'b1;
    end else if (old_epoch_done) begin
      fence_busy <= 1'b0;
    end
  end

  // Zeroing starts once every accepted header is finished and no header can
  // transfer at the next edge.
  always_ff @(posedge clock) begin
    if (reset) begin
      clear_busy  <= 1'b0;
      zeroing     <= 1'b0;
      clear_index <= '0;
    end else if (clear_start) begin
      clear_busy  <= 1'b1;
      clear_index <= '0;
    end else if (clear_busy & ~zeroing) begin
      zeroing <= drained & ~hdr_ready;
    end else if (zeroing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == CONTEXT_INDEX_WIDTH'(LIST_DEPTH - 1)) begin
        zeroing    <= 1'b0;
        clear_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Table writes
  // ===========================================================================

  // A clear writes every macro at once, the 256-word tables in its first
  // 256 cycles and the lists in all of them.
  assign write_all     = zeroing;
  assign write_context = zeroing ? clear_index[10:8] == '0 : commit_context;
  assign write_route   = zeroing ? clear_index[10:8] == '0 : commit_route;
  assign write_counter = zeroing & (clear_index[10:8] == '0);
  assign write_list    = zeroing | commit_list;
  assign write_index   = zeroing ? INDEX_WIDTH'(clear_index) : pending_index;

  // The word reaches every macro, so it comes from a register rather than
  // through a select on the clear state. No commit issues while a clear is
  // busy, so the register holds zeros for the whole clear and the word taken
  // with the request again before the commit issues.
  always_ff @(posedge clock) begin
    write_word <= clear_busy ? '0 : pending_word;
  end

  // The list copies lie farthest away, so their writes take one more stage.
  // Like the stages beside the macros it has no reset, so that a core reset
  // never cuts off an issued write, and it clears by following the issue.
  always_ff @(posedge clock) begin
    list_write     <= write_list;
    list_write_all <= write_all;
    list_index     <= write_index[NODE_WIDTH-1:0];
    list_word      <= write_word[LIST_WORD_WIDTH-1:0];
  end

  // ===========================================================================
  // Statistics
  // ===========================================================================

  always_comb begin
    list_errors = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      list_errors = list_errors + $bits(list_errors)'(list_error[walker]);
    end
  end

  // The walkers lie far from here, so their error count is registered
  // before it is added. No walk runs while zeroing.
  always_ff @(posedge clock) begin
    if (reset) begin
      list_errors_seen <= '0;
    end else begin
      list_errors_seen <= list_errors;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | zeroing) begin
      stat <= '{default: '0};
    end else begin
      if (record_valid & (record_outcome == OUTCOME_DROP)) begin
        stat[0] <= stat[0] + 1'b1;
      end
      if (record_valid & (record_outcome == OUTCOME_PUNT)) begin
        stat[1] <= stat[1] + 1'b1;
      end
      if (record_valid & (record_outcome == OUTCOME_REPLICATE)) begin
        stat[2] <= stat[2] + 1'b1;
      end
      stat[3] <= stat[3] + 32'(list_errors_seen);
    end
  end

endmodule
