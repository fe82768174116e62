.. ============================================================================
.. r38_rtl_repairs_make_signoff.rst
.. make signoff on the repaired RTL, from a clean clone
.. ============================================================================

=====================================================================
R38: make signoff on the repaired RTL
=====================================================================

Commit 8b3cce5 changed the RTL after the freeze: the AHB-Lite port takes
address phases on the bus HREADY and ends with ERROR a data phase that a
reset leaves open, and the partition's pool write gate counts each step in
flight for only the writes it can make. Both levels were therefore built
again. ``make signoff THREADS=12`` ran in a fresh clone of 8b3cce5 with an
empty build folder from 02:58. It stopped twice in the partition's ECO
chain, and the clone was brought forward to the fix each time; the stages
before the ECO were not run again, since their inputs did not change.

The passes are listed below.

============ ========= ===============================================================
Pass         Commit    End
============ ========= ===============================================================
first        8b3cce5   02:58 to 04:20: partition touch-up round stopped at its clock
                       split (``invalid command name "NULL"``)
second       6cadcee   04:30 to 05:00: partition final, then its abstract stopped on the
                       typical corner (``can't read "corner_code(typical)"``)
third        0994ada   05:02 to 07:40: both levels to GDS, views, both sign-off runs and
                       own checks
============ ========= ===============================================================

Partition stages
================

The stage times are listed below, from the pass that made the final
database (the first pass for the stages up to the detailed route).

============================ ==========
Stage                        Time (s)
============================ ==========
synthesis                    102
floorplan                    51
global placement             692
placement and repair         115
clock tree                   382
global route and repair      748
detailed route               1,204
ECO                          1,012
first touch-up               715
second touch-up              585
final                        199
============================ ==========

The partition's outline follows from its scan netlist, which the RTL
change made smaller: 133.056 x 151.200 um (R37: 131.760 x 153.360), and
the top's die 314.82 um square with a 48.708 um arm (R37: 319.14 and
55.62). At global routing the partition filled 52.3% of its core (62,933
cells, setup +0.1 ps). The detailed route ended with no marker. The
figures of the ECO chain, from each round's own extraction, are listed
below.

====================== ============== ============= ============= ==================
Round                  setup at SS    hold at FF    hold at TT    clock pins > 60 ps
====================== ============== ============= ============= ==================
before the ECO         -17.5 ps       -4.7 ps       +2.7 ps       124 (104.5 ps)
after the ECO          -12.9 ps       -4.3 ps       +3.2 ps       2 (60.4 ps)
after touch-up 1       +9.9 ps        -1.6 ps       +7.7 ps       0 (55.5 ps)
after touch-up 2       +9.9 ps        +2.3 ps       +8.9 ps       0 (55.5 ps)
====================== ============== ============= ============= ==================

The ECO's repair read +15.1 ps of setup on its own estimate (margin 15 ps)
and -12.9 ps once its 1,055 nets were routed, on the reset tree from the
partition's ``rst_n`` port into the waiter engine's ready counts::

    rst_n (in)                            915.8
    input6633/Y (BUFx2_ASAP7_75t_SL)      965.1
    u_waiters/_18999_/Y (BUFx2_ASAP7_75t_SL)   slew 107.9   1229.7
    u_waiters/ready_count[13]$_SDFF_PN0_/D     1418.3
                             -12.9   slack (VIOLATED)

The first touch-up round, as committed in 517edfe, stopped when it split a
leaf clock net: its buffer took the name ``eco_clock_split_1``, which the
ECO had already given, and ``dbInst_create`` returned NULL. The touch-up
now numbers its buffers after the ECO's, and repairs a miss to 5 ps of
setup and 2 ps of hold instead of to zero. In the second pass that round
(then with the split threshold at 55 ps) split four leaf nets of the
window's slot registers and left scan-in hold at -5.3 ps at FF once they
were routed::

    g_bank[0].u_pipeline/op[207]$_SDFF_PP0_/QN   223.3
    u_window/g_entry[4].g_slot[3].slot[14]$_DFF_P_/SI   226.7
    clock at the capture register      217.0 (launch 177.0)
                              -5.3   slack (VIOLATED)

Commit 0994ada therefore splits only pins over the limit in the touch-up
rounds and adds a second touch-up (stage ``5_5_touchup``), which the final
stage reads. In the third pass the first touch-up split one leaf net and
left hold at -1.6 ps at FF, and the second touch-up mended it with one hold
buffer.

Top stages
==========

