.. ============================================================================
.. top.rst
.. Microarchitecture of the serchio_hn top level
.. ============================================================================

=============================
Serchio-HN top level
=============================

The top level ``serchio_hn`` steers requests from the two request links to the
four lock-bank partitions, returns their grants on the two response links and
holds the configuration registers, the route table and the top's statistics.
It is synchronous to ``clk``. Every input port is registered at the port and
every output port is driven from a register. The partitions are the four
instances ``u_partition0`` to ``u_partition3`` of ``lock_partition``, placed
without parameter overrides.

1 Units
=======

The units of the top are listed below with their instances and their place in
the vertical arm of the floorplan.

=================== ======================================= ====================================================== ==============
Module              Instances                               Function                                               Place
=================== ======================================= ====================================================== ==============
ingress_port        u_ingress0, u_ingress1                  capture register, opcode and window check, hash,       middle
                                                            8-entry flit queue, request credits
request_crossbar    u_request_crossbar                      port k to lane k of the hashed partition, lane credits middle, lane
                                                                                                                   registers at
                                                                                                                   partition edge
egress_crossbar     u_egress_crossbar                       eight grant lane buffers, ingress error lane,          middle
                                                            two-output allocator
grant_buffer        u_egress_crossbar.g_lane[0..7]          4-entry receive buffer and credit return of one lane   middle
egress_allocator    u_egress_crossbar.u_allocator           round-robin allocation of nine lanes to two outputs    middle
route_table         u_route_table0, u_route_table1          one copy of the route table, two SRAMs each            north end,
                                                                                                                   south end
response_port       u_response0, u_response1                lookup stage, response register, response credits      middle
ahb_slave           u_ahb_slave                             AHB-Lite register map, configuration, node start       north end
node_statistics     u_node_statistics                       the top's six counters                                 north end
init_engine         u_init_engine                           clears every route entry after reset                   middle
reset_synchronizer  u_reset_synchronizer                    two-stage synchronizer on ``rst_n``                    west edge
=================== ======================================= ====================================================== ==============

The route table of copy k serves response port k. Each copy holds two
``fakeram_256x64`` macros behind ``sram_route_table``, the lower one for
requesters 0 to 255 and the upper one for 256 to 511. An entry is bit 24
(valid) and bits 23:0 (route) of the SRAM row, and bits 63:25 are written as
zero. The wrapper gates the macro clock with its access enable through
``clock_gate``, and holds the enable off while ``test_mode`` is 1.

2 Request path
==============

2.1 Pipeline
------------

The uncontended path of a request and its response is listed below. Cycle 0
is the cycle in which ``reqK_valid`` is high at the port, and each row names
the register loaded at the end of the previous cycle.

===== =================================== =================================================
Cycle Register                            Logic in the cycle before
===== =================================== =================================================
1     ingress capture                     none (port to register)
2     queue head                          opcode and window check, hash, queue bypass
3     lane register at the partition edge lane credit check and lane select
4-8   partition                           grant output register valid in cycle 8
9     egress input register               none (partition port to register)
10    route SRAM output, lookup stage     allocation, route SRAM address
11    response register                   route valid check, flit assembly
===== =================================== =================================================

The response flit is therefore valid at the port exactly 11 cycles after the
request, against a budget of 12. The queue head is loaded straight from the
decode logic when the flit queue is empty. A grant skips the grant buffer
when the buffer is empty and is allocated from the egress input register. An
ERROR response from the ingress takes 5 cycles uncontended: capture, queue
head, error lane, route SRAM read and response register.

2.2 Decode
----------

The ingress answers ERROR, without sending the request to a partition, for an
undefined opcode, for address bits 39:14 that differ from ``NODE_BASE`` and for
address bits 2:0 that are not zero. Such a request leaves the queue head on
the ingress error lane, which holds two entries. When both queue heads hold an
error in one cycle, the ports take turns.

A flit that is valid at a request port while the router holds no credit, as
counted by the ingress, is dropped at the capture register and not counted.

2.3 Credit loops
----------------

The credit loops of the top are listed below. A returned credit is always
registered at the receiving side first. On the lane and response loops it can
be spent in the cycle in which it leaves that register, so each loop is four
cycles long and four credits carry one flit per cycle.

