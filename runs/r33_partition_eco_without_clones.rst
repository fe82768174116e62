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
634 after round 1, 75 after round 2, 13 after rounds 4 to 6 and 2 after
rounds 7 and 8; each round from the fourth ran mostly on one thread,
around the waiter pool's packed clock gates. The route was still
running, in round 9 with 2 markers, when the work was landed, so R33 has
no routed result and sign-off was not run on it; it decides nothing
yet.
