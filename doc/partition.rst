.. ============================================================================
.. partition.rst
.. Microarchitecture of the lock-bank partition
.. ============================================================================

==============================
Lock-bank partition
==============================

1 Design
========

The partition ``lock_partition`` holds 512 lock words in four lock banks and
a waiter pool of 256 entries. Requests arrive on two request lanes, pass a
4-entry receive buffer per lane and enter a combining window of
``WINDOW_DEPTH`` entries. Each bank issues its oldest window entry into a
read-modify-write pipeline of one SRAM read cycle and one update cycle. The
update writes the new lock word and a record of the step, and the splitter
turns each record into one grant per requester on two grant lanes. The
waiter engine keeps the free map of the pool, writes queued waiters into the
pool and runs the wake walk.

The units are listed below with their source files.

===================== ============================= ===============================================
Unit                  File                          Function
===================== ============================= ===============================================
lane buffers (x2)     lane_buffer.sv                input register, 4-entry receive buffer, lane
                                                    credit, cross-lane order count
combining window      combining_window.sv           merge, entry store, age order, issue select
                                                    and issue gates per bank
bank pipelines (x4)   bank_pipeline.sv              SRAM read, forwarding, lock rules, list append,
                                                    wake step, record
splitter              grant_splitter.sv             record queue per bank, grant select, offsets,
                                                    grant lanes and credits
waiter engine         waiter_engine.sv              free map, ready queues, pool write queues,
                                                    walk slots, pool port
init engine           partition_init.sv             clears the 128 rows of every bank after reset
statistics            partition_statistics.sv       the 8 counters and the statistics port
lock bank SRAM (x4)   sram_lock_bank.sv             fakeregfile_128x64, read and write clock gates
waiter pool SRAM      sram_waiter_pool.sv           fakeram7_256x32, clock gate
===================== ============================= ===============================================

The parameter and the fixed sizes are listed below. Only ``WINDOW_DEPTH`` is
a parameter. Its default comes from the define ``SERCHIO_WINDOW_DEPTH``
(8), and the top never overrides it. Any depth from 8 to 24 is allowed.

====================== ========= =====================================================
Size                   Value     Meaning
====================== ========= =====================================================
WINDOW_DEPTH           8 to 24   window entries, default 8
requesters per step    4         FETCH_ADD and READ_ACQUIRE combined into one entry
lane buffer            4         entries per request lane, equal to the lane credits
record queue           3         records per bank
grant credits          4         per grant lane, reset value
ready queue            8         parked free pool entries per bank, 32 in all
pool write queue       4         waiter writes per bank
walk slots             2         words walked at one time per bank
====================== ========= =====================================================

2 Pipeline
==========

The path of a lone request is listed below, with the cycle numbers of the
specification. The request is valid at the lane pins in cycle 3, and its
grant is valid at the grant pins in cycle 8.

====== ============================= ==================================================
Cycle  Register loaded at its start  Work done in the cycle
====== ============================= ==================================================
4      lane input register           window compare, merge or allocate, issue select
                                     for the next cycle
5      window entry, issue register  SRAM read address and enable from the issue
                                     register, sum of the entry's addends
6      SRAM read data, step register forwarding select, lock rules, add, write-data
                                     select, list append, prefixes
7      lock word written, record     grant select, offset add
       written to the record queue
8      grant lane register           (grant valid at the pins)
====== ============================= ==================================================

A request therefore leaves its grant 4 cycles after its lane input register
is loaded, and 5 cycles after it is valid at the lane pins. The receive
buffer is bypassed when it is empty. The read and update stages never stall,
and the only backpressure is at issue select.

3 Lane buffers and arrival order
================================

Each lane registers its request, and the head of the lane is the oldest
buffered request, or the input register when the buffer is empty. A request
that the window does not take moves into the buffer. ``lane_credit[k]``
pulses, one cycle later, once for every request that the window takes from
lane k. The top starts with 4 credits per lane, so the buffer never
overflows.

Requests to one word take effect in arrival order across both lanes, and
lane 0 is ahead of lane 1 within a cycle. Each buffered request carries the
number of requests of the other lane that arrived before it, counting
lane 0's arrival of the same cycle for lane 1. The count drops by one for
each request that the other lane gives up to the window. A lane-0 head is
taken only when its count is 0. A lane-1 head is taken when its count is 0,
or when it is 1 and lane 0's head is taken in the same cycle. When the
window is full, both lanes stop in arrival order.

4 Combining window
==================

4.1 Entries
-----------

An entry holds its word (bank and row), the operation of its first
requester, up to 4 requester slots, an open flag and its age. A slot holds
the requester ID, the tag, a reader flag and the FETCH_ADD addend, which is
0 for a reader. The entry therefore keeps the FETCH_ADD sum and the reader
count apart, and the update can leave out readers that must wait. The age
of every pair of entries is kept in a triangular matrix that is set when an
entry is allocated. A new entry is younger than every other, and lane 0's
entry is older than lane 1's in the same cycle.

