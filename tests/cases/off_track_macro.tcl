# ============================================================================
# off_track_macro.tcl
# Placed partition with one lock bank moved half an M5 pitch off its track
# ============================================================================

read_db $::env(CASE_IN)

set moved ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "off_track_macro: no lock bank in $::env(CASE_IN)"
}

# 24 database units are 0.024 um, half the M5 pitch of 0.048 um.
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 24}] $y
$moved setPlacementStatus FIRM
puts "off_track_macro: [$moved getName] moved 0.024 um east"

write_db $::env(CASE_OUT)
