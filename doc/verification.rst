.. ============================================================================
.. verification.rst
.. Top-level testbench runs and their pass criteria
.. ============================================================================

==============================
Serchio-HN verification
==============================

The node is verified at its ports by one self-checking testbench,
``serchio_hn_tb``. Router models stand at the far ends of the two request
links and the two response links, an AHB-Lite master drives the
configuration port, and every response is checked against a reference model
written from the interface specification, not from the RTL. The bench runs
on Verilator (``--binary --timing``). A run is chosen by ``+test=NAME`` and,
for the random runs, ``+seed=N``, and the clock period is read from
``+period_ns``. A run may name several tests separated by commas, and each
later test starts from a reset node with idle links. The 12 runs hold 14
tests, since ahb_reset follows ahb and retry_rate follows pool_flood. The partitions are tested where they stand, inside the node.

1 Testbench
===========

1.1 Structure
-------------

The bench is made of the files below, one module or package per file.

============================== ==========================================================
File                           Content
============================== ==========================================================
``model/serchio_model_pkg.sv`` request log, lock word rules, word history check,
                               predicted counters
``tb/serchio_tb_pkg.sv``       link state, AHB transfer queue, traffic generators,
                               requesters with a hold-and-release plan
``tb/serchio_test_pkg.sv``     the tests, as tasks of one class
``tb/request_link_end.sv``     router end of a request link
``tb/response_link_end.sv``    router end of a response link
``tb/serchio_hn_tb.sv``        clock, ``dut``, link ends, AHB-Lite master, watchdog
============================== ==========================================================

The tests are class tasks because Verilator copies a module task into every
place that calls it, which made the first build several hundred megabytes of
C++. A ``break`` is never used in a loop that waits on the clock, because
Verilator 5.046 loses the loop's variable updates after it.

1.2 Link and bus models
-----------------------

The request link end sends only while it holds a credit and counts the
credits returned. The response link end takes a flit into a buffer of
``RSP_CREDITS`` entries and returns one credit per cycle as it drains,
unless a test holds it or random stalls of 1 to 24 cycles are on. Both ends
are reset with ``rst_n``. The link ends check the rules below.

============================================= ====================================
Rule                                          Interface section
============================================= ====================================
router never holds more than 8 request        6.1
credits, and holds exactly 8 when idle
no request credit before ENABLE is written    6.1, 7.3
no response flit with the router buffer full  6.2
no credit, response valid, ``ahb_hreadyout``  6.4
or ``ahb_hresp`` while ``rst_n`` is low
============================================= ====================================

The reset checks start 6 cycles into the power-up reset, so that no output
is judged before the reset has acted. The AHB-Lite master issues pipelined
transfers, counts wait states and checks that an ERROR response takes
exactly two cycles, the first with ``ahb_hreadyout`` low.

1.3 Reference model and scoreboard
----------------------------------

Each request is logged when the router sends it, with its port and cycle. A
response is matched to its request by requester and tag, which the bench
keeps unique among outstanding requests, so a duplicated or unexpected
response is found at once. The route field is checked against the route
table as written over AHB, and a requester without a valid route must get no
response. An ingress error (undefined opcode, address outside the window or
not aligned) must be answered ERROR with value 0.

The lock rules are checked per word. The order of one word's requests is
any interleaving of the two ports' sequences in which each port keeps its own
order and a request sent after the response to another was received comes
after it. Tests that send on an idle node mark their requests, and marked
requests of the two ports must also keep cycle order, port 0 first. The
place of each wake-walk step among the arrivals and the choice between RETRY
and queueing below 32 free pool entries are free too. Combined steps are not
visible, so a step of several requesters is checked as the sequence of
single steps. A walk grant received before an arrival was sent must come
before that arrival.

The model searches these orders breadth first, one request at a time, and
keeps every word state that agrees with every response seen. The search is
exact and is never cut. Three rules keep it small without leaving out an
order that fits:

- States that differ only in their counts are merged, with a range for each
  count.
- Waiters queued with no walk start or walk end between them form a group
  whose order between the ports is settled only when the walk reaches them.
  Neighbouring groups that hold one port between them are treated as one.
