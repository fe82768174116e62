# ============================================================================
# cts.tcl
# Lock-bank partition clock tree and hold repair
# ============================================================================

source flow/lib/openroad.tcl

flow_read_lefs
flow_read_liberty
read_db $out_dir/3_place.odb
flow_set_rc
flow_read_sdc $design_sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is estimated on M5, whose resistance is under half of the
# platform's clock wire figure.
set_wire_rc -clock -layer M5

# The memories' clock gates each drive one 25 fF clock pin, which ICGx1
# drives with a slew near the kit's limit, so they take ICGx4.
set memory_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate [flow_memory_clock_gates] {
  $gate swapMaster $memory_gate
}

# The clock gates stay at the level of the ungated registers. Balancing
# levels across them (run R05, T2) delayed the ungated registers by 190 ps
# behind the gates, which the gates' enable paths lost once routed (R06).
# SLVT buffers keep the insertion delay down, since the top's trunk adds to it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_max_fanout 15
# The tree's nets take the default rule, and a gate of at most 12
# registers drives them through one buffer. The builder gave each ready
# entry gate of the pool (8 registers) three BUFx12, and with its
# double-spacing rule on their nets one pool row held 109 of the 111
# route markers left after ten rounds of R28's detailed route (3.2 hours;
# R36 without them: 27 minutes).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Below each window slot's clock gate (53 registers) the tree builder
# leaves leaf nets of 18 and 19 registers over about 20 x 25 um, which its
# sink clustering settings do not reach (run R24: a cluster size of 10
# changed only the ungated tree). The router keeps leaf clock nets on M2
# and M3, where such nets reached 72.8 ps at their far registers (R14,
# R20), and the global router's parasitics read 77.5 ps at this stage
# (R23). Every leaf net of more than 15 sinks is therefore split in two
# between its buffer and a second one of the same master, before repair,
# so that hold repair and routing see the final tree.
source flow/lib/eco_clock.tcl
set collapsed [clock_collapse_small_gated_trees 12]
puts "cts: $collapsed tree buffer(s) below the first under gates of at most 12 registers removed"
set split [clock_split_drivers [clock_wide_leaf_drivers $clock_leaf_max_fanout] cts_leaf_split]
puts "cts: $split leaf clock net(s) of more than $clock_leaf_max_fanout sinks split"
global_connect

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $design_sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
global_connect

# Clock buffers and gates keep a site free on each side, so that their
# pins stay reachable where several stand together.
set_placement_padding -masters [concat $clock_buffers ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R] \
  -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_check_macros
flow_check_supplies

report_clock_skew > $out_dir/4_cts_skew.rpt
report_clock_latency -include_internal_latency >> $out_dir/4_cts_skew.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/4_cts_hold.rpt
flow_report_stage 4_cts
write_db $out_dir/4_cts.odb
