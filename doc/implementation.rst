.. ============================================================================
.. implementation.rst
.. Floorplan, grid, pins and flow settings of both levels
.. ============================================================================

=============================
Serchio-HN implementation
=============================

Serchio-HN is built in ASAP7 as two levels. The lock-bank partition
``lock_partition`` is hardened once and placed four times, and the top
``serchio_hn`` holds the four copies, the route tables and the top logic.
Each level is synthesized by Yosys and laid out by OpenROAD through the
project's own Tcl scripts in ``flow/``. The scripts read the kit's files in
place from ``$FLOW_HOME/platforms/asap7`` and unzip its Liberty into
``build/flow/liberty``. Every stage writes its database to
``build/flow/<level>/`` and reruns only when the content of one of its inputs
changes.

1 Flow
======

1.1 Stages
----------

The stages of each level are listed below with their scripts and outputs.

=============== ===================================== =========================== ======================================
Stage           Script                                Output                      Contents
=============== ===================================== =========================== ======================================
synthesis       ``flow/lib/synth.tcl``                ``1_synth.v``               mapped netlist, cell and flop counts
floorplan       ``flow/<level>/floorplan.tcl``        ``2_floorplan.odb``         scan swap, outline, macros, pins,
                                                                                  blockages, taps, power grid
global place    ``flow/lib/place.tcl``                ``3_global_place.odb``      global placement, scan chains
placement       ``flow/lib/resize.tcl``               ``3_place.odb``             repair, detailed placement
clock tree      ``flow/lock_partition/cts.tcl``       ``4_cts.odb``               partition tree, hold repair
abstract        ``flow/lib/abstract.tcl``             ``<level>.lef``,            routed level's LEF and one
                                                      ``<level>_*.lib``           Liberty view per corner
=============== ===================================== =========================== ======================================

The shared procedures are in ``flow/lib``: ``platform.tcl`` (views,
corners and cell choices), ``openroad.tcl`` (libraries, constraints, checks
and reports), ``floorplan.tcl`` (queries and pin rows) and ``scan.tcl``
(scan swap and stitching). The settings of each level are in
``flow/<level>/setup.tcl``.

1.2 Make targets
----------------

The targets below are defined in ``mk/flow.mk``. Tools run with ``THREADS``
threads (8 unless the Makefile is told otherwise).

======================= ==========================================================
Target                  Result
======================= ==========================================================
``synth-partition``     ``build/flow/lock_partition/1_synth.v``
``floorplan-partition`` ``build/flow/lock_partition/2_floorplan.odb``
``place-partition``     ``build/flow/lock_partition/3_place.odb``
``cts-partition``       ``build/flow/lock_partition/4_cts.odb``
``abstract-partition``  partition LEF and Liberty for the top
``synth-top``           ``build/flow/serchio_hn/1_synth.v``
``floorplan-top``       ``build/flow/serchio_hn/2_floorplan.odb``
``place-top``           ``build/flow/serchio_hn/3_place.odb``
``check-floorplan``     floorplan and scan targets on the partition
``clock-leaf-slew``     register clock-pin slews at TT on the global router's
                        parasitics of the partition's clock tree stage (a report)
``ci-flow``             partition through global placement, the check above, and
                        the check's rejection of a rotated lock bank
======================= ==========================================================

