# ============================================================================
# eco.tcl
# Timing and slew ECO on the routed database of either level
# ============================================================================

# The stage runs in three kinds of session, each an OpenROAD process of its
# own, chosen by ECO_STEP:
#
#   (unset)   repair: reads the routed database and its extracted SPEF,
#             repairs slews, setup and hold with placed cells locked, and
#             routes the changed nets globally into 5_3_eco_grt.odb; then
#             starts the sessions below and reports the slack and the
#             register clock-pin slews on the new routing
#   extract   extracts a routed database into a SPEF
#   route     detailed routing of 5_3_eco_grt.odb into 5_3_eco.odb
#
# ECO_ROUND picks the round. Round 1 (stage 5_3_eco) repairs the routed
# database 5_2_route.odb with the margins below. Round 2 (stage
# 5_4_touchup) reads 5_3_eco.odb and mends only what is still missed on
# its own extraction: pins over their slew limit, and setup or hold below
# zero, to the small margins below and without repair_design, whose wire
# estimates would change nets that meet their limits. Round 3 (stage
# 5_5_touchup) does the same on 5_4_touchup.odb, because a touch-up's own
# clock splits and hold buffers are repaired on estimates: in run R38 the
# partition's round 2 split four leaf clock nets and left scan-in hold at
# -5.3 ps at FF once they were routed. A round that finds nothing to mend
# copies its input. In run R37 the top's first round left one pin
# over the slew limit on its new routing (wire3122/A, 0.3326 ns at SS in
# sign-off's electrical check): a BUFx2 that repair_design had put on an
# unrouted net, whose routed wire it drove to a BUFx16f's input.
#
# Extraction orders every wire of the database again and drops the
# router's patch shapes on the way (39,179 of them at the top of run R11),
# so routing that it has read is no longer clean. Every database is
# therefore extracted in a session of its own, and the others read only
# the SPEF.

source flow/lib/openroad.tcl

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
  1       { set eco_input 5_2_route; set eco_stage 5_3_eco }
  2       { set eco_input 5_3_eco;   set eco_stage 5_4_touchup }
  3       { set eco_input 5_4_touchup; set eco_stage 5_5_touchup }
  default { error "eco: unknown ECO_ROUND $eco_round" }
}

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------

