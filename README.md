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

The design is not signed off. Run R41 is `make signoff` from a clean checkout at commit 5876bab, which sets the global router up before the ECO's setup repair and so ends the top ECO's crash of R40. In it the partition's whole sign-off run ended in SIGNOFF PASS and the top's in SIGNOFF FAIL on slack alone: hold at FF missed by 0.33 ps on one input-port path (`req0_flit[61]` to `u_ingress0`'s capture register, 2 endpoints). The top's electrical, clocks and routing checks, which R38 failed, all passed (no pin over the slew limit, worst 0.2633 ns at SS; port register skew 18.7 ps at SS, 14.6 ps at TT, 12.1 ps at FF; no routing marker), and every own check passed. The miss came from the ECO timing the ports from a reference pin chosen before its extraction; commit 8b0cd22 reads the SDC again once the extraction is in. R41's second pass, at 8b0cd22 in the same clone, took the partition through its ECO again: its last touch-up round split two leaf clock nets and left hold at -2.9 ps at FF on its own extraction, and the partition's whole sign-off run ended in SIGNOFF FAIL on slack alone (hold -2.9 ps at FF on a window scan-in path, 2 endpoints). The top, run again on the new views, met every check of its own sign-off run (setup +17.3 ps at SS, hold +4.6 ps at FF, no slew miss, port register skew 18.3 ps at SS, no routing marker) and failed only levels, which needs the partition's PASS; flat timing showed the partition's hold miss. The RTL was frozen at commit 7abdb24 and has changed once since, at 8b3cce5 (specification, section 13).

### Where the figures come from

**R41** (`runs/r41_make_signoff_eco_repairs.rst`) is `make signoff
THREADS=12` in a fresh clone with an empty build folder, in two passes.

- **First pass**, from a clean checkout at 5876bab (15:19 to 18:05). The
  partition repeated R40's fourth pass exactly and ended in **SIGNOFF
  PASS**, 26 passed: setup +7.5 ps at SS, hold +0.05 ps at FF, no slew
  miss (worst 0.2858 ns), IR drop 0.149%, no DRC or routing marker, LVS
  and equivalence met, 52,169 cells with buffers and ties aside. The
  top's ECO stage ran through (one threshold-voltage swap among 25
  new or changed cells; setup +19.9 ps at SS and hold +4.4 ps at FF on its own
  extraction), and its whole sign-off run ended in **SIGNOFF FAIL**, 27
  passed, slack failed: hold -0.33 ps at FF on `req0_flit[61]` to
  `u_ingress0.capture_flit_q[61]` in both modes, setup +19.9 ps at SS.
  Electrical (no pin over, worst 0.2633 ns), clocks (port register skew
  18.7 ps at SS, 0 of 455 over), routing (no marker), IR drop (0.835%),
  DRC, LVS, levels, equivalence, bench, coverage and mutants passed. The
  own checks all passed: scan shift, xprop, flat timing in both modes at
  three corners (func setup +7.6 ps at SS, hold +0.4 ps at FF), the clock
  report (insertion 453.7 ps at SS, skew 79.1 ps, tap spread 2.2 ps) and
  the target checks.