Each stage has a stamp file beside its output that holds the SHA-256 of
its inputs (sources, scripts, constraints and the previous stage's output).
The stamp is rewritten only when a hash differs, so a fresh checkout with
new file dates reruns nothing.

1.3 Checks in the flow
----------------------

The flow stops with an error in the following cases. They hold from the
floorplan on, and the partition's global placement is run by CI.

=============================== ============================= ==========================
Fault                           Detected by                   Stage
=============================== ============================= ==========================
constraint that matches nothing any warning while the SDC     floorplan, every later read
                                is read
unconstrained endpoint          ``check_setup``               global place (after the
                                                              chains are stitched)
unclocked register, loop, port  ``check_setup``               floorplan, global place
without delay
illegal macro placement         own check: fixed, inside the  floorplan, global place,
                                die, on grid, no overlap,     placement
                                orientation
unconnected supply              own check of every supply     floorplan, global place,
                                pin, ``check_power_grid``     placement
=============================== ============================= ==========================

2 Constraints
=============

2.1 Modes
---------

The constraints are written by mode, in ps and fF. Sign-off reads the
``func`` and ``shift`` files. The flow reads the ``flow`` file, which is the
functional constraint set with ``test_mode`` and ``scan_en`` left free, so
that placement and hold repair also see the scan paths.

=================== ========== ========= ==========================================
File                Mode       Period    Case analysis
=================== ========== ========= ==========================================
``*.func.sdc``      func       1176 ps   ``test_mode`` = 0, ``scan_en`` = 0
``*.shift.sdc``     shift      10000 ps  ``test_mode`` = 1, ``scan_en`` timed
``*.flow.sdc``      flow only  1176 ps   none
=================== ========== ========= ==========================================

Every mode sets a setup uncertainty of 35 ps and a hold uncertainty of
10 ps, derates of 5% early and late on cells and nets, and 10% on the fake
memories, whose only view is typical.

2.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers, through the
sign-off helper ``at_mean_arrival``. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 4 fF at both levels. Every minimum
delay in the mode files is 0.

The top's flow file alone carries one implementation margin: a minimum
input delay of -25 ps on every input port but ``clk`` and ``rst_n``, so
that hold repair pads the port paths beyond sign-off. Detailed routing
took R15's port paths 7 to 15 ps below the hold that global routing had
repaired. Run R16 tried the margin together with a 250 ps slew limit in
place of the kit's 320 ps, and run R18 the slew limit alone: hold at FF
went from -15.3 ps to -2.4 and -6.6 ps, and slews over the limit from
64 pins to 14 and 6, but in both the ingress capture registers' clock
arrived 96 to 105 ps after the mean arrival, against sign-off's 59 ps,
with one of their clock pins at 143 to 152 ps of slew at TT, where R15
had passed. Both runs share the placement that the slew limit gave, so
the slew limit stays out, slews are left to the repair margins of the
global route stage and to the ECO stage, and the hold margin is back
alone. Its first run without the slew limit, the trial top R27, met hold
on every port path in sign-off (-1.5 ps at FF on four internal scan
endpoints).

============== ======================================== ============ =========
Level          Ports                                    func (max)   shift
============== ======================================== ============ =========
top            ``ahb_*``                                647 ps       4000 ps
top            every other port but ``rst_n``           470 ps       4000 ps
partition      every port                               588 ps       4000 ps
============== ======================================== ============ =========

2.3 Exceptions
--------------

The exceptions are listed below, each with its reason in the SDC.

=============== ================================================ ==========================================
File            Exception                                        Reason
=============== ================================================ ==========================================
top, all modes  ``set_max_delay`` of one period with             ``rst_n`` is asynchronous and is bounded
                ``-ignore_clock_latency`` from ``rst_n``         in place of its port budget
top, all modes  ``set_false_path -hold`` from ``rst_n``          the release is taken through the
                                                                 synchronizer, so removal is void
both, flow      multicycle 5 (setup), 4 (hold) from              static in every mode, or switching only
                ``test_mode`` and ``scan_en``                    under the 10 ns shift clock
=============== ================================================ ==========================================

The flow multicycle leaves 5.26 ns (partition) and 5.38 ns (top) for
``scan_en`` inside the level, which is less than the 5.96 ns that the shift
mode allows, so a flow that meets it also meets shift.

3 Synthesis
===========

Synthesis reads the RTL with ``read_slang`` and the kit's Liberty at the
slow corner (SS, 0.63 V, 100 C). The settings below follow the kit's
behaviour at this size.

=========================== ================================================================
Setting                     Value
=========================== ================================================================
threshold flavours          LVT, RVT, SLVT (LVT gives the flops, ties and clock buffers)
adders                      no full-adder map; Kogge-Stone carry, then ABC
ABC                         delay script at -D 1176, driver ``BUFx2_ASAP7_75t_L``, load 3.9 fF
flops                       ``DFFHQNx*`` (``DFFHQx4`` is not used, it has no scan twin)
cells not used              ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``, ``DFFHQx4``
hierarchy                   units over 2000 gates keep their boundary, smaller ones are
                            flattened
register names              ``splitnets`` and ``rename -wire``, so that each flop carries
                            its register's name
black boxes                 the three fake memories from Liberty, and ``lock_partition``
                            at the top
=========================== ================================================================

4 Scan
======

The scan flops are put in by the project's scripts, because OpenROAD's own
scan insertion does not run on this kit. At the floorplan every
``DFFHQNx<n>`` becomes the ``SDFHx<n>`` of the same flavour, with SE on
``scan_en``. After global placement the flops are ordered along a
serpentine of 5.4 um bands and cut into equal chains.

============ ======= ======================= ==============================================
Level        Chains  Ports                   Left out
============ ======= ======================= ==============================================
partition    4       ``scan_in[3:0]``,       none
                     ``scan_out[3:0]``
top          4       ``scan_in[19:16]``,     the eight flops with an asynchronous reset:
                     ``scan_out[19:16]``     the reset synchronizer's two and six port
                                             output flops
============ ======= ======================= ==============================================

``SDFHx*`` has only QN, so every flop inverts the shifted bit, and a chain
of odd length delivers its input inverted. ``scan_chains.rpt`` lists each
chain's length, its parity and its flops in shift order.

5 Partition floorplan
=====================

5.1 Outline
-----------

The outline is computed by the floorplan script from the scan netlist. The
area to place is the cell area after the scan swap, an allowance for its
growth in repair at placement, an allowance of five hold buffers
(``BUFx2_ASAP7_75t_L``) for each memory input that carries logic, an
estimate of the taps, and the five memories. The core is that area over
the target utilization of 52%.

The repair allowance is set from measurement and is now 0%. Placement
removes the buffers that synthesis put in and adds its own, so the net
growth follows how far timing is missed. On the current RTL, which
placement brings within 2 ps of timing, the cell area fell by 0.6% from
the scan netlist to the repaired placement. On an earlier netlist that
missed timing by 500 ps at global placement, it grew by 4.7%. The die is square, so

   2 H + c = 2 W + a,

where ``c`` is the horizontal channel (12 um) and ``a`` the vertical arm
(52 um). A partition is therefore taller than wide by (a - c) / 2 = 20 um.
The height is rounded to 2.16 um, a whole number of rows (0.27 um) and of
M4 pitches (0.048 um), and the width to 0.432 um, a whole number of sites
(0.054 um) and of M3 and M5 pitches, so that the mirrored copies keep their
pins and straps on the top's tracks. The core is one row shorter than the
die at the north and south edges, where the boundary rails would have no
room for their vias.

The figures of the current netlist are listed below. The script writes them
to ``2_floorplan_outline.rpt`` at each run.

=============================== ============== ==============
Item                            Plan           Current RTL
=============================== ============== ==============
cells after synthesis           23,000         58,620
scan flops                      4,000          8,735
cell area after scan swap       --             8,249 um2
repair allowance                --             495 um2 (6%)
memory inputs carrying logic    362            346
hold buffer allowance           106 um2        126 um2
taps                            --             82 um2
memories                        1,475 um2      1,475 um2
core area at 52%                9,504 um2      20,052 um2
outline (W x H)                 88 x 108 um    133.056 x 151.200 um
=============================== ============== ==============

The current RTL has 2.6 times the plan's cell count, mostly in the
combining window (15,400 cells), the waiter engine (12,400), the splitter
(11,400) and the four bank pipelines (3,800 each). The outline follows
it, and with it the die.

5.2 Memories
------------

The five memories stand in one row against the north edge of the core,
upright, because their pins are on M4 on one side edge. From west to east
the row holds two pairs of lock banks, each pair facing across a pin
channel (MY west of it, R0 east of it) with the backs of the pairs
together, and then the waiter pool in MY with its pins facing east towards
the ports. The memories are found by master name and placed in name order.

Each memory's pins are M4 stubs of 0.024 by 0.024 um at its edge. Every
memory at both levels is placed with its pin edge on an M5 track and its
stubs on M4 tracks, which moves it east by less than an M5 pitch and
south by less than an M4 pitch (0.018 um in the partition). Off those
tracks the detailed router either found no path into the pins or reached
them only by jogs, and the partition did not route (runs R08 and R10).

=========================== ==================================================
Item                        Value
=========================== ==================================================
pin channel                 12 um or more (to the next M5 track)
backs of a pair             0.032 um apart (M5 track phase)
halo (rows cut)             1 um on every side
soft blockage               each pin channel and 4 um below its mouth, and a
                            3 um strip on the pool's pin side
=========================== ==================================================

The soft blockages keep global placement out of the channels. Detailed
placement may still put repair and hold buffers there, which leaves room
for about five buffers per memory input near its pin.

The global placer takes a net's length as a straight line through a
memory, but the memories block M1 to M4 and the partition has no
horizontal layer above them. In run R10 it placed bank 3's pipeline east
of the pool, and the bank's memory nets ran round the memory row (35 to
44 fF each, setup -629.2 ps once extracted). The measures that followed:

