// ============================================================================
// response_link_end.sv
// Router end of one response credit link
// ============================================================================

`timescale 1ns/1ps

module response_link_end (
  input  logic        clk,
  input  logic        rst_n,
  input  int          link,
  input  logic        valid,
  input  logic [79:0] flit,
  output logic        credit
);

  import serchio_model_pkg::*;
  import serchio_tb_pkg::*;

  int stall_left = 0;

  initial
    credit = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin

      // Router end in reset
      if (valid && reset_checks)
        mismatch($sformatf("response link %0d: valid while rst_n is low", link));
      response_occupancy[link] = 0;
      stall_left = 0;
      credit <= credit_in_reset;
    end else begin

      // Flit arriving at this edge
      if (valid) begin
        if (response_occupancy[link] >= response_depth)
          mismatch($sformatf("response link %0d: flit sent with the %0d-entry router buffer full", link,
                             response_depth));
        response_occupancy[link]++;
        if (raw_capture)
          raw_responses.push_back('{link, cycle, flit});
        else
          record_response(link, flit);
      end

      // Buffer drain, one flit and one credit per cycle
      if (stall_left > 0)
        stall_left--;
      else if (response_stall_percent > 0 && chance(response_stall_percent))
        stall_left = 1 + random_below(24);
      if (!response_stall[link] && stall_left == 0 && response_occupancy[link] > 0) begin
        response_occupancy[link]--;
        credit <= 1'b1;
      end else
        credit <= 1'b0;
    end
  end

endmodule
