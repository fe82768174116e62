// ============================================================================
// lock_partition.sv
// Lock-bank partition top
// ============================================================================

`ifndef SERCHIO_WINDOW_DEPTH
`define SERCHIO_WINDOW_DEPTH 8
`endif

module lock_partition
  import serchio_pkg::*;
#(
  parameter int WINDOW_DEPTH = `SERCHIO_WINDOW_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lane0_valid,
  input  logic [REQUEST_WIDTH-1:0] lane0_request,
  input  logic                   lane1_valid,
  input  logic [REQUEST_WIDTH-1:0] lane1_request,
  output logic [1:0]             lane_credit,

  output logic                   grant0_valid,
  output logic [GRANT_WIDTH-1:0] grant0_data,
  output logic                   grant1_valid,
  output logic [GRANT_WIDTH-1:0] grant1_data,
  input  logic [1:0]             grant_credit,

  input  logic                   stat_read,
  input  logic [2:0]             stat_address,
  output logic                   stat_valid,
  output logic [31:0]            stat_data,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Init
  // ==========================================================================

  logic                 init_active;
  logic [ROW_WIDTH-1:0] init_row;
  logic                 init_done;

  partition_init u_init (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic          take0;
  logic          take1;
  logic          head0_valid;
  logic          head1_valid;
  lane_request_t head0_request;
  lane_request_t head1_request;
  logic [2:0]    head0_ahead;
  logic [2:0]    head1_ahead;
  logic [2:0]    ahead_of_lane1;
  logic [2:0]    ahead_of_lane0;

  // Lane 0's arrival of a cycle is ordered before lane 1's
  lane_buffer #(
    .FIRST (1'b1)
  ) u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane0_valid),
    .lane_request  (lane_request_t'(lane0_request)),
    .credit        (lane_credit[0]),
    .take          (take0),
    .other_take    (take1),
    .arrival_ahead (ahead_of_lane0),
    .head_valid    (head0_valid),
    .head_request  (head0_request),
    .head_ahead    (head0_ahead),
    .ahead_of_other (ahead_of_lane1)
  );

  lane_buffer #(
    .FIRST (1'b0)
  ) u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane1_valid),
    .lane_request  (lane_request_t'(lane1_request)),
    .credit        (lane_credit[1]),
    .take          (take1),
    .other_take    (take0),
    .arrival_ahead (ahead_of_lane1),
    .head_valid    (head1_valid),
    .head_request  (head1_request),
    .head_ahead    (head1_ahead),
    .ahead_of_other (ahead_of_lane0)
  );

  // ==========================================================================
  // Combining window
  // ==========================================================================

  logic [BANKS-1:0]          issue_allowed;
  logic [BANKS-1:0][2:0]     write_room;
  logic [BANKS-1:0]          writes_fit;
  logic [BANKS-1:0][3:0]     entry_room;
  logic [BANKS-1:0]          walk_room;
  logic [BANKS-1:0]          window_issue;
  logic [BANKS-1:0][ROW_WIDTH-1:0] window_row;
  window_op_t [BANKS-1:0]    window_op;
  logic [BANKS-1:0][2:0]     window_acquires;
  logic [BANKS-1:0]          window_release;
  logic [BANKS-1:0]          admit_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0] admit_row;
  logic [1:0]                combined;
  logic                      entries_short;

  combining_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head0_valid   (head0_valid),
    .head0_request (head0_request),
    .head0_ahead   (head0_ahead),
    .head1_valid   (head1_valid),
    .head1_request (head1_request),
    .head1_ahead   (head1_ahead),
    .take0         (take0),
    .take1         (take1),
    .combined      (combined),
    .issue_allowed (issue_allowed),
    .write_room    (write_room),
    .writes_fit    (writes_fit),
    .entry_room    (entry_room),
    .entries_short (entries_short),
    .walk_room     (walk_room),
    .admit_valid   (admit_valid),
    .admit_row     (admit_row),
    .issue_valid    (window_issue),
    .issue_row      (window_row),
    .issue_op       (window_op),
    .issue_acquires (window_acquires),
    .issue_release  (window_release)
  );

  // ==========================================================================
  // Bank pipelines
  // ==========================================================================

  logic [BANKS-1:0]                                      op_valid;
  logic [BANKS-1:0][2:0]                                 reserved_writes;
  logic [BANKS-1:0][3:0]                                 reserved_entries;
  logic [BANKS-1:0]                                      reserved_walk;
  logic [BANKS-1:0]                                      record_valid;
  grant_record_t [BANKS-1:0]                             record;
  logic [BANKS-1:0][2:0]                                 allocated;
  logic [BANKS-1:0][2:0]                                 write_count;
  pool_write_t [BANKS-1:0][STEP_SLOTS-1:0]               pool_write;
  logic [BANKS-1:0]                                      walk_start;
  logic [BANKS-1:0][ROW_WIDTH-1:0]                       walk_row;
  logic [BANKS-1:0][POOL_INDEX_WIDTH-1:0]                walk_head;
  logic [BANKS-1:0]                                      wake_done;
  logic [BANKS-1:0]                                      wake_continue;
  logic [BANKS-1:0]                                      wake_done_slot;
  logic [BANKS-1:0][POOL_INDEX_WIDTH-1:0]                wake_next_head;
  logic [BANKS-1:0]                                      free_head_valid;
  logic [BANKS-1:0][POOL_INDEX_WIDTH-1:0]                free_head;
  logic [BANKS-1:0]                                      free_tail_valid;
  logic [BANKS-1:0][POOL_INDEX_WIDTH-1:0]                free_tail;
  logic [BANKS-1:0]                                      wake_granted;
  logic [BANKS-1:0]                                      wake_issue;
  logic [BANKS-1:0][ROW_WIDTH-1:0]                       wake_row;
  logic [BANKS-1:0][POOL_INDEX_WIDTH-1:0]                wake_head;
  logic [BANKS-1:0][REQUESTER_WIDTH-1:0]                 wake_requester;
  logic [BANKS-1:0][TAG_WIDTH-1:0]                       wake_tag;
  logic [BANKS-1:0]                                      wake_writer;
  logic [BANKS-1:0][POOL_INDEX_WIDTH-1:0]                wake_next;
  logic [BANKS-1:0]                                      wake_slot;
  logic [BANKS-1:0][3:0]                                 ready_count;
  logic [BANKS-1:0][STEP_SLOTS:0][POOL_INDEX_WIDTH-1:0]  ready_index;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_pipeline u_pipeline (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .init_active      (init_active),
      .init_row         (init_row),
      .window_issue     (window_issue[b]),
      .window_row       (window_row[b]),
      .window_op        (window_op[b]),
      .wake_issue       (wake_issue[b]),
      .wake_row         (wake_row[b]),
      .wake_head        (wake_head[b]),
      .wake_requester   (wake_requester[b]),
      .wake_tag         (wake_tag[b]),
      .wake_writer      (wake_writer[b]),
      .wake_next        (wake_next[b]),
      .wake_slot        (wake_slot[b]),
      .ready_count      (ready_count[b]),
      .ready_index      (ready_index[b]),
      .op_valid         (op_valid[b]),
      .reserved_writes  (reserved_writes[b]),
      .reserved_entries (reserved_entries[b]),
      .reserved_walk    (reserved_walk[b]),
      .admit_valid      (admit_valid[b]),
      .admit_row        (admit_row[b]),
      .record_valid     (record_valid[b]),
      .record           (record[b]),
      .allocated        (allocated[b]),
      .write_count      (write_count[b]),
      .pool_write       (pool_write[b]),
      .walk_start       (walk_start[b]),
      .walk_row         (walk_row[b]),
      .walk_head        (walk_head[b]),
      .wake_done        (wake_done[b]),
      .wake_continue    (wake_continue[b]),
      .wake_done_slot   (wake_done_slot[b]),
      .wake_next_head   (wake_next_head[b]),
      .free_head_valid  (free_head_valid[b]),
      .free_head        (free_head[b]),
      .free_tail_valid  (free_tail_valid[b]),
      .free_tail        (free_tail[b]),
      .wake_granted     (wake_granted[b])
    );
  end

  // ==========================================================================
  // Waiter engine
  // ==========================================================================

  logic [BANKS-1:0][2:0] write_free;
  logic [BANKS-1:0][1:0] walk_free;
  logic [BANKS-1:0]      wake_claim;
  logic [BANKS-1:0]      wake_allowed;
  logic [BANKS-1:0]      record_room;

  assign wake_allowed = init_done ? record_room : '0;

  waiter_engine u_waiters (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .allocated       (allocated),
    .write_count     (write_count),
    .pool_write      (pool_write),
    .walk_start      (walk_start),
    .walk_row        (walk_row),
    .walk_head       (walk_head),
    .wake_done       (wake_done),
    .wake_continue   (wake_continue),
    .wake_done_slot  (wake_done_slot),
    .wake_next_head  (wake_next_head),
    .free_head_valid (free_head_valid),
    .free_head       (free_head),
    .free_tail_valid (free_tail_valid),
    .free_tail       (free_tail),
    .ready_count     (ready_count),
    .ready_index     (ready_index),
    .write_free      (write_free),
    .walk_free       (walk_free),
    .entries_short   (entries_short),
    .wake_claim      (wake_claim),
    .wake_allowed    (wake_allowed),
    .wake_issue      (wake_issue),
    .wake_row        (wake_row),
    .wake_head       (wake_head),
    .wake_requester  (wake_requester),
    .wake_tag        (wake_tag),
    .wake_writer     (wake_writer),
    .wake_next       (wake_next),
    .wake_slot       (wake_slot)
  );

  // Room left for a step chosen now, which updates two cycles later, after
  // the step in its update and the step issuing now have taken their share.
  // Writes that drain meanwhile are not counted. A step writes no more
  // waiters than the ready entries that its bank can hold at its update,
  // which the refills of the cycles between can raise by one each.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0] writes_held;
      logic [3:0] entries_held;
      logic [1:0] walks_held;
      logic [2:0] issue_writes;
      logic [3:0] issue_limit;
      logic [3:0] candidate_limit;
      issue_limit      = ready_count[b] + {3'd0, ~entries_short};
      candidate_limit  = issue_limit + 4'd1;
      issue_writes     = !window_issue[b]                            ? 3'd0
                       : (issue_limit < {1'b0, window_acquires[b]}) ? issue_limit[2:0]
                       :                                               window_acquires[b];
      writes_held      = {1'b0, reserved_writes[b]} + {1'b0, issue_writes};
      entries_held     = reserved_entries[b] + ((issue_writes != 3'd0) ? {1'b0, issue_writes} + 4'd1 : 4'd0);
      walks_held       = {1'b0, reserved_walk[b]} + {1'b0, window_issue[b] & window_release[b]};
      write_room[b]    = ({1'b0, write_free[b]} > writes_held) ? 3'({1'b0, write_free[b]} - writes_held) : 3'd0;
      writes_fit[b]    = candidate_limit <= {1'b0, write_room[b]};
      entry_room[b]    = (ready_count[b] > entries_held) ? ready_count[b] - entries_held : 4'd0;
      walk_room[b]     = walk_free[b] > walks_held;
      issue_allowed[b] = init_done & ~wake_claim[b] & record_room[b];
    end
  end

  // ==========================================================================
  // Splitter
  // ==========================================================================

  logic [1:0] granted;
  logic [1:0] released;
  logic [1:0] retried;
  logic [1:0] errored;

  grant_splitter u_splitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record            (record),
    .op_valid          (op_valid),
    .issuing           (window_issue | wake_issue),
    .record_room       (record_room),
    .grant_credit      (grant_credit),
    .grant0_valid      (grant0_valid),
    .grant0_data       (grant0_data),
    .grant1_valid      (grant1_valid),
    .grant1_data       (grant1_data),
    .granted           (granted),
    .released          (released),
    .retried           (retried),
    .errored           (errored)
  );

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [2:0] steps;
  logic [4:0] waiters;
  logic [2:0] wakes;

  always_comb begin
    steps   = '0;
    waiters = '0;
    wakes   = '0;
    for (int b = 0; b < BANKS; b++) begin
      steps   = steps + {2'd0, op_valid[b]};
      waiters = waiters + {2'd0, write_count[b]};
      wakes   = wakes + {2'd0, wake_granted[b]};
    end
  end

  partition_statistics u_statistics (
    .clk          (clk),
    .rst_n        (rst_n),
    .steps        (steps),
    .combined     (combined),
    .grants       (granted),
    .waiters      (waiters),
    .retries      (retried),
    .errors       (errored),
    .wakes        (wakes),
    .releases     (released),
    .stat_read    (stat_read),
    .stat_address (stat_address),
    .stat_valid   (stat_valid),
    .stat_data    (stat_data)
  );

endmodule