* After global placement each memory's clock gate is moved beside the
  clock pin that it drives, on the memory's pin edge, and the detailed
  placer legalizes it there. Bank 3's read clock gate had stood east of
  the pool, about 100 um of gated clock wire from its pin, so that the
  bank's read clock arrived 150 ps after the registers' (R10).
* Global routing now repairs slews, setup and hold on the router's own
  parasitics (section 7.3), which see the way round the memory row.
* An exclusive fence for the four bank pipelines under the channel mouths
  (``fence_instances`` in ``flow/lib/floorplan.tcl``, setting
  ``bank_fence_pattern``) was tried in run R12 and is left out: the global
  placer counts about 1,230 um2 of the fence as fixed (GPL-0017) and
  packed a fence sized at 0.55 to 0.95 (GPL-0302), and at 0.45 the
  placement raised congestion along the fence's east edge and under the
  pool, where global routing had not ended after 50 minutes.

5.3 Pins
--------

Every port but the clock is on the east edge on M4, counted from the
south-east corner, which in the R0 copy is the corner nearest the centre
of the die. Pins stand every third M4 track (0.144 um), with 20 tracks
between interfaces, starting 1 um from the corner. The groups are listed
from the corner northwards. A soft blockage 4 um deep along the pin span
keeps the placer's cells back from the pins, since global routing
overflowed by one to three tracks a cell 4 um inside the edge (R10).

========= ==================================================================== =====
Group     Ports                                                                Pins
========= ==================================================================== =====
requests  ``lane0_valid``, ``lane0_request``, ``lane1_valid``,                  132
          ``lane1_request``, ``lane_credit``
grants    ``grant0_valid``, ``grant0_data``, ``grant1_valid``,                  114
          ``grant1_data``, ``grant_credit``