================ =============== =============================================================== =======
Loop             Credits         Registers in the loop                                           Cycles
================ =============== =============================================================== =======
request link     8 per link      router, capture register, queue head, ``reqK_credit`` register  router
request lane     4 per lane      lane register, partition input register, partition              4
                                 ``lane_credit`` register, credit return register
grant lane       4 per lane      partition grant register, egress input register,                4
                                 ``grant_credit`` register, partition credit register
response link    ``RSP_CREDITS`` lookup stage, response register, router, credit input register  4
================ =============== =============================================================== =======

The flit queue holds 8 flits, the queue head and 7 entries behind it. Because
the router holds at most 8 credits and the capture register never stalls, the
queue never overflows. A request credit is returned in the cycle after a flit
leaves the queue head, one per cycle. The 8 initial credits of each link are
returned one per cycle from the third cycle after the node starts (section
4.2).

Each request lane (port k, partition p) has its own counter of 4 credits,
reset to full. Port k always uses lane k, so the two ports never compete for a
lane. A queue head waits while its lane has no credit, and the flits behind it
wait with it.

Each grant lane has a receive buffer of 4 grants: the egress input register
and three entries behind it. The input register holds its grant only while
the three entries are full, which the partition's 4 grant credits make safe.
A grant credit is returned in the cycle after a grant leaves the buffer.

The response credit counter of each port is loaded with ``RSP_CREDITS`` when
the node starts, is decremented when a response is allocated to the port and
is incremented for each returned credit. A response that is dropped for an
invalid route also gives its credit back, because it never reached the
router. With a router that returns a credit in the cycle after it receives a
flit, the reset value of 4 sustains one flit per cycle on each port.

3 Egress
========

3.1 Allocation
--------------

The egress allocator serves nine lanes: grant lane 2p + g for grant lane g of
partition p, and the ingress error lane as lane 8. A lane requests while its
buffer holds a grant. An output is ready while its response port holds a
credit and its route-table copy is not taken by an AHB access or the init
engine.

Lanes at or above the round-robin pointer are ordered first, in ascending
order, then the lanes below it. When both outputs are ready, the first lane in
that order goes to response port 0 and the second to response port 1. When one
output is ready, the first lane goes to it. The pointer then moves to the lane
after the last one granted. Every response can leave on either port, so a lane
waits at most until each of the other eight lanes has been served once.

3.2 Route lookup and drop
-------------------------

The allocated grant's requester ID addresses copy k of the route table in the
allocation cycle, and the grant is registered in the lookup stage beside the
SRAM read. In the next cycle the response register is loaded with the route,
the response status (the grant status with a zero top bit) and the grant. A
response whose route entry is not valid is dropped. The drop increments
``RESPONSES_DROPPED``, sets ``STATUS.ROUTE_MISS`` and returns the response
credit.

4 Configuration
===============

4.1 AHB-Lite transfers
----------------------