if {$step eq "extract"} {
  flow_read_lefs
  read_db $::env(ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  file delete $design_name.totCap
  exit
}

# ----------------------------------------------------------------------------
# Detailed routing session
# ----------------------------------------------------------------------------

# One pass in the router's incremental mode routes the nets without wires
# and keeps every other wire. The stock schedule makes three such passes
# over the whole die, each about 15 minutes at the top on three threads, so
# the later rounds work only around markers, with the stock costs rising
# every seven rounds. A pin that the router finds without an access point
# (DRT-1231, also on nets that the repair did not touch) stops it; the
# repair session then takes that pin's net's wires away, or at the second
# such stop every wire but the kept nets', and starts this session again.
if {$step eq "route"} {
  flow_read_lefs
  flow_read_liberty
  read_db $out_dir/${eco_stage}_grt.odb
  flow_set_rc
  set start [clock seconds]
  detailed_route -output_drc $out_dir/${eco_stage}_drc.rpt -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set round 0
  puts "eco: route round $round, [detailed_route_num_drvs] marker(s)"
  while {[detailed_route_num_drvs] > 0 && $round < 63} {
    incr round
    set stage  [expr {min(($round - 1) / 7, 4)}]
    set offset [expr {-(($round - 1) % 7)}]
    set cost   [expr {8 << $stage}]
    drt::step_dr 7 $offset 8 $cost [expr {4 * $cost}] [expr {2 * $cost}] 0.95 0 false
    puts "eco: route round $round, [detailed_route_num_drvs] marker(s)"
  }
  drt::step_end
  puts [format "eco: detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  # Markers left stand in the database as after the flow's own detailed
  # routing; the report lists them and sign-off's routing and DRC checks
  # judge them.
  set markers [detailed_route_num_drvs]
  puts "eco: $markers DRC marker(s) left"
  flow_check_macros
  write_db $out_dir/$eco_stage.odb
  exit
}

if {$step ne "repair"} {
  error "eco: unknown ECO_STEP $step"
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------

# Hold is repaired at the typical corner too, which sign-off times and the
# flow's other stages leave out. A hardened block's typical view lies
# beside its slow one.
set corner_code(typical) TT
set eco_corners {slow typical fast}
if {[info exists abstract_liberty(slow)]} {
  set abstract_liberty(typical) [string map {_slow.lib _typical.lib} $abstract_liberty(slow)]
}

# Margins. Sign-off extracts on its own and times each corner in a
# session of its own; the partition matched the flow's final figures
# within 0.1 ps in run R14, so the margins cover the ECO's own estimate of
# the changed nets before they are routed, which the resizer makes from
# wire loads (EST-0027). In run R17, with 5 ps each, setup read +5.3 ps
# at SS before routing and -2.6 ps after it (7.9 ps lost), hold +5.0 ps
# at FF before and -6.1 ps after, where the resized clock buffers moved
# the window's slot registers. A setup margin of 15 ps asks for 21 more
# resized cells there. A hold margin of 10 ps asked for 1,960 hold
# buffers (+1.4% of cell area) and 4,003 nets to route again, against 358
# buffers at 5 ps, so the hold margin stays at 5 ps now that the stage
# leaves the clock nets alone (run R19).
# The touch-up rounds repair only a miss, to a small margin: in run R38
# the partition's first round read +15.1 ps at SS on its estimate and
# -12.9 ps once routed, on the reset tree from the rst_n port.
set eco_setup_margin [expr {$eco_round == 1 ? 15 : 5}]
set eco_hold_margin  [expr {$eco_round == 1 ? 5 : 2}]
# Sign-off's limit on register clock-pin slew at the typical corner
# (ASAP7), in ps as the timer reports it
set eco_clock_slew_limit 60.0

# ECO_RESUME=1 starts again from the repaired and globally routed
# database that an earlier run of the stage left (5_3_eco_grt.odb), at its
# detailed route, since the repair before it repeats exactly at a fixed
# thread count and takes about 25 minutes on the partition.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
if {$resume && ![file exists $out_dir/${eco_stage}_grt.odb]} {
  error "eco: ECO_RESUME=1 without $out_dir/${eco_stage}_grt.odb"
}

flow_read_lefs
flow_read_liberty $eco_corners
read_db [expr {$resume ? "$out_dir/${eco_stage}_grt.odb" : "$out_dir/$eco_input.odb"}]
flow_set_rc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc $design_sdc

set block [ord::get_db_block]

# Nets on the block's ports keep their wires, and so do the cells on them.
# In run R29 the stage's first detailed route ended in DRT-0206: the
# router's connectivity check found one input port's M6 pin not reached
# by its net (req1_flit[74]).
set port_nets {}
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  lappend port_nets [$net getName]
  foreach iterm [$net getITerms] { lappend port_cells [[$iterm getInst] getName] }
}
set port_nets  [lsort -unique $port_nets]
set port_cells [lsort -unique $port_cells]
set_dont_touch [get_nets $port_nets]
set_dont_touch [get_cells $port_cells]
puts "eco: [llength $port_nets] port net(s) and [llength $port_cells] cell(s) on them kept"

proc eco_report_slack {stage} {
  foreach corner $::eco_corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-6s %-7s setup %7.1f ps  hold %7.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Runs a session of this script and returns 1 if it failed.
proc eco_session {step log args} {
  set command [list env ECO_STEP=$step {*}$args [info nameofexecutable] -no_init -exit]
  if {[info exists ::env(THREADS)]} { lappend command -threads $::env(THREADS) }
  lappend command flow/lib/eco.tcl
  return [catch {exec {*}$command > $log 2>@1} message]
}

# The SDC times the ports from the clock pin of the register whose
# arrival lies nearest the mean (at_mean_arrival), chosen when the SDC is
# read, and sign-off chooses it on its extraction. The SDC is therefore
# read again once the extraction is in. Chosen before it, the top's pin
# in run R41 arrived about 5 ps later at FF than the one chosen on it.
#
# The top's flow SDC gives input ports a 25 ps hold margin, which guards
# the estimates of the stages before routing. On the routed database the
# stage times the ports against sign-off's budget, a minimum input delay
# of 0 from the mean clock arrival as in the mode SDCs: with the margin,
# the trial top of run R29 read port hold 25 ps worse than sign-off did
# and repaired ports that sign-off had passed.
proc eco_read_spef {path} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $path
  }
  flow_read_sdc $::design_sdc
  if {[info exists ::input_hold_margin] && $::input_hold_margin != 0} {
    set_input_delay {*}[at_mean_arrival clk] -min 0 \
      [get_ports -filter "direction == input && name != clk && name != rst_n" *]
    puts "eco: input ports timed without the flow's $::input_hold_margin ps hold margin"
  }
}

# Register clock pins over the slew limit at the typical corner are
# reported before and after the repair. Run R17 sized up the nine tree
# buffers that drive such pins in the partition's window and routed their
# nets again: the worst slew rose from 72.8 to 102.3 ps at TT and the pins
# over the limit from 32 to 56. The cause is the leaf nets' wire: the
# buffer's own output slew is 16 ps, but the global router keeps only
# non-leaf clock nets to the clock layers (M4 and up), so these leaf nets
# run 64 of their 86 um on M2 and M3. The stage therefore splits each such
# leaf net between its buffer and a second one of the same master
# (flow/lib/eco_clock.tcl), for every register clock pin within 5 ps of
# the limit, ahead of the repair, so that hold repair sees the new tree.
source flow/lib/eco_clock.tcl
proc eco_clock_slew_report {stage} {
  set over 0
  set worst 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [eco_clock_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::eco_clock_slew_limit} { incr over }
  }
  puts [format "eco: %-6s %d register clock pin(s) over %.0f ps at the typical corner, worst %.1f ps" \
    $stage $over $::eco_clock_slew_limit $worst]
}

