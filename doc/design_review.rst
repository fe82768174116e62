.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

===========================
Serchio-HN design review
===========================

The plan was reviewed by reading before design work. The second set of cases
came from a later reading of the plan, and the last group holds the
project's own findings. Each finding is listed below with its failing case,
severity, fix and covering test or run. Its status is "passed" once that
run has been made and has passed, "partial" where only part of it has run,
"planned" where none has, and "open" where the fault still stands.

1 Findings
==========

The findings are listed below in three groups.

+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| ID     | Failing case                                       | Severity | Fix, or reason for none                            | Covered by                   | Status  |
+========+====================================================+==========+====================================================+==============================+=========+
| **Plan review**                                                                                                                                                      |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| O1     | Hot word under READ_ACQUIRE at 2 per cycle while   | serious  | Waking flag in the lock word. A reader is granted  | writer_in_readers, ``make    | passed  |
|        | one WRITE_ACQUIRE waits. If readers queue behind   |          | while no waiter is queued or the wake walk runs.   | model`` (lock protocol)      |         |
|        | any waiter, every later reader passes through the  |          | The walk stops at a writer, and later readers      |                              |         |
|        | single-port pool at 0.5 per cycle at most and the  |          | queue behind it.                                   |                              |         |
|        | list never drains. If readers never queue, the     |          |                                                    |                              |         |
|        | writer starves.                                    |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| O2,    | R1 holds word W for reading and writer X waits.    | serious  | WRITE_RELEASE is checked against the owner.        | release_rules                | passed  |
| L4, G1 | R2, which holds nothing, sends READ_RELEASE. The   |          | READ_RELEASE is answered ERROR only at count zero  |                              |         |
|        | count cannot tell R2 from R1, so W passes to X     |          | or with the writer flag set. A non-holder read     |                              |         |
|        | while R1 still reads.                              |          | release is stated as undetected in the interface   |                              |         |
|        |                                                    |          | specification, section 3.1.                        |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| O3     | The credit loop across the partition edge is 4     | serious  | A 4-entry receive buffer and 4 credits on every    | workload, ``make             | passed  |
|        | cycles. One receive register per lane carries 0.25 |          | request lane and every grant lane, apart from the  | bench-depths`` (WINDOW_DEPTH |         |
|        | requests per cycle, and window entries used as     |          | window.                                            | 8 and 24)                    |         |
|        | credits need 10 free entries, which WINDOW_DEPTH 8 |          |                                                    |                              |         |
|        | does not have.                                     |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| O4     | Two WRITE_ACQUIREs to one word on lane 0 and lane  | minor    | Only FETCH_ADD and READ_ACQUIRE merge, into the    | same_word_pairs, random      | passed  |
|        | 1 in one cycle. An entry has no room for two       |          | youngest unissued entry of the word. Other         | (seeds 1 and 2)              |         |
|        | writers.                                           |          | same-word pairs issue in consecutive cycles, lane  |                              |         |
|        |                                                    |          | 0 first.                                           |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| L1     | FETCH_ADDs to words 0 and 204 (partition 0, bank   | serious  | Splitter record queue. A bank issues only when the | grant_burst, random (seeds 1 | passed  |
|        | 0) in one cycle and to words 4 and 8 in the next   |          | queue has room for every grant in flight plus its  | and 2)                       |         |
|        | finish three records in one cycle against two      |          | own. Backpressure stops at issue select, and read  |                              |         |
|        | grant lanes. Up to 16 grants can finish together,  |          | and update never stall.                            |                              |         |
|        | and withheld response credits have the same        |          |                                                    |                              |         |
|        | effect. Grants were dropped.                       |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| L2     | A writer holds a word while READ_ACQUIREs arrive   | serious  | 256-bit free map in flops and a pool write queue.  | pool_flood, pool_pressure,   | passed  |
|        | at 2 per cycle. The single-port pool takes one     |          | An entry issues only when the queue has room for   | ``make model`` (partition    |         |
|        | waiter per cycle, but one update queues up to 4    |          | all its waiters. The walk waits for its word's     | pipeline)                    |         |
|        | readers and moves the tail. The tail named entries |          | queued writes.                                     |                              |         |
|        | not yet written, and a release one cycle later     |          |                                                    |                              |         |
|        | walked stale entries.                              |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| L3     | At the release of rst_n the node's and the         | serious  | Response credit counts load from RSP_CREDITS when  | reset                        | passed  |
|        | router's synchronizers resolve a cycle apart, so a |          | ENABLE is set. Internal credit counters reset to   |                              |         |
|        | response credit returned in the first cycle meets  |          | full. The router resets its ends of the links with |                              |         |
|        | a counter still in reset. One lost credit on a     |          | rst_n.                                             |                              |         |
|        | router buffer 1 or 2 deep stops the port.          |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| L5, G3 | Credits return 256 cycles after reset, but the 512 | serious  | ENABLE (reset 0) gates request credits. Route      | ahb, reset                   | passed  |
|        | routes take at least 512 AHB writes, so early      |          | entries carry a valid bit, and a response without  |                              |         |
|        | responses leave on route 0. A route write during   |          | a valid route is dropped, counted and flagged. AHB |                              |         |
|        | initialization is cleared by the init engine.      |          | table accesses wait until initialization ends.     |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| B1     | The fake SRAM views charge clock power on every    | serious  | Each SRAM wrapper gates its macro clock with the   | ``signoff`` ir check at both | passed  |
|        | edge (fakeregfile_128x64: 2 pins x 2.69 pJ x 0.85  |          | access enable. IR limit shared 2.5% top and 0.5%   | levels on the routed         |         |
|        | GHz + 0.13 mW = 4.7 mW), and sign-off adds the     |          | partition. Bumps on a 40 um grid per rail, each    | databases (R34: top 0.913%,  |         |
|        | specified macro power on top. The SRAMs use up a   |          | given as points along the M9 straps under its pad. | partition 0.165%). The early |         |
|        | 2.0% top IR share before any logic.                |          |                                                    | grid-only run first planned  |         |
|        |                                                    |          |                                                    | was not made.                |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| B2     | An outline sized from the first synthesis misses   | serious  | Outline set from the scan-swapped netlist plus the | floorplan check script       | passed  |
|        | 52%. About 4,000 flops per partition grow by 0.073 |          | hold allowance by the floorplan script: 129.17 x   | (utilization), in CI         |         |
|        | um2 each in the scan swap (292 um2), and hold      |          | 149.04 um at WINDOW_DEPTH 8, 51.1% placed (R03),   |                              |         |
|        | buffers on 362 SRAM inputs add about 106 um2,      |          | die 310.5 um (R04).                                |                              |         |
|        | giving 56.6% on 84 x 104 um.                       |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| B3     | Every fake macro has its signal pins on M4 along   | minor    | Lock banks in two facing pairs around channels of  | floorplan check (facing      | passed  |
|        | one side edge. In a plain row each pin edge faced  |          | at least 12 um, pool pins to the east, soft        | pairs, 12 um channels, soft  |         |
|        | its neighbour, and 210 regfile pins with their     |          | blockages at the channel mouths. Memory pins on    | blockages, pin tracks), in   |         |
|        | hold buffers need a channel of about 12 um.        |          | the routing tracks (R10).                          | CI; partition detailed route |         |
|        |                                                    |          |                                                    | (R08 stopped at the fourth   |         |
|        |                                                    |          |                                                    | bank's pins; R28, R32 and    |         |
|        |                                                    |          |                                                    | R34 routed, and sign-off's   |         |
|        |                                                    |          |                                                    | DRC passed in R34)           |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| G2     | One port sends READ_ACQUIRE and the other          | minor    | None. The rate requirement covers reader acquires  | workload (mix figure)        | passed  |
|        | READ_RELEASE to one word every cycle. Releases are |          | and fetch-and-adds, and merging releases out of    |                              |         |
|        | not merged, so the rate falls below 2.             |          | arrival order would break the order of each        |                              |         |
|        |                                                    |          | requester. The mix rate of 1 per cycle is stated   |                              |         |
|        |                                                    |          | in the specification, section 4.2.                 |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| G4     | The route tables planned for the south half of the | minor    | Route-table copies at the north and south ends of  | ``make check-targets``       | passed  |
|        | vertical arm overlapped the south partitions' port |          | the arm. The middle 112 um is kept for the         | (port_window: no top memory  |         |
|        | window within 50 um of the centre.                 |          | crossbars and the partitions' ports.               | in the band of the port      |         |
|        |                                                    |          |                                                    | windows), seen to fail in    |         |
|        |                                                    |          |                                                    | ``make targets-fails``; top  |         |
|        |                                                    |          |                                                    | routed (R28, R32, R34, R37); |         |
|        |                                                    |          |                                                    | both passed on R37           |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| **Second reading of the plan**                                                                                                                                       |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| S1     | A WRITE_ACQUIRE is appended while the walk reads   | serious  | Pre-allocated tail. The tail names an allocated    | walk_hazards, pool_pressure, | passed  |
|        | the old tail entry. The append rewrote that        |          | entry not yet written, and an append writes its    | ``make model``               |         |
|        | entry's next pointer, so the walk saw the end of   |          | waiter there with the pointer to a new tail, so    | (counterexample of the plan  |         |
|        | the list, cleared the waiters flag and left the    |          | each entry is written once with its final pointer. | variant)                     |         |
|        | new writer queued with no walk to reach it.        |          | A walk step waits until the entry it reads has     |                              |         |
|        |                                                    |          | been written.                                      |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| S2     | The last READ_RELEASE brings the count to 0 while  | serious  | While waking is set, a release hands the lock to   | walk_hazards, ``make model`` | passed  |
|        | the walk is granting readers ahead of writer X.    |          | nobody. The step that ends the walk grants a       | (counterexample of the plan  |         |
|        | The plan gave the hand-over to the release and the |          | writer at the head if the count is then 0.         | variant)                     |         |
|        | stop to the walk, so X could be granted by both or |          |                                                    |                              |         |
|        | left waiting by both.                              |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| S3     | Readers flood a held word and fill the pool write  | serious  | Every request of an entry that may wait, writers   | pool_flood, pool_pressure,   | passed  |
|        | queue. A WRITE_ACQUIRE that must wait issues       |          | included, counts toward the pool write queue room  | ``make model``               |         |
|        | anyway, because room was reserved for readers      |          | checked at issue. Pool room is certain while 32 or | (counterexample of the plan  |         |
|        | only, and its pool write has no slot since the     |          | more entries are free.                             | variant)                     |         |
|        | update stage never stalls.                         |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| S4     | Software sets ENABLE a second time. The node       | serious  | ENABLE is set only and acted on once per reset.    | ahb, reset                   | passed  |
|        | returns 8 more request credits, so the router      |          | RSP_CREDITS is writable only while ENABLE is       |                              |         |
|        | holds 16 for an 8-entry queue, and the response    |          | clear.                                             |                              |         |
|        | credit counts reload with responses in flight.     |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| **Project findings**                                                                                                                                                 |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| P1     | A walk that chains pointer reads ahead of its own  | minor    | Each step waits for its own update, one step per   | walk_hazards,                | open    |
|        | update can read a tail entry that an append in     |          | word at a time. Queued readers are woken at about  | writer_in_readers            |         |
|        | flight has not yet written.                        |          | one per five cycles on one word, not one per cycle |                              |         |
|        |                                                    |          | as the plan stated. New readers are granted at     |                              |         |
|        |                                                    |          | once while waking, but the rate is below 2 until   |                              |         |
|        |                                                    |          | the walk ends (interface specification, section    |                              |         |
|        |                                                    |          | 8).                                                |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| P2     | A release that starts the wake walk sets waking.   | serious  | waking is set only by a reader that the walk       | make model (lock_protocol,   | passed  |
|        | With a writer at the head, readers that arrive     |          | grants (interface specification, section 3.2).     | and its release_wake         |         |
|        | before the walk's first step are granted, the step |          |                                                    | variant), writer_in_readers  |         |
|        | finds the count above 0 and ends, and the cycle    |          |                                                    |                              |         |
|        | repeats, so the writer starves (Murphi lock        |          |                                                    |                              |         |
|        | protocol model).                                   |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| P3     | Requests of port 0 and port 1 to one word reach    | serious  | None in the hardware. The order between the two    | grant_burst, reset, random   | passed  |
|        | the partition through separately held queues, so   |          | ports is stated as free, with port order and       | (seeds 1 and 2),             |         |
|        | under backpressure a later port-1 request took     |          | causal order kept (interface specification,        | same_word_pairs              |         |
|        | effect before an earlier port-0 one (grant_burst,  |          | section 5.1).                                      |                              |         |
|        | word 1492).                                        |          |                                                    |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+
| P4     | At WINDOW_DEPTH 16 the partition synthesized to    | serious  | WINDOW_DEPTH 8, registered issue gates and clock-  | runs R01 to R04              | open    |
|        | 83,511 cells and 9,627 flops, 3.6 times the        |          | gated storage: 56,420 placed cells (R03), still    |                              |         |
|        | planned 23,000 cells (R01).                        |          | 2.5 times the plan. The die grows to 310.5 um.     |                              |         |
+--------+----------------------------------------------------+----------+----------------------------------------------------+------------------------------+---------+

2 Points left to the specification
==================================

The reviewers also left the points below to the specification. Each is
listed with the place where it is settled.

=========================================================== =====================================================
Point                                                       Settled in
=========================================================== =====================================================
AHB behaviour while ``rst_n`` is low                        interface specification, section 6.4
                                                            (``ahb_hreadyout`` held low, and a transfer handed
                                                            over in reset ends with ERROR)
an arrival merging into the entry that issues in its cycle  interface specification, section 5.1, for the
                                                            outcome. The cycle rule is open.
counter and reader-count wrap                               interface specification, sections 3.1 (modulo 2^32)
                                                            and 7.4 (statistics counters)
reset assertion latency through the synchronous reset tree  interface specification, section 6.4, and the
                                                            specification, section 6.2
egress two-output allocator                                 interface specification, section 5.2 (order and port
                                                            free). Fairness is open.
same-word age order at issue                                interface specification, section 5.1
M5 strap drop between the top's via stacks                  open (specification, section 14)
``scan_en`` in the shift mode                               timed as an input, specification, section 6.3
=========================================================== =====================================================
