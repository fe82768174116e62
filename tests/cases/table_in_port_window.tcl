# ============================================================================
# table_in_port_window.tcl
# Top level with the southern route-table pair moved 70 um north, into the
# band that the partitions' port windows keep clear
# ============================================================================

read_db $::env(CASE_IN)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set shift [expr {70 * $dbu}]
foreach name {u_route_table1.u_lower.u_ram u_route_table1.u_upper.u_ram} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "table_in_port_window: no $name in $::env(CASE_IN)"
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
}

puts "table_in_port_window: the u_route_table1 pair moved 70 um north"
write_db $::env(CASE_OUT)