4.2 Merge and allocate
----------------------

An entry is open while it is the youngest entry of its word, its operation
is FETCH_ADD or READ_ACQUIRE and it holds fewer than 4 requesters. A
FETCH_ADD or READ_ACQUIRE arrival joins the open entry of its word in the
next free slot. Any other arrival, or one whose word has no open entry,
allocates a free entry, and the older open entry of the word is closed. Lane
0 is handled first. Lane 1 joins lane 0's entry when both go to one word and
that entry is still open, and otherwise it is handled like lane 0 against
the entries of the previous cycle. Two free entries are taken from the two
ends of the free vector.

An arrival never joins an entry that issues in the current cycle, nor the
oldest entry that remains in its bank, because that entry may be chosen to
issue in the next cycle. It allocates a new entry instead, so a chosen entry
never changes after its gates were checked. A hot word whose
bank issues every cycle therefore gets one entry per cycle with both of that
cycle's arrivals in it, and entries fill up to 4 requesters only while the
bank waits.

4.3 Issue select
----------------

Issue select works one cycle ahead of the issue. In each cycle it chooses,
for every bank, the step that issues in the next cycle and loads it into the
bank's issue register (valid, one-hot entry, row, acquire count, release
flag). The candidate is the bank's oldest entry once the entry issuing now
has left, found from the age matrix without a priority chain. A bank with no
such entry takes the entry that lane 0, or else lane 1, allocates in the
same cycle, so a lone request still issues in the cycle after its
allocation. Entries of one word therefore issue in arrival order. The
chosen entry is freed at the end of its issue cycle, and its contents move
into the bank's step register.

The candidate issues only when the gates below are open, and otherwise the
bank waits. Every gate is formed from registers of the window, the bank
pipelines, the splitter and the waiter engine. It counts the step in its
update and the step issuing now with their largest possible share, because
the new step reaches its update two cycles later. Room that frees in the
meantime is not counted, so a gate can hold a step back but never lets a
queue overflow.

A step's acquires are its readers, or one writer. It makes no more pool
writes than the bank's ready entries it can take, so each step in flight is
counted for only the writes it can make, as listed below, and for one pool
entry more than those writes when it makes any.

=================== ======================================================================
Step                Pool writes counted
=================== ======================================================================
in its update       the smaller of its acquires and the bank's ready count
issuing now         the smaller of its acquires and the ready count, where the ready count
                    gains one if the free map is not empty
=================== ======================================================================

The write room is the free entries of the bank's pool write queue, with the
write taken in this cycle counted as free, less the pool writes of the two
steps ahead. The gates are listed below for a candidate with n acquires.

=================== ======================================================================
Gate                Condition for the candidate to issue in the next cycle
=================== ======================================================================
init                the init engine has finished
wake                no wake step claims the bank's next issue slot
record queue        the record queue holds fewer than 3 records once the step in update,
                    the step issuing now and the new step are counted and the record
                    drained in this cycle is removed
pool writes         n fits the write room, or the most entries that the candidate could
                    take by its update fit it: the ready count, plus one if the free map
                    is not empty, plus one for a refill in the next cycle
pool entries        the bank's ready queue holds n + 1 entries, less the pool entries
                    of the two steps ahead of it, or the free map is empty
walk slots          a READ_RELEASE or WRITE_RELEASE finds a free walk slot in its bank
                    after the two steps ahead of it
=================== ======================================================================

The pool write queue therefore never overflows, which keeps the walk's wait
for a pending write of its entry and a writer's pool write safe. Once the
pool is exhausted, every READ_ACQUIRE step passes the pool gates and is
answered RETRY, and a hot word takes two requests per cycle.

The pool gates are skipped for a FETCH_ADD or READ_ACQUIRE step whose row
cannot queue a waiter. That holds when the bank's last update left the row
open to readers (writer flag clear, and no waiter or ``waking`` set) and the
steps in update and issuing now, where present, are FETCH_ADD or
READ_ACQUIRE steps of the same row. Without this rule a hot word of readers
would reserve 4 pool writes for its two steps in flight and stall every
other cycle.

The open flag and its row are registered from each update and hold through
cycles in which the bank has no update, because the row keeps the state of
its last update until the next one. A flag that cleared on such a bubble
would end the rule after any stall.

5 Bank pipeline
===============

5.1 Read and forwarding
-----------------------