The top took 53 s to floorplan, 152 s to place globally, 62 s to repair,
298 s for its tree, 976 s for global routing, 1,155 s for detailed routing
(no marker), 1,013 s for its ECO and 979 s for the first touch-up; the
second found nothing to mend and copied its input. Setup read -123.8 ps
after the tree (the AHB slave's NODE_BASE register to the ingress head
entry, as in R09) and +0.9 ps after global routing. The ECO's extraction
read setup +29.5 ps at SS, hold -6.6 ps at FF and 19 pins over the slew
limit before its repair, and +29.3 ps, +4.7 ps and 13 pins after it. The
first touch-up buffered one slow net, which left 11 pins over the limit,
all on west-edge port nets that the ECO rounds keep (section below).

Sign-off runs and own checks
============================

The figures are listed below against R37's.

============================ ===================== =====================
Figure                       R37                   R38
============================ ===================== =====================
partition verdict            SIGNOFF PASS (26)     SIGNOFF PASS (26)
partition setup at SS        +6.2 ps               +9.9 ps
partition hold at FF         +4.7 ps               +2.3 ps
partition IR drop            0.170%                0.150% (VSS)
partition logic cells        52,441                52,169
partition placed cells       63,650                63,469
top verdict                  SIGNOFF PASS (28)     SIGNOFF FAIL (25)
top setup at SS              +32.7 ps              +29.5 ps
top hold at FF               +5.0 ps               +4.7 ps
top pins over slew at SS     0                     11
top port register skew, SS   met                   72.1 ps (at most 58.8)
top routing markers          0                     1 (M6 spacing)
top IR drop                  0.914%                0.836% (VSS)
top placed cells             24,385                24,824
flat setup at SS, func       +6.2 ps               +9.9 ps
flat hold at FF, func        +4.7 ps               +2.3 ps
clock insertion at SS        471.4 ps              476.1 ps
clock skew at SS             85.1 ps               88.9 ps
tap spread at SS             1.8 ps                1.5 ps
hold buffers, partition      3.55%                 3.47%
SLVT share, partition / top  18.08% / 16.01%       18.28% / 21.10%
partition utilization        52.30%                52.48%
============================ ===================== =====================

The own checks all passed: scan shift, xprop (with the bus HREADY from a
default slave in its bench), flat timing in both modes at three corners,
the clock report and the target checks. The top's views now include its
LEF abstract (496 pins, 314.82 x 314.82 um) and its Liberty at SS, TT and
FF, each written in a session of its own.

The top's sign-off run reported::

    FAIL  electrical   9 of 13 items passed
      fail slew/func/SS: 11 pins over; worst input2866/A 0.3723 ns (at most 0.32),
           input2918/A 0.3708 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
      fail port_skew/func/SS/clk: 0.072088 ns (at most 0.0588),
           u_ingress0.capture_flit_q[66]$_DFF_P_/CLK at 0.4761, mean 0.404;
           21 of 455 port registers over
    FAIL  routing      5 of 6 items passed
      fail rules/Metal_Spacing/M6: 1 ...: htree_drive_clk and net5265 at 134.008 158.176 um

The eleven slow pins are all on west-edge port nets: their pins stand on
M6 over the western partitions and their buffers at the arm's west edge,
about 140 um away, and the ECO rounds keep port nets and their cells. The
slow inputs are driven by the ports' ``BUFx4`` driving cell (372.3 ps at
``input2866/A``), the slow outputs by ``BUFx2`` port buffers (342.0 ps at
``output3183/Y``). R37 had none over.

A trial stage (``flow/serchio_hn/port_slew.tcl``, ``make ports-top``) ran
on the top's routed database before the ECO, with 4 threads beside the
top's flow. It found the same eleven nets, gave them a rule of three times
the minimum width on M6 and M7, resized seven output buffers to
``BUFx4f`` and routed the 18 nets again. The router's first pass over the
die left 724 markers and its second still 639 at 40%, so the trial was
stopped and the stage is not in the chain. The wide wires beside the dense
M6 pin column are the first suspect.

The flat clock report shows where the port skew comes from: the latest
sinks of the whole node are ``u_ingress0``'s capture registers, at 475.2 to
476.1 ps at SS, while that ingress's own storage registers are the
earliest, at 387.2 ps. The capture registers therefore sit on a late
branch of the top's tree. Why the tree stage put them there, and the M6
marker where the clock trunk enters the arm beside the clock pin, were not
analysed in this session.

With the three rows added to ``signoff/pending``, a run of the top's
electrical, clocks and routing checks alone (``--only``) on R38's views
read each as open (``SIGNOFF PARTIAL``, open: routing, clocks,
electrical), so each row covers exactly its miss.

Not run: the trial stage to its end, and any sign-off run on a top with it.
