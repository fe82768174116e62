.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of Serchio-HN
.. ============================================================================

=============================
Serchio-HN interface
=============================

Serchio-HN is the lock and fetch-and-add home node of one memory-side mesh
stop. It receives requests on two credit links from the router, applies them
to 2,048 lock words held in four lock-bank partitions, and returns one
response per request on two response links. Every port is synchronous to the
fabric clock ``clk`` (850 MHz, 1.176 ns). This document gives what is seen at
the ports and registers, fully enough to verify the node from it. The
specification gives the structure behind it.

1 Ports
=======

1.1 Top level
-------------

The ports of ``serchio_hn`` are listed below. Request and response pins are on
the west edge in the router's pin order, the AHB-Lite port is on the north
edge and the test ports are on the south edge.

================= ===== ====== =====================================================
Port              Dir   Width  Function
================= ===== ====== =====================================================
clk               in    1      fabric clock
rst_n             in    1      reset, active low, asynchronous assertion
req0_valid        in    1      request flit valid on link 0
req0_flit         in    96     request flit on link 0
req0_credit       out   1      one request credit returned to the router on link 0
req1_valid        in    1      request flit valid on link 1
req1_flit         in    96     request flit on link 1
req1_credit       out   1      one request credit returned on link 1
rsp0_valid        out   1      response flit valid on link 0
rsp0_flit         out   80     response flit on link 0
rsp0_credit       in    1      one response credit returned by the router on link 0
rsp1_valid        out   1      response flit valid on link 1
rsp1_flit         out   80     response flit on link 1
rsp1_credit       in    1      one response credit returned on link 1
ahb_hsel          in    1      AHB-Lite slave select
ahb_haddr         in    16     byte address
ahb_htrans        in    2      transfer type
ahb_hwrite        in    1      write
ahb_hsize         in    3      transfer size
ahb_hwdata        in    32     write data
ahb_hready        in    1      previous transfer complete
ahb_hreadyout     out   1      transfer complete
ahb_hresp         out   1      error response
ahb_hrdata        out   32     read data
test_mode         in    1      test mode, 0 in functional operation
scan_en           in    1      scan shift enable
scan_in           in    20     scan chain inputs
scan_out          out   20     scan chain outputs
================= ===== ====== =====================================================

Scan chains 4p to 4p+3 run through partition p (p = 0 to 3) and chains 16 to
19 through the top's own registers. In functional operation ``test_mode`` and
``scan_en`` are 0.

1.2 Lock-bank partition
-----------------------

The partition ``lock_partition`` is placed four times, as ``u_partition0``
(north-west) to ``u_partition3`` (south-east). Every input and output is
registered inside the partition.

================= ===== ====== =====================================================
Port              Dir   Width  Function
================= ===== ====== =====================================================
clk               in    1      fabric clock
rst_n             in    1      reset, active low, synchronous to clk
lane0_valid       in    1      request valid on lane 0 (from request port 0)
lane0_request     in    64     request on lane 0
lane1_valid       in    1      request valid on lane 1 (from request port 1)
lane1_request     in    64     request on lane 1
lane_credit       out   2      one lane credit returned, bit k for lane k
grant0_valid      out   1      grant valid on grant lane 0
grant0_data       out   55     grant on grant lane 0
grant1_valid      out   1      grant valid on grant lane 1
grant1_data       out   55     grant on grant lane 1
grant_credit      in    2      one grant credit returned, bit k for grant lane k
stat_read         in    1      statistics read strobe
stat_address      in    3      statistics counter number
stat_valid        out   1      statistics read data valid
stat_data         out   32     statistics read data
test_mode         in    1      test mode
scan_en           in    1      scan shift enable
scan_in           in    4      scan chain inputs
scan_out          out   4      scan chain outputs
================= ===== ====== =====================================================

2 Formats
=========

2.1 Request flit
----------------

The request flit is 96 bits wide.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
95:92   opcode       operation, table below
91:52   address      byte address of the 64-bit lock word
51:20   addend       added by FETCH_ADD, ignored by the other opcodes
19:11   requester    requester ID, 0 to 511
10:0    tag          returned unchanged in the response
======= ============ ======================================================

