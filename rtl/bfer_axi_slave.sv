// =============================================================================
// bfer_axi_slave.sv : AXI4-Lite slave and staging registers
// =============================================================================

module bfer_axi_slave
  import bfer_pkg::*;
(
  input  logic                    axi_clk,
  input  logic                    axi_reset,
  input  logic                    core_reset_seen,

  // AXI4-Lite slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]             s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]             s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,

  // Request to the core domain, held until done
  output logic                    request,
  output logic                    request_write,
  output logic [15:0]             request_address,
  output logic [31:0]             request_data,
  output logic [STAGE_WIDTH-1:0]  stage_word,

  // Core domain answer
  input  logic                    core_done,
  input  logic [31:0]             core_data,
  input  logic                    core_error,
  input  logic                    core_busy
);

  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
  localparam logic [13:0] STAGE_BLOCK     = 14'h0010;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RESPOND
  } state_t;

  // Skid buffers
  logic [15:0]   write_address [2];
  logic          write_address_in;
  logic          write_address_out;
  logic [1:0]    write_address_fill;
  logic [1:0]    write_address_fill_next;
  logic [1:0]    write_address_cut;
  logic [31:0]   write_data [2];
  logic          write_data_in;
  logic          write_data_out;
  logic [1:0]    write_data_fill;
  logic [1:0]    write_data_fill_next;
  logic [1:0]    write_data_cut;
  logic [15:0]   read_address [2];
  logic          read_address_in;
  logic          read_address_out;
  logic [1:0]    read_address_fill;
  logic [1:0]    read_address_fill_next;
  logic [1:0]    read_address_cut;

  // Ready and valid registers, seen at the ports outside an AXI reset
  logic          address_write_ready;
  logic          data_write_ready;
  logic          address_read_ready;
  logic          write_response_valid;
  logic          read_response_valid;

  // Transaction
  state_t        state;
  logic          read_turn;
  logic          resync_wait;
  logic          accepting;
  logic          write_waiting;
  logic          read_waiting;
  logic          choose_write;
  logic          choose_read;
  logic          chosen_cut;
  logic [15:0]   chosen_address;
  logic          chosen_stage;
  logic          start;
  logic          respond;
  logic          respond_write;
  logic [1:0]    respond_code;
  logic [31:0]   stage_data;
  logic          response_taken;
  logic [31:0]   stage [4];

  // ===========================================================================
  // Skid buffers, two entries each
  // ===========================================================================

  // New transfers wait until the core domain is out of reset and has
  // dropped any earlier request. The core reset arrives from its pin
  // register, so a transfer at the first AXI edge after the pin falls is
  // still taken and answered with SLVERR.
  assign accepting = ~resync_wait & ~core_reset_seen;

  assign write_address_fill_next = write_address_fill + 2'(s_axi_awvalid & s_axi_awready) - 2'(start & choose_write);
  assign write_data_fill_next    = write_data_fill + 2'(s_axi_wvalid & s_axi_wready) - 2'(start & choose_write);
  assign read_address_fill_next  = read_address_fill + 2'(s_axi_arvalid & s_axi_arready) - 2'(start & choose_read);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_write_ready <= 1'b0;
      data_write_ready    <= 1'b0;
      address_read_ready  <= 1'b0;
      write_address_fill  <= '0;
      write_data_fill     <= '0;
      read_address_fill   <= '0;
      write_address_in    <= 1'b0;
      write_address_out   <= 1'b0;
      write_data_in       <= 1'b0;
      write_data_out      <= 1'b0;
      read_address_in     <= 1'b0;
      read_address_out    <= 1'b0;
    end else begin
      address_write_ready <= accepting & (write_address_fill_next != 2'd2);
      data_write_ready    <= accepting & (write_data_fill_next != 2'd2);
      address_read_ready  <= accepting & (read_address_fill_next != 2'd2);
      write_address_fill  <= write_address_fill_next;
      write_data_fill     <= write_data_fill_next;
      read_address_fill   <= read_address_fill_next;
      write_address_in    <= write_address_in ^ (s_axi_awvalid & s_axi_awready);
      write_data_in       <= write_data_in ^ (s_axi_wvalid & s_axi_wready);
      read_address_in     <= read_address_in ^ (s_axi_arvalid & s_axi_arready);
      write_address_out   <= write_address_out ^ (start & choose_write);
      write_data_out      <= write_data_out ^ (start & choose_write);
      read_address_out    <= read_address_out ^ (start & choose_read);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready) begin
      write_address[write_address_in] <= s_axi_awaddr[17:2];
    end
    if (s_axi_wready) begin
      write_data[write_data_in] <= s_axi_wdata;
    end
    if (s_axi_arready) begin
      read_address[read_address_in] <= s_axi_araddr[17:2];
    end
  end

  // ===========================================================================
  // Transfers cut off by a core reset
  // ===========================================================================

  // Every entry held when the core reset is seen is answered with SLVERR
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_cut <= '0;
      write_data_cut    <= '0;
      read_address_cut  <= '0;
    end else if (core_reset_seen) begin
      write_address_cut <= write_address_fill_next;
      write_data_cut    <= write_data_fill_next;
      read_address_cut  <= read_address_fill_next;
    end else begin
      if (start & choose_write & (write_address_cut != '0)) begin
        write_address_cut <= write_address_cut - 1'b1;
      end
      if (start & choose_write & (write_data_cut != '0)) begin
        write_data_cut <= write_data_cut - 1'b1;
      end
      if (start & choose_read & (read_address_cut != '0)) begin
        read_address_cut <= read_address_cut - 1'b1;
      end
    end
  end

  // ===========================================================================
  // Transaction choice, writes and reads in turn
  // ===========================================================================

  assign write_waiting  = (write_address_fill != '0) & (write_data_fill != '0);
  assign read_waiting   = read_address_fill != '0;
  assign choose_write   = write_waiting & (~read_waiting | ~read_turn);
  assign choose_read    = read_waiting & ~choose_write;
  assign chosen_cut     = choose_write ? (write_address_cut != '0) | (write_data_cut != '0) : read_address_cut != '0;
  assign chosen_address = choose_write ? write_address[write_address_out] : read_address[read_address_out];
  assign chosen_stage   = chosen_address[15:2] == STAGE_BLOCK;

  assign start = (state == STATE_IDLE)
               & (choose_write | choose_read)
               & (chosen_cut | (accepting & ~core_busy));

  // ===========================================================================
  // State
  // ===========================================================================

  always_comb begin
    respond       = 1'b0;
    respond_write = request_write;
    respond_code  = RESPONSE_OKAY;
    if (start) begin
      respond       = chosen_cut | chosen_stage;
      respond_write = choose_write;
      respond_code  = chosen_cut ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (state == STATE_REQUEST) begin
      // Done decides even once the core reset is seen, as the core raises it
      // only for a request that it has carried out or refused.
      respond       = core_reset_seen | core_done;
      respond_code  = (~core_done | core_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state       <= STATE_IDLE;
      read_turn   <= 1'b0;
      request     <= 1'b0;
      resync_wait <= 1'b1;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state   <= respond ? STATE_RESPOND : STATE_REQUEST;
            request <= ~respond;
          end
        end
        STATE_REQUEST: begin
          if (respond) begin
            state   <= STATE_RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (response_taken) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      if (start) begin
        read_turn <= choose_write;
      end
      if (core_reset_seen) begin
        resync_wait <= 1'b1;
      end else if (~core_busy & ~core_done & ~request) begin
        resync_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start) begin
      request_write   <= choose_write;
      request_address <= chosen_address;
      request_data    <= write_data[write_data_out];
    end
  end

  // ===========================================================================
  // Staging registers
  // ===========================================================================

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      stage <= '{default: '0};
    end else if (start & choose_write & chosen_stage & ~chosen_cut) begin
      stage[chosen_address[1:0]] <= write_data[write_data_out];
    end
  end

  assign stage_word = {stage[3], stage[2], stage[1], stage[0]};

  // ===========================================================================
  // Response registers
  // ===========================================================================

  // The ready inputs clear the valid registers directly
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_response_valid <= 1'b0;
      read_response_valid  <= 1'b0;
    end else begin
      write_response_valid <= (respond & respond_write) | (s_axi_bvalid & ~s_axi_bready);
      read_response_valid  <= (respond & ~respond_write) | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  // ===========================================================================
  // Port masks
  // ===========================================================================

  // The registers above clear one AXI edge after the first that samples the
  // reset, and a response loaded at that edge would transfer when a one-cycle
  // reset ends. The pin register masks them from that edge instead.
  assign s_axi_awready = address_write_ready & ~axi_reset;
  assign s_axi_wready  = data_write_ready & ~axi_reset;
  assign s_axi_arready = address_read_ready & ~axi_reset;
  assign s_axi_bvalid  = write_response_valid & ~axi_reset;
  assign s_axi_rvalid  = read_response_valid & ~axi_reset;

  always_ff @(posedge axi_clk) begin
    if (respond) begin
      s_axi_bresp <= respond_code;
      s_axi_rresp <= respond_code;
    end
  end

  assign stage_data = stage[chosen_address[1:0]];

  // The read data loads whenever no read response is held, from the staging
  // registers while idle and from the core's data register while a request
  // is out. Neither the core reset nor the done level reaches it, so a
  // response cut off by a core reset carries whatever was loaded, with
  // SLVERR.
  always_ff @(posedge axi_clk) begin
    if (~s_axi_rvalid) begin
      s_axi_rdata <= (state == STATE_IDLE) ? stage_data : core_data;
    end
  end

endmodule