- While a word can only queue acquires (a writer holds it, or waiters wait
  and no walk runs), arrivals that queue, arrivals answered ERROR and one
  arrival that changes the value reach the same state in any order. The
  head of one port is then placed ahead of every request of the other port
  that may come before it, and the other orders are not searched. This holds
  only while the pool gives every such acquire the same choice in any order
  and no reader release can bring the count to zero.

RETRY is accepted only while the partition can have fewer than 32 free
entries. The other lists of the partition are bounded by their acquires in
flight (sent and not answered) plus one tail entry each, and, where a RETRY
was seen, by the largest lists that fit their own responses. After a reset
that cuts traffic, a lock request without a response and with no answered
request behind it on its port is left out, because nothing depends on it. At
the end of a test every request must have its response, and the walk must
have ended in every word.

The search fails the word, with an ``ERROR`` line, when more than 1,024
states are still open after any request. The traffic below is shaped so that
this never happens, and the end of each check prints the widest search of
the run (``order check:``).

The statistics counters are read at the end of every test. The top counters
must equal the model's counts. GRANTS, WAITERS, RETRIES, ERRORS, WAKES and
RELEASES of each partition must lie within the range of the histories that
fit the responses, and STEPS + COMBINED must equal the partition's requests
plus its walk steps, since the split between the two depends on timing.

1.4 Decidable traffic
---------------------

The order between the two ports is free at a partition, and the bench cannot
see which queue holds a request. The check is exact and fast only because the
traffic keeps each word's order decidable from the responses. This is the
bench's stated limit, and every run keeps to it as follows.

- Counters and hot words take FETCH_ADD with non-zero addends and
  READ_ACQUIRE without writers from both ports. Every step changes the value
  and every GRANT carries the value before it, so at most one port's next
  request fits, and the search stays one or two states wide. The rare zero
  addend of the random counters widens it by a few states.
- Reader releases return the count before them, so READ_ACQUIRE on one port
  and READ_RELEASE on the other (workload) is decided the same way.
- In the random, reset and ahb traffic every lock word (a word that sees
  waiting acquires, writers, walks, stray releases or ERROR) takes requests
  from one port at a time, port (word + epoch) mod 2, and every release goes
  on its acquire's port. A word gets 20 to 79 new requests per epoch, then
  drains, and changes port only when none of its requests is queued, in
  flight or planned. Its order is then the port order, and each change of
  port is ordered by the responses before it. The search over the walk steps
  stays within about 30 states.
- In pool_pressure every word takes all of its requests on one port,
  releases included, so its order is the port order.
- Cross-port contention on lock words is covered by the directed runs. The
  idle-node pairs of same_word_pairs and walk_hazards (a) are marked for
  cycle order. Readers queued from both ports (pool_flood, writer_in_readers,
  grant_burst) are settled by the values of their walk grants, and the
  writers that arrive during the walk of walk_hazards (b) by the grants that
  follow. These searches reach about 200 states at most.

Traffic outside these patterns, such as random lock traffic from both ports
to one word, leaves the search open and fails on the 1,024-state limit.

1.5 Counter and lock words
--------------------------

A granted READ_ACQUIRE adds 1 to a word like a FETCH_ADD of 1, so a count
that a counter leaves on a lock word makes every later WRITE_ACQUIRE there
wait for ever, and readers then queue behind that writer. Every run therefore
keeps its counter words and its lock words apart. A counter word takes
FETCH_ADD and reader acquires that are never released, and a lock word takes
acquires with their releases. The words of each run are listed below.

================== ======================================= ===========================================
Run                Counter words                           Lock words
================== ======================================= ===========================================
workload           bank spread rows 0 to 63 of every bank, bank spread rows 64 to 127 of every bank,
                   the FETCH_ADD probe (row 36) and the    the three acquire probes (row 100) and the
                   hot word (word 909, row 56)             acquire-release words (row 121 of bank 3 in
                                                           every partition)
random, reset, ahb rows 0 to 63 drawn by the random        rows 64 to 127 drawn by the random traffic.
                   traffic, the directed FETCH_ADDs of     Their FETCH_ADDs carry addend 0, which reads
                   reset (rows 3, 5 and 6, and the first   the word and changes nothing. The held
                   spare word from row 8 of every bank).   writers of reset take the first spare word
                   The directed                            from row 100 of every bank.
                   words of ahb are words that the random
                   traffic does not draw.
other runs         directed words, each kept to one use    directed words, each kept to one use
================== ======================================= ===========================================

