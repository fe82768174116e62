# ============================================================================
# openroad.tcl
# Shared OpenROAD procedures of the flow
# ============================================================================

set block $::env(BLOCK)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
set out_dir $flow_build/$block
file mkdir $out_dir

if {[info exists ::env(THREADS)]} {
  ord::set_thread_count $::env(THREADS)
}

# Known warnings of the kit's Liberty: timing groups on output ports (1212),
# and the non-unate XOR arcs of the RVT FF view of the simple cells, which
# its SS view lacks (1111, one per arc and cell).
suppress_message STA 1212
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Physical views of the kit, the memories and any hardened block
proc flow_read_lefs {} {
  global tech_lef cell_lefs macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [platform_macro_lef $master]
  }
  if {[info exists ::abstract_lefs]} {
    foreach lef $::abstract_lefs {
      read_lef $lef
    }
  }
}

# Both corners are loaded so that repair sees setup at the slow one and
# hold at the fast one. The memories' single typical view serves both, and
# its second reading only reports that the library exists (STA-1140).
proc flow_read_liberty {{corners ""}} {
  global corner_names macro_masters
  if {$corners eq ""} { set corners $corner_names }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [platform_cell_liberty $corner] {
      read_liberty -corner $corner $file
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [platform_macro_liberty $master]
    }
    if {[info exists ::abstract_liberty($corner)]} {
      read_liberty -corner $corner $::abstract_liberty($corner)
    }
  }
}

# Wire estimates of the platform, the layers the router may use and the
# cells the resizer may not
proc flow_set_rc {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer dont_use_openroad
  set_dont_use $dont_use_openroad
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the
  # grid's drop analysis. The values are the extraction rules'.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock  $min_clock_layer-$max_routing_layer
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning raised while the SDC is read stops the flow, so that a
# constraint whose object is missing is never dropped quietly.
proc flow_read_sdc {path} {
  set ::flow_sdc_warnings {}
  rename ::sta::sta_warn ::sta::flow_sta_warn
  proc ::sta::sta_warn {id msg} {
    lappend ::flow_sdc_warnings "STA-$id $msg"
    ::sta::flow_sta_warn $id $msg
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    error "flow: $path: $message"
  }
  if {[llength $::flow_sdc_warnings]} {
    error "flow: $path matches nothing in [llength $::flow_sdc_warnings] place(s): [join $::flow_sdc_warnings {; }]"
  }
}

# check_setup only prints, so its report is taken as a string. Before the
# chains are stitched every open SI pin is an unconstrained endpoint, so the
# floorplan leaves that check to placement.
proc flow_check_constraints {report {endpoints 1}} {
  set checks {-no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
  if {$endpoints} { lappend checks -unconstrained_endpoints }
  utl::redirectStringBegin
  check_setup -verbose {*}$checks
  set text [utl::redirectStringEnd]
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {[string trim $text] ne ""} {
    puts $text
    error "flow: timing checks failed, see $report"
  }
}

# ----------------------------------------------------------------------------
# Physical checks
# ----------------------------------------------------------------------------

# Every macro is placed on the manufacturing grid, inside the die and clear
# of the others. Memories stand upright, because their pins are on M4 on one
# side edge. Hardened blocks may take any of the four flips.
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set die   [$block getDieArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    set allowed {R0 MY}
    if {[info exists ::blackbox_modules] && [[$inst getMaster] getName] in $::blackbox_modules} {
      set allowed {R0 MY MX R180}
    }
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name is [$inst getOrient], it needs one of $allowed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} { lappend faults "$name is off the manufacturing grid" }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "flow: illegal macro placement: [join [lsort -unique $faults] {; }]"
  }
}

# Every supply pin of every instance is on a net of its kind, and each grid
# reaches its pins. Until detailed placement the cells sit off their rows,
# so only the grid and the fixed instances are traced then.
proc flow_check_supplies {{legal 1}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "flow: [llength $faults] unconnected supply pin(s), first [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# The clock gates that drive a memory's input pins
proc flow_memory_clock_gates {} {
  global macro_masters
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
      lappend gates [$driver getInst]
    }
  }
  return [lsort -unique $gates]
}

# Puts each memory's clock gate beside the clock pin that it drives, on the
# memory's pin edge, for the detailed placer to legalize. The global placer
# sees no wall in a memory: it put bank 3's read clock gate east of the
# pool, about 100 um of gated clock wire from its pin (run R10). Returns
# the number of gates moved.
proc flow_place_memory_clock_gates {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set gap [expr {round(0.5 * $dbu)}]
  set moved 0
  foreach gate [flow_memory_clock_gates] {
    set pin ""
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set pin $load }
      }
    }
    if {$pin eq ""} { error "flow: clock gate [$gate getName] drives no memory pin" }
    set memory [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set master [$gate getMaster]
    if {[$pin_box xMin] - [$memory xMin] < [$memory xMax] - [$pin_box xMax]} {
      set x [expr {[$memory xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$memory xMax] + $gap}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Removes every placement region and group. Fences guide the global placer
# only; repair, tree and hold buffers join no group and may stand anywhere.
proc flow_remove_fences {} {
  set block [ord::get_db_block]
  set removed [llength [$block getRegions]]
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  return $removed
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Markers in a router's DRC report, which it writes only when some are left
proc flow_drc_markers {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

proc flow_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc flow_macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc flow_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[$core dx] * double([$core dy]) / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# One line of figures per stage, and the worst paths at the slow corner.
# Before placement the slack means nothing and is left out.
proc flow_report_stage {stage {timed 1}} {
  global out_dir
  set cells 0
  set flops 0
  set scan  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match SDFH* $master]} { incr scan }
  }
  set cell_area  [flow_cell_area]
  set macro_area [flow_macro_area]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [flow_core_area]}]
  set line [format "%-16s cells %6d  flops %5d  scan %5d  cell_area %8.1f  utilization %5.1f%%" \
    $stage $cells $flops $scan $cell_area $utilization]
  if {$timed} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    append line [format "  wns %7.1f  tns %10.1f" $wns $tns]
  }
  puts $line
  set channel [open $out_dir/summary.rpt a]
  puts $channel $line
  close $channel
  if {!$timed} return

  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out_dir/${stage}_paths.rpt
  report_tns -digits 1 >> $out_dir/${stage}_paths.rpt
  report_wns -digits 1 >> $out_dir/${stage}_paths.rpt
}
