// ============================================================================
// serchio_hn_tb.sv
// Self-checking top-level testbench of Serchio-HN
// ============================================================================

`timescale 1ns/1ps

module serchio_hn_tb;

  import serchio_model_pkg::*;
  import serchio_tb_pkg::*;
  import serchio_test_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n;

  assign rst_n = reset_level;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        req0_valid;
  logic [95:0] req0_flit;
  logic        req0_credit;
  logic        req1_valid;
  logic [95:0] req1_flit;
  logic        req1_credit;
  logic        rsp0_valid;
  logic [79:0] rsp0_flit;
  logic        rsp0_credit;
  logic        rsp1_valid;
  logic [79:0] rsp1_flit;
  logic        rsp1_credit;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [19:0] scan_out;

  // Bus with a default slave of no wait states
  logic       node_data_phase = 1'b0;
  logic       master_hsel = 1'b0;
  logic [1:0] master_htrans = '0;
  logic       address_shown;

  always @(posedge clk)
    if (!rst_n && ahb_bus_reset)
      node_data_phase <= 1'b0;
    else if (ahb_hready)
      node_data_phase <= ahb_hsel;

  assign ahb_hready    = node_data_phase ? ahb_hreadyout : 1'b1;
  assign address_shown = !ahb_master_waits || ahb_hreadyout;
  assign ahb_hsel      = master_hsel && address_shown;
  assign ahb_htrans    = address_shown ? master_htrans : HTRANS_IDLE;

  serchio_hn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req0_valid),
    .req0_flit     (req0_flit),
    .req0_credit   (req0_credit),
    .req1_valid    (req1_valid),
    .req1_flit     (req1_flit),
    .req1_credit   (req1_credit),
    .rsp0_valid    (rsp0_valid),
    .rsp0_flit     (rsp0_flit),
    .rsp0_credit   (rsp0_credit),
    .rsp1_valid    (rsp1_valid),
    .rsp1_flit     (rsp1_flit),
    .rsp1_credit   (rsp1_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode_level),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Router link ends
  // ==========================================================================

  request_link_end u_request_link0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .link   (0),
    .valid  (req0_valid),
    .flit   (req0_flit),
    .credit (req0_credit)
  );

  request_link_end u_request_link1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .link   (1),
    .valid  (req1_valid),
    .flit   (req1_flit),
    .credit (req1_credit)
  );

  response_link_end u_response_link0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .link   (0),
    .valid  (rsp0_valid),
    .flit   (rsp0_flit),
    .credit (rsp0_credit)
  );

  response_link_end u_response_link1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .link   (1),
    .valid  (rsp1_valid),
    .flit   (rsp1_flit),
    .credit (rsp1_credit)
  );

  // ==========================================================================
  // Cycle count, model reset, watchdog and service
  // ==========================================================================

  bit reset_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && !reset_seen) begin
      reset_seen = 1;
      reset_model();
    end
    if (rst_n)
      reset_seen = 0;
    if (cycle == watchdog_cycles) begin
      mismatch($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    if (mismatches >= 40) begin
      $display("stopped after 40 mismatches");
      finish_bench();
    end
  end

  always @(negedge clk) begin
    node_hreadyout = ahb_hreadyout;
    service();
    ->serviced;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit            address_busy = 0;
  bit            data_busy = 0;
  bit            error_first = 0;
  ahb_transfer_t address_transfer;
  ahb_transfer_t data_transfer;
  int            address_id = 0;
  int            data_id = 0;
  function automatic void ahb_drive_next();
    if (ahb_queue.size() > 0) begin
      address_transfer = ahb_queue.pop_front();
      address_id = ahb_queue_id.pop_front();
      address_busy = 1;
      master_hsel <= 1'b1;
      master_htrans <= address_transfer.trans;
      ahb_haddr <= address_transfer.address;
      ahb_hwrite <= address_transfer.write;
      ahb_hsize <= address_transfer.size;
    end else begin
      master_hsel <= 1'b0;
      master_htrans <= HTRANS_IDLE;
      ahb_haddr <= 16'(random32());
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n && reset_checks && ahb_hreadyout)
      mismatch("AHB: HREADYOUT high while rst_n is low");
    if (!rst_n && reset_checks && ahb_hresp)
      mismatch("AHB: HRESP high while rst_n is low");
    if (!rst_n)
      node_ready_cycle = -1;
    else if (ahb_hreadyout && node_ready_cycle < 0)
      node_ready_cycle = cycle;

    if (!rst_n && ahb_bus_reset) begin

      // Master held in reset, transfers in progress are lost
      if (data_busy) begin
        ahb_results[data_id].done = 1;
        ahb_results[data_id].lost = 1;
      end
      data_busy = 0;
      error_first = 0;
      if (address_busy && !ahb_armed) begin
        ahb_results[address_id].done = 1;
        ahb_results[address_id].lost = 1;
        address_busy = 0;
      end
      if (!address_busy) begin
        if (ahb_armed)
          ahb_drive_next();
        else begin
          master_hsel <= 1'b0;
          master_htrans <= HTRANS_IDLE;
        end
      end
    end else begin

      // Data phase
      if (data_busy) begin
        if (ahb_hresp) begin
          if (!ahb_hreadyout) begin
            if (error_first)
              mismatch("AHB: ERROR response longer than two cycles");
            error_first = 1;
          end else begin
            if (!error_first)
              mismatch($sformatf("AHB: ERROR response to 0x%h without its first cycle", data_transfer.address));
            error_first = 0;
            data_busy = 0;
            ahb_done(data_id, 1, '0, data_transfer);
          end
        end else begin
          if (error_first)
            mismatch($sformatf("AHB: ERROR response to 0x%h cut after its first cycle", data_transfer.address));
          error_first = 0;
          if (ahb_hreadyout) begin
            data_busy = 0;
            ahb_done(data_id, 0, ahb_hrdata, data_transfer);
          end else
            ahb_results[data_id].waits++;
        end
      end else if (ahb_hresp)
        mismatch("AHB: HRESP high outside a data phase");

      // Address phase
      if (address_busy && ahb_hsel && ahb_hready) begin
        ahb_results[address_id].address_cycle = cycle;
        data_busy = 1;
        data_transfer = address_transfer;
        data_id = address_id;
        address_busy = 0;
        ahb_hwdata <= address_transfer.write ? address_transfer.data : random32();
      end
      if (!address_busy)
        ahb_drive_next();
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    serchio_test test;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    trace = $test$plusargs("trace");
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    test = new();
    test.run();
  end

endmodule
