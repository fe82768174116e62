// ============================================================================
// serchio_tb_pkg.sv
// Link state, stimulus helpers and random numbers
// ============================================================================

`timescale 1ns/1ps

package serchio_tb_pkg;

  import serchio_model_pkg::*;

  // ==========================================================================
  // Request link ends
  // ==========================================================================

  typedef struct {
    bit        idle;
    bit [95:0] flit;
  } send_entry_t;

  send_entry_t send_queue [2][$];
  int          request_credits [2] = '{0, 0};
  longint      first_credit_cycle [2] = '{-1, -1};
  longint      first_request_cycle [2] = '{-1, -1};
  bit          inject_in_reset = 0;
  bit          credit_in_reset = 0;

  // Port checks while rst_n is low, off until the power-up reset has acted
  bit          reset_checks = 0;

  // ==========================================================================
  // Response link ends
  // ==========================================================================

  int response_depth = 4;
  int response_occupancy [2] = '{0, 0};
  bit response_stall [2] = '{0, 0};
  int response_stall_percent = 0;

  // Raw capture keeps flits away from the model, for the test-mode phase
  // that follows a test's own end checks
  typedef struct {
    int        port;
    longint    cycle;
    bit [79:0] flit;
  } raw_response_t;

  bit            raw_capture = 0;
  raw_response_t raw_responses [$];

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Flits and tags
  // ==========================================================================

  bit [10:0] next_tag [REQUESTERS];

  function automatic bit [10:0] take_tag(int requester);
    bit [10:0] tag;
    do begin
      tag = next_tag[requester];
      next_tag[requester] = next_tag[requester] + 11'd1;
    end while (outstanding.exists({requester[8:0], tag}));
    return tag;
  endfunction

  function automatic bit [39:0] word_address(int word);
    return {node_base, word[10:0], 3'b000};
  endfunction

  function automatic bit [95:0] make_flit(bit [3:0] opcode, bit [39:0] address, bit [31:0] addend, int requester,
                                          bit [10:0] tag);
    return {opcode, address, addend, requester[8:0], tag};
  endfunction

  function automatic bit [95:0] request_flit(bit [3:0] opcode, int word, bit [31:0] addend, int requester);
    return make_flit(opcode, word_address(word), addend, requester, take_tag(requester));
  endfunction

  function automatic void send(int port, bit [95:0] flit);
    send_entry_t entry;
    entry.idle = 0;
    entry.flit = flit;
    send_queue[port].push_back(entry);
  endfunction

  function automatic void send_idle(int port, int cycles);
    send_entry_t entry;
    entry.idle = 1;
    entry.flit = '0;
    repeat (cycles) send_queue[port].push_back(entry);
  endfunction

  // ==========================================================================
  // Bench control
  // ==========================================================================

  string  test_name = "";
  int     seed = 1;
  longint watchdog_cycles = 30000;
  bit     reset_level = 1'b0;
  bit     test_mode_level = 1'b0;

  // The service process fires this once per cycle, after its own work
  event   serviced;

  localparam bit [25:0] BASE          = 26'h2D1_A5C3;
  localparam int        AGENTS        = 448;

  localparam bit [15:0] CONTROL       = 16'h0000;
  localparam bit [15:0] STATUS        = 16'h0004;
  localparam bit [15:0] NODE_BASE     = 16'h0008;
  localparam bit [15:0] RSP_CREDITS   = 16'h000C;
  localparam bit [15:0] TOP_COUNTERS  = 16'h0100;
  localparam bit [15:0] PART_COUNTERS = 16'h0200;
  localparam bit [15:0] ROUTE         = 16'h1000;

  function automatic void finish_bench();
    $display("test %s: %0d cycles, %0d requests, %0d mismatches", test_name, cycle, requests.size(), mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d mismatches", test_name, mismatches);
      $finish;
    end
  endfunction

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] data;
  } ahb_transfer_t;

  typedef struct {
    bit        done;
    bit        lost;
    bit        error;
    bit [31:0] data;
    int        waits;
    longint    address_cycle;
    longint    finish_cycle;
  } ahb_result_t;

  ahb_transfer_t ahb_queue [$];
  int            ahb_queue_id [$];
  ahb_result_t   ahb_results [int];
  int            ahb_next_id = 0;
  bit            ahb_armed = 0;

  // Bus modes. By default the master and the interconnect share rst_n with
  // the node, and the master shows an address phase to the node only while
  // ahb_hreadyout is high, so no transfer is handed to a node in reset.
  bit            ahb_bus_reset = 1;
  bit            ahb_master_waits = 1;

  // Node's ahb_hreadyout at the last falling clock edge, and the cycle of
  // the first rising edge after reset that samples it high (-1 until then)
  bit            node_hreadyout = 0;
  longint        node_ready_cycle = -1;

  // Model registers follow every write that completes with OKAY
  function automatic void register_written(bit [15:0] address, bit [31:0] data);
    if (address == CONTROL && data[0])
      enable_written = 1;
    else if (address == NODE_BASE)
      node_base = data[25:0];
    else if (address >= ROUTE && address < ROUTE + 16'h0800)
      route_table[(address - ROUTE) >> 2] = data[24:0];
  endfunction

  function automatic void ahb_done(int id, bit error, bit [31:0] data, ahb_transfer_t transfer);
    ahb_results[id].done = 1;
    ahb_results[id].error = error;
    ahb_results[id].data = data;
    ahb_results[id].finish_cycle = cycle;
    if (!error && transfer.write && transfer.trans == HTRANS_NONSEQ && transfer.size == 3'd2 &&
        transfer.address[1:0] == 2'b00)
      register_written(transfer.address, transfer.data);
  endfunction

  function automatic int ahb_push(bit write, bit [15:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = HTRANS_NONSEQ);
    ahb_transfer_t transfer;
    ahb_result_t   result;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.trans = trans;
    transfer.data = data;
    result.done = 0;
    result.lost = 0;
    result.error = 0;
    result.data = '0;
    result.waits = 0;
    result.address_cycle = -1;
    result.finish_cycle = 0;
    ahb_queue.push_back(transfer);
    ahb_queue_id.push_back(ahb_next_id);
    ahb_results[ahb_next_id] = result;
    ahb_next_id++;
    return ahb_next_id - 1;
  endfunction

  // ==========================================================================
  // Per-cycle service
  // ==========================================================================

  typedef enum int {
    GENERATOR_NONE,
    GENERATOR_BANK_SPREAD,
    GENERATOR_HOT_WORD,
    GENERATOR_ACQUIRE_RELEASE,
    GENERATOR_READ_FLOOD,
    GENERATOR_RANDOM
  } generator_t;

  typedef struct {
    int hold;
    int port;
  } plan_t;

  typedef struct {
    longint    due;
    int        port;
    bit [95:0] flit;
  } timed_t;

  generator_t generator = GENERATOR_NONE;
  plan_t      plans [bit [19:0]];
  timed_t     timed [$];
  bit         agent_busy [AGENTS];
  int         busy_agents = 0;
  int         bank_words [PARTITIONS][4][$];
  int         rotation = 0;

  // Generator targets
  int         hot_word = 0;
  int         flood_word = 0;
  int         random_percent = 90;
  int         agent_count = AGENTS;
  int         random_few [$];
  int         random_many [$];
  int         random_counters [$];

  // Lock words of the random traffic take requests from one port at a
  // time, port (word + epoch) % 2. A word gets a budget of new requests
  // per epoch, then drains, and changes port only when none of its
  // requests is queued, in flight or planned.
  int         lock_epoch [WORDS];
  int         lock_budget [WORDS];
  int         lock_busy [WORDS];
  int         lock_word_of [bit [19:0]];

  // An agent sends one acquire at a time. A granted acquire is released
  // after its hold time; any other response, or the release's own, frees
  // the agent.

  function automatic bit [19:0] agent_issue(int port, bit [3:0] opcode, bit [39:0] address, bit [31:0] addend,
                                            int requester, int hold, int release_port, int lock_word = -1);
    bit [95:0] flit = make_flit(opcode, address, addend, requester, take_tag(requester));
    plan_t     plan;
    plan.hold = hold;
    plan.port = release_port;
    plans[{flit[19:11], flit[10:0]}] = plan;
    if (lock_word >= 0) begin
      lock_word_of[{flit[19:11], flit[10:0]}] = lock_word;
      lock_busy[lock_word]++;
    end
    if (!agent_busy[requester]) begin
      agent_busy[requester] = 1;
      busy_agents++;
    end
    send(port, flit);
    return {flit[19:11], flit[10:0]};
  endfunction

  function automatic void respond(int id);
    request_t  r = requests[id];
    bit [19:0] key = {r.requester, r.tag};
    plan_t     plan;
    timed_t    release_entry;
    int        lock_word = -1;
    if (lock_word_of.exists(key)) begin
      lock_word = lock_word_of[key];
      lock_word_of.delete(key);
      lock_busy[lock_word]--;
    end
    if (!plans.exists(key))
      return;
    plan = plans[key];
    plans.delete(key);
    if (plan.hold >= 0 && r.status == GRANT && (r.opcode == READ_ACQUIRE || r.opcode == WRITE_ACQUIRE)) begin
      release_entry.due = cycle + plan.hold;
      release_entry.port = plan.port;
      release_entry.flit = make_flit(r.opcode == READ_ACQUIRE ? READ_RELEASE : WRITE_RELEASE, r.address, 0,
                                     r.requester, take_tag(r.requester));
      plan.hold = -1;
      plans[{release_entry.flit[19:11], release_entry.flit[10:0]}] = plan;
      if (lock_word >= 0) begin
        lock_word_of[{release_entry.flit[19:11], release_entry.flit[10:0]}] = lock_word;
        lock_busy[lock_word]++;
      end
      timed.push_back(release_entry);
      return;
    end
    if (r.requester < AGENTS && agent_busy[r.requester]) begin
      agent_busy[r.requester] = 0;
      busy_agents--;
    end
  endfunction

  function automatic int free_agent(int first, int count);
    int requester;
    repeat (8) begin
      requester = first + random_below(count);
      if (!agent_busy[requester])
        return requester;
    end
    return -1;
  endfunction

  function automatic void clear_agents();
    plans.delete();
    timed.delete();
    lock_word_of.delete();
    foreach (lock_busy[n]) begin
      lock_busy[n] = 0;
      lock_budget[n] = 0;
    end
    foreach (agent_busy[n])
      agent_busy[n] = 0;
    busy_agents = 0;
    generator = GENERATOR_NONE;
  endfunction

  // ==========================================================================
  // Generators
  // ==========================================================================

  function automatic int next_requester();
    rotation = (rotation + 1) % 384;
    return rotation;
  endfunction

  // Port 0 uses banks 0 and 1, port 1 banks 2 and 3, of every partition.
  // Counters are the first 64 words of each bank, locks the rest.
  function automatic void generate_bank_spread();
    int partition;
    int bank;
    int word;
    int roll;
    int requester;
    for (int port = 0; port < 2; port++) begin
      if (send_queue[port].size() >= 3)
        continue;
      partition = random_below(PARTITIONS);
      bank = 2 * port + random_below(2);
      roll = random_below(100);
      requester = (roll < 65) ? -1 : free_agent(0, 384);
      if (requester < 0) begin
        word = bank_words[partition][bank][random_below(64)];
        send(port, request_flit(FETCH_ADD, word, 1 + random_below(255), next_requester()));
      end else begin
        word = bank_words[partition][bank][64 + random_below(64)];
        if (roll < 90)
          void'(agent_issue(port, READ_ACQUIRE, word_address(word), 0, requester, 10 + random_below(50), port));
        else
          void'(agent_issue(port, WRITE_ACQUIRE, word_address(word), 0, requester, 2 + random_below(10), port));
      end
    end
  endfunction

  function automatic void generate_hot_word();
    for (int port = 0; port < 2; port++)
      if (send_queue[port].size() < 3) begin
        if (chance(50))
          send(port, request_flit(READ_ACQUIRE, hot_word, 0, next_requester()));
        else
          send(port, request_flit(FETCH_ADD, hot_word, 1 + random_below(16), next_requester()));
      end
  endfunction

  function automatic void generate_acquire_release();
    if (send_queue[0].size() < 3)
      send(0, request_flit(READ_ACQUIRE, hot_word, 0, next_requester()));
    if (send_queue[1].size() < 3)
      send(1, request_flit(READ_RELEASE, hot_word, 0, next_requester()));
  endfunction

  function automatic void generate_read_flood();
    for (int port = 0; port < 2; port++)
      if (send_queue[port].size() < 3)
        send(port, request_flit(READ_ACQUIRE, flood_word, 0, next_requester()));
  endfunction

  function automatic bit [39:0] malformed_address(int word);
    bit [39:0] address = word_address(word);
    int        flipped = 14 + random_below(26);
    if (chance(50))
      address[flipped] = ~address[flipped];
    else
      address[2:0] = 3'(1 + random_below(7));
    return address;
  endfunction

  // A lock word that may take a new request on this port, or -1
  function automatic int lock_word_for(int port);
    int word;
    repeat (4) begin
      word = chance(50) ? random_few[random_below(random_few.size())] : random_many[random_below(random_many.size())];
      if (lock_budget[word] == 0 && lock_busy[word] == 0) begin
        lock_epoch[word]++;
        lock_budget[word] = 20 + random_below(60);
      end
      if ((word + lock_epoch[word]) % 2 == port && lock_budget[word] > 0) begin
        lock_budget[word]--;
        return word;
      end
    end
    return -1;
  endfunction

  function automatic void generate_random();
    int        roll;
    int        requester;
    int        word;
    bit [3:0]  opcode;
    for (int port = 0; port < 2; port++) begin
      if (send_queue[port].size() >= 2 || !chance(random_percent))
        continue;
      requester = free_agent(0, agent_count);
      if (requester < 0)
        continue;
      roll = random_below(100);

      // Malformed requests reach no word and go on either port
      if (roll < 2) begin
        word = random_many[random_below(random_many.size())];
        opcode = 4'(random_below(11));
        if (opcode != 0)
          opcode += 4'd5;
        if (chance(50))
          void'(agent_issue(port, opcode, word_address(word), random32(), requester, -1, port));
        else
          void'(agent_issue(port, 4'(1 + random_below(5)), malformed_address(word), random32(), requester, -1, port));
        continue;
      end

      // Counters take fetch-and-adds from both ports
      if (roll >= 5 && roll < 30) begin
        word = random_counters[(random_below(4) == 0) ? random_below(2) : random_below(random_counters.size())];
        void'(agent_issue(port, FETCH_ADD, word_address(word), random32() >> random_below(32), requester, -1, port));
        continue;
      end

      // Lock words, with every release on the acquire's port
      word = lock_word_for(port);
      if (word < 0)
        continue;
      if (roll < 5)
        void'(agent_issue(port, chance(50) ? READ_RELEASE : WRITE_RELEASE, word_address(word), 0, requester, -1, port,
                          word));
      else if (roll < 34)
        void'(agent_issue(port, FETCH_ADD, word_address(word), 0, requester, -1, port, word));
      else if (roll < 84)
        void'(agent_issue(port, READ_ACQUIRE, word_address(word), 0, requester, random_below(60), port, word));
      else
        void'(agent_issue(port, WRITE_ACQUIRE, word_address(word), 0, requester, random_below(12), port, word));
    end
  endfunction

  // ==========================================================================
  // Directed requests
  // ==========================================================================

  function automatic bit [19:0] post(int port, bit [3:0] opcode, int word, bit [31:0] addend, int requester);
    bit [95:0] flit = request_flit(opcode, word, addend, requester);
    send(port, flit);
    return {flit[19:11], flit[10:0]};
  endfunction

  function automatic int lookup(bit [19:0] key);
    for (int n = requests.size() - 1; n >= epoch_first; n--)
      if ({requests[n].requester, requests[n].tag} == key)
        return n;
    return -1;
  endfunction

  function automatic bit answered(bit [19:0] key);
    int id = lookup(key);
    return id >= 0 && requests[id].answered;
  endfunction

  function automatic longint answer_cycle(bit [19:0] key);
    int id = lookup(key);
    return (id >= 0 && requests[id].answered) ? requests[id].response_cycle : -1;
  endfunction

  function automatic int count_status(int word, bit [3:0] status);
    int count = 0;
    int history [$] = word_requests[word];
    foreach (history[n])
      if (requests[history[n]].answered && requests[history[n]].status == status)
        count++;
    return count;
  endfunction

  function automatic void choose_random_words();
    int few_partition = random_below(PARTITIONS);
    for (int n = 0; n < 4; n++)
      random_few.push_back(bank_words[few_partition][n][120 + random_below(8)]);
    for (int n = 0; n < 64; n++)
      random_many.push_back(bank_words[n % 4][(n / 4) % 4][64 + random_below(56)]);
    for (int n = 0; n < 16; n++)
      random_counters.push_back(bank_words[n % 4][n / 4][random_below(64)]);
  endfunction

  // First word of the bank from the given row that the random traffic
  // never takes, so a directed request there meets none of its counters or
  // locks
  function automatic int spare_word(int partition, int bank, int first_row);
    int word;
    bit used;
    for (int row = first_row; row < bank_words[partition][bank].size(); row++) begin
      word = bank_words[partition][bank][row];
      used = 0;
      foreach (random_few[n])
        used |= random_few[n] == word;
      foreach (random_many[n])
        used |= random_many[n] == word;
      foreach (random_counters[n])
        used |= random_counters[n] == word;
      if (!used)
        return word;
    end
    mismatch($sformatf("bench: no spare word in partition %0d bank %0d from row %0d", partition, bank, first_row));
    return bank_words[partition][bank][$];
  endfunction

  function automatic void service();
    while (response_events.size() > 0)
      respond(response_events.pop_front());
    for (int n = 0; n < timed.size();) begin
      if (timed[n].due <= cycle) begin
        send(timed[n].port, timed[n].flit);
        timed.delete(n);
      end else
        n++;
    end
    case (generator)
      GENERATOR_BANK_SPREAD:     generate_bank_spread();
      GENERATOR_HOT_WORD:        generate_hot_word();
      GENERATOR_ACQUIRE_RELEASE: generate_acquire_release();
      GENERATOR_READ_FLOOD:      generate_read_flood();
      GENERATOR_RANDOM:          generate_random();
      default: ;
    endcase
  endfunction

endpackage
