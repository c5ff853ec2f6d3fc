// =============================================================================
// bfer.sv : BIER egress disposition engine
// =============================================================================

module bfer
  import bfer_pkg::*;
(
  // Clocks, resets and test
  input  logic                              core_clk,
  input  logic                              axi_clk,
  input  logic                              core_rst_n,
  input  logic                              axi_rst_n,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]                       scan_out,

  // Header port
  input  logic                              hdr_valid,
  output logic                              hdr_ready,
  input  logic [HEADER_WIDTH-1:0]           hdr_data,
  input  logic [META_WIDTH-1:0]             hdr_meta,

  // Disposition port
  output logic                              disp_valid,
  input  logic                              disp_ready,
  output logic [RECORD_WIDTH-1:0]           disp_data,

  // Replica lanes
  output logic [LANES-1:0]                  rep_valid,
  input  logic [LANES-1:0]                  rep_ready,
  output logic [LANES*DESCRIPTOR_WIDTH-1:0] rep_data,

  // AXI4-Lite slave
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  input  logic [17:0]                       s_axi_awaddr,
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  input  logic [31:0]                       s_axi_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                        s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,
  output logic [1:0]                        s_axi_bresp,
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  input  logic [17:0]                       s_axi_araddr,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  // Resets
  logic                            core_reset;
  logic                            core_port_reset;
  logic                            core_reset_seen;
  logic                            axi_reset;

  // Ingress
  logic                            phase;
  logic                            header_arrival;
  logic                            header_valid;
  logic                            header_waited;
  logic [HEADER_WIDTH-1:0]         header_data;
  logic [META_WIDTH-1:0]           header_meta;
  logic                            header_epoch;

  // Checker
  logic                            check_valid;
  logic [BFIR_WIDTH-1:0]           check_bfir;
  logic [LABEL_WIDTH-1:0]          check_label;
  logic [ADDRESS_WIDTH-1:0]        check_source;
  logic [ADDRESS_WIDTH-1:0]        check_group;
  logic [ENTROPY_WIDTH-1:0]        check_entropy;
  logic [HANDLE_WIDTH-1:0]         check_handle;
  logic [LENGTH_WIDTH-1:0]         check_length;
  logic                            check_epoch;
  logic [WALKER_WIDTH-1:0]         check_walker;
  logic [REASON_WIDTH-1:0]         verdict_reason;
  logic                            verdict_lookup;

  // Context lookup
  logic                            lookup_valid;
  logic [REASON_WIDTH-1:0]         lookup_reason;
  logic                            lookup_route;
  logic [VRF_WIDTH-1:0]            lookup_vrf;
  logic [ROUTE_HASH_WIDTH-1:0]     lookup_route_address [WAYS];
  logic [ADDRESS_WIDTH-1:0]        lookup_source;
  logic [ADDRESS_WIDTH-1:0]        lookup_group;
  logic [WALKER_WIDTH-1:0]         lookup_walker;
  logic [HANDLE_WIDTH-1:0]         lookup_handle;
  logic                            lookup_epoch;
  logic                            lookup_count;
  logic [CONTEXT_INDEX_WIDTH-1:0]  lookup_context_index;
  logic [LENGTH_WIDTH-1:0]         lookup_length;

  // Route lookup
  logic                            compare_valid;
  logic [REASON_WIDTH-1:0]         compare_reason;
  logic [WAYS-1:0]                 compare_first;
  logic [WAYS-1:0]                 compare_in_range;
  logic [COUNT_WIDTH-1:0]          compare_count [WAYS];
  logic [NODE_WIDTH-1:0]           compare_head  [WAYS];
  logic [VRF_WIDTH-1:0]            compare_vrf;
  logic [WALKER_WIDTH-1:0]         compare_walker;
  logic [HANDLE_WIDTH-1:0]         compare_handle;
  logic                            compare_epoch;

  // Disposition
  logic                            record_valid;
  logic [OUTCOME_WIDTH-1:0]        record_outcome;
  logic                            record_epoch;
  logic [WALKER_WIDTH-1:0]         record_walker;
  walk_t                           record_walk;
  logic                            disposition_room;
  logic                            record_left;
  logic                            record_left_epoch;

  // Steering and walkers
  logic                            walker_room;
  logic [QUEUE_LEVEL_WIDTH-1:0]    queue_level [WALKERS];
  logic [WALKERS-1:0]              walker_valid;
  descriptor_t                     walker_descriptor [WALKERS];
  logic [WALKERS-1:0]              walker_epoch;
  logic [WALKERS-1:0]              walker_taken;
  logic [WALKERS-1:0]              list_error;
  logic [LANES-1:0]                walk_left;
  logic [LANES-1:0]                walk_left_epoch;

  // Counters
  logic                            counter_request;
  logic [CONTEXT_INDEX_WIDTH-1:0]  counter_index;
  logic                            counter_done;
  logic [63:0]                     snapshot;
  logic                            force_slot;
  logic                            force_next_slot;

  // Configuration
  logic                            enable;
  logic                            miss_drop;
  logic                            proto_drop;
  logic [VRF_WIDTH-1:0]            default_vrf;
  logic [BIFT_ENTRIES-1:0]         bift_valid;
  logic [BIFT_ID_WIDTH-1:0]        bift_id       [BIFT_ENTRIES];
  logic [BSL_WIDTH-1:0]            bift_bsl      [BIFT_ENTRIES];
  logic [7:0]                      bift_select   [BIFT_ENTRIES];
  logic [BIFT_ENTRIES-1:0]         bift_in_range;
  logic                            clear_closing;
  logic                            epoch;

  // Table writes
  logic                            write_context;
  logic                            write_route;
  logic                            write_counter;
  logic                            write_all;
  logic [INDEX_WIDTH-1:0]          write_index;
  logic [STAGE_WIDTH-1:0]          write_word;
  logic                            list_write;
  logic                            list_write_all;
  logic [NODE_WIDTH-1:0]           list_index;
  logic [LIST_WORD_WIDTH-1:0]      list_word;

  // Register requests between the domains
  logic                            request;
  logic                            request_write;
  logic [15:0]                     request_address;
  logic [31:0]                     request_data;
  logic [STAGE_WIDTH-1:0]          stage_word;
  logic                            core_done;
  logic [31:0]                     core_data;
  logic                            core_error;
  logic                            core_busy;

  // ===========================================================================
  // Test ports
  // ===========================================================================

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  bfer_reset u_reset (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .core_reset_seen (core_reset_seen),
    .axi_reset       (axi_reset)
  );

  // ===========================================================================
  // Header pipeline
  // ===========================================================================

  bfer_ingress u_ingress (
    .clock            (core_clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .hdr_meta         (hdr_meta),
    .enable           (enable),
    .clear_closing    (clear_closing),
    .walker_room      (walker_room),
    .disposition_room (disposition_room),
    .force_slot       (force_slot),
    .force_next_slot  (force_next_slot),
    .epoch            (epoch),
    .phase            (phase),
    .header_arrival   (header_arrival),
    .header_valid     (header_valid),
    .header_waited    (header_waited),
    .header_data      (header_data),
    .header_meta      (header_meta),
    .header_epoch     (header_epoch)
  );

  bfer_checker u_checker (
    .clock          (core_clk),
    .reset          (core_reset),
    .header_valid   (header_valid),
    .header_data    (header_data),
    .header_meta    (header_meta),
    .header_epoch   (header_epoch),
    .bift_valid     (bift_valid),
    .bift_id        (bift_id),
    .bift_bsl       (bift_bsl),
    .bift_select    (bift_select),
    .bift_in_range  (bift_in_range),
    .check_valid    (check_valid),
    .check_bfir     (check_bfir),
    .check_label    (check_label),
    .check_source   (check_source),
    .check_group    (check_group),
    .check_entropy  (check_entropy),
    .check_handle   (check_handle),
    .check_length   (check_length),
    .check_epoch    (check_epoch),
    .verdict_reason (verdict_reason),
    .verdict_lookup (verdict_lookup)
  );

  bfer_steer u_steer (
    .clock          (core_clk),
    .reset          (core_reset),
    .entropy        (check_entropy),
    .walker         (check_walker),
    .header_arrival (header_arrival),
    .record_valid   (record_valid),
    .queue_level    (queue_level),
    .walker_room    (walker_room)
  );

  bfer_ctx_lookup u_ctx_lookup (
    .clock                (core_clk),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .check_valid          (check_valid),
    .check_bfir           (check_bfir),
    .check_label          (check_label),
    .check_source         (check_source),
    .check_group          (check_group),
    .check_walker         (check_walker),
    .check_handle         (check_handle),
    .check_length         (check_length),
    .check_epoch          (check_epoch),
    .verdict_reason       (verdict_reason),
    .verdict_lookup       (verdict_lookup),
    .default_vrf          (default_vrf),
    .write_context        (write_context),
    .write_all            (write_all),
    .write_index          (write_index[CONTEXT_INDEX_WIDTH-1:0]),
    .write_word           (write_word[63:0]),
    .lookup_valid         (lookup_valid),
    .lookup_reason        (lookup_reason),
    .lookup_route         (lookup_route),
    .lookup_vrf           (lookup_vrf),
    .lookup_route_address (lookup_route_address),
    .lookup_source        (lookup_source),
    .lookup_group         (lookup_group),
    .lookup_walker        (lookup_walker),
    .lookup_handle        (lookup_handle),
    .lookup_epoch         (lookup_epoch),
    .lookup_count         (lookup_count),
    .lookup_context_index (lookup_context_index),
    .lookup_length        (lookup_length)
  );

  bfer_route_lookup u_route_lookup (
    .clock                (core_clk),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_reason        (lookup_reason),
    .lookup_route         (lookup_route),
    .lookup_vrf           (lookup_vrf),
    .lookup_route_address (lookup_route_address),
    .lookup_source        (lookup_source),
    .lookup_group         (lookup_group),
    .lookup_walker        (lookup_walker),
    .lookup_handle        (lookup_handle),
    .lookup_epoch         (lookup_epoch),
    .write_route          (write_route),
    .write_all            (write_all),
    .write_index          (write_index),
    .write_word           (write_word),
    .compare_valid        (compare_valid),
    .compare_reason       (compare_reason),
    .compare_first        (compare_first),
    .compare_in_range     (compare_in_range),
    .compare_count        (compare_count),
    .compare_head         (compare_head),
    .compare_vrf          (compare_vrf),
    .compare_walker       (compare_walker),
    .compare_handle       (compare_handle),
    .compare_epoch        (compare_epoch)
  );

  bfer_counters u_counters (
    .clock                (core_clk),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .phase                (phase),
    .lookup_count         (lookup_count),
    .lookup_context_index (lookup_context_index),
    .lookup_length        (lookup_length),
    .read_request         (counter_request),
    .read_index           (counter_index),
    .read_done            (counter_done),
    .snapshot             (snapshot),
    .force_slot           (force_slot),
    .force_next_slot      (force_next_slot),
    .clear_write          (write_counter),
    .clear_index          (write_index[MACRO_ADDRESS_WIDTH-1:0])
  );

  bfer_disposition u_disposition (
    .clock             (core_clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .compare_valid     (compare_valid),
    .compare_reason    (compare_reason),
    .compare_first     (compare_first),
    .compare_in_range  (compare_in_range),
    .compare_count     (compare_count),
    .compare_head      (compare_head),
    .compare_vrf       (compare_vrf),
    .compare_walker    (compare_walker),
    .compare_handle    (compare_handle),
    .compare_epoch     (compare_epoch),
    .miss_drop         (miss_drop),
    .proto_drop        (proto_drop),
    .record_valid      (record_valid),
    .record_outcome    (record_outcome),
    .record_epoch      (record_epoch),
    .record_walker     (record_walker),
    .record_walk       (record_walk),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_data         (disp_data),
    .header_arrival    (header_arrival),
    .header_waited     (header_waited),
    .disposition_room  (disposition_room),
    .record_left       (record_left),
    .record_left_epoch (record_left_epoch)
  );

  // ===========================================================================
  // Walkers and lanes
  // ===========================================================================

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    bfer_walker #(
      .INDEX (walker)
    ) u_walker (
      .clock          (core_clk),
      .reset          (core_reset),
      .scan_enable    (scan_en),
      .phase          (phase),
      .push           (record_valid & (record_outcome == OUTCOME_REPLICATE) & (record_walker == WALKER_WIDTH'(walker))),
      .push_walk      (record_walk),
      .queue_level    (queue_level[walker]),
      .list_write     (list_write),
      .list_write_all (list_write_all),
      .list_index     (list_index),
      .list_word      (list_word),
      .out_valid      (walker_valid[walker]),
      .out_descriptor (walker_descriptor[walker]),
      .out_epoch      (walker_epoch[walker]),
      .out_taken      (walker_taken[walker]),
      .list_error     (list_error[walker])
    );
  end

  bfer_lanes u_lanes (
    .clock             (core_clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .walker_valid      (walker_valid),
    .walker_descriptor (walker_descriptor),
    .walker_epoch      (walker_epoch),
    .walker_taken      (walker_taken),
    .rep_valid         (rep_valid),
    .rep_ready         (rep_ready),
    .rep_data          (rep_data),
    .walk_left         (walk_left),
    .walk_left_epoch   (walk_left_epoch)
  );

  // ===========================================================================
  // Registers and tables
  // ===========================================================================

  bfer_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .core_reset_seen (core_reset_seen),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .stage_word      (stage_word),
    .core_done       (core_done),
    .core_data       (core_data),
    .core_error      (core_error),
    .core_busy       (core_busy)
  );

  bfer_table_port u_table_port (
    .clock             (core_clk),
    .reset             (core_reset),
    .reset_seen        (core_reset_seen),
    .phase             (phase),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .stage_word        (stage_word),
    .done              (core_done),
    .done_data         (core_data),
    .done_error        (core_error),
    .busy              (core_busy),
    .enable            (enable),
    .miss_drop         (miss_drop),
    .proto_drop        (proto_drop),
    .default_vrf       (default_vrf),
    .bift_valid        (bift_valid),
    .bift_id           (bift_id),
    .bift_bsl          (bift_bsl),
    .bift_select       (bift_select),
    .bift_in_range     (bift_in_range),
    .clear_closing     (clear_closing),
    .epoch             (epoch),
    .hdr_ready         (hdr_ready),
    .header_arrival    (header_arrival),
    .header_epoch      (header_epoch),
    .record_valid      (record_valid),
    .record_outcome    (record_outcome),
    .record_epoch      (record_epoch),
    .record_left       (record_left),
    .record_left_epoch (record_left_epoch),
    .walk_left         (walk_left),
    .walk_left_epoch   (walk_left_epoch),
    .list_error        (list_error),
    .write_context     (write_context),
    .write_route       (write_route),
    .write_counter     (write_counter),
    .write_all         (write_all),
    .write_index       (write_index),
    .write_word        (write_word),
    .list_write        (list_write),
    .list_write_all    (list_write_all),
    .list_index        (list_index),
    .list_word         (list_word),
    .counter_request   (counter_request),
    .counter_index     (counter_index),
    .counter_done      (counter_done),
    .snapshot          (snapshot)
  );

endmodule
