# ============================================================================
# move_instances.tcl
# A copy of a placed database with some instances moved north or south:
# CASE_INSTANCES names them, CASE_SHIFT_UM gives the move (north positive)
# ============================================================================
#
# Bad inputs of check-targets (make targets-fails):
#   wide_channel           u_partition2 and u_partition3 moved 6 um south
#   table_in_port_window   the u_route_table1 pair moved 70 um north, into
#                          the band that the partitions' port windows keep

read_db $::env(CASE_IN)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set shift [expr {round($::env(CASE_SHIFT_UM) * $dbu)}]
foreach name $::env(CASE_INSTANCES) {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "move_instances: no $name in $::env(CASE_IN)"
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
}

puts "move_instances: $::env(CASE_INSTANCES) moved $::env(CASE_SHIFT_UM) um"
write_db $::env(CASE_OUT)