# Cell pins over their slew limit, from the timer's report, as a dict
# from each pin's net to its pins, the driver's among them if it is over
proc eco_slew_violators {} {
  global out_dir eco_stage
  set report $out_dir/${eco_stage}_slew.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators -digits 2
  sta::redirect_file_end
  set by_net [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      close $channel
      error "eco: unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ni {input output}} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $by_net $net] || $name ni [dict get $by_net $net]} {
      dict lappend by_net $net $name
    }
  }
  close $channel
  return $by_net
}

# The resizer judges slew from the wire estimates (EST-0027), which hold
# no wire resistance or capacitance of routed nets, so it leaves long
# routed nets slow: in run R28 the partition's 61 pins over 0.32 ns at SS
# were the far loads of two such nets, one of them the scan enable at the
# waiter pool's write entries (0.315 ns at the pin from a 18 ps driver
# slew); in run R32 an OAI22x1 drove a 58 um net of 21 fF to 0.355 ns
# after setup repair had upsized its load. repair_design mends the nets
# whose loads' capacitance is the cause. For each net that still has pins
# over the limit on the extracted parasitics, a buffer beside the driver
# takes the net where the driver's own slew is over, and otherwise a
# buffer drives the slow loads from their centre. The stage runs this
# before the timing repair and again after it, since the repair's larger
# cells load routed nets more.
proc eco_pin_location {name} {
  global block
  set location [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[lindex $location 0] / $micron}] [expr {[lindex $location 1] / $micron}]]
}

proc eco_buffer_slow_nets {} {
  global block
  set drivers 0
  set loads 0
  dict for {net pins} [eco_slew_violators] {
    if {[[$block findNet $net] isDoNotTouch]} {
      puts "eco: net $net is kept, its [llength $pins] slow pin(s) stay"
      continue
    }
    set driver ""
    foreach name $pins {
      if {[get_property [get_pins $name] direction] eq "output"} { set driver $name }
    }
    if {$driver ne ""} {
      insert_buffer -net [get_nets $net] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name eco_drive \
        -location [eco_pin_location $driver]
      incr drivers
      continue
    }

    # Centre of the slow loads
    set x 0.0
    set y 0.0
    foreach name $pins {
      lassign [eco_pin_location $name] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets $net]] : {}}]
    insert_buffer -load_pins [get_pins $pins] {*}$net_option -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list $x $y] -buffer_name eco_far
    incr loads
  }
  puts "eco: $drivers slow driver(s) and the slow far loads of $loads net(s) buffered"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

if {!$resume} {

set spef_before $out_dir/${eco_stage}_before.spef
if {[eco_session extract $out_dir/${eco_stage}_extract.log ECO_DB=$out_dir/$eco_input.odb ECO_SPEF=$spef_before]} {
  error "eco: extraction failed, see $out_dir/${eco_stage}_extract.log"
}
eco_read_spef $spef_before
eco_report_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance is recorded with its master, place and nets, so that the
# nets of new, resized, moved and swapped cells can be found after the
# repair.
proc eco_instance_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_instance_record $inst]
}

