.. ============================================================================
.. r13_top_pins_ports_ties.rst
.. Top trials: west pins against the straps, port buffers, tie cells
.. ============================================================================

===========================================================
R13: top pins against the straps, port buffers, tie cells
===========================================================

The top's whole sign-off run of R11 left four groups of faults that the
flow itself made: 48 west-edge M6 pins shorted to the M6 supply straps
(routing, LVS, DRC), six M6 widths of twice the minimum on the H-tree
(M6.W.3), 58 ports without a buffer, and one tie cell with 159 loads
(4.53 ns slew). These trials ran on R10's partition views, on 6 threads,
in a build folder of their own, with the changes of commit 87d51ae:

* ``flow/serchio_hn/floorplan.tcl`` places the pins after the power grid,
  and ``place_port_row`` skips every track whose pin would come within the
  layer's spacing of a supply wire that reaches that edge
  (``supply_spans_at_edge``).
* The H-tree's rule takes three times the minimum width on M6 and M7, and
  twice the spacing.
* ``flow/lib/resize.tcl`` buffers every port but the clock
  (``buffer_ports``) and runs ``repair_tie_fanout`` for both tie cells.
* Global routing repairs on its own parasitics (R12).

Pins
====

A script read the west M6 pins of the floorplan and every M6 supply wire
that reaches the west edge:

=================== ========= ========================== ==================
Floorplan           Pins      Within M6 spacing of a     Span (um)
                              strap
=================== ========= ========================== ==================
R11                 362       52                         91.0 to 232.8
R13                 362       0                          80.3 to 245.9
=================== ========= ========================== ==================

First trial: port buffers at their ports
========================================

``buffer_ports`` inserted 217 input and 216 output buffers, and the tie
repair 158 TIELO and 9 TIEHI cells. Each port buffer stands at its port,
which on the west edge lies over a partition copy: legalized, 318 of them
stood in the first 20 um of the clock channel. Global routing ran 60
extra rounds, took the H-tree's rule off its driver's net to reduce
congestion (GRT-0273), and ended after 58 minutes with 426 overflowing
cells (1,325 in all, on every layer), more than the stage allows.

Second trial: hard blockages over the channel
=============================================

With the channel beside the arm made a hard blockage, the detailed placer
found no site for 133 cells (DPL-0036): 39 input buffers, 18 placement
buffers and ingress capture registers, which the global placer had put
over the western copies, between the west pins and the arm. The
blockages are soft again.

Third trial: port buffers moved to their logic
==============================================

Each new port buffer now moves to the mean place of the pins on its far
side (its loads for an input, its driver for an output) before
legalization. The stages:

================== ======== ============ ============ ================
Stage              Cells    WNS (ps)     Hold (ps)    Overflow
================== ======== ============ ============ ================
placement          22,223   -514.1       --           --
clock tree         24,152   -45.1        --           --
global route       24,822   +2.8         +19.9 (FF)   0
================== ======== ============ ============ ================

Placement's -514.1 ps comes from legalization, which moved capture
registers and their buffers far from where repair had timed them; the
tree stage's repair brought it to -45.1 ps, on a path from the AHB
slave's node base register to the statistics counters through an XNOR2
and an AND4 that each drove 43 fF. Global routing ended with no overflow
after 31 extra rounds (5 minutes); on its parasitics ``repair_design``
fixed 110 slews, setup repair one endpoint, and hold repair inserted 548
buffers for 458 endpoints. Both incremental routes kept no overflow.

Detailed routing of the third trial, with the west pins clear of the
straps and the H-tree at triple width, left no marker after 18 rounds in
32 minutes on 6 threads (7,948 markers in round 0, 610, 312, 26, then 2
from round 4 to 17). The trial stopped there, so it has no final stage,
GDS or sign-off run; those come from the clean build of run R14.
