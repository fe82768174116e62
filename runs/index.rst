.. ============================================================================
.. index.rst
.. Table of implementation runs
.. ============================================================================

====================
Serchio-HN run table
====================

Each run that decided something is listed below, failed ones too, with a
record of its own. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 35 ps setup uncertainty, before the clock tree unless the stage
says otherwise. A dash means the stage did not produce the figure.

===== ============== ================ ====== ========== ============ ======= ========== ====== ============ ======================================
Run   Level          Stage reached    Depth  WNS (ps)   TNS (ps)     Hold    Overflow   DRC    Area (um2)   Record
===== ============== ================ ====== ========== ============ ======= ========== ====== ============ ======================================
R00   both           (bring-up)       --     --         --           --      --         --     --           r00_flow_bringup.rst
R01   lock_partition placement        16     -79.1      -1,643.5     --      --         --     11,524       r01_partition_first_netlist.rst
R02   lock_partition placement        8      -1.2       -1.6         --      --         --     8,333        r02_partition_depth8_registered_issue.rst
R03   lock_partition placement        8      -1.6       -2.1         --      --         --     8,326        r03_both_levels_placed.rst
R04   serchio_hn     placement        8      +110.7     0            --      --         --     3,389        r03_both_levels_placed.rst
R05   lock_partition clock tree       8      -0.6       -1.0         +5.0    --         --     9,037        r05_partition_clock_tree.rst
R06   lock_partition global route     8      -37.1      -97.0        --      0          --     --           r06_partition_routing.rst
R07   serchio_hn     global route     8      --         --           --      242        --     --           r07_top_pin_congestion.rst
R08   lock_partition detailed route   8      -225.9     -45,409.0    --      1          --     --           r08_partition_pin_access.rst
R09   serchio_hn     detailed route   8      -11.2      -121.2       --      0          168    3,618        r09_top_htree_routing.rst
R10   lock_partition final (GDS)      8      -629.2     -184,616.9   -92.0   10         0      8,879        r10_memory_pin_tracks.rst
R11   serchio_hn     final (GDS)      8      +1.4       0            -18.9   0          0      3,439        r11_top_on_routed_partition.rst
R12   lock_partition global route     8      -105.5     -20,506.8    -3.9    0          --     9,164        r12_partition_wall_and_route_repair.rst
R13   serchio_hn     detailed route   8      +2.8       0            +19.9   0          0      3,690        r13_top_pins_ports_ties.rst
R14   lock_partition final (GDS)      8      -27.4      -64.2        -3.8    0          0      8,942        r14_clean_make_signoff.rst
R15   serchio_hn     final (GDS)      8      +31.2      0            -15.3   0          0      --           r15_clean_make_signoff.rst
R16   serchio_hn     final (GDS)      8      +34.8      0            -6.1    0          0      3,571        r16_port_hold_margin.rst
R17   lock_partition ECO              8      -2.6       -7.4         -6.1    23         0      --           r17_partition_eco.rst
R18   serchio_hn     final (GDS)      8      +56.9      0            -12.8   0          0      3,549        r18_top_slew_limit.rst
R19   lock_partition ECO (stopped)    8      +15.1      0            +10.0   23         --     --           r19_eco_hold_margin.rst
R20   lock_partition ECO (stopped)    8      --         --           --      23         --     --           r20_eco_setup_margin.rst
R21   lock_partition ECO              8      -178.3     --           -36.0   23         0      --           r21_eco_clock_split.rst
R22   lock_partition ECO              8      +12.9      --           -25.4   23         0      --           r22_eco_no_swap_reroute.rst
R23   lock_partition global route     8      0.0        0.0          -0.5    0          --     9,025        r23_clean_make_signoff_stopped.rst
R24   lock_partition global route     8      -19.0      -43.3        -23.4   0          --     9,066        r24_leaf_split_slew_margin.rst
R25   lock_partition global route     8      +0.1       0.0          -12.1   0          --     9,048        r25_repair_allowance.rst
R26   lock_partition global route     8      +0.1       0.0          +0.0    0          --     9,048        r26_clean_make_signoff.rst
R27   serchio_hn     final (trial)    8      +17.0      0            -1.5    0          0      3,710        r27_top_trial_grt_views.rst
R28   lock_partition final (GDS)      8      -27.1      -201.7       -4.8    0          0      9,048        r28_clean_make_signoff.rst
R28   serchio_hn     final (GDS)      8      +1.5       0            -5.5    0          0      3,710        r28_clean_make_signoff.rst
R29   serchio_hn     final (trial)    8      +31.1      0            -3.5    0          0      3,727        r29_top_trial_register_move.rst
R30   serchio_hn     ECO              8      +36.5      0            +5.0    0          0      3,717        r30_top_eco_on_r28.rst
R31   lock_partition ECO (stopped)    8      --         --           --      16         --     --           r31_partition_eco_on_r28.rst
R32   lock_partition final (GDS)      8      -12.4      -154.3       +3.2    16         0      8,985        r32_make_signoff_with_ecos.rst
R32   serchio_hn     final (GDS)      8      +36.5      0            +5.0    0          0      3,580        r32_make_signoff_with_ecos.rst
R33   lock_partition ECO (trial)      8      +5.9       0            +3.5    16         0      --           r33_partition_eco_without_clones.rst
R34   lock_partition final (GDS)      8      +5.9       0            +3.5    16         0      8,985        r34_make_signoff_partition_closed.rst
R34   serchio_hn     final (GDS)      8      +36.5      0            +5.0    0          0      3,580        r34_make_signoff_partition_closed.rst
R35   lock_partition global route     8      0.0        0            --      --         --     9,050        r35_r36_partition_tree_trials.rst
R36   lock_partition detailed route   8      +0.4       0            --      --         0      9,029        r35_r36_partition_tree_trials.rst
R37   lock_partition final (GDS)      8      +6.2       0            +4.7    0          0      8,972        r37_clean_make_signoff.rst
R37   serchio_hn     final (GDS)      8      +32.7      0            +5.0    0          0      3,566        r37_clean_make_signoff.rst
R38   lock_partition final (GDS)      8      +9.9       0            +2.3    0          0      8,961        r38_rtl_repairs_make_signoff.rst
R38   serchio_hn     final (GDS)      8      +29.5      0            +4.7    39         1      3,566        r38_rtl_repairs_make_signoff.rst
R39   serchio_hn     final (trial T1)  8      +48.6      0            +5.1    2          0      3,517        r39_top_port_nets_trials.rst
R39   serchio_hn     final (trial T2)  8      +35.5      0            +4.8    2          0      3,523        r39_top_port_nets_trials.rst
R40   lock_partition final (GDS)      8      +7.5       0            +0.05   0          0      8,961        r40_make_signoff_port_nets.rst
R40   serchio_hn     detailed route   8      +0.6       0            --      2          0      3,509        r40_make_signoff_port_nets.rst
R41   lock_partition final (GDS)      8      +7.5       0            +0.05   0          0      8,961        r41_make_signoff_eco_repairs.rst
R41   serchio_hn     final (GDS)      8      +19.9      0            -0.33   2          0      3,423        r41_make_signoff_eco_repairs.rst
R41   lock_partition final (pass 2)   8      +3.9       0            -2.9    0          0      8,963        r41_make_signoff_eco_repairs.rst
R41   serchio_hn     final (pass 2)   8      +17.3      0            +4.6    2          0      3,424        r41_make_signoff_eco_repairs.rst
===== ============== ================ ====== ========== ============ ======= ========== ====== ============ ======================================

