// =============================================================================
// bfer_lanes.sv : walker descriptors onto the replica lanes
// =============================================================================

module bfer_lanes
  import bfer_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             port_reset,

  // Walker descriptor registers
  input  logic [WALKERS-1:0]               walker_valid,
  input  descriptor_t                      walker_descriptor [WALKERS],
  input  logic [WALKERS-1:0]               walker_epoch,
  output logic [WALKERS-1:0]               walker_taken,

  // Replica lanes
  output logic [LANES-1:0]                 rep_valid,
  input  logic [LANES-1:0]                 rep_ready,
  output logic [LANES*DESCRIPTOR_WIDTH-1:0] rep_data,

  // Walks whose last descriptor has left
  output logic [LANES-1:0]                 walk_left,
  output logic [LANES-1:0]                 walk_left_epoch
);

  // Walker at a position on a lane, or -1
  function automatic int lane_walker(input int lane, input int position);
    int found;
    found = 0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (lane_of_walker(walker) == lane) begin
        if (found == position) begin
          return walker;
        end
        found++;
      end
    end
    return -1;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST  = lane_walker(lane, 0);
    localparam int SECOND = lane_walker(lane, 1);

    logic        valid;
    descriptor_t descriptor;
    logic        epoch;
    logic        left;
    logic        left_epoch;

    if (FIRST < 0) begin : g_unused
      assign valid      = 1'b0;
      assign descriptor = '0;
      assign epoch      = 1'b0;

    end else begin : g_used
      logic        load;
      logic        source_valid;
      descriptor_t source_descriptor;
      logic        source_epoch;

      // The ready input loads the lane register directly
      assign load = ~valid | rep_ready[lane];

      if (SECOND < 0) begin : g_single
        assign source_valid          = walker_valid[FIRST];
        assign source_descriptor     = walker_descriptor[FIRST];
        assign source_epoch          = walker_epoch[FIRST];
        assign walker_taken[FIRST]   = load & walker_valid[FIRST];

      end else begin : g_pair
        logic second_turn;
        logic select_second;

        // The two walkers read on opposite edges and take turns, and the
        // select comes from registers only.
        assign select_second         = walker_valid[SECOND] & (second_turn | ~walker_valid[FIRST]);
        assign source_valid          = walker_valid[FIRST] | walker_valid[SECOND];
        assign source_descriptor     = select_second ? walker_descriptor[SECOND] : walker_descriptor[FIRST];
        assign source_epoch          = select_second ? walker_epoch[SECOND] : walker_epoch[FIRST];
        assign walker_taken[FIRST]   = load & walker_valid[FIRST] & ~select_second;
        assign walker_taken[SECOND]  = load & select_second;

        always_ff @(posedge clock) begin
          if (reset) begin
            second_turn <= 1'b0;
          end else if (load & source_valid) begin
            second_turn <= ~select_second;
          end
        end
      end

      always_ff @(posedge clock) begin
        if (port_reset) begin
          valid <= 1'b0;
        end else if (load) begin
          valid <= source_valid;
        end
      end

      always_ff @(posedge clock) begin
        if (load) begin
          descriptor <= source_descriptor;
          epoch      <= source_epoch;
        end
      end
    end

    // Walk departures
    always_ff @(posedge clock) begin
      if (reset) begin
        left <= 1'b0;
      end else begin
        left <= valid & rep_ready[lane] & descriptor.last;
      end
    end

    always_ff @(posedge clock) begin
      left_epoch <= epoch;
    end

    assign rep_valid[lane]                                       = valid;
    assign rep_data[lane * DESCRIPTOR_WIDTH +: DESCRIPTOR_WIDTH] = descriptor;
    assign walk_left[lane]                                       = left;
    assign walk_left_epoch[lane]                                 = left_epoch;
  end

endmodule
