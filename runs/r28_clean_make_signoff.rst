.. ============================================================================
.. r28_clean_make_signoff.rst
.. make signoff from a clean clone at commit f6a638a
.. ============================================================================

==============================================================
R28: make signoff from a clean clone at commit f6a638a
==============================================================

``make signoff THREADS=12`` ran in a fresh clone at commit f6a638a,
started at 20:30 with an empty build folder (the machine's build cache
was empty at the start of the session). It is the committed chain with
every flow change since R14: the partition's leaf clock split, the
repair margins and second hold round at global routing, the 6% repair
allowance, the top's 25 ps input-port hold margin and the top's
register move.

Partition
=========

================== ======== ============= ============ ========== ==========
Stage              Cells    Utilization   WNS (ps)     TNS (ps)   Time (s)
================== ======== ============= ============ ========== ==========
synthesis          --       --            --           --         115
floorplan          58,951   48.9%         --           --         72
global placement   56,413   48.7%         -106.2       -3,550.6   835
placement          57,045   48.9%         -2.3         -5.0       122
clock tree         62,956   52.1%         -1.6         -1.6       472
global route       63,243   52.3%         +0.1         0.0        1,240
detailed route     --       --            --           --         11,588
================== ======== ============= ============ ========== ==========

Through global routing every figure equals R26's (and R25's), so the
chain repeats at 12 threads; the stages took 0.5 to 0.7 times R26's
time on this session's machine. The global route stage's hold rounds
again inserted 7 and 2 buffers and ended at +0.046 ps at FF.

Detailed routing
================

The detailed route gave R26's marker counts round by round (24,684,
5,189, 4,086, 746, 382, 222, 150, 145, 145, 139, 111, 42 and 40 after
rounds 0 to 12), then 40, 9, 9, one marker from round 16 to 28, and none
after round 29: 3.2 hours on 12 threads, against 82 minutes in R14. The
first four rounds took 15, 19, 16 and 13 minutes, rounds 4 to 12
between 6 and 9 minutes each, and the rounds on one marker between 18
seconds and 12 minutes.

The router's report after round 10 places 109 of its 111 markers in one
10 x 10 um square at (60 to 70, 100 to 110) um, and so does the one
marker left from round 16 (``u_waiters/_01272_`` against ``VDD`` on M3 at
(63.97, 104.20) um). A scratch session on the global route database
listed that square's cells: within about 14 x 14 um stand 43 BUFx12 clock
buffers and 10 clock gates. The eight clock gates of the waiter pool's
ready list 2 (``u_waiters/g_ready[2].g_entry[0..7].u_gate``, ICGx1, 29
registers each) stand within 2.2 x 2.4 um, and the tree builder gave each
of their nets a root buffer and two level-1 buffers, all BUFx12, within
about 7 x 4 um. 242 of the partition's nets carry the tree builder's
non-default rule (double spacing), among them each gated tree's root
net. Most markers of round 10 lie between those root nets (metal spacing
and end-of-line keep-out on M3, and M2 and M4).

So the detailed route's time now goes to one crowded square of clock
cells and their rule nets. A clock tree stage that builds the trees
without the rule (``-apply_ndr none``) and pads the clock buffers and
gates by one site each side before legalization was started in a scratch
clone on R28's placement (3 threads) and stopped after its clock tree
stage, to give the cores to R28's top; its detailed route has not run,
so the change is not in the flow.

Partition sign-off
==================

The final stage read setup -27.1 ps at SS (TNS -201.7 ps) and hold
-4.8 ps at FF on extracted parasitics. The partition's whole sign-off
run (``--record``) ended in SIGNOFF FAIL with 23 checks passed, among
them DRC, LVS, routing, IR drop, equivalence, rtl, gate-level
simulation, bench, coverage and mutants:

* clocks failed only on its pending row: no register clock pin is over
  60 ps at TT any more, so the row ``lock_partition:clocks`` is stale and
  was removed (the leaf split of the clock tree stage mended the 32
  pins of R14);