stats     ``stat_read``, ``stat_address``, ``stat_valid``, ``stat_data``        37
test      ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``      11
clock     ``clk``, alone at mid-height of the east edge                         1
========= ==================================================================== =====

The 294 grouped pins end 45.6 um from the corner, inside the 50 um span.

5.4 Power grid
--------------

=========== ============================================= =========================
Layer       Shapes                                        Role
=========== ============================================= =========================
M1, M2      0.018 um rails on every row                   cell supply
M5          0.12 um pairs, 3.84 to 4.32 um pitch (4.128)  supply pins for the top
=========== ============================================= =========================

The rails join M5 through via stacks, and the memories' M4 supply rails
join the M5 straps that pass over them. The partition routes on M2 to M5,
and its clock on M4 and M5.

6 Top floorplan
===============

6.1 Outline and copies
----------------------

The die is square with a side of twice the partition height, the
horizontal channel and one row at each edge. The vertical arm is what the
two partition columns leave. Each copy is placed with ``place_macro``,
which snaps the mirrored copies so that their pins stay on the top's
tracks.

=============== =========== ====================================
Instance        Orientation Corner
=============== =========== ====================================
u_partition0    R0          north-west
u_partition1    MY          north-east
u_partition2    MX          south-west
u_partition3    R180        south-east
=============== =========== ====================================

With the current partition outline the side is 314.82 um and the arm
48.708 um (run R38). On the RTL before commit 8b3cce5 they were 319.14 and
55.62 um (R25 to R37), and 310.50 and 52.16 um before the repair
allowance (R04 to R24). The plan's 228 um die needs the partition to return to about
88 x 108 um.

6.2 Route tables
----------------

Each route-table copy is a facing pair of ``fakeram_256x64`` across a
12 um pin channel, the copy for response port 0 at the north end of the
arm and the copy for port 1 at the south end. A pair takes 47.4 um of the
arm, halos included. Like the partition's memories, each stands with its
pin edge on an M5 track and its pin stubs on M4 tracks (section 5.2).
Soft blockages cover the horizontal channel, which carries only the clock
trunk, and each route-table channel and its mouth.

6.3 Pins
--------

============ ====== ======= =============================================================
Edge         Layer  Pitch   Ports, in order
============ ====== ======= =============================================================
west         M6     0.384   north of the clock: ``rst_n``, request 1, request 0;
                            ``clk`` at mid-height; south of it: response 0, response 1
north        M5     0.288   AHB-Lite, centred on the arm
south        M5     0.288   ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
                            centred on the arm
============ ====== ======= =============================================================

The west pins are on M6 over the western partitions, read from north to
south as req0, req1, rst_n, clk, rsp0, rsp1. The pins are placed after the
power grid, and a track whose pin would come within the M6 spacing of an
M6 strap is skipped (``supply_spans_at_edge`` and ``place_port_row`` in
``flow/lib/floorplan.tcl``). Placed without regard to the straps' 5.4 um
pitch, 48 west pins shorted to them (R11). The north and south pins keep
clear of the M5 straps in the same way.

Each west port but ``clk`` gets its buffer in the floorplan stage
(``flow/serchio_hn/floorplan.tcl``): a ``BUFx2`` for an input, a
``BUFx4f`` for an output, placed fixed on the first free sites at the
arm's west edge, level with its pin, with the port net kept from change.
Each west port net can so run straight across its partition on M6, about
134 um, and the logic that the port feeds stays in the arm. The global
router keeps M6, the only layer those nets have over the partitions, at
full capacity (``grt_layer_adjustments`` in ``flow/serchio_hn/setup.tcl``),
and routes the west port nets as clock nets, on M6 and M7 only
(``min_clock_layer``): the clock tree stage marks them so, and the final
stage makes them signal nets again. As signal nets, those whose pins lie
beside the clock channel ran along it on M2 (R39).

The north and south ports are buffered after global placement, as in the
placement table below. The clock tree stage then moves each south port's
buffer beside its pin, since the ECO rounds keep port nets and the scan
ports' buffers had stood up to 318 um from their pins, beside the chains'
first and last flops (R39); the nets from those buffers are repaired as
any other.

6.4 Power grid
--------------

=========== ================================== ======================================
Layer       Shapes                             Role
=========== ================================== ======================================
M1, M2      rails on every row                 cell supply in the arm and channel
M5          0.12 um pairs, 4.32 um pitch,      over the arm's cells
            3.948 um offset
M6          0.288 um, 5.4 um pitch             across the die, onto the partitions' M5
M7          0.544 um, 10.8 um pitch            across the die
M8, M9      1.6 um, 20 um pitch                mesh fed by the bumps; M9 carries the
                                               supply pins
=========== ================================== ======================================

The M5 pairs run the full height of the arm beside the route tables' pin
edges. Their offset puts them in the middle of the widest gap between those
edges, modulo the pitch, 1.52 um clear of each. With a pair 0.07 um from
an edge the router left M5 spacing faults on the pins (run R10).

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those
between M8 and M9 0.114 um, because the default arrays break the deck's
cut spacing. The top routes on M2 to M7.

7 Placement
===========

