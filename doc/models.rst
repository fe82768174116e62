.. ============================================================================
.. models.rst
.. Murphi models of the lock protocol and pipeline
.. ============================================================================

==========================
Serchio-HN protocol models
==========================

The lock protocol is model-checked with two Murphi models in
``formal/murphi``. The message model (``lock_protocol.m``) applies the rules
of the interface specification, sections 3.1 and 3.2, to one lock word at
transaction level. The pipeline model (``partition_pipeline.m``) follows one
lock bank of a partition cycle by cycle, with the combining window, the bank
SRAM and its forwarding, the record queue, the waiter pool, its write queue
and the wake walk. Both are checked with Rumur by ``make model``, which runs
outside CI. Each finding is stated as a directed test for the testbench
(section 7).

1 Running the models
====================

``make model`` needs the ``rumur`` package and a C compiler, and stops with a
message when either is missing. For each run it sets the model's constants,
generates the checker with ``rumur``, compiles it with
``cc -O2 -mcx16 -std=c11`` and runs it for at most 300 s. All files go to
``build/model``, and ``summary.txt`` there holds one line per run.

A run either must pass or must report one named finding. A run that must pass
fails on any error, deadlock, unhit cover property or unproved liveness
property. A run that must report a finding fails when the checker passes or
reports something else. A time-out or a crash fails either kind. Runs that
must pass use 4 threads. Runs that look for a finding use one thread, so that
the search is breadth first and the trace it prints is a shortest one. The
traces in section 7 are taken from those runs.

Rumur's ``liveness`` property holds when every reachable state can reach a
state in which the property is true. It is not a fairness argument, so the
writer's bounded wait in the message model is checked with a counter instead
(section 2.3).

2 Message model
===============

2.1 Contents
------------

The message model holds one lock word, its waiter list and four requesters.
Each requester is a small state machine with one request outstanding at most.
It sends a request into its own request slot, and the home takes requests from
the slots in any order, so every arrival order is covered. The home answers
into the requester's response slot, and a second response to one request is
an error. A requester that receives a response that its state does not expect
reports an error.

The sizes are listed below.

=================== ======= ==================================================
Item                Value   Note
=================== ======= ==================================================
requesters          4       so that a third waiting acquire finds the pool full
lock words          1
waiter pool         3       entries, so at most 2 waiters (n waiters use n + 1)
walk gap            2       requests taken between two walk steps, at most
overtake limit      4       walk gap times (pool size - 1)
=================== ======= ==================================================

The requester states are IDLE, READ_WAIT, READ_HOLD, WRITE_WAIT, WRITE_HOLD,
READ_RELEASING and WRITE_RELEASING, and STRAY_RELEASING for a READ_RELEASE
sent without holding the lock. The home applies the table of section 3.1 as
one step per request. The wake walk is a separate rule that takes one waiter
per step, so its steps interleave with arriving requests.

2.2 Rule variants
-----------------

The constant ``RULES`` selects the lock rules listed below. Variant 0 is the
one that must pass.

======= ======================================================================
RULES   Rules
======= ======================================================================
0       section 3.2 with ``waking`` set by the first reader that the walk
        grants, not by the release that starts the walk (finding F1)
1       section 3.2 as written, ``waking`` set by the starting release
2       as 1, and a READ_ACQUIRE is granted whenever no writer holds, so
        readers never queue behind a writer
3       the pipeline as first specified: the walk grants readers only and
        ends at a writer, and the last READ_RELEASE hands the lock to a
        writer at the head at once
======= ======================================================================

2.3 Properties
--------------

The properties are listed below. All of them are checked in every run.

========================================== ===================================
Property                                   Meaning
========================================== ===================================
one writer at most                         ownership
writer and reader together                 a writer never holds with a reader,
                                           except after a stray release
count equals read holders                  ``value`` equals the number of read
                                           holders (runs without stray releases)
count at most read holders                 ``value`` never exceeds them
writer flag names the holder               ``writer`` and ``owner`` match the
                                           holder
waiters stranded on a free lock            never waiters, a free lock and no
                                           walk
walk only with waiters                     a running walk has a waiter to visit
writer overtaken without bound             readers granted at once while a
                                           writer waits stay within the limit
request answered (liveness)                every request can still be answered
second response, unexpected response       each request gets one response that
                                           its requester expects
========================================== ===================================

