// ============================================================================
// serchio_test_pkg.sv
// Directed and random tests of the testbench
// ============================================================================

`timescale 1ns/1ps

package serchio_test_pkg;

  import serchio_model_pkg::*;
  import serchio_tb_pkg::*;

  class serchio_test;

    task tick();
      @(serviced);
    endtask

    task wait_cycles(int cycles);
      repeat (cycles) tick();
    endtask

    task ahb_wait(int id);
      longint limit = cycle + 3000;
      while (!ahb_results[id].done && cycle < limit)
        tick();
      if (!ahb_results[id].done)
        mismatch($sformatf("AHB: transfer %0d not complete after 3000 cycles", id));
    endtask

    task ahb_write(bit [15:0] address, bit [31:0] data);
      int id = ahb_push(1, address, data);
      ahb_wait(id);
      if (ahb_results[id].error)
        mismatch($sformatf("AHB: write of 0x%h to 0x%h answered ERROR", data, address));
    endtask

    task ahb_read(bit [15:0] address, output bit [31:0] data);
      int id = ahb_push(0, address, '0);
      ahb_wait(id);
      if (ahb_results[id].error)
        mismatch($sformatf("AHB: read of 0x%h answered ERROR", address));
      data = ahb_results[id].data;
    endtask

    task ahb_expect(bit [15:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      ahb_read(address, data);
      if (data != expected)
        mismatch($sformatf("AHB: %s at 0x%h reads 0x%h, expected 0x%h", what, address, data, expected));
    endtask

    task ahb_expect_error(bit write, bit [15:0] address, bit [31:0] data, bit [2:0] size, string what);
      int id = ahb_push(write, address, data, size);
      ahb_wait(id);
      if (!ahb_results[id].error)
        mismatch($sformatf("AHB: %s (%s 0x%h, size %0d) answered OKAY, expected ERROR", what, write ? "write" : "read",
                           address, size));
    endtask

    task await(bit [19:0] key, bit [3:0] status, bit [31:0] value, string what);
      longint limit = cycle + 400;
      int     id = -1;
      while (cycle < limit && !(id >= 0 && requests[id].answered)) begin
        tick();
        id = lookup(key);
      end
      if (id < 0 || !requests[id].answered)
        mismatch($sformatf("%s: no response within 400 cycles (requester %0d tag %0d)", what, key[19:11], key[10:0]));
      else if (requests[id].status != status || requests[id].value != value)
        mismatch($sformatf("%s: expected %s value %0d, seen %s value %0d", what, status_name(status), value,
                           status_name(requests[id].status), requests[id].value));
    endtask

    task call(int port, bit [3:0] opcode, int word, bit [31:0] addend, int requester, bit [3:0] status,
              bit [31:0] value, string what);
      bit [19:0] key = post(port, opcode, word, addend, requester);
      await(key, status, value, what);
    endtask

    task expect_waiting(bit [19:0] key, int cycles, string what);
      int id;
      wait_cycles(cycles);
      id = lookup(key);
      if (id < 0)
        mismatch($sformatf("%s: request not taken by the node", what));
      else if (requests[id].answered)
        mismatch($sformatf("%s: expected to wait, seen %s value %0d", what, status_name(requests[id].status),
                           requests[id].value));
    endtask

    // Waits until both request queues are empty and hold enough credits, so
    // the flits queued next leave in consecutive cycles from the next one.
    task align(int credits0, int credits1);
      longint limit = cycle + 1000;
      while ((send_queue[0].size() > 0 || send_queue[1].size() > 0 || request_credits[0] < credits0 ||
              request_credits[1] < credits1) && cycle < limit)
        tick();
    endtask

    task flush();
      longint last = cycle + 2000;
      while ((send_queue[0].size() > 0 || send_queue[1].size() > 0 || timed.size() > 0) && cycle < last)
        tick();
      wait_cycles(40);
    endtask

    task await_answer(int id, int limit);
      longint last = cycle + limit;
      while (!requests[id].answered && cycle < last)
        tick();
    endtask

    task settle(int limit);
      longint last = cycle + limit;
      while ((owed() > 0 || send_queue[0].size() > 0 || send_queue[1].size() > 0 || timed.size() > 0) && cycle < last)
        tick();
    endtask

    // ==========================================================================
    // Node set-up
    // ==========================================================================

    task power_up();
      reset_level = 1'b0;
      wait_cycles(6);
      reset_checks = 1;
      wait_cycles(4);
      reset_level = 1'b1;
    endtask

    task load_tables(int credits, int skip);
      int ids [$];
      ids.push_back(ahb_push(1, NODE_BASE, 32'(BASE)));
      ids.push_back(ahb_push(1, RSP_CREDITS, credits));
      for (int n = 0; n < REQUESTERS; n++)
        if (n != skip)
          ids.push_back(ahb_push(1, ROUTE + 16'(4 * n), {7'b0, 1'b1, route_of(n)}));
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        if (ahb_results[ids[n]].error)
          mismatch($sformatf("AHB: set-up write %0d answered ERROR", n));
      end
      response_depth = credits;
    endtask

    task enable_node();
      longint limit;
      ahb_write(CONTROL, 32'h1);
      limit = cycle + 300;
      while ((request_credits[0] < REQUEST_CREDITS || request_credits[1] < REQUEST_CREDITS) && cycle < limit)
        tick();
      if (request_credits[0] != REQUEST_CREDITS || request_credits[1] != REQUEST_CREDITS)
        mismatch($sformatf("ENABLE: router holds %0d and %0d request credits, expected %0d on each link",
                           request_credits[0], request_credits[1], REQUEST_CREDITS));
    endtask

    task configure(int credits);
      load_tables(credits, -1);
      enable_node();
    endtask

    // ==========================================================================
    // End of test
    // ==========================================================================

    task check_statistics();
      int        ids [$];
      bit [31:0] counter [8];
      longint    expected [6];
      string     names [6] = '{"REQUESTS_ACCEPTED_0", "REQUESTS_ACCEPTED_1", "RESPONSES_SENT_0", "RESPONSES_SENT_1",
                               "REQUEST_ERRORS", "RESPONSES_DROPPED"};
      for (int k = 0; k < 6; k++)
        ids.push_back(ahb_push(0, TOP_COUNTERS + 16'(4 * k), '0));
      for (int p = 0; p < PARTITIONS; p++)
        for (int k = 0; k < 8; k++)
          ids.push_back(ahb_push(0, PART_COUNTERS + 16'(32 * p + 4 * k), '0));
      foreach (ids[n])
        ahb_wait(ids[n]);
      expected = '{accepted[0], accepted[1], sent[0], sent[1], ingress_errors, dropped};
      for (int k = 0; k < 6; k++)
        if (ahb_results[ids[k]].error || ahb_results[ids[k]].data != 32'(expected[k]))
          mismatch($sformatf("%s reads %0d%s, expected %0d", names[k], ahb_results[ids[k]].data,
                             ahb_results[ids[k]].error ? " (ERROR)" : "", expected[k]));
      for (int p = 0; p < PARTITIONS && stats_known; p++) begin
        for (int k = 0; k < 8; k++) begin
          counter[k] = ahb_results[ids[6 + 8 * p + k]].data;
          if (ahb_results[ids[6 + 8 * p + k]].error)
            mismatch($sformatf("partition %0d counter %0d read answered ERROR", p, k));
        end
        check_partition_counters(p, counter);
      end
    endtask

    task finish_test();
      longint limit = cycle + 10000;
      generator = GENERATOR_NONE;
      while ((busy_agents > 0 || timed.size() > 0) && cycle < limit)
        tick();
      if (busy_agents > 0)
        mismatch($sformatf("%0d requesters still wait for a response at the end", busy_agents));
      settle(4000);
      wait_cycles(40);
      if (owed() > 0) begin
        mismatch($sformatf("%0d requests never answered", owed()));
        foreach (outstanding[key])
          if (!requests[outstanding[key]].route_invalid)
            $display("    unanswered: %s", describe(outstanding[key]));
      end
      for (int k = 0; k < 2; k++)
        if (request_credits[k] != REQUEST_CREDITS)
          mismatch($sformatf("request link %0d: router holds %0d credits when idle, expected %0d", k,
                             request_credits[k], REQUEST_CREDITS));
      check_words(0);
      check_statistics();
    endtask

    // ==========================================================================
    // Rates
    // ==========================================================================

    task measure(int cycles, output real rate);
      longint start = accepted[0] + accepted[1];
      wait_cycles(cycles);
      rate = real'(accepted[0] + accepted[1] - start) / real'(cycles);
    endtask

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    task test_workload();
      int        latency;
      int        worst = 0;
      int        id;
      real       rate;
      bit [19:0] key;
      bit [3:0]  opcodes [4] = '{READ_ACQUIRE, WRITE_ACQUIRE, FETCH_ADD, READ_ACQUIRE};
      int        probes [4];
      int        mixed [PARTITIONS];
      configure(15);

      // The bank-spread generator takes rows 0 to 63 as counters and the
      // rest as locks, so the fetch-and-add probe must stay below row 64. A
      // count left on a lock word makes its writers wait for ever.
      foreach (probes[n])
        probes[n] = bank_words[n][n][opcodes[n] == FETCH_ADD ? 36 : 100];

      // Uncontended acquire, port to port
      cycle_order = 1;
      for (int n = 0; n < 4; n++) begin
        settle(500);
        wait_cycles(20);
        key = post(n % 2, opcodes[n], probes[n], 7, 400 + n);
        await(key, GRANT, 0, "uncontended request");
        id = lookup(key);
        if (id >= 0 && requests[id].answered) begin
          latency = int'(requests[id].response_cycle - requests[id].cycle);
          if (latency != 11)
            mismatch($sformatf("uncontended %s: response %0d cycles after the request, expected 11",
                               opcode_name(opcodes[n]), latency));
          if (latency > worst)
            worst = latency;
        end
      end
      $display("FIGURE acquire_latency_cycles %0d", worst);
      call(0, READ_RELEASE, probes[0], 0, 400, RELEASED, 1, "release after latency");
      call(1, WRITE_RELEASE, probes[1], 0, 401, RELEASED, 0, "release after latency");
      call(1, READ_RELEASE, probes[3], 0, 403, RELEASED, 1, "release after latency");
      cycle_order = 0;

      // Two ports to different banks
      generator = GENERATOR_BANK_SPREAD;
      wait_cycles(200);
      measure(2000, rate);
      $display("FIGURE bank_spread_rate %0.3f", rate);
      if (rate < 2.0)
        mismatch($sformatf("bank_spread_rate %0.3f, the specification gives 2.0", rate));
      generator = GENERATOR_NONE;
      settle(3000);

      // Every request a reader acquire or fetch-and-add to one word, on a
      // counter row so that no lock word of the run takes a FETCH_ADD
      hot_word = bank_words[2][1][56];
      generator = GENERATOR_HOT_WORD;
      wait_cycles(200);
      measure(2000, rate);
      $display("FIGURE hot_word_rate %0.3f", rate);
      if (rate < 2.0)
        mismatch($sformatf("hot_word_rate %0.3f, the specification gives 2.0", rate));
      generator = GENERATOR_NONE;
      settle(3000);

      // Reader acquires on one port, reader releases on the other, moving
      // to the next partition every 500 cycles
      foreach (mixed[p]) begin
        mixed[p] = bank_words[p][3][121];
        for (int n = 0; n < 16; n++)
          void'(post(n % 2, READ_ACQUIRE, mixed[p], 0, 384 + n));
      end
      settle(500);
      hot_word = mixed[0];
      generator = GENERATOR_ACQUIRE_RELEASE;
      wait_cycles(200);
      rate = 0.0;
      foreach (mixed[p]) begin
        real part_rate;
        hot_word = mixed[p];
        measure(500, part_rate);
        $display("acquire and release rate in partition %0d %0.3f", p, part_rate);
        rate += part_rate / 4.0;
      end
      $display("FIGURE acquire_release_rate %0.3f", rate);
      if (rate < 0.995)
        mismatch($sformatf("acquire_release_rate %0.3f, the specification gives one step per cycle", rate));
      generator = GENERATOR_NONE;
      finish_test();
    endtask

    // ==========================================================================
    // Test: reset
    // ==========================================================================

    task test_reset();
      int        route_write;
      int        route_read;
      int        held;
      int        early_read;
      longint    release_cycle;
      int        ids [$];
      int        cleared_counters [$];
      int        cleared_locks [$];
      bit [19:0] keys [$];
      configure(15);

      // A count and a held writer in every bank, to be cleared by the reset
      for (int p = 0; p < PARTITIONS; p++)
        for (int b = 0; b < 4; b++) begin
          cleared_counters.push_back(spare_word(p, b, 8));
          cleared_locks.push_back(spare_word(p, b, 100));
          keys.push_back(post(b % 2, FETCH_ADD, cleared_counters[$], 32'(4 * p + b + 1), 60 + 4 * p + b));
          keys.push_back(post(b % 2, WRITE_ACQUIRE, cleared_locks[$], 0, 60 + 4 * p + b));
        end
      foreach (keys[n])
        await(keys[n], GRANT, 0, "word set before the reset");
      keys.delete();

      // Traffic on every link, response buffers partly held
      random_percent = 90;
      response_stall_percent = 5;
      generator = GENERATOR_RANDOM;
      wait_cycles(300);
      held = ahb_push(0, PART_COUNTERS + 16'h0044, '0);
      wait_cycles(1);

      // Reset alone, with noise on the inputs that the node must ignore
      inject_in_reset = 1;
      credit_in_reset = 1;
      reset_level = 1'b0;
      clear_agents();
      response_stall_percent = 0;
      wait_cycles(10);
      inject_in_reset = 0;
      credit_in_reset = 0;
      wait_cycles(3);
      if (!ahb_results[held].done)
        mismatch("AHB: transfer in progress at reset not dropped by the master");

      // AHB access in the first cycle after rst_n rises
      ahb_armed = 1;
      early_read = ahb_push(0, ROUTE + 16'd24, '0);
      route_write = ahb_push(1, ROUTE + 16'd20, {7'b0, 1'b1, route_of(5)});
      route_read = ahb_push(0, ROUTE + 16'd20, '0);
      tick();
      release_cycle = cycle;
      reset_level = 1'b1;
      ahb_wait(route_write);
      ahb_armed = 0;
      ahb_wait(route_read);
      if (ahb_results[route_write].error || ahb_results[route_read].error)
        mismatch("AHB: route access in the first cycle after reset answered ERROR");
      if (ahb_results[route_write].finish_cycle < release_cycle + 256)
        mismatch($sformatf("AHB: route write completed %0d cycles after reset, before initialization could end",
                           ahb_results[route_write].finish_cycle - release_cycle));
      if (ahb_results[route_read].data != {7'b0, 1'b1, route_of(5)})
        mismatch($sformatf("AHB: route written in the first cycle after reset reads back 0x%h",
                           ahb_results[route_read].data));
      if (ahb_results[early_read].error || ahb_results[early_read].data != 0)
        mismatch($sformatf("AHB: route read in the first cycle after reset gives 0x%h, expected the cleared entry",
                           ahb_results[early_read].data));

      // Registers and counters back at their reset values
      ahb_expect(CONTROL, 32'h0, "CONTROL after reset");
      ahb_expect(STATUS, 32'h1, "STATUS after reset and initialization");
      ahb_expect(NODE_BASE, 32'h0, "NODE_BASE after reset");
      ahb_expect(RSP_CREDITS, 32'h4, "RSP_CREDITS after reset");
      for (int k = 0; k < 6; k++)
        ids.push_back(ahb_push(0, TOP_COUNTERS + 16'(4 * k), '0));
      for (int k = 0; k < 32; k++)
        ids.push_back(ahb_push(0, PART_COUNTERS + 16'(4 * k), '0));
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        if (ahb_results[ids[n]].error || ahb_results[ids[n]].data != 0)
          mismatch($sformatf("counter read %0d after reset gives 0x%h", n, ahb_results[ids[n]].data));
      end
      if (request_credits[0] != 0 || request_credits[1] != 0)
        mismatch("request credits returned before ENABLE after reset");

      // A one-entry router buffer loses the port for good if a credit is lost
      load_tables(1, -1);
      void'(post(0, FETCH_ADD, bank_words[0][0][3], 1, 10));
      void'(post(1, FETCH_ADD, bank_words[1][2][3], 1, 11));
      enable_node();
      for (int k = 0; k < 2; k++)
        if (first_request_cycle[k] != first_credit_cycle[k] + 1)
          mismatch($sformatf("request link %0d: first credit at cycle %0d, first flit at cycle %0d", k,
                             first_credit_cycle[k], first_request_cycle[k]));

      // Counts and writers set before the reset are gone
      foreach (cleared_counters[n]) begin
        keys.push_back(post(n % 2, FETCH_ADD, cleared_counters[n], 0, 90 + n));
        keys.push_back(post(n % 2, WRITE_ACQUIRE, cleared_locks[n], 0, 90 + n));
      end
      foreach (keys[n])
        await(keys[n], GRANT, 0, "word cleared by the reset");
      foreach (cleared_locks[n])
        void'(post(n % 2, WRITE_RELEASE, cleared_locks[n], 0, 90 + n));
      settle(1000);

      // Held router buffers fill to their depth and no further
      response_stall[0] = 1;
      response_stall[1] = 1;
      for (int n = 0; n < 12; n++) begin
        void'(post(0, FETCH_ADD, bank_words[n % 4][n / 4][5], n, 20 + n));
        void'(post(1, FETCH_ADD, bank_words[n % 4][3 - n / 4][6], n, 40 + n));
      end
      wait_cycles(80);
      for (int k = 0; k < 2; k++)
        if (response_occupancy[k] != response_depth)
          mismatch($sformatf("response link %0d: %0d flits in a held %0d-entry router buffer", k,
                             response_occupancy[k], response_depth));
      response_stall[0] = 0;
      response_stall[1] = 0;
      settle(1000);

      // Traffic resumed
      response_stall_percent = 5;
      generator = GENERATOR_RANDOM;
      wait_cycles(400);
      response_stall_percent = 0;
      finish_test();
      test_mode_reads();
    endtask

    // ==========================================================================
    // Test mode, after the reset test's own end checks
    // ==========================================================================

    // Sends one batch of flits, alternating ports, and returns the response
    // to each (0 and port -1 where none came) with raw capture on
    task raw_batch(input bit [95:0] flits [$], output bit [79:0] answers [$], output int ports [$]);
      longint limit = cycle + 600;
      raw_responses.delete();
      foreach (flits[n])
        send(n % 2, flits[n]);
      while (raw_responses.size() < flits.size() && cycle < limit)
        tick();
      wait_cycles(20);
      answers.delete();
      ports.delete();
      foreach (flits[n]) begin
        int found = -1;
        foreach (raw_responses[m])
          if (raw_responses[m].flit[51:32] == flits[n][19:0])
            found = m;
        answers.push_back(found < 0 ? '0 : raw_responses[found].flit);
        ports.push_back(found < 0 ? -1 : raw_responses[found].port);
      end
      if (raw_responses.size() != flits.size())
        mismatch($sformatf("test mode: %0d responses to a batch of %0d requests", raw_responses.size(),
                           flits.size()));
    endtask

    task raw_expect(bit [95:0] flit, bit [79:0] answer, int port, bit [31:0] value, bit check_route, string what);
      int word = int'(flit[65:55]);
      if (port < 0)
        mismatch($sformatf("%s: no response for word %0d (requester %0d tag %0d)", what, word, flit[19:11],
                           flit[10:0]));
      else if (answer[55:52] != GRANT || answer[31:0] != value)
        mismatch($sformatf("%s: word %0d (partition %0d bank %0d) answered %s value 0x%h, expected GRANT 0x%h",
                           what, word, partition_of(word), bank_of(word), status_name(answer[55:52]),
                           answer[31:0], value));
      else if (check_route && answer[79:56] != route_of(int'(flit[19:11])))
        mismatch($sformatf("%s: route 0x%h on port %0d, expected 0x%h", what, answer[79:56], port,
                           route_of(int'(flit[19:11]))));
    endtask

    // With test_mode high the lock bank SRAMs are neither read nor written,
    // so a step sees the row that its bank read last and changes no word.
    // Two fresh words per bank: B takes a count, then A (count 0) is read
    // last. A FETCH_ADD to B in test mode must see A's count and leave B
    // as it was. The route SRAMs are held too, so those responses carry
    // the route of the last lookup and their route is not checked.
    task test_mode_reads();
      int          words_a [$];
      int          words_b [$];
      bit [95:0]   flits [$];
      bit [79:0]   answers [$];
      int          ports [$];
      bit          both_ports;
      for (int p = 0; p < PARTITIONS; p++)
        for (int b = 0; b < 4; b++) begin
          words_a.push_back(spare_word(p, b, 40));
          words_b.push_back(spare_word(p, b, row_of(words_a[$]) + 1));
        end
      raw_capture = 1;

      // Counts set in functional mode
      flits.delete();
      foreach (words_b[n])
        flits.push_back(request_flit(FETCH_ADD, words_b[n], 32'h100 + 32'(n), 200 + n));
      raw_batch(flits, answers, ports);
      foreach (flits[n])
        raw_expect(flits[n], answers[n], ports[n], 0, 1, "test mode set-up");

      // Word A read last in every bank. The batch repeats until responses
      // have left on both ports, so that both route copies last looked up a
      // valid entry.
      for (int attempt = 0; attempt < 4; attempt++) begin
        flits.delete();
        foreach (words_a[n])
          flits.push_back(request_flit(FETCH_ADD, words_a[n], 0, 200 + n));
        raw_batch(flits, answers, ports);
        both_ports = 0;
        foreach (flits[n]) begin
          raw_expect(flits[n], answers[n], ports[n], 0, 1, "test mode set-up");
          both_ports |= ports[n] != ports[0];
        end
        if (both_ports)
          attempt = 4;
      end
      if (!both_ports)
        mismatch("test mode: set-up responses never left on both ports");

      // Steps in test mode
      test_mode_level = 1'b1;
      wait_cycles(4);
      flits.delete();
      foreach (words_b[n])
        flits.push_back(request_flit(FETCH_ADD, words_b[n], 1, 200 + n));
      raw_batch(flits, answers, ports);
      foreach (flits[n])
        raw_expect(flits[n], answers[n], ports[n], 0, 0, "FETCH_ADD in test mode (lock bank must not be read)");
      test_mode_level = 1'b0;
      wait_cycles(4);

      // Words unchanged by the test-mode steps
      flits.delete();
      foreach (words_b[n])
        flits.push_back(request_flit(FETCH_ADD, words_b[n], 0, 200 + n));
      foreach (words_a[n])
        flits.push_back(request_flit(FETCH_ADD, words_a[n], 0, 220 + n));
      raw_batch(flits, answers, ports);
      foreach (flits[n])
        raw_expect(flits[n], answers[n], ports[n], n < 16 ? 32'h100 + 32'(n) : 0, 1,
                   "word after test mode (lock bank must not be written)");
      raw_capture = 0;
    endtask

    // ==========================================================================
    // Test: writer_in_readers
    // ==========================================================================

    task test_writer_in_readers();
      bit [19:0] writer;
      int        writer_id;
      int        ahead [$];
      int        history [$];
      bit [19:0] releases [$];
      longint    last_release;
      longint    writer_cycle;
      real       rate;
      int        queued [$];
      int        behind_writer;
      int        first_new;
      int        waiting;
      bit [19:0] writer_release;
      longint    release_cycle;
      longint    first_wake;
      longint    walk_end;
      longint    walk_accepted;
      longint    walk_start;
      longint    limit;
      bit [15:0] wakes_address;
      bit [31:0] wakes_before;
      bit [31:0] wakes_after;
      configure(15);
      flood_word = bank_words[3][2][77];
      wakes_address = PART_COUNTERS + 16'(32 * partition_of(flood_word) + 4 * STAT_WAKES);

      // Readers at two per cycle
      generator = GENERATOR_READ_FLOOD;
      wait_cycles(100);
      measure(300, rate);
      $display("reader rate before the writer %0.3f", rate);
      if (rate < 2.0)
        mismatch($sformatf("hot-word READ_ACQUIRE rate %0.3f, expected 2.0", rate));

      // One writer among them, the readers after it queue
      writer = post(0, WRITE_ACQUIRE, flood_word, 0, 500);
      wait_cycles(80);
      generator = GENERATOR_NONE;
      flush();
      writer_id = lookup(writer);
      if (writer_id < 0 || requests[writer_id].answered)
        mismatch("writer among readers: not waiting for the readers");
      // The writer still waits, so every reader granted so far was ahead of it
      history = word_requests[flood_word];
      foreach (history[n])
        if (requests[history[n]].opcode == READ_ACQUIRE && requests[history[n]].answered &&
            requests[history[n]].status == GRANT)
          ahead.push_back(history[n]);

      // Readers granted ahead of the writer release, the writer follows
      foreach (ahead[n])
        releases.push_back(post(n % 2, READ_RELEASE, flood_word, 0, requests[ahead[n]].requester));
      if (writer_id >= 0)
        await_answer(writer_id, 2000);
      wait_cycles(60);
      last_release = 0;
      foreach (releases[n])
        if (answer_cycle(releases[n]) > last_release)
          last_release = answer_cycle(releases[n]);
      writer_cycle = (writer_id >= 0 && requests[writer_id].answered) ? requests[writer_id].response_cycle : -1;
      $display("writer waited for %0d readers, granted %0d cycles after the last reader's release", ahead.size(),
               writer_cycle - last_release);
      if (writer_cycle < 0 || writer_cycle > last_release + 40)
        mismatch($sformatf("writer among readers: granted at cycle %0d, last reader released at cycle %0d",
                           writer_cycle, last_release));

      // Readers that still wait are queued behind the writer
      history = word_requests[flood_word];
      foreach (history[n])
        if (requests[history[n]].opcode == READ_ACQUIRE && !requests[history[n]].answered)
          queued.push_back(history[n]);
      behind_writer = queued.size();
      wait_cycles(20);
      ahb_read(wakes_address, wakes_before);

      // Writer releases and new readers flow while the walk wakes the queue
      first_new = requests.size();
      writer_release = post(1, WRITE_RELEASE, flood_word, 0, 500);
      generator = GENERATOR_READ_FLOOD;
      walk_accepted = accepted[0] + accepted[1];
      walk_start = cycle;
      release_cycle = cycle;
      first_wake = -1;
      limit = cycle + 3000;
      while (first_wake < 0 && cycle < limit) begin
        tick();
        foreach (queued[n])
          if (requests[queued[n]].answered && (first_wake < 0 || requests[queued[n]].response_cycle < first_wake))
            first_wake = requests[queued[n]].response_cycle;
      end
      if (answered(writer_release))
        release_cycle = requests[lookup(writer_release)].cycle;

      // Readers that arrive between the release and the walk's first step
      // queue as well. One sent after the first walk grant came back cannot,
      // so the walk is over once every reader sent up to then is answered.
      history = word_requests[flood_word];
      foreach (history[n])
        if (history[n] >= first_new && requests[history[n]].opcode == READ_ACQUIRE &&
            requests[history[n]].cycle <= first_wake)
          queued.push_back(history[n]);
      walk_end = -1;
      waiting = queued.size();
      while (waiting > 0 && cycle < limit) begin
        tick();
        waiting = 0;
        foreach (queued[n])
          if (!requests[queued[n]].answered)
            waiting++;
          else if (requests[queued[n]].response_cycle > walk_end)
            walk_end = requests[queued[n]].response_cycle;
      end
      if (first_wake < 0 || waiting > 0)
        mismatch($sformatf("writer's release: %0d of %0d queued readers without a response after 3000 cycles",
                           first_wake < 0 ? queued.size() : waiting, queued.size()));
      rate = real'(accepted[0] + accepted[1] - walk_accepted) / real'(cycle - walk_start);
      $display("wake walk: last queued reader granted %0d cycles after the writer's release",
               walk_end - release_cycle);
      $display("reader rate during the walk %0.3f", rate);

      // Steady rate again once the walk has answered every waiter
      measure(1000, rate);
      $display("reader rate after the walk %0.3f", rate);
      if (rate < 2.0)
        mismatch($sformatf("hot-word READ_ACQUIRE rate after the wake walk %0.3f, expected 2.0", rate));
      generator = GENERATOR_NONE;
      flush();
      ahb_read(wakes_address, wakes_after);
      $display("wake walk: %0d waiters woken, %0d of them queued behind the writer", wakes_after - wakes_before,
               behind_writer);
      finish_test();
    endtask

    // ==========================================================================
    // Test: release_rules
    // ==========================================================================

    task test_release_rules();
      int        word;
      bit [19:0] key;
      bit [39:0] address;
      configure(15);

      // WRITE_RELEASE by a requester that is not the owner
      word = bank_words[0][1][10];
      call(0, WRITE_ACQUIRE, word, 0, 100, GRANT, 0, "owner acquires");
      call(1, WRITE_RELEASE, word, 0, 101, ERROR, 0, "WRITE_RELEASE by a non-owner");
      key = post(0, READ_ACQUIRE, word, 0, 102);
      expect_waiting(key, 40, "reader behind the writer");
      call(1, WRITE_RELEASE, word, 0, 100, RELEASED, 0, "owner releases");
      await(key, GRANT, 0, "reader woken by the owner's release");
      call(0, READ_RELEASE, word, 0, 102, RELEASED, 1, "reader releases");
      call(1, WRITE_RELEASE, word, 0, 100, ERROR, 0, "WRITE_RELEASE with no writer, by the last owner");

      // READ_RELEASE at count zero, and by a reader that holds nothing
      word = bank_words[1][2][11];
      call(0, READ_RELEASE, word, 0, 103, ERROR, 0, "READ_RELEASE at count zero");
      call(0, READ_ACQUIRE, word, 0, 103, GRANT, 0, "reader acquires after the error");
      call(1, READ_RELEASE, word, 0, 104, RELEASED, 1, "READ_RELEASE by a non-holder (not detected)");
      call(1, READ_RELEASE, word, 0, 103, ERROR, 0, "holder's release after a non-holder took its place");
      call(0, WRITE_ACQUIRE, word, 0, 105, GRANT, 0, "writer after the count returned to zero");
      call(0, WRITE_RELEASE, word, 0, 105, RELEASED, 0, "writer releases");

      // READ_RELEASE while a writer holds
      word = bank_words[2][3][12];
      call(1, WRITE_ACQUIRE, word, 0, 106, GRANT, 0, "writer acquires");
      call(0, READ_RELEASE, word, 0, 107, ERROR, 0, "READ_RELEASE while a writer holds");
      call(1, READ_RELEASE, word, 0, 106, ERROR, 0, "READ_RELEASE by the writer itself");
      call(0, FETCH_ADD, word, 2, 108, GRANT, 0, "FETCH_ADD applies while a writer holds");
      call(0, READ_RELEASE, word, 0, 107, ERROR, 0, "READ_RELEASE while a writer holds and the count is 2");
      call(1, FETCH_ADD, word, 32'hFFFF_FFFE, 108, GRANT, 2, "count back to zero, modulo 2^32");
      key = post(0, READ_ACQUIRE, word, 0, 107);
      expect_waiting(key, 30, "reader behind the writer");
      call(1, WRITE_RELEASE, word, 0, 106, RELEASED, 0, "writer releases");
      await(key, GRANT, 0, "reader woken by the writer's release");
      call(0, WRITE_RELEASE, word, 0, 107, ERROR, 0, "WRITE_RELEASE by a reader");
      call(1, READ_RELEASE, word, 0, 107, RELEASED, 1, "reader releases");

      // Ingress errors leave the word alone
      word = bank_words[3][0][13];
      call(0, FETCH_ADD, word, 5, 108, GRANT, 0, "counter set");
      foreach (opcode_list[n]) begin
        address = word_address(word);
        call_raw(n % 2, make_flit(opcode_list[n], address, 100, 109, take_tag(109)), "undefined opcode");
      end
      for (int bit_number = 14; bit_number < 40; bit_number += 5) begin
        address = word_address(word);
        address[bit_number] ^= 1'b1;
        call_raw(bit_number % 2, make_flit(FETCH_ADD, address, 100, 110, take_tag(110)), "address outside the window");
        call_raw(bit_number % 2, make_flit(WRITE_RELEASE, address, 0, 110, take_tag(110)), "release outside the window");
      end
      address = word_address(word);
      address[39] ^= 1'b1;
      call_raw(1, make_flit(WRITE_ACQUIRE, address, 0, 110, take_tag(110)), "acquire outside the window");
      for (int offset = 1; offset < 8; offset += 3) begin
        address = word_address(word) + 40'(offset);
        call_raw(offset % 2, make_flit(FETCH_ADD, address, 100, 111, take_tag(111)), "unaligned address");
        call_raw(offset % 2, make_flit(READ_ACQUIRE, address, 0, 111, take_tag(111)), "unaligned acquire");
      end
      call(1, FETCH_ADD, word, 0, 108, GRANT, 5, "counter unchanged by the malformed requests");

      // Several errors in flight at once on both ports
      for (int n = 0; n < 6; n++) begin
        address = word_address(word);
        address[n] ^= 1'b1;
        send(0, make_flit(FETCH_ADD, address, 1, 112, take_tag(112)));
        send(1, make_flit(4'(8 + n), word_address(word), 1, 113, take_tag(113)));
      end
      settle(300);
      call(0, FETCH_ADD, word, 0, 108, GRANT, 5, "counter unchanged by the second batch");
      finish_test();
    endtask

    bit [3:0] opcode_list [6] = '{4'h0, 4'h6, 4'h7, 4'h9, 4'hC, 4'hF};

    task call_raw(int port, bit [95:0] flit, string what);
      send(port, flit);
      await({flit[19:11], flit[10:0]}, ERROR, 0, what);
    endtask

    // ==========================================================================
    // Test: same_word_pairs
    // ==========================================================================

    task test_same_word_pairs();
      int        word;
      bit [19:0] first;
      bit [19:0] second;
      configure(15);
      cycle_order = 1;

      // WRITE_ACQUIRE pair in one cycle, port 0 first
      word = bank_words[0][2][20];
      align(1, 1);
      first = post(0, WRITE_ACQUIRE, word, 0, 120);
      second = post(1, WRITE_ACQUIRE, word, 0, 121);
      await(first, GRANT, 0, "port 0 writer of a same-cycle pair");
      expect_waiting(second, 30, "port 1 writer of a same-cycle pair");
      call(0, WRITE_RELEASE, word, 0, 120, RELEASED, 0, "first writer releases");
      await(second, GRANT, 0, "second writer woken");
      call(1, WRITE_RELEASE, word, 0, 121, RELEASED, 0, "second writer releases");

      // Release and acquire in one cycle
      word = bank_words[1][0][21];
      call(0, WRITE_ACQUIRE, word, 0, 122, GRANT, 0, "writer acquires");
      align(1, 1);
      first = post(0, WRITE_RELEASE, word, 0, 122);
      second = post(1, WRITE_ACQUIRE, word, 0, 123);
      await(first, RELEASED, 0, "release of a release-acquire pair");
      await(second, GRANT, 0, "acquire of a release-acquire pair");
      align(1, 1);
      first = post(0, WRITE_ACQUIRE, word, 0, 124);
      second = post(1, WRITE_RELEASE, word, 0, 123);
      await(second, RELEASED, 0, "release of an acquire-release pair");
      await(first, GRANT, 0, "acquire of an acquire-release pair, woken by the walk");
      call(0, WRITE_RELEASE, word, 0, 124, RELEASED, 0, "writer releases");

      // Reader release and acquire in one cycle
      word = bank_words[2][1][22];
      call(0, READ_ACQUIRE, word, 0, 125, GRANT, 0, "reader acquires");
      align(1, 1);
      first = post(0, READ_RELEASE, word, 0, 125);
      second = post(1, READ_ACQUIRE, word, 0, 126);
      await(first, RELEASED, 1, "reader release of a pair");
      await(second, GRANT, 0, "reader acquire of a pair");
      align(1, 1);
      first = post(0, READ_ACQUIRE, word, 0, 127);
      second = post(1, READ_RELEASE, word, 0, 126);
      await(first, GRANT, 1, "reader acquire before a release");
      await(second, RELEASED, 2, "reader release after an acquire");
      call(0, READ_RELEASE, word, 0, 127, RELEASED, 1, "last reader releases");

      // Last reader release and a new reader with a writer queued
      word = bank_words[3][3][23];
      call(0, READ_ACQUIRE, word, 0, 128, GRANT, 0, "reader acquires");
      first = post(1, WRITE_ACQUIRE, word, 0, 129);
      expect_waiting(first, 30, "writer behind a reader");
      align(1, 1);
      void'(post(0, READ_RELEASE, word, 0, 128));
      second = post(1, READ_ACQUIRE, word, 0, 130);
      settle(200);
      if (!answered(first)) begin
        await(second, GRANT, 0, "reader arriving with the hand-over");
        call(1, READ_RELEASE, word, 0, 130, RELEASED, 1, "that reader releases");
        await(first, GRANT, 0, "writer after the reader");
        call(0, WRITE_RELEASE, word, 0, 129, RELEASED, 0, "writer releases");
      end else begin
        call(0, WRITE_RELEASE, word, 0, 129, RELEASED, 0, "writer releases");
        await(second, GRANT, 0, "reader after the writer");
        call(1, READ_RELEASE, word, 0, 130, RELEASED, 1, "that reader releases");
      end

      // Combining pairs: fetch-and-adds, then reader acquires mixed in.
      // Bursts can queue on either path, so the ports' order is free from here.
      cycle_order = 0;
      word = bank_words[0][3][24];
      for (int gap = 0; gap < 6; gap++) begin
        align(6, 6);
        for (int n = 0; n < 3; n++) begin
          send(0, request_flit(FETCH_ADD, word, 1 + 16 * n + gap, next_requester()));
          send(1, request_flit(FETCH_ADD, word, 1000 + n, next_requester()));
        end
        send_idle(0, gap);
        send_idle(1, (gap + 3) % 6);
        for (int n = 0; n < 3; n++) begin
          send(0, request_flit(n == 1 ? READ_ACQUIRE : FETCH_ADD, word, 7, next_requester()));
          send(1, request_flit(n == 2 ? READ_ACQUIRE : FETCH_ADD, word, 3 * n, next_requester()));
        end
        settle(200);
      end

      // Arrivals while the word's entry issues, gaps of 0 to 7 cycles
      for (int gap = 0; gap < 8; gap++) begin
        word = bank_words[gap % 4][(gap + 1) % 4][30 + gap];
        align(4, 4);
        send(0, request_flit(FETCH_ADD, word, 1, next_requester()));
        send(1, request_flit(READ_ACQUIRE, word, 0, next_requester()));
        send_idle(0, gap);
        send_idle(1, gap / 2);
        send(0, request_flit(READ_ACQUIRE, word, 0, next_requester()));
        send(1, request_flit(FETCH_ADD, word, 2, next_requester()));
        send(0, request_flit(FETCH_ADD, word, 4, next_requester()));
        send(1, request_flit(READ_RELEASE, word, 0, next_requester()));
        send(0, request_flit(READ_ACQUIRE, word, 0, next_requester()));
        send(1, request_flit(FETCH_ADD, word, 8, next_requester()));
        settle(200);
      end

      // Same bank, different rows, in one cycle
      for (int n = 0; n < 4; n++) begin
        align(3, 3);
        for (int k = 0; k < 3; k++) begin
          send(0, request_flit(FETCH_ADD, bank_words[n][n][40 + k], 5, next_requester()));
          send(1, request_flit(FETCH_ADD, bank_words[n][n][50 + k], 6, next_requester()));
        end
        settle(200);
      end

      // Reader acquires on port 0 and reader releases on port 1 to one word,
      // with the release port starting 6 to 12 cycles ahead. Each start fills
      // the window in its own entry order, unlike the workload's start, and
      // the word must still be served at one step per cycle.
      for (int lead = 6; lead <= 12; lead++)
        for (int p = 0; p < PARTITIONS; p++) begin
          real rate;
          settle(500);
          hot_word = bank_words[p][3][108 + lead];
          send_idle(0, lead);
          generator = GENERATOR_ACQUIRE_RELEASE;
          wait_cycles(100);
          measure(300, rate);
          generator = GENERATOR_NONE;
          $display("acquire and release rate, release port %0d cycles ahead, partition %0d: %0.3f", lead, p, rate);
          if (rate < 0.995)
            mismatch($sformatf("acquire and release in partition %0d, release port %0d cycles ahead: %0.3f, %s", p,
                               lead, rate, "the specification gives one step per cycle"));
        end
      finish_test();
    endtask

    // ==========================================================================
    // Test: grant_burst
    // ==========================================================================

    task test_grant_burst();
      int        held;
      int        ahead;
      longint    stall_start;
      longint    stall_accepted = 0;
      longint    sent_before;
      bit [19:0] error_key;
      configure(15);

      // Words 0 and 204 (partition 0, bank 0) in cycle 0, words 4 and 8 in cycle 1
      for (int round = 0; round < 4; round++) begin
        align(2, 2);
        send(0, request_flit(round < 2 ? FETCH_ADD : READ_ACQUIRE, 0, 3, next_requester()));
        send(1, request_flit(round < 2 ? FETCH_ADD : READ_ACQUIRE, 204, 5, next_requester()));
        send(0, request_flit(FETCH_ADD, 4, 7, next_requester()));
        send(1, request_flit(FETCH_ADD, 8, 11, next_requester()));
        settle(200);
      end

      // Four requesters combined on one word of each bank, every partition
      for (int round = 0; round < 3; round++) begin
        align(8, 8);
        for (int p = 0; p < PARTITIONS; p++)
          for (int b = 0; b < 4; b++) begin
            send(0, request_flit(FETCH_ADD, bank_words[round == 2 ? 0 : p][b][90], 1, next_requester()));
            send(1, request_flit(FETCH_ADD, bank_words[round == 2 ? 0 : p][b][90], 2, next_requester()));
          end
        settle(400);
      end

      // Response credits withheld for 200 cycles under full load
      held = bank_words[1][1][91];
      call(0, WRITE_ACQUIRE, held, 0, 450, GRANT, 0, "writer holds a word");
      for (int n = 0; n < 6; n++)
        void'(post(n % 2, READ_ACQUIRE, held, 0, 451 + n));
      settle(100);
      response_stall[0] = 1;
      response_stall[1] = 1;
      void'(post(0, WRITE_RELEASE, held, 0, 450));
      stall_start = accepted[0] + accepted[1];
      for (int n = 0; n < 200; n++) begin
        for (int port = 0; port < 2; port++)
          if (send_queue[port].size() < 2)
            send(port, request_flit(chance(70) ? FETCH_ADD : READ_ACQUIRE,
                                    bank_words[random_below(4)][random_below(4)][92 + random_below(4)],
                                    random_below(100), next_requester()));
        if (n == 150)
          stall_accepted = accepted[0] + accepted[1];
        tick();
      end
      $display("withheld credits: %0d requests accepted in 200 cycles, %0d in the last 50, %0d responses held",
               accepted[0] + accepted[1] - stall_start, accepted[0] + accepted[1] - stall_accepted,
               response_occupancy[0] + response_occupancy[1]);
      if (accepted[0] + accepted[1] != stall_accepted)
        mismatch("withheld credits: requests still accepted 150 cycles into the stall");
      for (int k = 0; k < 2; k++)
        if (response_occupancy[k] != response_depth)
          mismatch($sformatf("withheld credits: response link %0d holds %0d flits, %0d credits given", k,
                             response_occupancy[k], response_depth));
      response_stall[0] = 0;
      response_stall[1] = 0;
      settle(3000);

      // Readers woken under the stall release
      for (int n = 0; n < 6; n++)
        void'(post(n % 2, READ_RELEASE, held, 0, 451 + n));
      settle(300);

      // Merges while credits are withheld fill every slot of every window
      // entry. The lanes carry a FETCH_ADD and a reader in each cycle, and a
      // reader's addend field holds a stray value that it must not add.
      for (int p = 0; p < PARTITIONS; p++) begin
        int word = bank_words[p][(p + 1) % 4][80];
        response_stall[0] = 1;
        response_stall[1] = 1;
        for (int n = 0; n < 90; n++) begin
          for (int port = 0; port < 2; port++)
            if (send_queue[port].size() < 2)
              send(port, request_flit(((n + port) % 2 == 0) ? FETCH_ADD : READ_ACQUIRE, word,
                                      32'(1000 + random_below(100000)), next_requester()));
          tick();
        end
        response_stall[0] = 0;
        response_stall[1] = 0;
        settle(1000);
      end

      // Ingress error lane behind a full egress. Port 0 fills every grant
      // lane while both links are held, an undefined opcode then waits on the
      // error lane, and only link 0 is opened while port 0 keeps its load. A
      // lane waits at most until each of the other eight has been served
      // once, so at most 8 responses may leave ahead of the ERROR.
      response_stall[0] = 1;
      response_stall[1] = 1;
      for (int n = 0; n < 150; n++) begin
        if (send_queue[0].size() < 2)
          send(0, request_flit(FETCH_ADD, bank_words[random_below(4)][random_below(4)][92 + random_below(4)],
                               random_below(100), next_requester()));
        tick();
      end
      error_key = post(1, 4'hE, bank_words[2][2][93], 0, 470);
      wait_cycles(30);
      sent_before = sent[0] + sent[1];
      ahead = -1;
      response_stall[0] = 0;
      for (int n = 0; n < 300; n++) begin
        if (send_queue[0].size() < 2)
          send(0, request_flit(FETCH_ADD, bank_words[random_below(4)][random_below(4)][92 + random_below(4)],
                               random_below(100), next_requester()));
        tick();
        if (ahead < 0 && answered(error_key))
          ahead = int'(sent[0] + sent[1] - sent_before) - 1;
      end
      $display("error lane behind a full egress: %0d responses ahead of the ERROR", ahead);
      if (ahead < 0)
        mismatch("error lane: no response to the undefined opcode 300 cycles after link 0 opened");
      else if (ahead > 8)
        mismatch($sformatf("error lane: %0d responses left ahead of the ERROR, at most 8 may (one per other lane)",
                           ahead));
      response_stall[1] = 0;
      settle(3000);
      finish_test();
    endtask

    // ==========================================================================
    // Test: pool_flood
    // ==========================================================================

    task test_pool_flood();
      int        granted [$];
      longint    by_value [$];
      int        history [$];
      int        retries = 0;
      int        wrong = -1;
      longint    limit;
      longint    previous;
      configure(15);
      flood_word = bank_words[2][0][60];
      call(0, WRITE_ACQUIRE, flood_word, 0, 500, GRANT, 0, "writer holds the flooded word");

      // Readers until the pool answers RETRY
      generator = GENERATOR_READ_FLOOD;
      limit = cycle + 2000;
      while (cycle < limit && retries == 0) begin
        tick();
        retries = count_status(flood_word, RETRY);
      end
      wait_cycles(20);
      generator = GENERATOR_NONE;
      flush();
      if (retries == 0)
        mismatch("pool flood: no RETRY after 2000 cycles of readers");

      // The release wakes every queued reader once, values 0, 1, 2 and so on
      // in list order, and list order is answer order
      wait_cycles(200);
      call(1, WRITE_RELEASE, flood_word, 0, 500, RELEASED, 0, "writer releases the flooded word");
      settle(1500);
      history = word_requests[flood_word];
      foreach (history[n])
        if (requests[history[n]].opcode == READ_ACQUIRE && requests[history[n]].status == GRANT)
          by_value.push_back((longint'(requests[history[n]].value) << 32) | longint'(history[n]));
      by_value.sort();
      foreach (by_value[n])
        granted.push_back(int'(by_value[n] & 64'hFFFF_FFFF));
      $display("pool flood: %0d readers queued, %0d answered RETRY", granted.size(), count_status(flood_word, RETRY));
      if (granted.size() < POOL_ENTRIES - POOL_RESERVE)
        mismatch($sformatf("pool flood: %0d readers queued, the pool guarantees %0d", granted.size(),
                           POOL_ENTRIES - POOL_RESERVE));
      previous = 0;
      foreach (granted[n])
        if (wrong < 0 && (requests[granted[n]].value != n || requests[granted[n]].response_cycle < previous))
          wrong = n;
        else
          previous = requests[granted[n]].response_cycle;
      if (wrong >= 0)
        mismatch($sformatf("pool flood: reader %0d of the list woken out of order: %s", wrong,
                           describe(granted[wrong])));

      // Readers release at full rate
      foreach (granted[n])
        void'(post(n % 2, READ_RELEASE, flood_word, 0, requests[granted[n]].requester));
      settle(1500);
      call(0, WRITE_ACQUIRE, flood_word, 0, 500, GRANT, 0, "writer after every reader released");

      // Writers among the flooding readers, every one waits and then releases
      for (int n = 0; n < 300; n++) begin
        for (int port = 0; port < 2; port++) begin
          int requester = free_agent(0, 384);
          if (requester >= 0 && send_queue[port].size() < 3)
            void'(agent_issue(port, (n % 10 == 3 && port == 1) ? WRITE_ACQUIRE : READ_ACQUIRE, word_address(flood_word),
                              0, requester, 1 + random_below(4), port));
        end
        tick();
      end
      wait_cycles(100);
      call(0, WRITE_RELEASE, flood_word, 0, 500, RELEASED, 0, "writer releases the mixed flood");
      finish_test();
      $display("mixed flood: %0d requests granted, %0d answered RETRY", count_status(flood_word, GRANT),
               count_status(flood_word, RETRY));
    endtask

    // ==========================================================================
    // Test: ahb
    // ==========================================================================

    task test_ahb();
      int        early;
      int        first_read;
      longint    start;
      int        ids [$];
      int        no_route = 300;
      int        word;
      bit [15:0] unmapped [8] = '{16'h0010, 16'h00FC, 16'h0118, 16'h01FC, 16'h0280, 16'h0FFC, 16'h1800, 16'hFFFC};
      bit [19:0] key;
      start = cycle;

      // Reset values while initialization runs, and a route write that waits for it
      ahb_expect(STATUS, 32'h0, "STATUS during initialization");
      first_read = ahb_push(0, ROUTE + 16'h0048, '0);
      early = ahb_push(1, ROUTE + 16'h0040, {7'b0, 1'b1, route_of(16)});
      ahb_expect(ROUTE + 16'h0040, {7'b0, 1'b1, route_of(16)}, "route written during initialization");
      if (ahb_results[first_read].error || ahb_results[first_read].data != 0 ||
          ahb_results[first_read].finish_cycle < start + 256)
        mismatch($sformatf("AHB: route read during initialization gives 0x%h after %0d cycles", 
                           ahb_results[first_read].data, ahb_results[first_read].finish_cycle - start));
      if (ahb_results[early].finish_cycle < start + 256)
        mismatch($sformatf("AHB: route write during initialization completed after %0d cycles",
                           ahb_results[early].finish_cycle - start));
      ahb_expect(STATUS, 32'h1, "STATUS after initialization");
      ahb_expect(CONTROL, 32'h0, "CONTROL reset value");
      ahb_expect(NODE_BASE, 32'h0, "NODE_BASE reset value");
      ahb_expect(RSP_CREDITS, 32'h4, "RSP_CREDITS reset value");
      ahb_expect(ROUTE + 16'h0044, 32'h0, "route entry after initialization");
      ahb_expect(ROUTE + 16'h07FC, 32'h0, "route entry after initialization");
      for (int k = 0; k < 6; k++)
        ahb_expect(TOP_COUNTERS + 16'(4 * k), 32'h0, "top counter reset value");
      for (int k = 0; k < 32; k++)
        ahb_expect(PART_COUNTERS + 16'(4 * k), 32'h0, "partition counter reset value");

      // Register widths and the RSP_CREDITS rules
      ahb_write(NODE_BASE, 32'hFFFF_FFFF);
      ahb_expect(NODE_BASE, 32'h03FF_FFFF, "NODE_BASE width");
      ahb_write(NODE_BASE, 32'h0);
      ahb_expect(NODE_BASE, 32'h0, "NODE_BASE cleared");
      ahb_write(RSP_CREDITS, 32'h0);
      ahb_expect(RSP_CREDITS, 32'h4, "RSP_CREDITS after a write of 0");
      ahb_write(RSP_CREDITS, 32'hFFFF_FFF7);
      ahb_expect(RSP_CREDITS, 32'h7, "RSP_CREDITS width");
      ahb_write(CONTROL, 32'hFFFF_FFFE);
      ahb_expect(CONTROL, 32'h0, "CONTROL after a write with bit 0 clear");
      if (request_credits[0] != 0 || request_credits[1] != 0)
        mismatch("request credits returned without ENABLE");

      // Transfers answered ERROR change nothing
      ahb_write(NODE_BASE, 32'(BASE));
      ahb_expect_error(1, NODE_BASE, 32'h1234, 3'd0, "byte write");
      ahb_expect_error(1, NODE_BASE, 32'h1234, 3'd1, "halfword write");
      ahb_expect_error(1, NODE_BASE, 32'h1234, 3'd3, "doubleword write");
      ahb_expect_error(0, NODE_BASE, 32'h0, 3'd1, "halfword read");
      ahb_expect_error(1, NODE_BASE + 16'h2, 32'h1234, 3'd2, "unaligned write");
      ahb_expect_error(0, TOP_COUNTERS + 16'h1, 32'h0, 3'd2, "unaligned read");
      ahb_expect_error(1, ROUTE + 16'h0006, 32'h0100_0000, 3'd2, "unaligned route write");
      foreach (unmapped[n]) begin
        ahb_expect_error(0, unmapped[n], 32'h0, 3'd2, "unmapped read");
        ahb_expect_error(1, unmapped[n], 32'hFFFF_FFFF, 3'd2, "unmapped write");
      end
      ahb_expect_error(1, ROUTE + 16'h0044, 32'h01AB_CDEF, 3'd1, "halfword route write");
      ahb_expect(NODE_BASE, 32'(BASE), "NODE_BASE after refused writes");
      ahb_expect(ROUTE + 16'h0044, 32'h0, "route entry after a refused write");
      ahb_expect(CONTROL, 32'h0, "CONTROL after refused writes");

      // IDLE and BUSY transfers, zero wait and OKAY
      ids.delete();
      ids.push_back(ahb_push(0, NODE_BASE, '0, 3'd2, HTRANS_IDLE));
      ids.push_back(ahb_push(1, CONTROL, 32'h1, 3'd2, HTRANS_BUSY));
      ids.push_back(ahb_push(0, 16'hFFFF, '0, 3'd0, HTRANS_IDLE));
      foreach (ids[n]) begin
        ahb_wait(ids[n]);
        if (ahb_results[ids[n]].error || ahb_results[ids[n]].waits != 0)
          mismatch($sformatf("AHB: IDLE or BUSY transfer %0d answered with %0d wait states%s", n,
                             ahb_results[ids[n]].waits, ahb_results[ids[n]].error ? " and ERROR" : ""));
      end
      ahb_expect(CONTROL, 32'h0, "CONTROL after a BUSY transfer");

      // Read-only registers ignore writes
      ahb_write(TOP_COUNTERS, 32'h55);
      ahb_write(PART_COUNTERS + 16'h0024, 32'h66);
      ahb_write(STATUS, 32'hFFFF_FEFF);
      ahb_expect(TOP_COUNTERS, 32'h0, "counter after a write");
      ahb_expect(PART_COUNTERS + 16'h0024, 32'h0, "partition counter after a write");
      ahb_expect(STATUS, 32'h1, "STATUS after a write");

      // Route reads right behind route writes to the same entry
      ids.delete();
      ids.push_back(ahb_push(1, ROUTE + 16'h0050, 32'h0123_4567));
      ids.push_back(ahb_push(0, ROUTE + 16'h0050, '0));
      ids.push_back(ahb_push(1, ROUTE + 16'h0450, 32'h00AB_CDEF));
      ids.push_back(ahb_push(0, ROUTE + 16'h0450, '0, 3'd2, HTRANS_IDLE));
      ids.push_back(ahb_push(0, ROUTE + 16'h0450, '0));
      ids.push_back(ahb_push(0, ROUTE + 16'h0050, '0));
      foreach (ids[n])
        ahb_wait(ids[n]);
      if (ahb_results[ids[1]].data != 32'h0123_4567 || ahb_results[ids[5]].data != 32'h0123_4567)
        mismatch($sformatf("AHB: route read behind its write gives 0x%h and 0x%h, expected 0x01234567",
                           ahb_results[ids[1]].data, ahb_results[ids[5]].data));
      if (ahb_results[ids[4]].data != 32'h00AB_CDEF)
        mismatch($sformatf("AHB: route read a cycle after its write gives 0x%h, expected 0x00abcdef",
                           ahb_results[ids[4]].data));

      // Route table, one requester left without a route
      load_tables(15, no_route);
      ahb_expect(ROUTE + 16'(4 * no_route), 32'h0, "route entry never written");
      for (int n = 0; n < REQUESTERS; n += 73)
        if (n != no_route)
          ahb_expect(ROUTE + 16'(4 * n), {7'b0, 1'b1, route_of(n)}, "route read-back");
      ahb_expect(ROUTE + 16'h07FC, {7'b0, 1'b1, route_of(511)}, "route read-back");
      ahb_expect(RSP_CREDITS, 32'd15, "RSP_CREDITS before ENABLE");

      // ENABLE is set only, credits come once
      enable_node();
      ahb_expect(CONTROL, 32'h1, "CONTROL after ENABLE");
      ahb_expect(STATUS, 32'h3, "STATUS after ENABLE");
      ahb_write(RSP_CREDITS, 32'h3);
      ahb_expect(RSP_CREDITS, 32'd15, "RSP_CREDITS written after ENABLE");
      ahb_write(CONTROL, 32'h0);
      ahb_expect(CONTROL, 32'h1, "CONTROL after a write of 0");
      ahb_write(CONTROL, 32'h1);
      wait_cycles(40);
      ahb_expect(CONTROL, 32'h1, "CONTROL after ENABLE again");

      // Traffic, with route writes for requesters that are not in use
      random_percent = 60;
      agent_count = 256;
      generator = GENERATOR_RANDOM;
      for (int n = 460; n < REQUESTERS; n++)
        ids.push_back(ahb_push(1, ROUTE + 16'(4 * n), {7'b0, 1'b1, route_of(n) ^ 24'hA5A5A5}));
      wait_cycles(300);
      for (int n = 460; n < REQUESTERS; n += 7)
        ahb_expect(ROUTE + 16'(4 * n), {7'b0, 1'b1, route_of(n) ^ 24'hA5A5A5}, "route rewritten under traffic");
      generator = GENERATOR_NONE;
      settle(3000);
      call(0, FETCH_ADD, spare_word(0, 0, 0), 0, 470, GRANT, 0, "response on a rewritten route");

      // Responses for a requester without a route are dropped and counted
      word = spare_word(1, 3, 70);
      ahb_expect(STATUS, 32'h3, "STATUS before a route miss");
      key = post(0, FETCH_ADD, word, 9, no_route);
      wait_cycles(60);
      if (answered(key))
        mismatch("response sent to a requester without a route");
      ahb_expect(TOP_COUNTERS + 16'h0014, 32'h1, "RESPONSES_DROPPED after one miss");
      ahb_expect(STATUS, 32'h103, "STATUS after a route miss");
      ahb_write(STATUS, 32'h0);
      ahb_expect(STATUS, 32'h103, "STATUS.ROUTE_MISS after a write of 0");
      ahb_write(STATUS, 32'h100);
      ahb_expect(STATUS, 32'h3, "STATUS.ROUTE_MISS after a write of 1");
      send(1, make_flit(4'hE, word_address(word), 0, no_route, take_tag(no_route)));
      wait_cycles(60);
      ahb_expect(STATUS, 32'h103, "STATUS after a miss on an ingress error");
      ahb_write(STATUS, 32'h100);
      ahb_write(ROUTE + 16'(4 * no_route), {7'b0, 1'b1, route_of(no_route)});
      call(1, FETCH_ADD, word, 1, no_route, GRANT, 9, "first response after the route is loaded");
      ahb_expect(STATUS, 32'h3, "STATUS after the route is loaded");
      finish_test();
    endtask

    // ==========================================================================
    // Test: ahb_reset
    // ==========================================================================

    int okay_count = 0;
    int error_count = 0;

    // rst_n low for the given cycles, then high. Returns in the cycle in
    // which rst_n rises.
    task reset_node(int low_cycles);
      reset_level = 1'b0;
      wait_cycles(low_cycles);
      reset_level = 1'b1;
    endtask

    // The bus modes are set in a task of their own. The simulator drops a
    // write to a package variable that the same task writes again later,
    // across its waits, and the zero delay keeps this task from being inlined.
    task bus_modes(bit bus_reset, bit master_waits);
      ahb_bus_reset = bus_reset;
      ahb_master_waits = master_waits;
      #0;
    endtask

    // A data phase that never ends holds the bus, so the run stops there
    task ahb_bounded(int id, int limit, string what);
      longint last = cycle + limit;
      while (!ahb_results[id].done && cycle < last)
        tick();
      if (!ahb_results[id].done) begin
        mismatch($sformatf("AHB: %s still in its data phase after %0d cycles", what, limit));
        finish_bench();
      end
    endtask

    task ahb_taken(int id, int limit, string what);
      longint last = cycle + limit;
      while (ahb_results[id].address_cycle < 0 && cycle < last)
        tick();
      if (ahb_results[id].address_cycle < 0) begin
        mismatch($sformatf("bench: address phase of the %s not taken within %0d cycles", what, limit));
        finish_bench();
      end
    endtask

    // A transfer either ends OKAY and its effect reads back, or ends with
    // the two-cycle ERROR (shape checked by the master) and has no effect.
    // ERROR is refused where the node had already left reset.
    task judge(int id, bit write, bit [15:0] address, bit [31:0] carried, bit [31:0] untouched, bit must_carry,
               string what);
      bit [31:0] data;
      string     responses [2] = '{"OKAY", "ERROR"};
      $display("%s: %s after %0d wait states", what, responses[ahb_results[id].error], ahb_results[id].waits);
      if (ahb_results[id].error) begin
        error_count++;
        if (must_carry)
          mismatch($sformatf("AHB: %s answered ERROR, taken once ahb_hreadyout was high after reset", what));
        if (write) begin
          ahb_read(address, data);
          if (data != untouched)
            mismatch($sformatf("AHB: %s answered ERROR, yet 0x%h reads 0x%h, expected 0x%h", what, address, data,
                               untouched));
        end
      end else begin
        okay_count++;
        data = ahb_results[id].data;
        if (write)
          ahb_read(address, data);
        if (data != carried)
          mismatch($sformatf("AHB: %s answered OKAY without its effect, 0x%h reads 0x%h, expected 0x%h", what,
                             address, data, carried));
      end
    endtask

    task test_ahb_reset();
      int        id;
      longint    rise;
      string     what;
      bit [15:0] address;
      bit [31:0] value;
      int        delays [3] = '{10, 60, 110};
      string     reads [2] = '{"NODE_BASE write", "RSP_CREDITS read"};
      string     writes [2] = '{"NODE_BASE write", "RSP_CREDITS write"};
      string     firsts [2] = '{"NODE_BASE write", "route write"};

      // The master and the interconnect stay out of the node's reset, and
      // address phases are handed over whatever ahb_hreadyout shows
      bus_modes(0, 0);

      // Reset tail, address phase in cycle R+k
      for (int k = 1; k <= 5; k++)
        for (int kind = 0; kind < 2; kind++) begin
          reset_node(6);
          rise = cycle;
          wait_cycles(k - 1);
          if (kind == 0)
            id = ahb_push(1, NODE_BASE, 32'h0010_0010);
          else
            id = ahb_push(0, RSP_CREDITS, '0);
          what = $sformatf("%s in cycle R+%0d", reads[kind], k);
          ahb_bounded(id, 600, what);
          if (ahb_results[id].address_cycle != rise + k)
            mismatch($sformatf("bench: %s taken in cycle R+%0d", what, ahb_results[id].address_cycle - rise));
          $display("ahb_hreadyout first high in cycle R+%0d", node_ready_cycle - rise);
          judge(id, kind == 0, kind == 0 ? NODE_BASE : RSP_CREDITS, kind == 0 ? 32'h0010_0010 : 32'h4,
                kind == 0 ? 32'h0 : 32'h4, ahb_results[id].address_cycle >= node_ready_cycle, what);
        end

      // Transfer handed over while rst_n is low, rst_n rising d cycles later
      for (int d = 1; d <= 4; d++)
        for (int kind = 0; kind < 2; kind++) begin
          reset_level = 1'b0;
          wait_cycles(4);
          address = kind == 0 ? NODE_BASE : RSP_CREDITS;
          value = kind == 0 ? 32'h0010_0010 : 32'h9;
          id = ahb_push(1, address, value);
          wait_cycles(d + 1);
          reset_level = 1'b1;
          rise = cycle;
          what = $sformatf("%s with rst_n low, rising %0d cycles later", writes[kind], d);
          ahb_bounded(id, 600, what);
          if (ahb_results[id].address_cycle != rise - d)
            mismatch($sformatf("bench: %s taken in cycle %0d, rst_n rising in cycle %0d", what,
                               ahb_results[id].address_cycle, rise));
          judge(id, 1, address, value, kind == 0 ? 32'h0 : 32'h4, 0, what);
        end

      // Register write with rst_n falling in its wait state
      for (int kind = 0; kind < 2; kind++) begin
        reset_node(6);
        wait_cycles(8);
        address = kind == 0 ? NODE_BASE : RSP_CREDITS;
        value = kind == 0 ? 32'h0010_0010 : 32'h9;
        what = $sformatf("%s with rst_n falling in its wait state", writes[kind]);
        id = ahb_push(1, address, value);
        ahb_taken(id, 40, what);
        if (ahb_results[id].done || node_hreadyout)
          mismatch($sformatf("AHB: %s, no wait state after the address phase", what));
        reset_node(6);
        ahb_bounded(id, 600, what);
        judge(id, 1, address, value, kind == 0 ? 32'h0 : 32'h4, 0, what);
      end

      // Address phase in the first cycle in which ahb_hreadyout is high
      for (int kind = 0; kind < 2; kind++) begin
        reset_node(6);
        bus_modes(0, 1);
        address = kind == 0 ? NODE_BASE : ROUTE + 16'h0100;
        value = kind == 0 ? 32'h0010_0010 : {7'b0, 1'b1, route_of(64)};
        what = $sformatf("%s in the first cycle of ahb_hreadyout high", firsts[kind]);
        id = ahb_push(1, address, value);
        ahb_bounded(id, 600, what);
        bus_modes(0, 0);
        if (ahb_results[id].address_cycle != node_ready_cycle)
          mismatch($sformatf("bench: %s taken %0d cycles after the first ready cycle", what,
                             ahb_results[id].address_cycle - node_ready_cycle));
        judge(id, 1, address, value, 32'h0, 1, what);
      end

      // Route write waiting for initialization, rst_n falling during it
      foreach (delays[n]) begin
        reset_node(6);
        bus_modes(0, 1);
        address = ROUTE + 16'(4 * (80 + n));
        value = {7'b0, 1'b1, route_of(80 + n)};
        what = $sformatf("route write with rst_n falling %0d cycles into its data phase", delays[n]);
        id = ahb_push(1, address, value);
        ahb_taken(id, 40, what);
        bus_modes(0, 0);
        wait_cycles(delays[n]);
        if (ahb_results[id].done)
          mismatch($sformatf("AHB: %s ended before initialization could end", what));
        reset_node(6);
        ahb_bounded(id, 600, what);
        judge(id, 1, address, value, 32'h0, 0, what);
      end

      bus_modes(1, 1);
      $display("ahb_reset: %0d transfers answered OKAY, %0d answered ERROR", okay_count, error_count);
    endtask

    // ==========================================================================
    // Test: retry_rate
    // ==========================================================================

    task test_retry_rate();
      int     word;
      int     reader = 0;
      int     queued = 0;
      int     id;
      int     history [$];
      longint flood_start;
      longint first_retry = -1;
      longint window_start = -1;
      longint steady = -1;
      longint accepted_start = 0;
      longint sent_start = 0;
      longint limit;
      int     owing;
      int     quiet;
      real    accept_rate;
      real    response_rate;
      configure(4);
      word = bank_words[2][0][60];
      call(0, WRITE_ACQUIRE, word, 0, 1, GRANT, 0, "writer holds the word");

      // Readers 10 to 509 on both ports for at least 2,300 cycles. The rates
      // are taken over the last 2,000, which start no earlier than the first
      // RETRY response, because the node's queues are still filling until then.
      flood_start = cycle;
      while (cycle < flood_start + 2300 || window_start < 0 || cycle < window_start + 2000) begin
        if (first_retry < 0 && count_status(word, RETRY) > 0) begin
          first_retry = cycle;
          window_start = (first_retry < flood_start + 300) ? flood_start + 300 : first_retry;
        end
        if (window_start < 0 && cycle >= flood_start + 2300) begin
          mismatch("retry_rate: no RETRY after 2,300 cycles of readers");
          break;
        end
        if (cycle == window_start) begin
          accepted_start = accepted[0] + accepted[1];
          sent_start = sent[0] + sent[1];
        end
        for (int port = 0; port < 2; port++)
          if (send_queue[port].size() < 2) begin
            send(port, request_flit(READ_ACQUIRE, word, 0, 10 + reader));
            reader = (reader + 1) % 500;
          end
        tick();
      end
      accept_rate = real'(accepted[0] + accepted[1] - accepted_start) / 2000.0;
      response_rate = real'(sent[0] + sent[1] - sent_start) / 2000.0;
      if (window_start < 0)
        finish_bench();

      // With the node's queues full a RETRY takes about 40 cycles, so the
      // readers without a response are counted once that number has held
      // for 200 cycles
      flush();
      owing = owed();
      quiet = 0;
      limit = cycle + 3000;
      while (quiet < 200 && cycle < limit) begin
        tick();
        quiet = (owed() == owing) ? quiet + 1 : 0;
        owing = owed();
      end

      // Readers still without a response are on the waiter list. Every
      // reader accepted after the last of them must be answered RETRY.
      history = word_requests[word];
      foreach (history[n]) begin
        id = history[n];
        if (requests[id].opcode != READ_ACQUIRE)
          continue;
        if (!requests[id].answered) begin
          queued++;
          if (requests[id].cycle + 1 > steady)
            steady = requests[id].cycle + 1;
        end else if (requests[id].status != RETRY)
          mismatch($sformatf("retry_rate: reader answered while the writer holds: %s", describe(id)));
      end
      $display("retry_rate: %0d readers queued, the last accepted in cycle %0d of the flood", queued,
               steady - 1 - flood_start);
      $display("retry_rate: first RETRY in cycle %0d, rates over cycles %0d to %0d of the flood",
               first_retry - flood_start, window_start - flood_start, window_start - flood_start + 1999);
      $display("FIGURE retry_accept_rate %0.3f", accept_rate);
      $display("FIGURE retry_response_rate %0.3f", response_rate);
      if (queued < POOL_ENTRIES - POOL_RESERVE)
        mismatch($sformatf("retry_rate: %0d readers queued, the pool guarantees %0d", queued,
                           POOL_ENTRIES - POOL_RESERVE));
      if (steady > window_start)
        mismatch($sformatf("retry_rate: a reader accepted in cycle %0d of the flood was queued, inside the window",
                           steady - 1 - flood_start));
      if (accept_rate < 1.99)
        mismatch($sformatf("retry_accept_rate %0.3f with every READ_ACQUIRE answered RETRY, the specification gives 2.0",
                           accept_rate));

      // Release wakes the list
      call(1, WRITE_RELEASE, word, 0, 1, RELEASED, 0, "writer releases");
      settle(3000);
      finish_test();
    endtask

    // ==========================================================================
    // Test: walk_hazards
    // ==========================================================================

    task test_walk_hazards();
      int        word;
      int        other;
      bit [19:0] reader;
      bit [19:0] writer;
      bit [19:0] third;
      bit [19:0] later [$];
      watchdog_cycles = 40000;
      configure(15);

      // (a) Writer appended while the walk reads the old tail
      cycle_order = 1;
      for (int offset = -2; offset < 9; offset++) begin
        word = bank_words[(offset + 2) % 4][(offset + 3) % 4][100 + offset + 2];
        call(0, WRITE_ACQUIRE, word, 0, 200, GRANT, 0, "hazard a: owner acquires");
        reader = post(1, READ_ACQUIRE, word, 0, 201);
        expect_waiting(reader, 25, "hazard a: reader queued");
        align(1, 1);
        if (offset < 0) begin
          send_idle(0, -offset);
          void'(post(0, WRITE_RELEASE, word, 0, 200));
          writer = post(1, WRITE_ACQUIRE, word, 0, 202);
        end else begin
          void'(post(0, WRITE_RELEASE, word, 0, 200));
          send_idle(1, offset);
          writer = post(1, WRITE_ACQUIRE, word, 0, 202);
        end
        await(reader, GRANT, 0, "hazard a: reader woken");
        expect_waiting(writer, 30, "hazard a: writer behind the woken reader");
        call(0, READ_RELEASE, word, 0, 201, RELEASED, 1, "hazard a: reader releases");
        await(writer, GRANT, 0, "hazard a: writer after the reader's release");
        call(1, WRITE_RELEASE, word, 0, 202, RELEASED, 0, "hazard a: writer releases");
      end
      cycle_order = 0;

      // (b) List R1, W2, R3, writers arriving every cycle during the walk
      word = bank_words[2][2][110];
      call(0, WRITE_ACQUIRE, word, 0, 210, GRANT, 0, "hazard b: owner acquires");
      reader = post(0, READ_ACQUIRE, word, 0, 211);
      wait_cycles(3);
      writer = post(1, WRITE_ACQUIRE, word, 0, 212);
      wait_cycles(3);
      third = post(0, READ_ACQUIRE, word, 0, 213);
      expect_waiting(third, 25, "hazard b: list R1, W2, R3");
      align(1, 8);
      void'(post(0, WRITE_RELEASE, word, 0, 210));
      send_idle(1, 1);
      for (int n = 0; n < 20; n++)
        later.push_back(agent_issue(1, WRITE_ACQUIRE, word_address(word), 0, 220 + n, 0, 1));
      await(reader, GRANT, 0, "hazard b: R1 woken");
      expect_waiting(writer, 20, "hazard b: W2 waits for R1");
      call(1, READ_RELEASE, word, 0, 211, RELEASED, 1, "hazard b: R1 releases");
      await(writer, GRANT, 0, "hazard b: W2 alone granted");
      expect_waiting(third, 30, "hazard b: R3 waits for W2");
      call(0, WRITE_RELEASE, word, 0, 212, RELEASED, 0, "hazard b: W2 releases");
      await(third, GRANT, 0, "hazard b: R3 woken after W2");
      foreach (later[n])
        if (answered(later[n]))
          mismatch($sformatf("hazard b: writer %0d answered while R3 holds the lock", n));
      call(1, READ_RELEASE, word, 0, 213, RELEASED, 1, "hazard b: R3 releases");
      settle(2000);

      // (d) Walks against a busy pool port, in every partition
      for (int p = 0; p < PARTITIONS; p++)
        pool_contention(p);

      // (e) Steps of four readers appended to bank 3 lists
      for (int p = 0; p < PARTITIONS; p++)
        merged_appends(p);

      // (f) Releases in a bank while its other walk slot runs
      for (int p = 0; p < PARTITIONS; p++)
        releases_beside_walk(p);

      // (g) Waiter writes while eight walks read the pool
      walks_against_writes(0);

      // (c) Writers flood two words of one partition until the pool is full
      word = bank_words[3][0][111];
      other = bank_words[3][2][112];
      call(0, WRITE_ACQUIRE, word, 0, 230, GRANT, 0, "hazard c: first word held");
      call(1, WRITE_ACQUIRE, other, 0, 231, GRANT, 0, "hazard c: second word held");
      for (int n = 0; n < 150; n++) begin
        for (int port = 0; port < 2; port++) begin
          int requester = free_agent(0, 384);
          if (requester >= 0)
            void'(agent_issue(port, WRITE_ACQUIRE, word_address(port == 0 ? word : other), 0, requester, 0, port));
        end
        tick();
      end
      settle(200);
      void'(post(0, WRITE_RELEASE, word, 0, 230));
      void'(post(1, WRITE_RELEASE, other, 0, 231));
      finish_test();
      $display("hazard c: %0d and %0d writers granted, %0d and %0d answered RETRY", count_status(word, GRANT) - 1,
               count_status(other, GRANT) - 1, count_status(word, RETRY), count_status(other, RETRY));
    endtask

    // Readers flood five held words over all four banks, so every pool
    // write queue fills. Two readers then join a sixth word of bank 0 and
    // its owner releases at once, so the walk reaches their entries while
    // their pool writes may still wait. The two bank 0 lists are then woken
    // together, which runs both walk slots of that bank.
    task pool_contention(int p);
      int        words [5];
      int        late;
      bit [19:0] late_readers [2];
      int        queued [$];
      int        history [$];
      int        id;
      for (int b = 0; b < 4; b++)
        words[b] = bank_words[p][b][113];
      words[4] = bank_words[p][0][114];
      late = bank_words[p][0][115];
      for (int n = 0; n < 5; n++)
        call(n % 2, WRITE_ACQUIRE, words[n], 0, 240 + n, GRANT, 0, "hazard d: owner acquires");
      call(1, WRITE_ACQUIRE, late, 0, 245, GRANT, 0, "hazard d: owner of the late list acquires");

      // Reader burst, then the late list and its release on port 1
      align(8, 8);
      for (int n = 0; n < 16; n++)
        for (int port = 0; port < 2; port++)
          send(port, request_flit(READ_ACQUIRE, words[(2 * n + port) % 5], random32(), next_requester()));
      late_readers[0] = post(1, READ_ACQUIRE, late, 0, 246);
      late_readers[1] = post(1, READ_ACQUIRE, late, 0, 247);
      void'(post(1, WRITE_RELEASE, late, 0, 245));
      await(late_readers[0], GRANT, 0, "hazard d: first reader of the late list");
      await(late_readers[1], GRANT, 1, "hazard d: second reader of the late list");

      // Both bank 0 lists woken in one cycle, then the other banks
      align(1, 1);
      void'(post(0, WRITE_RELEASE, words[0], 0, 240));
      void'(post(1, WRITE_RELEASE, words[4], 0, 244));
      for (int n = 1; n < 4; n++)
        void'(post(n % 2, WRITE_RELEASE, words[n], 0, 240 + n));
      settle(1500);

      // Every queued reader granted once, then released on one port per word
      for (int n = 0; n < 5; n++) begin
        history = word_requests[words[n]];
        queued.delete();
        foreach (history[k]) begin
          id = history[k];
          if (requests[id].opcode != READ_ACQUIRE)
            continue;
          if (requests[id].answered && requests[id].status == GRANT)
            queued.push_back(id);
          else
            mismatch($sformatf("hazard d: reader not granted after the release: %s", describe(id)));
        end
        foreach (queued[k])
          void'(post(n % 2, READ_RELEASE, words[n], 0, requests[queued[k]].requester));
      end
      void'(post(1, READ_RELEASE, late, 0, 246));
      void'(post(1, READ_RELEASE, late, 0, 247));
      settle(1500);
    endtask

    // Readers arrive on both ports in every cycle at held words of bank 3.
    // The first word's steps fill the bank's pool write queue, so the
    // second word's entries wait behind them and fill to four readers, its
    // first step included. Each round starts after a different number of
    // single appends, which moves the ready-queue position of the steps.
    task merged_appends(int p);
      int        words [2];
      int        history [$];
      int        granted;
      int        id;
      for (int round = 0; round < 4; round++) begin
        words[0] = bank_words[p][3][116 + round];
        words[1] = bank_words[p][3][122 + round];
        foreach (words[w])
          call(w, WRITE_ACQUIRE, words[w], 0, 250 + 2 * round + w, GRANT, 0, "hazard e: owner acquires");

        // Single appends, then the merged bursts
        for (int n = 0; n < round; n++) begin
          void'(post(1, READ_ACQUIRE, words[0], 0, next_requester()));
          wait_cycles(12);
        end
        align(8, 8);
        foreach (words[w])
          for (int n = 0; n < 8; n++)
            for (int port = 0; port < 2; port++)
              send(port, request_flit(READ_ACQUIRE, words[w], 0, next_requester()));
        flush();

        // Every reader granted once by the walks, then released
        foreach (words[w])
          void'(post(w, WRITE_RELEASE, words[w], 0, 250 + 2 * round + w));
        settle(1500);
        foreach (words[w]) begin
          history = word_requests[words[w]];
          granted = 0;
          foreach (history[k]) begin
            id = history[k];
            if (requests[id].opcode != READ_ACQUIRE)
              continue;
            if (requests[id].answered && requests[id].status == GRANT) begin
              void'(post(k % 2, READ_RELEASE, words[w], 0, requests[id].requester));
              granted++;
            end else begin
              mismatch($sformatf("hazard e: reader not granted after the release: %s", describe(id)));
            end
          end
          if (granted != 16 + (w == 0 ? round : 0))
            mismatch($sformatf("hazard e: %0d readers granted on word %0d, expected %0d", granted, words[w],
                               16 + (w == 0 ? round : 0)));
        end
        settle(1500);
      end
    endtask

    // A list of 48 readers on one word of bank 1 is walked for about 240
    // cycles. Meanwhile twelve other words of the bank are released two at a
    // time, one on each port in the same cycle. The second release waits
    // while the first holds the free walk slot, and must go once the first
    // is found to start no walk, not when the running walk ends.
    task releases_beside_walk(int p);
      int        word;
      int        held [12];
      bit [19:0] release_keys [2];
      int        history [$];
      int        granted [$];
      int        id;
      int        waiting;
      longint    limit;
      word = bank_words[p][1][20];
      for (int n = 0; n < 12; n++)
        held[n] = bank_words[p][1][21 + n];
      call(0, WRITE_ACQUIRE, word, 0, 260, GRANT, 0, "hazard f: owner of the walked word acquires");
      foreach (held[n])
        call(n % 2, WRITE_ACQUIRE, held[n], 0, 261 + n, GRANT, 0, "hazard f: owner acquires");

      // Queued readers, then the walk
      align(8, 8);
      for (int n = 0; n < 24; n++)
        for (int port = 0; port < 2; port++)
          send(port, request_flit(READ_ACQUIRE, word, 0, next_requester()));
      flush();
      void'(post(0, WRITE_RELEASE, word, 0, 260));
      wait_cycles(20);

      // Releases of the other words while the walk runs
      for (int n = 0; n < 12; n += 2) begin
        align(1, 1);
        release_keys[0] = post(0, WRITE_RELEASE, held[n], 0, 261 + n);
        release_keys[1] = post(1, WRITE_RELEASE, held[n + 1], 0, 262 + n);
        limit = cycle + 40;
        while (!(answered(release_keys[0]) && answered(release_keys[1])) && cycle < limit)
          tick();
        foreach (release_keys[k]) begin
          if (!answered(release_keys[k]))
            mismatch($sformatf("hazard f: release of word %0d not answered within 40 cycles during the walk",
                               held[n + k]));
          await(release_keys[k], RELEASED, 0, "hazard f: release during the walk");
        end
      end

      // The walk must still run after the last release
      history = word_requests[word];
      waiting = 0;
      foreach (history[k])
        if (requests[history[k]].opcode == READ_ACQUIRE && !requests[history[k]].answered)
          waiting++;
      if (waiting == 0)
        mismatch("hazard f: walk over before the last release, so the releases did not meet it");
      settle(1500);

      // Every reader granted once by the walk, then released
      history = word_requests[word];
      granted.delete();
      foreach (history[k]) begin
        id = history[k];
        if (requests[id].opcode != READ_ACQUIRE)
          continue;
        if (requests[id].answered && requests[id].status == GRANT)
          granted.push_back(id);
        else
          mismatch($sformatf("hazard f: reader not granted after the release: %s", describe(id)));
      end
      foreach (granted[k])
        void'(post(k % 2, READ_RELEASE, word, 0, requests[granted[k]].requester));
      settle(1500);
    endtask

    // Both walk slots of every bank of one partition walk a list of 20
    // readers, so walk reads wait at the pool port in most cycles. Single
    // readers then queue on a held word of bank 0, one step each, and a
    // FETCH_ADD of that bank follows them. Pool reads and writes alternate,
    // so the reader steps find write-queue room and the FETCH_ADD must not
    // wait for the walks to end.
    task walks_against_writes(int p);
      int        lists [8];
      int        held;
      int        counter;
      bit [19:0] add_key;
      int        history [$];
      int        id;
      int        waiting;
      longint    start;
      foreach (lists[n])
        lists[n] = bank_words[p][n % 4][40 + n / 4];
      held = bank_words[p][0][50];
      counter = bank_words[p][0][51];
      foreach (lists[n])
        call(n % 2, WRITE_ACQUIRE, lists[n], 0, 270 + n, GRANT, 0, "hazard g: owner of a list acquires");
      call(0, WRITE_ACQUIRE, held, 0, 280, GRANT, 0, "hazard g: owner of the held word acquires");

      // Lists, then all eight walks at once
      align(8, 8);
      for (int n = 0; n < 20; n++)
        foreach (lists[k])
          send(k % 2, request_flit(READ_ACQUIRE, lists[k], 0, next_requester()));
      flush();
      align(4, 4);
      foreach (lists[n])
        void'(post(n % 2, WRITE_RELEASE, lists[n], 0, 270 + n));
      wait_cycles(30);

      // Waiter writes of bank 0, then a FETCH_ADD behind them
      align(8, 8);
      for (int n = 0; n < 8; n++) begin
        void'(post(0, READ_ACQUIRE, held, 0, next_requester()));
        send_idle(0, 1);
      end
      add_key = post(0, FETCH_ADD, counter, 3, 281);
      start = cycle;
      while (!answered(add_key) && cycle < start + 60)
        tick();
      if (!answered(add_key))
        mismatch("hazard g: FETCH_ADD behind queued readers not answered within 60 cycles while the walks run");
      await(add_key, GRANT, 0, "hazard g: FETCH_ADD behind queued readers");

      // The walks must still run when it is answered
      waiting = 0;
      foreach (lists[n]) begin
        history = word_requests[lists[n]];
        foreach (history[k])
          if (requests[history[k]].opcode == READ_ACQUIRE && !requests[history[k]].answered)
            waiting++;
      end
      $display("hazard g: FETCH_ADD answered %0d cycles after it was sent, %0d walked readers still waiting",
               answer_cycle(add_key) - start, waiting);
      if (waiting == 0)
        mismatch("hazard g: walks over before the FETCH_ADD was answered, so it did not meet them");
      settle(2000);

      // Queued readers granted, then every lock released
      void'(post(0, WRITE_RELEASE, held, 0, 280));
      settle(1000);
      foreach (lists[n]) begin
        history = word_requests[lists[n]];
        foreach (history[k]) begin
          id = history[k];
          if (requests[id].opcode != READ_ACQUIRE)
            continue;
          if (requests[id].answered && requests[id].status == GRANT)
            void'(post(n % 2, READ_RELEASE, lists[n], 0, requests[id].requester));
          else
            mismatch($sformatf("hazard g: reader not granted after the release: %s", describe(id)));
        end
      end
      history = word_requests[held];
      foreach (history[k]) begin
        id = history[k];
        if (requests[id].opcode != READ_ACQUIRE)
          continue;
        if (requests[id].answered && requests[id].status == GRANT)
          void'(post(1, READ_RELEASE, held, 0, requests[id].requester));
        else
          mismatch($sformatf("hazard g: reader of the held word not granted: %s", describe(id)));
      end
      settle(1500);
    endtask

    // ==========================================================================
    // Test: pool_pressure
    // ==========================================================================

    task test_pool_pressure();
      int        next_row [PARTITIONS][4];
      int        flooded [PARTITIONS][4];
      int        retried [PARTITIONS];
      int        bank;
      int        turn [2];
      bit        held [4];
      int        pressed [4];
      int        word;
      int        requester;
      bit        all_retried;
      longint    limit;
      bit [19:0] keys [$];
      configure(15);
      foreach (next_row[p, b])
        next_row[p][b] = 64;

      // Both ports burst into two banks of one partition at a time. Its pool
      // port falls behind, so entries of readers and fetch-and-adds fill
      // while their bank waits, and the two words of a bank are walked at
      // the same time.
      for (int round = 0; round < 6; round++)
        for (int p = 0; p < PARTITIONS; p++) begin
          for (int port = 0; port < 2; port++) begin
            bank = (round + p + 2 * port) % 4;
            for (int n = 0; n < 2; n++)
              held_burst(port, bank_words[p][bank][next_row[p][bank]++], 448 + 4 * p + bank);
          end
          while (send_queue[0].size() > 6 || send_queue[1].size() > 6)
            tick();
        end
      limit = cycle + 4000;
      while ((busy_agents > 0 || timed.size() > 0) && cycle < limit)
        tick();
      settle(2000);

      // Short lists that are released at once, while one held word per bank
      // keeps every pool write queue of the partition full. The reader's
      // pool write then waits behind others when its walk starts. Two lists
      // in a row per bank put the second walk in the other walk slot. The
      // held words are released after 32 lists, before the pool runs short.
      for (int p = 0; p < PARTITIONS; p++)
        for (int half = 0; half < 2; half++) begin
          keys.delete();
          for (int b = 0; b < 4; b++) begin
            pressed[b] = bank_words[p][b][next_row[p][b]++];
            keys.push_back(post(0, WRITE_ACQUIRE, pressed[b], 0, 464 + 4 * p + b));
          end
          foreach (keys[n])
            await(keys[n], GRANT, 0, "pressed word held");
          for (int n = 0; n < 32; n++) begin
            bank = (n / 2) % 4;
            repeat (random_below(3))
              press(pressed);
            word = bank_words[p][bank][next_row[p][bank]++];
            void'(post(1, WRITE_ACQUIRE, word, 0, 448 + 4 * p + bank));
            requester = free_agent(0, AGENTS);
            while (requester < 0) begin
              press(pressed);
              requester = free_agent(0, AGENTS);
            end
            void'(agent_issue(1, READ_ACQUIRE, word_address(word), random32(), requester, 4 + random_below(16), 1));
            void'(post(1, WRITE_RELEASE, word, 0, 448 + 4 * p + bank));
            while (send_queue[1].size() > 3)
              press(pressed);
          end
          while (send_queue[1].size() > 0)
            press(pressed);
          for (int b = 0; b < 4; b++)
            void'(post(0, WRITE_RELEASE, pressed[b], 0, 464 + 4 * p + b));
        end
      limit = cycle + 4000;
      while ((busy_agents > 0 || timed.size() > 0) && cycle < limit)
        tick();
      settle(2000);

      // Readers flood one held word in every bank of every partition until
      // each partition has answered RETRY for 100 cycles, so every free map
      // and ready queue runs dry. The words are then released one bank at a
      // time while the flood goes on, so the entries that a walk frees are
      // taken again by the lists still held. The second pass releases the
      // banks in the opposite order.
      for (int pass = 0; pass < 2; pass++) begin
        keys.delete();
        foreach (flooded[p, b]) begin
          flooded[p][b] = bank_words[p][b][next_row[p][b]++];
          keys.push_back(post(p / 2, WRITE_ACQUIRE, flooded[p][b], 0, 480 + 4 * p + b));
        end
        foreach (keys[n])
          await(keys[n], GRANT, 0, "flooded word held");
        held = '{1, 1, 1, 1};
        limit = cycle + 3000;
        while (cycle < limit) begin
          flood_held(flooded, held, turn);
          all_retried = 1;
          foreach (retried[p]) begin
            retried[p] = 0;
            for (int b = 0; b < 4; b++)
              retried[p] += count_status(flooded[p][b], RETRY);
            if (retried[p] == 0)
              all_retried = 0;
          end
          if (all_retried && limit > cycle + 100)
            limit = cycle + 100;
        end
        foreach (retried[p])
          if (retried[p] == 0)
            mismatch($sformatf("flood: no RETRY in partition %0d after 3000 cycles of readers", p));
        for (int n = 0; n < 4; n++) begin
          bank = (pass == 0) ? n : 3 - n;
          held[bank] = 0;
          for (int p = 0; p < PARTITIONS; p++)
            void'(post(p / 2, WRITE_RELEASE, flooded[p][bank], 0, 480 + 4 * p + bank));
          for (int k = 0; k < 250 && n < 3; k++)
            flood_held(flooded, held, turn);
        end
        settle(3000);
        for (int p = 0; p < PARTITIONS; p++) begin
          int granted = 0;
          int retries = 0;
          for (int b = 0; b < 4; b++) begin
            granted += count_status(flooded[p][b], GRANT) - 1;
            retries += count_status(flooded[p][b], RETRY);
          end
          $display("flood %0d: partition %0d woke %0d readers, %0d answered RETRY", pass, p, granted, retries);
        end
      end
      finish_test();
    endtask

    // One port carries the whole burst, so the word's order is fixed. The
    // owner takes the word, acquires queue behind it, fetch-and-adds of 0
    // pass, and the owner's release starts the walk at once.
    task held_burst(int port, int word, int owner);
      int requester;
      int roll;
      void'(post(port, WRITE_ACQUIRE, word, 0, owner));
      repeat (1 + random_below(7)) begin
        requester = free_agent(0, AGENTS);
        if (requester < 0)
          continue;
        roll = random_below(100);
        if (roll < 60)
          void'(agent_issue(port, READ_ACQUIRE, word_address(word), random32(), requester, 4 + random_below(40), port));
        else if (roll < 90)
          void'(agent_issue(port, FETCH_ADD, word_address(word), 0, requester, -1, port));
        else
          void'(agent_issue(port, WRITE_ACQUIRE, word_address(word), 0, requester, random_below(8), port));
      end
      void'(post(port, WRITE_RELEASE, word, 0, owner));
    endtask

    // One cycle with a reader on port 0 to one of the pressed words
    task press(int pressed [4]);
      int word;
      if (send_queue[0].size() < 3) begin
        word = pressed[random_below(4)];
        send(0, request_flit(READ_ACQUIRE, word, random32(), next_requester()));
      end
      tick();
    endtask

    // One cycle of readers on the flooded words still held, port 0 for
    // partitions 0 and 1, port 1 for 2 and 3
    task flood_held(int flooded [PARTITIONS][4], bit held [4], ref int turn [2]);
      int word;
      for (int port = 0; port < 2; port++)
        if (send_queue[port].size() < 3 && (held[0] || held[1] || held[2] || held[3])) begin
          do
            turn[port] = (turn[port] + 1) % 8;
          while (!held[turn[port] % 4]);
          word = flooded[2 * port + turn[port] / 4][turn[port] % 4];
          send(port, request_flit(READ_ACQUIRE, word, random32(), next_requester()));
        end
      tick();
    endtask

    // ==========================================================================
    // Test: random
    // ==========================================================================

    task test_random();
      configure(seed % 2 == 1 ? 15 : 5);
      random_percent = 90;
      response_stall_percent = 3;
      generator = GENERATOR_RANDOM;
      wait_cycles(2500);
      generator = GENERATOR_NONE;
      response_stall_percent = 0;
      finish_test();
    endtask

    // ==========================================================================
    // Run
    // ==========================================================================

    function automatic void split_names(string list, ref string names [$]);
      int start = 0;
      for (int k = 0; k <= list.len(); k++)
        if (k == list.len() || list[k] == ",") begin
          names.push_back(list.substr(start, k - 1));
          start = k + 1;
        end
    endfunction

    task run();
      string names [$];
      foreach (agent_busy[n])
        agent_busy[n] = 0;
      foreach (next_tag[n])
        next_tag[n] = '0;
      for (int word = 0; word < WORDS; word++)
        bank_words[partition_of(word)][bank_of(word)].push_back(word);
      seed_random(seed);
      choose_random_words();
      power_up();

      // A run may name several tests, separated by commas. Each later test
      // starts from a reset node, whose reset also clears the model, with the
      // bench's links and agents idle and its own cycle limit.
      split_names(test_name, names);
      foreach (names[n]) begin
        if (n > 0) begin
          clear_agents();
          response_stall = '{0, 0};
          response_stall_percent = 0;
          random_percent = 90;
          watchdog_cycles = cycle + 30000;
          power_up();
        end
        case (names[n])
          "workload":          test_workload();
          "reset":             test_reset();
          "writer_in_readers": test_writer_in_readers();
          "release_rules":     test_release_rules();
          "same_word_pairs":   test_same_word_pairs();
          "grant_burst":       test_grant_burst();
          "pool_flood":        test_pool_flood();
          "ahb":               test_ahb();
          "walk_hazards":      test_walk_hazards();
          "pool_pressure":     test_pool_pressure();
          "random":            test_random();
          "ahb_reset":         test_ahb_reset();
          "retry_rate":        test_retry_rate();
          default:             mismatch($sformatf("unknown test '%s'", names[n]));
        endcase
      end
      finish_bench();
    endtask

  endclass

endpackage
