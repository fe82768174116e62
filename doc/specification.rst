.. ============================================================================
.. specification.rst
.. Serchio-HN block specification and physical plan
.. ============================================================================

==========================
Serchio-HN specification
==========================

1 Design
========

Serchio-HN is the combining lock and fetch-and-add home node of one
memory-side mesh stop of the accelerator fabric. The chip carries 16 of them.
The node takes up to two requests per cycle from the router on two credit
links, steers each by a hash of its lock address to one of four lock-bank
partitions, applies it to one of 2,048 64-bit lock words and answers it with
one response on one of two response links. Reader acquires and fetch-and-adds
to one word that meet in a partition's combining window are merged into one
update that carries their sum, and a record kept beside the update later
splits the returned value into one grant per requester. This is the
combining of fetch-and-add described for the combining switch in "Designing
VLSI Network Nodes to Reduce Memory Traffic in a Shared Memory Parallel
Computer", section 2.3, with the wait buffer of
its section 3.3, applied at the memory instead of in the network. Writers
queue on a waiter list kept per word, and a writer's release wakes the
readers queued behind it.

The node runs on one fabric clock, ``clk``, at 850 MHz (1.176 ns), and the
AHB-Lite configuration port runs on the same clock. It is built in ASAP7 on
two levels: the top ``serchio_hn`` and the hardened partition
``lock_partition``, which is placed four times as ``u_partition0``
(north-west) to ``u_partition3`` (south-east).

Ports, formats, lock rules, ordering and registers are given in the interface
specification and are not repeated here. The microarchitecture of the
partition is described in the partition description, and that of the top
level in the top-level description. Floorplan scripts and the flow are
described in the implementation notes.

2 Units
=======

The units are listed below with the level that holds them. SRAMs, clock
gates and synchronizers are instantiated behind wrapper modules.

===================== ========= ==================================================================
Unit                  Level     Function
===================== ========= ==================================================================
ingress (x2)          top       capture, opcode and window check, hash, 8-entry flit queue,
                                request credits
request crossbar      top       request port k to lane k of the hashed partition
lane buffers          partition 4-entry receive buffer per request lane, apart from the window
combining window      partition WINDOW_DEPTH entries, compares both arrivals with every pending
                                entry, merges FETCH_ADD and READ_ACQUIRE, up to 4 requesters
                                per entry
bank pipelines (x4)   partition one read-modify-write per cycle per bank, forwarding from the
                                previous cycle's update
waiter list engine    partition 256-bit free map in flops, pool write queue, wake walk
splitter              partition record queue, one grant per requester, two grant lanes
init engine           both      clears lock words, free maps and route valid bits after reset
egress crossbar       top       4-entry receive buffer per grant lane, eight grant lanes and the
                                ingress error lane to two response ports, round robin
route table (x2)      top       requester ID to 24-bit route, one copy per response port
response ports (x2)   top       flit assembly and response credits
AHB-Lite slave        top       configuration, route table load and read-back, statistics read
statistics            both      32-bit event counters
reset synchronizer    top       two-stage synchronizer on ``rst_n``, then a registered
                                synchronous reset to every unit and partition
===================== ========= ==================================================================

3 Pipeline and latency
======================

The uncontended path of a request is listed below. Cycle 0 is the cycle in
which the flit is valid at the request port, and each row names the register
that is loaded at the end of the cycle before it.

====== ======================================== ==================================
Cycle  Register                                 Placed
====== ======================================== ==================================
1      ingress capture                          top, west end of the centre
2      decode, window check, hash, queue head   top
3      crossbar lane register                   top, at the partition's edge
4      partition input register                 partition
5      window entry, merged or allocated        partition
6      bank SRAM read, address from issue       partition
7      SRAM write of the update, old value and  partition
       record registered
8      grant lanes, splitter adds               partition output register
9      egress input register                    top, centre
10     route SRAM read, address from egress     top
       arbitration
11     response register, flit valid at port    top
====== ======================================== ==================================

The response of an uncontended request is valid at its response port 11
cycles after the request, which leaves one cycle of the requirement's 12
spare. The bench reports it as ``acquire_latency_cycles``.

