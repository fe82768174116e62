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

### Where the figures come from

**R28** is the latest `make signoff THREADS=12` from a clean clone, at
commit f6a638a, with every flow change since R14 (the partition's leaf
clock split, the repair margins and second hold round at global routing,
the 6% repair allowance, the top's 25 ps input-port hold margin and the
top's register move). Both levels routed with no marker and streamed to
GDS (`runs/r28_clean_make_signoff.rst`):

- **Partition**: whole sign-off run SIGNOFF FAIL, 23 checks passed (DRC,
  LVS, routing, IR drop, equivalence, rtl, gate-level simulation, bench,
  coverage, mutants among them). Clocks failed only on its stale pending
  row (no register clock pin over 60 ps now; the row is removed). Open:
  setup -27.1 ps at SS (21 endpoints, the waiter pool's walk state to
  the pool memory's address), hold -4.8 ps at FF (19 endpoints), 61
  pins over 0.32 ns slew at SS (to 0.3815 ns). Its detailed route took
  3.2 hours, nearly all of it around one square of clustered clock gates
  and clock buffers in the waiter pool.
- **Top** (on R28's partition views): setup +1.5 ps at SS in the final
  stage; sign-off's slack check reads hold -5.5 ps at FF (11 endpoints; the
  five worst are scan paths between registers of the ingress buffer and
  the request crossbar), electrical 3 pins at SS to
  0.3421 ns. The run ended in SIGNOFF FAIL with 25 checks passed (DRC,
  LVS, clocks, routing, IR drop and the function checks among them):
  slack and electrical open, levels open (the partition fails), and
  record failed only on its stale pending row, since the run wrote its
  figures to `runs/signoff.csv` (taken in; the row is removed).
- **Own checks**: the clock report met every limit at all three corners
  (skew 82.4 ps, insertion 460.7 ps, tap spread 0.3 ps at SS); flat
  timing read setup -23.7 ps at SS (the partition's own path) and hold
  -5.5 ps at FF; the target checks met hold buffers, SLVT share, the
  plain channels and the partition utilization (52.26%).
- **R29** (top trial): the ECO stage on a routed top met setup and hold
  in sign-off's slack check (+30.9 ps, +3.1 ps at FF) and passed routing
  and clocks, with 3 output port slews left. **R30**: the same stage on
  R28's routed top met setup (+36.5 ps), hold (+5.0 ps at FF) and every
  slew limit, and passed routing and clocks (sign-off's slack, electrical,
  routing and clocks checks only). The top's final stage now reads the
  ECO (`TOP_FINAL_SOURCE` is `5_3_eco`, commit 6f189ac); no whole
  chain has run with it yet, so the pending rows of R28's top stay.

Earlier figures, R14 and R15 (flow at commits 4469698 and 00e01fd):

- **Partition: R14** (`make signoff` from a clean checkout, flow at commit
  4469698; rebuilt with the same figures in R15 at 00e01fd and R16 at
  4266413). Its whole sign-off run ended in SIGNOFF OPEN: setup -27.4 ps
  at SS, hold -3.8 ps at FF, slews to 0.423 ns on 103 pins, 32 register
  clock pins at up to 72.8 ps slew at TT.
- **Top: R15** (on R14's partition views): SIGNOFF FAIL, 21 passed; hold
  -15.3 ps at FF and -15.1 ps at SS on port paths, 64 pins over 0.32 ns.

### Runs R23 to R25 (the flow changes since commit 8d79e8e)

| Run | Commit, change | Result |
|---|---|---|
| R23 | 8d79e8e, the committed chain (`make signoff THREADS=12`) | R14's figures exactly through global routing (0.0 ps setup, -0.5 ps hold, 54.7%); stopped in detailed routing, since the stages took 1.6 to 2.0 times R14's time and the whole target could not end in the session. On its tree, `make clock-leaf-slew` reads 44 register clock pins over 60 ps at TT (worst 77.5 ps) on 6 window slot leaves |
| R24 | a7e3a11, leaf clock split and slew margins | no clock pin over 60 ps on the router's parasitics (worst 55.2 ps); global routing ended at -19.0 ps setup and -23.4 ps hold, because its hold repair stopped after 10 buffers (RSZ-0066) where a scratch session on the same database repaired all of them; hence the second hold round. Its detailed routing had 99 markers left after 9 rounds when this README was written, and its result is lost with the session |
| R25 | R24's flow with a 6% repair allowance, 3 threads | outline 131.760 x 153.360 um, 52.3% at global routing (R14: 54.7%), setup +0.1 ps, hold -12.1 ps (the same stall); the top floorplan on its abstract gives a 319.14 um die with a 55.62 um arm |

### Runs R26 and R27 (the flow changes above)

| Run | Commit, change | Result |
|---|---|---|
| R26 | ccf37b2, `make signoff THREADS=12` from an empty build folder (the clone took abfabae and 1c25e1e for the top's stages, which had not begun) | partition through global routing: 52.3%, setup +0.1 ps, hold +0.046 ps at FF; the second hold round mended the two endpoints that the first left at -12.1 ps. Its detailed route had 40 markers after round 12 at about 19:00 (4.7 hours in) and was stopped with its session, so R26 has no routed partition, final stage or sign-off run; R28 repeated it to the end |
| R27 | abfabae, top trial on R26's global-route partition views, 3 threads | first top on the 319.14 um die and with the 25 ps input-port hold margin alone; routed with no marker. Sign-off's slack, clocks and electrical checks on it: setup +17.0 ps, hold -1.5 ps at FF on 4 internal scan endpoints (every port path met; R15: -15.3 ps), 2 pins over 0.32 ns slew (R15: 64), one register clock pin at 71.7 ps at TT (clocks fail, where R15 passed) |

`make signoff` now runs the partition's sign-off beside the top's flow and
the own checks beside the top's sign-off run, and passes `--record` to
both whole runs; R28 ran it to its end at commit f6a638a.

### Work on the ECO stage (runs R16 to R22)

The ECO stage (`flow/lib/eco.tcl`, `make eco-partition`, `make eco-top`)
repairs the routed database of either level on its own extraction,
routes the changed nets and reports again on a fresh extraction. Its
runs on R16's routed partition:

| Run | Change | Result after routing (the stage's own extraction; R17's slew pins from sign-off's electrical check) |
|---|---|---|
| R17 | first trial, clock buffers resized | setup -2.6 ps, hold -6.1 ps, 9 slew pins; clock-pin slews worse (102.3 ps) |
| R19 | hold margin 10 ps | 1,960 hold buffers asked for; stopped before routing |
| R20 | setup margin 15 ps, hold 5 ps | stopped after its first route pass to add the clock split |
| R21 | leaf clock nets split | no clock pin over 60 ps (worst 57.0 ps), route clean after the first DRT-1231 restart; setup -178.3 ps, since rerouted nets of swapped cells went round bank 3's crowded rows; not taken |
| R22 | threshold-voltage swaps touch no net, no pin swaps | setup +12.9 ps at SS (met at every corner), no clock pin over 60 ps (worst 58.3 ps), route clean after a DRT-1231 restart; hold -25.4 ps at FF (from -4.8), so not taken; sign-off not run on it |

No run of the stage on the top has finished. In R16 a trial was stopped
by hand in its route; a second trial, on a top rebuilt on R14's views at
4 threads beside R21 and R22, repaired 12 slew violations and 353 hold
endpoints (hold -29.7 ps at SS before it, +5.0 ps estimated after) and
was stopped twice by a memory guard in its route, so that the
partition's route beside it could go on.

![Placed top level: four partition copies around the central arm, route tables at its ends](doc/pictures/serchio_hn_placed.png)

The picture shows the placed top level of run R04 (commit 1781a5f): the four
partition copies in a 2x2 arrangement, the route-table SRAM pairs at the
north and south ends of the vertical arm, and the top logic in its middle.
The placed partition is in `doc/pictures/lock_partition_placed.png`.

![Routed partition: lock banks and pool along the north edge, units highlighted](doc/pictures/lock_partition_routed.png)

The routed partition of run R28 (made by `make picture-partition-routed`):
the four lock banks and the waiter pool in one row along the north edge,
the ports on the east edge, and the units in their highlight colours, with
signal and clock wiring.

![Routed top level: partition copies as blocks, the arm's logic and route tables, west pins over the partitions](doc/pictures/serchio_hn_routed.png)

The routed top level of run R28 (made by `make picture-top-routed`): the
four partition copies drawn as their abstracts, the route-table pairs at
the ends of the arm, the top's logic in its middle, the clock trunk in the
horizontal channel, and the west pins' M6 wiring over the western copies.

## Targets and measured results

The specification's targets are listed below against the latest measured
figure. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| fabric clock, setup | 1.176 ns, no negative slack after routing | partition -27.1 ps at SS on extracted parasitics (21 endpoints miss); top +1.5 ps on R28's partition views; flat -23.7 ps at SS; top ECO trial +30.9 ps (R29, out of the chain) | R28 sign-off runs and flat timing at f6a638a; R29 |
| scan shift | 100 MHz | flat setup +3,425.6 ps at SS; hold -54.6 ps (SS) and -48.4 ps (FF) inside the partition's walk registers | flat timing R11 |
| uncertainty | 35 ps setup, 10 ps hold | in every mode's SDC | early sign-off, bd70902 |
| request and response budgets | 470 ps outside | constrained at the mean clock arrival (rst_n from the ideal edge) | early sign-off, bd70902 |
| AHB-Lite budget | 647 ps outside | constrained at the mean clock arrival | early sign-off, bd70902 |
| partition budgets | 50% of the period outside | 588 ps in the partition's configuration | early sign-off, bd70902 |
| insertion delay | at most 595 ps | 460.7 ps at SS, 358.5 at TT, 299.3 at FF (met) | clock report R28 |
| skew | at most 100 ps | 82.4 ps at SS, 74.2 at TT, 69.3 at FF (met; 136.1 ps in R11) | clock report R28 |
| tap spread | at most 20 ps | 0.3 ps at SS, 0.4 at TT and FF | clock report R28 |
| hold | met at FF | partition -4.8 ps at FF in func (19 endpoints) and -3.0 ps in shift; top -5.5 ps at FF (11 endpoints; the five worst are scan paths between registers, none a port path); flat -5.5 ps at FF; top ECO trial +3.1 ps (R29, out of the chain) | R28 sign-off runs and flat timing; R29 |
| hold buffers | under 10% of cell area | 3.12% of the partition's cell area (3,835 buffers), 2.34% of the top's (1,138) | make check-targets, R28 |
| SLVT share | at most 28% of cells | 18.31% of the partition's cells, 15.88% of the top's | make check-targets, R28 |
| partition utilization | 52% | 52.26% of the core on the final database (met; 54.7% in R14) | make check-targets, R28 |
| plain channels | at most 12 um | 11.88 um horizontal channel | make check-targets, R28 |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 0.182% (VDD) and 0.163% (VSS) with ideal supplies at its M5 pins; top 0.771% (VSS) and 0.768% (VDD) over its M9 pins | R14 (partition) and R11 (top) whole sign-off runs |
| two requests per cycle, different banks | 2.0 | 2.000 (bank_spread_rate) | bench workload, d997161 |
| two requests per cycle, one hot word | 2.0 | 2.000 (hot_word_rate) | bench workload, d997161 |
| uncontended acquire latency | at most 12 cycles | 11 | bench workload, d997161 |
| rates at WINDOW_DEPTH 16 and 24 | 2.0 | 2.000 and 2.000 at both | make bench-depths, d997161 |
| size | about 106,000 cells, 24 SRAMs | 272,612 placed cells (4 x 62,285 + 23,472, fill aside), 24 SRAMs; R14's partition 52,441 cells with buffers and ties aside | sign-off runs R10, R11, R14 |
| die | square, from 52% partition utilization | 319.14 x 319.14 um (101,850 um2), partitions 131.760 x 153.360 um, with the repair allowance; routed in R28 | specification, section 7; R25, R28 |

## Status

Closed:

- Interface specification, specification, integration notes and review table (`doc/`).
- Murphi models of the lock protocol and the partition pipeline; `make model` passes and finds each of the plan's three known faults in its plan variant.
- Full RTL of both levels at `WINDOW_DEPTH` 8, the accepted depth nearest the planned size, frozen at 7abdb24 (specification, section 13).
- Self-checking testbench with twelve runs (19 to 23 s together); every run passes on the RTL, and sign-off's bench, mutants and coverage checks pass at both levels (top 26 of 30 mutants, 100% of lines and branches at both levels).
- Constraints of both modes; sign-off's early run passes lock, sdc, constrained and exceptions at both levels (partition again on R14's placement).
- Scan swapped and stitched by location (4 chains per partition, 4 at the top, 20 chain ports); the gate-level shift simulation passes on every chain of the placed netlists, and no control output is unknown after reset.
- The top's scripted H-tree on M6 and M7, with the four taps within 0.4 ps of each other at placement.
- Memory placement on the routing tracks at both levels (pin edges on M5 tracks, pin stubs on M4 tracks), checked by the floorplan check (R08, R10).
- Both levels routed and streamed to GDS (R10, R11), with their whole sign-off runs, the hand-off views (`make views`), flat timing of both levels in both modes at three corners, and the clock report (tap spread 0.5 ps, insertion 524.6 ps).
- The memory row's wall found and answered in the flow (R12): memory clock gates beside their pins, and repair at global routing on the router's parasitics, which took the partition from -259.6 ps to 0.0 ps there (R14) where R10's placement estimates had read -6.6 ps.
- Top pins clear of the M6 straps (0 of 362 west pins within spacing of a strap, against 52 in R11's floorplan), the H-tree at triple width, port buffers and tie fanout repair; the top trial routed with no marker (R13).
- Shift mode: the 232 endpoints per partition copy that flat timing reports unconstrained are the walk registers' D pins, fed only by the pool, whose clock test mode holds off; with `scan_en` at 1 they capture `SI`, which is timed (`doc/implementation.rst`, section 9).

Open, each listed in `signoff/pending` where it is a miss:

- Partition timing (R28 whole sign-off run): setup -27.1 ps at SS (21 endpoints, waiter pool walk state to the pool memory's address), hold -4.8 ps at FF in func and -3.0 ps in shift, slews over 0.32 ns on 61 pins at SS (to 0.3815 ns). The clock-pin slews of R14 are mended by the leaf split. No ECO is in the chain; a partition ECO trial on R28's routed database (R31) was killed for memory in its first route, started again, and had not finished when this README was written.
- Top (R28 whole sign-off run): hold -5.5 ps at FF on 11 endpoints, the five worst scan paths between registers of the ingress buffer and the request crossbar; 3 slew pins at SS and one at TT; DRC passes. The ECO stage met hold and setup on the trial top R29 (out of the chain).
- `make signoff` from a clean checkout ran at f6a638a (R28) through both levels' GDS, the partition's whole sign-off run, the top's flow and sign-off run and the own checks in about 5.6 hours (20:30 to 02:05); the chain fits in one session on this machine now.
- The partition's detailed route takes 3.2 hours on 12 threads (82 minutes in R14): its markers gather in one square of the waiter pool where eight clock gates and their BUFx12 tree buffers stand packed with the tree's double-spacing rule nets (R28). A tree stage without the rule and with clock cells padded is the next trial; it has not been routed.
- The partition's ECO stage is out of the chain (the top's is in since R30): no run of it has improved every figure of the partition (table above; R22 met setup and the clock-pin slew limit but took hold to -25.4 ps at FF), and on the top it first finished on the trial R29, where sign-off's slack check then met setup and hold (its cells on the ports are kept, so 3 output port slews stayed).
- Top flow margins: a 25 ps port hold margin and a 250 ps slew limit in the top's flow SDC (R16, R18) improved port hold and slews but failed the clocks check (ingress capture registers 96 to 105 ps after the mean), which came with the slew limit (R18 had it alone). The slew limit stays out; the hold margin is back alone in the top's flow SDC (commit abfabae), and the trial top R27 met hold on every port path with it (sign-off's slack check, on views of R26's globally routed partition); R28's top, the first of the chain with it, has no port path among its five worst hold misses.
- The rtl check of the partition rests 1,683 of 27,007 compare points on 20,000 random cycles instead of a proof (8 window slot bits listed under `[[retimed]]`).
- The top's structure and crossings checks pass with two constant response bits, seven unread AHB-Lite inputs and the reset bypass in shift mode listed with their reasons.
- The top's whole run cannot pass `levels` while the partition's run fails (R28).
- Size: the partition is 2.7 times its planned 23,000 cells at the smallest accepted window depth, and the die is 319.14 um (routed in R28) instead of the planned 228 um. The locked cell limits (46,000 and 28,000) are twice the specification's estimates.
- The wake walk runs at one step per about 5 cycles on one word, not one per cycle as the plan had it, so the accepted rate is 1.66 per cycle during a 110-waiter walk (2.0 after it).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's function checks (lock, design, bench, mutants, coverage) of both levels, the bench at other window depths, the partition flow through global placement, the floorplan check and the early sign-off runs |
| `make bench` | the twelve testbench runs on Verilator, logs in `build/bench/logs` |
| `make bench-depths` | the workload run at `WINDOW_DEPTH` 16 and 24 |
| `make model` | the Murphi models (needs Debian's `rumur`), outside CI |
| `make final-partition`, `make final-top` | each level through routing and GDS; the top's final stage reads its ECO stage (`make eco-top`), the partition's reads the detailed route (`PARTITION_FINAL_SOURCE=5_3_eco` takes `make eco-partition` in); `ECO_RESUME=1` in the environment restarts a stopped ECO at its detailed route |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlists, SPEF, SDC and the clock report |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level and the project's own checks; takes hours |
| `make scan-shift`, `make xprop` | the gate-level scan shift and reset simulations (Icarus) |
| `make flat-timing`, `make clock-report`, `make check-targets` | flat timing of both levels, the clock report and the targets that sign-off does not measure |
| `make check-floorplan` | the floorplan and scan target check on the placed partition |
| `make clock-leaf-slew` | register clock-pin slews at TT on the global router's parasitics of the partition's clock tree stage (a report) |

On a clean clone with an empty `HOME`, `.ci/run` (which calls `make test`) ended with `test: 5 passed, 0 failed` at commit 1b8d7e1 (the repair allowance and the new floorplan check window), on 15 cores shared with R24's detailed routing.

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