The opcodes are listed below. Every other code is undefined.

====== ==============
Code   Opcode
====== ==============
0x1    FETCH_ADD
0x2    READ_ACQUIRE
0x3    WRITE_ACQUIRE
0x4    READ_RELEASE
0x5    WRITE_RELEASE
====== ==============

The node owns a 16 KiB window of 2,048 lock words. A request is accepted for
a partition only when address bits 39:14 equal ``NODE_BASE`` and address bits
2:0 are zero. The word index ``i`` is address bits 13:3. A request with an
undefined opcode, or an address outside the window or not aligned to 8 bytes,
is answered with status ERROR and value 0 and changes no lock word.

The word index is spread over the partitions and banks by a bijective hash:

=========== =================================
Field       Formula
=========== =================================
partition   i[1:0] ^ i[5:4] ^ i[9:8]
bank        i[3:2] ^ i[7:6] ^ {0, i[10]}
row         i[10:4]
=========== =================================

2.2 Response flit
-----------------

The response flit is 80 bits wide.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
79:56   route        the requester's route, from the route table
55:52   status       outcome, table below
51:43   requester    the request's requester ID
42:32   tag          the request's tag
31:0    value        result, section 4
======= ============ ======================================================

====== ============ ===========================================================
Code   Status       Meaning
====== ============ ===========================================================
0x1    GRANT        FETCH_ADD done, or a lock granted (at once or after waiting)
0x2    RELEASED     a release accepted
0x3    RETRY        an acquire that had to wait found no room in the waiter pool
0x4    ERROR        malformed request or illegal release, no state changed
====== ============ ===========================================================

2.3 Partition lane request and grant
------------------------------------

A lane request carries the decoded request to the partition. Its low 52 bits
are those of the request flit.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
63:61   operation    0 FETCH_ADD, 1 READ_ACQUIRE, 2 WRITE_ACQUIRE,
                     3 READ_RELEASE, 4 WRITE_RELEASE
60:59   bank         from the hash
58:52   row          from the hash
51:20   addend
19:11   requester
10:0    tag
======= ============ ======================================================

A grant carries one response back to the top. Its status is the response's
status code less its top bit.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
54:52   status       1 GRANT, 2 RELEASED, 3 RETRY, 4 ERROR
51:43   requester
42:32   tag
31:0    value
======= ============ ======================================================

2.4 Lock word and waiter entry
------------------------------

Each lock word is one 64-bit SRAM row. It is zero after initialization.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
31:0    value        FETCH_ADD counter, or the number of readers holding
32      writer       a writer holds the lock
41:33   owner        requester ID of the writer that holds the lock
42      waiters      the waiter list is not empty
43      waking       the wake walk is running on this word
51:44   head         pool entry of the first waiter
59:52   tail         pool entry that the next waiter will be written to
63:60   (zero)
======= ============ ======================================================

Each partition has a waiter pool of 256 entries of 32 bits.

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
8:0     requester    the waiting requester
19:9    tag          the waiting request's tag
20      writer       1 for WRITE_ACQUIRE, 0 for READ_ACQUIRE
28:21   next         the next pool entry of the list
31:29   (zero)
======= ============ ======================================================

A non-empty list of n waiters holds n + 1 pool entries. The last entry, named
by ``tail``, is allocated but not yet written, and the next waiter is written
into it together with the pointer to a newly allocated tail. Every entry is
therefore written exactly once, with its final ``next`` pointer, and is never
changed until the wake walk frees it.

3 Lock and counter rules
========================

3.1 Effect of each request
--------------------------

Each request to a word takes effect as one step on that word's state. Steps
on one word are taken in the order of section 5. Every value below is the
word's 32-bit ``value`` just before the request's own step, and arithmetic on
``value`` is modulo 2^32. A granted READ_ACQUIRE adds 1 to ``value`` like a
FETCH_ADD of 1, so a word should be used either as a counter or as a lock.