# Placed cells are locked through the repair, since its own legalizer
# otherwise visits every cell and the incremental router behind it drops
# the wires of their nets (18,962 nets at the top for 95 hold buffers).
# Resized cells are freed for legalization after it, so that only they and
# the new cells move.
set locked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}

# The touch-up round numbers its split buffers and nets on from the first
# round's, whose names they would otherwise take
foreach inst [$block getInsts] {
  if {[regexp {^eco_clock_split_([0-9]+)$} [$inst getName] -> index]} {
    set ::clock_split_count(eco_clock_split) \
      [expr {max($index, [info exists ::clock_split_count(eco_clock_split)] ? $::clock_split_count(eco_clock_split) : 0)}]
  }
}

eco_clock_slew_report before
# The first round splits pins within 5 ps of the limit, the touch-up
# rounds only pins over it.
set split_limit [expr {$eco_round == 1 ? $eco_clock_slew_limit - 5.0 : $eco_clock_slew_limit}]
set split [eco_split_clock_nets [eco_slow_clock_pins $split_limit]]
puts "eco: $split leaf clock net(s) split"
puts "eco: before [sta::max_slew_violation_count] pin(s) over their slew limit"
if {$eco_round == 1} {
  repair_design
  puts "eco: after repair_design [sta::max_slew_violation_count] pin(s) over their slew limit"
}
eco_buffer_slow_nets
puts "eco: after buffering slow nets [sta::max_slew_violation_count] pin(s) over their slew limit"
# Pin swaps are left out: each sends the two nets of the swapped pins to
# the router again, and in run R21 one such net grew from 60.9 to 199.4 um
# on bank 3's critical path. Gate clones and new buffers are left out too:
# the resizer times their new nets without wires (EST-0027), and in run
# R32 a BUFx4 clone on the partition's rst_n tree, placed away from its
# driver, read 217.7 ps once routed, so setup went from +15.9 ps in the
# stage's estimate to -23.4 ps at SS on the new routing. Setup is repaired
# by sizing and threshold-voltage swaps alone.
#
# On a database where every net has wires, repair_timing takes the
# parasitics of the nets it changes from the global router, and OpenROAD
# 26Q2 then stops with signal 11 at the first changed master, in the
# router's database callback (GlobalRouter::addDirtyNet), unless the
# global router has been set up in the session. The top of run R40 so
# stopped at its first threshold-voltage swap, and the partition at its
# first swap when the same repair ran without the clock splits and slew
# buffers ahead of it. A global route of the routed database routes no net
# and sets the router up, in 2 s at the top. Hold repair, which added
# buffers only in runs R38 and R40, ran on routed databases without it.
if {$eco_round == 1 || [sta::worst_slack_cmd max] < 0} {
  if {[design_is_routed]} {
    global_route -allow_congestion
    puts "eco: every net has wires; global router set up for the setup repair"
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering
}
if {$eco_round == 1 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
eco_buffer_slow_nets
puts "eco: after timing repair [sta::max_slew_violation_count] pin(s) over their slew limit"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locked $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect

# A new, resized or moved cell takes all its nets along. Where only the
# connections of a cell changed, as at a hold buffer's load, only the nets
# on either side of each changed pin are touched, so the load's clock and
# other nets keep their wires. A threshold-voltage swap keeps the cell's
# outline and pins (the kit's L, R and SL cells share their layout), so it
# touches no net. In run R21 every net of such cells went to the router
# again, and in bank 3's crowded rows the global router took one of them
# (the input of a NOR2 swapped from R to SL) from 113.1 to 163.6 um of
# wire; with the pin swap that setup repair no longer makes, bank 3's
# write-data path lost 153 ps.
proc eco_same_footprint {a b} {
  set db [ord::get_db]
  set ma [$db findMaster $a]
  set mb [$db findMaster $b]
  if {[$ma getWidth] != [$mb getWidth] || [$ma getHeight] != [$mb getHeight]} { return 0 }
  foreach mterm [$ma getMTerms] {
    set other [$mb findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set ba [$mterm getBBox]
    set bb [$other getBBox]
    if {[list [$ba xMin] [$ba yMin] [$ba xMax] [$ba yMax]] ne [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]} {
      return 0
    }
  }
  return 1
}
set touched {}
set moved 0
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [eco_instance_record $inst]
  set nets [lindex $record 2]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $record} continue
    set same_place [expr {[lindex $old 1] eq [lindex $record 1]}]
    set same_master [expr {[lindex $old 0] eq [lindex $record 0]}]
    if {$same_place && !$same_master && [eco_same_footprint [lindex $old 0] [lindex $record 0]]} {
      incr swapped
      set same_master 1
    }
    if {$same_place && $same_master} {
      set nets {}
      foreach old_net [lindex $old 2] new_net [lindex $record 2] {
        if {$old_net ne $new_net} { lappend nets $old_net $new_net }
      }
    } elseif {[lindex $old 0] eq [lindex $record 0]} {
      incr moved
    }
  }
  incr changed
  foreach net_name $nets {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
puts "eco: $changed new or changed cell(s), $moved moved without a new master, $swapped threshold-voltage swap(s),\
  [llength $touched] net(s) touched"

# A round that changed nothing copies its input and reports on the input's
# extraction.
if {$changed == 0} {
  file copy -force $out_dir/$eco_input.odb $out_dir/$eco_stage.odb
  file copy -force $spef_before $out_dir/${eco_stage}_after.spef
  puts "eco: nothing to mend, $eco_input.odb copied to $eco_stage.odb"
  eco_report_slack after
  puts "eco: after [sta::max_slew_violation_count] pin(s) over their slew limit"
  eco_clock_slew_report after
  flow_report_stage $eco_stage
  exit
}
} else {
  puts "eco: resumed at the detailed route of [file tail $out_dir]/${eco_stage}_grt.odb"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A plain global route on routed nets routes only those without wires and
# keeps the guides of the rest.
proc eco_global_route {nets} {
  global out_dir block eco_stage
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set report $out_dir/${eco_stage}_congestion.rpt
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  puts "eco: [flow_drc_markers $report] overflowing cell(s) after global routing"
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "eco: $unrouted net(s) without wires go to the detailed router"
  write_db $out_dir/${eco_stage}_grt.odb
}

# The instance pins that the detailed router found without access
proc eco_inaccessible_iterms {log} {
  global block
  set iterms {}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {![regexp {ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin in $log" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on pin $pin in $log" }
    lappend iterms $iterm
  }
  close $channel
  return $iterms
}

if {!$resume} { eco_global_route $touched }
set attempt 1
set log_stem [expr {$resume ? "${eco_stage}_resume" : "${eco_stage}_route"}]
while 1 {
  set log $out_dir/$log_stem$attempt.log
  file delete $out_dir/$eco_stage.odb
  if {![eco_session route $log]} break
  # The first retry routes the nets of the pins without access again. If
  # the second attempt leaves one too, every wire but those of the kept
  # nets goes, and the third attempt routes them all from their guides,
  # with no incremental route left to meet such a pin (run R40).
  set iterms [eco_inaccessible_iterms $log]
  if {[llength $iterms] == 0 || $attempt == 3} {
    error "eco: detailed routing failed in attempt $attempt, see $log"
  }
  if {$attempt == 2} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco: attempt 2 left [llength $iterms] pin(s) without access; the wires of $cleared net(s) go, to be routed again from their guides"
    incr attempt
    write_db $out_dir/${eco_stage}_grt.odb
    continue
  }
  set nets [lsort -unique [lmap iterm $iterms {$iterm getNet}]]
  puts "eco: attempt $attempt left [llength $iterms] pin(s) without access; their [llength $nets] net(s) are routed again"
  incr attempt
  eco_global_route $nets
}

# ----------------------------------------------------------------------------
# Timing on the new routing
# ----------------------------------------------------------------------------

set spef_after $out_dir/${eco_stage}_after.spef
if {[eco_session extract $out_dir/${eco_stage}_extract_after.log ECO_DB=$out_dir/$eco_stage.odb ECO_SPEF=$spef_after]} {
  error "eco: extraction of the new routing failed, see $out_dir/${eco_stage}_extract_after.log"
}
eco_read_spef $spef_after
eco_report_slack after
puts "eco: after [sta::max_slew_violation_count] pin(s) over their slew limit"
eco_clock_slew_report after
flow_report_stage $eco_stage