The issue cycle drives the SRAM read address, the read enable and the read
clock-gate enable from the bank's issue register (or the waiter engine's
wake register), so no logic lies between those flops and the macro. The
SRAM registers the address. The sum
of the entry's addends is formed in the same cycle into the step register,
so the update sees one operand. In the update cycle the SRAM read data is
valid. When the previous cycle's update wrote the same row, the SRAM returns
the old row, because the write and the read share an edge. The update then
takes the previous update from its forwarding register instead. The row
compare between the issued step and the step being updated is made in the
issue cycle and registered, so the update cycle sees only the select. Every
update writes its whole word back, even when it changes nothing, so the
forwarding register always holds the last write of the row.

5.2 Update
----------

The update applies the rules of the interface specification, section 3, to
the forwarded word in one cycle. The value path is the forwarding select, a
three-operand add of the old value, the entry sum and a small term (the
reader count when readers are granted, -1 for a READ_RELEASE, +1 for a
woken reader), and the write-data select. The add is one carry-save stage
followed by one carry-propagate adder. All other fields are set by flag
logic beside that add. The record is written at the end of the cycle with
the old value, the per-slot status, the per-slot emit flags and the
prefix sums of the slot addends.

5.3 List append
---------------

A waiting reader group or writer is appended in the update cycle. The list
tail names an entry that is allocated but not yet written. With list tail T
and the bank's ready queue entries f0, f1, ..., waiter j is written into
chain[j] with next = chain[j + 1], where chain[0] is T (or f0 for an empty
list) and the following links are the next ready entries. chain[q] becomes
the new tail for q queued waiters, and the first waiter of an empty list
also sets the head. Every entry is written exactly once with its final next
pointer. The q writes enter the bank's pool write queue, and q (plus one for
an empty list) entries leave its ready queue. When the ready queue runs
short, the first waiters of the step in arrival order queue and the rest
get RETRY.

5.4 Wake step
-------------

A wake step carries the head entry that the waiter engine has read. In its
update a reader at the head is granted the current value and the value
rises by 1. A writer is granted only when the value is 0. A granted waiter
leaves the list, and its entry is freed. When its next pointer equals the
tail, the list is empty, the tail entry is freed as well and ``waiters``
clears. The walk goes on only after a reader that leaves a non-empty list,
and that step sets ``waking``. Every other step ends the walk and clears
``waking``. The release that starts a walk leaves ``waking`` clear, so
acquires that arrive before the first step queue, and a writer at the head is
passed by no new reader.

6 Splitter
==========

Each bank has a queue of 3 records, written by the update. The third record
covers the cycle by which issue select runs ahead of the issue. A record holds
the old value, 4 slots of requester, tag and status, the emit flags, the
reader flags, the readers-granted flag and three prefix sums. Each cycle the
splitter searches the banks from a round-robin pointer. The first grant is
the lowest pending slot of the first bank with a record, and the second is
the next pending slot of the same record or the lowest slot of the next
bank. Grant lane 0 takes the first grant and lane 1 the second, while both
lanes hold credits. With one lane out of credits, the first grant goes to
the other lane.

The value of slot i is the old value plus the prefix sum of the addends of
slots 0 to i - 1, plus the number of granted readers among those slots. The
splitter adds it one cycle after the update, through one carry-save stage
and one adder, so the add stays off the SRAM path. RETRY, ERROR and a granted WRITE_ACQUIRE carry value 0. A RELEASED
response carries the value before the release. The grant credit counters
reset to 4 and count the top's ``grant_credit`` pulses after an input
register. A returned credit can be spent in the cycle in which it leaves that
register, so the loop through the top's grant buffer takes 4 cycles and each
grant lane carries one grant per cycle.

7 Waiter engine
===============

7.1 Free map and ready queues
-----------------------------

The free map holds one flop per pool entry and is all free after reset. Each
cycle one free entry is found by a two-level search (first group of 16 with
a free entry, then its first entry), cleared in the map and parked in the
ready queue of the next bank, in round-robin order, that holds fewer than 8.
An update takes up to 5 entries from the head of its bank's ready queue
without searching the map. Wake steps return at most two entries per cycle
(the head and, for an emptied list, the tail).

A waiting request gets RETRY only when the free map is empty and its bank's
ready queue holds fewer entries than the step needs. The other three banks
then park at most 24 entries and the requesting bank fewer than 5, so fewer
than 32 entries are free at that step. A single list in a partition can
therefore take 231 waiters (256 less the 24 parked elsewhere, less its own
tail entry) before the first RETRY.

7.2 Pool write queues and pool port
-----------------------------------

Each bank has a write queue of 4 waiter writes. The single pool port takes
one write or one walk read per cycle. While both are waiting they alternate,
so neither starves. Writes are taken round robin over the banks, reads round
robin over the walk slots.

7.3 Wake walk
-------------