================= ============================================= ================= =================
Request           Condition                                     Response          Change
================= ============================================= ================= =================
FETCH_ADD         always                                        GRANT, value      value += addend
READ_ACQUIRE      writer = 0 and (waiters = 0 or waking = 1)    GRANT, value      value += 1
READ_ACQUIRE      otherwise, pool has room                      none yet          appended to list
WRITE_ACQUIRE     value = 0, writer = 0 and waiters = 0         GRANT, 0          writer = 1, owner
WRITE_ACQUIRE     otherwise, pool has room                      none yet          appended to list
either ACQUIRE    must wait, pool has no room                   RETRY, 0          none
READ_RELEASE      value = 0 or writer = 1                       ERROR, 0          none
READ_RELEASE      otherwise                                     RELEASED, value   value -= 1, see 3.2
WRITE_RELEASE     writer = 0 or owner differs from requester    ERROR, 0          none
WRITE_RELEASE     otherwise                                     RELEASED, value   writer = 0, see 3.2
================= ============================================= ================= =================

Readers are counted and not named, so a READ_RELEASE by a requester that
holds no read lock is not detected while the count is above zero. It takes a
reader's place, and the reader that still holds the lock gets ERROR when it
releases last. The owner field is kept until the next writer is granted.

3.2 Wake walk and hand-over
---------------------------

The wake walk hands a lock to the waiters at the head of the list, one
waiter per step. It starts when:

- a WRITE_RELEASE is accepted while ``waiters`` = 1, or
- a READ_RELEASE brings ``value`` to 0 while ``waiters`` = 1 and ``waking`` = 0.

Each step looks at the waiter at ``head``:

- A reader is granted (GRANT, ``value``; ``value`` += 1), leaves the list and
  sets ``waking``.
- A writer is granted (GRANT, 0; ``writer`` = 1, ``owner`` set) and leaves
  the list only when ``value`` = 0. The walk then ends.
- A writer with ``value`` above 0 stays at the head, and the walk ends.
- The walk also ends when the list becomes empty; ``waiters`` then clears.

``waking`` is set only by a reader that the walk grants, never by the release
that starts the walk, and it clears when the walk ends. A walk that starts
with a writer at the head therefore lets no new reader pass it. Between the
start and the first step the word holds ``value`` = 0, ``writer`` = 0 and
``waiters`` = 1, so every acquire queues and every release is answered ERROR.

While ``waking`` is set, READ_ACQUIREs are granted at once and WRITE_ACQUIREs
join the tail, and a READ_RELEASE that brings ``value`` to 0 hands the lock to
nobody: the step that ends the walk grants a writer at the head if ``value``
is then 0. A writer therefore waits at most until the readers granted ahead
of it have released, and readers that arrive after the walk has ended queue
behind it.

The walk takes one step on a word at a time, and each step waits until the
pool entry it reads has been written. Steps on different words overlap. The
walk grants are answered in list order, which is arrival order.

3.3 Waiter pool room
--------------------

A request that must wait takes one pool entry, and the first waiter of an
empty list takes two. Entries are taken at the request's step, in arrival
order within the requests combined into one step. When the partition cannot
supply an entry, that request and every later waiting request of the same
step get RETRY and leave no trace. A partition always has room while 32 or
more of its 256 entries are free. Below that, whether a waiting request gets
RETRY depends on timing inside the partition, and the outcome is free between
RETRY and queueing. With a single list in a partition, at least 224 waiters
are queued before the first RETRY.

4 Response values
=================

Every request receives exactly one response, with its own requester ID and
tag. A waiting acquire receives its GRANT when the wake walk reaches it.
ERROR and RETRY carry value 0. The route field is the route-table entry of the
requester at the time the response is allocated to its response port
(section 6.3).

5 Ordering
==========

5.1 One word
------------

Requests to one word take effect in the order in which they arrive at the
word's partition, and lane 0 is ordered before lane 1 in the same cycle.
Requests on one request port keep their port order. The two ports reach a
partition through separate queues and lanes, which backpressure holds
independently, so the order between a request of port 0 and a request of
port 1 to one word is free. A request sent after the response to another
request was received is always ordered after that request. When no queue on
either path holds a request, the ports' requests arrive in the cycle order in
which they were valid at the ports, port 0 first within a cycle.

Arrivals to one word of FETCH_ADD and READ_ACQUIRE may be combined into one
step of up to four requesters. The outcome equals the sequence of single
steps in arrival order: each requester's value is the word's value plus the
addends (1 for each granted reader) of the requesters before it in that
sequence. Combining is not visible except in the statistics and in the rate.

