# Serchio-HN

Serchio-HN is the combining lock and fetch-and-add home node of one
memory-side mesh stop of an AI training accelerator's fabric. It takes two
requests per cycle on two credit links, steers each by a hash of its lock
address to one of four lock-bank partitions, combines reader acquires and
fetch-and-adds to one word into one update, keeps waiter lists for writers
and queued readers, and returns one response per request on two response
links. It is written in SystemVerilog and implemented in ASAP7 at 850 MHz as
a top level, `serchio_hn`, with four copies of the hardened partition
`lock_partition`.

The design is **not signed off**. The RTL is frozen at commit 7abdb24.
Both levels are routed, with no marker left by the detailed router, and
have their GDS: the partition in run R10 (flow at commit 8fbaa5a, final
stage at 616fc36) and the top on the routed partition's views in run R11
(same flow). The first whole sign-off run of each level ended in SIGNOFF FAIL. After
the configuration listed what those runs found in synthesis and in the
interface (retimed window bits, constant and unread ports, the reset
bypass in shift mode), a second whole run of the partition, at commit
cbc5f3f, ends in SIGNOFF OPEN: 25 checks pass, among them DRC, LVS, IR
drop, equivalence, rtl, gate-level simulation, record and the function
checks, and slack, clocks and electrical are open in `signoff/pending`.
Timing misses by 629 ps at the slow corner and 92 ps of hold at the fast
corner, because each bank's pipeline was placed 40 to 60 um from its
memory's pins (R10). A second whole run of the top at the same commit ends in SIGNOFF OPEN:
23 checks pass, among them structure, crossings, equivalence, rtl, IR drop
(0.77%) and record, and routing, drc, lvs, slack, clocks, electrical and
levels are open. Its setup holds (+1.4 ps); the misses are hold (-33 ps),
48 west-edge pins shorted to the M6 supply straps (routing, LVS and DRC),
six M6 widths on the H-tree, and the partition's run (levels) (R11).

![Placed top level: four partition copies around the central arm, route tables at its ends](doc/pictures/serchio_hn_placed.png)

The picture shows the placed top level of run R04 (commit 1781a5f): the four
partition copies in a 2x2 arrangement, the route-table SRAM pairs at the
north and south ends of the vertical arm, and the top logic in its middle.
The placed partition is in `doc/pictures/lock_partition_placed.png`.

![Routed partition: lock banks and pool along the north edge, units highlighted](doc/pictures/lock_partition_routed.png)

The routed partition of run R10 (made by `make picture-partition-routed`):
the four lock banks and the waiter pool in one row along the north edge,
the ports on the east edge, and the units in their highlight colours, with
signal and clock wiring.

