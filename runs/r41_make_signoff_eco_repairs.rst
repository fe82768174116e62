.. ============================================================================
.. r41_make_signoff_eco_repairs.rst
.. make signoff after the ECO's global-router set-up and port timing repairs
.. ============================================================================

==========================================================
R41: make signoff after the ECO's set-up and port repairs
==========================================================

R41 is ``make signoff THREADS=12`` in a fresh clone of the repository with
an empty build folder. Its first pass ran the whole flow and both sign-off
runs from a clean checkout at commit 5876bab; its second pass ran in the
same clone at commit 8b0cd22, and reran only the stages whose inputs had
changed (every stage's stamp holds the hashes of its inputs).

========= ========= ======= =====================================================
Pass      Commit    Threads Time and what ran
========= ========= ======= =====================================================
first     5876bab   12      15:19 to 18:05: the whole flow of both levels, the
                            views, both whole sign-off runs and the own checks
second    8b0cd22   12      18:27 to 20:26: from both levels' ECO stages on
                            (its script had changed), then the views, both
                            whole sign-off runs and the own checks
========= ========= ======= =====================================================

The top's ECO crash of R40
==========================

R40's top ECO stage stopped OpenROAD with signal 11 in
``GlobalRouter::addDirtyNet`` at its setup repair's first change of a
cell's master. A reduced repair session (read the routed database, its
extraction and the SDC, lock the placed cells, ``repair_timing -setup``)
reproduced the stop in a minute, on the top's database and on the
partition's alike. ``repair_timing`` takes the parasitics of the nets it
changes from the detailed-routing source once ``design_is_routed`` holds,
that is once every net has wires, and the global router's database
callback then needs the router to have been set up in the session. The
partition's first ECO round had always run its clock splits and slew
buffers first, whose new nets have no wires, so its setup repair never
took that source; the top's first round, with nothing to split or
buffer, did. With ``global_route -allow_congestion`` on the routed
database ahead of the repair (2 s at the top, no net routed), the reduced
session's first swap went through and setup read +16.5 ps at SS on the
stage's estimate. Commit 5876bab runs that global route before the setup
repair whenever the database is routed at that point.

First pass (5876bab)
====================

The partition repeated R40's fourth pass exactly: the same 62,946 cells at
global routing, the same ECO figures, the same two stops of the first
touch-up round's incremental route on scan-enable pins without an access
point (DRT-1231) and the same route of every net from its guides, and
the same sign-off figures (``runs/signoff.csv`` unchanged). Its whole
sign-off run ended in **SIGNOFF PASS**, 26 passed: setup +7.5 ps at SS,
hold +0.05 ps at FF, no pin over the slew limit (worst 0.2858 ns), port
register skew 23.8 ps at SS, register clock-pin slew 58.9 ps at TT,
IR drop 0.149% (VSS), no DRC or routing marker, 52,169 cells with
buffers and ties aside, cell area 8,961.3 um2.

The top's stages up to the detailed route gave R40's figures again
(23,524 cells at global routing, setup +0.6 ps). Its ECO stage then ran
through:

- before repair setup +1.6 ps at SS, hold +3.2 ps at FF, no pin over the
  slew limit, no register clock pin over 60 ps at TT (worst 48.8 ps);
- the global router set up on the routed database, then 25 new or
  changed cells (one threshold-voltage swap, hold buffers and their
  loads) and 30 nets routed in the router's incremental mode with no
  marker left;
- on its own extraction afterwards setup +19.9 ps at SS, hold +16.2 ps
  at SS, +9.4 ps at TT and +4.4 ps at FF, no pin over the slew limit.

Both touch-up rounds found nothing to mend. Stage times (s): floorplan 88,
global placement 125, placement 58, clock tree 204, global route 330,
detailed route 1,064, ECO 465, touch-ups 52 and 52, final 68.

The top's whole sign-off run ended in **SIGNOFF FAIL**, 27 passed and
slack failed:

- electrical: passed, no pin over the slew limit at any corner in either
  mode; worst ``_13167_/A1`` at 0.2633 ns at SS (R38: 11 pins over,
  worst 0.3723 ns);
- clocks: passed; port register skew 18.7 ps at SS, 14.6 ps at TT and
  12.1 ps at FF against 58.8 ps, 0 of 455 port registers over (R38:
  72.1 ps at SS, 21 over); register clock-pin slew 19.0 ps at TT;
- routing: passed, no marker, no open and no short (R38: one M6 spacing
  marker);
- slack: hold missed at FF by 0.33 ps in both modes, on
  ``req0_flit[61]`` to ``u_ingress0.capture_flit_q[61]`` (2 of 9,359
  endpoints, 0.43 ps in all); setup +19.9 ps at SS, hold +9.6 ps at SS
  and +3.8 ps at TT;
- IR drop 0.835% (VSS), DRC and LVS passed, 23,528 placed cells, cell
  area 3,423.1 um2.

