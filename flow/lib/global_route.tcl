# ============================================================================
# global_route.tcl
# Global routing of either level
# ============================================================================

source flow/lib/openroad.tcl

flow_read_lefs
flow_read_liberty
read_db $out_dir/4_cts.odb
flow_set_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $design_sdc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The platform's adjustment on every layer. With 0.45 on M2 the partition
# still overflowed after 60 rounds (run R06).
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

# Timing is repaired after detailed routing, on extracted parasitics. At
# global routing the partition's repair added enough cells that the
# incremental reroute did not end within 45 minutes (run R06).
pin_access

# A few overflowing cells are left to the detailed router, whose own
# markers are checked. More than that stops the flow. The partition built
# with its memories on M5 tracks kept 26 cells of one track each at its
# port edge after 60 rounds (run R10).
set overflow_limit 50
file delete $out_dir/5_1_grt_congestion.rpt
global_route -congestion_iterations 60 -congestion_report_file $out_dir/5_1_grt_congestion.rpt \
  -allow_congestion -verbose
# The router writes the report only when cells overflow.
set overflow 0
if {[file exists $out_dir/5_1_grt_congestion.rpt]} {
  set channel [open $out_dir/5_1_grt_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "global_route: $overflow overflowing cell(s)"
if {$overflow > $overflow_limit} {
  error "global_route: $overflow overflowing cells, more than $overflow_limit"
}

repair_antennas -iterations 5
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# With overflow left, the router's parasitics are not available (EST-0005),
# so the stage's report falls back to placement estimates and says so.
if {$overflow == 0} {
  estimate_parasitics -global_routing
} else {
  puts "global_route: timing below on placement parasitics, since cells overflow"
  estimate_parasitics -placement
}
flow_check_macros
flow_check_supplies
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/5_1_grt_hold.rpt
flow_report_stage 5_1_grt
write_db $out_dir/5_1_grt.odb