Two directed cases mix the uses on purpose, on words that no other request of
the run touches. In release_rules a FETCH_ADD of 2 and one of 2^32 - 2 are
applied while a writer holds, which brings the count back to zero before the
writer releases. In same_word_pairs the words of the issue-gap cases take one
READ_RELEASE among fetch-and-adds and reader acquires while the count is
above zero, and no writer. The fetch-and-adds that pool_pressure sends to its
held lock words carry addend 0, so they read the word and change nothing.

1.6 Checks seen to fail
-----------------------

Each ordering check was run once against a scratch copy of the RTL with a
wrapper around ``serchio_hn`` that breaks one rule at the ports. The copy was
built with ``BENCH_RTL_DIR`` under the build folder and is not kept. The last
four rows come from scratch copies of the bench instead. The results are
listed below. Every run ended with ``BENCH FAIL``.

=========================== ================= ================================================
Fault                       Run               First model report
=========================== ================= ================================================
port 0 pair swapped         same_word_pairs   two FETCH_ADDs to one word swapped before the
                                              node: no order fits (word 389, 0 of 72 placed)
queued readers swapped      pool_flood        two port 0 readers swapped while a writer holds:
                                              no order fits (word 973, 338 of 1,058 placed)
counter value off by one    random, seed 1    no order fits (word 561, 31 of 113 placed)
hot word value off by one   workload          no order fits (word 1929, the hot word at the
                                              time, 1,739 of 4,402 placed)
causal order broken         release_rules     a FETCH_ADD sent after the response to another
                                              sees the value before that other one: no order
                                              fits (word 222), the order that would explain it
                                              is held back by the causal rule
port 0 one cycle late       same_word_pairs   no order fits (word 333), port 1 held back by
                                              cycle order
walk values exchanged       pool_flood        walk grants 10 and 12 exchanged: no order fits
                                              (word 973), and the run's own list order check
lock words on both ports    random, seed 1    scratch copy of the bench without the port rule:
                            and seed 2        more than 1,024 orders still fit (words 1932,
                                              1937, 2013 and 1984, 1996, 2039)
walk limit cut to 300       writer_in_readers 53 of 138 queued readers without a response,
cycles                                        then 1.894 over a window that starts in the walk
ahb word asked from row 128 ahb               no spare word in partition 1 bank 3 from row 128
flood cut to 300 cycles     pool_pressure     no RETRY in partitions 0 to 3, in both passes
=========================== ================= ================================================

The phases added for the mutants (section 7) were each seen to fail on
their mutant, which is the fault they are written for. Two of their
set-up checks were not seen to fail: the test-mode phase's check that its
set-up responses left on both ports, and its check that every request of
a batch was answered.

1.7 Verdict
-----------

A mismatch prints a line starting ``ERROR`` with the cycle, the request and
what was expected and seen, and the run goes on to its end so that later
checks are reported too. A run prints ``BENCH PASS`` as its last line only
when no mismatch was found. Otherwise it prints ``BENCH FAIL`` and calls
``$error``, which ends the run in Verilator. A watchdog stops every run
after 30,000 cycles (40,000 for walk_hazards), and a run stops after 40
mismatches.

2 Runs
======

The runs are listed below. Every run starts with a reset, loads NODE_BASE,
RSP_CREDITS and all 512 routes, sets ENABLE and waits for 8 credits on each
request link. Besides the scoreboard, each run passes only when the checks
given for it hold.

================== =============================================================== ==============================
Run                What it does and checks                                         Review findings
================== =============================================================== ==============================
workload           Uncontended READ_ACQUIRE, WRITE_ACQUIRE and FETCH_ADD on both   O3, G2, L1
                   ports, each answered exactly 11 cycles after the request. Two
                   ports to different banks (port 0 banks 0 and 1, port 1 banks 2
                   and 3, fetch-and-adds, reader and writer locks with releases),
                   one word under READ_ACQUIRE and FETCH_ADD, and READ_ACQUIRE on
                   port 0 with READ_RELEASE on port 1 to one word, each measured
                   over 2,000 cycles after 200 cycles of warm-up. The mixed word
                   moves to the next partition every 500 cycles. The first two
                   rates must reach 2.0, the third 0.995. RSP_CREDITS is 15.
