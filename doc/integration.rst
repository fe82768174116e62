.. ============================================================================
.. integration.rst
.. Chip integration notes for Serchio-HN
.. ============================================================================

===============================
Serchio-HN integration notes
===============================

Serchio-HN is delivered as a hard block of 314.82 x 314.82 um
(specification, section 7) for each memory-side mesh stop. It faces the
router with its west edge, takes the configuration bus on its north edge and
the scan ports on its south edge. Signals route up to M7 inside the block,
and M8 and M9 carry power. These notes give what the
chip needs to place, feed, bring up and time the block. Its ports and
registers are specified in the interface specification, and its floorplan,
clock and power budgets in the specification.

1 Pins
======

1.1 West edge
-------------

The request and response pins follow the router's pin order on the west
edge, on M6, over the two western partitions. The groups are listed below
from north to south. The clock pin stands at mid-height of the edge
(y = 158.16 um from the south-west corner), in the mouth of the 11.88 um
channel that carries the clock trunk.

====== ======================================================= =====
Order  Group                                                   Pins
====== ======================================================= =====
1      req0_valid, req0_flit[95:0], req0_credit                98
2      req1_valid, req1_flit[95:0], req1_credit                98
3      rst_n                                                   1
4      clk                                                     1
5      rsp0_valid, rsp0_flit[79:0], rsp0_credit                82
6      rsp1_valid, rsp1_flit[79:0], rsp1_credit                82
====== ======================================================= =====

The exact pin positions are those of the block's LEF view.

1.2 North and south edges
-------------------------

The 90 AHB-Lite pins (``ahb_*``) stand on the north edge, next to the AHB
slave at the north end of the block. The 42 test pins (``test_mode``,
``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``) stand on the south
edge.

2 Reset and bring-up
====================

2.1 Link reset
--------------

``rst_n`` is the block's only reset. The router's ends of the four links must
be reset with the same ``rst_n``. At reset the router holds no request
credits, and its response buffers are empty. The node returns 8 credits on
each request link, one per cycle, once its initialization has ended and
``ENABLE`` is set. At the same time it loads its response credit counts from
``RSP_CREDITS``, which must equal the depth of the router's response buffer
on each link (1 to 15, reset value 4). What the node does at each link end
is given in the specification, section 6.2, and the port behaviour in the
interface specification, section 6.4.

2.2 Software sequence
---------------------

After each reset, software brings the node up in the order below.

1. Write ``NODE_BASE`` with address bits 39:14 of the node's 16 KiB window.
2. Write the 512 route entries, each with its valid bit. An access issued
   before initialization has ended waits with ``ahb_hreadyout`` low.
3. If the router's response buffer is not 4 deep, write ``RSP_CREDITS``.
4. Set ``ENABLE`` by writing 1 to CONTROL bit 0.

``ENABLE`` is acted on once per reset, and later writes to CONTROL and to
``RSP_CREDITS`` have no effect until the next ``rst_n``. ``NODE_BASE`` and
the route table stay writable while the node runs.

3 Power
=======

The block assumes the chip's M9 bumps. Each rail has its bumps on a 40 um
grid, and the two rails are offset by half a pitch (20 um), which gives about
62 bumps per rail over the block. Sign-off feeds each bump into the block as
source points along the M9 straps under its pad. A bump plan with another
pitch or offset needs a new IR run at the top.

The static IR-drop limit is 3% per rail from the bumps to any cell. It is
shared as 2.5% for the top (bumps to partition pins and the top's own cells)
and 0.5% for a partition (its M5 pins to its cells). Any drop ahead of the
bumps belongs to the chip's budget.

4 Timing
========

4.1 Ports
---------

The port budgets below are the time outside the block, at SS (0.63 V, 100 C)
with 5% OCV. Hold is closed at SS and FF (0.77 V, 0 C).

================================= ============ ============
Ports                             Mode         Outside (ns)
================================= ============ ============
ahb_*                             func         0.647
every other port                  func         0.470
every port                        shift        4.0
================================= ============ ============

The clock insertion delay from ``clk`` to any flop or SRAM is at most 595 ps,
which matches the neighbouring mesh stops, and the skew over all sinks is at
most 100 ps.

4.2 Partition budgets
---------------------

The hardened partition is placed four times (R0, MY, MX and R180). Every
partition input and output has 50% of the period outside it, and the budget
holds in all four placements with one set of partition constraints, which is
handed off with the views. The flat timing report times the two levels
together with extracted parasitics.

5 Scan
======

The block has 20 scan chains, all shifted at 100 MHz with ``test_mode`` = 1
and ``scan_en`` = 1. Capture is timed at the shift period only. The chains
are mapped as listed below.

============ =============== ==============
Chains       Through         Placement
============ =============== ==============
0 to 3       u_partition0    north-west
4 to 7       u_partition1    north-east
8 to 11      u_partition2    south-west
12 to 15     u_partition3    south-east
16 to 19     top registers   vertical arm
============ =============== ==============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flops are
ASAP7 SDFH cells, which have only a QN output, so each chain inverts at every
flop. A bit shifted through a chain of odd length leaves inverted, and the
pattern generator must be given each chain's flop order and inversions from
the netlist. The SRAM enables are held off in test mode, so the macros are not
covered by scan. In test mode ``rst_n`` bypasses the reset synchronizer
(specification, section 6.3).

6 Hand-off views
================

``make views`` builds the views below from the final routed databases of
both levels, into ``build/views/lock_partition`` for the partition and
``build/views/serchio_hn`` for the node.

=================================== ================== ==============================================
View                                Levels             Notes
=================================== ================== ==============================================
GDS                                 partition, node    the node's with the partitions in it
LEF abstract                        partition, node
Liberty, SS, TT and FF              partition, node    one file per corner, each written in a
                                                       session with only that corner loaded
routed netlist (``6_final.v``)      partition, node
SPEF                                partition, node    one file, because the platform has one set
                                                       of RC values and one extraction serves
                                                       every corner
SDC, flow, func and shift           partition, node
clock report, SS, TT and FF         node
flat timing status                  node               func and shift at SS, TT and FF
=================================== ================== ==============================================

The Liberty and timing figures of the SRAMs rest on typical-only macro views,
so they are estimates.
