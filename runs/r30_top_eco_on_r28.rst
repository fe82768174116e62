.. ============================================================================
.. r30_top_eco_on_r28.rst
.. The ECO stage on R28's routed top
.. ============================================================================

==============================================
R30: the ECO stage on R28's routed top
==============================================

The ECO stage (``flow/lib/eco.tcl`` at commit f2c41dd, which times input
ports against sign-off's budget and keeps port nets and their cells as
routed) ran in a scratch clone on a copy of R28's routed top
(``5_2_route.odb``) and R28's partition views, on 6 threads, and the
final stage then read its database (``FINAL_SOURCE=5_3_eco``, 4 threads).

On its own extraction the stage read setup +1.5 ps at SS and hold
-5.5 ps at FF before repair, as sign-off had; it changed 178 cells on 176
nets (2 threshold-voltage swaps), which global routing took without
overflow; its detailed route left 305 markers after its first pass, 141
after the second and none after the third. After the route it read setup
+36.5 ps at SS and hold +5.0 ps at FF, and no register clock pin over
60 ps (worst 48.9 ps at TT).

``signoff run signoff/serchio_hn.toml --only slack,clocks,electrical,routing
-j 4`` on the final database: setup +36.5 ps and hold +5.0 ps (every
slack item met), no slew, load or fanout miss, routing and clocks pass.
Slack and electrical ended in FAIL only on their pending rows, which
describe R28's top. DRC, LVS and the other checks were not run on this
database.

What it decided
===============

* The top's final stage now reads the ECO stage (``TOP_FINAL_SOURCE``
  ``5_3_eco`` in ``mk/flow.mk``); the next ``make signoff`` runs it in
  the chain, and its whole run decides the pending rows of the top.