5.2 Different words
-------------------

Requests to different words may take effect in any order, and responses
leave in any order on either response port. The tag identifies each response.
Only the waiter pool couples different words of one partition (section 3.3).

5.3 Uncontended latency
-----------------------

A request that finds the node idle and is answered at once leaves its
response flit valid on a response port exactly 11 cycles after its request
flit was valid on a request port.

6 Links and credits
===================

6.1 Request links
-----------------

The router may send a flit on request link k only while it holds a credit for
that link, and each flit uses one. The node returns a credit by holding
``reqK_credit`` high for one cycle per credit. A credit returned in cycle n
can be used from cycle n + 1. Each link has an 8-entry queue, so the
router's credit count never exceeds 8.

After reset the router holds no credits. The node returns the first 8
credits on each link, one per cycle, once initialization has ended and
``ENABLE`` is set. From then on a credit is returned for each flit that
leaves the link's queue. A flit that is valid at a port while the router holds
no credit is a protocol error and is ignored.

6.2 Response links
------------------

The node sends a flit on response link k only while it holds a credit for
that link. The router returns a credit by holding ``rspK_credit`` high for
one cycle per credit. The node loads each link's credit count with
``RSP_CREDITS`` when ``ENABLE`` is set. A full response path never drops a
response. It stops acceptance further back, and finally stops returning
request credits.

6.3 Route table
---------------

The route table maps each requester ID to a 24-bit route and a valid bit.
A response for a requester whose entry is not valid is dropped, counted in
``RESPONSES_DROPPED`` and sets ``STATUS.ROUTE_MISS``. A response is
allocated to its response port two cycles before its flit is valid there. A
route written over AHB is used by every response allocated after the cycle
in which the write completes, and a response allocated earlier may carry the
old or the new route.

6.4 Reset
---------

``rst_n`` is the only reset and the node has one clock domain. Edge n is
the n-th rising edge of ``clk`` after ``rst_n`` rises. While ``rst_n`` is low
and until edge 3 (the reset synchronizer and the registered reset behind
it), the node is in reset. It ignores ``reqK_valid`` and ``rspK_credit`` and
drives ``reqK_credit``, ``rspK_valid``, ``ahb_hreadyout`` and ``ahb_hresp``
low. The node has left reset in the cycle that follows edge 3. Every
request, response and credit inside the node is discarded, every register
and statistics counter returns to its reset value, and the init engine then
clears every lock word, free map and route entry in 256 cycles. The router
must reset its ends of all four links with the same ``rst_n``: its request
credits return to 0 and its response buffer empties. Requests in flight when
``rst_n`` falls receive no response.

``ahb_hreadyout`` is held low from the fall of ``rst_n`` until the node has
left reset, and the first cycle in which it can be high is the one that
follows edge 4. This departs from AHB-Lite, which asks a slave to drive
HREADYOUT high in reset. A low ``ahb_hreadyout`` does not stop the bus from
handing the node an address phase, and the transfers of the AHB-Lite port
around a reset end as listed below.

============================================================ ==============================================
Transfer                                                     Outcome
============================================================ ==============================================
address phase while ``rst_n`` is low or before the node has  not carried out, data phase held with
left reset                                                   ``ahb_hreadyout`` low until the node has left
                                                             reset, then the two-cycle ERROR response
data phase open when ``rst_n`` falls                         discarded, then ends the same way
address phase from the cycle in which the node has left      carried out
reset on
============================================================ ==============================================

On a bus whose ``ahb_hready`` is the node's own ``ahb_hreadyout`` during
reset, a spurious two-cycle ERROR response can follow reset. No master has a
transfer open then, so it is ignored.

7 AHB-Lite registers
====================

7.1 Transfers
-------------

The AHB-Lite port runs on ``clk``. Only word transfers (``ahb_hsize`` = 2)
to word-aligned addresses are supported. Any other size, an unaligned
address or an unmapped address is answered with the two-cycle ERROR response
and changes nothing. IDLE and BUSY transfers get a zero-wait OKAY. A write
to a read-only register is ignored and answered OKAY. Wait states are added
while a route-table access waits for its slot (section 6.3), while a route
access waits for initialization to end, and while a partition's statistics
read is in flight.