reset              ``rst_n`` asserted for 13 cycles in random traffic with         L3, L5, S4
                   response stalls, an AHB read in progress, noise on the request
                   valids and response credits while low. An AHB route write in
                   the first cycle after the release must wait for initialization
                   (256 cycles) and read back, and a route read queued ahead of it
                   must return the cleared entry. A count and a held writer set in
                   every bank before the reset must be gone after it (FETCH_ADD
                   and WRITE_ACQUIRE answered GRANT, 0). Registers and all 38
                   counters read their reset values. RSP_CREDITS 1, the first
                   request sent in the cycle after the first credit, held router
                   buffers must fill to exactly 1 flit, then traffic resumes.
                   After the end checks ``test_mode`` is raised, in which the SRAM
                   enables are held off (specification, section 6.3). In each of
                   the 16 banks word B holds a count and word A, at count 0, is
                   read last. A FETCH_ADD to B in test mode must return A's count
                   0, and once ``test_mode`` is low again B and A must still hold
                   their counts. These responses are checked outside the model,
                   and the route of the test-mode responses is not checked,
                   because the route SRAMs are held too.
writer_in_readers  READ_ACQUIRE at 2 per cycle to one word, one WRITE_ACQUIRE      O1, S2, P1
                   among them, readers after it queue. The readers granted
                   ahead of it release, the writer must be granted within 40
                   cycles of the last release response, and it releases while
                   the readers flow again. Every queued reader must be granted
                   within 3,000 cycles of the release, and the reader rate
                   must then be 2.0 over the next 1,000 cycles (section 2.1).
release_rules      WRITE_RELEASE by a non-owner and without a writer, READ_RELEASE O2, L4, G1
                   at count zero, while a writer holds (count 0 and 2) and by the
                   writer, an undetected READ_RELEASE by a non-holder, each with
                   its expected status and value and no change of state.
                   Undefined opcodes, addresses outside the window and unaligned
                   addresses, one at a time and several in flight, answer ERROR
                   and leave the counter unchanged.
same_word_pairs    WRITE_ACQUIRE pair in one cycle (port 0 granted, port 1 waits), O4, G2
                   WRITE_RELEASE with WRITE_ACQUIRE in both orders, reader release
                   and acquire pairs, last reader release with a new reader while
                   a writer waits, combined FETCH_ADD and READ_ACQUIRE pairs with
                   gaps of 0 to 5 cycles, arrivals while the word's entry issues
                   (gaps 0 to 7), same bank pairs. Then READ_ACQUIRE on port 0 and
                   READ_RELEASE on port 1 to one word of each partition, with the
                   release port starting 6 to 12 cycles ahead, which fills the
                   window in other entry orders than the workload's start. Each of
                   the 28 cases must reach 0.995 requests per cycle over 300
                   cycles after 100 cycles of warm-up.
grant_burst        FETCH_ADD or READ_ACQUIRE to words 0 and 204 in one cycle and 4 L1
                   and 8 in the next, four requesters combined on one word of
                   every bank of every partition, and 200 cycles of full load with
                   both response links held while a wake walk runs. Both router
                   buffers must be full and no request accepted in the last 50
                   cycles of the hold. Then, in each partition, 90 cycles of
                   FETCH_ADD and READ_ACQUIRE to one word with both response links
                   held, the lanes carrying different operations in each cycle, so
                   that merges fill every slot of every window entry. Readers
                   carry a stray addend that must not be added. Last, port 0 fills
                   the grant lanes while both links are held, an undefined opcode
                   on port 1 waits on the ingress error lane, and link 0 alone is
                   opened while port 0 keeps its load. A lane waits at most until
                   each of the other eight lanes has been served once (top-level
                   description, section 3.1), so at most 8 responses may leave
                   ahead of the ERROR.
pool_flood         A writer holds a word while readers arrive at 2 per cycle       L2, S3
                   until the pool answers RETRY. At least 224 readers must be
                   queued, and the release must grant each once with values 0,
                   1, 2 and so on, answered in value order. Then readers with
                   one writer in 20 flood the word again, each releasing when
                   granted.