* slack open: setup -27.1 ps at SS (21 of 17,869 endpoints, from the
  waiter pool's ``walk_state[18]`` to the pool memory's ``addr_in[3]``),
  hold -4.8 ps at FF in func (19 endpoints, bank 2's ``op`` register to
  its memory's ``waddr_in[1]``) and -3.0 ps in shift (15 endpoints);
* electrical open: 61 pins over 0.32 ns at SS, worst
  ``u_splitter/_13435_/A2`` at 0.3815 ns (R14: 103 pins to 0.423 ns).

Global routing had ended at +0.1 ps setup on the router's parasitics, so
the detailed route cost about 27 ps on the worst path.

Top
===

================== ======== ============= ============ ========== ==========
Stage              Cells    Utilization   WNS (ps)     TNS (ps)   Time (s)
================== ======== ============= ============ ========== ==========
synthesis          --       --            --           --         30
floorplan          22,164   85.5%         --           --         47
global placement   21,545   85.6%         -298.4       -725.1     176
placement          22,204   85.6%         -624.2       -22,618.0  69
clock tree         24,235   85.9%         -124.8       -3,608.1   333
global route       24,541   85.9%         +5.9         0.0        886
detailed route     --       --            --           --         982
final              91,312   98.4%         +1.5         0.0        88
================== ======== ============= ============ ========== ==========

The top read the routed partition's views; the final stage's cells and
utilization include taps and fill. Its whole sign-off run had passed
placement, size, grid, structure, parasitics, crossings, corners,
design, equiv, macros, bench, constrained, clocks, gatesim, routing,
exceptions, sdc, coverage, rtl, power, ir, lvs and mutants when this
record was written, with DRC still running, and had two checks open:

* slack: setup met; hold -5.5 ps at FF in both modes (11 endpoints,
  26.0 ps in all); the five worst that sign-off's report lists are scan
  paths between registers of the ingress buffer and the request crossbar
  (the worst from ``u_ingress1.storage_q[4][41]`` QN to
  ``storage_q[1][41]`` SI);
* electrical: 3 pins over 0.32 ns at SS (worst ``_16170_/A`` at
  0.3421 ns) and one at TT (``u_ingress0.capture_flit_q[80]`` SI at
  0.3217 ns).

Own checks
==========

Flat timing (both levels' final netlists and each copy's SPEF in one
OpenSTA session, 5% OCV, CRPR) in func mode: setup -23.7 ps at SS
(TNS -765.8 ps over the four copies; the partition's own pool path),
+222.1 at TT and +282.7 at FF; hold +13.1 ps at SS, +2.8 at TT and
-5.5 ps at FF. The clock report met every limit at all three corners,
the first time for the skew:

============ ============== ========== ============
Corner       Insertion max  Skew       Tap spread
============ ============== ========== ============
SS           460.7 ps       82.4 ps    0.3 ps
TT           358.5 ps       74.2 ps    0.4 ps
FF           299.3 ps       69.3 ps    0.4 ps
============ ============== ========== ============

Excerpt of the slow corner's clock report (its late columns and three
of the four copies left out)::

    Insertion delay by level
      level            sinks   earliest     latest       skew
      top               4333      378.3      460.7       82.4
      u_partition0      8744      382.1      447.5       65.4
      all              39309      378.3      460.7       82.4
      limits: insertion 595.0, skew 100.0

The earliest sinks are the route tables' memory clock pins (378.3 ps) and
the latest the ingress capture registers (460.7 ps); in R11 the skew was
136.1 ps, with the partition's window slot registers at 388.5 ps and the
ingress capture registers at 524.6 ps.

Outcome
=======

The top's whole run ended in SIGNOFF FAIL with 25 checks passed, DRC
among them: slack, electrical and levels open, and record failed only on
its pending row, since the run wrote the top's and the partition's
figures to ``runs/signoff.csv`` (taken into the repository; the row is
removed). ``make check-targets`` met every target on both final
databases: partition hold buffers 3.12% of its cell area (3,835), SLVT
18.31% of its cells, utilization 52.26% of its core; top hold buffers
2.34% (1,138), SLVT 15.88%, plain channels 11.88 um. Flat timing missed
in 5 of its 6 runs (func SS setup, FF hold, and the shift mode's
constraint checks, which report the walk registers' D pins that the
implementation notes explain); the scan shift and reset simulations
passed. The whole ``make signoff`` took from 20:30 to 02:05 on 12
threads, so it now fits in one session on this machine.
