# ============================================================================
# eco_clock.tcl
# Split of leaf clock nets, by fanout in the clock tree stage and by
# register clock-pin slew in the ECO stage; registers moved off upper-level
# clock nets
# ============================================================================

# Sourced by the clock tree and ECO stages. In the partition's window, a
# BUFx12 leaf buffer drives 19 slot registers spread over about 25 x 25 um,
# below each slot's clock gate. Its own output slew is 16 ps at TT, but the
# far registers see 72 ps after 16 fF of routed wire (run R16, extracted);
# sizing the buffer up did not help (R17). A second buffer of the same master, on the same parent net, takes
# the half of the sinks farther from the first, so that each net has about
# half the wire and half the load, and both halves keep the tree's depth.

# The larger of a register clock pin's rising and falling slew at the
# typical corner, in ps as the timer reports it
proc eco_clock_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set slew 0
  foreach rf {rise fall} {
    set text [sta::Vertex_slew_scenes_string $vertex $rf [sta::find_scenes typical] max 0 3]
    if {![string is double -strict $text]} { error "eco: unread slew '$text' at [get_full_name $pin]" }
    set slew [expr {max($slew, $text)}]
  }
  return $slew
}

# Register clock pins over the limit at the typical corner, as a list of
# their STA pins
proc eco_slow_clock_pins {limit} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[eco_clock_pin_slew $pin] > $limit} { lappend pins $pin }
  }
  return $pins
}

proc eco_iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers of the given register clock pins, as a dict from the
# buffer's name to its output iterm
proc eco_clock_pin_drivers {pins} {
  set drivers [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { dict set drivers [[$driver getInst] getName] $driver }
    }
  }
  return $drivers
}

# Buffers that drive more than max_fanout sinks on a leaf clock net (one
# whose sinks are neither buffers nor clock gates), as a dict from the
# buffer's name to its output iterm
proc clock_wide_leaf_drivers {max_fanout} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      incr sinks
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} { set leaf 0 }
    }
    if {$driver eq "" || !$leaf || $sinks <= $max_fanout} continue
    dict set drivers [[$driver getInst] getName] $driver
  }
  return $drivers
}

# Splits the nets of the given leaf buffers (a dict from name to output
# iterm), naming each new buffer and net after prefix, and returns the
# number of buffers added. Only buffers whose input comes from another
# clock net are split, so that gates and roots keep their nets.
proc clock_split_drivers {drivers prefix} {
  set block [ord::get_db_block]
  set added 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "clock split: driver $name ([$master getName]) is not a buffer and keeps its net"
      continue
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} {
      puts "clock split: driver $name has no clock net at its input and keeps its net"
      continue
    }
    set net [$driver getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 4} continue
    # The sinks are ordered along the longer side of their box and cut at
    # the median; the half farther from the buffer moves to the new one.
    set xs {}; set ys {}; set located {}
    foreach sink $sinks {
      lassign [eco_iterm_location $sink] x y
      lappend xs $x; lappend ys $y
      lappend located [list $x $y $sink]
    }
    set axis [expr {([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]) >= \
                    ([::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach entry $located {
      lappend keyed [list [lindex $entry $axis] [lindex $entry 2]]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low  [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    set own [lindex [eco_iterm_location $driver] $axis]
    set median [lindex $keyed $half 0]
    set moved [expr {$own < $median ? $high : $low}]
    set cx 0; set cy 0
    foreach pair $moved {
      lassign [eco_iterm_location [lindex $pair 1]] x y
      incr cx $x; incr cy $y
    }
    set count [llength $moved]
    set index [incr ::clock_split_count($prefix)]
    set clone [odb::dbInst_create $block $master ${prefix}_$index]
    set new_net [odb::dbNet_create $block ${prefix}_net_$index]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    $clone setLocation [expr {$cx / $count}] [expr {$cy / $count}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $parent
    [$clone findITerm Y] connect $new_net
    foreach pair $moved {
      set sink [lindex $pair 1]
      $sink disconnect
      $sink connect $new_net
    }
    puts "clock split: net of $name split, $count of [llength $sinks] sinks to ${prefix}_$index"
    incr added
  }
  return $added
}

# The ECO stage's split: the leaf nets behind register clock pins over a
# slew, with the names of runs R21 and R22
proc eco_split_clock_nets {pins} {
  return [clock_split_drivers [eco_clock_pin_drivers $pins] eco_clock_split]
}

# Registers that the tree builder hangs on a clock net beside clock
# buffers sit on a net spread over the area of all that net's branches. In
# run R27 such a register at the top (a BUFx12 net of 15 leaf buffers and
# the register) read 71.7 ps of clock-pin slew at TT in sign-off, against
# at most 60. Each such register moves to the output net of the nearest
# buffer on its net, a level down, where its siblings are, and the number
# moved is returned. Clock gates, the tree builder's dummy loads and nets
# without buffer sinks are left alone.
proc clock_move_registers_to_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* $master]} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    foreach register $registers {
      lassign [eco_iterm_location $register] x y
      set nearest ""
      set best 0
      foreach buffer $buffers {
        lassign [eco_iterm_location $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        set output [[$buffer getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {$nearest eq "" || $distance < $best} {
          set nearest [$output getNet]
          set best $distance
        }
      }
      if {$nearest eq ""} continue
      $register disconnect
      $register connect $nearest
      puts "clock leaves: [[$register getInst] getName] moved from [$net getName] to [$nearest getName]"
      incr moved
    }
  }
  return $moved
}

# Drives the registers of every clock gate with at most max_sinks of them
# from the first buffer below the gate, removing the buffers that the tree
# builder put below that one, and returns the number of buffers removed.
proc clock_collapse_small_gated_trees {max_sinks} {
  set block [ord::get_db_block]
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} continue
    set first [lindex $loads 0]
    if {![string match BUF* [[$first getMaster] getName]] || [$first getSourceType] ne "TIMING"} continue
    set root [[$first findITerm Y] getNet]
    set sinks {}
    set buffers {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getSourceType] eq "TIMING"} {
          lappend buffers $inst
          set net [[$inst findITerm Y] getNet]
          if {$net ne "NULL"} { lappend nets $net }
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $buffers] == 0 || [llength $sinks] > $max_sinks} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    incr removed [llength $buffers]
  }
  return $removed
}