The update stage closes in one cycle, which lets an update to a word follow
an update to the same word in the next cycle. That cycle holds the forwarding
select between the SRAM data and the previous cycle's registered update, the
add of the combined sum and the write-data select. The splitter adds each
requester's offset to the registered old value one cycle later, which keeps
it off the SRAM read path. A window entry keeps its FETCH_ADD sum and its
reader count apart, and the update can then leave out readers that must wait.

Backpressure stops only at issue select. A bank issues an entry only when the
splitter's record queue has room for every grant in flight plus its own, and
when the pool write queue has room for every request of the entry that may
wait. The read and update stages never stall.

4 Throughput
============

4.1 Credit loops
----------------

A credit across the partition edge passes four registers before it can be
used again: the top's lane register, the partition input register, the
partition's ``lane_credit`` register and the top's credit register. One flit
per cycle on a lane therefore needs 4 credits, and each request lane has a
4-entry receive buffer at its far end, apart from the combining window. The
grant lanes are built the same way, with 4 credits each and 4-entry receive
buffers at the egress. With one receive register per lane the rate would be
0.25 per cycle, and using window entries as credits would need 10 free
entries, more than the smallest accepted window has.

Each request link has an 8-entry ingress queue and 8 credits.

4.2 Rates
---------

Request port k always uses lane k of the partition that the hash selects, so
the request crossbar never blocks. Each of the 16 banks does one update per
cycle. Two arrivals to one word in one cycle become one update of two
requesters, which the splitter returns on its two grant lanes, and the egress
crossbar has two outputs, one per response port.

A READ_RELEASE is never merged. A word that takes READ_ACQUIRE on one port
and READ_RELEASE on the other gets one new window entry per request, because
an arrival merges only into the youngest pending entry of its word, and that
entry is then always the release. Such a word is served at one step per
cycle, which is one request per cycle.

The wake walk takes one step on a word at a time, and each step waits for its
own update (section 12). Queued readers are woken at about one per five
cycles on one word, and a list of 110 readers was granted in 563 cycles by
the bench's writer_in_readers run. READ_ACQUIREs that arrive while the walk
runs are granted at once, but the walk's grants share the response links with
theirs, so the accepted rate was 1.66 per cycle during that walk and 2.0
after it.

The rates are listed below. The bench takes each rate as the requests
accepted over a steady window of 2,000 cycles, divided by 2,000.

====================================================== =========== ==========================
Traffic                                                Per cycle   Measured by
====================================================== =========== ==========================
two ports, different banks                             2.0         bank_spread_rate, workload
two ports, READ_ACQUIRE and FETCH_ADD to one word      2.0         hot_word_rate, workload
READ_ACQUIRE and READ_RELEASE to one word              1.0         workload
queued readers woken on one word                       0.2 to 0.25 walk_hazards
====================================================== =========== ==========================

5 Memories
==========

The memories are listed below. All are the ASAP7 platform's fake macros,
whose views are characterized at the typical corner only. Timing and power
figures that rest on them are estimates.

========================= ==================== ================= ===== ============= ==========
Role                      Macro                Per level         Total Size (um)     Power (mW)
========================= ==================== ================= ===== ============= ==========
lock words, one bank      fakeregfile_128x64   4 per partition   16    8.36 x 33.60  3.0
waiter pool               fakeram7_256x32      1 per partition   4     8.36 x 42.00  2.0
route table, half a copy  fakeram_256x64       4 at the top      4     16.72 x 42.00 3.5
========================= ==================== ================= ===== ============= ==========

Each route-table copy serves one response port and is split over two macros,
requesters 0 to 255 and 256 to 511. A route write from AHB goes to both copies
and takes a lookup slot. The project writes the behavioural model of each
macro, because the shipped regfile model has other ports. The lock banks
always write whole words, and their write mask is tied high.

Each wrapper gates its macro's clock with the access enable. The fake views
charge 2.69 pJ per clock pin on every cycle, which comes to 4.70 mW for an
ungated two-port regfile at 850 MHz with its 0.13 mW of leakage and to
2.42 mW for an ungated single-port macro. Ungated, the views would charge
about 95 mW over the node (16 x 4.70 + 8 x 2.42), and sign-off adds the
70 mW of section 9.3 on top. That used up a top IR-drop share of 2.0% before
any logic was counted, and the share is now 2.5% (section 9.1). With the
gates, the views charge only access cycles, and that remainder stays as
margin.

