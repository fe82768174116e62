.. ============================================================================
.. r17_partition_eco.rst
.. First ECO on the routed partition
.. ============================================================================

=========================================
R17: first ECO on the routed partition
=========================================

``make build/flow/lock_partition/5_3_eco.odb THREADS=8`` ran on a copy
of R16's routed partition, with the ECO stage of commit 9ebe71f
(``flow/lib/eco.tcl``): extraction in a session of its own, then, with
the slow, typical and fast corners loaded and every placed cell locked,
sizing of the tree buffers that drive register clock pins over 57 ps at
TT, ``repair_design``, setup repair with a 5 ps margin and hold repair
with a 5 ps margin; legalisation of new and resized cells only, the wires
of touched nets destroyed, a global route of those nets, and detailed
routing in its own session.

========================== ============================================
Step                       Result
========================== ============================================
before (flow's extraction) setup -27.4 ps at SS; hold +3.7 ps at SS,
                           -1.8 ps at TT, -4.8 ps at FF; 9 clock drivers
                           with pins over 57 ps at TT, worst 72.8 ps
clock drivers              9 ``BUFx12_ASAP7_75t_SL`` in the window's
                           slot clocks to ``BUFx12f``
``repair_design``          12 slew violations, 8 buffers, 1 resize
setup repair               32 endpoints, 7 resized (2 up, 5 Vt), 1 pin swap
hold repair                352 endpoints, 358 hold buffers
changes                    902 new or changed cells, 772 nets rerouted,
                           23 overflowing cells after global routing
detailed route             2,358 markers after the first pass, 957 after
                           round 1, 20 after round 4, 2 from round 24,
                           0 after round 32; 92.6 minutes on 8 threads
after (flow's extraction)  setup -2.6 ps at SS (TNS -7.4 ps); hold
                           +12.2 ps at SS, +4.8 ps at TT, -6.1 ps at FF;
                           worst clock-pin slew 102.3 ps at TT
========================== ============================================

The stage took 5,921 s in all. ``make final-partition
FINAL_SOURCE=5_3_eco`` then wrote its final database, and sign-off's
timing checks ran on it (``--only slack,clocks,electrical``, SIGNOFF
PARTIAL):

====================== ================================ ================================
Item                   R14 (routed, no ECO)             R17 (after the ECO)
====================== ================================ ================================
setup, SS              -27.4 ps (10 endpoints)          -2.6 ps (6; -7.4 ps in all)
hold, FF               -3.8 ps (25)                     -6.1 ps (7; -28.4 ps in all),
                                                        the window's slot SI paths
slews over 0.32 ns     103 pins, to 0.423 ns            9 pins, to 0.366 ns
clock-pin slew, TT     32 pins, to 72.8 ps              56 pins, to 102.3 ps
====================== ================================ ================================

Setup and slews improved by an order of magnitude. The clock-pin slews
got worse: the resized buffers' nets were routed again, and the slot
registers behind them lost ground; their scan paths are also where hold
now misses. The sizing of clock drivers was therefore taken out of the
stage (commit f15ff91), which now only reports those pins. The stage stays
out of the chain until a run of it improves every figure; its route took
an hour and a half, against 76 minutes for the partition's whole
detailed route in R16.
