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

The partition was built again from the floorplan at commit 8fbaa5a. The
clock tree stage ended at -1.4 ps on placement parasitics (62,290 cells,
54.4% utilization), and global routing kept 10 overflowing cells, which the
stage now leaves to the detailed router. Detailed routing converged and
left no marker, in 76 minutes on 8 threads:

=========== =========== =========== ===========
Round       Markers     Round       Markers
=========== =========== =========== ===========
0           23,682      5           29
1           4,598       6           29
2           3,425       7           6
3           247         8           1
4           31          9           0
=========== =========== =========== ===========

Round 0 had no M4 Rect Only marker left, and V4 cut spacing fell from 546 to
198. The final stage (fill, DEF, netlist, SPEF) first stopped at DPL-0050,
since the filler placer keeps each gap's implant and only the primary
threshold voltage's fillers were listed, and the GDS writer refused a file
name without the .gds suffix. Both were fixed (commit 616fc36).

On extracted parasitics the routed partition misses badly, at -629.2 ps
worst setup slack (slow corner, TNS -184,616.9 ps) and -92.0 ps worst hold
slack (fast corner):

::

    g_bank[3].u_pipeline/u_bank.u_macro/rclk   409.9   (ICGx4 GCLK, 44.2 fF, slew 308.9 ps)
    .../u_bank.u_macro/rdata_out[3]            649.7
    g_bank[3].u_pipeline/_4134_/Y  NAND2x1     698.0   (37.4 fF)
    g_bank[3].u_pipeline/_4266_/Y  OAI21x1    1234.8   (35.3 fF, slew 575.6 ps)
    u_waiters/free_count[8]/D                 1998.2   slack -629.2

The cause is placement. Each bank's pipeline lies tens of microns from its
memory's pin channel, pulled towards the window, the splitter and the
waiter engine, and its nets to the memory run around the memory row:

================ ============================ =====================
Unit             Cell centroid (um)           Memory pin edge (um)
================ ============================ =====================
bank 0 pipeline  37.1, 54.0                   x = 8.364, y > 115
bank 1 pipeline  42.6, 65.7                   x = 20.364, y > 115
bank 2 pipeline  60.9, 71.7                   x = 37.116, y > 115
bank 3 pipeline  73.5, 91.5                   x = 49.116, y > 115
waiter engine    54.4, 102.7                  x = 65.868, y > 107
================ ============================ =====================

Bank 3's read clock gate stands at (69.4, 146.6) um, east of the pool, and
its gated clock reaches the bank's clock pin at x = 49.1 um only by way of
the channel mouth, about 100 um of wire. Global routing had left the timing
unseen, because with cells overflowing its report fell back to placement
estimates (-6.6 ps). No ECO ran, since the ECO stage is out of the chain
(below). Keeping each bank's memory-side logic near its channel mouth, by
regions or by the placement of its read and clock-gate cells, is the next
step for the partition.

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

Sign-off runs
=============

The first whole sign-off run of the routed partition (``--record``, at
commit 616fc36) ended in SIGNOFF FAIL on rtl, slack, clocks and
electrical. The rtl check found 8 window slot bits without a partner in
the netlist: bit 0 of each entry's slot-used vector has no reset and is
written only with 1, so synthesis ties it to 1. With those bits listed
under ``[[retimed]]`` and the misses in ``signoff/pending``, a second whole
run at commit cbc5f3f ended as follows:

::

    SIGNOFF OPEN lock_partition (not signed off): 25 passed; open: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its record check compared the main figures with ``runs/signoff.csv`` and
passed.