6 Clocks, resets and modes
==========================

6.1 Clock
---------

There is one clock, ``clk``, and one clock domain. The node has no
asynchronous clock crossing. Because there is one domain and one reset, no
part of the node can be reset alone.

6.2 Reset
---------

``rst_n`` asserts asynchronously at the pin and is released through a
two-stage synchronizer at the top. A registered synchronous reset then goes
from the top to each unit and to each partition's ``rst_n``, which is
synchronous. The interface specification, section 6.4, requires the ports to
be quiet from the assertion of ``rst_n``, before the registered reset has
reached all units. The port valids, credits and ``ahb_hreadyout`` are
therefore gated by the synchronizer output itself. The node leaves reset at most 4
cycles after ``rst_n`` rises.

The init engine then clears the lock words, the free maps and the route valid
bits. It takes 256 cycles because the route macros have 256 rows, one
cleared per cycle, while the lock banks need only 128. AHB accesses to the
route table wait until it ends.

What ``rst_n`` does to each link is summarized below. Both ends of each link
must be reset by the same ``rst_n``.

================ =============================== ==========================================
Link             Node end, in reset              After initialization and ENABLE
================ =============================== ==========================================
request 0, 1     valid ignored, credit held low, returns 8 credits, one per cycle
                 queue emptied
response 0, 1    valid held low, credit ignored, loads the credit count from RSP_CREDITS
                 count cleared
AHB-Lite         HREADYOUT held low, a transfer  table accesses wait until initialization
                 handed over is not carried out  ends
                 and ends with ERROR
================ =============================== ==========================================

``ENABLE`` is set only, stays set until ``rst_n`` and is acted on once per
reset (interface specification, section 7.3). Credit counters inside the node
reset to full.

6.3 Modes
---------

The modes are listed below. In the shift mode ``scan_en`` is timed as an
input, so both of its edges and its fanout are checked, and capture is timed
at the shift period as well. Capture at speed is not timed.

====== =========== =================== ======== ==============================
Mode   test_mode   scan_en             Period   Use
====== =========== =================== ======== ==============================
func   0, by case  0, by case          1.176 ns functional operation
shift  1, by case  timed as an input   10 ns    scan shift and capture
====== =========== =================== ======== ==============================

In test mode the SRAM enables are held off, and the reset synchronizer is
bypassed, so that ``rst_n`` drives the reset tree directly and the tester
controls it. Scan uses ASAP7's SDFH flops,
swapped and stitched by the project's own scripts into 4 chains per partition
and 4 at the top. Clock gates are ICG cells behind a wrapper, with their test
enable on ``scan_en``. The chain map is given in the integration notes.

7 Floorplan
===========

7.1 Partition outline
---------------------

The partition outline is set from the scan-swapped netlist plus allowances
for repair and for hold buffers, to give 52% utilization once the clock
tree is built and timing repaired. The floorplan script makes this sum on
the netlist itself, so the outline follows the synthesized design. The
scan swap replaces DFFHQNx1 (0.292 um2) by SDFHx1 (0.365 um2). The hold
allowance is 5 BUFx2 buffers (0.073 um2) on each SRAM input that a data
path drives (346 inputs). The repair allowance is 6% of the scan netlist's
cell area: without it the partition filled 54.7% of its core at global
routing (run R14), its cell area having grown by 7.7% from the floorplan,
of which the hold allowance covers 1.5 points. The content at
``WINDOW_DEPTH`` 8 (run R38, on the RTL of commit 8b3cce5) is listed below.

==================================================== ============
Content                                              Area (um2)
==================================================== ============
lock-bank macros, 4 x 8.36 x 33.60                   1,123.6
waiter-pool macro, 8.36 x 42.00                      351.1
standard cells after the scan swap, 58,620 cells     8,249.0
repair allowance, 6% of the cells                    494.9
taps                                                 82.1
hold allowance, 346 inputs x 5 x 0.073               126.1
total                                                10,426.8
==================================================== ============

