.. ============================================================================
.. r10_memory_pin_tracks.rst
.. Memory pins on the routing tracks at both levels
.. ============================================================================

==============================================
R10: memory pins on the routing tracks
==============================================

Run R08 ended with the partition's detailed routing stopped at the pins of
its lock banks. Each memory's pins are M4 stubs of 0.024 by 0.024 um on one
edge of the master, and the floorplans placed the memories by their
outlines, without regard to the routing tracks.

First build: pin edges on M5 tracks
===================================

The floorplan scripts now move each memory east by less than an M5 pitch
until its pin edge (west in R0, east in MY) lies on an M5 track
(``macro_x_on_track``), at both levels. The floorplan check gained a
``pin_tracks`` test, which rejects a case with one bank moved half a pitch
(``tests/cases/off_track_macro.tcl``, target ``check-floorplan-fails``):

::

    FAIL pin_tracks     g_bank\[0\].u_pipeline/u_bank.u_macro pin edge at 8.388 um, 0.024 um past a M5 track

The partition was built again from the floorplan at commit 81f3526. Its
clock tree stage ended at +0.4 ps on placement parasitics, 62,158 cells and
54.4% utilization. Global routing kept 26 overflowing cells of one track
each after 60 rounds, all within 4 um of the port edge at y = 0 to 14 um,
and stopped (GRT-0116). The stage now leaves up to 50 overflowing cells to
the detailed router (commit f82621c). The second global route kept 16.

Detailed routing passed every point at which R08 had stopped and raised no
DRT-0255, but it converged slowly:

=========== =========== ============
Round       Markers     Time (min)
=========== =========== ============
0           28,491      16.6
1           8,199       22.5
2           7,259       18.3
=========== =========== ============

The markers of round 2 lay on every layer from M1 to M5, among them 644
"Rect Only" on M4, which did not fall from round to round, 308 V4 cut
spacing faults and 1,012 M4 and 737 M5 end-of-line keep-out faults. The
memories' pin stubs lay 0.018 um off the M4 tracks: a bank's pins run from
y = 115.218 to 115.242 um, between the tracks at 115.212 and 115.260 um, so
every pin is reached by a jog. The run was stopped in its fourth round.

Second build: pins on M4 tracks
===============================

The floorplan scripts now also move each memory by less than an M4 pitch
(``macro_y_on_track``), south at the north edge and north at the south
edge, until its pin stubs lie on M4 tracks. The partition's memories now
stand 0.018 um below the core's north edge, and the floorplan check allows
up to one M4 pitch there and tests every pin stub for an M4 track.

Top trials
==========

Two trials of the top ran on the partition views of R09 with copies of the
flow scripts, only to judge the route tables' pin channels. With the pin
edges on M5 tracks alone (first trial), detailed routing again kept about
190 markers from round 10 on, M5 spacing faults and shorts on the route
tables' pins, against an M5 supply pair 0.072 um from the east table's pin
edge. The top's grid now puts its M5 pairs in the middle of the widest gap
between the route tables' pin edges, modulo the pitch (commit 022e0b6):

::

    pdn: M5 pairs every 4.32 um from 3.948 um, 1.524 um clear of the memory pin edges

With that grid (second trial) the markers fell further. The first two
trials were stopped, after rounds 13 and 12, to free their cores. A third
trial added the route tables' pins on M4 tracks (second build above) and
routed clean in round 23:

=========== ================== ================== ==================
Round       M5 tracks          and grid           and M4 tracks
=========== ================== ================== ==================
0           8,125              7,591              7,310
3           230                89                 36
7           200                69                 5
8 to 12     199 to 190         31                 5
23          --                 --                 0
=========== ================== ================== ==================

The placed database of the first trial also showed that the top's placement
slack of -566 ps (R09) lies inside the top, not at the partition edge (see
R09).

ECO trial on the top
====================

The ECO stage (``flow/lib/eco.tcl``) ran for the first time on the third
trial's routed database. On extracted parasitics setup held (+47.8 ps) and
hold missed by 30.1 ps at 128 endpoints; ``repair_timing`` inserted 153
hold buffers and the stage destroyed the wires of 444 nets. Its detailed
route then took every net again (track assignment of about 112,000
vertical wires, 245,903 guides) over the wires that were still in the
database, and its first round reached 100,319 markers at 80%:

::

    eco: 444 nets rerouted
    Completing 70% with 100319 violations.

The trial was stopped there. The final stage now reads the detailed route
(``FINAL_SOURCE = 5_2_route``), and the ECO stage stays out of the chain
(``make eco-partition``, ``make eco-top``) until it keeps the unchanged
nets' wires.
