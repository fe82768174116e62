// ============================================================================
// request_link_end.sv
// Router end of one request credit link
// ============================================================================

`timescale 1ns/1ps

module request_link_end (
  input  logic        clk,
  input  logic        rst_n,
  input  int          link,
  output logic        valid,
  output logic [95:0] flit,
  input  logic        credit
);

  import serchio_model_pkg::*;
  import serchio_tb_pkg::*;

  bit          carrying = 0;
  send_entry_t entry;

  initial begin
    valid = 1'b0;
    flit = '0;
  end

  function automatic bit [95:0] noise();
    return {random32(), random32(), random32()};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin

      // Router end in reset
      if (credit && reset_checks)
        mismatch($sformatf("request link %0d: credit returned while rst_n is low", link));
      request_credits[link] = 0;
      first_credit_cycle[link] = -1;
      first_request_cycle[link] = -1;
      send_queue[link].delete();
      carrying = 0;
      valid <= inject_in_reset;
      flit <= noise();
    end else begin

      // Flit taken at this edge
      if (carrying && !raw_capture) begin
        void'(record_request(link, flit));
        if (first_request_cycle[link] < 0)
          first_request_cycle[link] = cycle;
      end

      // Credit returned at this edge
      if (credit) begin
        if (!enable_written)
          mismatch($sformatf("request link %0d: credit returned before ENABLE was written", link));
        request_credits[link]++;
        if (first_credit_cycle[link] < 0)
          first_credit_cycle[link] = cycle;
        if (request_credits[link] > REQUEST_CREDITS)
          mismatch($sformatf("request link %0d: router holds %0d credits, more than the %0d-entry queue", link,
                             request_credits[link], REQUEST_CREDITS));
      end

      // Next flit
      carrying = 0;
      if (send_queue[link].size() > 0 && (send_queue[link][0].idle || request_credits[link] > 0)) begin
        entry = send_queue[link].pop_front();
        carrying = !entry.idle;
      end
      if (carrying) begin
        request_credits[link]--;
        valid <= 1'b1;
        flit <= entry.flit;
      end else begin
        valid <= 1'b0;
        flit <= noise();
      end
    end
  end

endmodule