ahb                Reset values during and after initialization, a route write     L5, G3, S4
                   during initialization (waits, then takes effect), register
                   widths, RSP_CREDITS rules, byte, halfword and doubleword
                   transfers, unaligned and 8 unmapped addresses (ERROR, no
                   change), IDLE and BUSY (zero wait, OKAY), writes to read-only
                   registers, route read-back, ENABLE set only with no new
                   credits, route writes under traffic, a requester without a
                   route (dropped, RESPONSES_DROPPED, ROUTE_MISS sticky and W1C).
                   A route read as the first transfer during initialization must
                   wait and return 0, and route reads right behind a route write
                   and one cycle after it must return the written value.
ahb_reset          The bus HREADY comes from a default slave while no data phase   L3, L5
                   to the node is open, and the master stays out of the node's
                   reset. A NODE_BASE write or RSP_CREDITS read is handed over in
                   cycle R+1 to R+5 after ``rst_n`` rises, a NODE_BASE or
                   RSP_CREDITS write while ``rst_n`` is low (rising 1 to 4 cycles
                   later), a register write with ``rst_n`` falling in its wait
                   state, and a route write that waits for initialization with
                   ``rst_n`` falling 10, 60 and 110 cycles into its data phase.
                   Every data phase must end within 600 cycles, either OKAY with
                   its effect read back or with the two-cycle ERROR and no
                   effect. An address phase taken once ``ahb_hreadyout`` was
                   high after reset must be carried out.
walk_hazards       (a) waiter R1, the owner releases, a WRITE_ACQUIRE arrives 2    S1, S2, S3
                   cycles before to 8 cycles after the release; the writer must
                   wait for R1's release. (b) list R1, W2, R3, walk grants R1,
                   WRITE_ACQUIREs arrive every cycle for 20 cycles; after R1
                   releases W2 alone is granted and R3 waits for W2's release.
                   (c) writers flood two words of one partition for 150 cycles;
                   every writer is granted or answered RETRY. (d) in every
                   partition, 32 readers in 16 cycles on five held words over
                   all four banks, then two readers and the owner's release on
                   a sixth word of bank 0; the two must be granted values 0 and
                   1. The two bank 0 lists are released in one cycle, and every
                   queued reader must be granted once. (e) in every partition,
                   four rounds of two held words of bank 3 that take 16 readers
                   each in 8 cycles on both ports, after 0 to 3 single readers;
                   the first list fills the pool write queue, so the second
                   queues in steps of four. Every reader must be granted once.
                   (f) in every partition, a 48-reader list of bank 1 is walked
                   while twelve other held words of the bank are released two
                   per cycle; each release must be answered within 40 cycles,
                   and the walk must still run after the last. (g) in partition
                   0, both walk slots of every bank walk 20-reader lists, then
                   8 single readers queue on a held word of bank 0 and a
                   FETCH_ADD of the bank follows; it must be answered within
                   60 cycles while the walks still run.
pool_pressure      Three phases, each word on one port. (1) Both ports burst into  L2, S1, S3
                   two banks of one partition at a time: an owner takes a word,
                   1 to 7 readers, fetch-and-adds of 0 and writers follow, and
                   the owner releases at once, so entries fill while their bank
                   waits and two walks run in one bank. (2) In every partition
                   a held word per bank takes a reader per cycle on port 0,
                   which keeps every pool write queue full, while port 1 sends
                   64 lists of one reader, each released by its owner at once,
                   two in a row per bank. The walks start while the reader's
                   pool write still waits, in both walk slots. (3) Twice,
                   readers flood one held word in every bank of every partition
                   until each partition has answered RETRY for 100 cycles, and
                   the words are then released one bank at a time (banks 0 to
                   3, then 3 to 0) while the flood goes on. Every queued waiter
                   must be granted once, in list order.
retry_rate         RSP_CREDITS 4, each response credit returned in the cycle       L2, S3
                   after its flit. A WRITE_ACQUIRE by requester 1 holds a word,
                   then both ports send only READ_ACQUIREs to it (requesters 10
                   to 509), one per cycle whenever they hold a credit. From the
                   first RETRY on, the accepted rate over 2,000 cycles must be at
                   least 1.99 per cycle, and no reader accepted in that window
                   may be queued. Also run at WINDOW_DEPTH 24 by
                   ``make bench-depths``.
