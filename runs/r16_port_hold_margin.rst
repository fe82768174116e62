.. ============================================================================
.. r16_port_hold_margin.rst
.. The partition rebuilt once more, and the top with a 25 ps input hold margin
.. ============================================================================

=====================================================================
R16: the partition rebuilt, and the top with a 25 ps port hold margin
=====================================================================

Partition
=========

``make abstract-partition THREADS=12`` ran in a fresh clone at commit
4266413 with an empty build folder. Every stage gave R14's figures again
(``summary.rpt``: 56,239 cells and -19.8 ps at global placement, 0.0 ps
after repair at global routing, -27.4 ps and TNS -64.2 ps in the final
stage). Detailed routing left no marker, in 4,535 s (R14: 82 minutes,
R15: 10,809 s). Stage times on this machine: synthesis 86 s, floorplan
48 s, global placement 456 s, placement 87 s, clock tree 341 s, global
routing 762 s, final 147 s, views 44 s. No sign-off run was made of it,
since it equals R14's database.

Exploratory top on a clock-tree-stage abstract
==============================================

While the partition routed, the top was built at 3 threads on a partition
view written from the partition's ``4_cts.odb`` (``ABSTRACT_SOURCE=4_cts``),
to find why R15's top missed hold by 15 ps while its own final report had
read +16.8 ps in R14. Sign-off's slack check on that top (``--only
slack,clocks,electrical``) agreed with the flow's final report to the
0.1 ps: -7.2 ps at FF on ``req0_flit[36]`` to
``u_ingress0.capture_flit_q[36]``, whose data path is the port and one
input buffer (33.7 ps) while the register's clock arrives 26 ps after the
mean arrival that the port budget counts from. So the flow's last report
is right, and the miss arises between the hold repair at global routing
and the detailed route, on port paths whose repair the router's estimates
had judged just met. The same top had 87 pins over 0.32 ns of slew at SS,
worst 0.41 ns on long nets across the partitions and on port nets.

The reworked ECO stage was tried on that exploratory top at 3 threads.
Its first attempt stopped in the route session, which read no Liberty
(fixed before commit 17005dd). The second repaired 19 slews with 17
buffers and inserted 250 hold buffers, and its route session left 2,361
markers after the first pass and 1,902 a third of the way through the
next round; it was stopped there by hand, since three routers side by
side were near the machine's memory (the top's own route was killed by
the out-of-memory killer at about that time, see below).

Top with the margins
====================

Commit 17005dd gave the top's flow SDC (only) a minimum input delay of
-25 ps, so that hold repair pads port paths 25 ps beyond sign-off, and a
250 ps slew limit in place of the kit's 320 ps. The top was built on R16's
partition views at 6 threads, and its detailed route again at 4 threads
after the first attempt was stopped by the kernel's out-of-memory killer
(three routers ran side by side). The clock tree stage inserted 1,040
hold buffers (398 endpoints), global routing 131 slew buffers and 59 hold
buffers; detailed routing left no marker after 2,788 s; the final stage
read +34.8 ps setup.

Sign-off (``signoff run signoff/serchio_hn.toml -j 4``, whole):

====================== ================================ ================================
Item                   R15                              R16
====================== ================================ ================================
hold, SS               -15.1 ps (5 endpoints)           -6.1 ps (1, ``scan_in[18]``)
hold, TT               -9.2 ps (8)                      -3.5 ps (1)
hold, FF               -15.3 ps (29)                    -2.4 ps (3, egress SI paths)
slews over 0.32 ns, SS 64 pins, to 0.493 ns             14 pins, to 0.434 ns
clocks                 pass                             fail: ingress capture registers
                                                        105 ps after the mean at SS (at
                                                        most 58.8 ps, 31 of 454 port
                                                        registers); one clock pin at
                                                        152 ps slew at TT
====================== ================================ ================================

The clock path of the latest capture register shows a leaf buffer
(``clkbuf_leaf_6_top_clock_root_clk``) 144.5 ps behind its parent, whose
net had grown to 43.5 fF. This record first put that on the 1,040 hold
buffers placed among the ingress capture registers; run R18, built
without the hold margin (696 hold buffers), gave the same failure on the
same placement, so the cause lies with the slew limit, which alone of the
two changes placement and the tree built on it; the mechanism was not
traced further (the global placement and placement stages read the
same figures in R16 and R18: -244.4 ps after placement repair). The
clock report of ``make views`` read 364.0 to 513.8 ps of insertion at SS,
149.8 ps of skew and 0.8 ps of tap spread; flat timing in function mode
read setup -23.7 ps and hold -1.7 ps at SS, hold -3.8 ps at FF, and passed
at TT.

The whole run ended in SIGNOFF FAIL, 24 passed: clocks failed (not
pending) and so did record (setup slack +34.8 ps against the +1.4 ps
recorded); slack, electrical and levels open; DRC, LVS, routing, IR drop,
power, gate-level simulation, mutants and coverage passed.

Decision: the hold margin was dropped (commit e44cfab) and the slew limit
tried alone in run R18; after R18 both were dropped (commit afc9f33).
