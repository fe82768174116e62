# ============================================================================
# pdn.tcl
# Home node power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------

# Rails in the arm and channel, M5 and M6 straps over the cells, M7 across
# the partitions, and the M8/M9 mesh that the bumps feed. M9 carries the
# top's supply pins.
# The M5 pairs run the full height, beside the route tables' pin edges.
# With a pair 0.07 um from an edge, the router left M5 spacing faults and
# shorts on the pins there (run R10). The pairs take the middle of the
# widest gap between the edges, counted modulo the pitch.
set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   4.32
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set phases {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  set edge [um [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]]
  lappend phases [expr {fmod($edge, $strap_pitch)}]
}
if {![llength $phases]} { error "pdn: no route-table memories placed" }
set phases [lsort -real $phases]
set gap_start [lindex $phases end]
set gap [expr {[lindex $phases 0] + $strap_pitch - $gap_start}]
foreach left [lrange $phases 0 end-1] right [lrange $phases 1 end] {
  if {$right - $left > $gap} {
    set gap_start $left
    set gap [expr {$right - $left}]
  }
}
set strap_offset [expr {$gap_start + ($gap - $pair_width) / 2.0 + $strap_width / 2.0}]
set strap_offset [expr {fmod(round($strap_offset / 0.012) * 0.012, $strap_pitch)}]
puts [format "pdn: M5 pairs every %.2f um from %.3f um, %.3f um clear of the memory pin edges" \
  $strap_pitch $strap_offset [expr {($gap - $pair_width) / 2.0}]]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 20.00 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 20.00 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The M6 straps over each copy meet its M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lock_partition \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# ----------------------------------------------------------------------------
# Route tables
# ----------------------------------------------------------------------------

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $macro_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