random, seed 1     Random mix of FETCH_ADD, acquires held 0 to 60 cycles, stray    O4, L1, L2, S1 to S3
and seed 2         releases and malformed requests by 448 requesters, half on
                   four words of one partition, random response stalls, 2,500
                   cycles. Lock words take one port at a time (section 1.4),
                   counters take both. RSP_CREDITS is 15 for seed 1 and 5 for
                   seed 2. Every lock must be released at the end.
================== =============================================================== ==============================

2.1 Wake walk rate
------------------

The wake walk takes about one step per 5 cycles on one word, not one step per
cycle as the plan first stated. This is a known deviation, recorded as
finding P1 of the design review. While the walk runs, its grants share the
response links with the grants of new readers, so the accepted rate stays
below two per cycle until the walk has answered every waiter it wakes, as
the interface specification states in section 8.

writer_in_readers therefore starts its 2.0 window only when every reader
queued behind the writer has its GRANT. Readers that arrive between the
release and the walk's first step queue too, and they are waited for as
well. A reader sent after the first walk grant has been received cannot
queue, so the walk is over once every reader sent up to that cycle is
answered. The run prints the walk's length, the waiters it woke (the
partition's WAKES counter, read before and after) and the rate during the
walk, as plain lines and not as figures. Apart from the 3,000-cycle limit on
the walk, these are held to no bound. The values at WINDOW_DEPTH 8 are listed
below.

=================================================== ========
Item                                                Value
=================================================== ========
readers queued behind the writer                    106
waiters woken by the walk                           110
release to the last walk grant, cycles              563
cycles per walk step                                5.1
accepted rate from the release to the walk's end    1.662
accepted rate over the next 1,000 cycles            2.000
=================================================== ========

3 Figures
=========

The workload and retry_rate runs print the figures below, one ``FIGURE``
line each.

========================== ============================================= ============== =========
Figure                     Definition                                    Specification  Goal
========================== ============================================= ============== =========
bank_spread_rate           requests accepted in 2,000 cycles / 2,000,    2.0            >= 2.0
                           two ports to different banks
hot_word_rate              the same, every request a READ_ACQUIRE or     2.0            >= 2.0
                           FETCH_ADD to one word
acquire_latency_cycles     largest of 4 uncontended requests, request    11             <= 12
                           valid to response valid
acquire_release_rate       the same rate, READ_ACQUIRE on one port and   1.0            none
                           READ_RELEASE on the other to one word
retry_accept_rate          requests accepted in 2,000 cycles / 2,000,    2.0            >= 1.99
                           every READ_ACQUIRE to one held word answered
                           RETRY (retry_rate run)
retry_response_rate        responses in the same window / 2,000          none           none
========================== ============================================= ============== =========

4 Review coverage
=================

The review findings are covered as listed below. Findings on budgets and
layout are not bench items.

=============== ===================================================================
Finding         Coverage
=============== ===================================================================
O1              writer_in_readers
O2, L4, G1      release_rules, random
O3              workload rates, and ``make bench-depths`` at WINDOW_DEPTH 16 and 24
O4              same_word_pairs, random
L1              grant_burst, workload, random
L2              pool_flood, pool_pressure, retry_rate, random
L3              reset, ahb_reset
L5, G3          ahb, ahb_reset, reset
G2              workload (acquire_release_rate)
S1              walk_hazards (a) and (d), pool_pressure
S2              walk_hazards (b), writer_in_readers
S3              walk_hazards (c), pool_flood (mixed flood), pool_pressure, retry_rate
S4              ahb (ENABLE set again), reset
P1              writer_in_readers (walk length and rate), walk_hazards
B1 to B3, G4    not bench items (power grid, outline, floorplan)
=============== ===================================================================

5 Make targets
==============

``make bench`` builds the bench into ``build/bench/obj`` and makes every run
from the checkout, with the log of each in ``build/bench/logs``. It prints
the result and wall time of each run and their total, and fails when a run
does not end with ``BENCH PASS``. ``BENCH_DIR`` moves the build and the logs
to another folder, and ``BENCH_RTL_DIR`` builds against another copy of the
RTL. The default build has WINDOW_DEPTH 8. The 12 runs take about 25 s
together without the build, most of it in simulating the RTL.
``make bench-depths`` builds with ``+define+SERCHIO_WINDOW_DEPTH=16`` and
``=24`` and makes the workload run at each depth, and the retry_rate run at
depth 24. It fails unless both workload rate figures reach 2.0 and every run
passes, which for retry_rate holds its accepted rate to 1.99 per cycle.