- **Second pass**, at 8b0cd22 in the same clone (from 18:27), from both
  levels' ECO stages on. The partition's first ECO round changed 1,210
  cells (the first pass: 1,212); its first touch-up round stopped twice
  on scan-enable pins without an access point and routed every net from
  its guides, which left 10 register clock pins over 60 ps at TT (worst
  65.5 ps) and hold -0.5 ps at FF; the second touch-up round split two
  leaf clock nets, added 20 hold buffers and ended at hold -2.9 ps at FF
  on its own extraction. The partition's whole sign-off run ended in
  **SIGNOFF FAIL** on slack alone: hold -2.9 ps at FF in both modes on
  `u_window/g_entry[5].g_slot[3].slot[4]` to `g_entry[3]`'s scan input
  (2 endpoints). The top then ran again from its floorplan on the new
  views; its ECO, on the SDC read after the extraction, read hold at
  -3.0 ps at FF before repair (the first pass: +3.2 ps) and added 26 hold
  buffers, and its whole
  sign-off run ended in **SIGNOFF FAIL** with 27 passed and only levels
  failed (the partition's run had failed): setup +17.3 ps at SS, hold
  +4.6 ps at FF, no pin over the slew limit (worst 0.2642 ns), port
  register skew 18.3 ps at SS, no routing marker, IR drop 0.835%. Flat
  timing missed hold at FF by 2.9 ps (the partition's path); scan shift,
  xprop, the clock report and the target checks passed.
  `runs/signoff.csv` holds this pass's figures.

**R40** (`runs/r40_make_signoff_port_nets.rst`) was the first `make
signoff` after the top's repairs of R39. Its first three passes stopped in
the partition's first ECO touch-up round on scan-enable pins without an
access point (DRT-1231); commit f2ffaf8 lets that round route every net
from its guides after a second such stop. Its fourth pass gave the
partition that R41's first pass repeated; the top's ECO stage stopped
OpenROAD with signal 11 in the global router's dirty-net callback at its
first change of a cell's master, which commit 5876bab mends.

**R39** (`runs/r39_top_port_nets_trials.rst`) found the causes of R38's
three top failures and tried the repairs on two trial tops built on R38's
partition views, stage by stage on 4 and 6 threads. T1 (commit 82beb27:
west port buffers fixed at the arm's west edge level with their pins, M6
at full capacity in the global router, the H-tree at triple spacing) met
the port register skew (19.9 ps at SS) and routing (no marker), and left
3 pins over the slew limit (worst 0.3672 ns). T2 (commit 4963719: also the
south port buffers beside their pins and the west port nets routed on M6
and M7) met all three: no pin over the slew limit (worst 0.28 ns at SS),
port register skew 21.0 ps at SS, 16.4 ps at TT and 13.6 ps at FF, no
routing marker. Neither trial ran the whole sign-off run.

**R38** (`runs/r38_rtl_repairs_make_signoff.rst`) is the latest
`make signoff THREADS=12` that ended, run in a fresh clone with an empty build folder
after the RTL change of commit 8b3cce5 (the AHB-Lite port in reset and the
pool write gate). It began on 8b3cce5 and stopped twice in the partition's
ECO chain; the clone was brought forward each time (to 6cadcee, then to
0994ada), and make reran only the stages whose inputs had changed, from
the partition's ECO on. Commit 0994ada adds a second touch-up round
(stage `5_5_touchup`), which the final stage now reads: the first touch-up
had split a leaf clock net and left scan-in hold at -5.3 ps at FF once
routed.

- **Partition**: SIGNOFF PASS, 26 passed (setup +9.9 ps at SS, hold
  +2.3 ps at FF, no slew miss; DRC, LVS, IR drop 0.150%, equivalence,
  gate-level simulation, bench with the new runs, coverage and mutants
  among them).
- **Top** (on the partition's views): SIGNOFF FAIL, 25 passed, with
  electrical, clocks and routing failed (section Status); setup +29.5 ps
  at SS, hold +4.7 ps at FF, IR drop 0.836%, and DRC, LVS, levels,
  equivalence, bench, coverage and mutants among the checks passed.
- **Own checks**: all passed. Flat timing met in both modes at all three
  corners (func setup +9.9 ps at SS, hold +2.3 ps at FF), the clock report
  met every limit (SS insertion 476.1 ps, skew 88.9 ps, tap spread 1.5 ps),
  and so did the target checks, the scan shift through 20 chains and the
  reset simulation. `make views` built the node's LEF abstract and its
  Liberty at SS, TT and FF for the first time.

Lock is not applicable in a clone; `signoff lock` passes in the
repository. The commits since R38 change the top's floorplan, clock tree
and global route stages, the ECO's routing retries and the final stage, so
R38's top figures are not those of the current flow.

**R37** (`runs/r37_clean_make_signoff.rst`) was the previous clean run, on
the RTL before 8b3cce5 (commit daba52a, then 517edfe for a second pass
from the ECO stages): both levels in SIGNOFF PASS, partition setup
+6.2 ps and hold +4.7 ps, top setup +32.7 ps and hold +5.0 ps.

**R34** (`runs/r34_make_signoff_partition_closed.rst`) was the first
`make signoff` with both levels signed off, on a build folder reused from
R32 and the partition tree stage before commit fbaa45b.

**R28** was the previous `make signoff` from a clean clone (commit f6a638a,
`runs/r28_clean_make_signoff.rst`): about 5.6 hours on this machine,
without the partition's ECO. Its partition ended in SIGNOFF FAIL (23
passed; setup -27.1 ps, hold -4.8 ps, 61 slew pins), its top in SIGNOFF
FAIL with 25 passed (hold -5.5 ps at FF on internal scan paths, 3 slew
pins). R30 then ran the top's ECO stage alone on R28's routed top.

Earlier figures: R14 (partition, `make signoff` from a clean checkout at
4469698; setup -27.4 ps, hold -3.8 ps, slews to 0.423 ns on 103 pins)
and R15 (top on R14's views; hold -15.3 ps at FF on port paths, 64 slew
pins).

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

The first top runs of the stage did not finish: in R16 a trial was
stopped by hand in its route, and a second, on a top rebuilt on R14's
views, was stopped twice by a memory guard in its route. Its later runs
(R29, R30, R32, R33) are described above.

![Placed top level: four partition copies around the central arm, route tables at its ends](doc/pictures/serchio_hn_placed.png)

The picture shows the placed top level of run R04 (commit 1781a5f): the four
partition copies in a 2x2 arrangement, the route-table SRAM pairs at the
north and south ends of the vertical arm, and the top logic in its middle.
The placed partition is in `doc/pictures/lock_partition_placed.png`.

![Routed partition: lock banks and pool along the north edge, units highlighted](doc/pictures/lock_partition_routed.png)

The routed partition of R41's first pass, after its ECO stage and two touch-up rounds (made as `make picture-partition-routed` makes it):
the four lock banks and the waiter pool in one row along the north edge,
the ports on the east edge, and the units in their highlight colours, with
signal and clock wiring.

![Routed top level: partition copies as blocks, the arm's logic and route tables, west pins over the partitions](doc/pictures/serchio_hn_routed.png)

The routed top level of R41's first pass (made as
`make picture-top-routed` makes it, from its final database): the four
partition copies drawn as their abstracts, the route-table pairs at the
ends of the arm, the top's logic in its middle, the clock trunk alone in
the horizontal channel, and the west port nets' M6 wiring straight across
the western copies to their buffers at the arm's west edge.

## Targets and measured results

The specification's targets are listed below against the latest measured
figure. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| fabric clock, setup | 1.176 ns, no negative slack after routing | partition +7.5 ps at SS, top +19.9 ps at SS, flat +7.6 ps at SS (met) | R41 first pass: sign-off runs and flat timing |
| scan shift | 100 MHz | flat setup +2,013.4 ps at SS, hold +0.4 ps at FF (met); partition met in sign-off's shift mode; the top's shift mode missed hold at FF by 0.33 ps on the port path that func missed | R41 first pass: flat timing and sign-off runs |
| uncertainty | 35 ps setup, 10 ps hold | in every mode's SDC | early sign-off, bd70902 |
| request and response budgets | 470 ps outside | constrained at the mean clock arrival (rst_n from the ideal edge) | early sign-off, bd70902 |
| AHB-Lite budget | 647 ps outside | constrained at the mean clock arrival | early sign-off, bd70902 |
| partition budgets | 50% of the period outside | 588 ps in the partition's configuration | early sign-off, bd70902 |
| insertion delay | at most 595 ps | 453.7 ps at SS, 355.7 at TT, 301.8 at FF (met) | clock report, R41 first pass |
| skew | at most 100 ps | 79.1 ps at SS, 78.7 at TT, 81.2 at FF (met) | clock report, R41 first pass |
| tap spread | at most 20 ps | 2.2 ps at SS, 2.2 at TT, 2.1 at FF | clock report, R41 first pass |
| port register skew (sign-off's clocks check) | at most 58.8 ps | partition 23.8 ps at SS; top 18.7 ps at SS, 14.6 ps at TT, 12.1 ps at FF, 0 of 455 port registers over (met; R38's top: 72.1 ps at SS) | R41 first pass sign-off runs |
| hold | met at FF | partition +0.05 ps at FF (met, R41 first pass; -2.9 ps at FF in the second pass, missed); top -0.33 ps at FF on one input-port path (missed, R41 first pass); flat +0.4 ps at FF | R41 sign-off runs and flat timing |
| slew | 0.32 ns at SS | partition worst 0.2858 ns; top worst 0.2633 ns, no pin over at any corner (met; R38's top: 11 pins over, worst 0.3723 ns) | R41 first pass sign-off runs |
| hold buffers | under 10% of cell area | 3.49% of the partition's cell area (4,287 buffers), 1.10% of the top's (516) | make check-targets, R41 first pass |
| SLVT share | at most 28% of cells | 18.25% of the partition's cells, 21.93% of the top's | make check-targets, R41 first pass |
| partition utilization | 52% | 52.48% of the core on the final database (met) | make check-targets, R41 first pass |
| plain channels | at most 12 um | 11.88 um horizontal channel; the four route-table SRAMs clear of the partitions' port band | make check-targets, R41 first pass |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 0.149% with ideal supplies at its M5 pins; top 0.835% (VSS) over its M9 pins | R41 first pass sign-off runs |
| two requests per cycle, different banks | 2.0 | 2.000 (bank_spread_rate) | bench workload, 2285f87 |
| two requests per cycle, one hot word | 2.0 | 2.000 (hot_word_rate) | bench workload, 2285f87 |
| two requests per cycle once every READ_ACQUIRE to a held word is answered RETRY | 2.0 | 2.000 (retry_accept_rate; 1.333 before 8b3cce5) | bench retry_rate, 2285f87 |
| uncontended acquire latency | at most 12 cycles | 11 | bench workload, 2285f87 |
| rates at WINDOW_DEPTH 16 and 24 | 2.0 | 2.000 and 2.000 at both; retry_accept_rate 2.000 at 24 | make bench-depths, 2285f87 |
| size | about 106,000 cells, 24 SRAMs | 277,476 placed cells (4 x 63,487 + 23,528, taps and fill aside), 24 SRAMs; sign-off's count over both levels 229,038 cells with buffers and ties aside (partition 52,169) | R41 first pass sign-off runs and make check-targets |
| die | square, from 52% partition utilization | 314.82 x 314.82 um (99,112 um2), partitions 133.056 x 151.200 um, with the repair allowance (319.14 um on the RTL before 8b3cce5, R25 to R37) | specification, section 7; R38 |

## Status

Closed:

- Interface specification, specification, integration notes and review table (`doc/`).
- Murphi models of the lock protocol and the partition pipeline; `make model` passes and finds each of the plan's three known faults in its plan variant, and the pool write queue overflow when the bound on a step's writes leaves out the entries freed before its update (run short_bound).
- Full RTL of both levels at `WINDOW_DEPTH` 8, the accepted depth nearest the planned size, frozen at 7abdb24 and changed once since, at 8b3cce5, for the AHB-Lite port's transfers in reset and the pool write gate (specification, section 13).
- Self-checking testbench with fourteen tests in twelve runs (about 25 s together); every run passes on the RTL, and sign-off's bench, mutants and coverage checks pass at both levels (top 26 of 30 mutants, partition 30 of 30 and 18 of 20 control mutants, 100% of lines and branches at both levels). ahb_reset and retry_rate failed on the RTL before 8b3cce5 (19 transfers ended OKAY without their effect; 1.333 requests per cycle once every READ_ACQUIRE was answered RETRY) and pass on it (2.000 per cycle at `WINDOW_DEPTH` 8 and 24).
- Constraints of both modes; sign-off's early run passes lock, sdc, constrained and exceptions at both levels (partition again on R14's placement).
- Scan swapped and stitched by location (4 chains per partition, 4 at the top, 20 chain ports); the gate-level shift simulation passes on every chain of the placed netlists, and no control output is unknown after reset.
- The top's scripted H-tree on M6 and M7, with the four taps within 0.4 ps of each other at placement.
- Memory placement on the routing tracks at both levels (pin edges on M5 tracks, pin stubs on M4 tracks), checked by the floorplan check (R08, R10).
- Both levels routed and streamed to GDS, with their whole sign-off runs, the hand-off views (`make views`, which now include the node's LEF abstract and Liberty at SS, TT and FF, built for the first time in R38), flat timing of both levels in both modes at three corners, and the clock report.
- The memory row's wall found and answered in the flow (R12): memory clock gates beside their pins, and repair at global routing on the router's parasitics, which took the partition from -259.6 ps to 0.0 ps there (R14) where R10's placement estimates had read -6.6 ps.
- Top pins clear of the M6 straps (0 of 362 west pins within spacing of a strap, against 52 in R11's floorplan), the H-tree at triple width, port buffers and tie fanout repair; the top trial routed with no marker (R13).
- Shift mode: the 232 endpoints per partition copy that flat timing reports unconstrained are the walk registers' D pins, fed only by the pool, whose clock test mode holds off; with `scan_en` at 1 they capture `SI`, which is timed (`doc/implementation.rst`, section 9); flat timing counts them as known only when they are its whole list (failure case `flat_shift_unclocked`).
- The partition meets setup, hold and every slew limit in its whole sign-off run with the ECO stage and its two touch-up rounds in the chain, and every other check of its run passes (R38, R40, and R41's first pass from a clean checkout, SIGNOFF PASS; R41's second pass missed hold, see Open). Flat timing of both levels meets setup and hold in both modes at all three corners, and every own check passes (R41's first pass).
- The top's electrical, clocks and routing checks, which R38's top failed, pass in a whole `make signoff` from a clean checkout (R41's first pass): no pin over the slew limit at any corner (worst 0.2633 ns at SS), port register skew 18.7 ps at SS, 14.6 ps at TT and 12.1 ps at FF against 58.8 ps, no routing marker. The causes (port buffers and capture registers in the clock channel, west port nets routed round through it, the H-tree's double spacing of 0.064 um under the LEF's 0.072 um beside a wide wire) are mended in the top's flow (R39).
- The top's ECO stage runs through (R41): before its setup repair on a routed database it sets the global router up, without which OpenROAD stopped with signal 11 in the router's dirty-net callback at the first change of a cell's master (R40).
- On the RTL before 8b3cce5, `make signoff` ended with both levels in SIGNOFF PASS and every own check passing (R37).

Open, each listed in `signoff/pending` where it is a miss:

- The rtl check of the partition rests 1,666 of 27,007 compare points on 20,000 random cycles (R41's first pass) instead of a proof (8 window slot bits listed under `[[retimed]]`).
- The top's structure and crossings checks pass with two constant response bits, seven unread AHB-Lite inputs and the reset bypass in shift mode listed with their reasons.
- Mutants: the top's mutants check catches 26 of 30 and the partition's 30 of 30 and 18 of 20 (phases (e) to (g) of walk_hazards were written for three partition survivors). The six left are written up in the verification notes, section 7: three that no input reaches (a statistics counter's bit 30, the partition initialiser's done flag at the top, a ready-entry clock gate enable) and three that change only the timing of walk steps, on which the interface specification sets no bound (two window acquire counters and the pool read pointer).
- The top's hold at FF: in R41's first pass its sign-off missed hold by 0.33 ps on `req0_flit[61]` to `u_ingress0.capture_flit_q[61]` (2 endpoints), which the ECO had read at +4.4 ps: it timed the ports from a reference pin chosen before its extraction, about 5 ps later at FF than sign-off's. Commit 8b0cd22 reads the SDC again once the extraction is in. In R41's second pass, at 8b0cd22, the top's ECO added 26 hold buffers and its sign-off run met hold at FF by +4.6 ps, with only levels failed.
- The partition's hold at FF in R41's second pass: the first touch-up round's route of every net from its guides (after two DRT-1231 stops) left 10 register clock pins over 60 ps at TT, and the second and last touch-up round split two leaf clock nets and added 20 hold buffers on its estimates, which ended at -2.9 ps at FF once routed; sign-off missed hold by 2.9 ps on a window scan-in path. No round follows the last one, so a change that it makes to the clock tree is never checked by a repair after it. R41's first pass met hold with no margin (+0.05 ps). Making the chain end with a round that changes nothing, or that repairs what the last round changed, is the next work, then `make signoff` again from a clean checkout.
- The ECO's incremental detailed route met scan-enable pins without an access point one after another in the partition's first touch-up round in R40 and in both passes of R41 (DRT-1231), though pin access alone found a point for each; the stage then routes every net from its guides (f2ffaf8), which cost 12.8 minutes in R40. Why the incremental route loses those access points is not known.
- The retired trial ECO stage for the port nets stays in `flow/retired/port_slew.tcl`, outside the build and CI; it runs at commit d0c4daf (`make ports-top`), where its one trial on R38's top left 724 markers after its first route pass.
- Size: the partition has 52,169 cells with buffers and ties aside and 63,487 placed (R41's first pass), 2.3 and 2.8 times its planned 23,000, at the smallest accepted window depth, and the die is 314.82 um instead of the planned 228 um. The locked cell limits (46,000 and 28,000) are twice the specification's estimates.
- The touch-up rounds number their clock-split buffers after the first round's in `flow/lib/eco.tcl`, where `clock_split_drivers` in `flow/lib/eco_clock.tcl` should skip taken names itself; that file is an input of the partition's clock tree stage, so the move waits for the next change to that stage.
- The wake walk runs at one step per about 5 cycles on one word, not one per cycle as the plan had it, so the accepted rate is 1.66 per cycle during a 110-waiter walk (2.0 after it).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's function checks (lock, design, bench, mutants, coverage) of both levels, the bench at other window depths, the partition flow through global placement, the floorplan check and the early sign-off runs |
| `make bench` | the twelve testbench runs (fourteen tests) on Verilator, logs in `build/bench/logs` |
| `make bench-depths` | the workload run at `WINDOW_DEPTH` 16 and 24, and the retry_rate run at 24 |
| `make model` | the Murphi models (needs Debian's `rumur`), outside CI |
| `make final-partition`, `make final-top` | each level through routing, its ECO stage (`make eco-partition`, `make eco-top`), the ECO's two touch-up rounds (`make touchup-partition`, `make touchup-top`) and GDS; `PARTITION_FINAL_SOURCE=5_2_route` or `TOP_FINAL_SOURCE=5_2_route` leaves a level's ECO out, and `ECO_RESUME=1` in the environment restarts a stopped ECO at its detailed route |
| `make views` | the hand-off views of each level in `build/views/lock_partition` and `build/views/serchio_hn`: GDS, LEF abstract, Liberty at SS, TT and FF, the routed netlist, one SPEF and the SDC files, and for the node also the clock reports and flat timing status reports at SS, TT and FF (integration notes, section 6) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level and the project's own checks; takes hours |
| `make scan-shift`, `make xprop` | the gate-level scan shift and reset simulations (Icarus) |
| `make flat-timing`, `make clock-report`, `make check-targets` | flat timing of both levels, the clock report and the targets that sign-off does not measure |
| `make check-floorplan` | the floorplan and scan target check on the placed partition |
| `make clock-leaf-slew` | register clock-pin slews at TT on the global router's parasitics of the partition's clock tree stage (a report) |

On a clean clone with an empty `HOME`, `.ci/run` (which calls `make test`) ended with `test: 5 passed, 0 failed` at commit e47f581 in about 28 minutes, passed again at commit e822d40 in 1,709 s, and at commit e812a6d in about 27 minutes.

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
