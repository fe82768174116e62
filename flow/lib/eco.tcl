# ============================================================================
# eco.tcl
# Timing ECO on the routed database of either level
# ============================================================================

source flow/lib/openroad.tcl

# Extraction orders every wire of the database again and drops the
# router's patch shapes on the way (39,179 of them at the top of run R11),
# so routing that it has read is no longer clean. The routed database is
# therefore extracted in a session of its own, which this script starts
# with ECO_EXTRACT set, and the ECO session reads only the SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  flow_read_lefs
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_3_eco_before.spef
  file delete $design_name.totCap
  exit
}

flow_read_lefs
flow_read_liberty
read_db $out_dir/5_2_route.odb
flow_set_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $design_sdc

set block [ord::get_db_block]

proc eco_report_slack {stage} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-6s %-4s  setup %7.1f ps  hold %7.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

set extract_log $out_dir/5_3_eco_extract.log
if {[catch {exec env ECO_EXTRACT=$out_dir/5_2_route.odb [info nameofexecutable] -no_init -exit \
      flow/lib/eco.tcl > $extract_log 2>@1} message]} {
  error "eco: extraction failed, see $extract_log ($message)"
}
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/5_3_eco_before.spef
}
eco_report_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance is recorded with its master, place and nets, so that the
# nets of new, resized, moved and swapped cells can be found after the
# repair.
proc eco_instance_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_instance_record $inst]
}

# Placed cells are locked through the repair, since its own legalizer
# otherwise visits every cell and the incremental router behind it drops
# the wires of their nets (18,962 nets at the top for 95 hold buffers).
# Resized cells are freed for legalization after it, so that only they and
# the new cells move.
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locked $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect

# A new, resized or moved cell takes all its nets along. Where only the
# connections of a cell changed, as at a hold buffer's load, only the nets
# on either side of each changed pin are touched, so the load's clock and
# other nets keep their wires.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [eco_instance_record $inst]
  set nets [lindex $record 2]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $record} continue
    if {[lrange $old 0 1] eq [lrange $record 0 1]} {
      set nets {}
      foreach old_net [lindex $old 2] new_net [lindex $record 2] {
        if {$old_net ne $new_net} { lappend nets $old_net $new_net }
      }
    } elseif {[lindex $old 0] eq [lindex $record 0]} {
      incr moved
    }
  }
  foreach net_name $nets {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# A plain global route on routed nets routes only those without wires and
# keeps the guides of the rest.
set congestion_report $out_dir/5_3_eco_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
puts "eco: [flow_drc_markers $congestion_report] overflowing cell(s) after global routing"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: $unrouted nets rerouted, [llength $touched] on new, resized, moved or swapped cells"
puts "eco: $moved cell(s) moved without a new master"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# One pass in the router's incremental mode routes the nets without wires
# and keeps every other wire. The stock schedule makes three such passes
# over the whole die, each about 15 minutes at the top on three threads, so
# the later rounds work only around markers, with the stock costs rising
# every seven rounds.
set start [clock seconds]
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1 -single_step_dr
drt::step_dr 7 0 3 8 0 8 0.95 3 true
set round 0
puts "eco: route round $round, [detailed_route_num_drvs] marker(s)"
while {[detailed_route_num_drvs] > 0 && $round < 63} {
  incr round
  set stage  [expr {min(($round - 1) / 7, 4)}]
  set offset [expr {-(($round - 1) % 7)}]
  set cost   [expr {8 << $stage}]
  drt::step_dr 7 $offset 8 $cost [expr {4 * $cost}] [expr {2 * $cost}] 0.95 0 false
  puts "eco: route round $round, [detailed_route_num_drvs] marker(s)"
}
drt::step_end
puts [format "eco: detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

set markers [detailed_route_num_drvs]
puts "eco: $markers DRC marker(s) left"
flow_check_macros
write_db $out_dir/5_3_eco.odb

# ----------------------------------------------------------------------------
# Timing on the new routing
# ----------------------------------------------------------------------------

# Extraction changes the wires in memory only, since the database is
# already written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco_after.spef
file delete $design_name.totCap
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/5_3_eco_after.spef
}
eco_report_slack after
