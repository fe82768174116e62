# ============================================================================
# floorplan.tcl
# Shared floorplan queries and pin placement
# ============================================================================

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round to the nearest multiple of a step, in um
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} { error "floorplan: no master $master" }
  return [list [um [$db_master getWidth]] [um [$db_master getHeight]]]
}

# Smallest x, at or east of x, that puts a memory's pin edge on a track of
# the given layer. The memories' pins lie on the master's west edge, which
# is the outer edge in R0 and lies at x + width in MY. The router reaches a
# pin whose edge sits on a track of the layer above; with the edge half a
# pitch off, detailed routing of the partition stopped at the memory's pins
# (DRT-0255).
proc macro_x_on_track {master x orient layer} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} { error "floorplan: no master $master" }
  set edge_min {}
  foreach mterm [$db_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$edge_min eq "" || [$shape xMin] < $edge_min} { set edge_min [$shape xMin] }
      }
    }
  }
  if {$edge_min ne "0"} {
    error "floorplan: $master has no signal pin on its west edge (nearest at $edge_min)"
  }
  switch $orient {
    R0 { set offset 0 }
    MY { set offset [$db_master getWidth] }
    default { error "floorplan: macro_x_on_track takes R0 or MY, not $orient" }
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] < 1} {
    error "floorplan: no vertical tracks on $layer"
  }
  lassign [$grid getGridPatternX 0] origin count step
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set edge [expr {round($x * $dbu) + $offset}]
  set steps [expr {int(ceil(double($edge - $origin) / $step))}]
  return [expr {double($origin + $steps * $step - $offset) / $dbu}]
}

# Nearest y, below or above the given one, that puts a memory's pin stubs
# on the tracks of their own layer. The stubs are 0.024 um tall, so with
# their centres off track the router reaches them only by jogs, and the
# partition's detailed routing kept thousands of markers (run R10).
proc macro_y_on_track {master y direction} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} { error "floorplan: no master $master" }
  set layers {}
  set centres {}
  foreach mterm [$db_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
        lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} { error "floorplan: $master has signal pins on [join $layers {, }]" }
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layers]]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] < 1} {
    error "floorplan: no horizontal tracks on $layers"
  }
  lassign [$grid getGridPatternY 0] origin count step
  set phases {}
  foreach centre $centres { lappend phases [expr {($centre - $origin) % $step}] }
  if {[llength [lsort -unique $phases]] != 1} {
    error "floorplan: the pins of $master lie at [llength [lsort -unique $phases]] track phases"
  }
  set centre [lindex $centres 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set steps [expr {double(round($y * $dbu) + $centre - $origin) / $step}]
  switch $direction {
    down { set steps [expr {int(floor($steps + 1e-9))}] }
    up   { set steps [expr {int(ceil($steps - 1e-9))}] }
    default { error "floorplan: macro_y_on_track goes down or up, not $direction" }
  }
  return [expr {double($origin + $steps * $step - $centre) / $dbu}]
}

# Ports of a bus or a scalar, bit 0 first
proc ports_named {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list -1 $name]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} { error "floorplan: no port $base" }
  set names {}
  foreach entry [lsort -integer -index 0 $found] { lappend names [lindex $entry 1] }
  return $names
}

# Places a list of ports along one edge of the die, every pitch um from
# start. Vertical edges take a horizontal layer and horizontal edges a
# vertical one. A position whose pin would come within the layer's spacing
# of a blocked span ({low high} in um along the edge) is skipped. Returns
# the position after the last pin.
proc place_port_row {names edge layer start pitch direction {blocked {}}} {
  set die [[ord::get_db_block] getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [um [$tech_layer getWidth]]
  set clearance [expr {$width / 2.0 + [um [$tech_layer getSpacing]]}]
  set position $start
  foreach name $names {
    set free 0
    while {!$free} {
      set free 1
      foreach span $blocked {
        lassign $span low high
        if {$position + $clearance > $low && $position - $clearance < $high} { set free 0 }
      }
      if {!$free} { set position [expr {$position + $direction * $pitch}] }
    }
    switch $edge {
      east  { set location [list [um [$die xMax]] $position] }
      west  { set location [list [um [$die xMin]] $position] }
      north { set location [list $position [um [$die yMax]]] }
      south { set location [list $position [um [$die yMin]]] }
    }
    if {$edge in {east west}} {
      set size [list 0.240 $width]
    } else {
      set size [list $width 0.240]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $direction * $pitch}]
  }
  return $position
}

# Every port is placed exactly once.
proc check_ports_placed {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend open [$bterm getName] }
  }
  if {[llength $open]} {
    error "floorplan: [llength $open] port(s) without a pin, first [lrange $open 0 4]"
  }
}

# Input pins of the memories whose nets carry logic (not ties or clocks),
# which each get hold buffers after the clock tree.
proc memory_logic_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} { incr count }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Cell area, in um2, of the instances whose names match a pattern
proc pattern_cell_area {pattern} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$inst getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# An exclusive region, box in um, holding the instances whose names match
# the pattern. The global placer keeps them inside it and every other cell
# outside. Returns the number of instances fenced.
proc fence_instances {name pattern box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  if {!$count} { error "floorplan: no instance matches the fence pattern $pattern" }
  return $count
}

# Spans, {low high} in um along the edge, of the supply wires on a layer
# that reach an edge of the die
proc supply_spans_at_edge {layer edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        switch $edge {
          west  { set touches [expr {[$box xMin] <= [$die xMin]}]; set span [list [$box yMin] [$box yMax]] }
          east  { set touches [expr {[$box xMax] >= [$die xMax]}]; set span [list [$box yMin] [$box yMax]] }
          south { set touches [expr {[$box yMin] <= [$die yMin]}]; set span [list [$box xMin] [$box xMax]] }
          north { set touches [expr {[$box yMax] >= [$die yMax]}]; set span [list [$box xMin] [$box xMax]] }
        }
        if {$touches} { lappend spans [list [um [lindex $span 0]] [um [lindex $span 1]]] }
      }
    }
  }
  return [lsort -unique $spans]
}
