.. ============================================================================
.. r34_make_signoff_partition_closed.rst
.. make signoff with the ECO's setup repair by sizing alone
.. ============================================================================

=====================================================================
R34: make signoff with the ECO's setup repair by sizing alone
=====================================================================

``make signoff THREADS=12`` ran in a clone of commit e822d40 whose build
folder was a copy of R32's. The stamps reused every stage whose inputs were
unchanged in content: the partition through its detailed route and the top
through its routing. The partition's ECO stage ran again on the new
``eco.tcl`` (setup repair without clones or new buffers, slow-driver
buffering before and after timing repair), then its final stage, its
abstract and views. The top's floorplan and clock tree stages ran again on
the new views and wrote the same databases, and its ECO stage ran again.
The chain took from 09:22 to about 12:10.

The partition's ECO repeated R33 exactly: 707 cells changed, 643 nets
routed, 1,923 markers after the first pass and none after round 10, in
about 80 minutes on 12 threads. The slow-driver buffering found no pin over
the limit before or after timing repair, so it added nothing. The stage's
own extraction read -8.0 ps at SS, as in R33.

Whole sign-off runs:

============================ ===================== =====================
Figure                       R32                   R34
============================ ===================== =====================
partition setup at SS        -12.4 ps, 22 ends     +5.9 ps
partition hold at FF         +3.2 ps               +3.5 ps
partition slew pins at SS    2 (to 0.3746 ns)      0
partition checks passed      24                    24, all items met
top setup at SS              +36.5 ps              +36.5 ps
top hold at FF               +5.0 ps               +5.0 ps
top checks passed            25                    27
flat setup at SS (func)      +12.4 ps              +7.1 ps
flat hold at FF (func)       +3.2 ps               +3.5 ps
============================ ===================== =====================

The partition's run ended in SIGNOFF FAIL with 24 passed. Its only fails
were slack and electrical, each with the line ``nothing fails under the
pending row ...: remove the row``, since the rows described R32. The top's
run ended in SIGNOFF OPEN with 27 passed (DRC, LVS, IR drop 0.913% among
them); only levels was open, because the partition's run had failed.

The own checks passed: flat timing in both modes at three corners, the
clock report (SS insertion 460.9 ps, skew 82.1 ps, tap spread 0.3 ps), the
target checks (partition utilization 52.37%, hold buffers 3.35% and 2.51%,
SLVT 18.27% and 15.83%, channels 11.88 um), the scan shift through all 20
chains and the reset simulation.

What it decided
===============

* The pending rows of the partition's slack and electrical checks and the
  top's levels row were removed (commit a6dcbf6), and both sign-off runs
  were started again in the same clone on that commit, which reruns no
  flow stage.
* ``runs/signoff.csv`` holds this run's recorded figures.

Second sign-off runs
====================

On commit a6dcbf6, in the same clone and on the same databases, ``make
signoff THREADS=12`` rebuilt nothing and ran both sign-off runs and the own
checks again from 14:10. The own checks passed as before. The partition's
run ended in ``SIGNOFF PASS lock_partition: 26 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, goals, faults, record`` with the
same figures (setup +5.9 ps, hold +3.5 ps). Lock is not applicable in the
clone, which holds no lock folder beside it; ``signoff lock`` passes in the
repository. The top's run ended in ``SIGNOFF PASS serchio_hn: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, faults, record``, with levels
and DRC passed.