The gate-level checks run on the netlists of a flow stage (``6_final`` by
default, ``NETLIST_STAGE`` picks another) with the kit's cell models in
Icarus. Their benches are in ``tb_gate/``.

======================== =======================================================================
Target                   What it does
======================== =======================================================================
``make scan-shift``      traces every chain's length and inversion parity from the netlist, holds
                         ``test_mode`` and ``scan_en`` high and shifts a random pattern through
                         each chain of both levels (4 at the partition, 20 at the top)
``make xprop``           holds reset for 16 cycles, runs 300 cycles with idle inputs and fails
                         if a control output (credits, valids, ``ahb_hreadyout``, ``ahb_hresp``)
                         is unknown in any cycle after reset
``make scan-sim-fails``  ties one scan enable low in a partition chain and requires the miss
``make xprop-fails``     removes the reset of the ``grant0_valid`` flop and requires the miss
======================== =======================================================================

On the netlists of the placed databases (run R03 and R04), every chain
shifted its pattern (partition chains of 2,183 and 2,184 flops, top chains
of 1,080 and 1,081) and no control output was unknown after reset. The top's
shift takes about 21 minutes. With idle inputs each control output comes
straight from a register reset in the first cycle, so the reset check does
not see an unknown value behind ENABLE or the credit logic, and the data
outputs are not checked.

6 Not covered
=============

The bench does not check the following.

- A request flit sent while the router holds no credit (section 6.1).
- The cycles in which the node is still in reset after ``rst_n`` rises,
  beyond the absence of credits before ENABLE.
- Counter and statistics wrap at 2^32.
- A route written while responses for that requester are in the node.
- Wait states of a statistics read, apart from the read completing.
- Scan shift, since ``scan_en`` is held at 0. ``test_mode`` is raised only
  in the test-mode phase of the reset run, which checks that the SRAM
  enables are held off.
- Random cross-port traffic to one lock word. Lock words of the random
  traffic change port only when idle (section 1.4), so contention between
  the ports on a lock word is covered by the directed runs alone.
- The cycle order of the two ports outside the marked idle-node requests
  (the uncontended latency requests, the single same-word pairs of
  same_word_pairs and walk_hazards (a)), since the bench cannot see whether
  a queue on either path holds a request.
- An exact bound on when a walk grant is answered. Walk grants are checked
  for value and list order, and a writer among readers for a 40-cycle bound.
  The walk's length in writer_in_readers is printed and held only to the
  3,000-cycle limit.

7 Mutants
=========

Sign-off's mutants check was run on both levels with the 12 runs. At the top
level it caught 26 of the 30 mutants drawn over all modules (26 needed) and
20 of the 20 in control logic (14 needed). pool_pressure catches the three
that had no test before: a walk step that no longer waits for the queued pool
write of its entry (6), a walk start on a busy walk slot (103) and a free-map
entry cleared in every cycle (105). The partition level caught 28 of 30 and
17 of 20, with one more control mutant proved equivalent, and passes. With
phases (e) to (g) of walk_hazards, which were written for three of its
survivors, it catches 30 of 30 and 18 of 20, and the top level still
catches 26 of 30 and 20 of 20.

Before the last phases of reset, same_word_pairs and grant_burst were added,
the top level caught 23 of 30. The three mutants that these phases catch are
listed below with the report of the failing run.

====== ============================================ ================================================
Mutant Change                                       Caught by
====== ============================================ ================================================
0      window oldest-entry select ignores the       same_word_pairs. With the release port 9 or 10
       entry issuing this cycle (entries 2 and 3    cycles ahead, entry 2 follows entry 3 in the
       of partition 2)                              window's issue order, and each time the bank
                                                    loses a cycle. Partition 2 serves the
                                                    acquire-release word at 0.890 per cycle. The
                                                    workload's start never puts entry 2 behind
                                                    entry 3.
18     egress allocator mask bit of the ingress     grant_burst. The error lane always counts as
       error lane stuck at 0                        below the round-robin pointer, so it is served
                                                    only when no grant lane requests. The ERROR
                                                    got no response in the 300 cycles of load
                                                    after link 0 opened.
