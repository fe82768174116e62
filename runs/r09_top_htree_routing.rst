.. ============================================================================
.. r09_top_htree_routing.rst
.. Top H-tree and routing on the partition's routing views
.. ============================================================================

==============================================
R09: top H-tree and routing on partition views
==============================================

The top was built from synthesis to detailed routing with the flow of
commit c4854b4, which routes globally without timing repair and without
the later pin-edge strips and grid shift. Its partition views were written from the
partition's globally routed database with the new grid (R08), with
placement parasitics, because the routed partition did not exist yet. The
LEF of those views has the partition's pins and grid as routed.

The H-tree came out as built by the script:

::

    htree_drive              BUFx16f_ASAP7_75t_L  (  2.25, 155.38)  htree_centre 152.7
    htree_centre             BUFx16f_ASAP7_75t_L  (155.40, 155.12)  top_clock_root 1.7, htree_south 81.4, htree_north 81.9
    htree_north              BUFx12f_ASAP7_75t_L  (155.88, 236.93)  htree_tap_u_partition1 24.8, htree_tap_u_partition0 26.6
    htree_south              BUFx12f_ASAP7_75t_L  (155.88,  73.84)  htree_tap_u_partition3 24.8, htree_tap_u_partition2 26.6

=================================== ================= =================
Figure (placement parasitics)       slow              fast
=================================== ================= =================
tap arrivals, midway (ps)           173.3 to 173.6    111.6 to 111.9
tap spread (ps)                     0.4               0.4
partition tree from its view (ps)   221.7 to 281.6    143.4 to 199.3
top registers (ps)                  392.5 to 490.5    240.7 to 311.8
insertion, both levels (ps)         490.5             311.8
skew, registers of both levels (ps) 98.0              71.1
=================================== ================= =================

These figures take the partition's registers from its view, which gives
the earliest and latest register only. The partition's memory clock pins,
180 ps ahead of its registers (R06), are not in them, so the skew over all
sinks is larger and is left to the clock report on the final views.

The flow's figures by stage are listed below.

=========== ======= ============ ============ =========================
Stage       Cells   WNS (ps)     TNS (ps)     Note
=========== ======= ============ ============ =========================
placement   21,651  -566.4       -19,399.5    ideal clocks
clock tree  23,532  -68.1        -1,799.1     setup and hold repaired
global route 23,532 -11.2        -121.2       0 overflow, no repair
=========== ======= ============ ============ =========================

At placement the top's clocks are ideal. This record first put the 566 ps
down to the partition views' clock latency, which is wrong: with an ideal
clock OpenSTA takes the view's clock tree delay off the required time
("macro clock tree delay" in the path report), so paths across the
partition edge read true. A later look at the placed database of run R10's
top trial showed the worst paths inside the top, from the AHB slave's node
base register to the ingress head entry, through long placement wires
(a BUFx2 at 248 ps and an XNOR2 at 303 ps):

::

    u_ahb_slave.node_base_q[19]  ->  u_ingress0.head_entry_q[66]/D   -551.8 (VIOLATED)

The worst path after global routing also runs inside the top, from the AHB
slave's base register to the node statistics counters.

Detailed routing went from 8,030 markers in its first round to 812 in the
fourth and then stayed between 168 and 277 for more than ten rounds. The
markers of round 10 are M5 spacing (145 of 174 on M5 and M6) at
x = 140 to 180 um and y = 0 to 40 um and 260 to 310 um, in the pin
channels of the two route-table pairs at the ends of the arm. The run was
stopped there, and its database was not used further.

Not checked here: ECO, GDS and sign-off of the top, which wait for the
routed partition.
