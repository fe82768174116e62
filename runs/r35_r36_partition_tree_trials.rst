.. ============================================================================
.. r35_r36_partition_tree_trials.rst
.. Partition clock tree trials for the detailed route's hotspot
.. ============================================================================

=====================================================================
R35 and R36: partition clock tree trials for the route hotspot
=====================================================================

R28's detailed route of the partition took 3.2 hours on 12 threads. After
round 10 it had 111 markers, 109 of them in one 10 um square of the waiter
pool at (60, 100) um, on the root nets of the ready entry clock gates of
pool row 2 (``clknet_0_u_waiters/g_ready[2].g_entry[*].entry_clk``). From
round 5 on each round ran there, mostly on one thread. Both trials ran in
scratch clones on R28's placed partition (``3_place.odb``), beside R34.

R35 built the tree with ``-apply_ndr none`` (the builder had put a
double-spacing rule on 242 root nets) and padded clock buffers and gates
by one site before legalisation. The clock cells in the square moved by
0.1 um at most: 78 stood there before and after, among them eight ICGx1 and
24 BUFx12 within about 8 x 3 um. The tree's latencies were those of R28
(147.5 to 325.0 ps at this stage). Global routing ended at 0.0 ps. The
detailed route was not run.

The cause was then read from the nets. The tree builder gives every gated
net a tree of its own, and each ready entry gate, which clocks 8 registers
within about 12 x 8 um, had a root BUFx12 and two leaf BUFx12 (32 gates
of 8 registers, 96 buffers). R36 adds, after the tree, a step that keeps
the first buffer below every gate of at most 12 registers, moves the
registers onto its output and removes the buffers below it (88 removed,
dummy loads among them). A first form that removed every buffer left a
header gate (ICGx1) driving 12 registers at a 218 ps slew, so the first
buffer stays.

============================ =============== =============== ===============
Figure                       R28             R35             R36
============================ =============== =============== ===============
cells after the tree stage   62,956          62,956          62,867
hold buffers at that stage   3,657           3,657           3,656
latency, min to max          147.5-325.0 ps  147.5-325.0 ps  138.6-325.4 ps
global route setup (SS)      +0.1 ps         0.0 ps          +0.4 ps
global route cell area       9,047.6 um2     9,050.3 um2     9,029.4 um2
detailed route               3.2 h, 12 thr.  not run         26.5 min, 6 thr.
markers after first pass     24,684          --              21,282
router rounds to clean       about 30        --              8
detailed route peak memory   24.9 GB         --              10.8 GB
============================ =============== =============== ===============

The earliest clock pin is now a ready entry register (138.6 ps, against a
memory clock pin at 147.5 ps before). R36 ran only through detailed routing: its
ECO stage, final stage, sign-off runs and the top on its views have not
run, and the clock report has not been taken on it.

What it decided
===============

* The partition's tree stage takes all three changes (commit fbaa45b). The
  next ``make signoff`` from a clean clone runs the partition from its
  tree stage on them; R34's figures are from the stage before it.
