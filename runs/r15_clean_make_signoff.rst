.. ============================================================================
.. r15_clean_make_signoff.rst
.. make signoff from a clean checkout, repeated at commit 00e01fd
.. ============================================================================

===========================================================
R15: make signoff from a clean checkout at commit 00e01fd
===========================================================

``make signoff THREADS=12`` ran in a fresh clone at commit 00e01fd with
an empty build folder, starting at 09:52. Every partition stage gave the
same figures as R14 (``summary.rpt``: 56,239 cells and -19.8 ps at global
placement, 0.0 ps after repair at global routing, -27.4 ps and TNS
-64.2 ps in the final stage), so the flow repeats exactly at 12 threads.
Detailed routing again left no marker after 14 rounds, but took 10,809 s
(R14: 82 minutes), the longest stage by far.

The partition's whole sign-off run (``signoff run --record -j 4``, started
by hand while the top was built) ended in SIGNOFF OPEN, 23 passed; open:
slack (setup -27.4 ps at SS, hold -3.8 ps at FF), clocks and electrical,
the same figures as R14, so ``runs/signoff.csv`` is unchanged.

The top, on this partition's views, was then built and signed off by
``make signoff``. Its whole run ends in SIGNOFF FAIL, 21 passed. routing,
lvs, drc and clocks now pass, and fail only because their pending rows
(the west pins on the M6 straps, the H-tree's even-multiple widths and the
port skew of R11) no longer match a miss: those rows are removed in this
commit. Still open:

* slack: setup +31.2 ps at SS; hold -15.1 ps at SS (scan_in[17] to a
  request crossbar SI pin, 5 endpoints), -9.2 ps at TT and -15.3 ps at FF
  (request flit ports to the ingress capture registers, 8 and 29
  endpoints).
* electrical: 64 pins over 0.32 ns slew at SS, worst 0.493 ns.
* levels: the partition's run is OPEN.
* record: setup slack and wire length differ from R11's recorded figures;
  the top was not run again with ``--record`` in this session.

The flat timing, clock report and target checks of ``make signoff`` were
still running when this record was written (the clock report read 78.7 ps
of skew and 0.6 ps of tap spread at the fast corner; flat timing read
-3.8 ps hold at FF in function mode); their outcome is not recorded here.
