// ============================================================================
// bank_pipeline.sv
// Lock bank read, update with forwarding and record
// ============================================================================

module bank_pipeline
  import serchio_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic                                      scan_en,

  input  logic                                      init_active,
  input  logic [ROW_WIDTH-1:0]                      init_row,

  input  logic                                      window_issue,
  input  logic [ROW_WIDTH-1:0]                      window_row,
  input  window_op_t                                window_op,
  input  logic                                      wake_issue,
  input  logic [ROW_WIDTH-1:0]                      wake_row,
  input  logic [POOL_INDEX_WIDTH-1:0]               wake_head,
  input  logic [REQUESTER_WIDTH-1:0]                wake_requester,
  input  logic [TAG_WIDTH-1:0]                      wake_tag,
  input  logic                                      wake_writer,
  input  logic [POOL_INDEX_WIDTH-1:0]               wake_next,
  input  logic                                      wake_slot,

  input  logic [3:0]                                ready_count,
  input  logic [STEP_SLOTS:0][POOL_INDEX_WIDTH-1:0] ready_index,

  output logic                                      op_valid,
  output logic [2:0]                                reserved_writes,
  output logic [3:0]                                reserved_entries,
  output logic                                      reserved_walk,
  output logic                                      admit_valid,
  output logic [ROW_WIDTH-1:0]                      admit_row,

  output logic                                      record_valid,
  output grant_record_t                             record,

  output logic [2:0]                                allocated,
  output logic [2:0]                                write_count,
  output pool_write_t [STEP_SLOTS-1:0]              pool_write,

  output logic                                      walk_start,
  output logic [ROW_WIDTH-1:0]                      walk_row,
  output logic [POOL_INDEX_WIDTH-1:0]               walk_head,
  output logic                                      wake_done,
  output logic                                      wake_continue,
  output logic                                      wake_done_slot,
  output logic [POOL_INDEX_WIDTH-1:0]               wake_next_head,
  output logic                                      free_head_valid,
  output logic [POOL_INDEX_WIDTH-1:0]               free_head,
  output logic                                      free_tail_valid,
  output logic [POOL_INDEX_WIDTH-1:0]               free_tail,
  output logic                                      wake_granted
);

  // ==========================================================================
  // Issue
  // ==========================================================================

  window_op_t                         issued;
  window_op_t                         op;
  logic [VALUE_WIDTH-1:0]             issued_sum;
  logic [VALUE_WIDTH-1:0]             op_sum;
  logic                               op_wake;
  logic [POOL_INDEX_WIDTH-1:0]        op_wake_head;
  logic [POOL_INDEX_WIDTH-1:0]        op_wake_next;
  logic                               op_wake_writer;
  logic                               op_wake_slot;
  logic                               read_enable;
  logic [ROW_WIDTH-1:0]               read_row;
  logic [63:0]                        read_data;

  // The window and the waiter engine chose this cycle's step in the previous
  // one, so the SRAM read enable and row come straight from registers
  always_comb begin
    issued = window_op;
    if (wake_issue) begin
      issued                   = '0;
      issued.row               = wake_row;
      issued.slot_valid        = STEP_SLOTS'(1);
      issued.slot[0].requester = wake_requester;
      issued.slot[0].tag       = wake_tag;
    end
  end

  // The combined sum is added here so that the update sees one operand
  assign issued_sum = issued.addend[0] + issued.addend[1] + issued.addend[2] + issued.addend[3];

  assign read_enable = window_issue | wake_issue;
  assign read_row    = wake_issue ? wake_row : window_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    op             <= issued;
    op_sum         <= issued_sum;
    op_wake        <= wake_issue;
    op_wake_head   <= wake_head;
    op_wake_next   <= wake_next;
    op_wake_writer <= wake_writer;
    op_wake_slot   <= wake_slot;
  end

  // ==========================================================================
  // Lock word bank
  // ==========================================================================

  logic                 write_enable;
  logic [ROW_WIDTH-1:0] write_row;
  lock_word_t           write_word;
  lock_word_t           updated;

  assign write_enable = op_valid | init_active;
  assign write_row    = init_active ? init_row : op.row;
  assign write_word   = init_active ? '0 : updated;

  sram_lock_bank u_bank (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_word)
  );

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  // The SRAM returns the old row when the previous update writes it at the
  // same edge, so that update is taken from its register. The row compare is
  // made at issue to keep it off the update path.
  logic       forward_hit;
  lock_word_t forward_word;
  lock_word_t current;

  assign current = forward_hit ? forward_word : lock_word_t'(read_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= read_enable & op_valid & (op.row == read_row);
    end
  end

  always_ff @(posedge clk) begin
    forward_word <= updated;
  end

  // ==========================================================================
  // Step kind and lock rules
  // ==========================================================================

  logic       is_combine;
  logic       is_write_acquire;
  logic       is_read_release;
  logic       is_write_release;
  logic [2:0] reader_count;
  logic       value_zero;
  logic       value_one;
  logic       readers_granted;
  logic       readers_wait;
  logic       writer_granted;
  logic       writer_waits;
  logic       read_release_error;
  logic       write_release_error;
  logic       start_walk;

  assign is_combine       = ~op_wake & (op.operation == OP_FETCH_ADD || op.operation == OP_READ_ACQUIRE);
  assign is_write_acquire = ~op_wake & (op.operation == OP_WRITE_ACQUIRE);
  assign is_read_release  = ~op_wake & (op.operation == OP_READ_RELEASE);
  assign is_write_release = ~op_wake & (op.operation == OP_WRITE_RELEASE);

  always_comb begin
    reader_count = 3'd0;
    for (int s = 0; s < STEP_SLOTS; s++) begin
      reader_count = reader_count + {2'd0, op.reader[s]};
    end
  end

  assign value_zero      = current.value == '0;
  assign value_one       = current.value == VALUE_WIDTH'(1);
  assign readers_granted = ~current.writer & (~current.waiters | current.waking);
  assign readers_wait    = is_combine & (reader_count != 3'd0) & ~readers_granted;
  assign writer_granted  = is_write_acquire & value_zero & ~current.writer & ~current.waiters;
  assign writer_waits    = is_write_acquire & ~writer_granted;

  assign read_release_error  = value_zero | current.writer;
  assign write_release_error = ~current.writer | (current.owner != op.slot[0].requester);

  assign start_walk = current.waiters & ~current.waking
                    & ((is_read_release & ~read_release_error & value_one)
                       | (is_write_release & ~write_release_error));

  // ==========================================================================
  // Waiter list append
  // ==========================================================================

  // The list tail is allocated but unwritten. Waiter j goes into chain[j]
  // with next = chain[j + 1], and chain[queued] becomes the tail.
  logic [2:0]                                wait_count;
  logic                                      list_empty;
  logic [2:0]                                queued;
  logic [STEP_SLOTS:0][POOL_INDEX_WIDTH-1:0] chain;
  logic [STEP_SLOTS-1:0][1:0]                reader_rank;
  requester_slot_t [STEP_SLOTS-1:0]          waiter;

  assign wait_count = readers_wait ? reader_count : {2'd0, writer_waits};
  assign list_empty = ~current.waiters;

  always_comb begin
    logic [3:0] room;
    room = list_empty ? ((ready_count >= 4'd2) ? ready_count - 4'd1 : 4'd0) : ready_count;
    queued = ({1'b0, wait_count} <= room) ? wait_count : room[2:0];
  end

  always_comb begin
    chain[0] = list_empty ? ready_index[0] : current.tail;
    for (int j = 1; j <= STEP_SLOTS; j++) begin
      chain[j] = list_empty ? ready_index[j] : ready_index[j-1];
    end
  end

  always_comb begin
    logic [1:0] rank;
    rank = 2'd0;
    for (int s = 0; s < STEP_SLOTS; s++) begin
      reader_rank[s] = rank;
      rank           = rank + {1'b0, op.reader[s]};
    end
    for (int j = 0; j < STEP_SLOTS; j++) begin
      waiter[j] = '0;
      for (int s = 0; s < STEP_SLOTS; s++) begin
        if (op.reader[s] && reader_rank[s] == 2'(j)) begin
          waiter[j] = waiter[j] | op.slot[s];
        end
      end
    end
    if (is_write_acquire) begin
      waiter[0] = op.slot[0];
    end
  end

  always_comb begin
    for (int j = 0; j < STEP_SLOTS; j++) begin
      pool_write[j].address         = chain[j];
      pool_write[j].entry.unused    = '0;
      pool_write[j].entry.next      = chain[j+1];
      pool_write[j].entry.writer    = is_write_acquire;
      pool_write[j].entry.tag       = waiter[j].tag;
      pool_write[j].entry.requester = waiter[j].requester;
    end
  end

  assign write_count = op_valid ? queued : 3'd0;
  assign allocated   = (op_valid && queued != 3'd0) ? queued + {2'd0, list_empty} : 3'd0;

  // ==========================================================================
  // Wake step
  // ==========================================================================

  logic wake_step_ok;
  logic wake_reader;
  logic wake_writer_grant;
  logic wake_pop;
  logic list_emptied;

  assign wake_step_ok = op_wake & current.waiters & (current.head == op_wake_head);
  assign wake_reader  = wake_step_ok & ~op_wake_writer;
  assign wake_writer_grant = wake_step_ok & op_wake_writer & value_zero & ~current.writer;
  assign wake_pop     = wake_reader | wake_writer_grant;
  assign list_emptied = wake_pop & (op_wake_next == current.tail);

  assign wake_done       = op_valid & op_wake;
  assign wake_continue   = wake_reader & ~list_emptied;
  assign wake_done_slot  = op_wake_slot;
  assign wake_next_head  = op_wake_next;
  assign free_head_valid = op_valid & wake_pop;
  assign free_head       = op_wake_head;
  assign free_tail_valid = op_valid & list_emptied;
  assign free_tail       = current.tail;
  assign wake_granted    = op_valid & wake_pop;

  assign walk_start = op_valid & start_walk;
  assign walk_row   = op.row;
  assign walk_head  = current.head;

  // ==========================================================================
  // Update
  // ==========================================================================

  logic [VALUE_WIDTH-1:0] small_addend;
  logic [VALUE_WIDTH-1:0] value_sum;

  always_comb begin
    small_addend = '0;
    if (is_combine && readers_granted) begin
      small_addend = VALUE_WIDTH'(reader_count);
    end else if (is_read_release) begin
      small_addend = '1;
    end else if (wake_reader) begin
      small_addend = VALUE_WIDTH'(1);
    end
  end

  // Carry-save stage ahead of the single carry-propagate add
  logic [VALUE_WIDTH-1:0] save_sum;
  logic [VALUE_WIDTH-1:0] save_carry;

  assign save_sum   = current.value ^ op_sum ^ small_addend;
  assign save_carry = {(current.value[VALUE_WIDTH-2:0] & op_sum[VALUE_WIDTH-2:0])
                       | (current.value[VALUE_WIDTH-2:0] & small_addend[VALUE_WIDTH-2:0])
                       | (op_sum[VALUE_WIDTH-2:0] & small_addend[VALUE_WIDTH-2:0]), 1'b0};
  assign value_sum  = save_sum + save_carry;

  always_comb begin
    updated       = current;
    updated.value = (is_read_release && read_release_error) ? current.value : value_sum;

    if (writer_granted || wake_writer_grant) begin
      updated.writer = 1'b1;
      updated.owner  = op.slot[0].requester;
    end else if (is_write_release && !write_release_error) begin
      updated.writer = 1'b0;
    end

    if (queued != 3'd0) begin
      updated.waiters = 1'b1;
      updated.tail    = chain[queued];
      if (list_empty) begin
        updated.head = chain[0];
      end
    end else if (wake_pop) begin
      if (list_emptied) begin
        updated.waiters = 1'b0;
      end else begin
        updated.head = op_wake_next;
      end
    end

    // Only a reader granted by the walk sets waking, never the release that
    // starts it, so a writer at the head lets no new reader pass
    if (wake_step_ok) begin
      updated.waking = wake_continue;
    end

    updated.unused = '0;
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  always_comb begin
    record                 = '0;
    record.old_value       = current.value;
    record.readers_granted = is_combine & readers_granted;
    record.reader          = op.reader;
    record.slot            = op.slot;
    record.prefix[0]       = op.addend[0];
    record.prefix[1]       = op.addend[0] + op.addend[1];
    record.prefix[2]       = op.addend[0] + op.addend[1] + op.addend[2];

    for (int s = 0; s < STEP_SLOTS; s++) begin
      record.status[s] = STATUS_GRANT;
      if (is_combine) begin
        if (op.reader[s] && !readers_granted) begin
          record.pending[s]    = op.slot_valid[s] & ({1'b0, reader_rank[s]} >= queued);
          record.status[s]     = STATUS_RETRY;
          record.zero_value[s] = 1'b1;
        end else begin
          record.pending[s] = op.slot_valid[s];
        end
      end
    end

    if (is_write_acquire) begin
      record.pending[0]    = writer_granted | (queued == 3'd0);
      record.status[0]     = writer_granted ? STATUS_GRANT : STATUS_RETRY;
      record.zero_value[0] = 1'b1;
    end

    if (is_read_release) begin
      record.pending[0]    = 1'b1;
      record.status[0]     = read_release_error ? STATUS_ERROR : STATUS_RELEASED;
      record.zero_value[0] = read_release_error;
    end

    if (is_write_release) begin
      record.pending[0]    = 1'b1;
      record.status[0]     = write_release_error ? STATUS_ERROR : STATUS_RELEASED;
      record.zero_value[0] = write_release_error;
    end

    if (op_wake) begin
      record.pending[0]    = wake_pop;
      record.zero_value[0] = wake_writer_grant;
    end
  end

  assign record_valid = op_valid & |record.pending;

  // ==========================================================================
  // Reservations of the step in flight
  // ==========================================================================

  // A step writes no more waiters than its bank has ready entries
  logic [2:0] wanted_writes;

  assign wanted_writes    = is_write_acquire ? 3'd1 : reader_count;
  assign reserved_writes  = !(op_valid && !op_wake)             ? 3'd0
                          : (ready_count < {1'b0, wanted_writes}) ? ready_count[2:0]
                          :                                         wanted_writes;
  assign reserved_entries = (reserved_writes != 3'd0) ? {1'b0, reserved_writes} + 4'd1 : 4'd0;
  assign reserved_walk    = op_valid & (is_read_release | is_write_release);

  // ==========================================================================
  // Readers admitted on a chain of combined steps
  // ==========================================================================

  // When the last update left its row open to readers and every step since
  // is a FETCH_ADD or READ_ACQUIRE step of that row, a further such step of
  // the row cannot queue a waiter, so it needs no pool room
  logic                 chain_open;
  logic [ROW_WIDTH-1:0] chain_row;
  logic                 op_in_chain;
  logic                 issue_in_chain;

  // Both hold while the bank has no update, since the row keeps the state of
  // its last update. Clearing them on a bubble ended the rule after any stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_open <= 1'b0;
    end else if (op_valid) begin
      chain_open <= ~updated.writer & (~updated.waiters | updated.waking);
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      chain_row <= op.row;
    end
  end

  assign op_in_chain    = ~op_valid | (is_combine & (op.row == chain_row));
  assign issue_in_chain = ~read_enable
                        | (window_issue & ~wake_issue & (window_row == chain_row)
                           & ((window_op.operation == OP_FETCH_ADD) | (window_op.operation == OP_READ_ACQUIRE)));
  assign admit_valid    = chain_open & op_in_chain & issue_in_chain;
  assign admit_row      = chain_row;

endmodule
