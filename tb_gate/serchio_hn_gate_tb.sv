// ============================================================================
// serchio_hn_gate_tb.sv
// Scan shift and reset bench of the home node netlist
// ============================================================================

`timescale 1ns/10ps

module serchio_hn_gate_tb;

  localparam int CHAINS        = 20;
  localparam int PATTERN_DEPTH = 16384;

  // ==========================================================================
  // Inputs at their idle values
  // ==========================================================================

  logic              clk         = 1'b0;
  logic              rst_n       = 1'b1;
  logic              req0_valid  = 1'b0;
  logic [95:0]       req0_flit   = '0;
  logic              req1_valid  = 1'b0;
  logic [95:0]       req1_flit   = '0;
  logic              rsp0_credit = 1'b0;
  logic              rsp1_credit = 1'b0;
  logic              ahb_hsel    = 1'b0;
  logic [15:0]       ahb_haddr   = '0;
  logic [1:0]        ahb_htrans  = 2'b00;
  logic              ahb_hwrite  = 1'b0;
  logic [2:0]        ahb_hsize   = 3'b010;
  logic [31:0]       ahb_hwdata  = '0;
  logic              test_mode   = 1'b0;
  logic              scan_en     = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;

  wire               req0_credit;
  wire               req1_credit;
  wire               rsp0_valid;
  wire  [79:0]       rsp0_flit;
  wire               rsp1_valid;
  wire  [79:0]       rsp1_flit;
  wire               ahb_hready;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;
  wire  [CHAINS-1:0] scan_out;

  // The interconnect passes the node's HREADYOUT on while a data phase to
  // the node is open, and its default slave's ready otherwise
  logic              node_data_phase = 1'b0;

  assign ahb_hready = node_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk) begin
    if (ahb_hready) node_data_phase <= ahb_hsel & ahb_htrans[1];
  end

  // 100 MHz, the scan shift rate. The cells have no delay but clock to
  // output, so the rate sets nothing else.
  always #5 clk = ~clk;

  serchio_hn u_dut (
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  // Shift mode holds test_mode at 1, scan_en at 1 and rst_n high, so the
  // synchronizer bypass keeps every unit out of reset. The value sampled
  // after edge n is printed before the pattern bit for edge n + 1 is applied.
  logic [CHAINS-1:0] pattern [0:PATTERN_DEPTH-1];
  string             pattern_file;
  int                cycles;

  task automatic run_shift();
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR shift needs +pattern= and +cycles=");
      $finish;
    end
    if (cycles >= PATTERN_DEPTH) begin
      $display("ERROR %0d cycles exceed the pattern depth %0d", cycles, PATTERN_DEPTH);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = pattern[0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", edge_count, scan_out);
      scan_in = pattern[edge_count];
    end
    $display("DONE shift");
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The control outputs are the link valids and credits and the AHB
  // response. Flits and read data are printed for information only.
  int reset_cycles;
  int run_cycles;

  task automatic run_reset();
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 300;
    $display("CONTROL req0_credit req1_credit rsp0_valid rsp1_valid ahb_hreadyout ahb_hresp");
    $display("DATA rsp0_flit rsp1_flit ahb_hrdata");
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= reset_cycles + run_cycles; cycle++) begin
      @(negedge clk);
      $display("STATE %0d %b %b %b", cycle, rst_n,
               {req0_credit, req1_credit, rsp0_valid, rsp1_valid, ahb_hreadyout, ahb_hresp},
               {rsp0_flit, rsp1_flit, ahb_hrdata});
      // Released away from the clock edge, as the synchronizer expects
      if (cycle == reset_cycles) rst_n = 1'b1;
    end
    $display("DONE reset");
  endtask

  initial begin
    if ($test$plusargs("shift")) begin
      run_shift();
    end else if ($test$plusargs("reset")) begin
      run_reset();
    end else begin
      $display("ERROR no test given, +shift or +reset");
    end
    $finish;
  end

endmodule