At 52% the outline needs 10,426.8 / 0.52 = 20,052 um2. The die is square,
so twice the partition width plus the vertical arm (A) equals twice the
height plus the horizontal channel (C). The height therefore exceeds the
width by (A - C) / 2 = (52 - 12) / 2 = 20 um, and W x (W + 20) = 20,052
gives W = 132.0 um and H = 152.0 um.

The outline is then rounded to the grids: the height to a multiple of
2.16 um (rows of 0.27 um and M4 pitches of 0.048 um) and the width, for the
core area, to a multiple of 0.432 um (placement sites of 0.054 um and the
M3 and M5 pitches). The outline is 133.056 x 151.200 um (run R38). The
partition fills 48.8% of it at global placement and 52.3% at global
routing (R38). On the RTL before commit 8b3cce5 the outline was
131.760 x 153.360 um (R25 to R37). Without the repair allowance it was
129.168 x 149.040 um (R03 to R24), and the partition filled 51.0% of it at
global placement and 54.7% at global routing (R14).

The plan estimated 23,000 cells (3,072 um2) and an outline of about
88 x 108 um. The partition is 2.5 times that estimate at the smallest
accepted window depth (runs R01 to R03), and the outline grows with it.

The kit's M4 and M5 tracks start a quarter pitch (0.012 um) from the origin.
A copy that is mirrored across an axis keeps its pins on the top's tracks
only if its origin along that axis is offset by half a pitch (0.024 um) from
that of an unmirrored copy.

7.2 Die and cross
-----------------

The die follows from the outline: 2 x 151.200 um plus a horizontal channel
of 11.88 um and the core margins of 0.27 um gives a side of 314.82 um, and
the vertical arm takes the 48.708 um that 2 x 133.056 um leave. With the
outline of R25 to R37 the side was 319.14 um and the arm 55.62 um, and
with that of R03 to R24 310.5 um and 52.164 um. The partitions stand in
a 2x2 arrangement around this cross. The horizontal arm is a plain channel
that carries the clock trunk. The vertical arm holds all of the top's logic
along its length. A route-table pair across it, two 16.72 um macros facing
each other, leaves a pin channel of about 18 um between them.

The partitions' port windows reach 50 um from their inner corners and cover
the middle of the arm, where the ingress, both crossbars and the egress
stand, beside the ports. The route-table copy of response port 0 stands at
the north end of the arm and that of port 1 at the south end, each a facing
pair 42 um tall. The AHB slave and the statistics stand at the north end,
next to the AHB pins.

The top's content is 2,809 um2 of route macros and 3,389 um2 of cells after
placement (run R04), in an arm of about 17,750 um2 (16,200 um2 with the
outline of R03 to R24).

7.3 Partition placement and macros
----------------------------------

The partition's R0 view is the north-west copy. The four copies are placed
as listed below, which turns the same pins of each copy to the vertical arm.

============= ============== ===========
Instance      Position       Orientation
============= ============== ===========
u_partition0  north-west     R0
u_partition1  north-east     MY
u_partition2  south-west     MX
u_partition3  south-east     R180
============= ============== ===========

In the R0 view the five SRAMs stand in one row along the north edge, which
puts the macro rows of all four copies along the die's north and south edges. The
fake macros have all their signal pins on M4 along one side edge, and each
macro stands upright (R0 or MY). The four lock banks form two facing pairs
(MY and R0) around pin channels at least 12 um wide, and the pool turns its
pins east. The row takes 2 x (2 x 8.36 + 12) + 8.36 = 65.8 um of the
133.056 um width. Soft blockages at the channel mouths keep room for hold
buffers.

7.4 Pins and layers
-------------------

The partition's ports stand on its east edge within 50 um of the inner
corner, with its clock pin on the same edge. Its 294 signal pins have 1,041
M4 tracks in that window, an average of 3.5 tracks per pin.

The top's request and response pins (362 with ``clk`` and ``rst_n``) are on
the west edge on M6, over the western partitions, in the router's pin order.
The AHB-Lite pins (90) are on the north edge, and the test pins (42) on the
south edge. The order is given in the integration notes.

