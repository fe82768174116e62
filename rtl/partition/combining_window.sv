// ============================================================================
// combining_window.sv
// Combining window with merge and issue select
// ============================================================================

module combining_window
  import serchio_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              head0_valid,
  input  lane_request_t                     head0_request,
  input  logic [2:0]                        head0_ahead,
  input  logic                              head1_valid,
  input  lane_request_t                     head1_request,
  input  logic [2:0]                        head1_ahead,
  output logic                              take0,
  output logic                              take1,
  output logic [1:0]                        combined,

  input  logic [BANKS-1:0]                  issue_allowed,
  input  logic [BANKS-1:0][2:0]             write_room,
  input  logic [BANKS-1:0]                  writes_fit,
  input  logic [BANKS-1:0][3:0]             entry_room,
  input  logic                              entries_short,
  input  logic [BANKS-1:0]                  walk_room,
  input  logic [BANKS-1:0]                  admit_valid,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]   admit_row,
  output logic [BANKS-1:0]                  issue_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]   issue_row,
  output window_op_t [BANKS-1:0]            issue_op,
  output logic [BANKS-1:0][2:0]             issue_acquires,
  output logic [BANKS-1:0]                  issue_release
);

  localparam int D = WINDOW_DEPTH;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [D-1:0]                             entry_valid;
  logic [D-1:0]                             entry_open;
  logic [D-1:0][BANK_WIDTH-1:0]             entry_bank;
  logic [D-1:0][ROW_WIDTH-1:0]              entry_row;
  logic [D-1:0][2:0]                        entry_operation;
  logic [D-1:0][STEP_SLOTS-1:0]             entry_used;
  logic [D-1:0][STEP_SLOTS-1:0]             entry_reader;
  requester_slot_t [D-1:0][STEP_SLOTS-1:0]  entry_slot;
  logic [D-1:0][STEP_SLOTS-1:0][VALUE_WIDTH-1:0] entry_addend;

  // entry_older[i][j], i < j: entry i arrived before entry j
  logic [D-1:0][D-1:0]                      entry_older;

  // Entries that issue in this cycle, chosen in the previous one
  logic [BANKS-1:0][D-1:0]                  issue_entry;
  logic [D-1:0]                             issuing;

  function automatic logic mergeable(input logic [2:0] operation);
    return operation == OP_FETCH_ADD || operation == OP_READ_ACQUIRE;
  endfunction

  function automatic logic releasing(input logic [2:0] operation);
    return operation == OP_READ_RELEASE || operation == OP_WRITE_RELEASE;
  endfunction

  function automatic logic [D-1:0] lowest(input logic [D-1:0] vector);
    logic [D-1:0] result;
    logic         seen;
    result = '0;
    seen   = 1'b0;
    for (int i = 0; i < D; i++) begin
      result[i] = vector[i] & ~seen;
      seen      = seen | vector[i];
    end
    return result;
  endfunction

  function automatic logic [D-1:0] highest(input logic [D-1:0] vector);
    logic [D-1:0] result;
    logic         seen;
    result = '0;
    seen   = 1'b0;
    for (int i = D - 1; i >= 0; i--) begin
      result[i] = vector[i] & ~seen;
      seen      = seen | vector[i];
    end
    return result;
  endfunction

  always_comb begin
    issuing = '0;
    for (int b = 0; b < BANKS; b++) begin
      issuing = issuing | issue_entry[b];
    end
  end

  // ==========================================================================
  // Oldest entry of each bank once this cycle's issue has left
  // ==========================================================================

  logic [D-1:0][D-1:0] older_pending;
  logic [D-1:0]        oldest;
  logic [BANKS-1:0]    bank_pending;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      for (int j = 0; j < D; j++) begin
        if (j < e) begin
          older_pending[e][j] = entry_older[j][e];
        end else if (j > e) begin
          older_pending[e][j] = ~entry_older[e][j];
        end else begin
          older_pending[e][j] = 1'b0;
        end
        older_pending[e][j] = older_pending[e][j] & entry_valid[j] & ~issuing[j] & (entry_bank[j] == entry_bank[e]);
      end
      oldest[e] = entry_valid[e] & ~issuing[e] & ~|older_pending[e];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_pending[b] = 1'b0;
      for (int e = 0; e < D; e++) begin
        bank_pending[b] = bank_pending[b] | (entry_valid[e] & ~issuing[e] & (entry_bank[e] == BANK_WIDTH'(b)));
      end
    end
  end

  // ==========================================================================
  // Arrival compare
  // ==========================================================================

  // An arrival never joins an entry that issues in this cycle or that may be
  // chosen to issue in the next one, so a chosen entry never changes.
  logic [D-1:0] match0;
  logic [D-1:0] match1;
  logic [D-1:0] joinable0;
  logic [D-1:0] joinable1;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      match0[e]    = entry_valid[e] && entry_bank[e] == head0_request.bank && entry_row[e] == head0_request.row;
      match1[e]    = entry_valid[e] && entry_bank[e] == head1_request.bank && entry_row[e] == head1_request.row;
      joinable0[e] = match0[e] & entry_open[e] & ~oldest[e] & ~issuing[e];
      joinable1[e] = match1[e] & entry_open[e] & ~oldest[e] & ~issuing[e];
    end
  end

  // ==========================================================================
  // Lane 0, then lane 1
  // ==========================================================================

  logic [D-1:0]          free_entries;
  logic [D-1:0]          first_free;
  logic [D-1:0]          last_free;
  logic                  any_free;
  logic                  two_free;
  logic                  mergeable0;
  logic                  mergeable1;
  logic                  eligible0;
  logic                  eligible1;
  logic                  merge0;
  logic                  allocate0;
  logic                  merge1;
  logic                  allocate1;
  logic [D-1:0]          lane0_entry;
  logic [STEP_SLOTS-1:0] lane0_used;
  logic                  lane0_open;
  logic                  same_word;
  logic [D-1:0]          target1;
  logic [D-1:0]          free1;

  assign free_entries = ~entry_valid;
  assign first_free   = lowest(free_entries);
  assign last_free    = highest(free_entries);
  assign any_free     = |free_entries;
  assign two_free     = any_free & (first_free != last_free);
  assign mergeable0   = mergeable(head0_request.operation);
  assign mergeable1   = mergeable(head1_request.operation);

  assign eligible0   = head0_valid & (head0_ahead == 3'd0);
  assign merge0      = eligible0 & mergeable0 & |joinable0;
  assign allocate0   = eligible0 & ~merge0 & any_free;
  assign take0       = merge0 | allocate0;
  assign lane0_entry = merge0 ? joinable0 : first_free;

  always_comb begin
    lane0_used = '0;
    for (int e = 0; e < D; e++) begin
      lane0_used = lane0_used | (joinable0[e] ? {entry_used[e][STEP_SLOTS-2:0], 1'b1} : '0);
    end
    if (!merge0) begin
      lane0_used = STEP_SLOTS'(1);
    end
  end

  assign lane0_open = mergeable0 & ~lane0_used[STEP_SLOTS-1];

  // Lane 1 follows lane 0 only when nothing of lane 0 arrived between them
  assign eligible1 = head1_valid & ((head1_ahead == 3'd0) | ((head1_ahead == 3'd1) & take0));
  assign same_word = take0 && head0_request.bank == head1_request.bank && head0_request.row == head1_request.row;
  assign target1   = same_word ? ((lane0_open & mergeable1) ? lane0_entry : '0) : (mergeable1 ? joinable1 : '0);
  assign merge1    = eligible1 & |target1;
  assign free1     = allocate0 ? last_free : first_free;
  assign allocate1 = eligible1 & ~merge1 & (allocate0 ? two_free : any_free);
  assign take1     = merge1 | allocate1;

  assign combined = {1'b0, merge0} + {1'b0, merge1};

  // ==========================================================================
  // Issue select for the next cycle
  // ==========================================================================

  // Each bank's candidate is its oldest remaining entry or, for a bank with
  // none left, the entry allocated in this cycle. A new entry that lane 1
  // joins carries both requesters.
  logic [D-1:0]          allocate_here0;
  logic [D-1:0]          allocate_here1;
  logic [2:0]            new_acquires0;
  logic [2:0]            new_acquires1;
  logic [D-1:0][2:0]     entry_acquires;

  assign allocate_here0 = allocate0 ? first_free : '0;
  assign allocate_here1 = allocate1 ? free1 : '0;

  always_comb begin
    new_acquires0 = {2'd0, (head0_request.operation == OP_READ_ACQUIRE) | (head0_request.operation == OP_WRITE_ACQUIRE)};
    if (allocate0 && merge1 && same_word && head1_request.operation == OP_READ_ACQUIRE) begin
      new_acquires0 = new_acquires0 + 3'd1;
    end
    new_acquires1 = {2'd0, (head1_request.operation == OP_READ_ACQUIRE) | (head1_request.operation == OP_WRITE_ACQUIRE)};
  end

  always_comb begin
    for (int e = 0; e < D; e++) begin
      entry_acquires[e] = 3'd0;
      for (int s = 0; s < STEP_SLOTS; s++) begin
        entry_acquires[e] = entry_acquires[e] + {2'd0, entry_reader[e][s] & entry_used[e][s]};
      end
      if (entry_operation[e] == OP_WRITE_ACQUIRE) begin
        entry_acquires[e] = 3'd1;
      end
    end
  end

  logic [BANKS-1:0]                candidate_valid;
  logic [BANKS-1:0][D-1:0]         candidate_entry;
  logic [BANKS-1:0][ROW_WIDTH-1:0] candidate_row;
  logic [BANKS-1:0][2:0]           candidate_acquires;
  logic [BANKS-1:0]                candidate_release;
  logic [BANKS-1:0]                candidate_writer;
  logic [BANKS-1:0]                issue_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic new0;
      logic new1;
      candidate_valid[b]    = 1'b0;
      candidate_entry[b]    = '0;
      candidate_row[b]      = '0;
      candidate_acquires[b] = '0;
      candidate_release[b]  = 1'b0;
      candidate_writer[b]   = 1'b0;
      for (int e = 0; e < D; e++) begin
        if (oldest[e] && entry_bank[e] == BANK_WIDTH'(b)) begin
          candidate_valid[b]    = 1'b1;
          candidate_entry[b]    = candidate_entry[b] | D'(1) << e;
          candidate_row[b]      = candidate_row[b] | entry_row[e];
          candidate_acquires[b] = candidate_acquires[b] | entry_acquires[e];
          candidate_release[b]  = candidate_release[b] | releasing(entry_operation[e]);
          candidate_writer[b]   = candidate_writer[b] | (entry_operation[e] == OP_WRITE_ACQUIRE);
        end
      end
      new0 = allocate0 & ~bank_pending[b] & (head0_request.bank == BANK_WIDTH'(b));
      new1 = allocate1 & ~bank_pending[b] & (head1_request.bank == BANK_WIDTH'(b)) & ~new0;
      if (new0) begin
        candidate_valid[b]    = 1'b1;
        candidate_entry[b]    = first_free;
        candidate_row[b]      = head0_request.row;
        candidate_acquires[b] = new_acquires0;
        candidate_release[b]  = releasing(head0_request.operation);
        candidate_writer[b]   = head0_request.operation == OP_WRITE_ACQUIRE;
      end else if (new1) begin
        candidate_valid[b]    = 1'b1;
        candidate_entry[b]    = free1;
        candidate_row[b]      = head1_request.row;
        candidate_acquires[b] = new_acquires1;
        candidate_release[b]  = releasing(head1_request.operation);
        candidate_writer[b]   = head1_request.operation == OP_WRITE_ACQUIRE;
      end
    end
  end

  // Gates come from registered room counts that already hold back the step
  // in flight and the step issuing now, so they can only be pessimistic
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic pool_ok;
      logic walk_ok;
      pool_ok = (candidate_acquires[b] == 3'd0)
              | (admit_valid[b] & ~candidate_release[b] & (candidate_row[b] == admit_row[b])
                 & ~candidate_writer[b])
              | (((candidate_acquires[b] <= write_room[b]) | writes_fit[b])
                 & (({1'b0, candidate_acquires[b]} < entry_room[b]) | entries_short));
      walk_ok = ~candidate_release[b] | walk_room[b];
      issue_next[b] = candidate_valid[b] & issue_allowed[b] & pool_ok & walk_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_entry <= '0;
    end else begin
      issue_valid <= issue_next;
      for (int b = 0; b < BANKS; b++) begin
        issue_entry[b] <= issue_next[b] ? candidate_entry[b] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_row      <= candidate_row;
    issue_acquires <= candidate_acquires;
    issue_release  <= candidate_release;
  end

  // Contents of the issuing entries
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_op[b] = '0;
      for (int e = 0; e < D; e++) begin
        if (issue_entry[b][e]) begin
          issue_op[b].row        = issue_op[b].row | entry_row[e];
          issue_op[b].operation  = issue_op[b].operation | entry_operation[e];
          issue_op[b].slot_valid = issue_op[b].slot_valid | entry_used[e];
          issue_op[b].reader     = issue_op[b].reader | (entry_reader[e] & entry_used[e]);
          issue_op[b].slot       = issue_op[b].slot | entry_slot[e];
          for (int s = 0; s < STEP_SLOTS; s++) begin
            if (entry_used[e][s]) begin
              issue_op[b].addend[s] = issue_op[b].addend[s] | entry_addend[e][s];
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [D-1:0] write_here0;
  logic [D-1:0] write_here1;

  assign write_here0 = take0 ? lane0_entry : '0;
  assign write_here1 = merge1 ? target1 : allocate_here1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open  <= '0;
    end else begin
      for (int e = 0; e < D; e++) begin
        if (issuing[e]) begin
          entry_valid[e] <= 1'b0;
          entry_open[e]  <= 1'b0;
        end else if (allocate_here0[e] || allocate_here1[e]) begin
          entry_valid[e] <= 1'b1;
        end

        // An entry stays open while it is the youngest of its word and has room
        if (write_here0[e] && !issuing[e]) begin
          entry_open[e] <= lane0_open & ~(write_here1[e] & lane0_used[STEP_SLOTS-2]) & ~(allocate1 & same_word);
        end else if (write_here1[e] && !issuing[e]) begin
          entry_open[e] <= allocate_here1[e] ? mergeable1 : ~entry_used[e][STEP_SLOTS-2];
        end else if ((allocate0 && match0[e]) || (allocate1 && match1[e])) begin
          entry_open[e] <= 1'b0;
        end
      end
    end
  end

  // Slot positions of each lane's write
  logic [D-1:0][STEP_SLOTS-1:0] position0;
  logic [D-1:0][STEP_SLOTS-1:0] position1;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      logic [STEP_SLOTS-1:0] base;
      logic [STEP_SLOTS-1:0] first;
      base         = (allocate_here0[e] || allocate_here1[e]) ? '0 : entry_used[e];
      first        = ~base & {base[STEP_SLOTS-2:0], 1'b1};
      position0[e] = write_here0[e] ? first : '0;
      position1[e] = write_here1[e] ? (write_here0[e] ? {first[STEP_SLOTS-2:0], 1'b0} : first) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < D; e++) begin
      if (write_here0[e] && write_here1[e]) begin
        entry_used[e] <= (allocate_here0[e] || allocate_here1[e]) ? STEP_SLOTS'(3) : {entry_used[e][STEP_SLOTS-3:0], 2'b11};
      end else if (write_here0[e] || write_here1[e]) begin
        entry_used[e] <= (allocate_here0[e] || allocate_here1[e]) ? STEP_SLOTS'(1) : {entry_used[e][STEP_SLOTS-2:0], 1'b1};
      end
    end
  end

  // ==========================================================================
  // Entry storage, clock-gated per entry and per slot
  // ==========================================================================

  for (genvar e = 0; e < D; e++) begin : g_entry
    logic                  header_clk;
    logic [BANK_WIDTH-1:0] bank;
    logic [ROW_WIDTH-1:0]  row;
    logic [2:0]            operation;

    clock_gate u_header_gate (
      .clk       (clk),
      .enable    (allocate_here0[e] | allocate_here1[e]),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      bank      <= allocate_here0[e] ? head0_request.bank : head1_request.bank;
      row       <= allocate_here0[e] ? head0_request.row : head1_request.row;
      operation <= allocate_here0[e] ? head0_request.operation : head1_request.operation;
    end

    assign entry_bank[e]      = bank;
    assign entry_row[e]       = row;
    assign entry_operation[e] = operation;

    for (genvar s = 0; s < STEP_SLOTS; s++) begin : g_slot
      logic                   slot_clk;
      logic                   from_lane0;
      logic [2:0]             arrival_operation;
      requester_slot_t        slot;
      logic [VALUE_WIDTH-1:0] addend;
      logic                   reader;

      // Lane 0's choice alone steers the data, to keep lane 1's merge
      // decision off the wide slot fan-out
      assign from_lane0 = position0[e][s];
      assign arrival_operation = from_lane0 ? head0_request.operation : head1_request.operation;

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (position0[e][s] | position1[e][s]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot.requester <= from_lane0 ? head0_request.requester : head1_request.requester;
        slot.tag       <= from_lane0 ? head0_request.tag : head1_request.tag;
        addend         <= (arrival_operation == OP_FETCH_ADD) ? (from_lane0 ? head0_request.addend : head1_request.addend) : '0;
        reader         <= arrival_operation == OP_READ_ACQUIRE;
      end

      assign entry_slot[e][s]   = slot;
      assign entry_addend[e][s] = addend;
      assign entry_reader[e][s] = reader;
    end
  end

  // ==========================================================================
  // Age order
  // ==========================================================================

  // A new entry is younger than every other, and lane 0's is older than lane 1's
  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      for (int j = i + 1; j < D; j++) begin
        if (allocate_here0[i] && allocate_here1[j]) begin
          entry_older[i][j] <= 1'b1;
        end else if (allocate_here1[i] && allocate_here0[j]) begin
          entry_older[i][j] <= 1'b0;
        end else if (allocate_here0[j] || allocate_here1[j]) begin
          entry_older[i][j] <= 1'b1;
        end else if (allocate_here0[i] || allocate_here1[i]) begin
          entry_older[i][j] <= 1'b0;
        end
      end
    end
  end

endmodule
