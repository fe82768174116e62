.. ============================================================================
.. r08_partition_pin_access.rst
.. Partition detailed routing and the strap pitch
.. ============================================================================

===============================================
R08: partition detailed routing, strap pitch
===============================================

The partition's clock tree of R06 (T4) was routed globally without timing
repair (0 overflow after 18 rounds, WNS -225.9 ps on global-route
estimates) and then in detail. The router stopped in its first round:

::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[3\].u_pipeline/read_data\[47\]
      in worker of routeBox ( 47880 119700 ) ( 51870 123690 ).
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[3\].u_pipeline/u_bank.read_clk
      in worker of routeBox ( 47880 143640 ) ( 51870 147630 ).

All six nets were pins of the fourth lock bank, whose pin edge is at
x = 49.14 um. The M5 strap pair of the grid stood at x = 48.54 to 48.85 um,
0.29 um from that edge, with a via stack down to the rails in every row.
The stacks' M4 landings take the M4 tracks on which the bank's pins
escape. The other memories' edges were 1.2 to 1.8 um from a pair, except
the pool's, which lay under one.

The grid script now takes the strap pitch (3.84 to 4.32 um in M5 pitches)
and offset that keep the pairs furthest from every memory pin edge. For
this outline that is 4.128 um from 1.824 um, with 1.656 um to the nearest
edge:

::

    pdn: M5 pairs every 4.128 um from 1.824 um, 1.656 um clear of the memory pin edges

To keep the session's schedule, the grid was rebuilt on the globally routed
database (``pdngen -ripup`` and the new grid script), checked with
``check_power_grid``, and detailed routing was run on that. The placer does
not see the M5 straps, so a build from the floorplan with the new script is
expected to give the same placement, but that build has not been run yet.

The first global routes of this run and of R06 also came before the router
options were fixed: ``detailed_route`` no longer takes
``-bottom_routing_layer`` (DRT-0509), and takes the layers from
``set_routing_layers``.

Second stop
===========

Detailed routing on the new grid stopped again, on five nets of the same
bank and in the same worker boxes (x = 47.88 to 51.87 um). The bank's
logic lies east of the bank and the pool, so the global router led these
nets over the bank on M5, the only free layer above a memory, and down to
the pins at its west edge. A pin sits in the 0.1 um strip that the
memory's M4 obstruction leaves at its edge, where no via from M5 fits.

The global routing stage now closes M5 to signals on a 1 um strip along
each memory's pin edge, inside the memory, so that the pins are reached
on M4 from the channel. The strips cost M5 capacity beside the memories,
and the router ended with 8 overflowing cells after 60 rounds:

::

    M4              465851        151865           32.60%             1 /  0 /  7
    M5              442867         92874           20.97%             0 /  1 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The stage now allows congestion and leaves up to 50 overflowing cells to
the detailed router, whose markers are checked, and stops above that.

Third and fourth stops
======================

With the M5 strips, global routing left one overflowing cell after 60
rounds, and detailed routing stopped once more on five nets of the fourth
bank, in the same worker boxes. The global router's cell grid was then
shifted by 0.27 um (``GRT-0023 Grid origin: (270, 0)``), since the bank's
pin edge had fallen 0.12 um inside a routing cell. The fourth run stopped
on the same bank in the same boxes, so that was not the cause either:

::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[3\].u_pipeline/read_data\[32\]
      in worker of routeBox ( 47880 119700 ) ( 51870 123690 ).

The cause is still open. The second bank faces the same way, has the same
height and the same M3 and M4 track phase, and routes. The one difference
found is the M5 track phase: the second bank's pin edge (x = 20.412 um)
lies on an M5 track, and the fourth bank's (x = 49.14 um) lies half an M5
pitch off, so no V4 via fits on its pins and every pin that the guides take
up to M5 needs an M4 stub into the crowded column beside the edge. The
guides of the failing nets do go up to M5 beside the pin, since the bank's
logic lies east of the bank and the pool. Putting each memory's pin edge
on an M5 track, as the floorplan already does for the second bank, is the
next trial. This record covers four detailed routes of the partition, none
of which finished.

Since neither the M5 strips nor the shifted grid removed the stop, both
were taken out of the global routing stage again, with the overflow
allowance that the strips had needed. The strap placement stays, because
it keeps the via stacks off every memory's pin column, but it did not
remove the stop on its own either.

Fifth run: the bank on an M5 track
==================================

To test that, the fourth bank was moved 0.024 um west on the globally
routed database with the new grid, which puts its pin edge on an M5 track
(x = 49.116 um), the grid was rebuilt, and the partition was routed again
with the stage's plain global routing (no overflow). The detailed router
passed the point at which all four earlier runs stopped:

::

    Completing 20% with 0 violations.
    Completing 30% with 6773 violations.
    Completing 40% with 6773 violations.

with no DRT-0255 message. The run was not cut off, as first noted, but
went on after the session's stop and stopped itself at 50% of the first
round, this time on the third bank, which faces east (MY):

::

    Completing 50% with 6773 violations.
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[2\].u_pipeline/read_data\[0\]
      in worker of routeBox ( 35910 111720 ) ( 39900 115710 ).

That bank's pin edge is at x = 37.132 um, 0.020 um past an M5 track, so no
track crosses its 0.024 um pin stubs either. The first bank (8.36 um) and
the pool (65.86 um) lie at the same kind of phase. The floorplan script now
puts every memory's pin edge, west in R0 and east in MY, on an M5 track,
and the partition is built again from the floorplan (run R10).