Partitions route on M1 to M5 and the top up to M7. M8 and M9 carry power. The
top reaches the partitions' M5 supply pins through M6 and M7 via stacks. No
top-level cell stands over a partition.

8 Clock distribution
====================

The top's clock is a scripted, symmetric H-tree on M6 and M7. The trunk runs
on M6 along the horizontal channel from the clock pin to the centre, then on
M7 north and south along the vertical arm, and on M6 to the four partition
clock pins, which are the taps. Its buffers stand only in the channel and the
arm. The tree inside each partition starts at its tap. The top's registers and
SRAMs hang on a tree rooted at the centre and matched to the partitions'
insertion delay from the tap.

The insertion-delay limit of 595 ps, which matches the node to the
neighbouring mesh stops, is shared out at the slow corner as listed below.

================================= ===========
Item                              Budget (ps)
================================= ===========
clock pin to partition tap        230
partition tap to any sink         300
margin                            65
insertion delay, pin to any sink  595
tap arrivals, spread              20
skew over all sinks               100
================================= ===========

Hold must close on all paths between the top and a partition and between
branches of the tree, with OCV applied to the part of the clock path that the
two ends do not share.

9 Power
=======

9.1 IR-drop budget
------------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares are listed below, with their values at the
nominal 0.70 V supply.

=========== ====================================== ======== ==========
Level       Path                                   Share    At 0.70 V
=========== ====================================== ======== ==========
top         bumps to partition pins and top cells  2.5%     17.5 mV
partition   M5 pins to its cells                   0.5%     3.5 mV
total                                              3.0%     21.0 mV
=========== ====================================== ======== ==========

The drop along the partitions' M5 straps between the top's via stacks is
seen by neither level's check (section 14).

9.2 Supply
----------

The node is fed from the chip's M9 bumps. Each rail has its bumps on a 40 um
grid, and the two rails are offset by half a pitch (20 um) in both
directions. The 314.82 um die holds about 62 bumps per rail. Each bump is
given to sign-off as source points along the M9 straps under its pad.

9.3 SRAM power
--------------

Sign-off adds the SRAM power below to each macro instance. It is listed per
macro and summed for the node.

==================== ===== ========= ==========
Macro                Count Each (mW) Total (mW)
==================== ===== ========= ==========
fakeregfile_128x64   16    3.0       48
fakeram7_256x32      4     2.0       8
fakeram_256x64       4     3.5       14
node                 24              70
==================== ===== ========= ==========

A partition carries 4 x 3.0 + 2.0 = 14 mW of it and the top 14 mW.

10 Timing budgets
=================

Timing is closed at SS (0.63 V, 100 C) for setup and hold, and at FF
(0.77 V, 0 C) for hold, with 5% OCV. The fake SRAMs have a typical view only
and are derated by 10% instead. The setup uncertainty is 35 ps and the hold
uncertainty 10 ps.

The port budgets are listed below as the time outside the block and the time
left inside it after the setup uncertainty. The partition's budget is 50% of
the period outside for every input and output, and it must hold in all four
placements with one set of partition constraints. Because the copies are
mirror images around the cross, the top's wiring to each copy's port window
has the same length.

============================= ============= ============= =============
Ports                         Period (ps)   Outside (ps)  Inside (ps)
============================= ============= ============= =============
request and response, func    1,176         470           671
AHB-Lite, func                1,176         647           494
partition, every port, func   1,176         588           553
every port, shift             10,000        4,000         5,965
============================= ============= ============= =============

Request inputs and response outputs run about 88 um on M6 over the western
partitions between their pins and the registers at the west end of the arm,
without buffers, because no top cell stands over a partition.

Hold buffers must stay under 10% of the cell area, and SLVT cells at or
under 28% of the cells. LVT is not restricted.

11 Size
=======

The window depth, ``WINDOW_DEPTH``, moves the size most. It is planned at 16
entries, and 8 to 24 are accepted after trial synthesis. Throughput holds
across that range, because the credit loops are carried by the lane buffers
and not by window entries (section 4.1). The bench measures the rates at 8,
16 and 24.

