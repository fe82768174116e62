# ============================================================================
# resize.tcl
# Timing repair and detailed placement of either level
# ============================================================================

source flow/lib/openroad.tcl

flow_read_lefs
flow_read_liberty
read_db $out_dir/3_global_place.odb
flow_set_rc
flow_read_sdc $design_sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner with the fast one loaded, so that no
# move breaks hold there. Hold itself waits for the clock tree.
estimate_parasitics -placement

# Every port but the clock meets a buffer of its own, and each tie cell
# drives one pin near it. Without this, 58 top-level ports met logic
# directly and one tie cell drove 159 pins across the die (run R11).
# buffer_ports puts each buffer at its port, which at the top's west edge
# lies over a partition: legalized, 318 buffers crowded the west end of
# the clock channel (run R13). Each new buffer moves to the mean place of
# the pins on its far side, its loads for an input and its driver for an
# output, before legalization.
proc buffer_ports_near_logic {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  buffer_ports -inputs -outputs
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set far ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {![llength [$net getBTerms]]} { set far $net }
    }
    if {$far eq ""} { error "resize: port buffer [$inst getName] has no net away from its port" }
    set xs {}
    set ys {}
    foreach iterm [$far getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved
  }
  return $moved
}
puts "resize: [buffer_ports_near_logic] port buffers moved to their logic"
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$cell/$pin]
}
repair_design
repair_timing -setup -repair_tns 100
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_check_macros
flow_check_supplies

flow_report_stage 3_place
write_db $out_dir/3_place.odb