20     lock bank read enable ignores test_mode      reset. The FETCH_ADD in test mode to word B of
       (partition 2, bank 2)                        partition 2 bank 2 returned B's count 0x10A
                                                    instead of the count 0 of word A, which its
                                                    bank read last.
====== ============================================ ================================================

The four top-level survivors are listed below with the reason each is still
missed.

====== ============================================ ================================================
Mutant Change                                       Reason
====== ============================================ ================================================
3      statistics counter bit 30 stuck at 0         Needs 2^30 events on one counter, far beyond
                                                    any run (section 6, counter wrap).
15     partition init done flag stuck at 1          No request reaches a partition during its 128
                                                    cycle clear, because the node returns no
                                                    credit before its own 256-cycle initialization
                                                    and ENABLE. The clear itself still runs, and
                                                    reset checks that every bank reads zero.
24, 28 window acquire count bit 1 stuck at 1        Overstates by 2 the pool room that a step needs
       (partitions 3 and 1)                         when its first three slots hold at most one
                                                    reader. The count stays at 4 or below, so the
                                                    gate still opens once the queues drain, and the
                                                    bank pipeline takes its entries and its RETRY
                                                    decisions from its own reader count. It holds
                                                    a step back only while the bank's pool write
                                                    queue or ready queue is short, that is while
                                                    waiters are being queued, and the
                                                    specification states no rate for that traffic.
                                                    With either mutant on, the workload run gives
                                                    the same bank spread, hot word and
                                                    acquire-release rates as without it.
====== ============================================ ================================================

At the partition level the two survivors over all modules and three of the
control survivors are listed below. Phases (e) to (g) of walk_hazards were
added for the first three. Each was run against a scratch copy of the RTL
with its mutant, and walk_hazards failed in its own phase.

====== ============================================ ================================================
Mutant Change                                       Caught by, or reason
====== ============================================ ================================================
0      bank 3 ready-queue read index                walk_hazards (e). A first step of four readers
       ``ready_pointer + 4`` with bit 1 stuck at 0  takes its tail from the wrong ready slot, which
                                                    another waiter also holds. Readers of bank 3
                                                    got no response after the release.
21     walk-slot count takes ``issue_valid[1]`` as  walk_hazards (f). The second of two releases
       1, so a release held back for one cycle      waits while the first holds the free walk slot,
       counts itself in the next (bank 1)           then counts itself and waits for the running
                                                    walk to end. The release was not answered
                                                    within 40 cycles.
101    ``prefer_read`` loads 1 instead of           walk_hazards (g). Walk reads take the pool port
       ``do_write``                                 whenever one waits, so the waiter writes of bank
                                                    0 wait for the walks to end. The FETCH_ADD
                                                    behind the queued readers was answered after
                                                    149 cycles, once every walk was over.
95     ready-entry clock gate enabled while the     No input reaches a difference. The extra load
       free map is empty                            goes to the slot just past the bank's ready
                                                    count, which no step takes, and a refill writes
                                                    that slot again before it is counted.
105    bit 2 of the pool read pointer inverted      Changes only which waiting walk slot reads the
                                                    pool first, and the read data still goes to the
                                                    slot that was granted. The order and timing of
                                                    walk steps on different words are free in the
                                                    interface specification, so no check at the
                                                    ports can tell it from the design. walk_hazards
                                                    passes with it.
====== ============================================ ================================================

8 Coverage
==========

Sign-off's coverage check was run on both levels with the 12 runs. The
results are listed below.

============== =============== ==================
Level          Lines           Branches
============== =============== ==================
serchio_hn     1,171 of 1,171  495 of 495 (100%)
lock_partition 822 of 822      325 of 325 (100%)
============== =============== ==================

Raising ``test_mode`` in the reset run also covers the test-mode bypass
of the reset synchronizer. The exclusions below are
unreachable from any input and are listed with their reasons at the end of
each level's sign-off configuration.

===================== ====================================== =====================================================
Module                Branch                                 Reason
===================== ====================================== =====================================================
``combining_window``  lane 1 allocates an entry below lane   lane 0 takes the lowest free entry and lane 1 the
                      0's in one cycle (age order)           highest, and both allocate only while two are free
``waiter_engine``     ``default`` of the walk state case     reset and every arm load one of the five named states
``ahb_slave``         ``default`` of the bus state case      reset and every arm load one of the seven named
                      (top level only)                       states
===================== ====================================== =====================================================
