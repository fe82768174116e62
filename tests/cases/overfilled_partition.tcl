# ============================================================================
# overfilled_partition.tcl
# Partition turned SLVT and loaded with surplus hold buffers
# ============================================================================

# Every cell with an SLVT twin is swapped to it, and unconnected buffers
# named as the resizer names hold buffers are added, a sixth of the cell
# area, at the centre of the core. The hold share, the SLVT share and the
# utilization must then all miss.

read_db $::env(CASE_IN)
set db_block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set cell_area 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  set name [$master getName]
  if {![regsub {_(L|R)$} $name _SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  # The ECO keeps the cells on the block's ports, and the final database
  # holds that mark; this copy is a bad input, so the mark is taken off.
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  $inst swapMaster $twin
  incr swapped
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set count [expr {int(ceil($cell_area / 6.0 / $buffer_area))}]
set core [$db_block getCoreArea]
set index 900000
for {set added 0} {$added < $count} {incr added} {
  while {[$db_block findInst hold$index] ne "NULL"} { incr index }
  set inst [odb::dbInst_create $db_block $buffer hold$index]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

puts "overfilled_partition: $swapped cells swapped to SLVT, $count hold buffers added"
write_db $::env(CASE_OUT)