A release that starts a walk takes a walk slot of its bank and records the
word's row and head. The slot then steps through four states: it waits until
its bank's write queue holds no write to the head entry, reads the head
entry from the pool, holds the entry until its wake step issues, and waits
for the step's update. A step that goes on returns to the first state with
the next head. One wake step is chosen per cycle in the whole partition, one
cycle ahead of its issue, from a slot that holds its entry. The slot found
from the round-robin pointer claims its bank's next issue slot, so the
window's candidate of that bank waits, and the step goes only when the
bank's record queue has room. Steps of different words overlap, and one word
is walked at one step per 5 cycles when the pool port is free.

8 Hazards
=========

The hazards of the pipeline and the way each is closed are listed below.

========================================= ==============================================
Hazard                                    Closure
========================================= ==============================================
read of a row that the last update wrote  forwarding register, selected by a row compare
                                          registered at issue
arrival meets its entry as it issues      arrivals never join the bank's oldest entry
                                          or an issuing entry
same-word entries out of order            each bank issues only its oldest entry
lane 1 overtakes lane 0 after a stall     cross-lane order counts in the lane buffers
more grants than the grant lanes take     record queue gate at issue select, steps
                                          in flight counted
more waiters than the write queue holds   write queue gate at issue, steps in flight
                                          counted for the writes they can make,
                                          writers included
more entries needed than are parked       ready queue gate at issue, or RETRY once the
                                          free map is empty
walk reads an entry before its write      walk reads wait until the bank's write queue
                                          holds no write to that entry
walk reads a stale next pointer           entries are written once with their final next
two steps of one walk in flight           one slot per walk, next read after the update
release hands over the lock mid-walk      READ_RELEASE starts a walk only while
                                          ``waking`` is clear
more walks than walk slots                release gate at issue, step in flight counted
pool reads and writes starve each other   alternation at the pool port
========================================= ==============================================

8.1 Clock-gated storage
-----------------------

Wide storage that loads only on an enable is clocked through the clock gate
wrapper (``clock_gate``, the kit's ICG with its test enable on ``scan_en``),
so its flip-flops need no hold multiplexer. The gated groups are listed
below. Valid bits, counters, pending flags and order counts stay on the free
clock.

=============================== ======================= ===========================
Storage                         One gate per            Enable
=============================== ======================= ===========================
window entry word and operation entry                   allocation
window requester slot           entry and slot          write of that slot
lane receive buffer             entry                   push into that entry
record queue                    bank and entry          record write at the tail
pool write queue                bank and entry          waiter write into it
ready queue                     bank and entry          refill into it
walk slot waiter                walk slot               pool read for that slot
=============================== ======================= ===========================

9 Statistics, init and test
===========================

The counters of the interface specification, section 7.4, are counted as
listed below. Each counter adds a registered increment, so an event is
counted two cycles after it occurs.

=== ============= ===============================================================
k   Counter       Event counted
=== ============= ===============================================================
0   STEPS         an update in a bank, wake steps included (0 to 4 per cycle)
1   COMBINED      an arrival that joins an existing entry or lane 0's new entry
2   GRANTS        a GRANT on a grant lane
3   WAITERS       a waiter written into the pool write queue
4   RETRIES       a RETRY on a grant lane
5   ERRORS        an ERROR on a grant lane
6   WAKES         a waiter granted by a wake step
7   RELEASES      a RELEASED on a grant lane
=== ============= ===============================================================

A ``stat_read`` pulse in cycle n returns ``stat_valid`` and ``stat_data`` in
cycle n + 2.

After ``rst_n`` the init engine writes zero to row 0 to 127 of all four banks
in 128 cycles, and no bank issues until it has finished. Requests taken
during that time wait in the window.

In test mode the SRAM enables are held low by the wrappers, and the clock
gates pass the clock while ``scan_en`` is high. ``scan_out`` is tied low
and ``scan_in`` is unread in the RTL, because the chains are stitched after
synthesis.

10 Size
=======

The sizes below come from a Yosys synthesis of the partition RTL with the
ASAP7 RVT slow-corner libraries (flattened, ``abc -D 1176``, every flip-flop
legalized to a plain D flip-flop, so an enable costs a multiplexer). The SRAM
macros are black boxes, and a clock gate counts as one cell. The figures are
estimates, and the flip-flops are counted before scan replacement. The first
rows are the RTL before the issue gates were registered and the storage was
clock-gated, mapped with the same script.

=============================== ============== ========= ========== ============
RTL                             WINDOW_DEPTH   Cells     Flip-flops Area (um2)
=============================== ============== ========= ========== ============
ungated, issue from select      8              49,729    7,603      6,107
ungated, issue from select      16             62,946    9,527      7,773
gated, registered issue         8              42,179    8,579      5,916
gated, registered issue         16             54,905    10,535     7,511
=============================== ============== ========= ========== ============

The clock gates remove about 7,550 cells at depth 8 and 8,040 at depth 16.
The flip-flops grow by about 1,000, of which 932 are the third record of
each bank's record queue and the rest the issue registers.