The bounded wait of a queued writer is checked as a counter. Each READ_ACQUIRE
granted at once while a writer is queued adds one to that writer's count, and
the count must stay within the overtake limit. The walk gap bounds how many
requests the home takes between two walk steps, which stands for the walk
advancing a step every few cycles while the ports deliver at most two
requests per cycle. Without that bound the walk could be delayed forever and
no finite limit would hold. Order within the list needs no separate check in
this model, because the list is a FIFO and the walk always takes its head.

2.4 Stray READ_RELEASE
----------------------

With ``STRAY`` set, an idle requester may send a READ_RELEASE without holding
the lock. The interface specification allows this and does not detect it
while the count is above zero (section 3.1). The run checks what the
specification promises in that case. Every request is still answered exactly
once, the count never exceeds the read holders, a writer and a reader hold
together only after a stray release was accepted, and the list never strands
a waiter. Two cover properties show that a stray release is accepted with
RELEASED and that the real holder's own release then receives ERROR.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model is one lock bank of a partition, clocked one cycle per
rule. Every cycle takes the inputs listed below.

============================= ================================================
Input                         Values
============================= ================================================
request lanes                 none, one request on lane 0, or one on each lane
                              from two requesters (lane 0 ordered first)
grant lanes                   accept the head record, or stall for lack of
                              grant credit
pool port                     free, or held by another bank of the partition
============================= ================================================

The bank holds two words. The lock word takes READ_ACQUIRE, WRITE_ACQUIRE,
READ_RELEASE and WRITE_RELEASE. The counter word takes FETCH_ADD, with addend
r + 1 for requester r, modulo 4. FETCH_ADD is not sent to the lock word,
since a word is used either as a counter or as a lock.

The sizes are listed below, against the design's.

====================== ======= ============ ==================================
Item                   Model   Design       Note
====================== ======= ============ ==================================
requesters             3       512
banks                  1       4            others as pool port and entries
words                  2       512 per bank lock and counter
window depth           2       16
merge limit            2       4
waiter pool            4       256          one entry may be held by another
                                            bank (two start states)
pool write queue       2       open         at least 4 (S1), 3 in the
                                            classic-list variant
record queue           2       open         one record per issued entry
counter width          2 bits  32 bits
====================== ======= ============ ==================================

The model follows the partition as it was specified before its RTL was
written, with one later change of the RTL added. The pool-write gate counts
each step for no more writes than the entries it can take at its update
(section 4, item 4), in a simpler form than the RTL's (section 5). Three later
changes are not in the model: issue select chooses each bank's step a cycle
ahead and registers it, the record queue holds three records per bank, and a
FETCH_ADD or READ_ACQUIRE step skips the pool-write gate while its row stays
open to readers. The testbench covers those three. It covers the bounded
write count with the retry_rate run, which measures the rate at which the
node accepts requests once every READ_ACQUIRE is answered RETRY (2.000 per
cycle at WINDOW_DEPTH 8 and 24 on commit 8b3cce5).

One cycle does the following, on the state at the start of the cycle:

1. Issue select picks a waiting wake step first, and otherwise the oldest
   window entry whose word has no older entry. An entry issues only when the
   record queue has room for its record and the read stage's record, and the
   pool write queue has room for its writes after those reserved by the read
   stage (section 4, item 4). The SRAM word is captured at issue.
2. The pool port serves the walk's read when the entry it needs has no write
   pending, and otherwise drains one queued write. It does nothing in a cycle
   that another bank holds it.
3. The splitter sends the head record's grants on the two grant lanes unless
   they stall.
4. The update stage takes the captured word, or the previous cycle's update
   when it was to the same word, applies the step, writes the SRAM, pushes
   its record and its pool writes, and starts or advances the wake walk.
5. The issued entry leaves the window, and the arrivals merge into the
   youngest remaining entry of their word (FETCH_ADD and READ_ACQUIRE only,
   below the merge limit) or take a free entry. A request that finds the
   window full stays in its lane buffer.

The fixed design uses the list of section 2.4 of the interface
specification, in which the tail entry is allocated and unwritten and every
entry is written once with its final ``next``. A waiter goes into the tail
entry together with the pointer to a new tail, and the first waiter of an
empty list takes two entries. The walk reads one entry, issues its wake step
through the bank pipeline and reads the next entry after the step's update.
The list is empty when the new head equals the tail.

3.2 Plan variants and faults
----------------------------

The constants listed below select the pipeline as first specified, one fault
at a time, and four faults that show the checks can fail.

=================== ==========================================================
Constant            Effect
=================== ==========================================================
PLAN_LIST           A waiter is written with no successor, and the old
                    tail's ``next`` is set by a second, masked write through
                    the queue. The walk waits only while a write of its word
                    is queued, and the end mark ends the list.
