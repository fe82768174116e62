.. ============================================================================
.. r29_top_trial_register_move.rst
.. The top with the register move in its clock tree stage, on views of
.. R28's globally routed partition, and the ECO stage on it
.. ============================================================================

==============================================================================
R29: top trial with the register move, on R28's global-route partition views
==============================================================================

While R28's partition was in detailed routing, the top was built in a
scratch clone at commit f6a638a on 3 threads, by a scratch script that
ran the committed stage scripts in order, as in R27: the partition's
abstract from R28's ``5_1_grt.odb`` (``ABSTRACT_SOURCE=5_1_grt``, one
session per corner), then the top's floorplan, global placement,
placement, clock tree, global route, detailed route and final stages, on
R28's top netlist. It is the first routed top whose clock tree stage
moves registers off upper-level clock nets (commit 1c25e1e). Its
partition views come from global routing, so its figures only forecast
R28's top.

================== ======== ============= ============ ========== ==========
Stage              Cells    Utilization   WNS (ps)     TNS (ps)   Time (s)
================== ======== ============= ============ ========== ==========
floorplan          22,164   85.5%         --           --         57
global placement   21,540   85.6%         -284.0       -433.2     151
placement          22,199   85.6%         -584.1       -21,073.1  96
clock tree         24,187   85.9%         -93.5        -2,738.1   454
global route       24,416   85.9%         +19.7        0.0        932
detailed route     --       --            --           --         4,127
final              91,348   98.4%         +31.1        0.0        97
================== ======== ============= ============ ========== ==========

Times are read off the logs' dates (the script's own timing lines were
lost); the final stage's cell count and utilization include taps and
fill. Through placement the figures equal R27's. The clock tree stage
moved two registers from upper-level clock nets to leaves
(``u_ingress1.capture_flit_q[65]`` and
``u_request_crossbar.lane_request[46]``) and inserted 886 hold buffers
for 406 endpoints (R27: 998 for 474). At global routing
``repair_design`` found 205 slew violations and inserted 203 buffers on
160 nets (R27: 117 on 86); the hold rounds inserted 24 and 2 buffers for
19 and 2 endpoints. The detailed route on 3 threads left 7,641 markers
after round 0, 751 after round 1 and none after round 21, in 66 minutes
of its own count
(R27: 151 minutes, beside R26's route).

Sign-off of the trial
=====================

``signoff run signoff/serchio_hn.toml --only slack,clocks,electrical -j 3``
in the scratch clone, with its own output folder, on the trial's final
database and the global-route partition views:

====================== ================================ ================================
Item                   R27 (no register move)           R29 (register move)
====================== ================================ ================================
setup, SS              +17.0 ps                         +31.1 ps
hold                   -1.5 ps at FF (4 endpoints,      -3.5 ps at FF (5 endpoints, in
                       egress crossbar lane 5)          both modes: egress crossbar lane
                                                        1's input buffer, QN to another
                                                        bit's SI; 5.7 ps in all); every
                                                        port path met
slews over 0.32 ns     2 pins at SS, to 0.348 ns        7 pins at SS, to 0.371 ns: the
                                                        output buffers of
                                                        ``rsp1_flit[17]``, ``[18]`` and
                                                        one more port (BUFx2), and four
                                                        logic pins
clocks                 fail: one register clock pin at  pass
                       71.7 ps at TT
====================== ================================ ================================

ECO stage on the trial
======================

The ECO stage (``flow/lib/eco.tcl``, unchanged) ran on the trial's
routed database in the same clone on 3 threads. On its own extraction
it read, before repair, setup +31.1 ps at SS and hold -13.8, -16.0 and
-19.2 ps at SS, TT and FF: the flow's SDC holds the 25 ps input-port
hold margin, which sign-off's modes do not, so the stage reads the port
paths 25 ps worse than sign-off. No register clock pin was over 60 ps
(worst 48.9 ps at TT), so no leaf net was split. The repair changed 324
cells and touched 322 nets, which global routing took without overflow.
The detailed route session left 1,376 markers after its first pass and
692 after its second, and then ended in DRT-0206: the router's
connectivity check found the M6 pin of the input port ``req1_flit[74]``
not reached by its net, whose load is a hold buffer of the clock tree
stage. The stage stopped with no database.

The stage now times the input ports against sign-off's budget (a
minimum input delay of 0 from the mean clock arrival) instead of the
flow SDC's 25 ps margin, and keeps the nets on the block's ports and the
cells on them (494 nets and 487 cells at this top) out of the repair, so
that their wires stay as routed. Run again on the same database on 6
threads, it read hold -3.5 ps at FF before repair, as sign-off did, and
changed 176 cells on 173 nets.