Both levels are placed with the same settings, listed below. Repair runs
with the slow and fast corners loaded, so that a setup move does not break
hold at the fast corner. Hold itself is repaired after the clock tree.

=========================== =========================================================
Setting                     Value
=========================== =========================================================
global placement            timing- and routability-driven, target density 0.60
wire estimates              the platform's layer resistance and capacitance
repair                      ``buffer_ports`` on every input and output but the
                            clock and the top's west ports (section 6.3),
                            ``repair_tie_fanout`` (one tie cell a pin),
                            ``repair_design``, then ``repair_timing -setup``
detailed placement          ``detailed_placement``, ``optimize_mirroring``
timing report               slow corner, worst 10 paths in ``3_place_paths.rpt``
=========================== =========================================================

7.1 Partition clock tree
------------------------

The partition's tree is built from its clock pin with SLVT buffers
(``BUFx12`` at the root, ``BUFx4`` to ``BUFx12`` below), estimated on M5.
The 250 clock gates stay at the level of the ungated registers, because
balancing levels across them left each gate 190 ps ahead of the registers
that feed its enable (runs R05 and R06). The clock gates in front of the
memories are changed from ICGx1 to ICGx4, since each drives a 25 fF clock
pin. The memories' clock pins arrive about 180 ps ahead of the latest
registers, which helps the read paths but misses the 100 ps skew target
(listed in ``signoff/pending``). The stage reads the constraints again, so
that the port budgets count from the built tree, and repairs setup and
then hold with a 5 ps margin.

