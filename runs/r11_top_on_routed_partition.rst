.. ============================================================================
.. r11_top_on_routed_partition.rst
.. Top level on the routed partition's views
.. ============================================================================

==============================================
R11: top level on the routed partition's views
==============================================

The top was built with ``make final-top`` from the routed partition of run
R10: its abstract LEF and its slow, typical and fast timing views, each
written in a session of its own from ``6_final`` and its SPEF, without
port drivers or derates. The flow scripts are those of commit 616fc36.

Clock tree
==========

The views put the partition's registers 216.4 to 360.8 ps behind its clock
pin at the slow corner (140.5 to 256.6 ps at the fast corner), wider than
the 129 to 309 ps of R06, because bank 3's read clock runs around the
memory row (R10). The script's H-tree reached the four partition clock
pins within 0.2 ps of each other. With five delay buffers after the
register root, the top's registers were brought to the partition's
midway arrival:

=========================== ========= ========= =========
Slow corner (ps)            minimum   mean      maximum
=========================== ========= ========= =========
top registers               426.4     458.4     526.1
top memories                452.7     474.1     495.6
partition registers         388.8     461.0     533.3
=========================== ========= ========= =========

Insertion delay is 533.3 ps (at most 595) and skew over these sinks 144.6
ps (at most 100), on placement parasitics. The tree stage ended at +8.6 ps
setup and +3.4 ps hold with 777 hold buffers.

Routing
=======

Global routing ended with no overflow and +1.2 ps worst setup slack on
global-route parasitics. Detailed routing, with the route tables' pins on
M4 and M5 tracks and the new M5 pair offset (R10), left no marker after 23
rounds (22 minutes on 8 threads):

=========== =========== =========== ===========
Round       Markers     Round       Markers
=========== =========== =========== ===========
0           7,602       6 to 14     3
1           805         15, 16      2
2           453         17 to 22    1
3           40          23          0
=========== =========== =========== ===========

The first ``make final-top`` stopped at the GDS, since that make still read
the GDS rule with the .partial file name; a second call wrote it. The final
stage reported +1.4 ps setup at SS and -32.7 ps hold at FF.

Sign-off and flat timing
========================

The whole sign-off run of the top (``--record``, 10 jobs, 26 minutes, DRC
in 205 windows taking most of it) ended in SIGNOFF FAIL: 20 checks passed,
among them equivalence, rtl, gate-level simulation, IR drop (0.771% on VSS,
0.768% on VDD, at most 2.5%), power (124.1 mW with each copy's own run),
mutants and the function checks. Failed were structure, crossings,
routing, drc, lvs, slack, clocks, electrical and levels:

- 48 shorts between west-edge M6 pins and the M6 supply straps at the die
  edge, which the detailed router did not report, since the pins are fixed
  shapes. The pins stand every 0.384 um without regard to the straps'
  5.4 um pitch. LVS sees them as two shorts of VDD and VSS to request-link
  pins, and DRC as M6 bends and spacing faults at the west edge.
- Six M6 widths that are an even multiple of the minimum width, on the
  H-tree's wide M6 wires near its north tap and the centre.
- levels, since the partition's own run failed.
- One TIELO cell drives 159 pins across the die (4.53 ns slew), since the
  flow has no tie fanout repair.
- 58 ports meet logic without a buffer.
- Hold at -32.8 ps (SS) and -18.9 ps (FF), and the ingress capture
  registers 83.4 ps from the mean clock arrival at the ports (58.8 ps
  allowed).
- Two constant response bits, seven unread AHB-Lite inputs and the reset
  bypass in shift mode, which the configuration had not listed; they are
  now listed with their reasons, and the structure and crossings checks,
  run alone after that change, pass (7 of 7 and 6 of 6 items).

Flat timing (``make flat-timing``) of both levels, with each partition copy's
SPEF, 5% OCV and CRPR, gave the following worst slacks (ps):

=========== ============ ============ ============ ================= ================
Mode        Corner       Setup        Hold         Setup, partition  Hold, partition
                                                   ports             ports
=========== ============ ============ ============ ================= ================
func        slow         -626.7       -54.5        +28.7             +21.2
func        typical      -217.3       -75.0        +276.9            +19.1
func        fast         +0.3         -91.1        +401.9            +16.5
shift       slow         +3,425.6     -54.6        +3,425.6          +21.2
shift       typical      +4,059.3     -45.0        +4,059.3          +19.1
shift       fast         +4,412.2     -48.4        +4,412.2          +16.5
=========== ============ ============ ============ ================= ================

Paths through the partition ports hold in every session, so the misses lie
inside the partition. Each session took 209 to 313 s on one thread, with
272,636 leaf instances. An excerpt of the slow func session's report:

::

    Flat timing of serchio_hn, mode func, corner slow (SS)
    leaf instances     272636
    parasitics         every loaded net; 4209 drivers without loads left out
    derates            cells and nets 0.95 early, 1.05 late; memories 0.90 and 1.10
    CRPR               on, same_pin
    Startpoint: u_partition1/g_bank[3].u_pipeline/u_bank.u_macro
    Endpoint: u_partition1/u_waiters/free_count[8]$_SDFF_PN1_
    setup_wns_ps       -626.7
    hold_wns_ps        -54.5

The shift sessions also report the unconstrained walk registers (README).
The clock report of the final views gives the following (slow corner,
without derates):

=========================== ============ =============
Figure                      Measured     Target
=========================== ============ =============
tap spread                  0.5 ps       20 ps
insertion delay, latest     524.6 ps     595 ps
skew over 39,309 sinks      136.1 ps     100 ps
=========================== ============ =============

The latest sinks are bank 3's read clock pins in every copy (the long
gated clock of R10) and the ingress capture registers; the earliest are
window slot registers of the partitions.

A second whole run at commit cbc5f3f, with the constant and unread ports
and the reset bypass listed, ended as follows; its record check compared
the main figures with ``runs/signoff.csv`` and passed:

::

    SIGNOFF OPEN serchio_hn (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks,
      electrical, levels; not applicable: frozen, antenna, rebuilt, faults