Every AHB-Lite transfer is registered at the port in its address phase and
decoded in the first data-phase cycle, so every transfer except IDLE and BUSY
has at least one wait state. ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` are registers. Outside reset (section 5), an address phase
is taken in every cycle in which ``ahb_hsel``, the bus ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high, including the last cycle of a
transfer. ``ahb_hreadyout`` only extends the data phase. The wait states are
listed below.

========================================= =========== ==============================================
Transfer                                  Wait states Notes
========================================= =========== ==============================================
IDLE or BUSY                              0           OKAY
register or top counter read              1
register write, write to a read-only      1           register written at the end of the last cycle
address
partition counter read                    4           ``stat_read`` 1 cycle, partition answer 2 cycles
route write                               2           both copies written in the slot cycle
route read                                3           copy 0 read in the slot cycle
other size, unaligned or unmapped address 1           then the two-cycle ERROR response
========================================= =========== ==============================================

A route access takes the lookup slot of the cycle after its decode: a write
blocks allocation to both response ports for that cycle, and a read blocks
response port 0 only. A route access decoded before initialization has ended
waits, with ``ahb_hreadyout`` low, until ``INIT_DONE`` is set. The route write
is in the SRAMs at the end of the slot cycle, so every response allocated after
the transfer completes uses the new route.

A partition counter read drives ``stat_read`` of partition p and
``stat_address`` = k for one cycle. The transfer completes in the cycle after
that partition's ``stat_valid``, with ``stat_data`` as read data.

4.2 Node start
--------------

The node starts in the first cycle in which ``ENABLE`` is set and ``INIT_DONE``
is 1. In the next cycle each response port loads its credit counter from
``RSP_CREDITS`` and ``STATUS.ENABLED`` is set. Each ingress returns its 8
request credits, one per cycle, from the third cycle after the node starts,
because the start passes the node-start register and the ingress's count of
owed credits before it reaches the credit register. This happens once per
reset. ``RSP_CREDITS`` ignores a write whose bits 3:0 are 0 and every write
once ``ENABLE`` is set.

5 Reset
=======

``rst_n`` clears the two stages of ``reset_synchronizer`` at once. The
synchronizer output clears the six port registers (``req0_credit``,
``req1_credit``, ``rsp0_valid``, ``rsp1_valid``, ``ahb_hreadyout`` and
``ahb_hresp``) asynchronously, so these ports are low while ``rst_n`` is low.
It also feeds the reset register, whose output is the synchronous reset of
every other register of the top and the ``rst_n`` input of each partition.
In test mode the synchronizer is bypassed and ``rst_n`` drives its output
directly.

The reset sequence is listed below. Edge n is the n-th rising edge of ``clk``
after the event.

=================== ======= =================================================================
Event               Edge    Effect
=================== ======= =================================================================
``rst_n`` falls     none    port registers cleared at once
``rst_n`` falls     1       reset register asserted, partition ``rst_n`` low
``rst_n`` falls     2       every other register of the top reset
``rst_n`` rises     2       synchronizer output released
``rst_n`` rises     3       reset register released, the node has left reset
``rst_n`` rises     4       ``ahb_hreadyout`` high at the earliest, first route row cleared
``rst_n`` rises     259     last route row cleared, ``INIT_DONE`` set
=================== ======= =================================================================

The AHB-Lite port sees address phases while the node is in reset but carries
out none of them. It keeps one register without reset that follows whether a
data phase to the node is open, loaded with ``ahb_hsel`` and
``ahb_htrans[1]`` in every cycle in which ``ahb_hready`` is high. When the
node has left reset with this register set and ``ahb_hreadyout`` low, the
port ends that data phase with the two-cycle ERROR response. A transfer
handed over while ``rst_n`` is low or before edge 3 ends this way, and so
does a transfer whose data phase was open when ``rst_n`` fell. Address phases
from the cycle after edge 3 on are carried out. On a bus whose ``ahb_hready`` is
the node's own ``ahb_hreadyout`` during reset, the register is not loaded in
reset and may wake with either value, so a spurious two-cycle ERROR response
can follow reset. No master has a transfer open then, so it is ignored.

The init engine clears one row of all four route SRAMs per cycle and blocks
both lookup slots until it is done. The partitions clear their own lock words
and free maps from their own ``rst_n``. No request can reach a partition
before the node starts, and a request that arrives while a partition is still
initializing waits in the partition's lane buffer.

6 Test
======

``test_mode`` and ``scan_en`` go to every partition and to the four SRAM
clock gates, where ``scan_en`` is the test enable of the gate. Scan inputs
``scan_in[4p+3:4p]`` and outputs ``scan_out[4p+3:4p]`` are the chains of
partition p. Chains 16 to 19 run through the top's own registers and are
stitched by the scan flow, so ``scan_in[19:16]`` is unconnected and
``scan_out[19:16]`` is tied low in the RTL. The two synchronizer stages and
the six port registers have an asynchronous clear, so they cannot be replaced
by the scan flip-flop without one.

7 Sizes
=======

The sizes below are from a generic Yosys synthesis of the top with the
partitions, SRAMs and clock gates as black boxes. The ASAP7 figure is a quick
technology mapping at the slow corner, before buffering and scan insertion,
so it is an estimate. Each flip-flop with a load enable costs a multiplexer
in ASAP7, which has no enable flip-flop, and these multiplexers make up most
of the difference between the two cell counts.

======================================= ==========
Unit                                    Flip-flops
======================================= ==========
ingress ports (2)                       1,310
request crossbar                        552
egress crossbar with grant buffers      1,844
response ports (2)                      284
route tables (2), without SRAMs         2
AHB-Lite slave                          134
statistics                              192
init engine and reset                   12
total                                   4,330
======================================= ==========

The cell counts of the whole top are listed below.

======================================= ==========
Synthesis                               Cells
======================================= ==========
generic, flattened                      11,330
ASAP7, mapped, unbuffered               17,558
======================================= ==========

The top holds four ``fakeram_256x64`` macros and four clock gates.
