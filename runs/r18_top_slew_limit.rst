.. ============================================================================
.. r18_top_slew_limit.rst
.. The top with a 250 ps slew limit in its flow SDC alone
.. ============================================================================

==========================================================
R18: the top with a 250 ps slew limit in its flow SDC
==========================================================

``make views THREADS=10`` ran at commit e44cfab in a copy of R16's clone,
so on R16's partition (equal to R14's). The top's flow SDC kept R16's
250 ps slew limit and dropped its 25 ps port hold margin. Global placement
and placement gave R16's figures (-244.4 ps after placement repair); the
clock tree stage inserted 696 hold buffers for 317 endpoints (R16: 1,040),
global routing 139 slew buffers and 28 hold buffers, at +9.8 ps setup;
detailed routing left no marker; the final stage read +56.9 ps setup.

The top's whole sign-off run (``signoff run signoff/serchio_hn.toml -j 6
--record``):

====================== ===================== ===================== =====================
Item                   R15                   R16 (hold margin and  R18 (slew limit
                                             slew limit)           alone)
====================== ===================== ===================== =====================
hold, SS               -15.1 ps (5)          -6.1 ps (1)           -12.8 ps (1,
                                                                   ``scan_in[17]``)
hold, TT               -9.2 ps (8)           -3.5 ps (1)           -8.3 ps (8)
hold, FF               -15.3 ps (29)         -2.4 ps (3)           -6.6 ps (28, request
                                                                   flit ports)
slews over 0.32 ns     64 pins at SS, to     14 pins at SS, to     6 pins at SS, to
                       0.493 ns; 56 at TT    0.434 ns; 5 at TT     0.364 ns; none at TT
                                                                   or FF
clocks                 pass                  fail: port registers  fail: port registers
                                             105 ps after the      96 ps after the mean
                                             mean at SS; a clock   at SS; a clock pin
                                             pin at 152 ps at TT   at 143 ps at TT
====================== ===================== ===================== =====================

R18 fails the clocks check as R16 did, on the same 31 ingress capture
registers and the same late register (``u_ingress0.capture_flit_q[62]``
at 503.1 ps against a mean of 407.4 ps at SS), so that failure comes with
the slew limit and not with the hold margin. The clock report of
``make views`` read 363.2 to 503.1 ps of insertion and 139.9 ps of skew at
SS, 224.6 to 336.1 ps and 111.6 ps at FF, and 0.3 ps of tap spread; flat
timing in function mode read setup -23.7 ps and hold -6.3 ps at SS, and
hold -3.8 ps at FF.

The whole run ended in SIGNOFF FAIL, 24 passed: clocks failed; slack,
electrical and levels open; setup +56.9 ps at SS, cell area 3,548.5 um2,
wire length 259,230 um; DRC, LVS, routing, IR drop, power, gate-level
simulation, mutants and coverage passed. The run was made with
``--record`` in its clone, but its figures are not committed to
``runs/signoff.csv``, since the flow that made them was reverted.

Decision: since both trials fail a check that R15 passed, the top's flow
SDC goes back to R15's (commit afc9f33), and port hold and slews are left
to the ECO stage, whose route on the partition (R17) converged.