The own checks all passed: scan shift, xprop, flat timing of both levels
in both modes at three corners (func setup +7.6 ps at SS, hold +0.4 ps at
FF), the clock report (insertion 453.7 ps at SS, 355.7 at TT, 301.8 at
FF; skew 79.1, 78.7 and 81.2 ps; tap spread 2.2, 2.2 and 2.1 ps) and the
target checks (partition hold buffers 3.49% of cell area, top 1.10%; SLVT
18.25% and 21.93%; partition utilization 52.48%; plain channels
11.88 um).

The hold miss
-------------

The top's ECO read the port hold paths at +4.4 ps at FF and sign-off at
-0.33 ps. The SDC times the ports from the clock pin of the register whose
arrival lies nearest the mean (``at_mean_arrival``), chosen when the SDC
is read. The ECO read its SDC before its extraction, so its reference pin
came from wire-load estimates; sign-off reads the SDC with the extraction
in. On the first pass's final top, a session with the flow SDC read again
after the SPEF read that path at -0.40 ps at FF with all three corners
loaded, and at -0.33 ps with FF alone (sign-off's reference pin,
``u_egress_crossbar/g_lane[7].u_buffer.storage_q[0][90]``), as sign-off
did. The reference pin chosen before the extraction arrived about 5 ps
later at FF. On the partition's final database the same second read left
hold and setup at SS unchanged and moved port setup at TT and FF by -4.4
and -5.0 ps. Commit 8b0cd22 reads the SDC again after each extraction that
the ECO reads.

Second pass (8b0cd22)
=====================

The partition's ECO stages ran again, since their script had changed.
With the SDC read again after the extraction, the first round read setup
-6.9 ps at SS before repair as before, and setup 5.6 ps lower at TT and
5.8 ps lower at FF (115.3 and 174.5 ps); it changed 1,210 cells (the first pass: 1,212) and
routed with no marker. Its stages then went as follows:

- first touch-up round: 30 hold buffers; two incremental route attempts
  stopped on scan-enable pins without an access point (DRT-1231), and the
  third routed every net but the kept ones from their guides (62,655
  nets). On its own extraction afterwards: setup +4.1 ps at SS, hold
  -0.5 ps at FF, and 10 register clock pins over 60 ps at TT (worst
  65.5 ps), where the first pass's same route had left none over;
- second touch-up round: two leaf clock nets split and 20 hold buffers
  on the round's estimates, 44 nets routed with no marker; on its own
  extraction afterwards setup +3.9 ps at SS, hold -2.9 ps at FF, no
  register clock pin over 60 ps (worst 57.7 ps).

No round follows the second touch-up round, so its changes to the clock
tree are not repaired after they are routed.

The partition's whole sign-off run ended in **SIGNOFF FAIL**, 25 passed
and slack failed: hold -2.9 ps at FF in both modes on
``u_window/g_entry[5].g_slot[3].slot[4]`` to
``u_window/g_entry[3].g_slot[3].slot[4]``'s scan input (2 of 17,869
endpoints, 3.4 ps in all); setup +3.9 ps at SS, no pin over the slew
limit (worst 0.2789 ns), register clock-pin slew 57.7 ps at TT, IR drop
0.150%, 63,509 placed cells, cell area 8,963.2 um2.

Its views changed, so the top ran again from its floorplan.

The top's stages up to the detailed route ran on the new views (23,525
cells and setup +0.6 ps at global routing, no marker after the detailed
route). Its ECO stage, with the SDC read again after its
extraction, read setup -0.8 ps at SS and hold -3.0 ps at FF before
repair (the first pass: +1.6 and +3.2 ps) and made one
threshold-voltage swap and 26 hold buffers (53 new or changed cells); on its own extraction
afterwards setup +17.3 ps at SS and hold +4.6 ps at FF. Both touch-up
rounds found nothing to mend.

The top's whole sign-off run ended in **SIGNOFF FAIL** with 27 passed
and only levels failed, since the partition's run had failed. Its slack
check passed: setup +17.3 ps at SS, hold +4.6 ps at FF and +9.4 ps at TT
(worst on ``u_ingress1``'s scan chain, no longer a port path); electrical
(worst ``input2094/Y`` at 0.2642 ns), clocks (port register skew 18.3 ps
at SS, 14.3 ps at TT, 11.7 ps at FF), routing (no marker), IR drop
(0.835%), DRC and LVS passed; 23,543 placed cells, cell area 3,424.4 um2.

Of the own checks, flat timing missed hold at FF in both modes by 2.9 ps
(the partition's miss, seen flat; func setup +4.1 ps at SS), and scan
shift, xprop, the clock report (insertion 452.9 ps at SS, skew 77.4 ps,
tap spread 2.3 ps) and the target checks passed. ``runs/signoff.csv``
holds this pass's figures.

Result
======

Both passes together: the top's three failures of R38 (port-net slews,
port register skew, the M6 spacing marker) are met in a whole run from a
clean checkout, and the top meets every check of its own on the current
flow (second pass). Neither pass has SIGNOFF PASS at both levels: the
first pass's top missed port hold by 0.33 ps (mended by 8b0cd22), and
the second pass's partition missed hold by 2.9 ps after its last touch-up
round's clock splits, which no later round repairs.