7.2 Register map
----------------

The registers are listed below. Reset values are in hex.

==================== =================== ============== ====== =================================================
Address              Name                Type           Reset  Function
==================== =================== ============== ====== =================================================
0x0000               CONTROL             RW             0      bit 0 ENABLE, set only (section 7.3)
0x0004               STATUS              RO, bit 8 W1C  0      bit 0 INIT_DONE, bit 1 ENABLED, bit 8 ROUTE_MISS
0x0008               NODE_BASE           RW             0      bits 25:0, address bits 39:14 of the window
0x000C               RSP_CREDITS         RW             4      bits 3:0, router buffer depth of each response link
0x0100 to 0x0114     top counters        RO             0      section 7.4
0x0200 to 0x027C     partition counters  RO             0      partition p, counter k at 0x0200 + 0x20 p + 4 k
0x1000 to 0x17FC     ROUTE               RW             0      entry n at 0x1000 + 4 n: bit 24 valid, bits 23:0 route
==================== =================== ============== ====== =================================================

ENABLED reads 1 once ``ENABLE`` is set and initialization has ended.
ROUTE_MISS is sticky. A STATUS write with bit 8 set clears it, and the
other bits of the write are ignored. A drop in the cycle in which the write
completes keeps ROUTE_MISS set.

Reads return 0 in unused bits. A route write goes to both copies of the
table. A route read returns copy 0.

7.3 ENABLE and credit depth
---------------------------

``ENABLE`` is set by writing 1 to CONTROL bit 0, and stays set until
``rst_n``. Writing 0 has no effect. The node returns request credits and
loads the response credit counters once per reset: at the first cycle in
which ``ENABLE`` is set and initialization has ended. ``RSP_CREDITS`` can be
written only while ``ENABLE`` is clear. A later write, and a write whose
bits 3:0 are 0, is ignored. ``NODE_BASE`` and the route table stay writable,
and software must load them before setting ``ENABLE``. A request flit valid
at a port in or after the cycle in which a ``NODE_BASE`` write completes is
checked against the new value, and an earlier one against the old.

7.4 Statistics counters
-----------------------

Every counter is 32 bits wide, wraps at 2^32, and is cleared only by reset.
The top's counters are listed below.

======= ======================= ================================================
Address Counter                 Counts
======= ======================= ================================================
0x0100  REQUESTS_ACCEPTED_0     flits accepted on request link 0
0x0104  REQUESTS_ACCEPTED_1     flits accepted on request link 1
0x0108  RESPONSES_SENT_0        flits sent on response link 0
0x010C  RESPONSES_SENT_1        flits sent on response link 1
0x0110  REQUEST_ERRORS          requests answered ERROR by the ingress
0x0114  RESPONSES_DROPPED       responses dropped for lack of a valid route
======= ======================= ================================================

Each partition's counters are listed below, by counter number k.

=== ======================= ======================================================
k   Counter                 Counts
=== ======================= ======================================================
0   STEPS                   steps applied to lock words, wake steps included
1   COMBINED                requests that joined a step of an earlier request
2   GRANTS                  GRANT responses
3   WAITERS                 requests appended to a waiter list
4   RETRIES                 RETRY responses
5   ERRORS                  ERROR responses from release rules
6   WAKES                   waiters granted by the wake walk
7   RELEASES                RELEASED responses
=== ======================= ======================================================

8 Rates
=======

Once enabled, the node accepts two requests per cycle, one on each link,
when the requests go to different banks, and also when every request is a
READ_ACQUIRE or FETCH_ADD to one word. The one-word rate has two exceptions.
READ_ACQUIREs that must wait are accepted at most at one per cycle in a
partition, because its waiter pool has one port. While a wake walk runs, its
grants share the two response links with the grants of new requests, so the
accepted rate falls below two per cycle until the walk has answered every
waiter it wakes. Two ports sending READ_ACQUIRE and READ_RELEASE to one word
are served at one step per cycle, because releases are never combined. The
rates are measured by the testbench's workload run.
