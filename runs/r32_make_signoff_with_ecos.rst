.. ============================================================================
.. r32_make_signoff_with_ecos.rst
.. make signoff with the ECO stage in both levels' chains
.. ============================================================================

=================================================================
R32: make signoff with the ECO stage in both levels' chains
=================================================================

What ran
========

``make signoff THREADS=12`` in a clone of commit 95df0d3, which puts the
partition's ECO stage into its chain (``PARTITION_FINAL_SOURCE``
``5_3_eco``; the top's has been in since commit 6f189ac) and has the ECO
buffer the far loads of nets still over the slew limit. The clone's
build folder was a copy of R28's flow folder, so every stage whose
inputs had not changed in content was reused, as the stage stamps
decide: the partition through its detailed route and the top through
its placement. The clone took commit 062d539 (flat timing's known
unconstrained endpoints in shift mode; no flow script) while the
partition's ECO ran, before any stage that reads it. Started at 03:04,
the run ended at about 06:10.

Stages that ran:

============================ ========= =============================================
Stage                        Time (s)  Note
============================ ========= =============================================
partition 5_3_eco            6,928     repair about 25 minutes, detailed route 108.7
                                       minutes on 12 threads (1,945 markers after its
                                       first pass, 0 after round 10)
partition 6_final, views     250       final stage and the three corner views
top 2_floorplan              51        on the new partition views
top 4_cts                    285       wrote the same database as R28's, so the top's
                                       global and detailed routes were reused
top 5_3_eco                  1,341     route clean after 3 passes (305, 141, 0)
top 6_final                  84
============================ ========= =============================================

Partition
=========

The ECO stage read, on its own extraction, setup -27.1 ps at SS and
hold -4.8 ps at FF before repair (R28's figures) and 69 pins over the
0.32 ns slew limit. ``repair_design`` left 8 (it judges slew from wire
estimates without resistance); one buffer at the centre of the far loads
of the scan-enable net at the waiter pool's write entries took the rest.
Setup repair reached +15.9 ps in its estimate (60 cells resized, 4 gate
clones), hold repair inserted 297 buffers (+5.0 ps). 740 cells changed
and 653 nets went to the router, with 16 overflowing cells at global
routing.

Sign-off's whole run (``build/signoff/lock_partition.log``):
**SIGNOFF OPEN, 24 checks passed** (DRC, LVS, clocks, routing, IR drop,
equivalence, rtl, gate-level simulation, bench, coverage and mutants
among them); open:

* slack: setup -12.4 ps at SS on 22 of 17,869 endpoints (-154.3 ps in
  all), every one from ``rst_n`` to the waiter pool's ``free_map``
  registers through ``clone10862``, a BUFx4 that setup repair had cloned
  on the ``rst_n`` tree; routed, the wire to it and the cell read
  217.7 ps. Setup met at TT (+107.3 ps) and FF, hold met at every corner
  in both modes (+3.2 ps at FF, +6.9 ps at SS).
* electrical: 2 pins over 0.32 ns at SS (``u_waiters/_21240_/B``
  0.3746 ns and its driver ``u_waiters/_21237_/Y``, an OAI22x1 on a
  58 um net of 21 fF whose load, an OR4, setup repair had upsized to
  OR4x2 SLVT), none at TT or FF (R28: 61, 39 and 52).

The ECO stage's own extraction after its route read setup -23.4 ps at
SS; the final stage, which extracts each corner on its own, read
-12.5 ps, and sign-off -12.4 ps.

Top
===

The ECO stage, on R28's routed top with the new partition views, read
setup +1.5 ps at SS and hold -5.5 ps at FF before repair, and after it
+36.5 ps and +5.0 ps (178 cells, 176 nets), with no slew miss.
Sign-off's whole run (``build/signoff/serchio_hn.log``): slack and
electrical met every item and failed only on their pending rows, which
described R28's top; the rows are removed.

The top's whole run: **SIGNOFF FAIL, 25 checks passed** (DRC, LVS,
clocks, routing, IR drop 0.913%, gate-level simulation, bench, coverage,
mutants and the rest); failed: slack and electrical, only on their stale
pending rows; open: levels, since the partition's run is open. Setup
+36.5 ps at SS (``u_egress_crossbar`` allocator mask to the route
table's clock gate), hold +5.0 ps at FF; 24,621 placed cells, 3,580 um2
of cell area.

Own checks
==========

* Clock report: met at all three corners (SS insertion 460.9 ps, skew
  82.1 ps, tap spread 0.3 ps; TT 358.7, 73.9, 0.4; FF 299.5, 69.1,
  0.4).
* Flat timing, func mode: setup +12.4 ps at SS, hold +3.2 ps at FF,
  +9.7 ps at TT and +16.4 ps at SS; every func session passed. In flat
  timing ``rst_n`` reaches the partitions from the top's own tree, not
  at the 588 ps budget that the partition's sign-off assumes, so the
  partition's setup miss is not a miss there.

* Flat timing, shift mode: met at all three corners (setup +1,436.9 ps
  at SS, hold +3.2 ps at FF); the 928 walk-register D pins that
  ``check_setup`` lists are counted as known (commit 062d539).
* Target checks: partition hold buffers 3.35% of cell area (4,132),
  SLVT 18.28%, utilization 52.37%; top hold buffers 2.51% (1,224), SLVT
  15.83%, plain channels 11.880 um.
* Scan shift: 20 chains passed on the final netlists; reset simulation:
  6 passed.

Excerpt of the fast func session's flat timing report
(``build/flat_timing/func_fast.rpt``), its header and the worst hold
path's ends:

.. code-block:: text

    Flat timing of serchio_hn, mode func, corner fast (FF)

    top netlist        build/flow/serchio_hn/6_final.v
    top SPEF           build/flow/serchio_hn/6_final.spef
    partition netlist  build/flow/lock_partition/6_final.v
    partition SPEF     build/flow/lock_partition/6_final.spef, once per copy
    copies             u_partition0 u_partition1 u_partition2 u_partition3
    constraints        constraints/serchio_hn.func.sdc
    leaf instances     278809
    parasitics         every loaded net; 4110 drivers without loads left out
    derates            cells and nets 0.95 early, 1.05 late; memories 0.90 and 1.10
    CRPR               on, same_pin

    Constraint checks
    none
    ...
    Hold, worst paths of each group
    Startpoint: u_partition2/g_bank[3].u_pipeline/forward_word[19]$_DFF_P_
    Endpoint: u_partition2/g_bank[3].u_pipeline/op[145]$_DFF_P_
                                   3.2   slack (MET)

The slow session's worst setup path runs inside partition 1, from a lane
read pointer to a lane entry's clock gate enable (+12.4 ps).

What it decided
===============

* The top closes setup, hold and slew in sign-off with the ECO stage in
  its chain; its pending slack and electrical rows are removed.
* The partition's ECO stage stays in the chain: it took setup from
  -27.1 to -12.4 ps, hold from -4.8 to +3.2 ps and the slew misses
  from 61 to 2 pins. Both remaining misses come from the ECO's own
  setup repair, which the stage now avoids (commit 412256c: no gate
  clones or new buffers in setup repair; commit a3178d7: slow drivers
  buffered, and the slew check run again after timing repair).
