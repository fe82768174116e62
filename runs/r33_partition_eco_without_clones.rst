.. ============================================================================
.. r33_partition_eco_without_clones.rst
.. The partition's ECO stage with setup repair by sizing alone
.. ============================================================================

=====================================================================
R33: the partition's ECO with setup repair by sizing alone (trial)
=====================================================================

The ECO stage at commit 412256c (setup repair without gate clones or new
buffers) ran in a scratch clone on a copy of R28's routed partition
(``5_2_route.odb``), the database that R32's ECO read. Its repair session
ran on 3 threads beside R32; it was stopped during its first route pass
to keep memory for R32's top and started again at its detailed route
(``ECO_RESUME=1``) on 6 threads at about 05:33.

Repair, on the stage's own extraction: setup -27.1 ps at SS and hold
-4.8 ps at FF before it, as in R32; 69 pins over the slew limit, 8 after
``repair_design`` and none after the far-load buffer. Setup repair
resized 52 cells (20 upsized, 32 threshold-voltage swaps) and reached
+15.3 ps in its estimate, with no clone (R32: 60 resized and 4 clones
for +15.9 ps); hold repair inserted 297 buffers (+5.0 ps). 707 cells
changed, 643 nets went to the router, and global routing left 16
overflowing cells.

The slow-driver buffering of commit a3178d7 is not in this trial.

Its detailed route left 1,923 markers after the first pass (R32: 1,945),
634 after round 1, 75 after round 2, 13 after rounds 4 to 6, 2 after
rounds 7 to 9 and none after round 10; it took 126.4 minutes on 6
threads, each round from the fourth running mostly on one thread around
the waiter pool's packed clock gates. The stage's own extraction then
read setup -8.0 ps at SS, hold +3.5 ps at FF and no pin over the slew
limit. The final stage (``FINAL_SOURCE=5_3_eco``, 12 threads) read
+3.2 ps at SS.

``signoff run signoff/lock_partition.toml --only
slack,electrical,routing,clocks -j 8`` on the final database:

============================ ===================== =====================
Figure                       R32 (with clones)     R33 (sizing alone)
============================ ===================== =====================
setup at SS                  -12.4 ps, 22 ends     +5.9 ps
setup at TT, FF              +107.3, +154.9 ps     +104.7, +153.1 ps
hold at FF                   +3.2 ps               +3.5 ps
pins over 0.32 ns at SS      2 (to 0.3746 ns)      0 (worst 0.3103 ns)
routing, clocks              pass                  pass
============================ ===================== =====================

Slack and electrical met every item and failed only on their pending
rows, which describe R32's partition; routing and clocks passed. The
worst setup path is now ``rst_n`` to ``u_init.init_active`` (+5.9 ps).
DRC, LVS and the other checks were not run on this database, and the
top was not run on its views.

What it decided
===============

* Setup repair without clones or new buffers (commit 412256c) is the
  partition's ECO for the next whole chain. The slow-driver buffering of
  commit a3178d7, which came after this trial, is in the chain too; it
  acts only on pins over the limit, and R33 had none after its repair.
