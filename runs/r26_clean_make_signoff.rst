.. ============================================================================
.. r26_clean_make_signoff.rst
.. make signoff from a clean clone with the leaf clock split, the repair
.. margins, the second hold round and the repair allowance
.. ============================================================================

==============================================================================
R26: make signoff from a clean clone, with the flow changes of R24 and R25
==============================================================================

``make signoff THREADS=12`` ran in a fresh clone at commit ccf37b2,
started at 12:45 with an empty build folder. It is the first run of the
committed chain with all of these together:

* the partition's clock tree stage splits every leaf clock net of more
  than 15 sinks (commit a7e3a11);
* the global route stage repairs slews and loads with 20% margins
  (a7e3a11) and runs a second hold round while any hold miss is left
  (f44c92a);
* the partition outline carries the 6% repair allowance (131.760 x
  153.360 um, die 319.14 um; commit 1b8d7e1).

While the partition routed and before the top's stages began, the clone
was brought to commit abfabae, which changes the top's flow SDC (a 25 ps
input-port hold margin) and documents, and then to commit 1c25e1e, whose
top clock tree stage moves registers off upper-level clock nets; the
partition's stages read neither change.

Partition
=========

================== ======== ============= ============ ========== ==========
Stage              Cells    Utilization   WNS (ps)     TNS (ps)   Time (s)
================== ======== ============= ============ ========== ==========
synthesis          --       --            --           --         198
floorplan          58,951   48.9%         --           --         107
global placement   56,413   48.7%         -106.2       -3,550.6   1,182
placement          57,045   48.9%         -2.3         -5.0       179
clock tree         62,956   52.1%         -1.6         -1.6       853
global route       63,243   52.3%         +0.1         0.0        2,279
================== ======== ============= ============ ========== ==========

Through global routing the figures equal R25's, which ran the same
partition flow on 3 threads without the second hold round. The clock
tree stage split 32 leaf nets and its hold repair inserted 3,657 buffers
for 2,962 endpoints. At global routing ``repair_design`` inserted 76
buffers on 50 nets (51 slew violations), setup repair took 446 endpoints
from -103.1 ps to +0.05 ps, and the first hold round found 148 endpoints (worst
-26.0 ps at FF, TNS -1,138.8 ps) and left two at -12.1 ps after 7 buffers
(RSZ-0066), as in R25. The second round, after the reroute, mended those
two with 2 buffers: hold ended at +0.046 ps, and setup at +0.1 ps.

So the early stop of the first round is not a stall over many endpoints:
its 7 buffers stood on drivers shared by most of the 148 paths. A scratch
probe that was to read the repair's decisions buffer by buffer was
stopped once the second round had met hold.

Detailed routing
================

The partition's detailed route started at 14:16 on 12 threads, with the
top trial R27 routing beside it on 3 until 17:50: markers after rounds
0 to 12 were 24,684, 5,189, 4,086, 746, 382, 222, 150, 145, 145, 139,
111, 42 and 40 (round 12 ended at about 19:00). Round 2 alone took about
an hour, and each later round about 20 minutes. The router held 23.3 GB.
R24's route had 99 markers after round 9, in about three hours.

The route had not ended when the session's work was landed, so R26 has no
routed partition, no final stage and no sign-off run; they end with the
session. The whole ``make signoff`` takes longer than a session on this
machine at 12 threads (the partition alone reached its detailed route
after 1.5 hours and spent more than 4.7 hours there), so the next run of
the chain should start from a build folder that keeps its stages, or the
detailed route needs to take less time.