![Routed top level: partition copies as blocks, the arm's logic and route tables, west pins over the partitions](doc/pictures/serchio_hn_routed.png)

The routed top level of run R11 (made by `make picture-top-routed`): the
four partition copies drawn as their abstracts, the route-table pairs at
the ends of the arm, the top's logic in its middle, the clock trunk in the
horizontal channel, and the west pins' M6 wiring over the western copies.

## Targets and measured results

The specification's targets are listed below against the latest measured
figure. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| fabric clock, setup | 1.176 ns, no negative slack after routing | partition -629.2 ps at SS on extracted parasitics (610 endpoints miss); top +1.4 ps on the partition's views; flat -626.7 ps at SS | R10 and R11 sign-off runs at 616fc36, flat timing R11 |
| scan shift | 100 MHz | flat setup +3,425.6 ps at SS; hold -54.6 ps (SS) and -48.4 ps (FF) inside the partition's walk registers | flat timing R11 |
| uncertainty | 35 ps setup, 10 ps hold | in every mode's SDC | early sign-off, bd70902 |
| request and response budgets | 470 ps outside | constrained at the mean clock arrival (rst_n from the ideal edge) | early sign-off, bd70902 |
| AHB-Lite budget | 647 ps outside | constrained at the mean clock arrival | early sign-off, bd70902 |
| partition budgets | 50% of the period outside | 588 ps in the partition's configuration | early sign-off, bd70902 |
| insertion delay | at most 595 ps | 524.6 ps to the latest sink of either level, slow corner, final views | clock report R11 |
| skew | at most 100 ps | 136.1 ps over 39,309 sinks of both levels (miss), the latest being bank 3's read clock pins and the ingress capture registers | clock report R11 |
| tap spread | at most 20 ps | 0.5 ps | clock report R11 |
| hold | met at FF | partition -92.0 ps at FF in func (164 endpoints), -48.4 ps in shift; top -18.9 ps at FF; flat -91.1 ps at FF; no ECO ran | R10 and R11 sign-off runs, flat timing R11 |
| hold buffers | under 10% of cell area | 3.20% of the partition's cell area (3,892 buffers), 1.65% of the top's (777) | make check-targets, R10 and R11 |
| SLVT share | at most 28% of cells | 18.45% of the partition's cells, 16.16% of the top's | make check-targets, R10 and R11 |
| partition utilization | 52% | 54.41% of the core (miss) | make check-targets, R10 |
| plain channels | at most 12 um | 11.88 um horizontal channel | make check-targets, R11 |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 0.242% (VSS) and 0.237% (VDD) with ideal supplies at its M5 pins; top 0.771% (VSS) and 0.768% (VDD) over its M9 pins | R10 and R11 whole sign-off runs |
| two requests per cycle, different banks | 2.0 | 2.000 (bank_spread_rate) | bench workload, d997161 |
| two requests per cycle, one hot word | 2.0 | 2.000 (hot_word_rate) | bench workload, d997161 |
| uncontended acquire latency | at most 12 cycles | 11 | bench workload, d997161 |
| rates at WINDOW_DEPTH 16 and 24 | 2.0 | 2.000 and 2.000 at both | make bench-depths, d997161 |
| size | about 106,000 cells, 24 SRAMs | 272,612 placed cells (4 x 62,285 + 23,472, fill aside), 24 SRAMs | sign-off runs R10, R11 |
| die | square, from 52% partition utilization | 310.5 x 310.5 um (96,410 um2), partitions 129.168 x 149.040 um | specification, section 7 |

## Status

Closed:

- Interface specification, specification, integration notes and review table (`doc/`).
- Murphi models of the lock protocol and the partition pipeline; `make model` passes and finds each of the plan's three known faults in its plan variant.
- Full RTL of both levels at `WINDOW_DEPTH` 8, the accepted depth nearest the planned size, frozen at 7abdb24 (specification, section 13).
- Self-checking testbench with twelve runs (19 to 23 s together); every run passes on the RTL, and sign-off's bench, mutants and coverage checks pass at both levels (top 26 of 30 mutants, 100% of lines and branches at both levels).
- Constraints of both modes; sign-off's early run passes lock, sdc, constrained and exceptions at both levels.
- Scan swapped and stitched by location (4 chains per partition, 4 at the top, 20 chain ports); the gate-level shift simulation passes on every chain of the placed netlists, and no control output is unknown after reset.
- The top's scripted H-tree on M6 and M7, with the four taps within 0.4 ps of each other at placement.
- Memory placement on the routing tracks at both levels (pin edges on M5 tracks, pin stubs on M4 tracks), checked by the floorplan check (R08, R10).
- The routed partition with its GDS (R10); its whole sign-off run passes DRC, LVS, IR drop (0.24%), equivalence, gate-level simulation, crossings, power and every function check, and `runs/signoff.csv` holds its recorded figures.
- The top routed on the routed partition's views with its GDS (R11), the hand-off views (`make views`: GDS, LEF, Liberty of three corners each from its own session, netlists, SPEF, SDC, clock report), flat timing of both levels in both modes at three corners, and the clock report (tap spread 0.5 ps, insertion 524.6 ps).

Open, each listed in `signoff/pending` where it is a miss:

- Partition timing (R10): setup -629.2 ps at SS and hold -92.0 ps at FF on extracted parasitics, slews up to 1.4 ns on 328 pins, and 8 register clock pins at 65.7 ps slew at TT. Each bank's pipeline lies 40 to 60 um from its memory's pin channel, so its memory nets and its read clock run around the memory row. Keeping the memory-side logic near each channel mouth is the next step.
- Top (R11): 48 west-edge M6 pins short to the M6 supply straps (pins placed without regard to the strap pitch); hold -32.8 ps at SS and -18.9 ps at FF; one TIELO cell drives 159 pins (4.53 ns slew, no tie fanout repair in the flow); 58 ports without a buffer; port skew 83.4 ps on the ingress capture registers against 58.8 ps.
- The ECO stage (`flow/lib/eco.tcl`) is out of the chain: on a top trial its detailed route took every net again over the old wires (R10), so hold was not repaired on the routed databases.
- scan_out[0] to scan_out[2] of the partition leave their chains' last flops without a port buffer.
- Clock skew over all sinks of both levels: 136.1 ps on the final views (R11), against 100 ps.
- The partition's rtl check failed in its first whole run on 8 window slot bits that synthesis ties to 1 (no reset, written only with 1). With them listed under `[[retimed]]` it passes in the second whole run, with 1,683 of 27,007 compare points resting on 20,000 random cycles instead of a proof.
- The top's structure and crossings checks failed on two constant response bits, seven unread AHB-Lite inputs and the reset bypass in shift mode, which the configuration had not listed. They are now listed with their reasons, and both checks pass in the second whole run.
- The top's whole run cannot pass `levels` while the partition's run fails.
- Partition utilization: 54.41% against 52% (R10); the outline's hold allowance is too small.
- Shift mode: flat timing reports 232 unconstrained endpoints in each partition copy, the walk registers loaded from the pool's read data, whose clock is held off in test mode. They have no constraint or written reason yet. Sign-off's constrained check passes in shift mode at both levels.
- Size: the partition is 2.7 times its planned 23,000 cells at the smallest accepted window depth, and the die is 310.5 um instead of the planned 228 um. The locked cell limits (46,000 and 28,000) are twice the specification's estimates.
- The wake walk runs at one step per about 5 cycles on one word, not one per cycle as the plan had it, so the accepted rate is 1.66 per cycle during a 110-waiter walk (2.0 after it).
- `make signoff` has not been run from a clean checkout.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's function checks (lock, design, bench, mutants, coverage) of both levels, the bench at other window depths, the partition flow through global placement, the floorplan check and the early sign-off runs |
| `make bench` | the twelve testbench runs on Verilator, logs in `build/bench/logs` |
| `make bench-depths` | the workload run at `WINDOW_DEPTH` 16 and 24 |
| `make model` | the Murphi models (needs Debian's `rumur`), outside CI |
| `make final-partition`, `make final-top` | each level through routing and GDS; the ECO stage (`make eco-partition`, `make eco-top`) is out of the chain |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlists, SPEF, SDC and the clock report |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level and the project's own checks; takes hours |
| `make scan-shift`, `make xprop` | the gate-level scan shift and reset simulations (Icarus) |
| `make flat-timing`, `make clock-report`, `make check-targets` | flat timing of both levels, the clock report and the targets that sign-off does not measure |
| `make check-floorplan` | the floorplan and scan target check on the placed partition |

On a clean clone with an empty `HOME`, `.ci/run` (which calls `make test`) took 35 minutes on 15 cores, shared with other runs, at commit ffc6cb8 and ended with `test: 5 passed, 0 failed`; the top level's mutant check is reported open, as listed.

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed. Every stage reruns when the content of its inputs changes.

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, which the flow reads
in place. `make model` also needs Debian's `rumur`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, throughput, memories, clocks, floorplan, power, budgets, RTL freeze |
| `doc/interface.rst` | ports, formats, lock rules, ordering, credits, reset and registers |
| `doc/partition.rst`, `doc/top.rst` | microarchitecture of each level |
| `doc/implementation.rst` | flow, constraints, floorplan, grid, placement, clock trees, routing and the own checks |
| `doc/integration.rst` | notes for chip integration |
| `doc/verification.rst` | testbench runs, coverage and mutants |
| `doc/models.rst` | the Murphi models and their findings |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/index.rst` | the table of implementation runs, with a record of each |
