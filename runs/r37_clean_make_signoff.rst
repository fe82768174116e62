.. ============================================================================
.. r37_clean_make_signoff.rst
.. make signoff from a clean clone with the new partition tree stage
.. ============================================================================

=====================================================================
R37: make signoff from a clean clone
=====================================================================

``make signoff THREADS=12`` ran in a fresh clone of commit daba52a with an
empty build folder, from 15:43 to 18:35 (171.7 minutes). It is the first
clean run since R28 and the first on the partition tree stage of commit
fbaa45b (no non-default rule, padded clock cells, gated trees of at most
12 registers collapsed to one buffer).

Partition stages
================

============================ ==========
Stage                        Time (s)
============================ ==========
synthesis                    90
floorplan                    49
global placement             654
placement and repair         106
clock tree                   464
global route and repair      1,249
detailed route               1,009
ECO                          882
final                        186
============================ ==========

The tree and global route stages gave R36's figures exactly (cell area
9,029.4 um2, setup +0.4 ps at global route). The detailed route ended
with no marker in 17 minutes on 12 threads (R28: 3.2 hours). The ECO
found 76 pins over the slew limit on its extraction (20 after
repair_design, none after its buffering), changed 879 cells and routed
777 nets, and its own extraction then read setup +6.2 ps at SS and hold
+4.7 ps at FF with no slew pin. It took 15 minutes (R34: about 80).

Top stages
==========

The top took 49 s to floorplan, 157 s to place globally, 75 s to repair,
252 s for its tree, 344 s for global routing, 1,382 s for detailed
routing and 1,210 s for its ECO. The ECO's extraction before repair read
setup -10.1 ps at SS and hold -2.7 ps at FF with 6 pins over the slew
limit, and after its route setup +32.8 ps at SS, hold +5.1 ps at FF and
one pin over the slew limit.

Sign-off runs and own checks
============================

============================ ===================== =====================
Figure                       R34                   R37
============================ ===================== =====================
partition setup at SS        +5.9 ps               +6.2 ps
partition hold at FF         +3.5 ps               +4.7 ps
partition IR drop (VDD)      0.165%                0.170%
partition logic cells        52,441                52,441
partition placed cells       63,537                63,650
top setup at SS              +36.5 ps              +32.8 ps
top hold at FF               +5.0 ps               +5.1 ps
top slew pins at SS          0                     1 (0.3326 ns)
top IR drop (VDD)            0.913%                0.914%
top placed cells             24,621                24,384
flat setup at SS (func)      +7.1 ps               +6.2 ps
flat hold at FF (func)       +3.5 ps               +4.7 ps
clock insertion at SS        460.9 ps              471.4 ps
clock skew at SS             82.1 ps               85.1 ps
tap spread at SS             0.3 ps                1.8 ps
hold buffers, partition      3.35%                 3.55%
hold buffers, top            2.51%                 2.01%
SLVT, partition              18.27%                18.08%
SLVT, top                    15.83%                16.01%
partition utilization        52.37%                52.30%
============================ ===================== =====================

The partition's whole run ended in ``SIGNOFF PASS lock_partition: 26
passed``. The top's ended in ``SIGNOFF FAIL serchio_hn (not signed off):
27 passed; failed: electrical``: one pin over the 0.32 ns slew limit at
SS in both modes, ``wire3122/A`` at 0.3326 ns. Its driver is a BUFx2 that
the ECO's repair_design had put on an unrouted net between a BUFx12f and
the BUFx16f ``wire3122``; routed, its wire made the slew. Every other
check passed, levels among them. The own checks all passed: flat timing
in both modes at three corners (shift: setup +1,427.1 ps at SS, hold
+4.7 ps at FF), the clock report, the target checks, the scan shift
through all 20 chains and the reset simulation.

What it decided
===============

* Both levels are signed off from a clean clone once the touch-up round
  is in the chain (second pass below).
* The partition tree stage of commit fbaa45b holds from a clean clone:
  the whole chain took 2.9 hours instead of R28's 5.6, and the partition
  is signed off.
* The ECO gets a touch-up round (stage ``5_4_touchup``, commit 517edfe)
  that mends what the ECO's own routing still misses on a fresh
  extraction and otherwise copies its input; both levels' final stages
  read it.

Second pass on commit 517edfe
=============================

The clone was brought to commit 517edfe, which adds the touch-up round,
and ``make signoff THREADS=12`` ran again in it from 18:57 to 20:29 (92
minutes). The stamps reran both levels' ECO stages, since ``eco.tcl`` had
changed, and everything after them. The partition's ECO gave the same
figures as before (its database differs in bytes, its LEF and slow
Liberty view do not), so the top's stages before its ECO were not rerun.

* Partition touch-up (152 s): no pin over the slew limit and no negative
  slack on its extraction, so it copied ``5_3_eco.odb``.
* Top touch-up (531 s): one slow net, whose load ``wire3122/A`` got a
  ``BUFx4f`` at its centre; 2 nets routed; on the new extraction setup
  +32.7 ps at SS, hold +5.0 ps at FF and no pin over the slew limit.

Both whole runs then ended in SIGNOFF PASS: ``SIGNOFF PASS
lock_partition: 26 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, goals, faults, record`` (setup +6.2 ps at SS, hold +4.7
ps at FF, worst slew 0.3117 ns at SS) and ``SIGNOFF PASS serchio_hn: 28
passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``
(setup +32.7 ps at SS, hold +5.0 ps at FF, worst slew 0.3107 ns at SS, IR
drop 0.914%, levels, DRC and LVS among the passed). Lock is not
applicable in a clone, which holds no lock folder beside it; ``signoff
lock`` passes in the repository. The own checks passed: flat timing in
both modes at three corners (func: setup +6.2 ps at SS, hold +4.7 ps at
FF; shift: setup +1,427.1 ps at SS, hold +4.7 ps at FF), the clock report
(SS insertion 471.4 ps, skew 85.1 ps, tap spread 1.8 ps), the target
checks (the four route-table SRAMs clear of the port band, the top's
cells 24,385), the scan shift through 20 chains and the reset simulation.
``runs/signoff.csv`` holds this pass's recorded figures.

``make targets-fails`` then ran on these final views in the same clone,
on commit b2d3352. Its first try, on commit 0452a40, stopped in the
generator of the overfilled partition case: the ECO marks the cells on
the block's ports dont-touch, the final database keeps the mark, and
``swapMaster`` refused one (ODB-0368, ``output6450``); the case now takes
the mark off its copy. On the second try every check rejected its bad
input, the new port band item among them (``MISS port_window`` for the
route-table pair moved 70 um north).

The touch-up round copies its input with the input's file date, so make
ran the partition's round a second time in the same target, after the
top's; commit 0452a40 dates the copy anew.