Area is the standard-cell area without macros, taps or fill. R08's
detailed routing stopped on unroutable pins (DRT-0255), so it has no DRC
count, and its slack is the global route's estimate without repair. R10's
slacks come from the whole sign-off run of the partition on extracted
parasitics (setup at SS, hold at FF), its DRC count from the detailed
router, and its area from the same run. R11's come from the top's whole
sign-off run in the same way, on the routed partition's views. R12's
figures are the global route stage's own, on the router's parasitics
after repair (hold at the fast corner). R13's come from global routing after
repair, on R10's partition views; its DRC count is the detailed router's.
R14's come from the partition's whole sign-off run, as R10's. R15's come
from the top's whole sign-off run (setup at SS, worst hold over the corners),
and so do R16's and R18's. R17's come from sign-off's timing checks on the
partition after the ECO; its overflow is the ECO's global route of the
changed nets, and its DRC count the ECO's detailed router's. R19's slacks are the ECO's
own estimates after repair (setup at SS, hold at FF); it was stopped
before its detailed route, and R20 after its first pass. R21's and R22's
slacks come from the ECO stage's own extraction after its route. R23's to
R25's come from the global route stage's own report after its repair, on
the router's parasitics (hold at FF), and their areas are its cell areas
with taps; R23 was stopped in detailed routing. R26's come
from the same report. R27's slacks come from sign-off's slack check on
the trial's final database, whose partition views come from R26's global
route; its area is the global route stage's. R29's come the same way,
on views of R28's global route. R28's partition slacks come from its whole
sign-off run (setup at SS, hold at FF), the top's setup from its final
stage and its hold from its whole sign-off run; the areas are the global
route stages'. R30's come from sign-off's slack check on its final
database, its area from the ECO stage's report. R31 did not finish; its overflow
is the ECO's global route of the changed nets. R32's slacks and areas come from both levels' whole sign-off
runs (setup at SS, hold at FF); the partition's overflow is its ECO's
global route of the changed nets. R33's come from sign-off's slack check on its final
database (setup at SS, hold at FF). R34's come from both levels' whole sign-off
runs, as R32's. R35's and R36's slacks and areas come from the global
route stage's own report, and R36's DRC count from its detailed router. R37's come
from both levels' whole sign-off runs of its second pass (setup at SS, hold at
FF); its overflows are the ECO's global route of the changed nets. R38's
come from both levels' whole sign-off runs (setup at SS, hold at FF); its
overflows are the ECO's global route of the changed nets, and the top's
DRC count is sign-off's routing check. R39's slacks come from its trial
tops' ECO stage (setup at SS, hold at FF, on its extraction after
routing), its overflows from the global route stage and its DRC counts
from sign-off's routing check; its areas are the global route stage's. R40's partition figures come from its whole sign-off run (setup at SS,
hold at FF; area from the run's cell area), the top's from its global
route stage (setup) and detailed route (markers); the top's ECO stage
stopped. R41's come from both levels' whole sign-off runs of each pass (setup at SS,
hold at FF); its overflows are the ECO's global route of the changed nets
and its DRC counts sign-off's routing check.