Below each window slot's clock gate (53 registers) the tree builder makes
four leaf nets, of which the widest drive 18 or 19 registers over about
20 x 25 um. The global router holds only non-leaf clock nets to the clock
layers, so such a leaf net's wire runs mostly on M2 and M3, where its far
registers reached 72.8 ps of slew at TT in sign-off (R14; at most 60 ps).
The builder's sink clustering settings do not reach these nets: a cluster
size of 10 changed only the ungated tree and left them at 19 sinks (run
R24's trial). After the tree is built, the stage therefore splits every
leaf clock net of more than 15 sinks (``clock_leaf_max_fanout``; 31 window
slot leaves, and no other net of the partition) between its buffer and a
second one of the same master on the same parent net, which takes the half
of the sinks farther from the first (``flow/lib/eco_clock.tcl``). The split
comes before the repair, so that hold repair and routing see the final
tree. ``make clock-leaf-slew`` reads the register clock-pin slews at TT on
the global router's parasitics of the stage's database: 44 pins over
60 ps (worst 77.5 ps) on 6 leaf nets without the split (R23), none over
60 ps (worst 55.2 ps) with it (R24).

The builder gives every gated net a tree of its own. Each of the pool's 32
ready entry gates clocks 8 registers within about 12 x 8 um, and got a root
``BUFx12`` and two leaf ``BUFx12``, with the builder's double-spacing rule on
the root net. In pool row 2 these stood within about 8 x 3 um, and that
square held 109 of the 111 markers left after ten rounds of R28's detailed
route, whose later rounds ran there on one thread (3.2 hours in all). The
tree is therefore built without the rule, clock buffers and gates keep a
site free on each side, and before the leaf split every gate of at most 12
registers drives them from the first buffer below it, the buffers under
that one being removed (88 on R28's placement). A gate alone is too weak
for this: an ``ICGx1`` driving 12 registers reached 218 ps of slew. On R28's
placement the routed result was clean after 8 rounds in 27 minutes on 6
threads, with the earliest clock pin (now a ready entry register, where
it was a memory) 9 ps earlier than before and setup +0.4 ps at global
routing (trial R36). From a clean clone (R37) the same tree routed
clean in 17 minutes on 12 threads, and the partition was signed off on it.

7.2 Top clock tree
------------------

The top's tree is scripted in ``flow/serchio_hn/cts.tcl``. A driver beside
the clock pin feeds a trunk along the horizontal channel to a centre buffer,
which drives a branch buffer level with each pair of partition clock pins
and one tap buffer beside each pin. Each group of buffers is placed on free
sites mirrored about the centre, so that the four taps arrive together.
The H-tree's nets take a rule of triple width and triple spacing on M6
and M7, since the deck bars widths that are an even multiple of the
minimum there (M6.W.3 and M7.W.3; double width left six markers in R11),
and the technology LEF asks 0.072 um of space beside a wire wider than
0.033 um, while the detailed router holds a wire with a rule only to the
rule's spacing (at double spacing, 0.064 um, R38 kept one marker),
and the router keeps every clock net that drives no register on M6 and M7
(``min_clock_layer``). The top's registers and memory clock gates move to
a root buffer at the centre, whose tree the builder makes alone. Delay
buffers after that root bring the mean arrival of the top's registers to
the tap arrival plus the midpoint of the partition's own clock-tree path,
which the script reads from the partition's Liberty view.

The tree builder may hang a register on an upper-level net beside that
net's buffers, where the net's wire spans all its branches. In run R27 it
did so with two registers, and sign-off read one of them
(``u_request_crossbar.lane_request[46]``, beside 15 leaf buffers on a
BUFx12 net) at 71.7 ps of clock-pin slew at TT, against at most 60. After
the build the stage therefore moves each such register to the nearest
buffer's net a level down, where its siblings are
(``clock_move_registers_to_leaves`` in ``flow/lib/eco_clock.tcl``), before
the memory gates join and the delay buffers go in. The partition's tree
has no such register (R26's clock tree stage).

7.3 Routing, ECO and final files
--------------------------------

Both levels share the remaining stages, listed below.

=============== ============================== ================= ========================================
Stage           Script                         Output            Contents
=============== ============================== ================= ========================================
global route    ``flow/lib/global_route.tcl``  ``5_1_grt.odb``   routing with the platform's 0.25
                                                                 adjustment; ``repair_design`` with
                                                                 20% slew and load margins, two
                                                                 rounds of setup repair and hold
                                                                 repair without margin on the
                                                                 router's parasitics, each followed
                                                                 by legalization and an incremental
                                                                 route; up to 50 overflowing cells
                                                                 left to the detailed router
detailed route  ``flow/lib/detail_route.tcl``  ``5_2_route.odb`` up to 64 rounds, DRC report
ECO             ``flow/lib/eco.tcl``           ``5_3_eco.odb``   extraction, setup and hold repair on
                                                                 extracted parasitics, new and resized
                                                                 cells placed, their nets rerouted
                                                                 (below)
ECO touch-up    ``flow/lib/eco.tcl``           ``5_4_touchup``   the ECO's second round
                (``ECO_ROUND=2``)              ``.odb``          (``ECO_ROUND=2``): only what a fresh
                                                                 extraction of ``5_3_eco.odb`` still
                                                                 misses, to 5 ps setup and 2 ps hold;
                                                                 a copy of its input where nothing is
                                                                 missed
second touch-up ``flow/lib/eco.tcl``           ``5_5_touchup``   the same on ``5_4_touchup.odb``
                (``ECO_ROUND=3``)              ``.odb``
final           ``flow/lib/final.tcl``         ``6_final.*``     fill and decap of every threshold
                                                                 voltage, DEF, netlist, SPEF, final
                                                                 reports, read from ``5_5_touchup``
GDS             ``klayout`` in ``mk/flow.mk``  ``6_final.gds``   the DEF streamed with the cells' GDS
=============== ============================== ================= ========================================

Timing is repaired after the clock tree and again at global routing, on
the router's parasitics, as the flow scripts' own global route stage does.
Setup repair there judges its changed nets on estimates, so a second
round follows the reroute (in run R14 it found nothing left to repair). Hold repair there runs without margin,
since with 10 ps it ran an hour over 1,943 endpoints (R12). A hold
margin of 20 ps at the clock tree stage, tried for the same skew, left
7,713 of about 17,900 endpoints to repair there and was dropped.
Placement estimates had shown the partition of run R10 at -6.6 ps where
extraction found -629.2 ps. In run R06 the partition's incremental reroute
after such a repair did not end within 45 minutes, with the banks' memory
nets still around the memory row; with any overflow left the stage
repairs nothing, since the router's parasitics are then not available.
The final stage of both levels reads the ECO touch-up stage's database
(``TOP_FINAL_SOURCE`` and ``PARTITION_FINAL_SOURCE`` in ``mk/flow.mk``). Its first trial took every net again over the wires still
in the database (run R10). Two causes were found on the top of run R11:
extraction re-encodes every wire of the database it reads and drops the
router's patch shapes (39,179 there), so the stage now extracts in a
session of its own and reads the SPEF; and with incremental global
routing active, the repair's own legalizer visited every cell and the
router dropped the wires of 19,001 nets for 95 hold buffers, so placed
cells now stay locked through the repair and only nets on changed pins
lose their wires (190 nets). On that database the stage repaired hold
from -18.2 to +5.0 ps at the fast corner with 95 buffers, and its detailed
route kept 896 markers after its first pass (14.7 minutes on 3 threads)
and 457 after the second, then stopped on DRT-0206 ("pin not visited")
at 12 west-edge port nets. The router's own check also finds 250 markers
on R11's routed database read afresh, against 0 at the end of its route.
The stage has since been reworked (commits 17005dd to the present). It
repairs slews, setup (15 ps margin) and hold (5 ps margin) with the slow,
typical and fast corners loaded, routes the changed nets in a session of
its own, which the repair session starts again after taking away the wires
of any net whose pin the router finds without an access point
(DRT-1231), and reports register clock-pin slews at TT before and after.
The first retry routes only that pin's net again. If the second attempt
stops too, every wire but those of the kept nets goes and the third
routes all nets from their guides, since then no incremental route is
left to meet such a pin; a third stop ends the stage. In R40 each
incremental attempt of the partition's first touch-up met another
scan-enable pin without access, while pin access alone on the same
database found a point for every pin.
The resizer warns that it has no estimated parasitics (EST-0027) and
judges the nets that it changes on wire-load models until they are
routed, so its figures after repair are estimates; the stage's own report
after routing comes from a fresh extraction. On a database where every
net has wires, ``repair_timing`` takes the changed nets' parasitics from
the global router instead, so the stage first runs a global route that
routes no net and sets the router up: without it, OpenROAD stopped with
signal 11 in the router's database callback at the first change of a
cell's master (R40's top). ``ECO_RESUME=1`` starts the
stage again at the detailed route of the globally routed database that an
earlier run left.

Runs on R16's routed partition shaped it. R17 took setup from -27.4 to
-2.6 ps and slews from 103 pins to 9, but also resized nine window clock
buffers, which took the clock-pin slews from 72.8 to 102.3 ps; the stage
no longer resizes clock drivers. A 10 ps hold margin asked for 1,960 hold
buffers (R19), and the margin stayed at 5 ps. The window's clock-pin
slews come from the wire of its leaf clock nets: a ``BUFx12`` with 16 ps
of output slew drives 18 or 19 slot registers over 20 x 25 um, and its
86 um of wire run 64 um on M2 and M3, since the global router holds only
non-leaf clock nets to the clock layers (R20). The stage therefore splits
each leaf net that drives a register clock pin over 55 ps at TT between
its buffer and a second one of the same master
(``flow/lib/eco_clock.tcl``), ahead of the repair. In R21 that left no
clock pin over 60 ps (worst 57.0 ps), and the stage met DRT-1231 for the
first time and routed to no marker after its restart; but setup fell to
-178.3 ps, because nets of cells that setup repair had swapped to another
threshold voltage or whose pins it had swapped went back to the router,
which took two of them on bank 3's critical path up to 3.3 times longer
round its crowded rows. A threshold-voltage swap now touches no net (the
kit's L, R and SL cells share outline and pins), and setup repair swaps
no pins. So changed, the stage met setup at every corner in R22 (+12.9
ps at SS) with no clock pin over 60 ps, but hold fell from -4.8 to -25.4
ps at FF, on 49 window slot registers whose capture clocks, behind the
split nets, now arrive 67 to 80 ps after their launch clocks.

The stage entered the top's chain after it met setup, hold and every
slew in sign-off's checks on R28's routed top (R30), and the partition's
in R32. Input ports are timed there against sign-off's budget (a minimum
input delay of 0 from the mean clock arrival) instead of the flow's
25 ps port hold margin. The stage reads the SDC again after each
extraction that it reads, so that the register whose clock pin is the
ports' reference (``at_mean_arrival``) is chosen on the extraction, as
sign-off chooses it: chosen before it, the top's pin arrived about 5 ps
later at FF in R41, and sign-off missed hold by 0.33 ps on a port path
that the stage had read at +4.4 ps. The nets on the block's ports keep their
wires, since a rerouted port net left an M6 pin unreached in R29
(DRT-0206). ``repair_design`` judges slew without wire resistance, so it
left 8 of the partition's 69 pins over 0.32 ns (R32); the stage then puts
a buffer beside each driver whose own slew is over the limit, or at the
centre of a net's slow far loads, and does so again after timing repair,
whose larger cells load routed nets more. In R32 the partition's setup
went from -27.1 to -12.4 ps at SS and hold from -4.8 to +3.2 ps at FF,
with 2 slew pins left. Both misses came from setup repair: a gate clone on
the ``rst_n`` tree that read 217.7 ps once routed, and an upsized load at
the far end of a 58 um net. Setup is now repaired by sizing and
threshold-voltage swaps alone, without clones or new buffers.

The ECO's own routing can still leave a miss, since the nets that it
changes are judged on estimates until they are routed. In R37 the top's
ECO ended with one pin over the slew limit (``wire3122/A``, 0.3326 ns at
SS): ``repair_design`` had put a ``BUFx2`` on an unrouted net in front of a
``BUFx16f``, and once routed its wire made the slew. A second round of the
same script (``ECO_ROUND=2``, stage ``5_4_touchup``) therefore extracts
the ECO's database afresh and mends only what is still missed there:
register clock pins over the slew limit by the leaf split above, slow nets
by the buffering above, and setup or hold only where slack is below zero,
to margins of 5 ps and 2 ps, without ``repair_design``, whose wire
estimates would change nets that meet their limits. Where nothing is
missed it copies its input, as it did for the partition in R37. A touch-up
is itself judged on estimates: in R38 the partition's ECO read +15.1 ps
of setup on its estimate and -12.9 ps once routed, and its first touch-up
split four leaf clock nets for two pins at 60.4 ps, which left scan-in
hold at -5.3 ps at FF once routed. A third round (``ECO_ROUND=3``, stage
``5_5_touchup``) therefore repeats the touch-up on the second's database,
and the final stage reads its result. No round follows the third, so
what it changes is not repaired after it is routed: in R41's second pass
it split two leaf clock nets and added 20 hold buffers, and left hold at
-2.9 ps at FF once routed.

The ECO rounds keep every port net and the cells on it, since a rerouted
port net left an M6 pin unreached in R29. The top's west port nets are
laid out for their slew in the floorplan and global route stages instead
(section 6.3). A trial ECO stage that widened those nets after routing
left 724 markers in its first route pass; its script stays outside the
build in ``flow/retired/port_slew.tcl``.

The timing views of both levels (``flow/lib/abstract.tcl``) are written
from the level's final database and SPEF, one session per corner (slow,
typical, fast), without port drivers and without derates, since the level
above applies both to the whole path. The partition's are the top's macro
views, and the top's are hand-off views of the node, with its LEF
abstract.

8 Floorplan and scan targets
============================

``scripts/check_floorplan.tcl`` reads a placed partition database and holds
it, and the flow's settings, to the targets below. The targets are typed in
the script, apart from the flow's settings. ``check-floorplan-fails`` turns
one lock bank R90 with ``tests/cases/rotated_macro.tcl`` and moves one
half an M5 pitch off its track with ``tests/cases/off_track_macro.tcl``,
and requires the check to reject each.

=================== ==========================================================
Target              Rule
=================== ==========================================================
utilization         cells, taps and memories over the core, 47.3% to 49.3%
outline             height in whole rows and M4 pitches, width in M5 pitches
memories            4 lock banks and 1 pool, R0 or MY, fixed, against the
                    north edge; the pool MY
channels            each bank pair MY then R0, 12 um or more apart
keep-outs           a soft blockage over each channel; no row in a memory halo,
                    and once legalized, no cell in one
pins                every port on the east edge on M4, all but ``clk`` within
                    50 um of the south-east corner
layers              no shape above M5; supply pins on M5; the flow routes to M5
scan                no flop without scan; 4 chains traced from ``scan_in`` to
                    ``scan_out`` through any repair buffers; every scan flop on
                    exactly one chain
=================== ==========================================================

The utilization window is the target's point on either side of 52% less
3.7 points. The placed database holds neither the clock tree nor its hold
repair nor the repair at global routing, which added 3.7 points in run
R14 (51.0% placed, 54.7% routed globally); the final database is judged
against 52% itself by ``make check-targets``. Until R25 the window was
49% to 54%, which passed R14's outline (51.0%) although that outline
ended 2.7 points over the target; that database now fails the check
(51.0% against 47.3% to 49.3%), and R25's outline passes it (48.7%).

9 Own checks
============

The checks below cover what the sign-off command does not measure. Each is
a make target, fails on a miss, a missing input or an unread report, and
has a target that shows it failing on a bad input.

=================== ================================ ============================================ ======================
Target              Script                           What it holds                                Seen to fail by
=================== ================================ ============================================ ======================
``scan-shift``      ``scripts/scan_shift.py``        every chain of both levels shifts a pattern  ``scan-sim-fails``
                                                     through its traced length and parity
``xprop``           ``scripts/xprop.py``             no control output unknown after reset, in    ``xprop-fails``
                                                     four-state Icarus simulation
``flat-timing``     ``scripts/flat_timing.tcl``      setup and hold of both levels' netlists in   ``targets-fails``
                                                     one session per corner and mode, each copy
                                                     with its SPEF, 5% OCV and CRPR
``clock-report``    ``scripts/clock_report.tcl``     insertion at most 595 ps, skew at most       ``targets-fails``
                                                     100 ps, tap spread at most 20 ps
``check-targets``   ``scripts/check_targets.tcl``    hold buffers under 10% of cell area, SLVT    ``targets-fails``
                                                     at most 28% of cells, partition utilization
                                                     52% within 1 point, plain channels at most
                                                     12 um, no top memory in the band of the
                                                     partitions' port windows (50 um from their
                                                     inner corners)
