.. ============================================================================
.. r14_clean_make_signoff.rst
.. make signoff from a clean checkout
.. ============================================================================

=========================================
R14: make signoff from a clean checkout
=========================================

``make -j3 signoff THREADS=12`` ran in a fresh clone of the repository,
with an empty ``HOME`` and an empty build folder, first at commit 87d51ae
(the flow of trials R12 and R13). Global placement came out exactly as in
trial B of R12, which ran on 8 threads (56,239 cells, -19.8 ps).

Attempts
========

================ =========== ================================================================
Attempt          Commit      Outcome
================ =========== ================================================================
1                87d51ae     stopped in the partition's hold repair at global routing, which
                             R12 had shown to take an hour for 8 buffers
2                beadf3e     stopped in the clock tree stage, whose 20 ps hold margin left
                             7,713 endpoints to repair
3                4469698     the result below
================ =========== ================================================================

Attempts 2 and 3 ran in the same clone, updated with ``git pull``. The
stages whose inputs had not changed (synthesis, floorplan and placement)
were kept by their content stamps, and every later stage ran again. So
this is a clean build of synthesis and placement at 87d51ae and of the
clock tree onwards at 4469698, whose flow scripts are the same for the
earlier stages.

Partition
=========

The stages, on 12 threads:

================== ======== ============= ============ ========== ==========
Stage              Cells    Utilization   WNS (ps)     TNS (ps)   Time (s)
================== ======== ============= ============ ========== ==========
synthesis          --       --            --           --         89
floorplan          58,951   51.4%         --           --         50
global placement   56,239   51.0%         -19.8        -895.8     626
placement          56,870   51.2%         -2.2         -2.8       99
clock tree         62,944   54.6%         -1.9         -3.1       347
global route       63,183   54.7%         0.0          0.0        974
================== ======== ============= ============ ========== ==========

Global routing ended with no overflow in 52 seconds. On its parasitics
``repair_design`` fixed 4 slews, the first setup round repaired 433
endpoints from -259.6 ps, the second found none after the reroute, and
hold repair without margin inserted 197 buffers for 128 endpoints. The
stage ended at 0.0 ps setup at SS and -0.5 ps hold at FF on the router's
parasitics, with no overflow after each incremental route.
