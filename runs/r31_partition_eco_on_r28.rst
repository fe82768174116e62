.. ============================================================================
.. r31_partition_eco_on_r28.rst
.. The ECO stage on R28's routed partition (not finished)
.. ============================================================================

=========================================================
R31: the ECO stage on R28's routed partition (unfinished)
=========================================================

The ECO stage (commit f2c41dd) ran in a scratch clone on a copy of R28's
routed partition (``5_2_route.odb``), on 3 threads. On its own
extraction it read setup -27.1 ps at SS and hold -4.8 ps at FF before
repair, as sign-off had, and no register clock pin over 60 ps (worst
50.8 ps at TT), so no leaf net was split. It kept 295 port nets and the
297 cells on them, changed 731 cells (37 threshold-voltage swaps) and
touched 651 nets; global routing left 16 overflowing cells for the
detailed router.

Its first detailed route session was killed by the kernel's
out-of-memory killer in its first pass, while R28's flat timing, R30's
ECO and the top's sign-off run shared the machine's 47 GB. The stage was
started again from its repaired database (``ECO_RESUME=1``) on 8
threads at about 02:08, and was still in its first route pass (758
markers at 40%, 21 GB) when the session's work was landed, so R31 has no
result; it decides nothing yet, and the partition's ECO stays out of the
chain.