=================== ================================ ============================================ ======================

In shift mode the flat session reports 232 unconstrained endpoints in each
partition copy (928 in all, run R11): the D pins of the waiter engine's
walk registers (``u_waiters/g_walk[*].stored[*]``), whose only data is the
pool's read data. The pool's clock gate is enabled by
``enable & ~test_mode`` (``rtl/common/sram_waiter_pool.sv``), so with
``test_mode`` at 1 the pool is never clocked and its outputs carry no
arrival. With ``scan_en`` at 1 these flops capture ``SI``, whose paths are
timed; their D pins capture nothing in shift, so no constraint is added.
Sign-off's ``constrained`` check passes in shift mode at both levels.
The flat session counts these pins (``known_endpoints`` in its
status) and does not miss on them when every unconstrained endpoint that
``check_setup`` lists is such a pin and the list is the whole count; any
other endpoint, or any other finding, is a constraint miss. Its failure
case (``make targets-fails``, ``tests/cases/flat_shift_unclocked.sdc``)
holds one top register's clock pin at 0 in shift mode: on R28's final
views the session then listed 929 endpoints and missed on constraints,
while the same session without it passed with 928 known pins.

Insertion delay is judged on the midpoint of the early and late arrivals,
which is the arrival without derates. The tap is measured at the first
cells on each partition's clock net, since OpenSTA keeps no timing node at
a hierarchical pin. One partition SPEF serves all four copies, so coupling
from the top's wiring over a partition is not seen by the flat session.
Hold buffers are the cells that hold repair names ``hold`` and every delay
cell.
