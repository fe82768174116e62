// ============================================================================
// ahb_slave.sv
// AHB-Lite register map and configuration registers
// ============================================================================

module ahb_slave
  import serchio_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  port_reset_n,

  input  logic                                  ahb_hsel,
  input  logic [15:0]                           ahb_haddr,
  // HTRANS bit 0 tells SEQ from NONSEQ, which are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                            ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  // No register holds write data above bit 25
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                           ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic                                  ahb_hresp,
  output logic [31:0]                           ahb_hrdata,

  input  logic                                  init_done,
  output logic                                  credit_start,
  output logic [NODE_BASE_WIDTH-1:0]            node_base,
  output logic [3:0]                            response_credits,
  input  logic [1:0]                            route_miss,

  output logic                                  route_read,
  output logic                                  route_write,
  output logic [REQUESTER_WIDTH-1:0]            route_requester,
  output logic [ROUTE_ENTRY_WIDTH-1:0]          route_write_entry,
  input  logic [ROUTE_ENTRY_WIDTH-1:0]          route_read_entry,

  input  logic [5:0][31:0]                      top_counter,

  output logic [PARTITIONS-1:0]                 stat_read,
  output logic [2:0]                            stat_address,
  input  logic [PARTITIONS-1:0]                 stat_valid,
  input  logic [PARTITIONS-1:0][31:0]           stat_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ERROR,
    ROUTE_WAIT,
    ROUTE_ACCESS,
    ROUTE_READ,
    STAT_WAIT
  } state_t;

  state_t      state_q;
  logic        transfer_start;
  logic [15:0] address_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [NODE_BASE_WIDTH-1:0] write_data_q;

  // ==========================================================================
  // Address phase capture
  // ==========================================================================

  // Every transfer is registered at the port before it is decoded, so the
  // shortest transfer has one wait state.
  assign transfer_start = (state_q == IDLE) & ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk) begin
    if (transfer_start) begin
      address_q <= ahb_haddr;
      write_q   <= ahb_hwrite;
      size_q    <= ahb_hsize;
    end
  end

  // The bus can hand over a transfer while the node is in reset, or hold one
  // open across a reset. This register has no reset so that it still knows
  // of such a data phase when the node leaves reset, which then ends it with
  // an ERROR response.
  logic data_phase_q;
  logic orphan_phase;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_phase_q <= ahb_hsel & ahb_htrans[1];
    end
  end

  assign orphan_phase = (state_q == IDLE) & data_phase_q & ~ahb_hreadyout;

  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      write_data_q <= ahb_hwdata[NODE_BASE_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic select_control;
  logic select_status;
  logic select_node_base;
  logic select_credits;
  logic select_top_counter;
  logic select_partition;
  logic select_route;
  logic transfer_error;

  assign select_control     = (address_q[15:2] == 14'h0000);
  assign select_status      = (address_q[15:2] == 14'h0001);
  assign select_node_base   = (address_q[15:2] == 14'h0002);
  assign select_credits     = (address_q[15:2] == 14'h0003);
  assign select_top_counter = (address_q[15:8] == 8'h01) && (address_q[7:2] < 6'd6);
  assign select_partition   = (address_q[15:7] == 9'h004);
  assign select_route       = (address_q[15:11] == 5'h02);

  assign transfer_error = (size_q != 3'd2) || (address_q[1:0] != 2'd0)
                          || !(select_control || select_status || select_node_base || select_credits
                               || select_top_counter || select_partition || select_route);

  // ==========================================================================
  // Register read data
  // ==========================================================================

  logic                       enable_q;
  logic                       enabled_q;
  logic                       route_miss_q;
  logic [NODE_BASE_WIDTH-1:0] node_base_q;
  logic [3:0]                 response_credits_q;
  logic [31:0]                register_data;

  always_comb begin
    register_data = 32'd0;
    if (select_control) begin
      register_data[0] = enable_q;
    end
    if (select_status) begin
      register_data[0] = init_done;
      register_data[1] = enabled_q;
      register_data[8] = route_miss_q;
    end
    if (select_node_base) begin
      register_data[NODE_BASE_WIDTH-1:0] = node_base_q;
    end
    if (select_credits) begin
      register_data[3:0] = response_credits_q;
    end
    if (select_top_counter) begin
      register_data = top_counter[address_q[4:2]];
    end
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  logic                  register_write_q;
  logic [1:0]            stat_partition_q;
  logic                  route_ready;

  // Route accesses wait for the init engine, which owns both tables until then
  assign route_ready = init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q          <= IDLE;
      register_write_q <= 1'b0;
      route_read       <= 1'b0;
      route_write      <= 1'b0;
      stat_read        <= '0;
    end else begin
      register_write_q <= 1'b0;
      route_read       <= 1'b0;
      route_write      <= 1'b0;
      stat_read        <= '0;
      case (state_q)
        IDLE: begin
          if (orphan_phase) begin
            state_q <= ERROR;
          end else if (transfer_start) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (transfer_error) begin
            state_q <= ERROR;
          end else if (select_route) begin
            if (route_ready) begin
              state_q     <= ROUTE_ACCESS;
              route_read  <= !write_q;
              route_write <= write_q;
            end else begin
              state_q <= ROUTE_WAIT;
            end
          end else if (select_partition && !write_q) begin
            state_q                     <= STAT_WAIT;
            stat_read[address_q[6:5]]   <= 1'b1;
          end else begin
            state_q          <= IDLE;
            register_write_q <= write_q;
          end
        end
        ERROR: begin
          state_q <= IDLE;
        end
        ROUTE_WAIT: begin
          if (route_ready) begin
            state_q     <= ROUTE_ACCESS;
            route_read  <= !write_q;
            route_write <= write_q;
          end
        end
        ROUTE_ACCESS: begin
          if (write_q) begin
            state_q <= IDLE;
          end else begin
            state_q <= ROUTE_READ;
          end
        end
        ROUTE_READ: begin
          state_q <= IDLE;
        end
        STAT_WAIT: begin
          if (stat_valid[stat_partition_q]) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      stat_address     <= address_q[4:2];
      stat_partition_q <= address_q[6:5];
    end
  end

  assign route_requester   = address_q[10:2];
  assign route_write_entry = write_data_q[ROUTE_ENTRY_WIDTH-1:0];

  // ==========================================================================
  // Response registers
  // ==========================================================================

  logic ready_next;
  logic error_next;

  always_comb begin
    ready_next = 1'b0;
    error_next = 1'b0;
    case (state_q)
      IDLE:         begin
                      ready_next = !(transfer_start || orphan_phase);
                      error_next = orphan_phase;
                    end
      DECODE:       begin
                      ready_next = !(transfer_error || select_route || (select_partition && !write_q));
                      error_next = transfer_error;
                    end
      ERROR:        begin
                      ready_next = 1'b1;
                      error_next = 1'b1;
                    end
      ROUTE_ACCESS: ready_next = write_q;
      ROUTE_READ:   ready_next = 1'b1;
      STAT_WAIT:    ready_next = stat_valid[stat_partition_q];
      default:      ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else if (!reset_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= ready_next;
      ahb_hresp     <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state_q == DECODE) begin
      ahb_hrdata <= register_data;
    end else if (state_q == ROUTE_READ) begin
      ahb_hrdata <= {{(32 - ROUTE_ENTRY_WIDTH){1'b0}}, route_read_entry};
    end else if (state_q == STAT_WAIT) begin
      ahb_hrdata <= stat_data[stat_partition_q];
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic write_control;
  logic write_status;
  logic write_node_base;
  logic write_credits;

  assign write_control   = register_write_q && select_control;
  assign write_status    = register_write_q && select_status;
  assign write_node_base = register_write_q && select_node_base;
  assign write_credits   = register_write_q && select_credits;

  // ENABLE is set only. RSP_CREDITS locks once ENABLE is set, and ignores 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q           <= 1'b0;
      node_base_q        <= '0;
      response_credits_q <= 4'(RESPONSE_CREDITS_RESET);
      route_miss_q       <= 1'b0;
    end else begin
      if (write_control && write_data_q[0]) begin
        enable_q <= 1'b1;
      end
      if (write_node_base) begin
        node_base_q <= write_data_q;
      end
      if (write_credits && !enable_q && (write_data_q[3:0] != 4'd0)) begin
        response_credits_q <= write_data_q[3:0];
      end
      if (route_miss != 2'b00) begin
        route_miss_q <= 1'b1;
      end else if (write_status && write_data_q[8]) begin
        route_miss_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Node start
  // ==========================================================================

  // Credits are handed out once per reset, in the first cycle in which ENABLE
  // is set and initialization has ended.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enabled_q    <= 1'b0;
      credit_start <= 1'b0;
    end else begin
      enabled_q    <= enabled_q | (enable_q & init_done);
      credit_start <= enable_q & init_done & !enabled_q;
    end
  end

  assign node_base        = node_base_q;
  assign response_credits = response_credits_q;

endmodule
