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

Detailed routing left no marker after 14 rounds, in 82 minutes on 12
threads (R10: 9 rounds, 79 minutes on 8):

=========== =========== =========== =========== =========== ===========
Round       Markers     Round       Markers     Round       Markers
=========== =========== =========== =========== =========== ===========
0           24,264      5           113         10          6
1           4,842       6           60          11          4
2           3,944       7           55          12          4
3           435         8           55          13          0
4           151         9           6
=========== =========== =========== =========== =========== ===========

The final stage (fill, DEF, netlist, SPEF and GDS) reported -27.4 ps
setup at SS (TNS -64.2 ps) and -3.8 ps hold at FF on extracted
parasitics, against -629.2 and -92.0 ps in R10. The worst setup path now
runs from bank 3's forward-hit register to its memory's write data, where
a NOR2x1 drives 24 fF at 384 ps slew into the channel:

::

    g_bank[3].u_pipeline/forward_hit/QN                 446.5
    g_bank[3].u_pipeline/_5563_/Y  NOR2x1_ASAP7_75t_R   24.0 fF, slew 383.5 ps   1188.7
    g_bank[3].u_pipeline/_5565_/Y  NOR2x1_ASAP7_75t_R    8.4 fF                  1414.8
    g_bank[3].u_pipeline/u_bank.u_macro/wdata_in[42]                             1420.3  slack -27.4

The partition's whole sign-off run (``signoff run`` with ``--record``, 6
jobs, 21 minutes) ends in SIGNOFF OPEN: 23 checks pass, among them DRC,
LVS, routing, IR drop (0.182% on VDD, 0.163% on VSS), equivalence, rtl,
gate-level simulation, crossings, power and the function checks, and
slack, clocks and electrical are open:

========================= ===================== =====================
Figure                    R10                   R14
========================= ===================== =====================
setup, SS                 -629.2 ps (610)       -27.4 ps (10)
hold, FF                  -92.0 ps (164)        -3.8 ps (25)
slews over 0.32 ns, SS    328 pins, to 1.415    103 pins, to 0.423
clock pins over 60 ps, TT 8 (65.7 ps)           32 (72.8 ps)
cell area                 8,879.4 um2           8,941.7 um2
wire length               462,629 um            457,574 um
========================= ===================== =====================

The lock check was not applicable, since the clone stands outside the
folder that holds the locked limits, and the record check only wrote its
figures, which are now in ``runs/signoff.csv``.

Top and own checks
==================

The top's flow started on the new partition's views at 07:01 (global
routing with no overflow, +18.4 ps after repair, 9 hold buffers).
Detailed routing left no marker after 19 rounds in 18 minutes (7,585
markers in round 0, 788, 524, 44, then 10 from round 8 to 17), and the
final stage reported +31.2 ps setup at SS and +16.8 ps hold at FF on
extracted parasitics (R11: +1.4 and -32.7 ps). The views' clock report at
the slow corner read 376.9 to 453.6 ps of insertion (at most 595), 76.7 ps
of skew (at most 100; 136.1 ps in R11) and 0.8 ps of tap spread.

The top's whole sign-off run, flat timing, the target checks and the end
of ``make signoff`` had not run when this record was written, so the top's
sign-off figures remain R11's.