PLAN_HANDOVER       The starting release sets ``waking``. The walk grants a
                    writer only at its first step (the hand-over) and
                    otherwise ends at a writer. A READ_RELEASE that empties
                    the count while ``waking`` is set starts nothing.
PLAN_ROOM           issue select reserves pool-write room for readers only
FAULT = 1           no forwarding from the previous update
FAULT = 2           the youngest window entry issues first
FAULT = 3           a combined FETCH_ADD adds 1 per requester
FAULT = 4           a candidate's entry bound leaves out the entries that a
                    wake step in its update frees
=================== ==========================================================

3.3 Properties
--------------

The properties are listed below. The model also stops on an overflow of
either queue, on a walk that reads an unwritten entry and on a walk started
twice.

============================================ =================================
Property                                     Meaning
============================================ =================================
one writer at most, writer and reader        ownership
together
count equals read holders                    ``value`` matches the holders,
                                             through forwarding
writer flag names the holder                 ``writer`` and ``owner``
waiter lost                                  ``waiters`` is set exactly while
                                             a request is queued
waiters stranded on a free lock              never waiters, a free lock and
                                             no walk
steps out of arrival order                   steps on a word follow arrival
                                             order, lane 0 first
waiters woken out of order                   the walk wakes waiters in the
                                             order they were queued
FETCH_ADD value differs from the sequential  each value equals the result of
result                                       the arrivals applied one by one
reader granted with a wrong count            grant and release values
every request answered (liveness)            every request can still be
                                             answered
deadlock                                     Rumur's stuttering check
============================================ =================================

Seven cover properties show that the model reaches a merged entry, a
forwarded update, two queued waiters, a RETRY, a full pool write queue, a
walk waiting for a pending write and a walk step on a writer.

4 Decisions
===========

The writer of the models had to decide the following, where the
specifications leave the choice open.

1. Requests to one word reach the home in any order in the message model. In
   the pipeline model a requester may use either lane, and each requester has
   one request outstanding.
2. The walk's read takes the single pool port ahead of the write queue. This
   is the order that lets the queue fill. The fixed design's room check counts
   queued writes, not the drain, so it does not depend on this order.
3. Another bank may hold the pool port in any cycle, which stands for its
   walk reads and queued writes. Without this input the walk on one word
   always outpaces a requester's reply, and at these sizes neither P2, P3
   nor a RETRY is reached (checked by a run with the input removed).
4. A step is counted for one pool write per request that can queue, but for
   no more writes than the pool entries it can take at its update. The
   classic list adds one write for the link. The step in the read stage is
   bounded by the free entries. A candidate at issue select is bounded by the
   free entries, plus two while a wake step is in the read stage, because that
   step can free the head entry and, when the list empties, the tail, and the
   next update can take both. A candidate issues when these writes fit in the
   queue after its occupancy and the read stage's writes, which is the case
   when either its acquires or the most entries it can take fit. Record room
   is counted in records.
5. The pipeline as first specified says nothing about a last READ_RELEASE
   while the walk runs. The message model reads it as an immediate hand-over.
   The pipeline model reads it as no action, because the walk engine is busy
   with the word. The first gives a writer and a reader together (P2 in
   section 7), the second a hung lock.
6. In the classic list the requesters combined into one step are chained
   within the step, so a merged pair needs three writes (two entries and the
   link to the old tail), and that variant runs with a queue of 3.
7. Entries are allocated lowest first at the update stage and freed by the
   walk's update, both in the free map.

5 What the models leave out
===========================

The models leave out the items listed below. Every run is within the time
limit, so nothing was cut for time beyond the sizes of section 3.1.

- The other three banks, except as holders of the pool port and of one pool
  entry. Their records and pool writes do not share the queues here, so the
  room checks are shown for one bank only. In the RTL each check must count
  the reservations of every bank that shares the queue.
- The sizes of the design (window 16, merge limit 4, 256 pool entries) and
  more than one lock word per walk engine.
- FETCH_ADD on a lock word, counter wrap at 32 bits, and stray releases in the
  pipeline model.
- Lane buffers and credits, ingress, the crossbars, egress, the route table,
  the AHB port and reset.
- The pace of one wake step per cycle. The models take one step at a time.
- The third pipeline stage, the ready queues and their refill of one entry
  per cycle. The pipeline model has two stages, issue select with the SRAM
  read and the update, and an entry freed by a wake step can be taken by the
  next update at once. The most entries a candidate can take is the free
  entries, plus two while a wake step is in its update. In the RTL it is the
  bank's ready count, plus one when the free map is not empty, plus one.
