.. ============================================================================
.. r27_top_trial_grt_views.rst
.. The top on the die of the repair allowance, with the port hold margin,
.. on views of R26's globally routed partition
.. ============================================================================

==============================================================================
R27: top trial on R26's global-route partition views, port hold margin
==============================================================================

While R26's partition was in detailed routing, the top was built in a
scratch clone at commit abfabae on 3 threads, by a scratch script that ran
the committed stage scripts in order: the partition's abstract from
R26's ``5_1_grt.odb`` (``ABSTRACT_SOURCE=5_1_grt``, one session per
corner), then the top's floorplan, global placement, placement, clock
tree, global route and detailed route stages, on R26's top netlist. It
is the first top on the 319.14 um die of the repair allowance and the
first with the 25 ps input-port hold margin in the top's flow SDC alone
(without the 250 ps slew limit of R16 and R18). Its partition views come
from global routing, not from the routed partition, so its figures only
forecast R26's top.

================== ======== ============= ============ ========== ==========
Stage              Cells    Utilization   WNS (ps)     TNS (ps)   Time (s)
================== ======== ============= ============ ========== ==========
floorplan          22,164   85.5%         --           --         93
global placement   21,540   85.6%         -284.0       -433.2     268
placement          22,199   85.6%         -584.1       -21,073.1  139
clock tree         24,299   85.9%         -93.5        -2,738.1   743
global route       24,471   85.9%         +19.7        0.0        850
================== ======== ============= ============ ========== ==========

Utilization is the flow's figure for the arm's free rows. Placement's
-584.1 ps comes from legalization, as in R13 (-514.1 ps there): the
detailed placer moved cells up to 132.5 um, among them the buffers of the
AHB slave's node base register, which feed the ingress head entries and
the statistics counters. The clock tree stage's repair took it to
-93.5 ps and global routing's to +19.7 ps.

The clock tree stage inserted 998 hold buffers for 474 endpoints (R18,
without the margin: 696 for 317; R16, margin and slew limit: 1,040 for
398). The H-tree's four taps arrived within 0.5 ps of each other at SS
(0.4 ps at FF). At global routing ``repair_design`` inserted 117 buffers on
86 nets (87 slew violations), setup repair met its one endpoint, and the
two hold rounds inserted 54 and 1 buffers for 46 and 1 endpoints, ending at
+0.2 ps against the margin (so about +25 ps on the port paths against
sign-off's budget).

Detailed routing on 3 threads, beside R26's partition route on 12, left
7,623 markers after round 0, 720 after round 1 and none after round 17,
in 9,038 s. The final stage (164 s) read +17.0 ps setup.

Sign-off of the trial
=====================

``signoff run signoff/serchio_hn.toml --only slack,clocks,electrical -j 3``
in the scratch clone, with its own output folder, on the trial's final
database and the global-route partition views:

====================== ================================ ================================
Item                   R15 (first outline, no margin)   R27 (trial)
====================== ================================ ================================
setup, SS              +31.2 ps                         +17.0 ps
hold                   -15.3 ps at FF (29 endpoints,    -1.5 ps at FF (4 endpoints, in
                       port paths), -15.1 ps at SS      both modes: egress crossbar lane
                                                        5's input buffer, QN to the next
                                                        bit's SI); every port path met
slews over 0.32 ns     64 pins at SS, to 0.493 ns       2 pins at SS, to 0.348 ns
                                                        (``_20275_/A``, ``output2774/Y``)
clocks                 pass                             fail: one register clock pin at
                                                        71.7 ps at TT
                                                        (``u_request_crossbar
                                                        .lane_request[46]``, at most 60)
====================== ================================ ================================

What it decided
===============

* The 25 ps input-port hold margin, without the slew limit, mends the
  port hold misses of R15 (every port path met) and leaves 4 internal
  scan endpoints at -1.5 ps; the margin stays in the top's flow SDC.
* The global route stage's 20% slew margins took the top's slew misses
  from 64 pins to 2.
* A new clock-pin slew miss appeared on one request crossbar register,
  ``u_request_crossbar.lane_request[46]``. Read on the clock tree
  stage's database, its clock net ``clknet_6_14_0_top_clock_root_clk`` is
  not a leaf: its BUFx12 drives 15 leaf buffers (BUFx8) and this one
  register, which the tree builder hung on the upper level, so the
  register sits on a net spread over the area of 15 leaves. A split of
  leaf nets of more than 15 registers, as the partition's stage makes, was
  tried on this top's placement and split no net: of the top's clock
  nets only two have more than 15 sinks (16 and 19), and neither is a
  leaf, so it is not in the flow.
* The top's clock tree stage now moves each register that hangs on an
  upper-level clock net to the nearest buffer's net a level down. Run
  again on this trial's placement (3 threads, scratch), it moved two
  registers (``u_request_crossbar.lane_request[46]`` and
  ``u_ingress1.capture_flit_q[65]``); the stage ended with the same setup
  figures (-93.5 ps), 886 hold buffers for 406 endpoints (998 for 474
  without the move) and the taps as before. That database was not routed.
* The figures are on views of a partition that was not yet routed, so
  R26's top must confirm them.
