.. ============================================================================
.. r12_partition_wall_and_route_repair.rst
.. Partition trials against the memory row's wall; repair at global routing
.. ============================================================================

=====================================================================
R12: the memory row's wall, clock gates and repair at global routing
=====================================================================

Run R10 missed setup by 629.2 ps and hold by 92.0 ps once extracted,
while its placement estimates read -6.6 ps. Its netlist was read again
for the cause:

* The memories block M1 to M4, and the partition routes up to M5, so no
  horizontal wire crosses the memory row. The global placer takes a net
  straight through a memory: it put much of bank 3's pipeline east of the
  pool (centroid 73.5, 91.5 um), and bank 3's memory nets ran round the
  pool. Of the 40 nets with the most capacitance above their length, 36
  belong to bank 3's pipeline or the waiter engine beside the pool; for
  example ``g_bank[3].u_pipeline/_1469_``, two pins 34.4 um apart, was
  routed down to y = 71 um and back, 36.8 fF (SPEF).
* Bank 3's read clock gate stood at (69.6, 146.6) um, east of the pool, so
  its gated clock reached the bank's clock pin only round the memory row
  and arrived 150 ps after the capturing registers (409.9 against
  260.5 ps at SS). The worst setup path starts there, and the worst hold
  paths end there (bank 3's read address, -92.0 ps at FF).
* Global routing kept 10 overflowing cells, 4 um inside the port edge
  (lane 0's request pins), so the stage fell back to placement
  estimates, and nothing was repaired on routed parasitics.

These trials ran from the synthesized netlist on 8 threads, each in a
build folder of its own, with the flow changes below.

Changes tried
=============

================================ ===================================================== ============
Change                           Where                                                 Kept
================================ ===================================================== ============
memory clock gates beside pins   ``flow_place_memory_clock_gates`` after global          yes
                                 placement
soft blockage along the ports    4 um deep over the pin span                             yes
repair at global routing         ``repair_design``, setup and hold (10 ps margin) on     yes
                                 the router's parasitics, incremental reroute
bank pipeline fence              exclusive region under the channel mouths               no
================================ ===================================================== ============

Trial A: bank pipeline fence
============================

An exclusive region held the four bank pipelines (``g_bank*.u_pipeline/*``)
from the west edge to bank 3's east edge, under the channel mouths.

Sized at a density of 0.55 for the pipelines' synthesized area (3,420 um2),
the global placer reported the fence at 94% utilization, with 1,231 um2 of
it counted as fixed although only 13.5 um2 of tap cells stand in it:

::

    [INFO GPL-0017] Fixed instances area:         1231.237 um^2
    [INFO GPL-0019] Utilization:                    94.372 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.9500.

It was stopped. Sized at 0.45 (y = 38.4 to 111.2 um), the placer ran at
0.71 in the fence, and the pipelines' centroids moved to x = 17 to 41 um,
y = 77 to 80 um. The window and the splitter moved out of the west half.
The stages reached:

================== ======== ============= ============
Stage              Cells    Utilization   WNS (ps)
================== ======== ============= ============
global placement   57,557   51.6%         -72.3
placement          58,198   51.8%         -9.7
clock tree         64,403   55.3%         -0.5
================== ======== ============= ============

The estimated congestion map (RUDY) showed a hot column along the fence's
east edge, where every net between the banks and the waiter engine
crosses, and a hot spot under the pool. Global routing ran its 60 extra
rounds, switched the clock nets' rules off to reduce congestion
(GRT-0273) and started 60 more; it was stopped after 50 minutes. R10's
global route had taken 11. The fence is left out
(``bank_fence_pattern`` empty).

Trial B: clock gates, port strip and repair at global routing
=============================================================

Without the fence, the placement is R10's again (bank 3's centroid 73.2,
88.8 um). After global placement the nine memory clock gates stand beside
their clock pins, inside the channels (bank 3's read gate at 46.9, 146.9
um, where it had stood at 69.6, 146.6 um).

================== ======== ============= ============
Stage              Cells    Utilization   WNS (ps)
================== ======== ============= ============
global placement   56,239   51.0%         -19.8
placement          56,870   51.2%         -2.2
clock tree         62,944   54.6%         -1.9
================== ======== ============= ============

Global routing ended with no overflow in 54 seconds (R10: 10 cells after
60 extra rounds, 11 minutes), so the router's parasitics were available.
On them the worst setup slack was -259.6 ps over 433 endpoints (R10's
placement estimate at the same stage: -6.6 ps), the first time the flow
saw the wall before extraction. ``repair_design`` fixed 4 slews; setup
and hold repair followed.

Setup repair took the worst slack from -259.6 to -0.1 ps (381 cells
resized, 45 buffers inserted, 10 removed). Hold repair with a 10 ps
margin then ran for an hour over 1,943 endpoints below the margin and
inserted 8 buffers, which took the worst hold slack from -39.2 to -3.8 ps
(``u_waiters/g_walk[4].stored[23]`` SI, a scan shift path) and ended with
RSZ-0064. After the last incremental route the stage read:

::

    5_1_grt  cells 65090  cell_area 9163.9  utilization 55.5%  wns -105.5  tns -20506.8

    g_bank[3].u_pipeline/u_bank.u_macro/rclk       366.9  (capture 295.6)
    g_bank[3].u_pipeline/_4266_/Y  OAI21x1_ASAP7_75t_SL   24.8 fF, slew 190.5 ps
    u_waiters/free_map[172]/D                      1518.4  slack -105.5

The 105 ps were lost between the end of setup repair and the final
estimate, across the hour of hold repair and its reroute. Bank 3's read
clock still arrives 71 ps after the capturing registers, and its logic
east of the pool still drives long nets. The flow now runs two rounds of
setup repair with a reroute after each, then hold repair without margin
(commits beadf3e and 4469698). In run R14, with the same placement, the
second setup round found nothing to repair after the first reroute, and
hold repair without margin took 197 buffers; the stage ended at 0.0 ps.