- The entry-room part of the pool-write gate, which compares a candidate's
  acquires with the bank's ready entries left after the reservations.
- Throughput. The model has no rate check, so it cannot show how the bounded
  write count changes the rate at which READ_ACQUIRE steps issue once the
  pool is exhausted.
- A check, at the sizes of section 3.1, of the entries that a wake step frees.
  With FAULT = 4 at those sizes the model passes, with the same 1,350,928
  states as without the fault. That term of the bound is checked only by the
  short_bound run, with a queue of 1 entry and a pool of 3.

6 Results
=========

The runs of ``make model`` are listed below, with the constants that each run
sets. Times are wall-clock seconds on the build machine, with 4 threads for
runs that must pass and one thread otherwise.

================================== ======================================== ========= ====== =======================================
Run                                Constants                                States    Time   Result
================================== ======================================== ========= ====== =======================================
lock_protocol                                                               8,945     < 1    pass
lock_protocol_stray                STRAY                                    95,582    2      pass
lock_protocol_release_wake         RULES = 1                                11,919    < 1    writer overtaken without bound (F1)
lock_protocol_reader_bypass        RULES = 2                                10,239    < 1    writer overtaken without bound
lock_protocol_plan                 RULES = 3                                2,541     < 1    writer and reader together (P2)
partition_pipeline                                                          1,350,928 132    pass
partition_pipeline_plan            all three PLAN, queue 3                  85,780    5      waiter lost (P1)
partition_pipeline_plan_list       PLAN_LIST, queue 3                       80,937    5      waiter lost (P1)
partition_pipeline_plan_handover   PLAN_HANDOVER                            190,584   14     waiters stranded on a free lock (P2)
partition_pipeline_plan_room       PLAN_ROOM                                99,366    7      pool write queue overflow (P3)
partition_pipeline_no_forward      FAULT = 1                                1,854     < 1    count equals read holders
partition_pipeline_age_order       FAULT = 2                                1,342     < 1    steps out of arrival order
partition_pipeline_sum             FAULT = 3                                3,278     < 1    FETCH_ADD value differs
partition_pipeline_shallow         queue 1, pool 3, no deadlock             241,024   25     every request answered violated (S1)
partition_pipeline_short_bound     FAULT = 4, queue 1, pool 3, no deadlock  86,756    5      pool write queue overflow
================================== ======================================== ========= ====== =======================================

The fixed pipeline spends about 30 s on the search and the rest on Rumur's
liveness proof, which runs on one thread. With a pool of 3 entries the same
run has 269,956 states and takes 28 s, but it cannot show P3, because two
waiters then fill the pool before they fill the write queue. The whole target
takes about 4.5 minutes, compilation included, and the fixed pipeline
between 132 and 134 s over two runs.

The runs above make these properties fail: writer overtaken without bound,
writer and reader together, count equals read holders, waiter lost, waiters
stranded on a free lock, steps out of arrival order, FETCH_ADD value differs
from the sequential result, pool write queue overflow and the pipeline
model's liveness property. Rumur's deadlock check failed on the shallow queue
when that run was made with the check on. The following checks have not been
seen to fail on any input: second or unexpected response, count at most read
holders, one writer at most, writer flag names the holder, walk only with
waiters, the message model's liveness property, waiters woken out of order,
reader granted with a wrong count, read release with a wrong count, record
queue overflow, walk read an unwritten entry and walk started twice.

7 Findings and directed tests
=============================

Each finding is given as the shortest trace that the checker printed, then as
the directed test that the testbench must run against the RTL. In the traces
A to D are requesters and W is one lock word. Because the RTL's latencies
differ from the models', each directed test sweeps the gap between its
critical requests over 0 to 4 cycles.

7.1 F1: a writer at the head starves (message model)
----------------------------------------------------

Section 3.2 of the interface specification sets ``waking`` when a release
starts the walk. If the head of the list is a writer, every READ_ACQUIRE that
arrives before the walk's first step is granted, the step finds ``value``
above 0 and ends, and the cycle repeats when those readers release.

1. A holds W for reading. Writer B queues at the head.
2. A releases, ``value`` becomes 0, the walk starts and ``waking`` is set.
3. C and D acquire before the first step and are granted.
4. The step finds B with ``value`` = 2 and ends. C and D release, and the
   last release starts a new walk, with the same result.

