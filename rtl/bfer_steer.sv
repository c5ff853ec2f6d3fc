// =============================================================================
// bfer_steer.sv : walker choice and walker queue credit
// =============================================================================

module bfer_steer
  import bfer_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,

  // Walker of a checked header
  input  logic [ENTROPY_WIDTH-1:0]     entropy,
  output logic [WALKER_WIDTH-1:0]      walker,

  // Headers arriving and leaving the pipeline ahead of the queues
  input  logic                         header_arrival,
  input  logic                         record_valid,

  // Queue levels
  input  logic [QUEUE_LEVEL_WIDTH-1:0] queue_level [WALKERS],
  output logic                         walker_room
);

  localparam int PRODUCT_WIDTH = ENTROPY_WIDTH + WALKER_WIDTH;
  localparam int LEVEL_WIDTH   = QUEUE_LEVEL_WIDTH + 1;

  logic [2:0]               pipeline_count;
  logic [LEVEL_WIDTH-1:0]   committed;
  logic [WALKERS-1:0]       queue_room;

  // ===========================================================================
  // Walker choice
  // ===========================================================================

  assign walker = WALKER_WIDTH'((PRODUCT_WIDTH'(entropy) * PRODUCT_WIDTH'(WALKERS)) >> ENTROPY_WIDTH);

  // ===========================================================================
  // Headers not yet queued
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      pipeline_count <= '0;
    end else begin
      pipeline_count <= pipeline_count + 3'(header_arrival) - 3'(record_valid);
    end
  end

  // A header that transferred at the last edge is counted too
  assign committed = LEVEL_WIDTH'(pipeline_count) + LEVEL_WIDTH'(header_arrival);

  // ===========================================================================
  // Room for one more header in every queue
  // ===========================================================================

  for (genvar index = 0; index < WALKERS; index++) begin : g_room
    assign queue_room[index] = LEVEL_WIDTH'(queue_level[index]) + committed < LEVEL_WIDTH'(QUEUE_DEPTH);
  end

  assign walker_room = &queue_room;

endmodule
