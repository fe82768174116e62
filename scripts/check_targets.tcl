# ============================================================================
# check_targets.tcl
# Hold buffer, SLVT, utilization, channel and port window targets
# ============================================================================

# The targets are typed here, apart from the flow's settings. A limit from
# the environment may only tighten them.

proc target_limit {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $value
  }
  set given $::env($name)
  if {![string is double -strict $given] || $given > $value} {
    error "check_targets: $name = $given would relax the limit of $value"
  }
  return $given
}

set hold_area_limit  [target_limit HOLD_AREA_LIMIT  10.0]
set slvt_limit       [target_limit SLVT_LIMIT       28.0]
set utilization_goal 52.0
set utilization_band [target_limit UTILIZATION_BAND  1.0]
set channel_limit    [target_limit CHANNEL_LIMIT    12.0]

# The port window is a keep-out, so a given value may only widen it.
set port_window 50.0
if {[info exists ::env(PORT_WINDOW)] && $::env(PORT_WINDOW) ne ""} {
  if {![string is double -strict $::env(PORT_WINDOW)] || $::env(PORT_WINDOW) < $port_window} {
    error "check_targets: PORT_WINDOW = $::env(PORT_WINDOW) would relax the keep-out of $port_window"
  }
  set port_window $::env(PORT_WINDOW)
}

set block $::env(BLOCK)
source flow/$block/setup.tcl
set partition_masters [expr {[info exists blackbox_modules] ? $blackbox_modules : {}}]

set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "check_targets: no database $database"
}
read_db $database
set db_block [ord::get_db_block]
if {$db_block eq "NULL" || [$db_block getName] ne $design_name} {
  error "check_targets: $database does not hold $design_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set misses 0
proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS %-12s %s" $name $detail]
  } else {
    puts [format "MISS %-12s %s" $name $detail]
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are left out of the cell
# counts. Hold buffers are the buffers that the resizer's hold repair
# names hold<n>, and any delay cell (HB*) wherever it came from.
set cells 0
set cell_area 0.0
set slvt 0
set hold_count 0
set hold_area 0.0
set tap_area 0.0
set memory_area 0.0
set partitions {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name in $partition_masters} {
      lappend partitions $inst
    } else {
      set memory_area [expr {$memory_area + [area $master]}]
    }
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area $master]}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match HB* $name] ||
      ([regexp {(^|/)hold\d+$} [$inst getName]] && [string match BUF* $name])} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {$cells == 0} {
  error "check_targets: $database holds no standard cells"
}

# ----------------------------------------------------------------------------
# Hold buffers and threshold flavours
# ----------------------------------------------------------------------------

set hold_share [expr {100.0 * $hold_area / $cell_area}]
result [expr {$hold_share < $hold_area_limit}] hold_buffers \
  [format "%.2f%% of %.1f um2 cell area in %d buffers (under %.1f%%)" $hold_share $cell_area $hold_count \
    $hold_area_limit]

set slvt_share [expr {100.0 * $slvt / $cells}]
result [expr {$slvt_share <= $slvt_limit}] slvt \
  [format "%.2f%%, %d of %d cells (at most %.1f%%)" $slvt_share $slvt $cells $slvt_limit]

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Cells, taps and memories over the core, as the outline is sized. The
# final database holds the clock tree and the hold buffers that the
# outline allows for, so the band is narrower than at placement.
if {$block eq "lock_partition"} {
  set core [$db_block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $memory_area) / $core_area}]
  result [expr {abs($utilization - $utilization_goal) <= $utilization_band}] utilization \
    [format "%.2f%% of %.1f um2 core (%.1f%% +/- %.1f points)" $utilization $core_area $utilization_goal \
      $utilization_band]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# Copies one above the other leave the plain horizontal channel between
# them. Copies side by side leave the vertical arm, which holds the top's
# logic and is only reported.
if {$block eq "serchio_hn"} {
  set names {}
  foreach inst $partitions { lappend names [$inst getName] }
  if {[lsort $names] ne [lsort [dict keys $partition_orients]]} {
    error "check_targets: partition copies [lsort $names], expected [lsort [dict keys $partition_orients]]"
  }
  foreach inst $partitions {
    if {![$inst isPlaced]} {
      error "check_targets: [$inst getName] is not placed"
    }
  }

  set channels 0
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set pair "[$first getName] and [$second getName]"
      if {$x_overlap > 0 && $y_overlap > 0} {
        result 0 channel "$pair overlap"
      } elseif {$x_overlap > 0} {
        incr channels
        set gap [um [expr {-$y_overlap}]]
        result [expr {$gap <= $channel_limit + 0.0005}] channel \
          [format "%s: %.3f um plain channel (at most %.1f um)" $pair $gap $channel_limit]
      } elseif {$y_overlap > 0} {
        puts [format "NOTE %-12s %s" arm [format "%s: %.3f um vertical arm" $pair [um [expr {-$x_overlap}]]]]
      }
    }
  }
  if {$channels == 0} {
    result 0 channel "no two copies stand one above the other"
  }

  # The partitions' port windows reach 50 um from their inner corners
  # (specification, section 7.2). The band between 50 um below the southern
  # copies' inner edge and 50 um above the northern copies' inner edge is
  # kept for the crossbars and the ports, so no top memory may reach into it.
  set south_edge {}
  set north_edge {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMax] < [[$db_block getDieArea] dy] / 2} {
      lappend south_edge [$box yMax]
    } else {
      lappend north_edge [$box yMin]
    }
  }
  if {[llength $south_edge] != 2 || [llength $north_edge] != 2} {
    error "check_targets: expected two southern and two northern copies"
  }
  set window_low  [expr {[tcl::mathfunc::min {*}$south_edge] - round($port_window * $dbu)}]
  set window_high [expr {[tcl::mathfunc::max {*}$north_edge] + round($port_window * $dbu)}]
  set memories 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $partition_masters} continue
    incr memories
    set box [$inst getBBox]
    set inside [expr {min([$box yMax], $window_high) - max([$box yMin], $window_low)}]
    result [expr {$inside <= 0}] port_window \
      [format "%s: y %.3f to %.3f um, %s the port band %.3f to %.3f um" [$inst getName] \
        [um [$box yMin]] [um [$box yMax]] [expr {$inside <= 0 ? "clear of" : "inside"}] \
        [um $window_low] [um $window_high]]
  }
  if {$memories == 0} {
    result 0 port_window "no top memory found"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "check_targets: $misses target(s) missed in $database"
  exit 1
}
puts "check_targets: all targets met in $database"