The count of readers that passed B exceeds the limit of 4. The model passes
when ``waking`` is set only by the first reader that the walk grants. A walk
that starts with a writer at the head then admits no reader, and the writer
is granted at the first step. The interface specification, section 3.2,
must state this rule.

Directed test: A holds W for reading and B's WRITE_ACQUIRE queues. A releases,
and from the next cycle READ_ACQUIREs to W arrive on both request ports for
20 cycles. B must be granted before any of those readers, and they must be
granted after B's release in arrival order.

7.2 P1: a waiter appended during a walk step is lost (pipeline, classic list)
-----------------------------------------------------------------------------

1. A holds W for reading. Writer B queues in entry 0 with no successor.
2. A releases, ``value`` becomes 0 and the walk starts on entry 0.
   C's READ_ACQUIRE arrives.
3. The walk reads entry 0 (no write of W is queued) and finds no successor.
   C's request issues in the same cycle.
4. C's update queues C in entry 1 and queues the link write 0.next = 1.
5. The wake step grants B and, from the stale entry, clears ``waiters``.
   C is in the pool but no longer in the list.

The invariant "waiter lost" fails. The pre-allocated tail removes the case,
because entry 0 is written once with its final successor before the walk can
read it.

Directed test: A holds W for reading, writer B queues, then A's READ_RELEASE
and C's READ_ACQUIRE to W are sent with a gap of 0 to 4 cycles. B must be
granted, and C must be granted after B's WRITE_RELEASE, each answered once.

7.3 P2: a last READ_RELEASE during a walk (both models)
-------------------------------------------------------

In the pipeline model the lock hangs:

1. A holds W for writing. Reader B queues, then A releases and the walk
   starts. Writer C's WRITE_ACQUIRE joins the tail during the walk.
2. The walk grants B. Another bank holds the pool port for two cycles, so the
   read of C's entry waits.
3. B releases, and ``value`` becomes 0 while ``waking`` is set, which starts
   nothing.
4. The walk reads C, a writer at a later step, and ends. W is free with C
   queued and nothing left to wake it.

In the message model the lock goes to a reader and a writer:

1. A holds W for writing. Reader B and then writer C queue.
2. A releases and the walk grants B.
3. B releases and hands the lock to C at once, while the walk still runs.
4. Reader D queues behind C, since C holds. The walk grants D.

The fixed rule of section 3.2 passes both models. A READ_RELEASE never hands
over while ``waking`` is set, and the step that ends the walk grants a writer
at the head when ``value`` is 0.

Directed test: A holds W for writing, reader B and writer C queue, and A
releases. B releases W as soon as its grant arrives, while a wake walk on
another word of the same partition keeps the pool busy. C must be granted
after B's release, and a later READ_ACQUIRE must queue behind C and be granted
after C's release.

7.4 P3: a writer's pool write finds the queue full (pipeline)
-------------------------------------------------------------

1. A holds W for reading. Writer B queues, with one pool write.
2. A releases. From here another bank holds the pool port, so the queue does
   not drain.
3. Reader C reserves one write and queues. The queue of 2 is full.
4. A's WRITE_ACQUIRE issues with no reservation, and its pool write finds the
   queue full. The update stage cannot stall, so A is dropped.

The model stops on "pool write queue overflow drops a waiter". With room
reserved for every request that may queue, A waits at issue select until the
queue drains.

Directed test: one word in each of the four banks of a partition is held for
writing. In consecutive cycles, WRITE_ACQUIREs and merged READ_ACQUIREs to
those words arrive on both ports while a wake walk runs on a fifth word of
the partition. After the holders release, every waiter must be granted or
answered RETRY, exactly once.

7.5 S1: a pool write queue shallower than one merged entry
----------------------------------------------------------

With a queue of 1 entry and the merge limit of 2, a merged pair of readers
issues only when it can take at most one pool entry, that is when at most one
entry is free and no wake step is in its update. In the trace that the run
prints, the pair arrives while the walk grants a queued writer. The list
empties, two entries are free, and no later request to the word can pass the
pair to fill the pool again. The liveness property fails, with no queue
overflow. With Rumur's deadlock check on, the same run stops on a deadlock,
because every requester is then waiting. The pool write queue must hold at
least the writes of one full window entry, that is the merge limit (4).

Directed test: W is held for writing and four READ_ACQUIREs to W arrive in
two consecutive cycles on both ports, so that they can merge. All four must
queue, and must be granted in arrival order after the WRITE_RELEASE.