The cell estimates at ``WINDOW_DEPTH`` = 16 are listed below.

============= ========= ========= ======== ======
Level         Each      Instances Cells    SRAMs
============= ========= ========= ======== ======
partition     23,000    4         92,000   20
top           14,000    1         14,000   4
node                              106,000  24
============= ========= ========= ======== ======

12 Decisions from the models and reviews
========================================

The rules below were not in the first plan. They were forced by the Murphi
models of the lock protocol and of the partition pipeline, by the design
reviews, or by the project's work. Each is stated in the section of the
interface specification that the table gives, and the cases behind them are
listed in the design review.

============ ==================== ==========================================================
Cases        Interface section    Decision
============ ==================== ==========================================================
O1, S2       3.1, 3.2             Readers are granted while the wake walk runs, and the walk
                                  stops at a writer. A release during the walk hands the
                                  lock to nobody, and the step that ends the walk grants a
                                  writer at the head if the count is then 0.
S1, L2       2.4                  The list tail names an allocated entry that is not yet
                                  written. Each pool entry is then written once, with its
                                  final pointer.
L2, P1       3.2                  The walk takes one step per word at a time, and each step
                                  waits for its own update and for the write of the entry
                                  it reads.
L2, S3       3.3                  Every request that may wait, writers included, needs pool
                                  write queue room at issue. Pool room is certain only
                                  while 32 or more entries are free.
S4, L3, L5   7.3                  ENABLE is set only and acted on once per reset.
                                  RSP_CREDITS is writable only before it.
O4           5.1                  Only FETCH_ADD and READ_ACQUIRE merge, into the youngest
                                  unissued entry of the word.
O2           3.1                  Read releases are counted and not named, so a release by
                                  a non-holder is not detected.
L5           6.3                  A response without a valid route is dropped, counted and
                                  flagged.
============ ==================== ==========================================================

The pool answers RETRY instead of stalling the bank pipeline when it runs
short. Up to 32 entries can be parked at a time, taken from the free map but
not yet part of a list. A waiting request is therefore certain of an entry
only while 32 or more are free, and a single list in a partition holds at
least 256 - 32 = 224 waiters before the first RETRY. The partition
description gives how the parked entries are counted.

A walk that chained its pool reads ahead of its own update could read a
tail entry that an append still in flight had not written. Each step
therefore waits for its update, and one word is walked at one step per
four to five cycles.

13 RTL freeze
=============

The RTL was frozen at commit 7abdb24, the RTL of the trial netlist (runs
R03 and R04) and of the first routed pass, at ``WINDOW_DEPTH`` 8. From the
freeze on, a change to ``rtl/`` needs a reason from a timing or sign-off
report, a review finding or a failing test, and its commit message names
that reason. The one change since is commit 8b3cce5, which mends the
AHB-Lite port's transfers in reset and the pool write gate, each with a
bench run that failed before it (ahb_reset and retry_rate), and was
implemented again at both levels in run R38.

The outline that follows from 52% partition utilization (section 7) is a
die of 319.14 x 319.14 um, or 101,850 um2, with partitions of 131.760 x
153.360 um. It is the die area against which the layout was held from the
freeze on. On the RTL of commit 8b3cce5 the same derivation gives
314.82 x 314.82 um, or 99,112 um2, with partitions of 133.056 x
151.200 um (R38). The first derivation, without the repair allowance, gave
310.5 x 310.5 um (96,410 um2) with partitions of 129.168 x 149.040 um;
those partitions filled 54.7% of their core at global routing (run R14),
and the allowance was added to meet 52% (R25).

14 Open items
=============

The items below are not settled yet.

- The drop on the partitions' M5 straps between the top's via stacks is seen
  by neither level's IR check and has no budget of its own.
- The fairness of the egress allocator between the eight grant lanes and the
  ingress error lane is not stated beyond round robin.
- An arrival that meets its entry in the cycle the entry issues is settled in
  outcome by the interface specification, section 5.1. The cycle rule is left
  to the partition description.
- The area, timing and power figures in this document are estimates until
  the first routed pass, and those that rest on the fake SRAM views stay
  estimates after it.
